import csv as csv_module
import pya

# INPUTS
# klayout -zz -r scripts/ir_map.py -rd table=NET.voltage.csv -rd net=VDD -rd out=X.png [-rd supply=0.7] [-rd limit=2] [-rd scale=2]
# The voltage table is the one that the sign-off command's ir check writes for each supply net:
# one row per cell terminal, with its x and y in um and its voltage.
supply = float(globals().get("supply", "0.7"))
limit = float(globals().get("limit", "2"))
scale = float(globals().get("scale", "2"))

# DROP PER CELL
# The drop is counted from the rail's ideal level, VDD's supply or VSS's 0 V, in % of the supply.
points = []
with open(table) as rows:
    for row in csv_module.DictReader(rows):
        volts = float(row["Voltage"])
        drop = (supply - volts) if net == "VDD" else volts
        points.append((float(row["X location"]), float(row["Y location"]), 100.0 * drop / supply))
if not points:
    raise SystemExit("no rows in %s" % table)

# MAP
# Each pixel (half a micron square at the default scale) shows the worst drop of the cells in it: green at none,
# yellow at half the limit, red at the limit, white beyond it.
width = int(max(x for x, y, d in points) * scale) + 2
height = int(max(y for x, y, d in points) * scale) + 2
worst = {}
for x, y, drop in points:
    key = (int(x * scale), height - 1 - int(y * scale))
    worst[key] = max(worst.get(key, 0.0), drop)


def colour(drop):
    share = drop / limit
    if share > 1.0:
        return 0xFFFFFFFF
    if share < 0.5:
        red, green = int(510 * share), 200
    else:
        red, green = 255, int(200 * (1.0 - share) * 2)
    return 0xFF000000 | (red << 16) | (green << 8)


image = pya.PixelBuffer(width, height)
image.fill(0xFF101010)
for (x, y), drop in worst.items():
    image.set_pixel(x, y, colour(drop))
# Cells over the limit are drawn 5 pixels wide, so that one rail shows at this scale
for (x, y), drop in worst.items():
    if drop > limit:
        for dx in range(-2, 3):
            for dy in range(-2, 3):
                if 0 <= x + dx < width and 0 <= y + dy < height:
                    image.set_pixel(x + dx, y + dy, colour(drop))
image.write_png(out)
top = max(drop for x, y, drop in points)
over = sum(1 for x, y, drop in points if drop > limit)
print("%s: %d terminals, worst drop %.2f%%, %d over %.1f%%, map %s" % (net, len(points), top, over, limit, out))

import os
import pya

# INPUTS
# klayout -zz -r scripts/layout_picture.py -rd def_file=X.def -rd out=X.png [-rd width=900] [-rd marked=NAMES.txt]
# NAMES.txt lists instances, one a line, that are drawn in red, such as the cells of an ECO.
platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/lef/"
width = int(globals().get("width", "900"))
marked_names = set()
if globals().get("marked"):
    with open(marked) as handle:
        marked_names = {line.strip().replace("\\", "") for line in handle if line.strip()}

# READ THE LAYOUT
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    platform + "asap7_tech_1x_201209.lef",
    platform + "asap7sc7p5t_28_R_1x_220121a.lef",
    platform + "asap7sc7p5t_28_L_1x_220121a.lef",
    platform + "asap7sc7p5t_28_SL_1x_220121a.lef",
    platform + "fakeram7_64x256.lef",
]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE : 236/0"
config.produce_obstructions = False
config.produce_labels = False
config.produce_via_geometry = False
config.instance_property_name = 1
config.layer_map = pya.LayerMap.from_string("\n".join(
    ["M%d : %d/0" % (number, 10 * number) for number in range(1, 10)] + ["OUTLINE : 236/0"]))

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# OUTLINES OF MACROS AND CELLS
# Instances become filled boxes on layers of their own, and are then removed,
# so the picture shows where the logic sits without each cell's metal.
macro_layer = layout.layer(240, 0)
cell_layer = layout.layer(241, 0)
marked_layer = layout.layer(242, 0)
die_layer = layout.layer(239, 0)
found = 0
for instance in top.each_inst():
    name = instance.cell.name
    instance_name = str(instance.property(1) or "").replace("\\", "")
    if instance_name in marked_names:
        top.shapes(marked_layer).insert(instance.dbbox().enlarged(0.6, 0.6))
        found += 1
    elif name.startswith("fakeram"):
        top.shapes(macro_layer).insert(instance.dbbox())
    elif not name.startswith(("TAPCELL", "FILLER", "DECAP")):
        top.shapes(cell_layer).insert(instance.dbbox())
if len(marked_names) != found:
    raise RuntimeError(f"{len(marked_names) - found} of the {len(marked_names)} marked instances are not in the layout")
top.shapes(die_layer).insert(top.dbbox())
for instance in list(top.each_inst()):
    instance.delete()

# LAYERS SHOWN
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.clear_layers()
styles = [
    ("241/0", 0x3a7bd5, 0x3a7bd5, 0),
    ("240/0", 0xa0a0a0, 0x404040, 0),
    ("70/0", 0xe08020, 0xe08020, 0),
    ("242/0", 0xe02020, 0xe02020, 0),
    ("239/0", 0x000000, 0x000000, 1),
]
for source, fill, frame, pattern in styles:
    node = pya.LayerPropertiesNode()
    node.source = source + "@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()

# IMAGE
box = top.dbbox()
height = int(width * box.height() / box.width())
view.save_image(out, width, height)

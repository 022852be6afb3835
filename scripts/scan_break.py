#!/usr/bin/env python3
import re
import sys

mode, source, target = sys.argv[1:4]
text = open(source).read()

# SCAN FLOPS
flop_pattern = re.compile(r"^\s*(SDFH\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")

flops = []
for match in flop_pattern.finditer(text):
    pins = {pin: net.strip() for pin, net in pin_pattern.findall(match.group(3))}
    flops.append((match, pins))
if not flops:
    sys.exit(f"no scan flops in {source}")

by_output = {}
for match, pins in flops:
    if "QN" in pins:
        by_output[pins["QN"]] = (match, pins)


def replace_pin(match, pin, net):
    if net.startswith("\\"):
        net += " "
    body = match.group(0)
    changed = pin_pattern.sub(lambda found: f".{pin}({net})" if found.group(1) == pin else found.group(0), body)
    return text[:match.start()] + changed + text[match.end():]


# BREAK
# chain: a flop takes the scan input of the flop before it, which drops that flop from its chain.
# enable: a flop's scan enable is tied low, so it captures its functional input while shifting.
if mode == "chain":
    for match, pins in flops:
        previous = by_output.get(pins.get("SI"))
        if previous and "SI" in previous[1]:
            new_net = previous[1]["SI"]
            text = replace_pin(match, "SI", new_net)
            print(f"break: {match.group(2).strip()} takes SI from {new_net}, which drops {previous[0].group(2).strip()}")
            break
    else:
        sys.exit("no flop drives the scan input of another directly")
elif mode == "enable":
    match, pins = flops[len(flops) // 2]
    text = replace_pin(match, "SE", "1'b0")
    print(f"break: {match.group(2).strip()} has SE tied low")
else:
    sys.exit(f"unknown break {mode}")

open(target, "w").write(text)

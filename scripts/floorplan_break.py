#!/usr/bin/env python3
# Broken floorplan for the check

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as def_file:
    text = def_file.read()

# Find the pads of adc_clk (west) and core_clk (east)
pads = []
for port in ("adc_clk", "core_clk"):
    match = re.search(r"^\s*- " + port + r" \( PIN " + port + r" \)(.*?);", text, re.M | re.S)
    if not match:
        sys.exit(f"floorplan_break: no net of port {port}")
    pad = next((inst for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(1)) if pin == "pad"
                and not inst.startswith("IO_BOND")), None)
    if pad is None:
        sys.exit(f"floorplan_break: no pad on port {port}")
    pads.append(pad)

# Swap their places, which moves each pad to the wrong side
places = []
for pad in pads:
    match = re.search(r"^(\s*- " + re.escape(pad) + r" \S+ \+ FIXED )(\( -?\d+ -?\d+ \) \S+)", text, re.M)
    if not match:
        sys.exit(f"floorplan_break: pad {pad} is not fixed")
    places.append(match)
for match, other in zip(places, reversed(places)):
    print(f"floorplan_break: moving {match.group(1).split()[1]} to {other.group(2)}")
text = text.replace(places[0].group(0), places[0].group(1) + "@0@").replace(places[1].group(0), places[1].group(1) + places[0].group(2))
text = text.replace("@0@", places[1].group(2))
with open(target, "w") as def_file:
    def_file.write(text)

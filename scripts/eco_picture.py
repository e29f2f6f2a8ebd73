# Metal-only ECO picture

import argparse
import csv
import os
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw the area of a metal-only ECO with its used spares and new wires.")
parser.add_argument("gds")
parser.add_argument("spares", help="spare list with a use column")
parser.add_argument("routed_def", help="DEF that the router wrote")
parser.add_argument("nets", help="nets that the router took, one a line")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--margin-um", type=float, default=40.0)
args = parser.parse_args()

# Read the used spares
with open(args.spares) as spare_file:
    rows = list(csv.DictReader(spare_file, delimiter="\t"))
if not rows or "use" not in rows[0]:
    raise SystemExit(f"eco picture: FAIL, {args.spares} has no use column")
used = [row for row in rows if row["use"] != "unused"]
if not used:
    raise SystemExit("eco picture: FAIL, no spare is used")

# Read the new wires as centre lines
names = {line.strip() for line in open(args.nets) if line.strip()}
segments = []
net = None
in_nets = False
for line in open(args.routed_def):
    if line.startswith("NETS "):
        in_nets = True
        continue
    if line.startswith("END NETS"):
        break
    if not in_nets:
        continue
    match = re.match(r"\s*- (\S+)", line)
    if match:
        net = match.group(1)
    if net not in names:
        continue
    wire = re.search(r"(?:ROUTED|NEW) (\S+) \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
    if wire:
        x0, y0 = int(wire.group(2)), int(wire.group(3))
        x1 = x0 if wire.group(4) == "*" else int(wire.group(4))
        y1 = y0 if wire.group(5) == "*" else int(wire.group(5))
        segments.append((x0 / 1000, y0 / 1000, x1 / 1000, y1 / 1000))
if not segments:
    raise SystemExit(f"eco picture: FAIL, no wire of the listed nets in {args.routed_def}")

# Show the cells' outlines and the lower metals dimly, the marks on top
view = lay.LayoutView()
view.load_layout(args.gds, 0)
view.load_layer_props(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = node.source_datatype == 0 and node.source_layer in (189, 8, 10)
    layers.next()
layout = view.cellview(0).layout()
top = view.cellview(0).cell
wire_layer = layout.layer(db.LayerInfo(1001, 0, "new wires"))
spare_layer = layout.layer(db.LayerInfo(1002, 0, "used spares"))
area = db.DBox()
for x0, y0, x1, y1 in segments:
    top.shapes(wire_layer).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], 1.5))
    area += db.DBox(x0, y0, x1, y1)
for row in used:
    x, y = float(row["x_um"]), float(row["y_um"])
    top.shapes(spare_layer).insert(db.DBox(x - 4, y - 4, x + 8, y + 8))
    area += db.DPoint(x, y)
for source, color in (("1001/0@1", 0xFFFF00), ("1002/0@1", 0xFF3030)):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#000000")
view.zoom_box(area.enlarged(args.margin_um, args.margin_um))
view.save_image(args.png, args.width, int(args.width * area.height() / max(area.width(), 1)) or args.width)
print(f"eco picture: {len(used)} used spares and {len(segments)} wire segments of {len(names)} nets in {args.png}")

# Spare cluster picture

import argparse
import csv
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw a GDS with its spare cell clusters marked.")
parser.add_argument("gds")
parser.add_argument("spares", help="spare list: instance, master, x_um, y_um, cluster and an optional use")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--marker-um", type=float, default=40.0, help="least side of a cluster's marker")
args = parser.parse_args()

# Gather each cluster's extent from the spare list
clusters = {}
with open(args.spares) as spare_file:
    rows = list(csv.DictReader(spare_file, delimiter="\t"))
columns = {"instance", "master", "x_um", "y_um", "cluster"}
if not rows or set(rows[0]) not in (columns, columns | {"use"}):
    raise SystemExit(f"spare picture: FAIL, {args.spares} is no spare list")
for row in rows:
    x, y = float(row["x_um"]), float(row["y_um"])
    box = clusters.setdefault(row["cluster"], [x, y, x, y])
    clusters[row["cluster"]] = [min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)]

# Show the cells' outlines and the upper routing layers dimly, and the clusters on top
view = lay.LayoutView()
view.load_layout(args.gds, 0)
view.load_layer_props(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = node.source_datatype in (0, 2) and node.source_layer in (50, 126, 189)
    layers.next()

layout = view.cellview(0).layout()
top = view.cellview(0).cell
marker_layer = layout.layer(db.LayerInfo(1000, 0, "spare clusters"))
half = args.marker_um / 2
for x0, y0, x1, y1 in clusters.values():
    cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
    box = db.DBox(min(x0, cx - half), min(y0, cy - half), max(x1, cx + half), max(y1, cy + half))
    top.shapes(marker_layer).insert(box)
marker = lay.LayerPropertiesNode()
marker.source = "1000/0@1"
marker.fill_color = 0xFFFFFF
marker.frame_color = 0xFFFFFF
marker.dither_pattern = 0
view.insert_layer(view.end_layers(), marker)

view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(args.png, args.width, args.width)
print(f"spare picture: {len(clusters)} clusters of {len(rows)} cells marked in {args.png}")

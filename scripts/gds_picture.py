# Layout picture

import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw a GDS with the kit's layer colours.")
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=1600)
args = parser.parse_args()

# Show the routing layers and the cells' outlines, not the fill
view = lay.LayoutView()
view.load_layout(args.gds, 0)
view.load_layer_props(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = node.source_datatype in (0, 2) and node.source_layer in (8, 10, 30, 50, 67, 126, 134, 189, 9, 39)
    layers.next()
view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(args.png, args.width, args.width)
print(f"layout picture: {args.png}")

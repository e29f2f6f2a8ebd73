# GDS merge

import argparse
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()
start = time.time()

# Read the cell layouts, to take each LEF macro's drawn cell
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = args.map
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_layout_files = args.gds
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_fills = False

# Read the design
layout = db.Layout()
layout.read(args.def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"gds merge: {len(tops)} top cells, expected one")
top = tops[0]
print(f"gds merge: read {args.def_file} as {top.name} in {time.time() - start:.0f} s")

# Check that every placed cell has its drawn layout
drawn = set()
for path in args.gds:
    library = db.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
missing = set()
placed = 0
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(config.via_cellname_prefix):
        continue
    placed += 1
    if name not in drawn:
        missing.add(name)
if missing:
    sys.exit(f"gds merge: no layout for {len(missing)} cells, first {sorted(missing)[:10]}")
print(f"gds merge: {placed} placed cells, each with its drawn layout")

# Save
layout.write(args.out)
print(f"gds merge: wrote {args.out} in {time.time() - start:.0f} s")

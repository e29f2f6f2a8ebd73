# Mask list of two layouts

import argparse
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Purposes that an allowed layer may change on
ALLOWED_PURPOSES = ("drawing", "pin", "filler")

parser = argparse.ArgumentParser(description="List the layers on which two GDS files differ.")
parser.add_argument("old")
parser.add_argument("new")
parser.add_argument("--names", help="the kit's layer properties (.lyp), for layer names")
parser.add_argument("--allow", action="append", default=[],
                    help=f"layer that may differ on its {', '.join(ALLOWED_PURPOSES)} datatypes, e.g. Metal2")
parser.add_argument("--out", required=True, help="table of every layer")
parser.add_argument("--tile", type=float, default=250.0, help="tile edge in um")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()
start = time.time()

# Read the layer names of the kit
names = {}
if args.names:
    for properties in ElementTree.parse(args.names).getroot().iter("properties"):
        name = properties.findtext("name")
        source = (properties.findtext("source") or "").split("@")[0]
        if name and "/" in source:
            layer, datatype = source.split("/")
            if layer.isdigit() and datatype.isdigit():
                names.setdefault((int(layer), int(datatype)), name)
    print(f"mask list: {len(names)} layer names in {args.names}", flush=True)


def allowed(key):
    base, _, purpose = names.get(key, "").partition(".")
    return base in args.allow and purpose in ALLOWED_PURPOSES


# Read both layouts
layouts = []
for path in (args.old, args.new):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"mask list: FAIL, cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"mask list: FAIL, {path} has {len(tops)} top cells, expected one")
    layouts.append((layout, tops[0]))
    print(f"mask list: read {path}, top cell {tops[0].name}, {layout.cells()} cells", flush=True)
(old, old_top), (new, new_top) = layouts
if abs(old.dbu - new.dbu) > 1e-12:
    sys.exit(f"mask list: FAIL, database units differ ({old.dbu} and {new.dbu} um)")
if old_top.name != new_top.name:
    print(f"mask list: the top cells are named {old_top.name} and {new_top.name}", flush=True)

# Take every layer and datatype that either layout holds
keys = sorted({(info.layer, info.datatype) for layout, _ in layouts
               for info in (layout.get_info(index) for index in layout.layer_indexes())})


def shapes(layout, top, key):
    """Polygons, boxes and paths of one layer through the hierarchy, without labels."""
    index = layout.find_layer(*key)
    iterator = top.begin_shapes_rec(index if index is not None else layout.layer(*key))
    iterator.shape_flags = db.Shapes.SRegions
    return iterator


# XOR every layer in one tiled pass, so that each tile's cells are read once
processor = db.TilingProcessor()
processor.dbu = old.dbu
processor.tile_size(args.tile, args.tile)
processor.threads = args.threads
xors = []
script = []
for number, key in enumerate(keys):
    processor.input(f"a{number}", shapes(old, old_top, key))
    processor.input(f"b{number}", shapes(new, new_top, key))
    xors.append(db.Region())
    processor.output(f"x{number}", xors[-1])
    script.append(f"_output(x{number}, a{number} ^ b{number}, true)")
processor.queue("; ".join(script))
print(f"mask list: XOR of {len(keys)} layers in tiles of {args.tile:g} um on {args.threads} threads", flush=True)
processor.execute("mask list")
print(f"mask list: XOR done after {time.time() - start:.0f} s", flush=True)

# Count the differing shapes and area of each layer
rows = []
differing = []
faults = []
for number, key in enumerate(keys):
    xor = xors[number].merged()
    area = xor.area() * old.dbu * old.dbu
    name = names.get(key, "-")
    if xor.is_empty():
        result = "same"
    else:
        differing.append(name if name != "-" else f"{key[0]}/{key[1]}")
        result = "differs" if allowed(key) else "differs, not allowed"
        if not allowed(key):
            faults.append(f"{name} ({key[0]}/{key[1]}) differs in {xor.count()} shapes, {area:.3f} um2")
    rows.append((name, f"{key[0]}/{key[1]}", str(xor.count()), f"{area:.3f}", result))

# Write the table and the list of differing layers. Labels are left out,
# because they make no mask.
header = ("layer", "layer/datatype", "shapes", "area_um2", "result")
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
table = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
summary = f"Differing layers: {', '.join(differing) or 'none'}"
with open(args.out, "w") as handle:
    handle.write(f"Mask list of {args.new} against {args.old}\n")
    handle.write(f"Allowed to differ: {', '.join(args.allow) or 'none'} ({', '.join(ALLOWED_PURPOSES)})\n")
    handle.write("Shapes and area are those of the XOR, labels are not compared\n\n")
    handle.write("\n".join(table) + f"\n\n{summary}\n")
print(f"mask list: {table[0]}")
for line, row in zip(table[1:], rows):
    if row[-1] != "same":
        print(f"mask list: {line}")
print(f"mask list: {summary}")
print(f"mask list: {len(keys)} layers compared in {time.time() - start:.0f} s, table in {args.out}")

# Print the verdict last
for fault in faults:
    print(f"mask list: FAIL {fault}")
if faults:
    sys.exit(f"mask list: {len(faults)} layers differ outside {', '.join(args.allow) or 'no allowed layer'}")
print("mask list: passed")

# Layout fill

import argparse
import json
import os
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser(description="Fill Activ, GatPoly and Metal1 to Metal5 in tiles inside the seal ring.")
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()
start = time.time()

# Read the kit's rule values where they lie
rules_path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json")
with open(rules_path) as handle:
    rules = json.load(handle)["drc_rules"]

layout = db.Layout()
layout.read(args.input)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"fill: {len(tops)} top cells, expected one")
top = tops[0]
print(f"fill: read {top.name} in {time.time() - start:.0f} s", flush=True)


def units(microns):
    return int(round(microns / layout.dbu))


# Work on the cells' shapes in place, so that each cell's metal is sized once
store = db.DeepShapeStore()
store.threads = args.threads


def shapes_of(*specs):
    region = db.Region()
    for layer, datatype in specs:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index), store)
    return region


def grown(region, microns):
    return region.sized(units(microns))


# Find the area inside the seal ring
seal = shapes_of((39, 0))
inside = seal.merged().holes()
if inside.is_empty():
    sys.exit("fill: no seal ring found, so there is no area to fill")
die = top.bbox().area()
print(f"fill: {100 * inside.area() / die:.1f}% of the die lies inside the seal ring", flush=True)

# Outline every placed cell, and apart the SRAMs, pads and bond pads
all_cells = db.Region()
blocks = db.Region()
pads = db.Region()
placed = 0
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_") or name.startswith("sealring"):
        continue
    box = instance.bbox()
    all_cells.insert(box)
    placed += 1
    if name.startswith("RM_IHPSG13"):
        blocks.insert(box)
    elif name.startswith("sg13g2_IOPad") or name.startswith("sg13g2_Filler") or name in ("sg13g2_Corner", "bondpad_70x70"):
        pads.insert(box)
all_cells.merge()
trans = shapes_of((26, 0))
print(f"fill: outlines of {placed} placed cells", flush=True)


def fill_cell(name, boxes):
    cell = layout.create_cell(name)
    for (layer, datatype), box in boxes:
        cell.shapes(layout.layer(layer, datatype)).insert(db.DBox(*box))
    return cell


def fill(region, cell, pitch_x, pitch_y):
    footprint = db.Box(0, 0, units(pitch_x), units(pitch_y))
    top.fill_region(region, cell.cell_index(), footprint, db.Point(0, 0))
    return sum(instance.cell_inst.size() for instance in top.each_inst()
               if instance.cell_index == cell.cell_index())


# Fill Activ with GatPoly over each tile, reaching past its edges by the
# end cap. Every device layer lies inside a cell, so the cells' outlines,
# grown past the widest spacing rule and any well overhang, keep the fill
# clear of them.
activ_size = rules["AFil_size_x"]
activ_pitch = activ_size + rules["AFil_space"]
end_cap = 0.18
cell_margin = 2.5
region = inside.sized(-units(cell_margin)) - grown(all_cells, cell_margin) - shapes_of((1, 23), (5, 23))
offset = (activ_pitch - activ_size) / 2
tile = fill_cell("FILL_ACTIV", [
    ((1, 22), (offset, offset, offset + activ_size, offset + activ_size)),
    ((5, 22), (offset - end_cap, offset - end_cap, offset + activ_size + end_cap, offset + activ_size + end_cap)),
])
count = fill(region, tile, activ_pitch, activ_pitch)
print(f"fill: {count} Activ and GatPoly tiles of {activ_size} um", flush=True)

# Fill each metal in large tiles along its wires, then in small ones where
# those do not fit
metal_space = rules["MFil_c"]
small = (1.0, 1.0, rules["MFil_b"])
# Metal2 tiles stand at the least fill spacing, because its upright wires
# and the cells' pins leave it the least room and it fell short of the
# global density at the usual spacing.
for number, layer, vertical, space in ((1, 8, False, rules["MFil_space"]), (2, 10, True, rules["MFil_b"]),
                                       (3, 30, False, rules["MFil_space"]), (4, 50, True, rules["MFil_space"]),
                                       (5, 67, False, rules["MFil_space"])):
    large = (rules["MFil_size_x"], rules["MFil_size_y"], space)
    if vertical:
        large = (large[1], large[0], large[2])
    keep_out = grown(shapes_of((layer, 0), (layer, 2), (layer, 22)), metal_space)
    keep_out += grown(trans, 1.0)
    keep_out += shapes_of((layer, 23), (layer, 24), (160, 0))
    keep_out += pads
    # Keep Metal1 to Metal4 off the SRAMs, whose own wiring uses them
    if number < 5:
        keep_out += blocks
    region = inside - keep_out
    counts = []
    for size_x, size_y, space in (large, small):
        tile = fill_cell(f"FILL_M{number}_{size_x:g}x{size_y:g}",
                         [((layer, 22), (space / 2, space / 2, space / 2 + size_x, space / 2 + size_y))])
        counts.append(fill(region, tile, size_x + space, size_y + space))
        region = region - grown(shapes_of((layer, 22)), metal_space - small[2] / 2)
    print(f"fill: Metal{number} {counts[0]} large and {counts[1]} small tiles", flush=True)

# Save
layout.write(args.output)
print(f"fill: wrote {args.output} in {time.time() - start:.0f} s", flush=True)

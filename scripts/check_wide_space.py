#!/usr/bin/env python3
"""TopMetal2 space beside a wide line, the kit's recommended rule TM2.bR.

The kit's rule: where at least one of two TopMetal2 lines is wider than
5.0 um and they run side by side over more than 50.0 um, they stand at least
5.0 um apart; inductor regions are not checked. The kit's KLayout deck runs
the rule as a separation between all of TopMetal2 and its wide part, which
finds nothing where the wide line is part of the checked layer, so two
10 um lines 2 um apart pass it; this check measures the space between
TopMetal2 shapes itself and keeps each pair of which one edge lies on a part
wider than 5.0 um.

Each marker is printed as 'rule/TM2.bR at (x, y)', the centre of the pair's
box in um. The check fails on any marker, on a GDS or top cell that can't be
read, and on a layout with no TopMetal2 drawing at all."""

import argparse
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def fail(message):
    print(f"wide space: FAIL, {message}")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="GDS of the layout to check")
    parser.add_argument("--top", default="whitebeam", help="top cell")
    arguments = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        return fail(f"{arguments.gds} can't be read: {error}")
    if not layout.has_cell(arguments.top):
        return fail(f"{arguments.gds} has no cell {arguments.top}")
    top = layout.cell(arguments.top)
    dbu = layout.dbu

    def shapes(layer):
        index = layout.find_layer(*layer)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index))

    metal = shapes(TOPMETAL2)
    metal.merge()
    if metal.is_empty():
        return fail(f"no TopMetal2 drawing in {arguments.top} of {arguments.gds}")
    checked = metal - shapes(INDUCTOR)

    # Parts wider than 5.0 um: a line of exactly 5.0 um vanishes when shrunk
    # by half its width, so only wider ones come back
    half = round(WIDE_UM / 2 / dbu)
    wide = checked.sized(-half).sized(half)
    wide_touch = wide.sized(1)

    pairs = checked.space_check(round(SPACE_UM / dbu), False, db.Region.Euclidian, None,
                                round(RUN_UM / dbu) + 1, None)
    markers = []
    for pair in pairs.each():
        edges = db.Edges([pair.first, pair.second])
        if not edges.inside_part(wide_touch).is_empty():
            markers.append(pair.bbox())

    print(f"wide space: {metal.count()} TopMetal2 polygons, {wide.count()} parts wider than {WIDE_UM} um, "
          f"{pairs.count()} pairs under {SPACE_UM} um over more than {RUN_UM} um, in {arguments.gds}")
    if markers:
        for box in markers[:20]:
            centre = box.center()
            print(f"wide space: FAIL rule/TM2.bR at ({centre.x * dbu:.2f}, {centre.y * dbu:.2f}), "
                  f"space {min(box.width(), box.height()) * dbu:.2f} um over {max(box.width(), box.height()) * dbu:.2f} um")
        if len(markers) > 20:
            print(f"wide space: and {len(markers) - 20} more")
        return fail(f"{len(markers)} markers of rule/TM2.bR")
    print(f"wide space: PASS, no TopMetal2 space under {SPACE_UM} um beside a line wider than {WIDE_UM} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())

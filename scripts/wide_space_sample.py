#!/usr/bin/env python3
"""Write a small GDS that breaks the TopMetal2 space beside a wide line.

The top cell holds two TopMetal2 lines of the core ring's width, 10 um, side
by side over 200 um, with the given space between them (2 um, as the flow's
default ring space, breaks the kit's 5 um rule beside lines wider than 5 um
over a run of more than 50 um). The wide space check is seen to fail on it."""

import argparse

import klayout.db as db

from check_wide_space import TOPMETAL2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="GDS file to write")
    parser.add_argument("--top", default="whitebeam")
    parser.add_argument("--space", type=float, default=2.0, help="space between the two lines in um")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(arguments.top)
    metal = layout.layer(*TOPMETAL2)
    width, run = 10.0, 200.0
    top.shapes(metal).insert(db.DBox(0, 0, run, width))
    top.shapes(metal).insert(db.DBox(0, width + arguments.space, run, 2 * width + arguments.space))
    layout.write(arguments.out)
    print(f"wide space sample: two {width:g} um TopMetal2 lines {arguments.space:g} um apart over {run:g} um "
          f"in {arguments.out}")


if __name__ == "__main__":
    main()

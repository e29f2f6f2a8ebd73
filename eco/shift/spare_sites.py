#!/usr/bin/env python3
# Spare cluster sites

import argparse
import sys

import numpy as np


def main():
    parser = argparse.ArgumentParser(description="Choose grid points that bring every cell near a spare cluster.")
    parser.add_argument("cells", help="cell centres in um, one 'x y' line each")
    parser.add_argument("sites", help="chosen sites, written as 'x y' lines in um")
    parser.add_argument("--pitch", type=float, required=True, help="grid pitch of the candidate sites, um")
    parser.add_argument("--reach", type=float, required=True, help="distance every cell must have to a site, um")
    args = parser.parse_args()

    cells = np.loadtxt(args.cells, ndmin=2)
    if cells.size == 0:
        print("spare sites: FAIL, no cells")
        return 1

    # Candidates: grid points with a cell within half a pitch
    low = cells.min(axis=0)
    index = np.floor((cells - low) / args.pitch).astype(int)
    squares = np.unique(index, axis=0)
    candidates = low + (squares + 0.5) * args.pitch
    cover = np.zeros((len(candidates), len(cells)), dtype=bool)
    for first in range(0, len(candidates), 100):
        block = candidates[first:first + 100]
        cover[first:first + 100] = np.hypot(block[:, None, 0] - cells[None, :, 0],
                                            block[:, None, 1] - cells[None, :, 1]) <= args.reach

    # Take the candidate that reaches the most cells still unreached, until all are
    unreached = np.ones(len(cells), dtype=bool)
    chosen = []
    while unreached.any():
        counts = cover[:, unreached].sum(axis=1)
        best = int(np.argmax(counts))
        if counts[best] == 0:
            print("spare sites: FAIL, some cells lie beyond the reach of every candidate")
            return 1
        chosen.append(best)
        unreached &= ~cover[best]

    # Order the sites by row, then by column
    sites = candidates[chosen]
    sites = sites[np.lexsort((sites[:, 0], sites[:, 1]))]
    np.savetxt(args.sites, sites, fmt="%.3f")
    print(f"spare sites: {len(sites)} sites on a {args.pitch:.0f} um grid reach all {len(cells)} cells "
          f"within {args.reach:.0f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())

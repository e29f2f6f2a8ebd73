#!/usr/bin/env python3
# Frozen table exceptions of the output shift ECO

import sys
from pathlib import Path


def main():
    if len(sys.argv) != 2:
        print("usage: frozen_except.py REMOVED_CELLS_TSV")
        return 1
    lines = Path(sys.argv[1]).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "master"]:
        print(f"frozen except: FAIL, {sys.argv[1]} has no instance and master header")
        return 1
    names = sorted(line.split("\t")[0] for line in lines[1:] if line.strip())
    print(f"    # {len(names)} cells of the old cones, printed by eco/shift/frozen_except.py from the")
    print("    # patch stage's list of removed cells")
    for first in range(0, len(names), 6):
        print("    " + ", ".join(f'"{name}"' for name in names[first:first + 6]) + ",")
    return 0


if __name__ == "__main__":
    sys.exit(main())

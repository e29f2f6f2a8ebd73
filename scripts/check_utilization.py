# Utilization check

import argparse
import re
import sys

# Specified share of the core in cells and macros, fill cells left out, and
# the allowed distance from it in points
TARGET_PCT = 56.0
TOLERANCE_PCT = 1.0
UNCOUNTED = ("CORE SPACER",)

parser = argparse.ArgumentParser(description="Sum cells and macros over the core of a routed DEF.")
parser.add_argument("def_file")
parser.add_argument("lefs", nargs="+")
args = parser.parse_args()

# Read each macro's and site's size, and each macro's class, from the LEFs
sizes = {}
classes = {}
for path in args.lefs:
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words and words[0] == "CLASS":
                classes[name] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:2] == ["END", name]:
                name = None
print(f"check utilization: {len(sizes)} macros in {len(args.lefs)} LEF files")

# Read the rows and the placed components of the DEF
units = None
rows = []
components = []
with open(args.def_file) as handle:
    in_components = False
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("ROW "):
            words = line.split()
            rows.append((words[2], float(words[3]), float(words[4]), words[5], words))
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if match:
                components.append(match.groups())
if units is None or not rows or not components:
    sys.exit(f"check utilization: no units, rows or placed components in {args.def_file}")

# Take the core as the box around the rows
boxes = []
for site, x, y, orientation, words in rows:
    if site not in sizes:
        sys.exit(f"check utilization: row site {site} is in no LEF")
    count_x = int(words[words.index("DO") + 1])
    count_y = int(words[words.index("BY") + 1])
    width, height = sizes[site]
    boxes.append((x / units, y / units, x / units + count_x * width, y / units + count_y * height))
core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
core_area = (core[2] - core[0]) * (core[3] - core[1])
print(f"check utilization: {len(rows)} rows, core ({core[0]:.2f} {core[1]:.2f}) to ({core[2]:.2f} {core[3]:.2f}), "
      f"{core_area:.0f} um2")

# Sum cells and macros, leaving out fill cells, and find any
# core cell or macro that lies outside the core
faults = []
cell_area = 0.0
macro_area = 0.0
counted = 0
for name, master, x, y, orientation in components:
    if master not in sizes:
        faults.append(f"{name} of {master}, which no LEF holds")
        continue
    kind = classes.get(master, "")
    if not (kind.startswith("CORE") or kind.startswith("BLOCK")) or kind in UNCOUNTED:
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = float(x) / units, float(y) / units
    if x0 < core[0] - 1e-6 or y0 < core[1] - 1e-6 or x0 + width > core[2] + 1e-6 or y0 + height > core[3] + 1e-6:
        faults.append(f"{name} of {master} at ({x0:.2f} {y0:.2f}) lies outside the core")
    if kind.startswith("BLOCK"):
        macro_area += width * height
    else:
        cell_area += width * height
    counted += 1
utilization = 100 * (cell_area + macro_area) / core_area
print(f"check utilization: {counted} cells and macros, cells {cell_area:.0f} um2, macros {macro_area:.0f} um2")
low, high = TARGET_PCT - TOLERANCE_PCT, TARGET_PCT + TOLERANCE_PCT
print(f"check utilization: {utilization:.2f}% of the core (specified {TARGET_PCT:.1f}%, "
      f"allowed {low:.1f}% to {high:.1f}%)")

# Name the share ahead of any cells outside the core, of which only the
# first few are printed
if not low <= utilization <= high:
    faults.insert(0, f"utilization of {utilization:.2f}% is outside {low:.1f}% to {high:.1f}%")

# Print the verdict last
for fault in faults[:20]:
    print(f"check utilization: FAIL {fault}")
if faults:
    sys.exit(f"check utilization: {len(faults)} faults")
print("check utilization: passed")

# Global route congestion map

import argparse
import collections
import glob
import math
import os
import pathlib
import re
import struct
import sys
import zlib

import numpy

parser = argparse.ArgumentParser(description="Draw the gcell edges over the router's adjusted capacity "
                                 "and sort their overflow by layer and by floorplan region.")
parser.add_argument("report", help="congestion report of the global router")
parser.add_argument("def_file", help="DEF of the placed or routed layout")
parser.add_argument("out_folder")
parser.add_argument("--lef", action="append", default=[],
                    help="LEF with the macros' sizes and pins (default: the kit's SRAM LEFs)")
parser.add_argument("--tech-lef", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
parser.add_argument("--settings", default="flow/route_settings.tcl", help="flow settings with layer_adjustments")
parser.add_argument("--route-log", help="log of the global route stage, for the overflow by layer")
parser.add_argument("--pin-margin", type=float, default=25.0, help="um from a macro's pin edge")
parser.add_argument("--ring-margin", type=float, default=40.0, help="um inside the core edge")
parser.add_argument("--pixels", type=int, default=600, help="height of the map")
args = parser.parse_args()


def fail(message):
    sys.exit(f"congestion map: FAIL: {message}")


# Read the congestion report
report_path = pathlib.Path(args.report)
if not report_path.is_file():
    fail(f"no report {report_path}")
print(f"congestion map: reading {report_path}")
entry_pattern = re.compile(
    r"violation type: (\w+) congestion\s*\n"
    r"\s*srcs:(?P<nets>[^\n]*)\n"
    r"\s*comment: capacity:(?P<capacity>\d+) usage:(?P<usage>\d+) congestion:(?P<overflow>\d+)\s*\n"
    r"\s*bbox = \((?P<x0>[-\d.]+), (?P<y0>[-\d.]+)\) - \((?P<x1>[-\d.]+), (?P<y1>[-\d.]+)\) on Layer (?P<layer>\S+)\s*\n")
text = report_path.read_text()
edges = []
position = 0
for match in entry_pattern.finditer(text):
    if text[position:match.start()].strip():
        fail(f"unparsed text at offset {position} of {report_path}: {text[position:match.start()].strip()[:80]!r}")
    position = match.end()
    edges.append({
        "direction": match.group(1).lower(),
        "capacity": int(match["capacity"]),
        "usage": int(match["usage"]),
        "overflow": int(match["overflow"]),
        "box": tuple(float(match[key]) for key in ("x0", "y0", "x1", "y1")),
        "layer": match["layer"],
        "nets": len(match["nets"].split()),
    })
if text[position:].strip():
    fail(f"unparsed text at offset {position} of {report_path}: {text[position:].strip()[:80]!r}")
if not edges:
    fail(f"no congestion entries in {report_path}")
print(f"congestion map: {len(edges)} gcell edges over the adjusted capacity")

# Read the die, core and macros from the DEF
def_path = pathlib.Path(args.def_file)
if not def_path.is_file():
    fail(f"no DEF {def_path}")
print(f"congestion map: reading {def_path}")
units = None
die = None
row_boxes = []
components = []
in_components = False
with open(def_path) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("ROW "):
            fields = line.split()
            row_boxes.append((float(fields[3]), float(fields[4]), int(fields[7]), float(fields[11])))
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:FIXED|PLACED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
            if match:
                components.append((match[1], match[2], float(match[3]), float(match[4]), match[5]))
if units is None or die is None or not row_boxes:
    fail(f"{def_path} lacks UNITS, DIEAREA or ROW lines")
die = tuple(value / units for value in die)
row_pitch = min((abs(b[1] - a[1]) for a, b in zip(row_boxes, row_boxes[1:]) if b[1] != a[1]), default=0)
core = (min(r[0] for r in row_boxes) / units, min(r[1] for r in row_boxes) / units,
        max(r[0] + r[2] * r[3] for r in row_boxes) / units, (max(r[1] for r in row_boxes) + row_pitch) / units)

# Read the macro sizes and the side that holds their signal pins
lef_paths = args.lef or sorted(glob.glob(os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef")))
if not lef_paths:
    fail("no macro LEF given or found")
masters = {}
for lef_path in lef_paths:
    lef = pathlib.Path(lef_path).read_text()
    for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", lef, re.S | re.M):
        body = macro.group(2)
        if not re.search(r"CLASS BLOCK", body):
            continue
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        width, height = float(size[1]), float(size[2])
        sides = collections.Counter()
        for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
            if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                continue
            rect = re.search(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin.group(2))
            if rect:
                x0, y0, x1, y1 = (float(value) for value in rect.groups())
                gaps = {"south": y0, "north": height - y1, "west": x0, "east": width - x1}
                sides[min(gaps, key=gaps.get)] += 1
        masters[macro.group(1)] = (width, height, sides.most_common(1)[0][0] if sides else None)

# Turn a pin side by the DEF orientation
turns = {
    "N": {"south": "south", "north": "north", "west": "west", "east": "east"},
    "FS": {"south": "north", "north": "south", "west": "west", "east": "east"},
    "S": {"south": "north", "north": "south", "west": "east", "east": "west"},
    "FN": {"south": "south", "north": "north", "west": "east", "east": "west"},
    "W": {"south": "east", "north": "west", "west": "south", "east": "north"},
    "E": {"south": "west", "north": "east", "west": "north", "east": "south"},
    "FW": {"south": "west", "north": "east", "west": "south", "east": "north"},
    "FE": {"south": "east", "north": "west", "west": "north", "east": "south"},
}
macros = []
for name, master, x, y, orientation in components:
    if master not in masters:
        continue
    width, height, side = masters[master]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    macros.append({"name": name, "master": master, "box": (x / units, y / units, x / units + width, y / units + height),
                   "pin_side": turns[orientation][side] if side else None})
if not macros:
    fail(f"no placed macro of {', '.join(sorted(masters)) or 'the LEFs'} in {def_path}")
print(f"congestion map: die {die[2]:.0f} x {die[3]:.0f} um, core ({core[0]:.2f} {core[1]:.2f}) "
      f"({core[2]:.2f} {core[3]:.2f}), {len(macros)} macros")

# Read the layer adjustments and the routing layers' pitch and direction
settings = pathlib.Path(args.settings).read_text() if pathlib.Path(args.settings).is_file() else ""
block = re.search(r"set layer_adjustments \{([^}]*)\}", settings)
if not block:
    fail(f"no layer_adjustments in {args.settings}")
fields = block.group(1).split()
adjustments = {fields[index]: float(fields[index + 1]) for index in range(0, len(fields), 2)}
layers = {}
tech = pathlib.Path(args.tech_lef).read_text() if pathlib.Path(args.tech_lef).is_file() else ""
for layer in re.finditer(r"^LAYER (\S+)(.*?)^END \1", tech, re.S | re.M):
    direction = re.search(r"DIRECTION\s+(\w+)", layer.group(2))
    pitch = re.search(r"PITCH\s+([\d.]+)", layer.group(2))
    if layer.group(1) in adjustments and direction and pitch:
        layers[layer.group(1)] = (direction[1].lower(), float(pitch[1]))
region_layer = re.search(r"set pin_access_layer (\S+)", settings)
region_layer = region_layer[1] if region_layer else None
region_adjustment = re.search(r"set pin_access_adjustment ([\d.]+)", settings)
if region_layer and not region_adjustment:
    fail(f"pin_access_layer without pin_access_adjustment in {args.settings}")
region_adjustment = float(region_adjustment[1]) if region_adjustment else 0.0
missing = sorted(set(adjustments) - set(layers))
if missing:
    fail(f"no pitch or direction for {', '.join(missing)} in {args.tech_lef}")

# Count each direction's tracks in a gcell, whole and after adjustment
gcell = edges[0]["box"][2] - edges[0]["box"][0]
tracks = {}
for name, (direction, pitch) in layers.items():
    whole = math.floor(gcell / pitch + 1e-6)
    tracks[name] = (direction, whole, math.floor(whole * (1 - adjustments[name]) + 1e-6))
whole_tracks = collections.Counter()
adjusted_tracks = collections.Counter()
for direction, whole, adjusted in tracks.values():
    whole_tracks[direction] += whole
    adjusted_tracks[direction] += adjusted

# Read the overflow by layer from the route log
layer_overflow = {}
if args.route_log:
    log = pathlib.Path(args.route_log).read_text() if pathlib.Path(args.route_log).is_file() else ""
    table = log.rsplit("Final congestion report:", 1)
    if len(table) < 2:
        fail(f"no final congestion table in {args.route_log}")
    for line in table[1].splitlines()[3:]:
        match = re.match(r"(\w+)\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)", line)
        if not match:
            break
        if match[1] != "Total":
            layer_overflow[match[1]] = int(match[2])
    if not layer_overflow:
        fail(f"unreadable final congestion table in {args.route_log}")


# Sort a gcell into a region of the floorplan
def beside_pins(macro, x, y, margin):
    x0, y0, x1, y1 = macro["box"]
    return {
        "south": x0 - margin <= x <= x1 + margin and abs(y - y0) <= margin,
        "north": x0 - margin <= x <= x1 + margin and abs(y - y1) <= margin,
        "west": y0 - margin <= y <= y1 + margin and abs(x - x0) <= margin,
        "east": y0 - margin <= y <= y1 + margin and abs(x - x1) <= margin,
    }.get(macro["pin_side"], False)


def along_pins(macro, x, y):
    x0, y0, x1, y1 = macro["box"]
    return x0 <= x <= x1 if macro["pin_side"] in ("south", "north") else y0 <= y <= y1


def region(x, y):
    near = [macro for macro in macros if beside_pins(macro, x, y, args.pin_margin)]
    if near:
        owner = next((macro for macro in near if along_pins(macro, x, y)), None)
        if owner:
            return "SRAM pin edge", owner["name"]
        return "channel mouth at pin edge", min(near, key=lambda m: min(abs(x - m["box"][0]), abs(x - m["box"][2])))["name"]
    if any(m["box"][1] <= y <= m["box"][3] for m in macros if m["pin_side"] in ("south", "north", None)) or \
            any(m["box"][0] <= x <= m["box"][2] for m in macros if m["pin_side"] in ("west", "east")):
        return "channel beside macros", None
    if (x < core[0] + args.ring_margin or x > core[2] - args.ring_margin
            or y < core[1] + args.ring_margin or y > core[3] - args.ring_margin):
        return "near the pad ring", None
    return "open cell area", None


classes = ["SRAM pin edge", "channel mouth at pin edge", "channel beside macros", "open cell area", "near the pad ring"]
for edge in edges:
    x0, y0, x1, y1 = edge["box"]
    edge["region"], edge["macro"] = region((x0 + x1) / 2, (y0 + y1) / 2)
    # The most adjusted layer of the direction takes the overflow, as the route log shows for this flow
    direction_layers = [name for name, (direction, _, _) in tracks.items() if direction == edge["direction"]]
    edge["whole_capacity"] = edge["capacity"] * whole_tracks[edge["direction"]] / max(adjusted_tracks[edge["direction"]], 1)
    edge["layer_guess"] = max(direction_layers, key=lambda name: adjustments[name]) if direction_layers else None

# Print the summary
lines = [f"Generated by scripts/congestion_map.py {' '.join(sys.argv[1:])}", ""]
total = sum(edge["overflow"] for edge in edges)
lines.append(f"Overflow against the adjusted capacity: {total} tracks on {len(edges)} gcell edges "
             f"({gcell:.1f} um gcells)")
lines.append("")
lines.append("By direction and layer")
for direction in sorted({edge["direction"] for edge in edges}):
    chosen = [edge for edge in edges if edge["direction"] == direction]
    lines.append(f"  {direction}: {len(chosen)} edges, {sum(e['overflow'] for e in chosen)} tracks, "
                 f"worst {max(e['overflow'] for e in chosen)}")
if layer_overflow:
    for name, overflow in layer_overflow.items():
        lines.append(f"  {name} (route log): {overflow} tracks")
for name, (direction, whole, adjusted) in tracks.items():
    lines.append(f"  {name} {direction}: {whole} tracks a gcell, {adjusted} after the {adjustments[name]:.2f} adjustment")
    if name == region_layer:
        lines.append(f"  {name} outside the SRAM rows: {math.floor(adjusted * (1 - region_adjustment) + 1e-6)} "
                     f"after a further {region_adjustment:.2f} (the figures against the whole capacity below "
                     f"take the layer adjustment alone, so they overstate the use of those gcells)")
lines.append("")
lines.append(f"By region (pin edge within {args.pin_margin:g} um of an SRAM's pin side, "
             f"pad ring within {args.ring_margin:g} um of the core edge)")
lines.append(f"  {'region':24s} {'edges':>6s} {'tracks':>7s} {'share':>6s} {'worst':>6s}")
for name in classes:
    chosen = [edge for edge in edges if edge["region"] == name]
    tracks_over = sum(edge["overflow"] for edge in chosen)
    worst = max((edge["overflow"] for edge in chosen), default=0)
    lines.append(f"  {name:24s} {len(chosen):6d} {tracks_over:7d} {100 * tracks_over / total:5.1f}% {worst:6d}")
lines.append("")
lines.append("By macro, along its pin side and at the channel mouths beside it")
for macro in macros:
    chosen = [edge for edge in edges if edge["macro"] == macro["name"]]
    if chosen:
        lines.append(f"  {macro['name']:18s} {macro['pin_side']:5s} side: {len(chosen):4d} edges, "
                     f"{sum(e['overflow'] for e in chosen):4d} tracks")

# Name the columns that hold most of the overflow
lines.append("")
lines.append("Busiest gcell columns")
columns = collections.Counter()
column_edges = collections.Counter()
for edge in edges:
    columns[edge["box"][0]] += edge["overflow"]
    column_edges[edge["box"][0]] += 1
for x, overflow in columns.most_common(6):
    lines.append(f"  x {x:7.1f} to {x + gcell:7.1f} um: {column_edges[x]:4d} edges, {overflow:4d} tracks")

# Compare with the whole tracks of each edge
lines.append("")
lines.append("Against the whole capacity, before the layer adjustments")
worst_share = max(edge["usage"] / edge["whole_capacity"] for edge in edges)
whole_overflow = sum(max(0, edge["usage"] - math.floor(edge["whole_capacity"])) for edge in edges)
lines.append(f"  edge usage is at most {100 * worst_share:.0f}% of its whole tracks, "
             f"{whole_overflow} tracks over them")
for name, (direction, whole, adjusted) in tracks.items():
    chosen = [edge for edge in edges if edge["layer_guess"] == name]
    if chosen:
        busiest = max(edge["overflow"] for edge in chosen) + adjusted
        lines.append(f"  {name}: at most {busiest} of {whole} tracks used on a gcell edge "
                     f"({100 * busiest / whole:.0f}%), {sum(max(0, adjusted + e['overflow'] - whole) for e in chosen)} "
                     f"tracks over")
print("\n".join("congestion map: " + line if line else "congestion map:" for line in lines))
out = pathlib.Path(args.out_folder)
out.mkdir(parents=True, exist_ok=True)
(out / "congestion_summary.txt").write_text("\n".join(lines) + "\n")

# Lay out the picture over the core, with a legend column
import klayout.db as db  # noqa: E402

view = (core[0] - 30, core[1] - 30, core[2] + 30, core[3] + 30)
scale = args.pixels / (view[3] - view[1])
map_width = int(round((view[2] - view[0]) * scale))
legend_width = 235
height = args.pixels + 40
image = numpy.full((height, map_width + legend_width, 3), 255, dtype=numpy.uint8)


def pixel_box(box):
    x0 = int(math.floor((box[0] - view[0]) * scale))
    x1 = int(math.ceil((box[2] - view[0]) * scale))
    y0 = int(math.floor((view[3] - box[3]) * scale)) + 30
    y1 = int(math.ceil((view[3] - box[1]) * scale)) + 30
    return max(x0, 0), max(y0, 30), min(x1, map_width), min(y1, 30 + args.pixels)


def fill(box, colour):
    x0, y0, x1, y1 = pixel_box(box)
    image[y0:max(y1, y0 + 1), x0:max(x1, x0 + 1)] = colour


def outline(box, colour, width=1):
    x0, y0, x1, y1 = pixel_box(box)
    image[y0:y0 + width, x0:x1] = colour
    image[y1 - width:y1, x0:x1] = colour
    image[y0:y1, x0:x0 + width] = colour
    image[y0:y1, x1 - width:x1] = colour


font = db.TextGenerator.default_generator()


def write(x, y, words, size=12, colour=(0, 0, 0)):
    # Rasterize KLayout's own font, so that no plotting package is needed
    shapes = font.text(words, 0.001, 1.0)
    box = shapes.bbox()
    if box.empty():
        return
    step = max(1, int(round(font.dheight() * 1000 / size)))
    columns = box.width() // step + 4
    rows = int(math.ceil((font.dheight() * 1000 * 1.3) / step)) + 1
    origin = db.Point(box.left - step, int(-0.3 * font.dheight() * 1000))
    cover = numpy.array(shapes.rasterize(origin, db.Vector(step, step), columns, rows), dtype=float)
    cover = numpy.flipud(cover / (step * step)).clip(0, 1)
    rows = min(rows, image.shape[0] - y)
    columns = min(columns, image.shape[1] - x)
    area = image[y:y + rows, x:x + columns].astype(float)
    alpha = cover[:rows, :columns, None]
    image[y:y + rows, x:x + columns] = (area * (1 - alpha) + numpy.array(colour) * alpha).astype(numpy.uint8)


levels = [(1, (255, 210, 0)), (2, (255, 130, 0)), (3, (230, 30, 0)), (4, (140, 0, 120))]


def level_colour(overflow):
    for limit, colour in reversed(levels):
        if overflow >= limit:
            return colour
    return levels[0][1]


# Draw core, macros with their pin side, then the overflowing gcells
fill(core, (236, 240, 236))
outline(core, (90, 90, 90))
for macro in macros:
    fill(macro["box"], (200, 210, 228))
    outline(macro["box"], (40, 60, 120))
    x0, y0, x1, y1 = macro["box"]
    side = {"south": (x0, y0, x1, y0 + 2 / scale), "north": (x0, y1 - 2 / scale, x1, y1),
            "west": (x0, y0, x0 + 2 / scale, y1), "east": (x1 - 2 / scale, y0, x1, y1)}.get(macro["pin_side"])
    if side:
        fill(side, (0, 150, 60))
for edge in sorted(edges, key=lambda e: e["overflow"]):
    fill(edge["box"], level_colour(edge["overflow"]))

# Label macros
for macro in macros:
    x0, y0, x1, y1 = pixel_box(macro["box"])
    write(x0 + 4, (y0 + y1) // 2 - 6, macro["name"].split(".")[0], 11, (40, 60, 120))

# Title, legend and scale bar
write(8, 6, f"Global route overflow over adjusted capacity: {total} tracks, {len(edges)} gcell edges", 14)
left = map_width + 14
write(left, 40, "Overflow (tracks)", 12)
for index, (limit, colour) in enumerate(levels):
    top = 62 + 22 * index
    image[top:top + 14, left:left + 24] = colour
    write(left + 32, top, f"{limit}+" if index == len(levels) - 1 else f"{limit}", 12)
top = 62 + 22 * len(levels) + 10
image[top:top + 14, left:left + 24] = (200, 210, 228)
write(left + 32, top, "SRAM", 12)
image[top + 22:top + 25, left:left + 24] = (0, 150, 60)
write(left + 32, top + 18, "pin side", 12)
top += 56
for name in classes:
    chosen = [edge for edge in edges if edge["region"] == name]
    write(left, top, name, 10)
    write(left + 8, top + 15, f"{len(chosen)} edges, {sum(e['overflow'] for e in chosen)} tracks", 11)
    top += 36
write(left, top + 6, "Against all tracks,", 10)
write(left + 8, top + 21, f"at most {100 * worst_share:.0f}% used,", 10)
write(left + 8, top + 36, f"{whole_overflow} tracks over", 10)
bar_um = 200
bar = int(round(bar_um * scale))
image[height - 16:height - 12, 10:10 + bar] = (0, 0, 0)
write(16 + bar, height - 24, f"{bar_um} um", 12)
write(left, height - 40, f"gcell {gcell:g} um", 11)


def write_png(path, pixels):
    rows, columns, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(rows))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


picture = out / "congestion.png"
write_png(picture, image)
print(f"congestion map: {picture}, {image.shape[1]} x {image.shape[0]} px")
print(f"congestion map: {out / 'congestion_summary.txt'}")

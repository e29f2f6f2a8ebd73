# IR drop map

import argparse
import csv
import pathlib
import struct
import sys
import zlib

import numpy

parser = argparse.ArgumentParser(description="Draw the static drop of each supply net of a sign-off run as a PNG.")
parser.add_argument("ir_folder", help="the ir folder of a sign-off run, with NET.voltage.csv files")
parser.add_argument("out_folder")
parser.add_argument("--pixels", type=int, default=600)
args = parser.parse_args()

folder = pathlib.Path(args.ir_folder)
tables = sorted(folder.glob("*.voltage.csv"))
if not tables:
    sys.exit(f"ir map: no voltage table in {folder}")
out = pathlib.Path(args.out_folder)
out.mkdir(parents=True, exist_ok=True)


def colour(share):
    # Run from blue through green and yellow to red
    stops = numpy.array([[0, 0, 160], [0, 160, 255], [0, 200, 0], [255, 230, 0], [230, 0, 0]], dtype=float)
    position = numpy.clip(share, 0, 1) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    weight = (position - low)[..., None]
    return (stops[low] * (1 - weight) + stops[low + 1] * weight).astype(numpy.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        handle.write(chunk(b"IEND", b""))


for table in tables:
    net = table.name.removesuffix(".voltage.csv")
    print(f"ir map: reading {table}")
    xs, ys, volts = [], [], []
    with open(table) as handle:
        for row in csv.DictReader(handle):
            try:
                xs.append(float(row["X location"]))
                ys.append(float(row["Y location"]))
                volts.append(float(row["Voltage"]))
            except (KeyError, ValueError):
                sys.exit(f"ir map: unreadable row in {table}: {row}")
    if not volts:
        sys.exit(f"ir map: no nodes in {table}")
    xs, ys, volts = numpy.array(xs), numpy.array(ys), numpy.array(volts)

    # Count the drop from the feed, the highest node of a supply and the
    # lowest of a ground
    ground = net.upper().startswith(("VSS", "GND"))
    feed = volts.min() if ground else volts.max()
    drop = numpy.abs(volts - feed)
    worst = drop.max()
    print(f"ir map: {net} {len(volts)} nodes, feed {feed:.4f} V, worst drop {1e3 * worst:.2f} mV "
          f"at ({xs[drop.argmax()]:.1f} {ys[drop.argmax()]:.1f}) um, mean {1e3 * drop.mean():.2f} mV")

    # Keep the worst drop in each pixel, north up, with a scale along the foot
    size = args.pixels
    span = max(xs.max() - xs.min(), ys.max() - ys.min()) or 1.0
    column = ((xs - xs.min()) / span * (size - 1)).astype(int)
    row = ((ys.max() - ys) / span * (size - 1)).astype(int)
    grid = numpy.full((size, size), -1.0)
    numpy.maximum.at(grid, (row, column), drop / worst if worst > 0 else drop)
    image = numpy.full((size + 40, size, 3), 255, dtype=numpy.uint8)
    image[:size][grid >= 0] = colour(grid[grid >= 0])
    image[size + 15:size + 35] = colour(numpy.linspace(0, 1, size))[None, :, :]
    path = out / f"ir_{net}.png"
    write_png(path, image)
    print(f"ir map: {path}, blue is no drop and red {1e3 * worst:.2f} mV")

#!/usr/bin/env python3
# Order of routed paths in a DEF file

import argparse
import re
import sys
from pathlib import Path

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


class OrderError(Exception):
    pass


def parse_path(text):
    """Layer, explicit points and the via or end of one path's text."""
    tokens = text.split(None, 1)
    if len(tokens) != 2:
        raise OrderError(f"unparsed path '{text.strip()}'")
    layer, rest = tokens

    # Keep a taper or its rule with the layer
    taper = re.match(r"(TAPER|TAPERRULE\s+\S+)\s+", rest)
    if taper:
        layer = f"{layer} {taper.group(1)}"
        rest = rest[taper.end():]

    # Keep a patch rectangle with the point it stands on
    patch = re.search(r"\s(RECT\s*\([^)]*\))\s*$", rest)
    if patch:
        rest = rest[:patch.start()]
    points = []
    x = y = None
    position = 0
    for match in POINT.finditer(rest):
        if rest[position:match.start()].strip():
            raise OrderError(f"unparsed path '{text.strip()}'")
        x = match.group(1) if match.group(1) != "*" else x
        y = match.group(2) if match.group(2) != "*" else y
        if x is None or y is None:
            raise OrderError(f"a path begins with '*': '{text.strip()}'")
        points.append((x, y, match.group(3)))
        position = match.end()
    tail = rest[position:].strip()
    if not points or (tail and not re.fullmatch(r"[A-Za-z_][\w]*", tail)) or (patch and (tail or len(points) != 1)):
        raise OrderError(f"unparsed path '{text.strip()}'")
    return layer, points, patch.group(1) if patch else tail


def write_path(layer, points, tail):
    text = " ".join(f"( {x} {y} {ext} )" if ext else f"( {x} {y} )" for x, y, ext in points)
    return f"{layer} {text}" + (f" {tail}" if tail else "")


def reorder(paths):
    """Paths in an order in which each one starts on a point of an earlier
    one, with two-point wires turned round where needed, or None if the
    given order already does so."""
    parsed = [parse_path(path) for path in paths]
    known = set()
    in_order = True
    for index, (_, points, _) in enumerate(parsed):
        if index and (points[0][0], points[0][1]) not in known:
            in_order = False
        known.update((x, y) for x, y, _ in points)
    if in_order:
        return None

    # Take the first path, then each later one that starts, or with two points
    # ends, on a point already reached
    order = [parsed[0]]
    known = {(x, y) for x, y, _ in parsed[0][1]}
    left = parsed[1:]
    while left:
        for index, (layer, points, tail) in enumerate(left):
            if (points[0][0], points[0][1]) in known:
                chosen = (layer, points, tail)
            elif len(points) == 2 and not tail and (points[-1][0], points[-1][1]) in known:
                chosen = (layer, points[::-1], tail)
            else:
                continue
            break
        else:
            # Keep the unreached ones in their order
            order.extend(left)
            break
        order.append(chosen)
        known.update((x, y) for x, y, _ in chosen[1])
        del left[index]
    return [write_path(*path) for path in order]


def main():
    parser = argparse.ArgumentParser(description="Rewrite the routed paths of each net of a DEF file so that "
                                     "every path starts on a point of an earlier one, as readers that join paths "
                                     "at their start points need. Nets already in such an order stay as written.")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        lines = args.def_file.read_text().split("\n")
    except OSError as error:
        print(f"def path order: FAIL, {error}")
        return 1

    # Find each routed net in the NETS section, from its ROUTED line to its end
    out = []
    changed = []
    in_nets = False
    index = 0
    try:
        while index < len(lines):
            line = lines[index]
            if re.match(r"^NETS\s+\d+", line):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            if not in_nets or not re.match(r"^\s+\+ ROUTED\s", line):
                out.append(line)
                index += 1
                continue
            name = next(re.match(r"^\s*- (\S+)", previous).group(1) for previous in reversed(out)
                        if re.match(r"^\s*- \S+", previous))
            indent_first = line[:line.index("+ ROUTED")]
            body = [line.strip()[len("+ ROUTED"):]]
            index += 1
            while not body[-1].rstrip().endswith(";") and index < len(lines) and re.match(r"^\s+NEW\s", lines[index]):
                body.append(lines[index].strip()[len("NEW"):])
                index += 1
            last = body[-1].rstrip()
            if not last.endswith(";"):
                raise OrderError(f"net {name}: its routed paths are not followed by ';' or by another section")
            body[-1] = last[:-1]
            indent_new = re.match(r"^(\s*)", lines[index - 1]).group(1) if len(body) > 1 else indent_first
            paths = reorder([path.strip() for path in body])
            if paths is None:
                out.extend(lines[index - len(body):index])
                continue
            changed.append(name)
            for number, path in enumerate(paths):
                lead = f"{indent_first}+ ROUTED " if number == 0 else f"{indent_new}NEW "
                out.append(lead + path + (" ;" if number == len(paths) - 1 else ""))
    except (OrderError, StopIteration) as error:
        print(f"def path order: FAIL, {error or 'a routed section outside a net'}")
        return 1

    args.out.write_text("\n".join(out))
    print(f"def path order: {len(changed)} nets reordered" + (f": {', '.join(changed[:5])}" if changed else "")
          + (f" and {len(changed) - 5} more" if len(changed) > 5 else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())

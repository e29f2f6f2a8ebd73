#!/usr/bin/env python3
# Routed ECO nets into the patched layout

import argparse
import re
import sys

ROUTING = re.compile(r"\s*(\+ (ROUTED|FIXED|COVER|NOSHIELD) |NEW )")


def read_nets(path):
    """Lines before NETS, the net blocks by name in order, and the lines after."""
    head, blocks, tail = [], {}, []
    order = []
    part = head
    name = None
    with open(path) as source:
        for line in source:
            if part is head and line.startswith("NETS "):
                head.append(line)
                part = blocks
                continue
            if part is blocks:
                if line.startswith("END NETS"):
                    part = tail
                    tail.append(line)
                    continue
                match = re.match(r"\s*- (\S+)", line)
                if match and name is None:
                    name = match.group(1)
                    order.append(name)
                    blocks[name] = []
                blocks[name].append(line)
                if line.rstrip().endswith(";"):
                    name = None
                continue
            part.append(line)
    return head, order, blocks, tail


def split_block(lines):
    """Connection lines and routing lines of a net, without the closing semicolon."""
    lines = list(lines)
    lines[-1] = re.sub(r"\s*;\s*$", "", lines[-1]) + "\n"
    if lines[-1].strip() == "":
        lines.pop()
    connections = [line for line in lines if not ROUTING.match(line)]
    routing = [line for line in lines if ROUTING.match(line)]
    return connections, routing


VIA_LINE = re.compile(r"\s*(?:NEW|\+ ROUTED) (Metal\d) \( (-?\d+) (-?\d+) \) (Via\d)\w*\s*$")


def join_at_anchor(kept, extra, reach=1000):
    """Replace a branch via that lands near a via of the kept wiring on the
    same pin by a wire to that via, since two cuts on one pin read as a cut
    short or leave a gap below the spacing rule."""
    kept_vias = []
    for line in kept:
        match = VIA_LINE.match(line)
        if match:
            kept_vias.append((match.group(4), int(match.group(2)), int(match.group(3))))
    result, joins = [], 0
    for line in extra:
        match = VIA_LINE.match(line)
        if match and match.group(4) == "Via1":
            x, y = int(match.group(2)), int(match.group(3))
            near = [(abs(kx - x) + abs(ky - y), kx, ky) for cut, kx, ky in kept_vias
                    if cut == "Via1" and abs(kx - x) + abs(ky - y) <= reach]
            if near:
                _, kx, ky = min(near)
                if ky != y:
                    result.append(f"      NEW Metal2 ( {x} {y} ) ( * {ky} )\n")
                if kx != x:
                    result.append(f"      NEW Metal2 ( {x} {ky} ) ( {kx} * )\n")
                joins += 1
                continue
        result.append(line)
    return result, joins


def join_block(connections, routing):
    lines = connections + routing
    lines[-1] = lines[-1].rstrip("\n").rstrip() + " ;\n"
    return lines


parser = argparse.ArgumentParser(description="Splice the router's wiring of the changed nets into the patched DEF.")
parser.add_argument("--patched", required=True, help="DEF of the patched layout with the released wiring")
parser.add_argument("--routed", required=True, help="DEF that the router wrote")
parser.add_argument("--nets", required=True, help="nets that the router took")
parser.add_argument("--branches", required=True, help="branch table: branch, net, anchor, distance")
parser.add_argument("--out", required=True)
args = parser.parse_args()

head, order, patched, tail = read_nets(args.patched)
_, _, routed, _ = read_nets(args.routed)
names = [line.strip() for line in open(args.nets) if line.strip()]
branch_rows = [line.rstrip("\n").split("\t") for line in open(args.branches)]
if branch_rows[0] != ["branch", "net", "anchor", "distance_um"]:
    sys.exit(f"splice: unexpected header in {args.branches}")
parents = {row[0]: row[1] for row in branch_rows[1:]}

replaced = appended = duplicates = joined = 0
for name in names:
    if name not in routed:
        sys.exit(f"splice: the router's DEF has no net {name}")
    _, wiring = split_block(routed[name])
    pins = sum(line.count("( ") for line in split_block(routed[name])[0])
    if not wiring and pins > 1:
        sys.exit(f"splice: the router left {name} without wiring")
    if name in parents:
        parent = parents[name]
        if parent not in patched:
            sys.exit(f"splice: branch {name} belongs to {parent}, which the patched DEF lacks")
        connections, kept = split_block(patched[parent])
        if not kept:
            sys.exit(f"splice: {parent} has no released wiring to branch from")
        wiring[0] = wiring[0].replace("+ ROUTED ", "NEW ", 1)
        # Leave out a via or wire that the kept wiring already has at the
        # anchor pin, since two equal cuts read as a cut short
        present = {line.strip() for line in kept}
        extra = [line for line in wiring if line.strip() not in present]
        duplicates += len(wiring) - len(extra)
        extra, joins = join_at_anchor(kept, extra)
        joined += joins
        patched[parent] = join_block(connections, kept + extra)
        appended += 1
    else:
        if name not in patched:
            sys.exit(f"splice: the patched DEF has no net {name}")
        connections, _ = split_block(patched[name])
        patched[name] = join_block(connections, wiring)
        replaced += 1

with open(args.out, "w") as target:
    target.writelines(head)
    for name in order:
        target.writelines(patched[name])
    target.writelines(tail)
print(f"splice: {replaced} nets routed whole and {appended} branches added to kept nets in {args.out}, "
      f"{duplicates} shapes that the kept wiring already had left out, {joined} branches joined through a kept via")

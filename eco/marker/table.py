#!/usr/bin/env python3
# Spare patch table check

import argparse
import math
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "shift"))
import cones  # noqa: E402

HELD = ("Metal5", "Via4", "TopMetal", "TopVia")
HEADER = ["instance", "master", "pin", "net", "register"]


class TableError(Exception):
    pass


def read_tsv(path, header):
    rows = [line.rstrip("\n").split("\t") for line in open(path) if line.strip()]
    if not rows or rows[0] != header:
        raise TableError(f"{path}: unexpected header {rows[0] if rows else 'none'}")
    for row in rows[1:]:
        if len(row) != len(header):
            raise TableError(f"{path}: unreadable line {' '.join(row)}")
    return rows[1:]


def read_def(path):
    """Cell places and, for each net, its pins and the layers of its wiring."""
    places, nets = {}, {}
    section, net = None, None
    with open(path) as source:
        for line in source:
            if line.startswith(("COMPONENTS ", "NETS ")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
            elif section == "NETS":
                match = re.match(r"\s*- (\S+)", line)
                rest = line
                if match:
                    net = match.group(1).replace("\\", "")
                    nets[net] = {"pins": set(), "layers": set()}
                    rest = line[match.end():]
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", rest):
                    if not re.fullmatch(r"-?\d+|\*", inst):
                        nets[net]["pins"].add((inst.replace("\\", ""), pin))
                nets[net]["layers"].update(re.findall(r"(?:ROUTED|FIXED|NEW) (\S+)", rest))
                nets[net]["layers"].update(re.findall(r"\) (Via\S+|TopVia\S+)", rest))
    return places, nets


def held(layers):
    return sorted(layer for layer in layers if layer.startswith(HELD))


def clock_root(model, net):
    """Cells from a clock net back to its root, and whether only buffers lie between."""
    path = []
    while net in model.driver:
        name, _ = model.driver[net]
        master = model.netlist.instances[name]["master"]
        path.append(name)
        if not master.startswith(("sg13g2_buf_", "sg13g2_inv_")):
            return path, master
        net = model.netlist.instances[name]["pins"]["A"]
    return path, None


def main():
    parser = argparse.ArgumentParser(description="Check the spare patch table against the released layout.")
    parser.add_argument("--table", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="released layout")
    parser.add_argument("--netlist", required=True, help="released netlist")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--spares", required=True, help="released spare list")
    parser.add_argument("--chains", required=True, help="released chain file")
    parser.add_argument("--clock-table", required=True, help="slow-corner clock arrivals of the released layout")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--reach", type=float, required=True, help="largest distance from a spare to a load, um")
    parser.add_argument("--window", type=float, required=True, help="leaf arrival window about the mean, ns")
    parser.add_argument("--fanout", type=int, required=True, help="most loads on a clock leaf")
    parser.add_argument("--held-tap", action="append", default=[], help="net with held wiring that may gain a branch")
    parser.add_argument("--out-dir", required=True)
    args = parser.parse_args()
    out = Path(args.out_dir)
    try:
        run(args, out)
    except TableError as error:
        print(f"table: FAIL, {error}")
        return 1
    return 0


def run(args, out):
    rows = read_tsv(args.table, HEADER)
    spares = {row[0]: row for row in read_tsv(args.spares, ["instance", "master", "x_um", "y_um", "cluster"])}
    print(f"table: reading {args.def_file}")
    places, nets = read_def(args.def_file)
    cells = cones.liberty_cells(args.lib)
    model = cones.Model(cones.Netlist(args.netlist, cells), cells, {})
    instances = model.netlist.instances

    # Each row names a cell of the layout, its master and a pin
    new_net = {}
    registers = {}
    for inst, master, pin, net, register in rows:
        if inst not in instances:
            raise TableError(f"{inst} is not in the released netlist")
        if instances[inst]["master"] != master:
            raise TableError(f"{inst} is a {instances[inst]['master']}, the table says {master}")
        if pin not in cells[master]["pins"]:
            raise TableError(f"{master} has no pin {pin}")
        if (inst, pin) in new_net:
            raise TableError(f"{inst}/{pin} is listed twice")
        new_net[(inst, pin)] = net
        if register != "-":
            if inst not in spares or not cells[master]["sequential"]:
                raise TableError(f"register {register} maps to {inst}, which is not a spare flip-flop")
            if registers.setdefault(inst, register) != register:
                raise TableError(f"{inst} implements two registers")
    if len(set(registers.values())) != len(registers):
        raise TableError("a register maps to two spares")

    # Every pin of a used spare is listed
    used = sorted({inst for inst, _ in new_net if inst in spares})
    for inst in used:
        master = instances[inst]["master"]
        for pin, info in cells[master]["pins"].items():
            if info["direction"] in ("input", "output") and (inst, pin) not in new_net:
                raise TableError(f"spare {inst} pin {pin} has no row")
    for inst, _ in new_net:
        if inst not in spares and cells[instances[inst]["master"]]["sequential"] is False:
            raise TableError(f"{inst} is no spare, and only flip-flop inputs of released cells may move")

    # Loads of each new net, and the distance from each spare to them
    loads = {}
    for (inst, pin), net in new_net.items():
        if cells[instances[inst]["master"]]["pins"][pin]["direction"] == "input":
            loads.setdefault(net, []).append(inst)
    report = ["instance\tmaster\tcluster\tuse\tdrives\tdistance_um"]
    worst = 0.0
    for inst in used:
        master = instances[inst]["master"]
        outputs = [pin for pin, info in cells[master]["pins"].items() if info["direction"] == "output"]
        cluster = spares[inst][4]
        use = registers.get(inst, "logic")
        for pin in outputs:
            for load in loads.get(new_net[(inst, pin)], []):
                distance = math.dist(places[inst], places[load])
                worst = max(worst, distance)
                print(f"table: {inst} (cluster {cluster}) drives {load} at {distance:.0f} um")
                report.append(f"{inst}\t{master}\t{cluster}\t{use}\t{load}\t{distance:.1f}")
                if distance > args.reach:
                    raise TableError(f"{inst} lies {distance:.0f} um from {load}, beyond {args.reach:.0f} um")
    out.mkdir(parents=True, exist_ok=True)
    (out / "used_spares.tsv").write_text("\n".join(report) + "\n")

    # Released nets that change: a net that loses a pin is routed again whole,
    # so it may carry no held layer; one that only gains pins keeps its wiring
    pin_net = {}
    for name, data in nets.items():
        for key in data["pins"]:
            pin_net[key] = name
    losing, gaining = {}, {}
    for (inst, pin), net in new_net.items():
        before = pin_net.get((inst, pin))
        if before is not None and not before.startswith("spare_"):
            losing.setdefault(before, []).append(f"{inst}/{pin}")
        if net in nets:
            gaining.setdefault(net, []).append(f"{inst}/{pin}")
    for net in sorted(losing):
        if held(nets[net]["layers"]):
            raise TableError(f"{net} loses a pin and is routed again, but its wiring holds {held(nets[net]['layers'])}")
        print(f"table: {net} loses {', '.join(losing[net])} and is routed again on Metal1 to Metal4")

    # Clock leaves: no gate to the root, room for one more load, and a mean
    # arrival near the clock's mean at the slow corner
    arrivals = {}
    for clock, edge, pin, kind, late, early in read_tsv(args.clock_table,
                                                     ["clock", "edge", "pin", "kind", "late_ns", "early_ns"]):
        if clock == args.clock and kind == "register":
            arrivals[pin.rsplit("/", 1)[0].replace("\\", "")] = float(late)
    mean = statistics.mean(arrivals.values())
    leaves = set()
    for inst in registers:
        leaf = new_net[(inst, "CLK")]
        leaves.add(leaf)
        path, stop = clock_root(model, leaf)
        if stop is None or not stop.startswith("sg13g2_IOPad"):
            raise TableError(f"clock leaf {leaf} of {inst} reaches {path[-1] if path else 'nothing'} ({stop}), "
                             "not the clock pad through buffers alone")
        sinks = [name for name, pin in nets[leaf]["pins"] if pin == "CLK"]
        if len(sinks) + 1 > args.fanout:
            raise TableError(f"clock leaf {leaf} has {len(sinks)} loads, no room under {args.fanout}")
        times = [arrivals[name] for name in sinks if name in arrivals]
        if not times:
            raise TableError(f"clock leaf {leaf} has no register in {args.clock_table}")
        offset = statistics.mean(times) - mean
        print(f"table: {inst} on {leaf}, {len(sinks) + 1} loads, {len(path)} buffers to the pad, "
              f"registers {offset:+.3f} ns from the {args.clock} mean")
        if abs(offset) > args.window:
            raise TableError(f"clock leaf {leaf} arrives {offset:+.3f} ns from the mean, beyond {args.window} ns")

    # Taps: a net that gains a pin keeps its wiring, and only a clock leaf or
    # a net named with --held-tap may carry held layers
    for net in sorted(gaining):
        if net in losing:
            continue
        layers = held(nets[net]["layers"])
        if layers and net not in leaves and net not in args.held_tap:
            raise TableError(f"tap on {net}, whose released wiring holds {layers}")
        note = f", wiring on {layers} kept" if layers else ""
        print(f"table: {net} gains {', '.join(gaining[net])} by a branch{note}")

    # Chains: each spare flip-flop goes between two neighbours of a chain,
    # after its last falling-edge flip-flop
    chain_rows = read_tsv(args.chains, ["chain", "position", "instance", "clock", "edge"])
    chains = {}
    for chain, position, inst, clock, edge in chain_rows:
        chains.setdefault(int(chain), []).append([inst, clock, edge])
    for inst in registers:
        scan_in = new_net[(inst, "SCD")]
        scan_out = new_net[(inst, "Q")]
        before = [name for name, pin in nets[scan_in]["pins"] if pin == "Q"]
        after = [name for (name, pin), net in new_net.items() if pin == "SCD" and net == scan_out]
        if len(before) != 1 or len(after) != 1:
            raise TableError(f"{inst} is not between two flip-flops of a chain")
        placed = False
        for chain, members in chains.items():
            names = [member[0].replace("\\", "") for member in members]
            if before[0] in names:
                index = names.index(before[0])
                if index + 1 >= len(names) or names[index + 1] != after[0]:
                    raise TableError(f"{after[0]} does not follow {before[0]} in chain {chain}")
                falling = [k for k, member in enumerate(members) if member[2] == "fall"]
                if falling and index < falling[-1]:
                    raise TableError(f"{inst} would stand before a falling-edge flip-flop of chain {chain}")
                members.insert(index + 1, [inst, args.clock, "rise"])
                print(f"table: {inst} joins chain {chain} after {before[0]}")
                placed = True
                break
        if not placed:
            raise TableError(f"{before[0]} is in no chain")
    lengths = {chain: len(members) for chain, members in chains.items()
               if all(member[1] == args.clock for member in members)}
    if max(lengths.values()) - min(lengths.values()) > 1:
        raise TableError(f"{args.clock} chains differ by more than one flip-flop: {lengths}")
    with open(out / "scan_chains.tsv", "w") as target:
        target.write("chain\tposition\tinstance\tclock\tedge\n")
        for chain in sorted(chains):
            for position, (inst, clock, edge) in enumerate(chains[chain]):
                target.write(f"{chain}\t{position}\t{inst}\t{clock}\t{edge}\n")

    # Spare list with each spare's use
    with open(out / "spares.tsv", "w") as target:
        target.write("instance\tmaster\tx_um\ty_um\tcluster\tuse\n")
        for name, row in spares.items():
            use = registers.get(name, "logic" if name in used else "unused")
            target.write("\t".join(row + [use]) + "\n")
    print(f"table: {len(used)} spares used, {len(registers)} of them flip-flops, farthest load {worst:.0f} um; "
          f"chains {', '.join(f'{c}: {n}' for c, n in sorted(lengths.items()))}")


if __name__ == "__main__":
    sys.exit(main())

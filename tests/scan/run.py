#!/usr/bin/env python3
# Scan shift test of a stitched netlist

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import threading
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
BENCH_TOP = "scan_shift_tb"
BENCH_FILE = HERE / "scan_shift_tb.sv"
CELL_MODELS = ["sg13g2_stdcell/verilog/sg13g2_stdcell.v", "sg13g2_stdcell/verilog/sg13g2_udp.v",
               "sg13g2_io/verilog/sg13g2_io.v"]
SRAM_MODELS = "sg13g2_sram/verilog"
CHAIN_HEADER = ["chain", "position", "instance", "clock", "edge"]
SPARE_HEADER = ["instance", "master", "x_um", "y_um", "cluster"]
SCAN_FLOP_PREFIX = "sg13g2_sdf"
EXTRA_CYCLES = 64
SEED = 20261

# Clock of each chain, as the interface gives it
CHAIN_CLOCKS = ["core_clk"] * 6 + ["adc_clk", "cmd_clk"]
DOMAINS = ["core_clk", "adc_clk", "cmd_clk"]

# Reset value of a scan flip-flop, by master name
RESET_VALUES = [(re.compile(r"^sg13g2_sdfrb"), "0")]

# A bondpad has no model in the kit and carries no logic
BONDPAD_STUB = "module bondpad_70x70 (inout pad);\nendmodule\n"


class ChainError(Exception):
    """A chain file or netlist that cannot be tested."""


def plain(name):
    """Instance name without DEF or Verilog escapes."""
    return name.replace("\\", "").strip()


def read_chains(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != CHAIN_HEADER:
        raise ChainError(f"{path}: the first line must be {' '.join(CHAIN_HEADER)}")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(CHAIN_HEADER) or not fields[0].isdigit() or not fields[1].isdigit() \
                or fields[4] not in ("rise", "fall"):
            raise ChainError(f"{path}:{number}: unparsed line: {line!r}")
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), plain(fields[2]), fields[3], fields[4]))
    return chains


def read_spares(path):
    """Master of each cell in the spare cell list."""
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != SPARE_HEADER:
        raise ChainError(f"{path}: the first line must be {' '.join(SPARE_HEADER)}")
    spares = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(SPARE_HEADER) or not fields[0] or not fields[1]:
            raise ChainError(f"{path}:{number}: unparsed line: {line!r}")
        name = plain(fields[0])
        if name in spares:
            raise ChainError(f"{path}:{number}: {name} is listed twice")
        spares[name] = fields[1]
    return spares


def read_cells(path):
    """Master of every instance in the netlist."""
    cells = {}
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            master, name = match.groups()
            cells[plain(name)] = master
    return cells


# Cells through which a tie cell's level reaches a reset pin, and whether
# each inverts it
PASS_CELLS = [(re.compile(r"^sg13g2_(buf|dlygate|dlyb)"), False), (re.compile(r"^sg13g2_inv_"), True)]
TIE_CELLS = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
LITERALS = {"1'b1": "1", "1'h1": "1", "1'b0": "0", "1'h0": "0"}
STATEMENT = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def tied_resets(path, flops):
    """Scan flip-flops whose reset pin a tie cell holds inactive, directly or through buffers and inverters."""
    drivers = {}
    reset_nets = {}
    for master, name, body in STATEMENT.findall(path.read_text()):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        for pin in ("X", "Y", "L_HI", "L_LO"):
            if pin in pins:
                drivers[pins[pin]] = (master, pins.get("A"))
        if plain(name) in flops and "RESET_B" in pins:
            reset_nets[plain(name)] = pins["RESET_B"]

    # Follow each reset net back to a tie cell
    def level(net, depth=0):
        if net in LITERALS:
            return LITERALS[net]
        if depth > 64 or net not in drivers:
            return None
        master, source = drivers[net]
        if master in TIE_CELLS:
            return TIE_CELLS[master]
        for kind, inverts in PASS_CELLS:
            if kind.match(master) and source:
                value = level(source, depth + 1)
                if value is None:
                    return None
                return {"0": "1", "1": "0"}[value] if inverts else value
        return None

    return {name for name, net in reset_nets.items() if level(net) == "1"}


def scan_flops(cells):
    return {name: master for name, master in cells.items() if master.startswith(SCAN_FLOP_PREFIX)}


def read_netlist(path):
    """Masters of the scan flip-flops and every other master that the netlist uses."""
    cells = read_cells(path)
    return scan_flops(cells), set(cells.values())


def static_checks(chains, flops):
    """Faults that the chain file and netlist show without simulation, by chain."""
    faults = {k: [] for k in range(len(CHAIN_CLOCKS))}
    for k in sorted(set(chains) - set(faults)):
        faults.setdefault(k, []).append("chain number outside 0 to 7")
    listed = {}
    for k, rows in chains.items():
        positions = [row[0] for row in rows]
        if positions != list(range(len(rows))):
            faults[k].append("positions do not run from 0 without gaps")
        clocks = {row[2] for row in rows}
        if k < len(CHAIN_CLOCKS) and clocks != {CHAIN_CLOCKS[k]}:
            faults[k].append(f"clocked by {', '.join(sorted(clocks))}, the interface gives {CHAIN_CLOCKS[k]}")
        edges = "".join("r" if row[3] == "rise" else "f" for row in rows)
        if "rf" in edges:
            faults[k].append("a falling-edge flip-flop follows a rising-edge one")
        for _, name, _, _ in rows:
            if name not in flops:
                faults[k].append(f"{name} is not a scan flip-flop of the netlist")
            if name in listed:
                faults[k].append(f"{name} is also in chain {listed[name]}")
            listed[name] = k
    for k in range(len(CHAIN_CLOCKS)):
        if k not in chains:
            faults[k].append("missing from the chain file")
    unlisted = sorted(set(flops) - set(listed))
    return faults, unlisted


def spare_faults(spares, cells, chains):
    """Spare cells that the netlist lacks, holds as another master, or has in a chain."""
    chained = {name: k for k, rows in chains.items() for _, name, _, _ in rows}
    missing = sorted(name for name in spares if name not in cells)
    other = sorted(name for name in spares if name in cells and cells[name] != spares[name])
    in_chain = sorted(name for name in spares if name in chained)
    faults = []
    if missing:
        faults.append(f"{len(missing)} spare cells are not in the netlist, first {missing[0]}")
    if other:
        faults.append(f"{len(other)} spare cells have another master in the netlist, first {other[0]} "
                      f"is {cells[other[0]]}, the spare list gives {spares[other[0]]}")
    if in_chain:
        faults.append(f"{len(in_chain)} spare cells are in a chain, first {in_chain[0]} "
                      f"in chain {chained[in_chain[0]]}")
    return faults


def expected_output(edges, inputs, resets):
    """Output bits of one chain at the bench's sample points, from its listed order."""
    state = list(resets)
    head_falls = edges[0] == "fall"
    tail_falls = edges[-1] == "fall"
    value = "0"
    seen = []
    for bit in inputs:

        # After a falling edge, then after a rising edge
        for after_fall in (True, False):
            if tail_falls == after_fall:
                seen.append(state[-1])
            if head_falls != after_fall:
                value = bit
            edge = "rise" if after_fall else "fall"
            previous = [value] + state[:-1]
            state = [previous[i] if edges[i] == edge else state[i] for i in range(len(state))]
    return "".join(seen)


def shift_delay(seen, inputs):
    """Cycles from a bit at the scan input to the same bit at the output, or None."""
    for delay in range(len(inputs) - EXTRA_CYCLES // 2 + 1):
        tail = seen[delay:]
        if tail and tail == inputs[:len(tail)]:
            return delay
    return None


def model_files(masters, kit):
    """Kit models of the cells, pads and SRAMs that the netlist uses."""
    files = [kit / path for path in CELL_MODELS]
    sram_dir = kit / SRAM_MODELS
    for master in sorted(m for m in masters if m.startswith("RM_IHPSG13_")):
        wrapper = sram_dir / f"{master}.v"
        if not wrapper.is_file():
            raise ChainError(f"no model of {master} in {sram_dir}")
        files.append(wrapper)

        # Add the file that holds each core the wrapper instantiates
        for core in sorted(set(re.findall(r"^\s*(SRAM_\w+)\s*#?\s*\(", wrapper.read_text(), re.M))):
            holders = [path for path in sorted(sram_dir.glob("*.v"))
                       if re.search(rf"^module\s+{core}\b", path.read_text(), re.M)]
            if not holders:
                raise ChainError(f"no model of {core} in {sram_dir}")
            if holders[0] not in files:
                files.append(holders[0])
    for path in files:
        if not path.is_file():
            raise ChainError(f"missing model {path}")
    return files


def simulate(command, log, timeout):
    """Run the simulator, echo the bench's progress lines and return its exit status."""
    with open(log, "w") as output, subprocess.Popen(shlex.split(command), cwd=ROOT, stdout=subprocess.PIPE,
                                                    stderr=subprocess.STDOUT, text=True) as process:
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        for line in process.stdout:
            output.write(line)
            if "scan shift:" in line:
                print(f"scan: {line.strip()}", flush=True)
        status = process.wait()
        expired = not timer.is_alive()
        timer.cancel()
    return "time-out" if expired else status


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", type=Path, required=True, help="stitched gate-level netlist")
    parser.add_argument("--chains", type=Path, default=ROOT / "build" / "layout" / "scan_chains.tsv",
                        help="chain order file of the layout flow")
    parser.add_argument("--spares", type=Path, help="spare cell list, whose scan flip-flops belong to no chain")
    parser.add_argument("--simulator", default=os.environ.get("SCAN_SIMULATOR"),
                        help="command template with {files}, {top} and {plusargs} (default: $SCAN_SIMULATOR)")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "tb" / "scan")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
    arguments = parser.parse_args()
    if not arguments.simulator:
        print("scan: FAIL, no simulator command given (--simulator or SCAN_SIMULATOR)")
        return 1

    # Read the chain order and the netlist
    try:
        for path in (arguments.netlist, arguments.chains, arguments.spares):
            if path and not path.is_file():
                raise ChainError(f"{path} not found")
        print(f"scan: reading {arguments.chains}", flush=True)
        chains = read_chains(arguments.chains)
        spares = {}
        if arguments.spares:
            print(f"scan: reading {arguments.spares}", flush=True)
            spares = read_spares(arguments.spares)
        print(f"scan: reading {arguments.netlist}", flush=True)
        cells = read_cells(arguments.netlist)
        flops = scan_flops(cells)
        unreset = tied_resets(arguments.netlist, flops)
        masters = set(cells.values())
        kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
        models = model_files(masters, kit)
    except ChainError as error:
        print(f"scan: FAIL, {error}")
        return 1
    print(f"scan: {len(flops)} scan flip-flops in the netlist, "
          f"{sum(len(rows) for rows in chains.values())} in {len(chains)} chains", flush=True)
    print(f"scan: {len(unreset)} scan flip-flops have their reset tied inactive, so their contents "
          f"after reset are not compared", flush=True)

    # Check the chain file against the netlist and the interface
    faults, unlisted = static_checks(chains, flops)
    spare_problems = []
    if arguments.spares:
        spare_flops = [name for name in spares if name in flops]
        print(f"scan: {len(spares)} spare cells in {arguments.spares}, {len(spare_flops)} of them "
              f"scan flip-flops that need no chain", flush=True)
        unlisted = [name for name in unlisted if name not in spares]
        spare_problems = spare_faults(spares, cells, chains)
        for problem in spare_problems:
            print(f"scan: FAIL, {problem}")
    if unlisted:
        print(f"scan: FAIL, {len(unlisted)} scan flip-flops are in no chain, first {unlisted[0]}")

    # Plan the shift: a random pattern longer than the longest chain
    generator = random.Random(SEED)
    cycles = max(len(rows) for rows in chains.values()) + EXTRA_CYCLES
    inputs = {k: "".join(generator.choice("01") for _ in range(cycles)) for k in range(len(CHAIN_CLOCKS))}
    arguments.work.mkdir(parents=True, exist_ok=True)
    pattern = arguments.work / "pattern.mem"
    pattern.write_text("".join("".join(inputs[k][n] for k in reversed(range(len(CHAIN_CLOCKS)))) + "\n"
                               for n in range(cycles)))
    plusargs = [f"+cycles={cycles}", f"+pattern={pattern}"]
    for k in range(len(CHAIN_CLOCKS)):
        rows = chains.get(k, [])
        plusargs.append(f"+domain_{k}={DOMAINS.index(CHAIN_CLOCKS[k])}")
        if rows:
            plusargs.append(f"+head_falls_{k}={int(rows[0][3] == 'fall')}")
            plusargs.append(f"+tail_falls_{k}={int(rows[-1][3] == 'fall')}")

    # Write the file list
    stub = arguments.work / "bondpad_stub.v"
    stub.write_text(BONDPAD_STUB)
    listing = arguments.work / "files.f"
    lines = ["+define+FUNCTIONAL"] + [str(path) for path in models]
    if "bondpad_70x70" in masters:
        lines.append(str(stub))
    lines += [str(arguments.netlist.resolve()), str(BENCH_FILE)]
    listing.write_text("\n".join(lines) + "\n")

    # Simulate
    command = arguments.simulator.format(files=listing, top=BENCH_TOP, plusargs=" ".join(plusargs))
    log = arguments.work / "scan_shift.log"
    print(f"scan: simulating {cycles} cycles on each clock: {command}", flush=True)
    status = simulate(command, log, arguments.timeout)
    text = log.read_text()
    seen = {}
    for line in text.splitlines():
        match = re.match(r"^SCAN OUT (\d+) ([01x]*)$", line)
        if match:
            seen[int(match.group(1))] = match.group(2)
    print(f"scan: simulator exit {status}, {len(seen)} chain outputs in {log}", flush=True)
    if status != 0 or "scan shift: done" not in text:
        print("scan: FAIL, the simulation did not finish")
        return 1

    # Compare each chain with its listed order
    failed = 0
    for k in range(len(CHAIN_CLOCKS)):
        rows = chains.get(k, [])
        if rows:
            edges = [row[3] for row in rows]
            resets = []
            for _, name, _, _ in rows:
                master = flops.get(name, "")
                if name in unreset:
                    resets.append("?")
                    continue
                resets.append(next((value for kind, value in RESET_VALUES if kind.match(master)), "?"))
            expected = expected_output(edges, inputs[k], resets)
            observed = seen.get(k, "")
            matches = len(observed) == len(expected) and all(
                e in ("?", o) for e, o in zip(expected, observed))
            if not matches:
                listed_delay = shift_delay(expected.replace("?", "0"), inputs[k])
                delay = shift_delay(observed, inputs[k])
                if delay is None:
                    faults[k].append("the pattern does not come out")
                elif delay != listed_delay:
                    faults[k].append(f"shifts like {len(rows) + delay - listed_delay} flip-flops")
                else:
                    first = next(i for i, (e, o) in enumerate(zip(expected, observed)) if e not in ("?", o))
                    faults[k].append(f"bit {first} out is {observed[first]}, expected {expected[first]}"
                                     + (" (reset contents)" if first < len(rows) else ""))
        state = "FAIL" if faults[k] else "pass"
        print(f"scan: chain {k} on {CHAIN_CLOCKS[k]}, {len(rows)} flip-flops: {state}"
              + (f", {'; '.join(faults[k][:4])}" if faults[k] else ""), flush=True)
        failed += bool(faults[k])
    failed += bool(unlisted) + bool(spare_problems)
    passed = len(CHAIN_CLOCKS) - sum(bool(faults[k]) for k in range(len(CHAIN_CLOCKS)))
    print(f"scan: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

# Clock tree check

import argparse
import csv
import math
import statistics
import sys

# Register arrivals of a clock must lie within this much of their mean, as
# the sign-off asks of registers on port paths, and the tree from the clock
# port to the latest register may take at most this share of the period.
SPREAD_NS = 0.3
INSERTION_SHARE = 0.5
# The SRAM clock pins tapped early must run at least this far ahead of the
# registers' mean, or the read capture loses its margin.
SRAM_ADVANCE_NS = 0.3
SRAM_TAP_PINS = {"u_echo_": ("/B_CLK", "/B_BIST_CLK"), "u_table_": ("/A_CLK", "/A_BIST_CLK")}
PERIODS_NS = {"core_clk": 8.695, "adc_clk": 20.833, "cmd_clk": 40.0, "out_phase": 17.39}
# Where a capture list is given, each SRAM clock pin must instead run ahead
# of the mean of its own read capture registers at the slow corner.
CAPTURE_ADVANCE_NS = 0.0
CAPTURE_CORNER = "slow"

parser = argparse.ArgumentParser(description="Check clock skew and insertion delay on the routed design.")
parser.add_argument("tables", nargs="+", help="clock_arrivals_CORNER.tsv files of the routed design")
parser.add_argument("--period", action="append", default=[], metavar="CLOCK=NS",
                    help="period of a clock, in place of release 1.1's")
parser.add_argument("--captures", help="list of SRAM clock pins and their read capture registers")
args = parser.parse_args()

# Take the given periods
for item in args.period:
    clock, _, value = item.partition("=")
    try:
        PERIODS_NS[clock] = float(value)
    except ValueError:
        sys.exit(f"check clocks: FAIL, --period {item} is not CLOCK=NS")
    print(f"check clocks: {clock} period {PERIODS_NS[clock]:.3f} ns")

# Read the capture registers of each SRAM clock pin
captures = {}
if args.captures:
    with open(args.captures) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            captures.setdefault(row["macro_pin"], []).append(row["register_pin"])
    if not captures:
        sys.exit(f"check clocks: FAIL, no capture register in {args.captures}")
    print(f"check clocks: {sum(map(len, captures.values()))} capture registers of {len(captures)} SRAM clock pins "
          f"in {args.captures}")

faults = []
means = {}
for path in args.tables:
    corner = path.rsplit("_", 1)[-1].removesuffix(".tsv")
    print(f"check clocks: reading {path}")

    # Keep each pin under the last clock that lists it, so that a divided
    # clock's registers leave their master
    owner = {}
    edges_of = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            late = float(row["late_ns"])
            early = float(row["early_ns"])
            if math.isfinite(late) and math.isfinite(early):
                owner[row["pin"]] = (row["clock"], row["kind"], late, early)
                edges_of[row["pin"]] = row["edge"]
    if not owner:
        sys.exit(f"check clocks: no clock pin with an arrival in {path}")

    # Judge the registers of each clock
    for clock in sorted({value[0] for value in owner.values()}):
        registers = [(late, early, name) for name, (owner_clock, kind, late, early) in owner.items()
                     if owner_clock == clock and kind == "register"]
        if not registers:
            continue
        if clock not in PERIODS_NS:
            faults.append(f"{corner} {clock}: no period known for this clock")
            continue
        # Compare late arrivals with their mean and early ones with theirs,
        # because the gap between the two is the timing derate, which the
        # sign-off's slack checks already charge to every path.
        lates = [late for late, early, name in registers]
        earlies = [early for late, early, name in registers]
        mean = statistics.mean(lates)
        early_mean = statistics.mean(earlies)
        late_far = max(registers, key=lambda register: abs(register[0] - mean))
        early_far = max(registers, key=lambda register: abs(register[1] - early_mean))
        late_spread = abs(late_far[0] - mean)
        early_spread = abs(early_far[1] - early_mean)
        spread = max(late_spread, early_spread)
        farthest = late_far[2] if late_spread >= early_spread else early_far[2]
        latest = max(registers)
        insertion = latest[0]
        means[corner, clock] = mean
        limit = INSERTION_SHARE * PERIODS_NS[clock]
        edges = {edges_of.get(name, "rise") for late, early, name in registers}
        print(f"check clocks: {corner} {clock}: {len(registers)} registers, insertion {insertion:.3f} ns "
              f"(limit {limit:.3f}), mean {mean:.3f} ns, skew {max(lates) - min(lates):.3f} ns, "
              f"spread {spread:.3f} ns from the mean (limit {SPREAD_NS:.3f}), "
              f"derate gap {mean - early_mean:.3f} ns")
        if len(edges) > 1:
            rising = [late for late, early, name in registers if edges_of.get(name) == "rise"]
            falling = [late for late, early, name in registers if edges_of.get(name) == "fall"]
            print(f"check clocks: {corner} {clock}: {len(falling)} falling-edge registers "
                  f"{statistics.mean(falling) - statistics.mean(rising):+.3f} ns from the rising-edge ones")
        if insertion > limit:
            faults.append(f"{corner} {clock}: insertion {insertion:.3f} ns over {limit:.3f} ns at {latest[2]}")
        if spread > SPREAD_NS:
            faults.append(f"{corner} {clock}: registers spread {spread:.3f} ns from their mean, over {SPREAD_NS:.3f} ns, "
                          f"farthest {farthest}")


    # Judge the SRAM taps against the core clock's registers, whichever
    # clock lists the SRAM
    judged = set()
    for name, (owner_clock, kind, late, early) in sorted(owner.items()):
        if kind != "macro" or not any(name.startswith(prefix) and name.endswith(suffixes)
                                      for prefix, suffixes in SRAM_TAP_PINS.items()):
            continue
        if captures:
            if owner_clock != "core_clk" or not any(name.startswith(prefix) and name.endswith(suffixes[0])
                                                    for prefix, suffixes in SRAM_TAP_PINS.items()):
                continue
            judged.add(name)
            registers = captures.get(name, [])
            arrivals = [owner[pin][2] for pin in registers if pin in owner]
            if not registers:
                faults.append(f"{corner} core_clk: no capture registers listed for {name}")
                continue
            if len(arrivals) < len(registers):
                lost = next(pin for pin in registers if pin not in owner)
                faults.append(f"{corner} core_clk: {len(registers) - len(arrivals)} capture registers of {name} "
                              f"have no arrival, first {lost}")
                continue
            advance = statistics.mean(arrivals) - late
            print(f"check clocks: {corner} core_clk: {name} {advance:.3f} ns ahead of its {len(arrivals)} "
                  f"capture registers (spread {max(arrivals) - min(arrivals):.3f} ns)")
            if corner == CAPTURE_CORNER and advance <= CAPTURE_ADVANCE_NS:
                faults.append(f"{corner} core_clk: {name} only {advance:.3f} ns ahead of its capture registers, "
                              f"not above {CAPTURE_ADVANCE_NS:.3f} ns")
            continue
        if (corner, "core_clk") not in means:
            faults.append(f"{corner}: no core_clk registers to compare {name} with")
            continue
        advance = means[corner, "core_clk"] - late
        print(f"check clocks: {corner} core_clk: {name} {advance:.3f} ns ahead of the registers")
        if advance < SRAM_ADVANCE_NS:
            faults.append(f"{corner} core_clk: {name} only {advance:.3f} ns ahead of the registers")

    # See every listed SRAM clock pin in the table
    for name in sorted(set(captures) - judged):
        faults.append(f"{corner} core_clk: {name} of the capture list is not a core_clk SRAM pin of {path}")

# Print the verdict last
for fault in faults:
    print(f"check clocks: FAIL {fault}")
if faults:
    sys.exit(f"check clocks: {len(faults)} faults")
print("check clocks: every clock within its limits")

#!/usr/bin/env python3
# Power virus activity of a netlist

import argparse
import os
import re
import shlex
import subprocess
import sys
import threading
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from tests.scan.run import BONDPAD_STUB, ChainError, model_files, read_netlist  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
BENCH_TOP = "activity_tb"
BENCH_FILES = [ROOT / "tb" / "whitebeam_tb.sv", HERE / "activity_tb.sv"]
SCOPE = ["activity_tb", "bench", "dut"]
CASE = "workload"

# Case file opcodes and marks, as the testbench reads them
OP_PACKET = 4
OP_MARK = 8
MARKS = {1: "virus_start_ns", 2: "virus_end_ns"}

# Clock periods that the testbench runs without +period_ns
CORE_PERIOD_PS = 8696
ADC_PERIOD_PS = 20834

CHANNELS = 16
ECHO_SRAMS = 8
TABLE_SRAMS = 4
ECHO_SAMPLE_BITS = list(range(0, 12)) + list(range(16, 28))

# Least share of the window in which a channel's aperture must be open
OPEN_SHARE = 0.97

# Least share of the depths at which a channel's delay must step
STEP_SHARE = 0.95

# Least share of its cycles in which an SRAM port must be enabled
BUSY_SHARE = 0.25

# The timing tool finds an instance only with its dots unescaped
SAIF_SPECIAL = re.compile(r"([\[\]/\\()\s])")


class ActivityError(Exception):
    """An input that gives no activity."""


def report(message):
    print(f"activity: {message}", flush=True)


def read_window(ops_path):
    """Window start and end in ps, from the case's marks."""
    marks = {}
    packets = []
    for number, line in enumerate(ops_path.read_text().splitlines(), start=1):
        if line.startswith("//") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 6:
            raise ActivityError(f"{ops_path}:{number}: unparsed line: {line!r}")
        code, time_ps = int(fields[0]), int(fields[1])
        if code == OP_MARK:
            marks[MARKS.get(int(fields[2]), fields[2])] = time_ps
        elif code == OP_PACKET:
            packets.append((time_ps, int(fields[3]), int(fields[4], 16)))
    if set(marks) != set(MARKS.values()) or marks["virus_end_ns"] <= marks["virus_start_ns"]:
        raise ActivityError(f"{ops_path} does not mark a virus window: {marks}")
    return marks["virus_start_ns"], marks["virus_end_ns"], packets


def file_list(netlist, work):
    """File list of the netlist with the kit models it needs and the benches."""
    _, masters = read_netlist(netlist)
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    lines = ["+define+FUNCTIONAL"] + [str(path) for path in model_files(masters, kit)]
    if "bondpad_70x70" in masters:
        stub = work / "bondpad_stub.v"
        stub.write_text(BONDPAD_STUB)
        lines.append(str(stub.resolve()))
    lines += [str(netlist.resolve())] + [str(path) for path in BENCH_FILES]
    listing = work / "files.f"
    listing.write_text("\n".join(lines) + "\n")
    return listing


def simulate(command, log, timeout):
    """Run the simulator, echo the bench's progress and return its exit status."""
    with open(log, "w") as output, subprocess.Popen(shlex.split(command), cwd=ROOT, stdout=subprocess.PIPE,
                                                    stderr=subprocess.STDOUT, text=True) as process:
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        for line in process.stdout:
            output.write(line)
            if line.startswith(("ACTIVITY", "FIGURE", "BENCH", "case ", "[")):
                report(f"bench: {line.strip()}")
        status = process.wait()
        expired = not timer.is_alive()
        timer.cancel()
    return "time-out" if expired else status


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_vcd_header(vcd):
    """Scope tree of the dump: variables by scope path, and the width of each code."""
    variables = []
    widths = {}
    path = []
    for line in vcd:
        tokens = line.split()
        if not tokens:
            continue
        if tokens[0] == "$scope":
            path.append(plain(tokens[2]))
        elif tokens[0] == "$upscope":
            path.pop()
        elif tokens[0] == "$var":
            kind, width, code, name = tokens[1], int(tokens[2]), tokens[3], plain(tokens[4])
            if kind not in ("wire", "reg", "logic", "tri", "supply0", "supply1", "wand", "wor"):
                continue
            low = 0
            if width > 1:
                match = re.match(r"\[(\d+):(\d+)\]", tokens[5]) if len(tokens) > 6 else None
                if not match:
                    raise ActivityError(f"unparsed dump variable: {line.strip()}")
                low = min(int(match.group(1)), int(match.group(2)))
                if int(match.group(1)) < int(match.group(2)):
                    raise ActivityError(f"ascending range not handled: {line.strip()}")
            variables.append((tuple(path), name, code, width, low))
            widths[code] = width
        elif tokens[0] == "$enddefinitions":
            return variables, widths
    raise ActivityError("the dump ends inside its header")


def count_toggles(vcd, widths, start, end):
    """High time, unknown time and toggles of each bit of each code in [start, end)."""

    # Each code holds: value, time of the last change, value before it, then
    # high time, unknown time and toggles of each bit
    state = {code: [None, start, None, [0] * width, [0] * width, [0] * width] for code, width in widths.items()}
    now = None
    changes = 0
    for line in vcd:
        head = line[0]
        if head == "#":
            now = int(line[1:])
            if now >= end:
                break
            continue
        if head in "01xzXZ":
            value, code = head.lower(), line[1:].strip()
        elif head in "bB":
            text, code = line[1:].split()
            value = text.lower()
        elif head == "$":
            if line.startswith("$dumpoff"):
                break
            continue
        else:
            continue
        entry = state.get(code)
        if entry is None:
            continue
        width = len(entry[3])
        if len(value) < width:
            value = ("0" if value[0] == "1" else value[0]) * (width - len(value)) + value
        if now is None or now < start:
            entry[0] = value
            continue
        old = entry[0]
        if old == value:
            continue
        changes += 1
        if old is None:
            entry[0], entry[1] = value, now
            continue
        if entry[1] == now:
            # Only the value at the end of a time step counts
            base = entry[2]
            for bit in range(width):
                index = width - 1 - bit
                before, middle, after = base[index] if base else None, old[index], value[index]
                if middle != after:
                    if before in "01" and middle in "01" and before != middle:
                        entry[5][bit] -= 1
                    if before in "01" and after in "01" and before != after:
                        entry[5][bit] += 1
            entry[0] = value
            continue
        elapsed = now - entry[1]
        for bit in range(width):
            index = width - 1 - bit
            before, after = old[index], value[index]
            if before == "1":
                entry[3][bit] += elapsed
            elif before != "0":
                entry[4][bit] += elapsed
            if before != after and before in "01" and after in "01":
                entry[5][bit] += 1
        entry[0], entry[1], entry[2] = value, now, old
    if now is None:
        raise ActivityError("the dump holds no time step")

    # Close every interval at the window end
    for entry in state.values():
        if entry[0] is None:
            continue
        elapsed = end - entry[1]
        width = len(entry[3])
        for bit in range(width):
            before = entry[0][width - 1 - bit]
            if before == "1":
                entry[3][bit] += elapsed
            elif before != "0":
                entry[4][bit] += elapsed
    return state, changes


def saif_name(name):
    return SAIF_SPECIAL.sub(r"\\\1", name)


def write_saif(path, variables, state, duration, netlist):
    """SAIF of the window, one INSTANCE a scope and one NET a bit."""
    tree = {}
    for scope, name, code, width, low in variables:
        node = tree
        for part in scope:
            node = node.setdefault(part, {})
        node.setdefault(None, []).append((name, code, width, low))
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DESIGN "whitebeam")',
             f'(PROGRAM_NAME "tests/activity/run.py on {netlist}")', "(DIVIDER / )", "(TIMESCALE 1 ps)",
             f"(DURATION {duration})"]

    def emit(name, node):
        lines.append(f"(INSTANCE {saif_name(name)}")
        nets = node.get(None, [])
        if nets:
            lines.append("(NET")
            for net, code, width, low in nets:
                entry = state[code]
                if entry[0] is None:
                    continue
                for bit in range(width):
                    label = saif_name(net) + (f"\\[{bit + low}\\]" if width > 1 else "")
                    high, unknown, toggles = entry[3][bit], entry[4][bit], entry[5][bit]
                    lines.append(f"({label} (T0 {duration - high - unknown}) (T1 {high}) (TX {unknown}) "
                                 f"(TC {toggles}) (IG 0))")
            lines.append(")")
        for child in sorted(key for key in node if key is not None):
            emit(child, node[child])
        lines.append(")")

    for name in sorted(key for key in tree if key is not None):
        emit(name, tree[name])
    lines.append(")")
    path.write_text("\n".join(lines) + "\n")


def read_saif(path, drop):
    """Activity of each bit below the chip, by name path, and the window length."""
    text = path.read_text()
    match = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not match:
        raise ActivityError(f"{path} has no DURATION")
    duration = int(match.group(1))
    activity = {}
    stack = []
    in_net = False
    token = re.compile(r"\(INSTANCE\s+((?:\\.|[^\s()\\])+)|\(NET\b|\(((?:\\.|[^\s()\\])+)\s+\(T0\s+(\d+)\)\s*"
                       r"\(T1\s+(\d+)\)\s*\(TX\s+(\d+)\)\s*\(TC\s+(\d+)\)[^\n]*|\)")
    for found in token.finditer(text):
        whole = found.group(0)
        if whole.startswith("(INSTANCE"):
            stack.append(re.sub(r"\\(.)", r"\1", found.group(1)))
            in_net = False
        elif whole.startswith("(NET"):
            in_net = True
        elif whole == ")":
            if in_net:
                in_net = False
            elif stack:
                stack.pop()
        else:
            if stack[:len(SCOPE)] != SCOPE:
                continue
            name = "/".join(stack[len(SCOPE):] + [re.sub(r"\\(.)", r"\1", found.group(2))])
            if drop and any(name.startswith(prefix) for prefix in drop):
                continue
            activity[name] = tuple(int(found.group(k)) for k in (3, 4, 5, 6))
    if not activity:
        raise ActivityError(f"{path} holds no activity under {'/'.join(SCOPE)}")
    return activity, duration


def table_writes_sent(packets, start, end):
    """Table write packets sent in the window, by table SRAM."""
    sent = [0] * TABLE_SRAMS
    for time_ps, length, head in packets:
        if start <= time_ps < end and length == 7 and head >> 56 == 0x02:
            channel = (head >> 46) & 0xF
            sent[channel // 4] += 1
    return sent


def judge(activity, duration, sent):
    """Verdict and figure of each virus item."""
    items = []
    missing = []

    def bit(name):
        entry = activity.get(name)
        if entry is None:
            missing.append(name)
        return entry

    def verdict(passed, names_missing, reached=True):
        if names_missing:
            return "fail"
        if not reached:
            return "not reached"
        return "pass" if passed else "fail"

    # Depth steps of the window, without which no line runs in it
    depth = bit("u_core.u_line_control.depth_count[0]")
    lines_run = depth is None or depth[3] > 0

    # Channels open from the first depth
    before = len(missing)
    opens = []
    for c in range(CHANNELS):
        entry = bit(f"u_core.gen_channel[{c}].u_channel.gate")
        if entry:
            opens.append((entry[1] / duration, c))
    lowest = min(opens) if opens else (0.0, -1)
    items.append(("every channel open from the first depth",
                  verdict(len(opens) == CHANNELS and lowest[0] >= OPEN_SHARE, len(missing) > before, lines_run),
                  f"{sum(share >= OPEN_SHARE for share, _ in opens)} of {CHANNELS} channels open, "
                  f"least {100 * lowest[0]:.2f}% of the window (channel {lowest[1]})"))

    # Sample bits at the pins and at the echo SRAM inputs
    before = len(missing)
    pins = [bit(f"adc_data[{b}]") for b in range(48)]
    words = [bit(f"u_echo_{k}.u_sram/A_DIN[{b}]") for k in range(ECHO_SRAMS) for b in ECHO_SAMPLE_BITS]
    pins_toggling = sum(1 for entry in pins if entry and entry[3] > 0)
    words_toggling = sum(1 for entry in words if entry and entry[3] > 0)
    least = min((entry[3] for entry in pins + words if entry), default=0)
    items.append(("every sample bit toggling",
                  verdict(pins_toggling == 48 and words_toggling == len(words), len(missing) > before),
                  f"{pins_toggling} of 48 adc_data pins, {words_toggling} of {len(words)} sample bits at the "
                  f"echo SRAM inputs, least {least} toggles"))

    # Delay steps at every sample frame
    before = len(missing)
    steps = []
    for c in range(CHANNELS):
        entry = bit(f"u_core.gen_channel[{c}].u_channel.step")
        if entry:
            steps.append((entry[1] / duration, c))
    pointer = [bit(f"u_core.gen_channel[{c}].u_channel.read_pointer[1]") for c in range(CHANNELS)]
    lowest = min(steps) if steps else (0.0, -1)
    least_pointer = min((entry[3] for entry in pointer if entry), default=0)
    items.append(("every delay stepping each sample",
                  verdict(len(steps) == CHANNELS and lowest[0] >= STEP_SHARE and depth is not None
                          and least_pointer >= STEP_SHARE * depth[3], len(missing) > before, lines_run),
                  f"{sum(share >= STEP_SHARE for share, _ in steps)} of {CHANNELS} channels step, step flag "
                  f"high at least {100 * lowest[0]:.2f}% of the window (channel {lowest[1]}), "
                  f"{depth[3] if depth else 'no'} depth steps, read pointer bit 1 toggles at least "
                  f"{least_pointer} times"))

    # Table writes against the packets sent
    before = len(missing)
    seen = []
    for k in range(TABLE_SRAMS):
        entry = bit(f"u_table_{k}.u_sram/A_WEN")
        seen.append((entry[3] + 1) // 2 if entry else 0)
    short = [k for k in range(TABLE_SRAMS) if sent[k] == 0 or seen[k] < sent[k] - 1]
    items.append(("table writes streaming",
                  "not reached" if sum(sent) == 0 else verdict(not short, len(missing) > before),
                  f"{sum(sent)} table write packets sent in the window ({', '.join(map(str, sent))} by table), "
                  f"{sum(seen)} writes at the table SRAMs ({', '.join(map(str, seen))})"))

    # SRAM ports enabled
    before = len(missing)
    ports = [(f"u_echo_{k}.u_sram/{side}_MEN", f"echo {k} port {side}") for k in range(ECHO_SRAMS)
             for side in "AB"]
    ports += [(f"u_table_{k}.u_sram/A_MEN", f"table {k}") for k in range(TABLE_SRAMS)]
    busy = []
    for name, label in ports:
        entry = bit(name)
        clock = bit(name.replace("_MEN", "_CLK"))
        if entry and clock and clock[3] > 0:
            busy.append((entry[1] / duration, label))
    idle = [label for share, label in busy if share < BUSY_SHARE]
    lowest = min(busy) if busy else (0.0, "none")
    items.append(("every SRAM port busy",
                  verdict(len(busy) == len(ports) and not idle, len(missing) > before),
                  f"{len(busy) - len(idle)} of {len(ports)} ports enabled at least {100 * BUSY_SHARE:.0f}% "
                  f"of the window, least {100 * lowest[0]:.1f}% ({lowest[1]})"
                  + (f", idle: {', '.join(idle)}" if idle else "")))
    return items, missing


def toggle_figures(activity, duration, period_ps):
    """Share of the chip's nets that toggle and their average toggle rate."""
    nets = [entry for name, entry in activity.items() if "/" not in name]
    toggling = [entry for entry in nets if entry[3] > 0]
    cycles = duration / period_ps
    return {
        "nets": len(nets),
        "toggling": len(toggling),
        "rate": sum(entry[3] for entry in nets) / len(nets) / cycles,
        "rate_toggling": sum(entry[3] for entry in toggling) / max(len(toggling), 1) / cycles,
        "cycles": cycles,
    }


def print_items(saif, drop, ops_path, period_ps):
    """Judge the virus items on a SAIF file and print them."""
    start, end, packets = read_window(ops_path)
    activity, duration = read_saif(saif, drop)
    report(f"{saif}: {len(activity)} bits over {duration / 1000:.1f} ns"
           + (f", leaving out {', '.join(drop)}" if drop else ""))
    if duration != end - start:
        report(f"the file covers {duration} ps, the case marks a window of {end - start} ps")
    items, missing = judge(activity, duration, table_writes_sent(packets, start, end))
    for name in missing[:5]:
        report(f"no activity for {name}")
    if len(missing) > 5:
        report(f"no activity for {len(missing) - 5} more bits")
    figures = toggle_figures(activity, duration, period_ps)
    report(f"window {start / 1000:.1f} to {end / 1000:.1f} ns ({duration / 1000:.1f} ns, "
           f"{figures['cycles']:.1f} core cycles)")
    report(f"{figures['toggling']} of {figures['nets']} net bits toggle "
           f"({100 * figures['toggling'] / figures['nets']:.1f}%), {figures['rate']:.4f} toggles a net and core "
           f"cycle on average, {figures['rate_toggling']:.4f} over the toggling nets")
    failed = 0
    for name, verdict, figure in items:
        print(f"ITEM {verdict.upper():11s} {name}: {figure}", flush=True)
        failed += verdict != "pass"
    if duration != end - start:
        failed += 1
    print(f"activity items: {len(items) - failed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


def make_activity(arguments):
    """Simulate the virus window on the netlist and write its SAIF file."""
    if not arguments.simulator:
        report("FAIL, no simulator command given (--simulator or ACTIVITY_SIMULATOR)")
        return 1
    if not arguments.netlist or not arguments.netlist.is_file():
        report(f"FAIL, netlist {arguments.netlist} not found")
        return 1
    arguments.work.mkdir(parents=True, exist_ok=True)
    start, end, _ = read_window(arguments.ops)
    report(f"virus window from the case marks: {start} to {end} ps")
    listing = file_list(arguments.netlist, arguments.work)
    vcd = arguments.work / "whitebeam_virus.vcd"
    vcd.unlink(missing_ok=True)

    # Simulate the whole workload, dumping the window
    plusargs = (f"+test={CASE} +cases={arguments.cases} +activity_from_ps={start} +activity_to_ps={end} "
                f"+activity_vcd={vcd}")
    if arguments.period:
        plusargs += f" +period_ns={arguments.period}"
    command = arguments.simulator.format(files=listing, top=BENCH_TOP, plusargs=plusargs)
    log = arguments.work / "simulation.log"
    report(f"simulating {arguments.netlist}: {command}")
    began = time.time()
    status = simulate(command, log, arguments.timeout)
    text = log.read_text()
    figures = dict(re.findall(r"^FIGURE (virus_start_ns|virus_end_ns) (\S+)$", text, re.M))
    report(f"simulator exit {status} after {time.time() - began:.0f} s, log {log}")
    if status != 0 or "\nBENCH PASS" not in text or "BENCH FAIL" in text:
        report("FAIL, the testbench did not pass on the netlist")
        return 1
    if figures != {"virus_start_ns": f"{start / 1000:.1f}", "virus_end_ns": f"{end / 1000:.1f}"}:
        report(f"FAIL, the bench printed the window {figures}, the case marks {start} to {end} ps")
        return 1
    if f"ACTIVITY end {end} ps" not in text or not vcd.is_file():
        report("FAIL, the dump of the window was not closed")
        return 1

    # Count the toggles of the window
    report(f"reading {vcd} ({vcd.stat().st_size / 1e6:.0f} MB)")
    began = time.time()
    with open(vcd) as dump:
        variables, widths = read_vcd_header(dump)
        report(f"{len(variables)} variables in {len(widths)} codes")
        state, changes = count_toggles(dump, widths, start, end)
    unset = sum(1 for entry in state.values() if entry[0] is None)
    report(f"{changes} value changes counted in {time.time() - began:.0f} s")
    if unset:
        report(f"FAIL, {unset} codes have no value in the window")
        return 1
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    write_saif(arguments.out, variables, state, end - start, arguments.netlist)
    report(f"wrote {arguments.out} ({arguments.out.stat().st_size / 1e6:.1f} MB)")
    if not arguments.keep_vcd:
        vcd.unlink()
    return 0


def main():
    parser = argparse.ArgumentParser(description="Record the power virus activity of a netlist as SAIF.")
    parser.add_argument("--netlist", type=Path, help="routed netlist to simulate")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "activity" / "whitebeam_virus.saif")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "activity" / "work")
    parser.add_argument("--simulator", default=os.environ.get("ACTIVITY_SIMULATOR"),
                        help="command template with {files}, {top} and {plusargs} (default: $ACTIVITY_SIMULATOR)")
    parser.add_argument("--cases", type=Path, default=ROOT / "tests" / "cases", help="folder of the workload case")
    parser.add_argument("--period", type=float, help="core clock period in ns, where it is not the testbench's own")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    parser.add_argument("--keep-vcd", action="store_true", help="keep the window dump beside the SAIF file")
    parser.add_argument("--items", type=Path, metavar="SAIF", help="judge the virus items on this file only")
    parser.add_argument("--drop", action="append", default=[], metavar="INSTANCE",
                        help="leave out the activity of an instance, to see the items fail")
    arguments = parser.parse_args()
    arguments.cases = arguments.cases.resolve()
    arguments.ops = arguments.cases / f"{CASE}.ops"
    try:
        if arguments.items:
            if not arguments.items.is_file():
                report(f"FAIL, {arguments.items} not found")
                return 1
            period_ps = round(arguments.period * 1000) if arguments.period else CORE_PERIOD_PS
            return print_items(arguments.items, arguments.drop, arguments.ops, period_ps)
        return make_activity(arguments)
    except (ActivityError, ChainError, OSError, ValueError) as error:
        report(f"FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

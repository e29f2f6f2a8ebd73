#!/usr/bin/env python3
# Line boundary throughput check

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import threading
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from tests.scan.run import ChainError, model_files  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
NAME = "line_gap"
BENCH_TOP = "line_gap_tb"
BENCH_FILES = [ROOT / "tb" / "whitebeam_tb.sv", HERE / "line_gap_tb.sv"]
CYCLES_PER_SET = "4.000"
WRITE_WINDOW_CYCLES = 60

# Case file codes
CLOCK, PACKET = 1, 4
SAMPLE = 1
TABLE_WRITE = 0x02

MEASURED = re.compile(r"^(\d+) samples and (\d+) idle frames between the first and last measured sample$")
FIGURE = re.compile(r"^FIGURE cycles_per_set (\S+)$")
GAP = re.compile(r"^line_gap: (\d+) idle frames after sample (\d+), which left at (\d+) ps$")
ECHOED = re.compile(r"frames checked|segment|BENCH|FIGURE|idle frames between|error", re.I)


def file_list(design, work):
    """Kit models, RTL, the chip bench and the monitor."""
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    lines = ["+define+FUNCTIONAL"] + [f"+incdir+{ROOT / path}" for path in design.get("inc") or []]
    lines += [str(path) for path in model_files(set(design["macros"]), kit)]
    lines += [str(ROOT / path) for path in design["files"]]
    lines += [str(path) for path in BENCH_FILES]
    for path in lines:
        if not path.startswith("+") and not Path(path).is_file():
            raise ChainError(f"missing file {path}")
    listing = work / "files.f"
    listing.write_text("\n".join(lines) + "\n")
    return listing


def read_case():
    """Sample frames in order, the measured range and the table writes' last bytes in ps."""
    samples = []
    measured = [None, None]
    for text in (HERE / f"{NAME}.expect").read_text().splitlines():
        if text.startswith("//") or not text.strip():
            continue
        kind, _, _, line, depth, flags = text.split()
        if int(kind) == SAMPLE:
            samples.append((int(line), int(depth)))
            if int(flags) & 1:
                measured[0] = len(samples)
            if int(flags) & 2:
                measured[1] = len(samples)
    if None in measured:
        raise ChainError(f"{NAME}.expect marks no measured lines")

    # The bench reads the last two fields in hex
    clocks = {}
    writes = []
    for text in (HERE / f"{NAME}.ops").read_text().splitlines():
        if text.startswith("//") or not text.strip():
            continue
        code, _, first, count, high, _ = text.split()
        if int(code) == CLOCK:
            clocks[int(first)] = (int(count), int(high, 16))
        elif int(code) == PACKET and int(high, 16) >> 56 == TABLE_WRITE:
            writes.append(int(first) + int(count) - 1)
    cmd_half, cmd_start = clocks[2]
    last_bytes = [cmd_start + edge * 2 * cmd_half for edge in writes]
    return samples, measured, last_bytes


def simulate(command, log, timeout):
    """Run the bench, echo its progress and return the exit status and whether it timed out."""
    timed_out = []
    with open(log, "w") as output, subprocess.Popen(shlex.split(command), cwd=ROOT, stdout=subprocess.PIPE,
                                                    stderr=subprocess.STDOUT, text=True) as process:
        timer = threading.Timer(timeout, lambda: (timed_out.append(True), process.kill()))
        timer.start()
        for line in process.stdout:
            output.write(line)
            if ECHOED.search(line) and not line.startswith("line_gap:"):
                print(f"line_gap: {line.rstrip()}", flush=True)
        status = process.wait()
        timer.cancel()
    return status, bool(timed_out)


def boundaries(lines, samples, measured, last_bytes, period):
    """Name the line boundaries inside the measured range that the monitor saw idle frames at."""
    found = []
    idle = 0
    for match in map(GAP.match, lines):
        if not match:
            continue
        count, sample, leave = (int(group) for group in match.groups())
        if not measured[0] <= sample < measured[1]:
            continue
        idle += count
        line, depth = samples[sample - 1]
        following = samples[sample][0]
        window = WRITE_WINDOW_CYCLES * period
        leads = [(leave - last) / period for last in last_bytes if 0 <= leave - last <= window]
        writes = ", ".join(f"{lead:.1f}" for lead in leads) or "none"
        frames = f"{count} idle frame{'s' if count > 1 else ''}"
        if following == line:
            found.append(f"{frames} inside line {line} after depth {depth}")
            continue
        found.append(f"{frames} between lines {line} and {following}, the last bytes of table writes sampled "
                     f"{writes} core cycles before line {line}'s last sample left")
    return found, idle


def main():
    parser = argparse.ArgumentParser(description="Run the line boundary case and require back-to-back lines.")
    parser.add_argument("--simulator", default=os.environ.get("LINE_GAP_SIMULATOR"),
                        help="command template with {files}, {top} and {plusargs} (default: $LINE_GAP_SIMULATOR)")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "line_gap")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for the simulation")
    arguments = parser.parse_args()
    if not arguments.simulator:
        print("line_gap: FAIL, no simulator command given (--simulator or LINE_GAP_SIMULATOR)")
        return 1

    # Build the file list and read the case
    try:
        design = json.loads(arguments.design.read_text())
        arguments.work.mkdir(parents=True, exist_ok=True)
        listing = file_list(design, arguments.work)
        period_ns = design["clocks"][0]["period_ns"]
        samples, measured, last_bytes = read_case()
    except (ChainError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"line_gap: FAIL, {error}")
        return 1
    period = 2 * round(period_ns * 500)
    print(f"line_gap: {len(samples)} samples expected, samples {measured[0]} to {measured[1]} measured, "
          f"{len(last_bytes)} table writes", flush=True)

    # Simulate
    plusargs = f"+test={NAME} +cases=tests/{NAME} +period_ns={period_ns}"
    command = arguments.simulator.format(files=listing, top=BENCH_TOP, plusargs=plusargs)
    log = arguments.work / f"{NAME}.log"
    print(f"line_gap: {command}", flush=True)
    status, timed_out = simulate(command, log, arguments.timeout)

    # Judge the run
    lines = log.read_text().splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    counts = [match for match in map(MEASURED.match, lines) if match]
    figures = [match.group(1) for match in map(FIGURE.match, lines) if match]
    found, seen_idle = boundaries(lines, samples, measured, last_bytes, period)
    for text in found:
        print(f"line_gap: {text}", flush=True)
    problems = []
    if timed_out:
        problems.append(f"timed out after {arguments.timeout} s")
    if status != 0:
        problems.append(f"exit {status}")
    if "BENCH PASS" not in verdicts or any(line.startswith("BENCH FAIL") for line in verdicts):
        problems.append("no BENCH PASS")
    if len(counts) != 1:
        problems.append(f"{len(counts)} counts of the measured samples")
    else:
        idle = int(counts[0].group(2))
        if idle:
            problems.append(f"{idle} idle frames between the measured lines")
        if idle != seen_idle:
            problems.append(f"the bench counts {idle} idle frames and the monitor {seen_idle}")
    if len(figures) != 1:
        problems.append(f"{len(figures)} FIGURE cycles_per_set lines")
    elif figures[0] != CYCLES_PER_SET:
        problems.append(f"{figures[0]} core cycles per set, not {CYCLES_PER_SET}")
    if problems:
        print(f"line_gap: FAIL, {', '.join(problems)} (log {log})", flush=True)
        return 1
    print(f"line_gap: PASS, lines back to back at {figures[0]} core cycles per set (log {log})", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())

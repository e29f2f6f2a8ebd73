#!/usr/bin/env python3
# Memory self-test with stuck cells

import argparse
import json
import os
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
KIT_MODELS = ["sg13g2_io/verilog/sg13g2_io.v",
              "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
              "sg13g2_stdcell/verilog/sg13g2_udp.v"]
RESULT_DONE = 1 << 12
BENCH_TOP = "whitebeam_tb"
BENCH_FILES = ["tb/whitebeam_tb.sv"]

# Echo SRAM k sits in u_echo_k and table SRAM t in u_table_t of the top
CASES = [
    {"name": "echo 3 and table 1 stuck at 1", "echo": 3, "table": 1, "address": 77, "bit": 5, "value": 1},
    {"name": "echo 6 and table 2 stuck at 0", "echo": 6, "table": 2, "address": 300, "bit": 30, "value": 0},
]

# A wrong expectation that the bench must reject
CONTROL = {"name": "echo 0 stuck, echo 1 claimed", "echo": 0, "table": 3, "address": 5, "bit": 0, "value": 1,
           "claim_echo": 1}


def expected_result(case):
    echo = case.get("claim_echo", case["echo"])
    return RESULT_DONE | (1 << echo) | (1 << (8 + case["table"]))


def file_list(design, work):
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    lines = [f"+incdir+{ROOT / path}" for path in design.get("inc") or []]
    lines += [str(kit / path) for path in KIT_MODELS]
    lines += [str(ROOT / path) for path in design["files"]]
    lines.append(str(HERE / "stuck_sram.sv"))
    lines += [str(ROOT / path) for path in BENCH_FILES]
    for path in lines:
        if not path.startswith("+") and not Path(path).is_file():
            raise SystemExit(f"bist_stuck: missing file {path}")
    listing = work / "files.f"
    listing.write_text("\n".join(lines) + "\n")
    return listing


def run_case(case, simulator, listing, top, work, period_ns):
    plusargs = [
        "+test=mbist",
        f"+bist_result={expected_result(case):05x}",
        f"+stuck_echo=u_echo_{case['echo']}.",
        f"+stuck_table=u_table_{case['table']}.",
        f"+stuck_address={case['address']}",
        f"+stuck_bit={case['bit']}",
        f"+stuck_value={case['value']}",
        f"+period_ns={period_ns}",
    ]
    command = simulator.format(files=listing, top=top, plusargs=" ".join(plusargs))
    print(f"bist_stuck: {case['name']}: {command}", flush=True)
    log = work / (case["name"].replace(" ", "_").replace(",", "") + ".log")
    with open(log, "w") as output:
        status = subprocess.run(shlex.split(command), cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                timeout=1800).returncode
    text = log.read_text()
    verdicts = [line for line in text.splitlines() if line.startswith("BENCH")]
    placed = text.count("stuck cell at address")
    passed = status == 0 and bool(verdicts) and verdicts[-1] == "BENCH PASS" and len(verdicts) == 1
    print(f"bist_stuck: {case['name']}: {placed} stuck cells placed, exit {status}, "
          f"{verdicts[-1] if verdicts else 'no verdict'} (log {log})", flush=True)
    if placed != 2:
        print(f"bist_stuck: {case['name']}: expected 2 stuck cells, found {placed}", flush=True)
        return None
    return passed


def main():
    parser = argparse.ArgumentParser(description="Run the memory self-test on SRAMs with stuck cells.")
    parser.add_argument("--simulator", default=os.environ.get("BIST_STUCK_SIMULATOR"),
                        help="command template with {files}, {top} and {plusargs}")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "tb" / "bist_stuck")
    arguments = parser.parse_args()
    if not arguments.simulator:
        print("bist_stuck: FAIL, no simulator command given (--simulator or BIST_STUCK_SIMULATOR)")
        return 1
    if not arguments.design.is_file():
        print(f"bist_stuck: FAIL, {arguments.design} not found")
        return 1

    # Build the file list with the faulty SRAM models in place of the kit's
    design = json.loads(arguments.design.read_text())
    arguments.work.mkdir(parents=True, exist_ok=True)
    listing = file_list(design, arguments.work)
    top = BENCH_TOP
    period_ns = design["clocks"][0]["period_ns"]

    # Run each case, then the control that must fail
    failures = 0
    for case in CASES:
        if run_case(case, arguments.simulator, listing, top, arguments.work, period_ns) is not True:
            failures += 1
            print(f"bist_stuck: {case['name']}: MISS, the self-test did not report exactly these SRAMs")
    control = run_case(CONTROL, arguments.simulator, listing, top, arguments.work, period_ns)
    if control is not False:
        failures += 1
        print(f"bist_stuck: {CONTROL['name']}: the bench accepted a wrong result")
    print(f"bist_stuck: {len(CASES) + 1 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

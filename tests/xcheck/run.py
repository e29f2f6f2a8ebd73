#!/usr/bin/env python3
# Unknown output check on the RTL and on netlists

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from tests.scan.run import BONDPAD_STUB, ChainError, model_files, read_netlist  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
BENCH_TOP = "xcheck_tb"
BENCH_FILE = HERE / "xcheck_tb.sv"


def file_list(name, design_files, masters, work):
    """File list of one design under test, with the kit models it needs."""
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    lines = ["+define+FUNCTIONAL"] + [str(path) for path in model_files(masters, kit)]
    if "bondpad_70x70" in masters:
        stub = work / "bondpad_stub.v"
        stub.write_text(BONDPAD_STUB)
        lines.append(str(stub))
    lines += [str(path) for path in design_files] + [str(BENCH_FILE)]
    listing = work / f"{name}.f"
    listing.write_text("\n".join(lines) + "\n")
    return listing


def run_one(name, listing, simulator, work, timeout):
    """Simulate one design and return True when the bench passed."""
    command = simulator.format(files=listing, top=BENCH_TOP, plusargs="")
    log = work / f"{name}.log"
    print(f"xcheck: {name}: {command}", flush=True)
    with open(log, "w") as output:
        try:
            status = subprocess.run(shlex.split(command), cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    text = log.read_text()
    for line in text.splitlines():
        if "xcheck:" in line or line.startswith("XCHECK FAIL ["):
            print(f"xcheck: {name}: {line.strip()}", flush=True)
    verdicts = [line for line in text.splitlines() if re.match(r"^XCHECK (PASS|FAIL)$", line)]
    passed = status == 0 and verdicts == ["XCHECK PASS"]
    print(f"xcheck: {name}: {'pass' if passed else 'FAIL'}, exit {status}, log {log}", flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("--netlist", type=Path, action="append", default=[], help="netlist to check as well")
    parser.add_argument("--no-rtl", action="store_true", help="check only the netlists")
    parser.add_argument("--simulator", default=os.environ.get("XCHECK_SIMULATOR"),
                        help="four-state simulator command with {files}, {top} and {plusargs} "
                             "(default: $XCHECK_SIMULATOR)")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "tb" / "xcheck")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each simulation")
    arguments = parser.parse_args()
    if not arguments.simulator:
        print("xcheck: FAIL, no simulator command given (--simulator or XCHECK_SIMULATOR)")
        return 1
    arguments.work.mkdir(parents=True, exist_ok=True)

    # List the designs under test
    runs = []
    try:
        if not arguments.no_rtl:
            design = json.loads(arguments.design.read_text())
            files = [ROOT / path for path in design["files"]]
            missing = [path for path in files if not path.is_file()]
            if missing:
                raise ChainError(f"missing RTL file {missing[0]}")
            runs.append(("rtl", file_list("rtl", files, set(design["macros"]), arguments.work)))
        for number, netlist in enumerate(arguments.netlist, start=1):
            if not netlist.is_file():
                raise ChainError(f"{netlist} not found")
            _, masters = read_netlist(netlist)
            name = f"netlist{number}"
            print(f"xcheck: {name} is {netlist}", flush=True)
            runs.append((name, file_list(name, [netlist.resolve()], masters, arguments.work)))
    except (ChainError, OSError, KeyError, ValueError) as error:
        print(f"xcheck: FAIL, {error}")
        return 1
    if not runs:
        print("xcheck: FAIL, nothing to check")
        return 1

    # Simulate each one
    failed = sum(not run_one(name, listing, arguments.simulator, arguments.work, arguments.timeout)
                 for name, listing in runs)
    print(f"xcheck: {len(runs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

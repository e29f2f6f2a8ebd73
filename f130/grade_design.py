#!/usr/bin/env python3
"""Design description of the 130 MHz grade.

Reads the description that eco/shift/design_copy.py writes for the grade's
copy of the sources and sets the grade's clock periods, functional
constraints and bench runs. Everything else stays as release 1.4 has it."""

import argparse
import json
import sys
from pathlib import Path

# The grade's periods, in ns (interface specification, section on the 130 MHz grade)
PERIODS_NS = {"core_clk": 7.692, "adc_clk": 18.518, "cmd_clk": 40.0}
FUNCTIONAL_SDC = "constraints/f130/whitebeam_func.sdc"

# Cases at the grade's clocks, written by f130/generate_cases.py
GRADE_CASES = "f130/cases"
WORKLOAD_RUN = "f130_workload"
BESIDE_RUNS = {"f130_mbist": "mbist"}
MOST_RUNS = 12

# Release 1.4's twelfth run, which makes room for the grade's workload
MOVED_RUN = "test=output_shift"


def grade_run(name, case):
    return {"name": name, "plusargs": f"+test={case} +cases={GRADE_CASES}"}


def bench_runs(runs, beside):
    """The sign-off bench's runs, or those beside it."""
    moved = [run for run in runs if isinstance(run, dict) and run.get("name") == MOVED_RUN]
    if len(moved) != 1:
        raise ValueError(f"the copy has {len(moved)} runs named {MOVED_RUN}, expected one")
    if beside:
        return moved + [grade_run(name, case) for name, case in BESIDE_RUNS.items()]
    return [run for run in runs if run is not moved[0]] + [grade_run(WORKLOAD_RUN, "workload")]


def main():
    parser = argparse.ArgumentParser(description="Write the design description of the 130 MHz grade.")
    parser.add_argument("copy", type=Path, help="description that eco/shift/design_copy.py wrote for the copy")
    parser.add_argument("output", type=Path, help="description to write")
    parser.add_argument("--beside", action="store_true", help="list the runs beside the sign-off bench")
    arguments = parser.parse_args()
    try:
        design = json.loads(arguments.copy.read_text())
    except (OSError, ValueError) as error:
        print(f"grade_design: cannot read {arguments.copy}: {error}")
        return 1

    # Set the clocks
    ports = [clock.get("port") for clock in design.get("clocks") or []]
    if sorted(ports) != sorted(PERIODS_NS):
        print(f"grade_design: the copy's clocks are {ports}, expected {sorted(PERIODS_NS)}")
        return 1
    for clock in design["clocks"]:
        clock["period_ns"] = PERIODS_NS[clock["port"]]
        clock["target_ns"] = PERIODS_NS[clock["port"]]

    # Set the constraints
    if not Path(FUNCTIONAL_SDC).is_file():
        print(f"grade_design: {FUNCTIONAL_SDC} is missing")
        return 1
    flow = design.get("flow")
    if not isinstance(flow, dict) or not isinstance(flow.get("sdc"), list):
        print("grade_design: the copy's description has no flow constraints list")
        return 1
    flow["sdc"] = [FUNCTIONAL_SDC]

    # Set the bench runs and add the grade's cases
    bench = design.get("bench")
    if not isinstance(bench, dict) or not isinstance(bench.get("plusargs"), list):
        print("grade_design: the copy's description has no bench runs")
        return 1
    try:
        runs = bench_runs(bench["plusargs"], arguments.beside)
    except ValueError as error:
        print(f"grade_design: {error}")
        return 1
    cases = sorted({run["plusargs"].split()[0].removeprefix("+test=") for run in runs
                    if GRADE_CASES in run["plusargs"]})
    missing = [case for case in cases if not (Path(GRADE_CASES) / f"{case}.ops").is_file()]
    if missing:
        print(f"grade_design: {GRADE_CASES} holds no case {', '.join(missing)}; run f130/generate_cases.py")
        return 1
    if len(runs) > MOST_RUNS:
        print(f"grade_design: {len(runs)} bench runs, the sign-off takes at most {MOST_RUNS}")
        return 1
    bench["plusargs"] = runs
    bench["data"] = list(bench.get("data") or []) + [GRADE_CASES]

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(json.dumps(design, indent=2) + "\n")
    print(f"grade_design: wrote {arguments.output} with core_clk {PERIODS_NS['core_clk']} ns, "
          f"adc_clk {PERIODS_NS['adc_clk']} ns, {FUNCTIONAL_SDC} and {len(runs)} bench runs "
          f"({', '.join(run['name'] for run in runs[-2:])} last)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Design description of the patched copy

"""Generates the design description that the sign-off command reads for the
patched copy. Paths that the copy does not hold, such as the constraints, stay
at the repository's files."""

import argparse
import json
import re
import shlex
import sys
from pathlib import Path


def run_name(entry):
    """The name that the sign-off command gives a run of these plusargs."""
    return ",".join(re.sub(r"(?<==).*/", "", word[1:]) for word in shlex.split(entry))


def main():
    parser = argparse.ArgumentParser(description="Generate the design description of a patched copy of the sources.")
    parser.add_argument("copy", type=Path, help="folder of the copy, relative to the repository root")
    parser.add_argument("output", type=Path, help="design description to write")
    arguments = parser.parse_args()
    copy = arguments.copy
    if copy.is_absolute() or ".." in copy.parts:
        print(f"design_copy: {copy} must lie inside the repository and be given relative to its root")
        return 1

    try:
        design = json.loads((copy / "design.json").read_text())
    except (OSError, ValueError) as error:
        print(f"design_copy: cannot read the copy's design description: {error}")
        return 1

    kept = []
    missing = []

    def relocate(path):
        if (copy / path).exists():
            return (copy / path).as_posix()
        if Path(path).exists():
            kept.append(path)
        else:
            missing.append(path)
        return path

    def relocate_list(table, key):
        if isinstance(table.get(key), list):
            table[key] = [relocate(path) for path in table[key]]

    def relocate_one(table, key):
        if isinstance(table.get(key), str):
            table[key] = relocate(table[key])

    # Move the sources, the model and the flow's files
    for key in ("files", "inc", "verilog"):
        relocate_list(design, key)
    for key in ("spec", "model"):
        relocate_one(design, key)
    flow = design.get("flow") if isinstance(design.get("flow"), dict) else {}
    relocate_one(flow, "config")
    relocate_list(flow, "sdc")

    # Move the bench and point every run at the copy's cases
    bench = design.get("bench") if isinstance(design.get("bench"), dict) else {}
    for key in ("files", "inc", "data"):
        relocate_list(bench, key)
    cases = (copy / "tests" / "cases").as_posix()
    if not Path(cases).is_dir():
        missing.append(cases)
    runs = bench.get("plusargs") or []
    if not all(isinstance(entry, str) for entry in runs):
        print("design_copy: every bench run must be a string of plusargs")
        return 1
    if any("+cases=" in entry for entry in runs):
        print("design_copy: a bench run already names its cases folder; the added +cases would not be read")
        return 1

    # Name each run as the release does, because the added plusarg would rename
    # it and the power workload of the sign-off names the release's run.
    bench["plusargs"] = [{"name": run_name(entry), "plusargs": f"{entry} +cases={cases}"} for entry in runs]

    if missing:
        print(f"design_copy: neither the copy nor the repository holds {', '.join(missing)}")
        return 1

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(json.dumps(design, indent=2) + "\n")
    print(f"design_copy: wrote {arguments.output}, {len(runs)} bench runs on {cases}")
    if kept:
        print(f"design_copy: taken from the repository: {', '.join(kept)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

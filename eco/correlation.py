#!/usr/bin/env python3
"""Hold slack of the ECO's own timing against the sign-off's."""

import argparse
import csv
import statistics
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def read_ours(path):
    slacks = {}
    with open(path, newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            slacks[(row["scene"], row["endpoint"])] = float(row["slack_ns"])
    if not slacks:
        sys.exit(f"correlation: FAIL, no slack in {path}")
    return slacks


def read_signoff(folder, scenes):
    slacks = {}
    for scene in scenes:
        mode, corner = scene.rsplit("_", 1)
        facts = Path(folder) / "timing" / mode / CORNERS[corner] / "sta.tsv"
        if not facts.is_file():
            sys.exit(f"correlation: FAIL, the sign-off left no {facts}")
        count = 0
        with open(facts) as table:
            for line in table:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or fields[1] != "min":
                    continue
                key = (scene, fields[5])
                slacks[key] = min(float(fields[4]), slacks.get(key, float("inf")))
                count += 1
        if count == 0:
            sys.exit(f"correlation: FAIL, no hold slack in {facts}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ours", help="hold slack table of the ECO's session")
    parser.add_argument("signoff", help="output folder of the sign-off run on the same layout")
    parser.add_argument("--before", help="the session's table before the edits; compare only endpoints it changed")
    parser.add_argument("--bound", type=float, default=0.10, help="sign-off hold bound in ns")
    parser.add_argument("--near", type=float, default=1.0,
                        help="compare only endpoints whose sign-off hold slack lies below this, in ns")
    args = parser.parse_args()

    ours = read_ours(args.ours)
    scenes = sorted({scene for scene, _ in ours})
    signoff = read_signoff(args.signoff, scenes)
    missing = [key for key in ours if key not in signoff]
    if len(missing) > len(ours) // 100:
        sys.exit(f"correlation: FAIL, the sign-off lacks {len(missing)} of {len(ours)} endpoints, "
                 f"such as {missing[0][1]} in {missing[0][0]}")
    keys = {key for key in ours if key in signoff and signoff[key] < args.near}
    print(f"correlation: {len(keys)} endpoint slacks below {args.near} ns in the sign-off")
    if args.before:
        before = read_ours(args.before)
        keys = {key for key in keys if abs(ours[key] - before.get(key, float("inf"))) > 0.001}
        print(f"correlation: {len(keys)} of them changed by the edits")


    print("scene\tendpoints\tmean_ns\tlowest_ns\tlowest_endpoint\thighest_ns\tbelow_bound")
    differences_all = []
    for scene in scenes:
        differences = sorted((signoff[key] - ours[key], key[1]) for key in keys
                             if key[0] == scene and key in signoff)
        if not differences:
            continue
        differences_all += differences
        below = sum(1 for key in keys if key[0] == scene and signoff.get(key, float("inf")) < args.bound)
        mean = statistics.mean(value for value, _ in differences)
        print(f"{scene}\t{len(differences)}\t{mean:+.4f}\t{differences[0][0]:+.4f}\t{differences[0][1]}\t"
              f"{differences[-1][0]:+.4f}\t{below}")
    if not differences_all:
        sys.exit("correlation: FAIL, no endpoint to compare")
    differences_all.sort()
    print(f"correlation: {len(differences_all)} endpoint slacks, sign-off minus session mean "
          f"{statistics.mean(value for value, _ in differences_all):+.4f} ns, from {differences_all[0][0]:+.4f} "
          f"to {differences_all[-1][0]:+.4f} ns; {len(missing)} not timed by the sign-off")

if __name__ == "__main__":
    main()

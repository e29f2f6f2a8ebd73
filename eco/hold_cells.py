#!/usr/bin/env python3
"""Hold cells and diodes of the ECO by endpoint class."""

import argparse
import csv
import re
import sys
from collections import Counter

CLASSES = ["echo read", "echo write", "echo self-test write", "table", "table self-test", "register", "port",
           "SRAM net", "other net", "no hold path"]


def endpoint_class(endpoint):
    if not endpoint or endpoint == "-":
        return "no hold path"
    match = re.match(r"u_(echo|table)_\d+\.u_sram/([AB])_(BIST_)?", endpoint)
    if match:
        memory, port, bist = match.groups()
        if memory == "echo":
            if port == "B":
                return "echo read"
            return "echo self-test write" if bist else "echo write"
        return "table self-test" if bist else "table"
    return "port" if "/" not in endpoint else "register"


def kind(master):
    if master.startswith("sg13g2_dlygate"):
        return "delay cell"
    if master.startswith("sg13g2_buf"):
        return "hold buffer"
    if master == "sg13g2_antennanp":
        return "diode"
    sys.exit(f"hold cells: FAIL, unknown master {master}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("decisions", help="eco_cells.tsv of the ECO's first stage")
    args = parser.parse_args()

    before = Counter()
    after = Counter()
    resized = Counter()
    with open(args.decisions, newline="") as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        sys.exit(f"hold cells: FAIL, no decision in {args.decisions}")
    for row in rows:
        decision = row["decision"]
        if row["master"] == "sg13g2_antennanp":
            group = "SRAM net" if decision == "kept (SRAM pin)" else "other net"
        else:
            group = endpoint_class(row["endpoint"])
        before[(kind(row["master"]), group)] += 1
        if decision == "removed":
            continue
        if decision == "resized":
            after[(kind(row["new_master"]), group)] += 1
            resized[(kind(row["master"]), group)] += 1
        elif decision.startswith("kept"):
            after[(kind(row["master"]), group)] += 1
        else:
            sys.exit(f"hold cells: FAIL, unknown decision {decision} of {row['cell']}")

    print("kind\tendpoint_class\tbefore\tafter\tresized")
    for cell_kind in ["hold buffer", "delay cell", "diode"]:
        for group in CLASSES:
            key = (cell_kind, group)
            if before[key] or after[key]:
                print(f"{cell_kind}\t{group}\t{before[key]}\t{after[key]}\t{resized[key]}")
    for cell_kind in ["hold buffer", "delay cell", "diode"]:
        total_before = sum(count for (each, _), count in before.items() if each == cell_kind)
        total_after = sum(count for (each, _), count in after.items() if each == cell_kind)
        print(f"{cell_kind}\tall\t{total_before}\t{total_after}\t"
              f"{sum(count for (each, _), count in resized.items() if each == cell_kind)}")


if __name__ == "__main__":
    main()

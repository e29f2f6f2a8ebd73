#!/usr/bin/env python3
# Hold every other net's wiring

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Mark the wiring of every net not listed as FIXED in a DEF.")
parser.add_argument("def_in")
parser.add_argument("routed", help="nets that the router takes, one a line")
parser.add_argument("def_out")
parser.add_argument("--loose", help="nets left as routed but not rerouted, one a line")
args = parser.parse_args()

routed = {line.strip() for line in open(args.routed) if line.strip()}
loose = {line.strip() for line in open(args.loose) if line.strip()} if args.loose else set()
held = 0
seen = set()
in_nets = False
net = None
with open(args.def_in) as source, open(args.def_out, "w") as target:
    for line in source:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        elif in_nets:
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
                if net in routed:
                    seen.add(net)
            if net not in routed and net not in loose and "+ ROUTED " in line:
                line = line.replace("+ ROUTED ", "+ FIXED ", 1)
                held += 1
        target.write(line)
missing = routed - seen
if missing:
    sys.exit(f"fixed wiring: {len(missing)} listed nets are not in the DEF, first {sorted(missing)[0]}")
print(f"fixed wiring: held the wiring of {held} nets, {len(routed)} nets left to the router, "
      f"{len(loose)} kept as routed")

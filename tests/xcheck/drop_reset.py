#!/usr/bin/env python3
# Netlist copy with one flip-flop reset removed

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from tests.scan.run import ChainError, plain  # noqa: E402
from tests.scan.swap_links import pin_net  # noqa: E402

INSTANCE = re.compile(r"^\s*[A-Za-z_][A-Za-z0-9_]*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)


def main():
    parser = argparse.ArgumentParser(description="Write a netlist copy in which one flip-flop's reset pin "
                                                 "is tied inactive, which the unknown output check must fail.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--match", default="u_output_formatter.out_valid",
                        help="part of the flip-flop's instance name")
    arguments = parser.parse_args()
    text = arguments.netlist.read_text()

    # Find the one flip-flop with a reset pin whose name matches
    names = []
    for match in INSTANCE.finditer(text):
        name = plain(match.group(1))
        if arguments.match in name:
            try:
                pin_net(text, name, "RESET_B")
            except ChainError:
                continue
            names.append(name)
    if len(names) != 1:
        print(f"drop reset: FAIL, {len(names)} flip-flops with a reset pin match {arguments.match}")
        return 1
    (begin, end), net = pin_net(text, names[0], "RESET_B")
    arguments.out.write_text(text[:begin] + "1'b1" + text[end:])
    print(f"drop reset: RESET_B of {names[0]} tied to 1 instead of {net.strip()} in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

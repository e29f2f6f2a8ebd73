#!/usr/bin/env python3
# Netlist copy with two scan links swapped

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from tests.scan.run import ChainError, read_chains  # noqa: E402


def verilog_name(name):
    """Instance name as the netlist writes it."""
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def pin_net(text, instance, pin):
    """Span and net of one pin connection of an instance."""
    start = text.find(f" {verilog_name(instance)} (")
    if start < 0:
        start = text.find(f" {verilog_name(instance)}(")
    if start < 0:
        raise ChainError(f"instance {instance} not found")
    end = text.index(");", start)
    match = re.compile(rf"\.{pin}\(\s*(\\\S+ |[^()\s]+)\s*\)").search(text, start, end)
    if not match:
        raise ChainError(f"pin {pin} of {instance} not found")
    return match.span(1), match.group(1)


def swap_pins(text, first, second, pin):
    """Exchange the nets on one pin of two instances."""
    (span_a, net_a), (span_b, net_b) = pin_net(text, first, pin), pin_net(text, second, pin)
    spans = sorted([(span_a, net_b), (span_b, net_a)], reverse=True)
    for (begin, end), net in spans:
        text = text[:begin] + net + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser(description="Write a netlist copy with the scan inputs of two "
                                                 "flip-flops exchanged, which the scan test must fail.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("chains", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--first", default="1:100", help="CHAIN:POSITION of one flip-flop")
    parser.add_argument("--second", default="2:200", help="CHAIN:POSITION of the other")
    arguments = parser.parse_args()
    try:
        chains = read_chains(arguments.chains)
        names = []
        for place in (arguments.first, arguments.second):
            chain, position = (int(part) for part in place.split(":"))
            names.append(chains[chain][position][1])
        text = swap_pins(arguments.netlist.read_text(), names[0], names[1], "SCD")
    except (ChainError, KeyError, IndexError, ValueError) as error:
        print(f"swap links: FAIL, {error!r}")
        return 1
    arguments.out.write_text(text)
    print(f"swap links: scan inputs of {names[0]} and {names[1]} exchanged in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

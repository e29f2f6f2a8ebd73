#!/usr/bin/env python3
# Reset of the table SRAMs' input registers

import argparse
import fnmatch
import re
import sys
from pathlib import Path

TABLE_SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SELF_TEST_PINS = "?_BIST_*"
ENABLE_PINS = "?_MEN ?_WEN ?_REN"


class CheckError(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"\[]+(?:\[[^\]]*\])?|[(){}:;,]')


def liberty_groups(text):
    """Nested groups of a Liberty file as (kind, arguments, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = ("root", [], {}, [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
        elif token == ";":
            index += 1
        elif index + 1 < len(tokens) and tokens[index + 1] == ":":
            # Take one value token, since some kit files end an attribute without a semicolon
            stack[-1][2][token] = tokens[index + 2].strip('"')
            index += 3
        elif index + 1 < len(tokens) and tokens[index + 1] == "(":
            end = tokens.index(")", index)
            arguments = [t.strip('"') for t in tokens[index + 2:end] if t != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                index = end + 2
            else:
                index = end + 1
        else:
            raise CheckError(f"unparsed Liberty text near '{' '.join(tokens[index:index + 6])}'")
    if len(stack) != 1:
        raise CheckError("unbalanced Liberty groups")
    return root


def read_liberty(paths):
    """Pins, functions and register groups of every cell in the files."""
    cells = {}
    for path in paths:
        root = liberty_groups(Path(path).read_text())
        for library in root[3]:
            types = {}
            for group in library[3]:
                if group[0] == "type":
                    types[group[1][0]] = (int(group[2]["bit_from"]), int(group[2]["bit_to"]))
            for group in library[3]:
                if group[0] == "cell":
                    cells.setdefault(group[1][0], read_cell(group, types))
    return cells


def read_cell(group, types):
    cell = {"pins": {}, "register": None, "other_state": False}
    for child in group[3]:
        kind, arguments, attributes, _ = child
        if kind == "pin":
            cell["pins"][arguments[0]] = {"direction": attributes.get("direction", "internal"),
                                          "function": attributes.get("function"),
                                          "clock": attributes.get("clock") == "true"}
        elif kind == "bus":
            high, low = types[attributes["bus_type"]]
            step = -1 if high >= low else 1
            clock = any(inner[2].get("clock") == "true" for inner in child[3] if inner[0] == "pin")
            for bit in range(high, low + step, step):
                cell["pins"][f"{arguments[0]}[{bit}]"] = {"direction": attributes["direction"], "function": None,
                                                         "clock": clock}
        elif kind in ("ff", "latch", "ff_bank", "latch_bank"):
            cell["register"] = {"clear": attributes.get("clear"), "preset": attributes.get("preset"),
                                "next_state": attributes.get("next_state") or attributes.get("data_in")}
        elif kind == "test_cell":
            # Take the functional next state of a scan flip-flop, without its scan mux
            for inner in child[3]:
                if inner[0] in ("ff", "latch") and inner[2].get("next_state"):
                    cell["functional_next_state"] = inner[2]["next_state"]
        elif kind == "statetable" or "clock_gating_integrated_cell" in group[2]:
            cell["other_state"] = True
    return cell


# Liberty functions, with None for an unknown value

def parse_function(text):
    spaced = re.sub(r"([\w\]')])\s+(?=[A-Za-z_01(!])", r"\1*", text)
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!()*&+|^']", spaced)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def exclusive():
        terms = [both()]
        while peek() == "^":
            take()
            terms.append(both())
        return ("xor", terms) if len(terms) > 1 else terms[0]

    def both():
        terms = [unary()]
        while peek() in ("*", "&"):
            take()
            terms.append(unary())
        return ("and", terms) if len(terms) > 1 else terms[0]

    def unary():
        token = take() if peek() is not None else None
        if token == "!":
            return ("not", [unary()])
        if token == "(":
            node = either()
            if take() != ")":
                raise CheckError(f"unparsed function '{text}'")
        elif token in ("0", "1"):
            node = ("constant", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise CheckError(f"unparsed function '{text}'")
        while peek() == "'":
            take()
            node = ("not", [node])
        return node

    node = either()
    if peek() is not None:
        raise CheckError(f"unparsed function '{text}'")
    return node


def function_pins(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "constant":
        return set()
    return set().union(*(function_pins(term) for term in node[1]))


def evaluate(node, values):
    kind = node[0]
    if kind == "constant":
        return node[1]
    if kind == "pin":
        return values.get(node[1])
    terms = [evaluate(term, values) for term in node[1]]
    if kind == "not":
        return None if terms[0] is None else 1 - terms[0]
    if kind == "and":
        return 0 if 0 in terms else None if None in terms else 1
    if kind == "or":
        return 1 if 1 in terms else None if None in terms else 0
    return None if None in terms else sum(terms) % 2


# Netlist

def statements(text):
    """Statements split at semicolons, with escaped names kept whole."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    parts, current, escaped = [], [], False
    for char in text:
        if escaped:
            escaped = not char.isspace()
        elif char == "\\":
            escaped = True
        elif char == ";":
            parts.append("".join(current).strip())
            current = []
            continue
        current.append(char)
    rest = "".join(current).strip()
    if rest and rest != "endmodule":
        raise CheckError(f"unparsed netlist text at the end: {rest[:80]}")
    return [part for part in parts if part]


def split_top(text):
    parts, depth, current, escaped = [], 0, [], False
    for char in text:
        if escaped:
            escaped = not char.isspace()
        elif char == "\\":
            escaped = True
        elif char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append("".join(current).strip())
            current = []
            continue
        current.append(char)
    parts.append("".join(current).strip())
    return [part for part in parts if part]


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


class Netlist:
    def __init__(self, path, cells, physical=()):
        self.path = path
        self.cells = cells
        self.physical = set(physical)
        self.skipped = 0
        self.widths = {}
        self.instances = {}
        self.driver = {}
        self.module = None
        self.lines = 0
        for statement in statements(Path(path).read_text()):
            self.read(statement)

    def read(self, statement):
        self.lines += 1
        keyword = statement.split(None, 1)[0]
        if keyword == "endmodule":
            statement = statement[len(keyword):].strip()
            if not statement:
                return
            keyword = statement.split(None, 1)[0]
        if keyword == "module":
            if self.module:
                raise CheckError(f"{self.path}: more than one module, flatten the netlist first")
            self.module = statement.split(None, 2)[1].split("(")[0]
        elif keyword in ("input", "output", "inout", "wire"):
            self.declare(keyword, statement[len(keyword):])
        elif keyword == "assign":
            match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
            if not match:
                raise CheckError(f"{self.path}: unparsed statement '{statement[:80]}'")
            left, right = self.bits(match.group(1)), self.bits(match.group(2))
            if len(left) != len(right):
                raise CheckError(f"{self.path}: assign of {len(right)} bits to {len(left)}: '{statement[:80]}'")
            for net, source in zip(left, right):
                self.drive(net, ("assign", source))
        else:
            self.instance(statement)

    def declare(self, kind, rest):
        match = re.fullmatch(r"\s*(?:\[(\d+):(\d+)\])?\s*(.+)", rest, re.S)
        if not match:
            raise CheckError(f"{self.path}: unparsed declaration '{kind}{rest[:80]}'")
        for name in split_top(match.group(3)):
            name = plain(name)
            self.widths[name] = (int(match.group(1)), int(match.group(2))) if match.group(1) else None
            if kind == "input":
                for bit in self.bits(name):
                    self.drive(bit, ("port", bit))

    def bits(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            return [bit for part in split_top(expression[1:-1]) for bit in self.bits(part)]
        literal = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-F_]+)", expression)
        if literal:
            width, base, digits = int(literal.group(1)), literal.group(2), literal.group(3).replace("_", "")
            value = int(digits, 2 if base == "b" else 16)
            return [f"const:{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        if expression.startswith("\\"):
            name, _, rest = expression[1:].partition(" ")
            if rest.strip():
                select = re.fullmatch(r"\[(\d+)\]", rest.strip())
                if not select:
                    raise CheckError(f"{self.path}: unparsed net '{expression[:80]}'")
                return [f"{name}[{select.group(1)}]"]
            return [name]
        select = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+)(?::(\d+))?\]", expression)
        if select:
            high = int(select.group(2))
            low = high if select.group(3) is None else int(select.group(3))
            step = -1 if high >= low else 1
            return [f"{select.group(1)}[{bit}]" for bit in range(high, low + step, step)]
        if not re.fullmatch(r"[A-Za-z_][\w$]*", expression):
            raise CheckError(f"{self.path}: unparsed net '{expression[:80]}'")
        width = self.widths.get(expression)
        if width is None:
            return [expression]
        step = -1 if width[0] >= width[1] else 1
        return [f"{expression}[{bit}]" for bit in range(width[0], width[1] + step, step)]

    def drive(self, net, source):
        if net in self.driver:
            raise CheckError(f"{self.path}: net {net} has two drivers")
        self.driver[net] = source

    def instance(self, statement):
        match = re.fullmatch(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", statement, re.S)
        if not match:
            raise CheckError(f"{self.path}: unparsed statement '{statement[:80]}'")
        master, name = match.group(1), plain(match.group(2))
        if master in self.physical and master not in self.cells:
            self.skipped += 1
            return
        if master not in self.cells:
            raise CheckError(f"{self.path}: cell {master} of {name} is in no Liberty file")
        cell = self.cells[master]
        pins = {}
        for connection in split_top(match.group(3)):
            pin_match = re.fullmatch(r"\.(\w+)\s*\((.*)\)", connection, re.S)
            if not pin_match:
                raise CheckError(f"{self.path}: unparsed connection '{connection[:80]}' of {name}")
            pin, expression = pin_match.groups()
            bits = self.bits(expression) if expression.strip() else []
            if pin in cell["pins"]:
                names = [pin]
            else:
                names = sorted((p for p in cell["pins"] if p.startswith(pin + "[")),
                               key=lambda p: -int(p[len(pin) + 1:-1]))
            if not names:
                raise CheckError(f"{self.path}: {master} has no pin {pin} ({name})")
            if bits and len(bits) != len(names):
                raise CheckError(f"{self.path}: {len(bits)} bits on the {len(names)}-bit pin {pin} of {name}")
            for pin_name, bit in zip(names, bits):
                pins[pin_name] = bit
                if cell["pins"][pin_name]["direction"] == "output":
                    self.drive(bit, ("cell", name, pin_name))
        self.instances[name] = (master, pins)


# Check

def constant(netlist, net, visiting=None):
    """0 or 1 for a literal, a tie cell, or logic that only constants drive, else None."""
    if net.startswith("const:"):
        return int(net[-1])

    # Follow buffered tie nets to any depth, since repair chains them
    # through a dozen buffers and inverters; a loop is no constant
    visiting = visiting if visiting is not None else set()
    source = netlist.driver.get(net)
    if net in visiting or not source or source[0] != "cell":
        return None
    master, pins = netlist.instances[source[1]]
    cell = netlist.cells[master]
    function = cell["pins"][source[2]]["function"]
    if cell["register"] or cell["other_state"] or function is None:
        return None
    node = parse_function(function)
    visiting.add(net)
    values = {pin: constant(netlist, pins[pin], visiting) if pins.get(pin) else None for pin in function_pins(node)}
    visiting.discard(net)
    return evaluate(node, values)


def trace(netlist, net, seen=None):
    """Registers, ports, macros and cells in the combinational cone that drives a net."""
    found = {"registers": set(), "sources": set(), "cells": set()}
    pending, seen = [net], seen if seen is not None else set()
    while pending:
        net = pending.pop()
        if net in seen or net.startswith("const:"):
            continue
        seen.add(net)
        source = netlist.driver.get(net)
        if source is None:
            raise CheckError(f"net {net} has no driver")
        if source[0] == "assign":
            pending.append(source[1])
            continue
        if source[0] == "port":
            found["sources"].add(f"port {source[1]}")
            continue
        name, pin = source[1], source[2]
        master, pins = netlist.instances[name]
        cell = netlist.cells[master]
        if cell["register"]:
            found["registers"].add(name)
            continue
        if cell["other_state"]:
            raise CheckError(f"{name} ({master}) holds state without a flip-flop or latch group")
        function = cell["pins"][pin]["function"]
        if function is None:
            found["sources"].add(f"{master} {name} pin {pin}")
            continue
        found["cells"].add(name)
        for input_pin in function_pins(parse_function(function)):
            if input_pin not in pins:
                raise CheckError(f"{name} ({master}) leaves {input_pin} open, which its pin {pin} reads")
            pending.append(pins[input_pin])
    return found


def asynchronous_faults(netlist, name):
    """Why a register's clear or preset is not held inactive, one text each."""
    return [f"{role} {pin} on net {net or 'nothing'}" if pin else f"{role} held active by a constant"
            for role, pin, net in live_pins(netlist, name, ("clear", "preset"))]


def live_pins(netlist, name, roles):
    """Pins of a register's clear or preset that no constant holds inactive, as (role, pin, net)."""
    master, pins = netlist.instances[name]
    register = netlist.cells[master]["register"]
    live = []
    for role in roles:
        if not register[role]:
            continue
        node = parse_function(register[role])
        values = {pin: constant(netlist, pins[pin]) if pins.get(pin) else None for pin in function_pins(node)}
        if evaluate(node, values) == 0:
            continue
        live += [(role, pin, pins.get(pin)) for pin in sorted(values) if values[pin] is None]
        if all(values[pin] is not None for pin in values):
            live.append((role, None, None))
    return live


def reset_nets(netlist):
    """Every net in the cones that drive a live clear or preset of any register."""
    seen = set()
    for name, (master, _) in netlist.instances.items():
        if not netlist.cells[master]["register"]:
            continue
        for _, _, net in live_pins(netlist, name, ("clear", "preset")):
            if net:
                trace(netlist, net, seen)
    return seen


def synchronous_faults(netlist, name, resets):
    """Reset nets that reach a register's functional data input."""
    master, pins = netlist.instances[name]
    cell = netlist.cells[master]
    function = cell.get("functional_next_state") or cell["register"]["next_state"]
    if not function:
        raise CheckError(f"{name} ({master}) has no next state in its Liberty view")
    seen = set()
    for pin in sorted(function_pins(parse_function(function))):
        if pin not in pins:
            raise CheckError(f"{name} ({master}) leaves its data input {pin} open")
        trace(netlist, pins[pin], seen)
    return sorted(seen & resets)


def ranges(pins):
    """Pin names with their bits folded into ranges."""
    groups = {}
    for pin in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        base, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
        groups.setdefault(base, []).append(bit)
    text = []
    for base, bits in groups.items():
        text.append(base if bits == [None] else f"{base}[{max(bits)}:{min(bits)}]")
    return " ".join(text)


def main():
    parser = argparse.ArgumentParser(description="Fail where a register that drives an SRAM's enable through "
                                     "combinational cells has no asynchronous clear, or one that drives any other "
                                     "SRAM input has a reset or set of any kind.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, repeated")
    parser.add_argument("--macro", default=TABLE_SRAM, help=f"SRAM cell to check (default {TABLE_SRAM})")
    parser.add_argument("--self-test", action="store_true", help=f"trace the self-test pins ({SELF_TEST_PINS}) too")
    parser.add_argument("--physical", action="append", default=[],
                        help="cell without a Liberty view and without logic, such as a bond pad, left out; repeated")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.lib)
        print(f"sram inputs: {len(cells)} cells from {len(args.lib)} Liberty files", flush=True)
        if args.macro not in cells:
            raise CheckError(f"{args.macro} is in no Liberty file")
        netlist = Netlist(args.netlist, cells, args.physical)
        print(f"sram inputs: {args.netlist}, {netlist.lines} statements, {len(netlist.instances)} instances, "
              f"{netlist.skipped} of physical cells left out", flush=True)

        # Choose the pins from the macro's Liberty view
        macro_pins = netlist.cells[args.macro]["pins"]
        inputs = [pin for pin, info in macro_pins.items() if info["direction"] == "input"]
        clocks = [pin for pin in inputs if macro_pins[pin]["clock"]]
        self_test = [pin for pin in inputs if fnmatch.fnmatch(pin, SELF_TEST_PINS) and pin not in clocks]
        traced = [pin for pin in inputs if pin not in clocks and (args.self_test or pin not in self_test)]
        print(f"sram inputs: {args.macro} pins traced: {ranges(traced)}")
        print(f"sram inputs: pins left out: clocks {ranges(clocks)}"
              + ("" if args.self_test else f", self-test {ranges(self_test)}"))
        enables = [pin for pin in traced if any(fnmatch.fnmatch(pin, pattern) for pattern in ENABLE_PINS.split())]
        if not enables:
            raise CheckError(f"{args.macro} has no enable pin ({ENABLE_PINS})")
        print(f"sram inputs: enables {ranges(enables)}, to be cleared asynchronously; every other pin traced, "
              f"to have no reset")

        # Trace each pin of each instance back to its registers
        srams = sorted(name for name, (master, _) in netlist.instances.items() if master == args.macro)
        if not srams:
            raise CheckError(f"no instance of {args.macro} in {args.netlist}")
        registers = {}
        for sram in srams:
            pins = netlist.instances[sram][1]
            own = set()
            sources = set()
            cone_cells = set()
            for pin in traced:
                if pin not in pins:
                    raise CheckError(f"{sram} leaves its input {pin} open")
                found = trace(netlist, pins[pin])
                own |= found["registers"]
                sources |= found["sources"]
                cone_cells |= found["cells"]
                for register in found["registers"]:
                    registers.setdefault(register, []).append(f"{sram}/{pin}")
            print(f"sram inputs: {sram}: {len(traced)} pins, {len(own)} registers, {len(cone_cells)} logic cells"
                  + (f", also from {', '.join(sorted(sources))}" if sources else ""), flush=True)
        resets = reset_nets(netlist)
        if not resets:
            raise CheckError("no net drives a live clear or preset, so no reset tree can be traced")
        print(f"sram inputs: {len(resets)} nets drive a live clear or preset", flush=True)

        # Judge each register by the pins it reaches
        failed = 0
        cleared = 0
        for register in sorted(registers):
            master = netlist.instances[register][0]
            reached = registers[register]
            enable = [pin for pin in reached if pin.split("/")[-1] in enables]
            other = [pin for pin in reached if pin not in enable]
            faults = []
            if other:
                faults += [f"asynchronous {fault}" for fault in asynchronous_faults(netlist, register)]
                synchronous = synchronous_faults(netlist, register, resets)
                if synchronous:
                    faults.append(f"synchronous reset from {', '.join(synchronous[:3])}"
                                  + (f" and {len(synchronous) - 3} more nets" if len(synchronous) > 3 else ""))
            if enable:
                clears = [pin for role, pin, _ in live_pins(netlist, register, ("clear",)) if pin]
                if clears:
                    cleared += 1
                else:
                    faults.append("no asynchronous clear on a register that drives an enable")
            if faults:
                failed += 1
                print(f"sram inputs: FAIL, {register} ({master}) drives {reached[0]}"
                      + (f" and {len(reached) - 1} more pins" if len(reached) > 1 else "")
                      + f", {'; '.join(faults)}")
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"sram inputs: FAIL, {error}")
        return 1
    total_pins = len(srams) * len(traced)
    print(f"sram inputs: {len(srams)} SRAMs, {total_pins} pins, {len(registers)} registers traced, "
          f"{cleared} enable registers cleared asynchronously, {failed} failed")
    if failed:
        print("sram inputs: FAIL")
        return 1
    print("sram inputs: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Changed cones between two netlists

import argparse
import fnmatch
import json
import random
import re
import subprocess
import sys
import tempfile
from pathlib import Path

WIDTH = 512
ROUNDS = 4
ABC = "yosys-abc"
PROOF_SECONDS = 600
TREE_PINS = ("CLK", "RESET_B")
PHYSICAL_PREFIXES = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_Filler", "sg13g2_Corner", "bondpad_")
SPARE_HEADER = ["instance", "master", "x_um", "y_um", "cluster"]
TABLE_HEADER = ["instance", "master", "pin", "net", "register"]


class ConeError(Exception):
    pass


# Liberty

def liberty_cells(paths):
    """Each cell's pins with direction and function, and whether it holds state."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            sequential = bool(re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body)) \
                or "clock_gating_integrated_cell" in body
            flip_flop = bool(re.search(r"\b(ff|ff_bank)\s*\(", body))
            pins = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pin_name = pin.group(2)
                if pin_name not in pins:
                    pins[pin_name] = {
                        "direction": direction.group(1) if direction else "internal",
                        "function": function.group(1) if function else None,
                    }
            cells.setdefault(name, {"pins": pins, "sequential": sequential, "flip_flop": flip_flop})
    return cells


def group_body(text, open_index):
    depth = 0
    for index in range(open_index, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_index + 1:index]
    raise ConeError("unbalanced Liberty group")


def compile_function(text, inputs):
    """Liberty function to a Python expression over pin values and the mask M."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!()*+^&|']", text.replace(" ", "*") if re.search(r"\w\s+\w", text)
                        else text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() in ("*", "&"):
            take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        token = take()
        if token == "!":
            return f"(~{parse_unary()} & M)"
        if token == "(":
            inner = parse_or()
            if take() != ")":
                raise ConeError(f"unparsed function {text}")
            value = inner
        elif token == "1":
            value = "M"
        elif token == "0":
            value = "0"
        elif token in inputs:
            value = f"v['{token}']"
        else:
            raise ConeError(f"unknown name {token} in function {text}")
        while peek() == "'":
            take()
            value = f"(~{value} & M)"
        return value

    expression = parse_or()
    if peek() is not None:
        raise ConeError(f"unparsed function {text}")
    return expression


# Netlist

class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.read(Path(path).read_text(), cells)

    def read(self, text, cells):
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        statements = split_statements(text)
        module_seen = False
        for statement in statements:
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword == "module":
                if module_seen:
                    raise ConeError(f"{self.path}: more than one module")
                module_seen = True
            elif keyword in ("input", "output", "wire", "inout"):
                self.declare(keyword, words[1] if len(words) > 1 else "")
            elif keyword == "endmodule":
                continue
            elif keyword == "assign":
                raise ConeError(f"{self.path}: assign statements are not read: {statement[:80]}")
            else:
                self.instance(statement, cells)

    def declare(self, kind, rest):
        match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
        high, low = (int(match.group(1)), int(match.group(2))) if match else (None, None)
        names = match.group(3) if match else rest
        for name in [n.strip() for n in names.split(",") if n.strip()]:
            name = name.rstrip()
            self.widths[name] = (high, low)
            bits = [name] if high is None else [f"{name}[{i}]" for i in bit_range(high, low)]
            if kind == "input":
                self.inputs += bits
            elif kind == "output":
                self.outputs += bits

    def instance(self, statement, cells):
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ConeError(f"{self.path}: unparsed statement {statement[:80]}")
        master, name, body = match.group(1), unescape(match.group(2)), match.group(3)
        if master.startswith(PHYSICAL_PREFIXES):
            return
        if master not in cells:
            raise ConeError(f"{self.path}: no Liberty view of {master} ({name})")
        cell = cells[master]
        pins = {}
        for pin, expression in parse_connections(body):
            bits = self.expand(expression)
            info = cell["pins"].get(pin)
            if info is None:
                raise ConeError(f"{self.path}: {master} has no pin {pin} ({name})")
            if len(bits) == 1 and not re.search(r"\[\d+\]$", pin) and pin_is_scalar(cell, pin):
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{offset}]"] = bit
        self.instances[name] = {"master": master, "pins": pins}

    def expand(self, expression):
        expression = expression.strip()
        if expression == "":
            return [None]
        if expression.startswith("{"):
            bits = []
            for part in split_top(expression[1:-1]):
                bits += self.expand(part)
            return bits
        constant = re.fullmatch(r"(\d+)'b([01xz]+)", expression)
        if constant:
            return [f"const:{c}" for c in constant.group(2)]
        if expression.startswith("\\"):
            return [unescape(expression)]
        select = re.fullmatch(r"(\S+?)\s*\[(\d+)(?::(\d+))?\]", expression)
        if select:
            base = unescape(select.group(1))
            if select.group(3) is None:
                return [f"{base}[{select.group(2)}]"]
            return [f"{base}[{i}]" for i in bit_range(int(select.group(2)), int(select.group(3)))]
        high, low = self.widths.get(expression, (None, None))
        if high is None:
            return [expression]
        return [f"{expression}[{i}]" for i in bit_range(high, low)]


def pin_is_scalar(cell, pin):
    return not any(other.startswith(pin + "[") for other in cell["pins"])


def bit_range(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_statements(text):
    statements = []
    current = []
    escaped = False
    for char in text:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            current.append(char)
        elif char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
    return statements


def split_top(text):
    parts, depth, current, escaped = [], 0, [], False
    for char in text:
        if escaped:
            current.append(char)
            escaped = not char.isspace()
            continue
        if char == "\\":
            escaped = True
        elif char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append("".join(current))
            current = []
            continue
        current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def parse_connections(body):
    for part in split_top(body):
        match = re.fullmatch(r"\s*\.(\w+)\s*\((.*)\)\s*", part, re.S)
        if not match:
            raise ConeError(f"unparsed connection {part[:80]}")
        yield match.group(1), match.group(2)


# Simulation

class Model:
    def __init__(self, netlist, cells, constants):
        self.netlist = netlist
        self.cells = cells
        self.constants = constants
        self.driver = {}
        self.loads = {}
        self.functions = {}
        for name, inst in netlist.instances.items():
            cell = cells[inst["master"]]
            for pin, net in inst["pins"].items():
                if net is None:
                    continue
                direction = cell["pins"][base_pin(pin)]["direction"]
                if direction == "output":
                    if net in self.driver:
                        raise ConeError(f"{netlist.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))

    def boundary(self, name):
        cell = self.cells[self.netlist.instances[name]["master"]]
        master = self.netlist.instances[name]["master"]
        return cell["sequential"] or not master.startswith("sg13g2_")

    def evaluate(self, sources):
        values = {}
        mask = (1 << WIDTH) - 1

        def leaf(net):
            """Value of a net that no logic cell drives, or None."""
            if net.startswith("const:"):
                return mask if net.endswith("1") else 0
            if net in self.constants:
                return mask if self.constants[net] else 0
            if net not in self.driver:
                return sources.setdefault(("port", net), random.getrandbits(WIDTH))
            if self.boundary(self.driver[net][0]):
                return sources.setdefault(self.driver[net], random.getrandbits(WIDTH))
            return None

        def net_value(net):
            if net is None:
                return 0
            if net in values:
                return values[net]
            visiting = set()
            stack = [(net, False)]
            while stack:
                top, expanded = stack.pop()
                if top in values:
                    continue
                value = leaf(top)
                if value is not None:
                    values[top] = value
                    continue
                name, out_pin = self.driver[top]
                inst = self.netlist.instances[name]
                if expanded:
                    values[top] = self.output_value(inst, out_pin, values, mask)
                    visiting.discard(top)
                    continue
                if top in visiting:
                    raise ConeError(f"{self.netlist.path}: combinational loop through {top}")
                visiting.add(top)
                stack.append((top, True))
                for pin, pin_net in inst["pins"].items():
                    if pin_net is not None and self.direction(inst, pin) == "input" and pin_net not in values:
                        stack.append((pin_net, False))
            return values[net]

        return net_value

    def support(self, net, memo):
        """Registers, macros and ports that a net's value depends on."""
        if net is None or net.startswith("const:") or net in self.constants:
            return frozenset()
        if net in memo:
            return memo[net]
        stack = [(net, False)]
        while stack:
            top, expanded = stack.pop()
            if top in memo:
                continue
            if top.startswith("const:") or top in self.constants:
                memo[top] = frozenset()
                continue
            if top not in self.driver:
                memo[top] = frozenset([("port", top)])
                continue
            name, pin = self.driver[top]
            if self.boundary(name):
                memo[top] = frozenset([(name, pin)])
                continue
            inst = self.netlist.instances[name]
            inputs = [n for p, n in inst["pins"].items() if n is not None and self.direction(inst, p) == "input"]
            if expanded:
                memo[top] = frozenset().union(*[memo[n] for n in inputs]) if inputs else frozenset()
                continue
            stack.append((top, True))
            for n in inputs:
                if n not in memo:
                    stack.append((n, False))
        return memo[net]

    def direction(self, inst, pin):
        return self.cells[inst["master"]]["pins"][base_pin(pin)]["direction"]

    def output_value(self, inst, out_pin, values, mask):
        cell = self.cells[inst["master"]]
        function = cell["pins"][out_pin]["function"]
        if function is None:
            raise ConeError(f"{inst['master']}/{out_pin} has no function")
        key = (inst["master"], out_pin)
        if key not in self.functions:
            inputs = [p for p, info in cell["pins"].items() if info["direction"] == "input"]
            self.functions[key] = eval(f"lambda v, M: {compile_function(function, inputs)}")
        pin_values = {}
        for pin, info in cell["pins"].items():
            if info["direction"] != "input":
                continue
            net = inst["pins"].get(pin)
            if net is None:
                pin_values[pin] = 0
            elif net.startswith("const:"):
                pin_values[pin] = mask if net.endswith("1") else 0
            else:
                value = values.get(net)
                if value is None:
                    raise ConeError(f"combinational loop through {net}")
                pin_values[pin] = value
        return self.functions[key](pin_values, mask)

    def endpoints(self):
        """Inputs of registers, macros, pads and clock gates, and the output ports."""
        points = {}
        for name, inst in self.netlist.instances.items():
            if not self.boundary(name):
                continue
            for pin, net in inst["pins"].items():
                if self.direction(inst, pin) == "input":
                    points[(name, pin)] = net
        for port in self.netlist.outputs:
            points[("port", port)] = port
        return points


def base_pin(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def register_base(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# Proof

def truth_rows(model, master, out_pin):
    """Input names and the rows of a cell output's on-set, as BLIF cubes."""
    cell = model.cells[master]
    inputs = [p for p, info in cell["pins"].items() if info["direction"] == "input"]
    count = 1 << len(inputs)
    mask = (1 << count) - 1
    values = {}
    for index, pin in enumerate(inputs):
        values[pin] = sum(1 << row for row in range(count) if (row >> index) & 1)
    inst = {"master": master, "pins": {pin: pin for pin in inputs}}
    result = model.output_value(inst, out_pin, values, mask)
    rows = ["".join(str((row >> index) & 1) for index in range(len(inputs))) + " 1"
            for row in range(count) if (result >> row) & 1]
    return inputs, rows


def write_blif(model, points, names, path):
    """The logic in front of the given endpoints as a BLIF model, cut at
    registers, macros and ports, with sources and endpoints named by the
    shared table."""
    cells = cone(model, list(points.values()), set())
    net_names = {}

    def net_name(net):
        if net is None:
            return "zero"
        if net.startswith("const:"):
            return "one" if net.endswith("1") else "zero"
        if net in model.constants:
            return "one" if model.constants[net] else "zero"
        if net not in model.driver:
            key = ("port", net)
        else:
            name, pin = model.driver[net]
            key = (name, pin) if model.boundary(name) else None
        if key is not None:
            return names.setdefault(key, f"s{len(names)}")
        return net_names.setdefault(net, f"n{len(net_names)}")

    lines = []
    rows_of = {}
    for name in cells:
        inst = model.netlist.instances[name]
        for pin, net in inst["pins"].items():
            if net is None or model.direction(inst, pin) != "output":
                continue
            key = (inst["master"], pin)
            if key not in rows_of:
                rows_of[key] = truth_rows(model, inst["master"], pin)
            inputs, rows = rows_of[key]
            lines.append(".names " + " ".join(net_name(inst["pins"].get(p)) for p in inputs) + " " + net_name(net))
            lines += rows
    outputs = []
    for index, (point, net) in enumerate(sorted(points.items())):
        label = names.setdefault(("endpoint",) + point, f"e{len(names)}")
        outputs.append(label)
        lines.append(f".names {net_name(net)} {label}")
        lines.append("1 1")
    lines.append(".names zero")
    lines.append(".names one")
    lines.append("1")
    return outputs, lines


def prove(old, new, old_points, new_points):
    """Endpoints whose logic differs between the netlists, by a proof."""
    names = {}
    old_outputs, old_lines = write_blif(old, old_points, names, None)
    new_outputs, new_lines = write_blif(new, new_points, names, None)
    sources = sorted(label for key, label in names.items() if key[0] != "endpoint")
    endpoints = {label: key[1:] for key, label in names.items() if key[0] == "endpoint"}
    differing = set()
    with tempfile.TemporaryDirectory() as folder:
        outputs = sorted(set(old_outputs) & set(new_outputs))
        while outputs:
            for label, lines in (("old", old_lines), ("new", new_lines)):
                Path(folder, f"{label}.blif").write_text(
                    ".model cut\n.inputs " + " ".join(sources) + "\n.outputs " + " ".join(outputs) + "\n"
                    + "\n".join(lines) + "\n.end\n")
            result = subprocess.run([ABC, "-c", f"cec -T {PROOF_SECONDS} {folder}/old.blif {folder}/new.blif"],
                                    capture_output=True, text=True)
            text = result.stdout + result.stderr
            if "Networks are equivalent" in text:
                break
            failing = re.search(r"^Output (\S+): Value in Network1", text, re.M)
            label = failing.group(1) if failing else None
            if label not in endpoints or label not in outputs:
                raise ConeError("the proof of the unchanged endpoints ended without an answer: "
                                + " ".join(text.split()[-40:]))
            differing.add(endpoints[label])
            outputs.remove(label)
    return differing


# Spare flip-flops

def read_rows(path, header):
    """Rows of a tab-separated table under the given header, without comments."""
    rows = []
    header_seen = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if not header_seen:
            if fields != header:
                raise ConeError(f"{path}: header {' '.join(fields)}, expected {' '.join(header)}")
            header_seen = True
        elif len(fields) != len(header):
            raise ConeError(f"{path}, line {number}: {len(fields)} fields, expected {len(header)}")
        else:
            rows.append(dict(zip(header, fields)))
    if not header_seen:
        raise ConeError(f"{path} is empty")
    return rows


def read_spares(path, cells):
    """Master of every listed spare cell."""
    spares = {}
    for row in read_rows(path, SPARE_HEADER):
        if row["master"] not in cells:
            raise ConeError(f"{path}: no Liberty view of {row['master']} ({row['instance']})")
        spares[row["instance"]] = row["master"]
    if not any(cells[master]["flip_flop"] for master in spares.values()):
        raise ConeError(f"{path} lists no spare flip-flop")
    return spares


def read_map(path, spares, cells):
    """Spare flip-flop of each new register in the patch table."""
    spare_of = {}
    register_of = {}
    for row in read_rows(path, TABLE_HEADER):
        register, spare = row["register"], row["instance"]
        if register == "-":
            continue
        if register_of.setdefault(spare, register) != register:
            raise ConeError(f"spare {spare} is mapped to both {register_of[spare]} and {register}")
        if spare_of.setdefault(register, spare) != spare:
            raise ConeError(f"register {register} is mapped to both {spare_of[register]} and {spare}")
        master = spares.get(spare)
        if master is None:
            raise ConeError(f"register {register} is mapped to {spare}, which is not in the spare list")
        if not cells[master]["flip_flop"]:
            raise ConeError(f"register {register} is mapped to {spare}, which is {master} and no flip-flop")
        if row["master"] != master:
            raise ConeError(f"register {register} is mapped to {spare}, which the table gives as {row['master']} "
                            f"and the spare list as {master}")
    if not spare_of:
        raise ConeError(f"{path} maps no register to a spare")
    return spare_of


def take_spare_flops(netlist, spares, spare_of, cells):
    """Remove the listed spare flip-flops from a netlist, which must hold each
    of them with its listed master."""
    for register, spare in sorted(spare_of.items()):
        if spare not in netlist.instances:
            raise ConeError(f"register {register} is mapped to {spare}, which is not in {netlist.path}")
    flops = {name: master for name, master in spares.items() if cells[master]["flip_flop"]}
    for name, master in sorted(flops.items()):
        inst = netlist.instances.get(name)
        if inst is None:
            raise ConeError(f"spare flip-flop {name} of the spare list is not in {netlist.path}")
        if inst["master"] != master:
            raise ConeError(f"spare flip-flop {name} is {inst['master']} in {netlist.path}, "
                            f"the spare list gives {master}")
    return {name: netlist.instances.pop(name) for name in flops}


def leave_out_spares(old, new, spares, spare_of, cells):
    """First comparison: the released netlist holds the spares, and each new
    register of the synthesized netlist must have one of them."""
    taken = take_spare_flops(old, spares, spare_of, cells)
    print(f"cones: {len(taken)} spare flip-flops left out of {old.path}")
    added = sorted(netlist_registers(new, cells) - netlist_registers(old, cells))
    bases = {register_base(name): name for name in added}
    for name in added:
        spare = spare_of.get(register_base(name))
        if spare is None:
            raise ConeError(f"new register {name} has no spare flip-flop in the table")
        print(f"cones: new register {name} on spare {spare}")
    for register, spare in sorted(spare_of.items()):
        if register not in bases:
            raise ConeError(f"the table maps {register} to {spare}, but synthesis has no new register {register}")


def rename_spares(old, new, spares, spare_of, cells):
    """Final comparison: the ECO's netlist holds the spares, each mapped one
    under the synthesized name of its register, and the rest left out."""
    taken = take_spare_flops(new, spares, spare_of, cells)
    names = {register_base(name): name for name in netlist_registers(old, cells)}
    for register, spare in sorted(spare_of.items()):
        name = names.get(register)
        if name is None:
            raise ConeError(f"the table maps {register} to {spare}, but synthesis has no register {register}")
        if name in new.instances:
            raise ConeError(f"{new.path} holds {name} besides its spare flip-flop {spare}")
        new.instances[name] = taken.pop(spare)
        print(f"cones: spare {spare} taken as {name}")
    print(f"cones: {len(taken)} unused spare flip-flops left out of {new.path}")


# Comparison

def registers(model):
    return netlist_registers(model.netlist, model.cells)


def netlist_registers(netlist, cells):
    return {name for name, inst in netlist.instances.items()
            if cells[inst["master"]]["sequential"] and inst["master"].startswith("sg13g2_")}


def compare(old, new, scan_pins):
    old_registers = registers(old)
    new_registers = registers(new)
    missing = sorted(old_registers - new_registers)
    if missing:
        raise ConeError(f"{len(missing)} registers of the released netlist are missing from the new one, "
                        f"first {missing[0]}")
    added = sorted(new_registers - old_registers)
    old_bases = {register_base(name): name for name in old_registers}
    for name in added:
        if register_base(name) in old_bases:
            raise ConeError(f"register {name} of the new netlist is {old_bases[register_base(name)]} renamed")
    old_points = old.endpoints()
    new_points = new.endpoints()
    for (inst, pin) in new_points:
        if inst != "port" and inst not in old.netlist.instances and inst not in added:
            raise ConeError(f"{inst} of the new netlist is no register and not in the released one")
    changed = set()
    for round_index in range(ROUNDS):
        random.seed(round_index + 1)
        sources = {}
        old_value = old.evaluate(sources)
        new_value = new.evaluate(sources)
        for point, net in new_points.items():
            if point[0] in added:
                continue
            if point[1] in scan_pins:
                continue
            if point not in old_points:
                raise ConeError(f"endpoint {point[0]}/{point[1]} of the new netlist is not in the released one")
            if old_value(old_points[point]) != new_value(net):
                changed.add(point)
        unmatched = [key for key in sources if key[0] != "port" and key[0] not in old.netlist.instances
                     and key[0] not in added]
        if unmatched:
            raise ConeError(f"source {unmatched[0]} of the new netlist has no counterpart")

    # Prove the endpoints that the random values could not tell apart
    same = [point for point in new_points if point[0] not in added and point[1] not in scan_pins
            and point not in changed]
    changed |= prove(old, new, {point: old_points[point] for point in same},
                     {point: new_points[point] for point in same})
    return sorted(changed), added


def cone(model, nets, kept):
    """Combinational cells behind the nets, up to registers, macros, ports and
    the named cells that the released netlist holds too."""
    cells = []
    seen = set()
    stack = [n for n in nets if n is not None]
    while stack:
        net = stack.pop()
        if net.startswith("const:") or net not in model.driver:
            continue
        name, _ = model.driver[net]
        if name in seen or model.boundary(name) or name in kept:
            continue
        seen.add(name)
        cells.append(name)
        inst = model.netlist.instances[name]
        for pin, pin_net in inst["pins"].items():
            if pin_net is not None and model.direction(inst, pin) == "input":
                stack.append(pin_net)
    return sorted(cells)


def kept_cells(old, new):
    """Cells that the source instantiates by name, such as pads, clock gates
    and clock buffers, present in both netlists with the same master."""
    return {name for name, inst in new.netlist.instances.items()
            if not name.startswith("_") and name in old.netlist.instances
            and old.netlist.instances[name]["master"] == inst["master"]}


def root_reference(model, net, kept):
    """Clock or reset of a new register: the kept cell or port behind any
    buffers that synthesis added."""
    while net is not None and net in model.driver:
        name, pin = model.driver[net]
        if name in kept or model.boundary(name):
            return {"kind": "old", "inst": name, "pin": pin}
        inst = model.netlist.instances[name]
        if not inst["master"].startswith("sg13g2_buf_"):
            raise ConeError(f"net {net} comes from new logic {name} ({inst['master']}), not from a tree")
        net = inst["pins"]["A"]
    if net is None:
        raise ConeError("a new register's clock or reset is open")
    return {"kind": "port", "name": net}


def net_reference(model, net, cone_cells, added):
    """How a net of the new netlist is reached in the released database."""
    if net is None:
        return {"kind": "open"}
    if net.startswith("const:"):
        return {"kind": "const", "value": int(net[-1])}
    if net not in model.driver:
        return {"kind": "port", "name": net}
    name, pin = model.driver[net]
    if name in cone_cells:
        return {"kind": "new", "net": net}
    if name in added:
        return {"kind": "register", "inst": name, "pin": pin}
    return {"kind": "old", "inst": name, "pin": pin}


def tcl_value(value):
    """A Tcl word for a value of the patch description."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(k)} {tcl_value(v)}" for k, v in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(v) for v in value) + "}"
    text = str(value)
    if re.search(r"[{}\\\s]", text) or text == "":
        raise ConeError(f"name {text!r} can't be written for Tcl")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="List the cones that differ between a released and a new netlist.")
    parser.add_argument("--old", required=True, help="netlist of the released layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed design")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files")
    parser.add_argument("--zero", action="append", default=[], help="input port held at 0")
    parser.add_argument("--scan-pin", action="append", default=["SCD", "SCE"], help="pins left out")
    parser.add_argument("--out", help="patch description (JSON)")
    parser.add_argument("--expect-same", metavar="PATTERN",
                        help="fail unless no endpoint differs and every added register matches the glob; "
                             "with --spares no register may be added")
    parser.add_argument("--spares", metavar="LIST",
                        help="spare list of the released layout; its flip-flops are left out of the netlist that "
                             "holds them, --old in the first comparison and --new with --expect-same")
    parser.add_argument("--map", metavar="TABLE",
                        help="patch table whose register column puts each new register on a spare flip-flop")
    parser.add_argument("--expect-changed", type=int, metavar="N", help="fail unless exactly N endpoints differ")
    parser.add_argument("--expect-registers", type=int, metavar="M", help="fail unless exactly M registers are new")
    args = parser.parse_args()
    if (args.spares is None) != (args.map is None):
        parser.error("--spares and --map go together")

    try:
        print("cones: reading Liberty")
        cells = liberty_cells(args.lib)
        print(f"cones: reading {args.old}")
        old_netlist = Netlist(args.old, cells)
        print(f"cones: reading {args.new}")
        new_netlist = Netlist(args.new, cells)
        if args.spares is not None:
            print(f"cones: reading {args.spares} and {args.map}")
            spares = read_spares(args.spares, cells)
            spare_of = read_map(args.map, spares, cells)
            if args.expect_same is None:
                leave_out_spares(old_netlist, new_netlist, spares, spare_of, cells)
            else:
                rename_spares(old_netlist, new_netlist, spares, spare_of, cells)
        old = Model(old_netlist, cells, {port: 0 for port in args.zero})
        new = Model(new_netlist, cells, {port: 0 for port in args.zero})
        print(f"cones: {len(old.netlist.instances)} and {len(new.netlist.instances)} instances with logic")
        changed, added = compare(old, new, set(args.scan_pin))
    except ConeError as error:
        print(f"cones: FAIL, {error}")
        return 1

    # Hold the counts to the expected ones before anything is written
    faults = []
    if args.expect_changed is not None and len(changed) != args.expect_changed:
        faults.append(f"{len(changed)} endpoints differ ({args.expect_changed} expected)")
    if args.expect_registers is not None and len(added) != args.expect_registers:
        faults.append(f"{len(added)} registers are new ({args.expect_registers} expected)")
    if faults:
        for point in changed:
            print(f"cones: differs at {point[0]}/{point[1]}")
        for name in added:
            print(f"cones: new register {name}")
        print(f"cones: FAIL, {' and '.join(faults)}")
        return 1

    if args.expect_same is not None:
        if args.spares is None:
            strays = [name for name in added if not fnmatch.fnmatchcase(name, args.expect_same)]
        else:
            strays = added
        for point in changed:
            print(f"cones: differs at {point[0]}/{point[1]}")
        for name in strays:
            print(f"cones: register {name} is not in the first netlist")
        if changed or strays:
            print(f"cones: FAIL, {len(changed)} endpoints differ and {len(strays)} registers are new")
            return 1
        if args.spares is not None:
            print("cones: every endpoint has the same function in both netlists, and no register is added")
        else:
            print(f"cones: every endpoint has the same function in both netlists, and the {len(added)} added "
                  f"registers match {args.expect_same}")
        return 0
    if args.out is None:
        print("cones: FAIL, no --out given for the patch description")
        return 1

    new_points = new.endpoints()
    added_points = sorted(p for p in new_points if p[0] in added and p[1] not in TREE_PINS)
    targets = changed + added_points
    kept = kept_cells(old, new)
    try:
        cone_cells = cone(new, [new_points[p] for p in targets], kept)
        roots = {(name, pin): root_reference(new, new.netlist.instances[name]["pins"].get(pin), kept)
                 for name in added for pin in TREE_PINS}
    except ConeError as error:
        print(f"cones: FAIL, {error}")
        return 1
    cone_set = set(cone_cells)
    patch = {
        "changed": [{"inst": i, "pin": p, "driver": net_reference(new, new_points[(i, p)], cone_set, set(added))}
                    for i, p in changed],
        "registers": [{"name": name, "master": new.netlist.instances[name]["master"],
                       "pins": {pin: roots[(name, pin)] if pin in TREE_PINS
                                else net_reference(new, net, cone_set, set(added))
                                for pin, net in new.netlist.instances[name]["pins"].items()
                                if new.direction(new.netlist.instances[name], pin) == "input"}}
                      for name in added],
        "cells": [],
    }
    for name in cone_cells:
        inst = new.netlist.instances[name]
        pins = {}
        for pin, net in inst["pins"].items():
            if new.direction(inst, pin) == "output":
                pins[pin] = {"kind": "new", "net": net} if net is not None else {"kind": "open"}
            else:
                pins[pin] = net_reference(new, net, cone_set, set(added))
        patch["cells"].append({"name": name, "master": inst["master"], "pins": pins})
    Path(args.out).write_text(json.dumps(patch, indent=1) + "\n")
    try:
        Path(args.out).with_suffix(".tcl").write_text(
            "# Generated by eco/shift/cones.py from the two netlists\n"
            + "".join(f"set cones_{key} {tcl_value(value)}\n" for key, value in patch.items()))
    except ConeError as error:
        print(f"cones: FAIL, {error}")
        return 1

    for item in patch["changed"]:
        print(f"cones: changed {item['inst']}/{item['pin']}")
    for item in patch["registers"]:
        print(f"cones: new register {item['name']} ({item['master']})")
    masters = {}
    for item in patch["cells"]:
        masters[item["master"]] = masters.get(item["master"], 0) + 1
    print(f"cones: {len(changed)} changed endpoints, {len(added)} new registers, {len(cone_cells)} cells in their cones")
    print("cones: " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
    print(f"cones: patch in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

# SRAM read capture registers

import argparse
import re
import sys

# The read port of each SRAM, and the cells that its data passes on its way
# to the first registers. The layout's clock tree counts the same registers.
READ_PORTS = {"u_echo_": "B", "u_table_": "A"}
SRAM_MASTER = re.compile(r"^RM_IHPSG13_")
PASS_MASTER = re.compile(r"^sg13g2_(buf|inv)_")
REGISTER_MASTER = re.compile(r"^sg13g2_\w*df")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO"}
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+")

parser = argparse.ArgumentParser(description="List the registers that each SRAM's read data reaches first.")
parser.add_argument("--netlist", required=True, help="routed netlist")
parser.add_argument("--out", required=True, help="list of SRAM read clock pins and their capture registers")
args = parser.parse_args()


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Read every instance with its connections
print(f"sram captures: reading {args.netlist}")
with open(args.netlist) as handle:
    text = re.sub(r"//[^\n]*", "", handle.read())
instances = {}
statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
connection = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
for body in text.split(";"):
    found = statement.match(body)
    if not found or found.group(1) in ("module", "wire", "input", "output", "inout", "assign"):
        continue
    pins = {}
    for pin, expression in connection.findall(found.group(3)):
        pins[pin] = [re.sub(r"\s+", "", plain(net)) for net in NET.findall(expression) if "'" not in net]
    instances[plain(found.group(2))] = (found.group(1), pins)
print(f"sram captures: {len(instances)} instances")

# Index the input pins on each net
loads = {}
for name, (master, pins) in instances.items():
    for pin, nets in pins.items():
        if pin not in OUTPUT_PINS:
            for net in nets:
                loads.setdefault(net, []).append(name)

# Follow each SRAM's read data through buffers and inverters
rows = []
srams = sorted(name for name, (master, pins) in instances.items() if SRAM_MASTER.match(master))
for sram in srams:
    port = next((side for prefix, side in READ_PORTS.items() if sram.startswith(prefix)), None)
    if port is None:
        continue
    visit = list(instances[sram][1].get(f"{port}_DOUT", []))
    seen = set()
    captures = set()
    while visit:
        net = visit.pop()
        for load in loads.get(net, []):
            if load in seen:
                continue
            seen.add(load)
            load_master, load_pins = instances[load]
            if REGISTER_MASTER.match(load_master):
                captures.add(load)
            elif PASS_MASTER.match(load_master):
                visit += [output for pin, nets in load_pins.items() if pin in OUTPUT_PINS for output in nets]
    print(f"sram captures: {sram} {port}_DOUT reaches {len(captures)} registers")
    if not captures:
        sys.exit(f"sram captures: FAIL, {sram} {port}_DOUT reaches no register through buffers and inverters")
    rows += [(f"{sram}/{port}_CLK", f"{register}/CLK") for register in sorted(captures)]
if not rows:
    sys.exit(f"sram captures: FAIL, no echo or table SRAM in {args.netlist}")

# Write the list
with open(args.out, "w") as out:
    out.write("macro_pin\tregister_pin\n")
    out.writelines(f"{macro}\t{register}\n" for macro, register in rows)
print(f"sram captures: {len(rows)} capture registers of {len({macro for macro, _ in rows})} SRAMs in {args.out}")

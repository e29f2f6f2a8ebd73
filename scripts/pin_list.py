#!/usr/bin/env python3
# Pin list

import argparse
import csv
import re
import sys

SIDES = ("west", "south", "east", "north")
SUPPLY_FUNCTIONS = {
    "VDD": "core supply",
    "VSS": "core ground",
    "IOVDD": "pad supply",
    "IOVSS": "pad ground",
}


class Failures(list):
    def add(self, text):
        print(f"pin list: FAIL {text}")
        self.append(text)


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0)}
                elif name and words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return masters


def statements(lines):
    """Join the lines of one DEF statement, from its dash to its semicolon."""
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []


def read_def(path):
    layout = {"units": 1000, "rows": [], "components": {}, "pins": {}, "nets": {}}
    section = None
    body = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["units"] = int(words[3])
                elif words[0] == "ROW":
                    layout["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                    body = []
                continue
            if words[:2] == ["END", section]:
                parse_section(layout, section, body)
                section = None
                continue
            if section in ("SPECIALNETS", "NETS") and not words[0] == "-" and not words[0] == "(":
                # Wires of a net, which the pin list does not read
                if line.rstrip().endswith(";"):
                    body.append(";")
                continue
            body.append(line)
    return layout


def parse_section(layout, section, body):
    for words in statements(body):
        if words[0] != "-":
            continue
        name = words[1]
        if section == "COMPONENTS":
            where = words.index("(") if "(" in words else None
            if where is None:
                continue
            layout["components"][name] = {
                "master": words[2],
                "origin": (int(words[where + 1]), int(words[where + 2])),
                "orient": words[where + 4],
            }
        elif section == "PINS":
            fields = {words[at + 1]: words[at + 2] for at in range(len(words) - 2) if words[at] == "+"}
            layout["pins"][name] = {"net": fields.get("NET", name), "direction": fields.get("DIRECTION", ""),
                                    "use": fields.get("USE", "SIGNAL")}
        else:
            joined = []
            for at in range(len(words) - 3):
                if words[at] == "(" and words[at + 3] == ")":
                    joined.append((words[at + 1], words[at + 2]))
            layout["nets"].setdefault(name, []).extend(joined)


def unescape(name):
    return name.replace("\\", "")


def expand(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return [f"{base}[{bit}]" for bit in range(high, low + step, step)]


def read_interface(path):
    """Rows of the pin table in the Pins section, by pin name."""
    with open(path) as source:
        text = source.read()
    match = re.search(r"^Pins\n-+\n(.*?)(?=^\S[^\n]*\n[-=~]+\n)", text, re.S | re.M)
    if not match:
        raise SystemExit(f"pin list: FAIL no Pins section in {path}")
    rows = []
    for line in match.group(1).splitlines():
        if rows and line[:1].strip():
            break
        cell = re.match(r"^\s*(\* )?- (.*)$", line)
        if cell:
            if cell.group(1):
                rows.append([])
            if rows:
                rows[-1].append(cell.group(2).strip())
        elif rows and line.strip() and not line.strip().startswith(":"):
            rows[-1][-1] += " " + line.strip()
    if not rows:
        raise SystemExit(f"pin list: FAIL no pin table in the Pins section of {path}")
    header = [cell.lower() for cell in rows[0]]
    pins = {}
    for row in rows[1:]:
        entry = dict(zip(header, row))
        for pin in expand(entry["pin"].strip("`")):
            pins[pin] = entry
    return pins


def centre(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["origin"]
    box = (x / units, y / units, x / units + width, y / units + height)
    return box, ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def core_box(rows, units):
    heights = sorted({y for _, y, _, _ in rows})
    pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    return (min(x for x, _, _, _ in rows) / units, heights[0] / units,
            max(x + count * step for x, _, count, step in rows) / units, (heights[-1] + pitch) / units)


def side_of(box, core):
    """The one side whose band between the core and the die edge holds the box, or None."""
    bands = {
        "west": box[2] <= core[0],
        "south": box[3] <= core[1],
        "east": box[0] >= core[2],
        "north": box[1] >= core[3],
    }
    found = [side for side, inside in bands.items() if inside]
    return found[0] if len(found) == 1 else None


def main():
    parser = argparse.ArgumentParser(description="List the chip's pins with their pads, sides and places.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF with the pad and bond pad cells")
    parser.add_argument("--interface", required=True, help="interface document with the pin table")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    failures = Failures()

    print(f"pin list: reading {args.def_path}")
    masters = read_lef(args.lef)
    layout = read_def(args.def_path)
    interface = read_interface(args.interface)
    units = layout["units"]
    if not layout["rows"]:
        failures.add(f"{args.def_path} has no rows, so the core and the sides are not known")
        return 1
    core = core_box(layout["rows"], units)
    print(f"pin list: {len(layout['pins'])} ports, {len(interface)} pins in the interface table, "
          f"core from ({core[0]:.1f}, {core[1]:.1f}) to ({core[2]:.1f}, {core[3]:.1f}) um")

    # Find the pad cells and bond pads
    pads = {}
    bonds = {}
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master is None:
            continue
        box, middle = centre(component, masters, units)
        if master["class"].startswith("PAD") and master["class"] != "PAD SPACER":
            pads[name] = {"box": box, "centre": middle, "master": component["master"], "side": side_of(box, core)}
        elif master["class"] == "COVER":
            bonds[name] = {"box": box, "centre": middle, "side": side_of(box, core)}
    print(f"pin list: {len(pads)} pad cells and {len(bonds)} bond pads")

    # Pair each pad cell with the bond pad in front of it
    for name, pad in pads.items():
        if pad["side"] is None:
            continue
        along = 1 if pad["side"] in ("west", "east") else 0
        width = pad["box"][along + 2] - pad["box"][along]
        facing = [bond for bond, place in bonds.items() if place["side"] == pad["side"]
                  and abs(place["centre"][along] - pad["centre"][along]) < width / 2]
        if len(facing) != 1:
            failures.add(f"pad {unescape(name)} faces {len(facing)} bond pads, not one")
            continue
        pad["bond"] = facing[0]
    bond_pad = {pad["bond"]: name for name, pad in pads.items() if "bond" in pad}

    # Take each port to its pads
    rows = []
    for port, pin in layout["pins"].items():
        joined = layout["nets"].get(pin["net"], [])
        if pin["use"] in ("POWER", "GROUND"):
            found = [bond_pad.get(inst) for inst, _ in joined if inst in bonds]
            if not found:
                failures.add(f"supply {port} reaches no bond pad")
            for inst in found:
                if inst is None:
                    failures.add(f"a bond pad of supply {port} has no pad cell behind it")
                    continue
                rows.append((port, pin["use"].lower(), inst))
            continue
        named = [inst for inst, _ in joined if inst != "PIN" and inst not in bonds]
        placed = [inst for inst in named if inst in pads]
        for inst in named:
            if inst not in layout["components"]:
                failures.add(f"{port}: the pad {unescape(inst)} on its net is not among the components")
        if len(placed) != 1:
            failures.add(f"{port}: {len(placed)} pad cells on its net, not one")
            continue
        rows.append((port, {"INPUT": "in", "OUTPUT": "out"}.get(pin["direction"], pin["direction"].lower()),
                     placed[0]))

    # Hold the ports to the interface table
    signals = {port for port, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for missing in sorted(set(interface) - signals):
        failures.add(f"{missing} is in the interface table but not a port of the layout")
    for extra in sorted(signals - set(interface)):
        failures.add(f"{extra} is a port of the layout but not in the interface table")

    # Build the table
    table = []
    for port, direction, inst in rows:
        pad = pads[inst]
        if pad["side"] is None:
            failures.add(f"{port}: its pad {unescape(inst)} at ({pad['centre'][0]:.1f}, {pad['centre'][1]:.1f}) um "
                         "lies on no side of the ring")
            continue
        if "bond" not in pad:
            continue
        bond = bonds[pad["bond"]]["centre"]
        entry = interface.get(port)
        if entry:
            if entry.get("direction") != direction:
                failures.add(f"{port} is {direction} in the layout and {entry.get('direction')} in the interface table")
            if entry.get("side") != pad["side"]:
                failures.add(f"{port} is on the {pad['side']} side, and the interface table has {entry.get('side')}")
            function = entry.get("function", "").replace("``", "")
        else:
            function = SUPPLY_FUNCTIONS.get(port, "")
        table.append({
            "pin": port, "direction": direction, "side": pad["side"], "pad_cell": pad["master"],
            "pad_x_um": f"{pad['centre'][0]:.3f}", "pad_y_um": f"{pad['centre'][1]:.3f}",
            "bond_x_um": f"{bond[0]:.3f}", "bond_y_um": f"{bond[1]:.3f}",
            "instance": unescape(inst), "function": function,
        })

    if failures:
        print(f"pin list: {len(failures)} faults, no list written")
        return 1

    # Write the list side by side, each side from west to east or from south to north
    along = {"west": 1, "east": 1, "south": 0, "north": 0}
    table.sort(key=lambda row: (SIDES.index(row["side"]),
                                float(row["pad_y_um"] if along[row["side"]] else row["pad_x_um"])))
    with open(args.out, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=list(table[0]))
        writer.writeheader()
        writer.writerows(table)
    for side in SIDES:
        here = [row for row in table if row["side"] == side]
        supplies = sum(row["direction"] in ("power", "ground") for row in here)
        print(f"pin list: {side} side {len(here)} pads, {supplies} of them supplies")
    print(f"pin list: {len(table)} pads in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

# Pin list comparison

import argparse
import csv
import sys

parser = argparse.ArgumentParser(description="Hold a pin list to a released one, field by field and in order.")
parser.add_argument("reference", help="released pin list")
parser.add_argument("pins", help="pin list to compare")
args = parser.parse_args()


def read(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        rows = list(reader)
    if not rows:
        sys.exit(f"pin compare: FAIL, no pins in {path}")
    return reader.fieldnames, rows


def key(row):
    """A signal's pin, or a supply pin with its pad, since a supply has many."""
    if row.get("direction") in ("power", "ground"):
        return f"{row['pin']} at {row.get('instance')}"
    return row["pin"]


# Read both lists
print(f"pin compare: {args.pins} against {args.reference}")
reference_fields, reference_rows = read(args.reference)
fields, rows = read(args.pins)
faults = []
if fields != reference_fields:
    faults.append(f"the columns are {', '.join(fields)}, the released list has {', '.join(reference_fields)}")
released = {key(row): row for row in reference_rows}
current = {key(row): row for row in rows}
if len(current) < len(rows):
    faults.append(f"{len(rows) - len(current)} rows of {args.pins} repeat a pin")

# Compare each pin's fields
equal = 0
for pin, row in current.items():
    if pin not in released:
        faults.append(f"{pin}: not in the released list")
        continue
    changed = [f"{field} {released[pin].get(field)} released, {row.get(field)} now" for field in reference_fields
               if row.get(field) != released[pin].get(field)]
    if changed:
        faults.append(f"{pin}: {'; '.join(changed)}")
    else:
        equal += 1
faults += [f"{pin}: released, but missing" for pin in released if pin not in current]

# Compare the order, side by side along each side
order = [key(row) for row in rows]
reference_order = [key(row) for row in reference_rows]
if len(order) == len(reference_order) and order != reference_order:
    index = next(k for k, (a, b) in enumerate(zip(order, reference_order)) if a != b)
    faults.append(f"{order[index]}: row {index + 1}, where the released list has {reference_order[index]}")

# Print the verdict last
for fault in faults:
    print(f"pin compare: FAIL {fault}")
print(f"pin compare: {equal} of {len(reference_rows)} released pins equal in {args.pins}")
sys.exit(1 if faults else 0)

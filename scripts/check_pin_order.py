"""Holds the north pin order of a layout to the port table of the interface specification."""
import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("pins", help="pin order file from scripts/pin_order.py")
parser.add_argument("--interface", default="doc/interface.rst")
parser.add_argument("--committed", help="pin order file in the repository, which must match")
arguments = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL  {text}")


# Port table of the specification
#
# Each row of the list-table is a port name cell followed by direction, width, clock, side and
# function cells. A name cell can list several ports of one width.
rows = []
for block in re.split(r"\n   \* - ", open(arguments.interface).read())[1:]:
    cells = [cell.strip() for cell in re.split(r"\n     -(?: |(?=\n)|$)", block.split("\n\n")[0])]
    if len(cells) == 6 and cells[0].startswith("``"):
        rows.append(cells)
north = {}
west_end = set()
ascending = {}
for name_cell, _, width_cell, _, side, function in rows:
    if not side.startswith("north"):
        continue
    width = int(width_cell.split()[0])
    function = " ".join(function.split())
    for port in re.findall(r"``(\w+)``", name_cell):
        north[port] = width
        if "west end" in side:
            west_end.add(port)
        order = re.search(r"Pin order from west to east is bit (\d+) to bit (\d+)", function)
        if order:
            ascending[port] = (int(order.group(1)), int(order.group(2)))
if not north:
    sys.exit(f"FAIL  {arguments.interface}: no north port in the port table")
print(f"specification: {len(north)} north ports, {sum(north.values())} pins, "
      f"{len(west_end)} at the west end, west-to-east order given for {', '.join(sorted(ascending))}")

# Pin order of the layout
with open(arguments.pins) as file:
    lines = [line for line in file if not line.startswith("#")]
pins = list(csv.DictReader(lines))
if not pins:
    sys.exit(f"FAIL  {arguments.pins}: no pins")
positions = {}
for pin in pins:
    name = f"{pin['port']}[{pin['bit']}]" if pin["bit"] else pin["port"]
    positions[name] = (int(pin["order"]), float(pin["x_um"]))

expected = {port if width == 1 else f"{port}[{bit}]" for port, width in north.items() for bit in range(width)}
missing = sorted(expected - set(positions))
extra = sorted(set(positions) - expected)
if missing:
    fail(f"{len(missing)} north pins of the specification missing, e.g. {', '.join(missing[:4])}")
if extra:
    fail(f"{len(extra)} pins on the north edge that the specification places elsewhere, e.g. {', '.join(extra[:4])}")
xs = [x for _, x in positions.values()]
if len(set(xs)) != len(xs):
    fail("two north pins share an x position")

# Bits in order, west to east
for port, (first, last) in sorted(ascending.items()):
    bits = range(first, last + 1, 1 if last >= first else -1)
    placed = [bit for bit in bits if f"{port}[{bit}]" in positions]
    ranked = sorted(placed, key=lambda bit: positions[f"{port}[{bit}]"][0])
    wrong = [(rank, bit) for rank, (bit, expected_bit) in enumerate(zip(ranked, placed)) if bit != expected_bit]
    for rank, bit in wrong:
        fail(f"{port}[{bit}] is pin {rank} of {port} from the west, where the specification has bit {placed[rank]}")
    if not wrong:
        print(f"PASS  {port}: bit {first} westmost to bit {last} eastmost, {len(placed)} pins")

# West end ports ahead of every other north port
others = [positions[name][0] for name in positions if re.sub(r"\[\d+\]$", "", name) not in west_end]
outside = [name for name in sorted(positions)
           if re.sub(r"\[\d+\]$", "", name) in west_end and others and positions[name][0] > min(others)]
for name in outside:
    fail(f"{name} is not at the west end, it lies east of a pin of another north port")
if west_end and not outside:
    print(f"PASS  {', '.join(sorted(west_end))}: west of every other north pin")

# The repository's copy must be the same order
if arguments.committed:
    with open(arguments.committed) as file:
        committed = [line for line in file if not line.startswith("#")]
    if committed != lines:
        fail(f"{arguments.committed} differs from the layout's pin order, so it must be generated again")
    else:
        print(f"PASS  {arguments.committed} matches the layout")

print(f"check_pin_order: {'FAIL' if failures else 'PASS'}, {len(positions)} north pins, {len(failures)} failures")
sys.exit(1 if failures else 0)

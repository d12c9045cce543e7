"""Holds the abstract of trg to its final database: pins, sides, layers, supplies and obstructions."""
import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("database")
parser.add_argument("--interface", default="doc/interface.rst")
arguments = parser.parse_args()

side_layers = {"north": "Metal4", "south": "Metal4", "west": "Metal3"}
supply_layer = "TopMetal2"
tolerance = 0.0005

failures = []


def check(name, passed, detail=""):
    if not passed:
        failures.append(name)
    print(f"{'PASS' if passed else 'FAIL'}  {name}{'  ' + detail if detail else ''}")


# Abstract
macro = {"size": None, "pins": {}, "obstructions": {}}
pin = None
layer = None
in_obstructions = False
for number, line in enumerate(open(arguments.lef), 1):
    words = line.replace(";", " ").split()
    if not words:
        continue
    keyword = words[0]
    if keyword == "SIZE":
        macro["size"] = (float(words[1]), float(words[3]))
    elif keyword == "PIN":
        pin = macro["pins"].setdefault(words[1], {"direction": None, "use": None, "shapes": []})
    elif keyword == "DIRECTION" and pin is not None:
        pin["direction"] = words[1]
    elif keyword == "USE" and pin is not None:
        pin["use"] = words[1]
    elif keyword == "OBS":
        in_obstructions = True
        pin = None
    elif keyword == "LAYER":
        layer = words[1]
    elif keyword == "RECT":
        rect = tuple(float(value) for value in words[1:5])
        if in_obstructions:
            macro["obstructions"].setdefault(layer, []).append(rect)
        elif pin is not None:
            pin["shapes"].append((layer, rect))
        else:
            sys.exit(f"FAIL  {arguments.lef}:{number}: a RECT outside any pin or obstruction")
    elif keyword == "END" and len(words) == 1 and in_obstructions:
        in_obstructions = False
    elif keyword == "END" and pin is not None and len(words) == 2:
        pin = None
if macro["size"] is None or not macro["pins"]:
    sys.exit(f"FAIL  {arguments.lef}: no macro size or no pins")

# Sides that the interface specification gives each port
sides = {}
for block in re.split(r"\n   \* - ", open(arguments.interface).read())[1:]:
    cells = [cell.strip() for cell in re.split(r"\n     -(?: |(?=\n)|$)", block.split("\n\n")[0])]
    if len(cells) == 6 and cells[0].startswith("``"):
        for port in re.findall(r"``(\w+)``", cells[0]):
            sides[port] = cells[4].split(",")[0].strip()
if not sides:
    sys.exit(f"FAIL  {arguments.interface}: no port table")

# Final database
database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
microns = block.getDbUnitsPerMicron()
die = block.getDieArea()


def rect_um(box):
    return tuple(round((value - origin) / microns, 4) for value, origin in
                 ((box.xMin(), die.xMin()), (box.yMin(), die.yMin()), (box.xMax(), die.xMin()), (box.yMax(), die.yMin())))


def same(first, second):
    return all(abs(a - b) <= tolerance for a, b in zip(first, second))


def side_of(rect):
    width, height = macro["size"]
    distances = {"west": rect[0], "east": width - rect[2], "south": rect[1], "north": height - rect[3]}
    return min(distances, key=distances.get)


check("size", same(macro["size"], (die.dx() / microns, die.dy() / microns)),
      f"{macro['size'][0]} x {macro['size'][1]} um")

# Pins
bterms = {bterm.getName(): bterm for bterm in block.getBTerms()}
missing = sorted(set(bterms) - set(macro["pins"]))
extra = sorted(set(macro["pins"]) - set(bterms))
check("every port has a pin", not missing, f"{len(missing)} missing: {', '.join(missing[:5])}" if missing
      else f"{len(bterms)} ports")
check("no pin without a port", not extra, ", ".join(extra[:5]))

misplaced = []
wrong_side = []
wrong_layer = []
for name, bterm in sorted(bterms.items()):
    lef_pin = macro["pins"].get(name)
    if lef_pin is None:
        continue
    database_shapes = sorted((box.getTechLayer().getName(), rect_um(box))
                             for bpin in bterm.getBPins() for box in bpin.getBoxes())
    lef_shapes = sorted(lef_pin["shapes"])
    if len(database_shapes) != len(lef_shapes) or not all(
            first[0] == second[0] and same(first[1], second[1]) for first, second in zip(database_shapes, lef_shapes)):
        misplaced.append(f"{name} ({', '.join(f'{layer} {rect}' for layer, rect in lef_shapes[:1]) or 'no shape'})")
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    if lef_pin["direction"] != bterm.getIoType():
        misplaced.append(f"{name} is {lef_pin['direction']}, the port {bterm.getIoType()}")
    port = re.sub(r"\[\d+\]$", "", name)
    expected = sides.get(port)
    for layer, rect in lef_shapes:
        if expected is None or side_of(rect) != expected:
            wrong_side.append(f"{name} on the {side_of(rect)} side, specified {expected}")
        elif layer != side_layers[expected]:
            wrong_layer.append(f"{name} on {layer}, {side_layers[expected]} on the {expected} side")


def listed(faults):
    return f"{len(faults)}: {'; '.join(faults[:4])}" if faults else ""


check("pins as in the database", not misplaced, listed(misplaced))
check("pins on their specified sides", not wrong_side, listed(wrong_side))
check("north and south pins on Metal4, west pins on Metal3", not wrong_layer, listed(wrong_layer))

# Supplies
for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    lef_pin = macro["pins"].get(name, {"use": None, "shapes": []})
    layers = {layer for layer, _ in lef_pin["shapes"]}
    check(f"{name} pin on {supply_layer}", lef_pin["use"] == use and layers == {supply_layer},
          f"USE {lef_pin['use']}, {len(lef_pin['shapes'])} shapes on {', '.join(sorted(layers)) or 'no layer'}")

# Obstructions
#
# Every layer that carries routing, or a macro's own shapes, must be obstructed wherever it is used.
used = {}


def extend(layer_name, rect):
    known = used.get(layer_name)
    used[layer_name] = rect if known is None else (min(known[0], rect[0]), min(known[1], rect[1]),
                                                   max(known[2], rect[2]), max(known[3], rect[3]))


decoder_type = odb.dbWireDecoder
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                extend(box.getTechLayer().getName(), rect_um(box))
    wire = net.getWire()
    if wire is None:
        continue
    decoder = decoder_type()
    decoder.begin(wire)
    layer_name = None
    operation = decoder.next()
    while operation != decoder_type.END_DECODE:
        if operation in (decoder_type.PATH, decoder_type.JUNCTION, decoder_type.SHORT, decoder_type.VWIRE):
            layer_name = decoder.getLayer().getName()
        elif operation in (decoder_type.POINT, decoder_type.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            point = ((x - die.xMin()) / microns, (y - die.yMin()) / microns)
            extend(layer_name, point + point)
        operation = decoder.next()
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        for box in inst.getMaster().getObstructions():
            if box.getTechLayer() is not None:
                extend(box.getTechLayer().getName(), rect_um(inst.getBBox()))


def covered(rect, rects):
    corners = [(rect[0], rect[1]), (rect[0], rect[3]), (rect[2], rect[1]), (rect[2], rect[3])]
    return all(any(r[0] - tolerance <= x <= r[2] + tolerance and r[1] - tolerance <= y <= r[3] + tolerance
                   for r in rects) for x, y in corners)


for layer_name in sorted(used, key=lambda name: block.getTech().findLayer(name).getNumber()):
    rects = macro["obstructions"].get(layer_name, [])
    extent = used[layer_name]
    check(f"{layer_name} obstructed where routed", covered(extent, rects),
          f"routing {extent[0]:.1f},{extent[1]:.1f} to {extent[2]:.1f},{extent[3]:.1f} um, {len(rects)} obstructions")
unused = sorted(set(macro["obstructions"]) - set(used))
check("no obstruction on an unused layer", not unused, ", ".join(unused))

print(f"check_lef: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
sys.exit(1 if failures else 0)

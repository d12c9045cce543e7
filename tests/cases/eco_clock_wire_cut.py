"""Routed database as the ECO's route left it on the third layout: a Metal4 run of a clock branch cut
off, so that one of the branch's loads (on the third layout clock_pad_3/A) loses its wire while
the net's pins stay as they were. The run is the first, by load name, that ends on a load of
clock_branch_1_clock."""
import os
import sys

import odb
from openroad import Design, Tech

routed, folder = sys.argv[1], sys.argv[2]
os.makedirs(folder, exist_ok=True)

tech = Tech()
design = Design(tech)
design.readDb(routed)
block = design.getBlock()
design.evalTclString("source flow/clock_wires.tcl")
design.evalTclString(f"write_clock_wire_record [clock_wire_record] {folder}/7_eco_clock_wires.txt")

# Paths of the branch's wire as (layer, type, rule, steps)
net = block.findNet("clock_branch_1_clock")
wire = net.getWire()
# The decoder's getRect takes no Python arguments, so patches come from the raw data (opcode 0x0E).
rects = iter(
    [tuple(wire.getData(i + k) for k in range(4)) for i in range(wire.length()) if wire.getOpcode(i) & 0x1F == 0x0E]
)
decoder = odb.dbWireDecoder()
decoder.begin(wire)
paths = []
while (op := decoder.next()) != odb.dbWireDecoder.END_DECODE:
    if op == odb.dbWireDecoder.PATH:
        paths.append([decoder.getLayer(), decoder.getWireType(), None, []])
    elif op == odb.dbWireDecoder.RULE:
        paths[-1][2] = decoder.getRule()
    elif op == odb.dbWireDecoder.POINT:
        paths[-1][3].append(("point", *decoder.getPoint()))
    elif op == odb.dbWireDecoder.POINT_EXT:
        paths[-1][3].append(("extended", *decoder.getPoint_ext()))
    elif op == odb.dbWireDecoder.TECH_VIA:
        paths[-1][3].append(("via", decoder.getTechVia()))
    elif op == odb.dbWireDecoder.RECT:
        paths[-1][3].append(("rect", *next(rects)))
    else:
        sys.exit(f"wire op {op} is not handled")

# The first Metal4 run, by load name, that ends on one of the branch's loads goes
def on_box(box, step):
    if step[0] not in ("point", "extended"):
        return False
    return box.xMin() <= step[1] <= box.xMax() and box.yMin() <= step[2] <= box.yMax()


loads = sorted(
    (iterm.getInst() for iterm in net.getITerms() if iterm.isInputSignal() or iterm.getSigType() == "CLOCK"),
    key=lambda inst: inst.getName(),
)
cut = []
for load in loads:
    box = load.getBBox()
    cut = [path for path in paths if path[0].getName() == "Metal4" and any(on_box(box, step) for step in path[3])]
    if cut:
        print(f"load {load.getName()}")
        break
if not cut:
    sys.exit("no Metal4 run of clock_branch_1_clock ends on one of its loads")
paths.remove(cut[0])
print(f"removed Metal4 run {cut[0][3]}")

encoder = odb.dbWireEncoder()
encoder.begin(wire)
for layer, wire_type, rule, steps in paths:
    if rule is None:
        encoder.newPath(layer, wire_type)
    else:
        encoder.newPath(layer, wire_type, rule)
    for kind, *values in steps:
        if kind == "point":
            encoder.addPoint(*values)
        elif kind == "extended":
            encoder.addPoint(*values, 0)
        elif kind == "via":
            encoder.addTechVia(*values)
        else:
            encoder.addRect(*values)
encoder.end()
odb.write_db(design.getDb(), f"{folder}/7_eco_routed.odb")

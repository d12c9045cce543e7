"""Route of the ECO's touched nets, with every other net's wires held as they were routed."""
import os
import shutil
import sys

import odb
from openroad import Design, Tech

# A detailed route on a database read from disk checks every net in its first iteration. It reads
# the double-width clock_trunk wires back with same-net spacing markers at their jogs, and its repair
# iterations rip those nets up and reroute them, leaving pieces unconnected without any violation.
# So the touched nets are routed in a scratch design in which every other routed net is a special
# net whose shapes are special wires, which the router never changes, and their new wires are copied
# into the patched database. The scratch design is read from the DEF because detailed_route crashes
# on such special nets in a database read from an .odb.

build = os.environ["BUILD"]
reports = os.environ["REPORT_DIR"]
fill_cells = os.environ["FILL_CELLS"]
iterations = os.environ["ROUTE_ITERATIONS"]

decoder_ops = odb.dbWireDecoder
RECT_OPCODE = 0x0E


def patches(wire):
    """Operands of the wire's patches, read from its raw data, since getRect takes no Python arguments."""
    return iter(
        [tuple(wire.getData(index + k) for k in range(4)) for index in range(wire.length())
         if wire.getOpcode(index) & 0x1F == RECT_OPCODE]
    )


def wire_shapes(wire):
    """Segments, vias and patches of a router's wire, as ("rect", layer, box) or ("via", via, x, y)."""
    rects = patches(wire)
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    shapes = []
    layer = None
    width = 0
    point = None
    while True:
        op = decoder.next()
        if op == decoder_ops.END_DECODE:
            if next(rects, None) is not None:
                sys.exit(f"ERROR eco_route: patches of {wire.getNet().getName()} out of step")
            return shapes
        if op == decoder_ops.PATH:
            layer = decoder.getLayer()
            width = layer.getWidth()
            point = None
        elif op == decoder_ops.RULE:
            width = decoder.getRule().getWidth()
        elif op in (decoder_ops.POINT, decoder_ops.POINT_EXT):
            if op == decoder_ops.POINT:
                x, y = decoder.getPoint()
                extension = width // 2
            else:
                x, y, extension = decoder.getPoint_ext()
            if point is not None and (x, y) != point[:2]:
                (x0, y0, extension0) = point
                half = width // 2
                if y == y0:
                    low, high = sorted([(x0, extension0), (x, extension)])
                    shapes.append(("rect", layer, (low[0] - low[1], y - half, high[0] + high[1], y + half)))
                elif x == x0:
                    low, high = sorted([(y0, extension0), (y, extension)])
                    shapes.append(("rect", layer, (x - half, low[0] - low[1], x + half, high[0] + high[1])))
                else:
                    sys.exit(f"ERROR eco_route: diagonal wire on {wire.getNet().getName()}")
            point = (x, y, extension)
        elif op == decoder_ops.TECH_VIA:
            via = decoder.getTechVia()
            shapes.append(("via", via, point[0], point[1]))
            layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()
            width = layer.getWidth()
            point = (point[0], point[1], width // 2)
        elif op == decoder_ops.RECT:
            dx1, dy1, dx2, dy2 = next(rects)
            shapes.append(("rect", layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)))
        else:
            sys.exit(f"ERROR eco_route: wire op {op} of {wire.getNet().getName()} is not handled")


def signature(wire):
    """Comparable form of a wire, by names, for wires of two databases."""
    return [
        (kind, item.getName(), *rest[0]) if kind == "rect" else (kind, item.getName(), *rest)
        for kind, item, *rest in wire_shapes(wire)
    ]


with open(f"{build}/7_eco_nets.txt") as names:
    touched = {line.strip() for line in names if line.strip()}

# An ECO that touched no net leaves the routed database as it was. The router stops on an empty
# set of guides (DRT-0626), as it did on a trial whose extracted timing needed no repair.
if not touched:
    shutil.copyfile(f"{build}/7_eco_patch.odb", f"{build}/7_eco_routed.odb")
    print("eco_route: no touched nets, the patched database is kept as routed")
    sys.exit(0)

# Scratch design
tech = Tech()
for lef in (os.environ["TECH_LEF"], os.environ["SC_LEF"], os.environ["SRAM_LEF"]):
    tech.readLef(lef)
design = Design(tech)


def tcl(command):
    """Result of a Tcl command; evalTclString returns on an error as if the command had passed."""
    if design.evalTclString(f"catch {{{command}}} result") != "0":
        sys.exit(f"ERROR eco_route: {command.split()[0]}: {design.evalTclString('set result')}")
    return design.evalTclString("set result")


tcl(f"set_thread_count {os.environ['ROUTE_THREADS']}")
design.readDef(f"{build}/7_eco_patch.def")
block = design.getBlock()

# Held nets become special
#
# They are also typed as power, because global routing counts the wires of special power and ground
# nets against its capacity and ignores those of other special nets.
signal_types = {}
held_shapes = 0
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or net.getName() in touched or wire is None:
        continue
    signal_types[net.getName()] = net.getSigType()
    special_wire = odb.dbSWire.create(net, "ROUTED")
    for kind, item, *rest in wire_shapes(wire):
        if kind == "via":
            odb.dbSBox.create(special_wire, item, rest[0], rest[1], "NONE")
        else:
            odb.dbSBox.create(special_wire, item, *rest[0], "NONE")
        held_shapes += 1
    odb.dbWire.destroy(wire)
    net.setSpecial()
    net.setSigType("POWER")
missing = touched - {net.getName() for net in block.getNets()}
if missing:
    sys.exit(f"ERROR eco_route: touched nets not in the patched DEF: {sorted(missing)[:5]}")
open_nets = [
    net.getName() for net in block.getNets()
    if not net.isSpecial() and net.getName() not in touched and net.getITermCount() + net.getBTermCount() > 1
]
print(f"eco_route: {len(signal_types)} nets held as {held_shapes} special shapes, {len(touched)} touched nets to route")
print(f"eco_route: {len(open_nets)} other nets without a wire are routed too: {open_nets[:10]}")

# Route of the touched nets
#
# Each route starts from no wire on any regular net, since the hazard above also applies to nets
# that an earlier route of this session left routed. The router is cleared first, because it keeps
# its own copy of the design between calls and would still see released nets as special. Global
# routing is allowed to overflow, as its guides only steer the detailed router.
# The ECO's nets stay at or below ECO_MAX_ROUTING_LAYER (the Makefile says why).
signal_layers = f"{os.environ['ROUTE_MIN_LAYER']}-{os.environ['ECO_MAX_ROUTING_LAYER']}"
tcl(f"set_routing_layers -signal {signal_layers} -clock Metal4-Metal5")


def route(end_iteration):
    for net in block.getNets():
        if not net.isSpecial() and net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
    design.getTritonRoute().clearDesign()
    tcl(f"global_route -allow_congestion -congestion_report_file {reports}/congestion_eco.rpt")
    tcl(f"detailed_route -output_drc {reports}/eco_drc.rpt -droute_end_iter {end_iteration} -or_seed 1 -verbose 1")
    with open(f"{reports}/eco_drc.rpt") as report:
        return [line.split()[1:] for line in report if line.strip().startswith("srcs:")]


# Held nets that a touched net cannot pass are released and routed again whole, up to three times.
# Clock nets are never released. Each of these routes gets 8 iterations, since on the fourth layout
# the violations left after four were all against held nets.
released = set()
for release_round in range(4):
    markers = route(8)
    sources = {name[4:] for names in markers for name in names if name.startswith("net:")}
    blocking = {name for name in sources - released if name in signal_types and signal_types[name] != "CLOCK"}
    if not markers or not blocking or release_round == 3:
        break
    for name in sorted(blocking):
        net = block.findNet(name)
        net.destroySWires()
        net.clearSpecial()
        net.setSigType(signal_types[name])
    released |= blocking
    print(f"eco_route: {len(markers)} router violations, {len(blocking)} held nets released: {sorted(blocking)}")
if markers:
    markers = route(iterations)
print(f"eco_route: {len(released)} held nets released, {len(markers)} router violations")

# Antennas on the nets routed again
rounds = 0
while int(tcl("check_antennas")) and rounds < 3:
    tcl("remove_fillers")
    tcl("repair_antennas -ratio_margin 10")
    tcl(f"filler_placement {{{fill_cells}}}")
    markers = route(iterations)
    rounds += 1

# Patched database
patch = odb.dbDatabase.create()
odb.read_db(patch, f"{build}/7_eco_patch.odb")
patch_block = patch.getChip().getBlock()

# Cells that the antenna rounds added, moved or removed: diodes and fillers
instances = {inst.getName(): inst for inst in block.getInsts()}
patch_instances = {inst.getName(): inst for inst in patch_block.getInsts()}
added = removed = moved = 0
for name in patch_instances.keys() - instances.keys():
    odb.dbInst.destroy(patch_instances[name])
    removed += 1
for name, inst in instances.items():
    target = patch_instances.get(name)
    if target is not None and target.getMaster().getName() != inst.getMaster().getName():
        odb.dbInst.destroy(target)
        removed += 1
        target = None
    if target is None:
        target = odb.dbInst.create(patch_block, patch.findMaster(inst.getMaster().getName()), name)
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and net.getSigType() not in ("POWER", "GROUND"):
                target.findITerm(iterm.getMTerm().getName()).connect(patch_block.findNet(net.getName()))
        added += 1
    elif target.getLocation() == inst.getLocation() and target.getOrient() == inst.getOrient():
        continue
    else:
        moved += 1
    target.setOrient(inst.getOrient())
    target.setLocation(*inst.getLocation())
    target.setPlacementStatus(inst.getPlacementStatus())
print(f"eco_route: {rounds} antenna rounds, cells {added} added, {removed} removed, {moved} moved")

# Wires of the touched and released nets
unrouted = []
copied = 0
for net in block.getNets():
    if net.isSpecial():
        continue
    name = net.getName()
    wire = net.getWire()
    if wire is None:
        if net.getITermCount() + net.getBTermCount() > 1:
            unrouted.append(name)
        continue
    target = patch_block.findNet(name)
    if target.getWire() is not None:
        odb.dbWire.destroy(target.getWire())
    odb.dbWire.create(target).append(wire)
    if signature(target.getWire()) != signature(wire):
        sys.exit(f"ERROR eco_route: the copy of {name}'s wire differs from its route")
    copied += 1
if unrouted:
    sys.exit(f"ERROR eco_route: {len(unrouted)} nets left without a wire: {unrouted[:5]}")
print(f"eco_route: {copied} wires copied into the patched database, {len(markers)} router violations")
odb.write_db(patch, f"{build}/7_eco_routed.odb")

"""Scan chains of trg, stitched by location, with lockup latches between the clock domains."""
import fnmatch
import os
import re
import statistics
import sys

import odb
from openroad import Design, Tech

placed_path, stitched_path, chains_path = sys.argv[-3:]

tech = Tech()
design = Design(tech)
design.readDb(placed_path)
block = design.getBlock()
microns = block.getDbUnitsPerMicron()

chain_count = int(os.environ.get("SCAN_CHAINS", "8"))
excluded = os.environ.get("SCAN_EXCLUDE", "u_system.u_clock_mux.*").split()
roots = {
    "u_system.u_clock_mux.u_core_bypass.u_cell": "clk_core",
    "u_system.u_clock_mux.u_apb_bypass.u_cell": "apb",
}


def master(name):
    found = block.getDb().findMaster(name)
    assert found, f"no master {name}"
    return found


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / microns, (box.yMin() + box.yMax()) / 2 / microns


def output_net(inst, pin, name):
    iterm = inst.findITerm(pin)
    if iterm.getNet() is None:
        iterm.connect(odb.dbNet_create(block, name))
    return iterm.getNet()


# Clock domain of each flop
#
# The clock is followed back through buffers, inverters and clock gates to one of the two test
# bypasses. A flop that reaches neither, or sees an inverted clock, stays off the chains.
clock_domains = {}


def clock_domain(net, inverted=False):
    key = (net.getName(), inverted)
    if key not in clock_domains:
        source = driver(net)
        cell = source.getInst() if source else None
        name = cell.getMaster().getName() if cell else ""
        if cell is None:
            found = None
        elif cell.getName() in roots:
            found = None if inverted else roots[cell.getName()]
        elif name.startswith("sg13g2_slgcp"):
            found = clock_domain(cell.findITerm("CLK").getNet(), inverted)
        elif name.startswith(("sg13g2_buf", "sg13g2_inv")):
            found = clock_domain(cell.findITerm("A").getNet(), inverted ^ name.startswith("sg13g2_inv"))
        else:
            found = None
        clock_domains[key] = found
    return clock_domains[key]


flops = []
domain = {}
left_out = []
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("sg13g2_sdf"):
        continue
    clock = inst.findITerm("CLK").getNet()
    found = clock_domain(clock) if clock else None
    if any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in excluded) or found is None:
        left_out.append(inst)
        continue
    flops.append(inst)
    domain[inst.getName()] = found
print(f"scan flops: {len(flops)} on chains "
      f"({sum(1 for name in domain.values() if name == 'apb')} in the APB domain), {len(left_out)} left off")
for inst in left_out:
    print(f"  left off: {inst.getName()}")

# Synchronizers kept whole
#
# A synchronizer's capture and first stages are followed on the chain by the stage that they feed,
# so that their outputs gain no second load and no chain ends on them.
sync_stage = re.compile(r"\.(captured|first_stage)(\\?\[\d+\\?\])?\$")
successor = {}
for inst in flops:
    if not sync_stage.search(inst.getName()):
        continue
    net = inst.findITerm("Q").getNet()
    loads = [iterm.getInst() for iterm in net.getITerms()
             if iterm.getMTerm().getName() == "D" and iterm.getInst().getName() in domain] if net else []
    if len(loads) == 1 and domain[loads[0].getName()] == domain[inst.getName()]:
        successor[inst.getName()] = loads[0]

followers = {inst.getName() for inst in successor.values()}
units = []
for inst in flops:
    if inst.getName() in followers:
        continue
    unit = [inst]
    while unit[-1].getName() in successor:
        unit.append(successor[unit[-1].getName()])
    units.append(unit)
assert sum(len(unit) for unit in units) == len(flops)
print(f"synchronizers kept whole: {sum(1 for unit in units if len(unit) > 1)}")


def unit_domain(unit):
    return domain[unit[0].getName()]


def safe_end(unit):
    return unit_domain(unit) == "clk_core" and not sync_stage.search(unit[-1].getName())


# Chains by slice along the strip
#
# Units are cut west to east into chains of equal flop count. Each chain runs east through the
# northern half of its stretch and back west through the southern half, so both of its ends lie
# at the west side of its stretch, nearest the scan ports.
units.sort(key=lambda unit: centre(unit[0])[0])
target = len(flops) / chain_count
groups = [[] for _ in range(chain_count)]
placed = 0
for unit in units:
    index = min(int((placed + len(unit) / 2) / target), chain_count - 1)
    groups[index].append(unit)
    placed += len(unit)

stripe_um = 20.0


def hairpin(group):
    median_y = statistics.median(centre(unit[0])[1] for unit in group)
    x0 = min(centre(unit[0])[0] for unit in group)
    north = [unit for unit in group if centre(unit[0])[1] >= median_y]
    south = [unit for unit in group if centre(unit[0])[1] < median_y]

    def serpentine(unit, eastward):
        x, y = centre(unit[0])
        stripe = int((x - x0) / stripe_um)
        upward = stripe % 2 == (0 if eastward else 1)
        return (stripe if eastward else -stripe, y if upward else -y)

    north.sort(key=lambda unit: serpentine(unit, True))
    south.sort(key=lambda unit: serpentine(unit, False))
    return north + south


chains = []
for group in groups:
    ordered = hairpin(group)

    # APB flops together, mid-chain
    core = [unit for unit in ordered if unit_domain(unit) == "clk_core"]
    apb = [unit for unit in ordered if unit_domain(unit) != "clk_core"]
    if apb:
        first = ordered.index(apb[0])
        at = sum(1 for unit in ordered[:first] if unit_domain(unit) == "clk_core")
        at = max(1, min(at, len(core) - 1))
        ordered = core[:at] + apb + core[at:]

    # Safe ends
    if not safe_end(ordered[0]):
        swap = next(k for k, unit in enumerate(ordered) if safe_end(unit))
        ordered.insert(0, ordered.pop(swap))
    if not safe_end(ordered[-1]):
        swap = next(k for k in range(len(ordered) - 1, -1, -1) if safe_end(ordered[k]))
        ordered.append(ordered.pop(swap))
    chains.append([inst for unit in ordered for inst in unit])

# Scan ports
scan_enable = block.findBTerm("scan_en").getNet()
tie_high = master("sg13g2_tiehi")
latch = master("sg13g2_dllrq_1")
gate = master("sg13g2_and2_1")


def place_near(inst, anchor):
    box = anchor.getBBox()
    inst.setLocation(box.xMin(), box.yMin())
    inst.setPlacementStatus("PLACED")


# Port buffers
#
# Placement buffers the ports while the scan ports are still open or tied low, so only some of
# them have a buffer by now (on the third layout scan_in[0..2] and scan_out[0..1] had none and met
# the chain ends directly). Each scan port without one gets a buffer beside its pin.
port_buffer = master("sg13g2_buf_4")
added_port_buffers = []


def add_port_buffer(bterm, name):
    buffer = odb.dbInst_create(block, port_buffer, name)
    core = block.getCoreArea()
    pin = bterm.getBBox()
    x = min(max((pin.xMin() + pin.xMax()) // 2, core.xMin()), core.xMax() - port_buffer.getWidth())
    y = min(max((pin.yMin() + pin.yMax()) // 2, core.yMin()), core.yMax() - port_buffer.getHeight())
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("PLACED")
    added_port_buffers.append(name)
    return buffer


def chain_input(index):
    bterm = block.findBTerm(f"scan_in[{index}]")
    net = bterm.getNet()
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    # A port buffer from buffer_ports is kept, and the chain starts at its output.
    if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("sg13g2_buf"):
        return loads[0].getInst().findITerm("X").getNet()
    assert not loads, f"scan_in[{index}] already drives {loads[0].getInst().getName()}"
    buffer = add_port_buffer(bterm, f"scan_in_buffer_{index}")
    buffer.findITerm("A").connect(net)
    return output_net(buffer, "X", f"scan_in_{index}_buffered")


def chain_output(index):
    bterm = block.findBTerm(f"scan_out[{index}]")
    net = bterm.getNet()
    source = driver(net)
    if source is not None and source.getInst().getMaster().getName().startswith("sg13g2_buf"):
        net = source.getInst().findITerm("A").getNet()
        source = driver(net)
        buffered = True
    else:
        buffered = False
    if source is not None:
        assert source.getInst().getMaster().getName() == "sg13g2_tielo", \
            f"scan_out[{index}] is driven by {source.getInst().getName()}"
        odb.dbInst_destroy(source.getInst())
    if buffered:
        return net
    buffer = add_port_buffer(bterm, f"scan_out_buffer_{index}")
    buffer.findITerm("X").connect(net)
    return output_net(buffer, "A", f"scan_out_{index}_unbuffered")


# Stitching
#
# Each hop into another clock domain passes a latch that is open while the launching clock is low,
# so the bit reaches the capturing flop half a cycle after launch whatever the skew between domains.
lockups = []
records = []
for index, chain in enumerate(chains):
    previous = chain_input(index)
    previous_domain = None
    record = []
    for position, inst in enumerate(chain):
        here = domain[inst.getName()]
        if previous_domain is not None and here != previous_domain:
            launcher = chain[position - 1]
            name = f"scan_lockup_{index}_{sum(1 for item in record if item[0] == 'lockup')}"
            lockup = odb.dbInst_create(block, latch, name)
            tie = odb.dbInst_create(block, tie_high, f"{name}_tie")
            lockup.findITerm("D").connect(previous)
            lockup.findITerm("GATE_N").connect(launcher.findITerm("CLK").getNet())
            lockup.findITerm("RESET_B").connect(output_net(tie, "L_HI", f"{name}_reset"))
            previous = output_net(lockup, "Q", f"{name}_out")
            place_near(lockup, launcher)
            place_near(tie, launcher)
            lockups.append(lockup)
            record.append(("lockup", name, previous_domain))
        scan_data = inst.findITerm("SCD")
        scan_data.disconnect()
        scan_data.connect(previous)
        if inst.findITerm("SCE").getNet() is None:
            inst.findITerm("SCE").connect(scan_enable)
        previous = output_net(inst, "Q", f"{inst.getName()}_q")
        previous_domain = here
        record.append(("flop", inst.getName(), here))

    # scan_out held low outside shift
    out_gate = odb.dbInst_create(block, gate, f"scan_out_gate_{index}")
    out_gate.findITerm("A").connect(previous)
    out_gate.findITerm("B").connect(chain[-1].findITerm("SCE").getNet())
    out_gate.findITerm("X").connect(chain_output(index))
    place_near(out_gate, chain[-1])
    records.append(record)

# Legal placement and supplies
design.evalTclString("global_connect")
design.evalTclString("detailed_placement")
design.evalTclString("check_placement -verbose")
design.writeDb(stitched_path)

# Chain list
with open(chains_path, "w") as listing:
    listing.write("# chain, position, kind, clock domain, instance\n")
    for index, record in enumerate(records):
        length = sum(1 for item in record if item[0] == "flop")
        latches = len(record) - length
        listing.write(f"chain {index} length {length} lockups {latches} "
                      f"in scan_in[{index}] out scan_out[{index}]\n")
        for position, (kind, name, clock) in enumerate(record):
            listing.write(f"{index} {position} {kind} {clock} {name}\n")

lengths = [sum(1 for item in record if item[0] == "flop") for record in records]
for index, record in enumerate(records):
    clocks = sorted({item[2] for item in record})
    x_values = [centre(block.findInst(item[1]))[0] for item in record if item[0] == "flop"]
    print(f"chain {index}: {lengths[index]} flops, "
          f"{sum(1 for item in record if item[0] == 'lockup')} lockups, {' '.join(clocks)}, "
          f"x {min(x_values):.0f} to {max(x_values):.0f} um")
print(f"scan chains: {len(records)}, lengths {min(lengths)} to {max(lengths)}, {len(lockups)} lockup latches")
print(f"scan port buffers added: {len(added_port_buffers)} ({' '.join(added_port_buffers) or 'none'})")

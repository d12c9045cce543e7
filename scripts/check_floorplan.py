"""Holds a placed trg database and the flow's settings to the floorplan and scan targets."""
import fnmatch
import os
import re
import sys

import odb

placed_path = sys.argv[-1]

floorplan_path = os.path.join(os.path.dirname(placed_path), "2_floorplan.odb")
settings = os.environ

results = []


def check(name, passed, detail=""):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}{'  ' + detail if detail else ''}")


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


block = load(placed_path)
microns = block.getDbUnitsPerMicron()


def um(value):
    return value / microns


def area(master):
    return um(master.getWidth()) * um(master.getHeight())


core = block.getCoreArea()
core_width, core_height = um(core.dx()), um(core.dy())
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
macro_area = sum(area(inst.getMaster()) for inst in macros)

# Settings
check("setting: core frozen at 4203.36 x 1050.84 um",
      (float(settings["CORE_WIDTH_UM"]), float(settings["CORE_HEIGHT_UM"])) == (4203.36, 1050.84),
      f"{settings['CORE_WIDTH_UM']} x {settings['CORE_HEIGHT_UM']}")
check("setting: signal layers end at TopMetal1", settings["MAX_ROUTING_LAYER"] == "TopMetal1",
      f"{settings['MIN_ROUTING_LAYER']}..{settings['MAX_ROUTING_LAYER']}")
check("setting: supply pins on TopMetal2", settings["SUPPLY_LAYER"] == "TopMetal2", settings["SUPPLY_LAYER"])

# Outline and utilization at the floorplan
floorplan = load(floorplan_path)
floorplan_cells = sum(area(inst.getMaster()) for inst in floorplan.getInsts() if not inst.getMaster().isBlock())
utilization = (floorplan_cells + macro_area) / (core_width * core_height)
check("utilization at floorplan", abs(utilization - 0.48) <= 0.01, f"{100 * utilization:.1f}%")
check("outline 4:1", abs(core_width / core_height - 4.0) <= 0.04, f"core {core_width:.1f} x {core_height:.1f} um")
die = block.getDieArea()
check("die as frozen, 4223.52 x 1073.52 um", (die.dx(), die.dy()) == (round(4223.52 * microns), round(1073.52 * microns)),
      f"die {um(die.dx()):.2f} x {um(die.dy()):.2f} um")
check("core tall enough for strip, band and trunk", core_height >= float(settings["CORE_MIN_HEIGHT_UM"]),
      f"{core_height:.1f} um")

# Regions
west_end = float(settings["WEST_END_UM"])
slices = int(settings["SLICES"])
halo = float(settings["MACRO_HALO_UM"])
slice_width = (core_width - west_end) / slices
x0, y0, x1, y1 = um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax())


def slice_x0(index):
    return x0 + west_end + index * slice_width


rams = sorted((inst for inst in macros if inst.getMaster().getName() == settings["SRAM_CELL"]),
              key=lambda inst: inst.getBBox().xMin())
strip_top = max(um(inst.getBBox().yMax()) for inst in rams) if rams else y0
regions = {"west end": (x0, y0, x0 + west_end, y1)}
for index, inst in enumerate(rams):
    box = inst.getBBox()
    regions[f"band {index}"] = (slice_x0(index), strip_top + halo, slice_x0(index) + slice_width, y1)
    regions[f"channel {index}"] = (um(box.xMax()) + halo, y0, slice_x0(index) + slice_width, strip_top + halo)

row_boxes = []
for row in block.getRows():
    box = row.getBBox()
    row_boxes.append((um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())))


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


# Filler cells fill every row once routed, so they count as free space here.
cells = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_SPACER"]
limit = float(settings.get("REGION_DENSITY_LIMIT", "0.60"))
for name, region in regions.items():
    free = sum(overlap(region, row) for row in row_boxes)
    used = 0.0
    for inst in cells:
        box = inst.getBBox()
        used += overlap(region, (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())))
    density = used / free if free else 1.0
    check(f"density {name}", density <= limit, f"{100 * density:.1f}% of {free / 1e3:.0f}k um2")

held = [inst for inst in cells
        if any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in settings["WEST_END_CELLS"].split())
        and not inst.getMaster().getName().startswith("sg13g2_tie")
        and "_clock_buffer" not in inst.getName()]
outside = [inst.getName() for inst in held if um(inst.getBBox().xMax()) > x0 + west_end + 0.01]
if held:
    check("held cells in the west end", not outside, f"{len(outside)} of {len(held)} outside" if outside
          else f"{len(held)} cells")

# Macros
check("eight SRAMs", len(rams) == slices, f"{len(rams)}")
grid = 5
macro_faults = {name: [] for name in ("R90 family", "pins facing the channel", "flush with the south core edge",
                                      "one per slice", "inside the core and on grid", "fixed", "halo", "keep-out clear")}
for index, inst in enumerate(rams):
    box = inst.getBBox()
    pin = inst.findITerm("A_CLK").getBBox()
    centre = um(box.xMin() + box.xMax()) / 2
    keep_out = (um(box.xMin()) - halo + 0.01, um(box.yMin()) - halo + 0.01,
                um(box.xMax()) + halo - 0.01, um(box.yMax()) + halo - 0.01)
    intruders = [cell for cell in cells
                 if overlap(keep_out, (um(cell.getBBox().xMin()), um(cell.getBBox().yMin()),
                                       um(cell.getBBox().xMax()), um(cell.getBBox().yMax())))]
    faults = {
        "R90 family": inst.getOrient() not in ("R90", "R270", "MXR90", "MYR90"),
        "pins facing the channel": min(pin.xMin() - box.xMin(), pin.yMin() - box.yMin(),
                                       box.yMax() - pin.yMax()) <= box.xMax() - pin.xMax(),
        "flush with the south core edge": box.yMin() != core.yMin(),
        "one per slice": not slice_x0(index) <= centre <= slice_x0(index) + slice_width,
        "inside the core and on grid": not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
                                            and box.yMax() <= core.yMax()
                                            and box.xMin() % grid == 0 and box.yMin() % grid == 0),
        "fixed": inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"),
        "halo": inst.getHalo() is None,
        "keep-out clear": bool(intruders),
    }
    for name, failed in faults.items():
        if failed:
            macro_faults[name].append(f"{inst.getName()} ({inst.getOrient()})" if name == "R90 family"
                                      else inst.getName())
for name, failing in macro_faults.items():
    check(f"SRAMs: {name}", not failing, ", ".join(failing[:3]))
for first in range(len(macros)):
    for second in range(first + 1, len(macros)):
        a, b = macros[first].getBBox(), macros[second].getBBox()
        if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
            check(f"{macros[first].getName()} overlaps {macros[second].getName()}", False)

# Pins
die = block.getDieArea()


def pin_place(name):
    bterm = block.findBTerm(name)
    if bterm is None or not bterm.getBPins():
        return None
    box = bterm.getBPins()[0].getBBox()
    x, y = um(box.xMin() + box.xMax()) / 2, um(box.yMin() + box.yMax()) / 2
    sides = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
             "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(sides, key=sides.get), x, y, bterm.getBPins()[0].getBoxes()[0].getTechLayer().getName()


def ports(pattern):
    names = [bterm.getName() for bterm in block.getBTerms() if fnmatch.fnmatchcase(bterm.getName(), pattern)]
    return sorted(names, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])


thermo = ports("fe_thermo[[]*")
places = [pin_place(name) for name in thermo]
check("fe_thermo: 512 pins on the north edge", len(thermo) == 512 and all(p and p[0] == "north" for p in places))
xs = [p[1] for p in places if p]
check("fe_thermo: bit 0 westmost, in order", xs == sorted(xs) and len(set(xs)) == len(xs))
misplaced = [thermo[bit] for bit, p in enumerate(places)
             if p and not slice_x0(bit // 64) <= p[1] <= slice_x0(bit // 64) + slice_width]
check("fe_thermo: each pixel above its slice", not misplaced, ", ".join(misplaced[:3]))

north_west = ports("fe_dac_*") + ["fe_clk"]
check("fe_dac and fe_clk at the north west end",
      all((p := pin_place(name)) and p[0] == "north" and p[1] <= x0 + west_end for name in north_west))

south = ports("ser_*")
centre_x0 = slice_x0(slices // 2 - 1)
centre_x1 = slice_x0(slices // 2)
check("serializer pins on the south edge at the centre",
      all((p := pin_place(name)) and p[0] == "south" and centre_x0 <= p[1] <= centre_x1 for name in south))

west = ["clk_bp", "clk_loc", "pclk", "scan_clk", "core_rst_n", "presetn", "test_mode", "scan_en"]
west += ports("apb_*") + ports("scan_in*") + ports("scan_out*")
wrong = [name for name in west if not ((p := pin_place(name)) and p[0] == "west")]
check("clocks, resets, APB and scan on the west edge", not wrong, ", ".join(wrong[:3]))

unplaced = [bterm.getName() for bterm in block.getBTerms()
            if bterm.getSigType() not in ("POWER", "GROUND") and not bterm.getBPins()]
check("every port placed", not unplaced, ", ".join(unplaced[:3]))

# Routing layers
tech = block.getTech()
check("router's top signal layer is TopMetal1",
      tech.findRoutingLayer(block.getMaxRoutingLayer()).getName() == "TopMetal1"
      if block.getMaxRoutingLayer() > 0 else False)
signal_on_top = [bterm.getName() for bterm in block.getBTerms()
                 if bterm.getSigType() not in ("POWER", "GROUND") and pin_place(bterm.getName())
                 and pin_place(bterm.getName())[3] == "TopMetal2"]
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            if decoder.getLayer().getName() == "TopMetal2":
                signal_on_top.append(net.getName())
                break
        operation = decoder.next()
check("no signal on TopMetal2", not signal_on_top, ", ".join(signal_on_top[:3]))

supply_pins = {}
for net_name in ("VDD", "VSS"):
    bterm = block.findBTerm(net_name)
    layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()} if bterm else set()
    supply_pins[net_name] = layers
check("supply pins on TopMetal2 only", all(layers == {"TopMetal2"} for layers in supply_pins.values()),
      str(supply_pins))

# TopMetal2 spacing: lines wider than 5 um that run side by side for over 50 um stand 5 um apart (TM2.bR).
top_boxes = []
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.getTechLayer() and box.getTechLayer().getName() == "TopMetal2" and not box.isVia():
                top_boxes.append((um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())))
close = []
for i, a in enumerate(top_boxes):
    for b in top_boxes[i + 1:]:
        if min(a[2] - a[0], a[3] - a[1]) <= 5 and min(b[2] - b[0], b[3] - b[1]) <= 5:
            continue
        run_x = min(a[2], b[2]) - max(a[0], b[0])
        gap_y = max(a[1], b[1]) - min(a[3], b[3])
        run_y = min(a[3], b[3]) - max(a[1], b[1])
        gap_x = max(a[0], b[0]) - min(a[2], b[2])
        if (run_x > 50 and 0 <= gap_y < 5) or (run_y > 50 and 0 <= gap_x < 5):
            close.append((a, b))
check("TopMetal2 spacing", not close, f"{len(close)} pairs closer than 5 um")

# Scan
flops = [inst for inst in cells if inst.getMaster().isSequential()]
excluded = settings.get("SCAN_EXCLUDE", "").split()
spare_pattern = settings.get("SPARE_PATTERN", "spare_*")
plain = [inst.getName() for inst in flops
         if not inst.getMaster().getName().startswith("sg13g2_sdf") and inst.getMaster().getName().startswith("sg13g2_df")
         and not any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in excluded + [spare_pattern])]
check("every flop a scan flop", not plain, f"{len(plain)} plain, e.g. {', '.join(plain[:3])}" if plain else
      f"{len(flops)} flops")


def driver(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None) if net else None


buffer_cells = ("sg13g2_buf", "sg13g2_dlygate")
sources = {}


def through_buffers(net):
    if net is None:
        return None
    if net.getName() not in sources:
        source = driver(net)
        if source and source.getInst().getMaster().getName().startswith(buffer_cells):
            sources[net.getName()] = through_buffers(source.getInst().findITerm("A").getNet())
        else:
            sources[net.getName()] = net
    return sources[net.getName()]


clock_domains = {}


def clock_domain(net):
    """clk_core or apb for a clock net behind the clock multiplexer or the APB test bypass, through buffers and gates."""
    if net.getName() not in clock_domains:
        source = driver(net)
        cell = source.getInst() if source else None
        name = cell.getMaster().getName() if cell else ""
        if cell is None:
            found = None
        elif cell.getName().endswith("u_core_bypass.u_cell"):
            found = "clk_core"
        elif cell.getName().endswith("u_apb_bypass.u_cell"):
            found = "apb"
        elif name.startswith(("sg13g2_buf", "sg13g2_slgcp")):
            found = clock_domain(cell.findITerm("CLK" if name.startswith("sg13g2_slgcp") else "A").getNet())
        else:
            found = None
        clock_domains[net.getName()] = found
    return clock_domains[net.getName()]


def flop_domain(inst):
    return clock_domain(inst.findITerm("CLK").getNet())


# Repair buffers a long scan wire. On the eighth pass's layout scan_in[7] reached slice 7, at the
# east end, through five buffers.
SCAN_BUFFER_DEPTH = 12


def scan_successor(net, depth=0):
    """The next scan element on a net: a scan input, a lockup latch, an output gate, or one behind buffers."""
    for iterm in net.getITerms():
        pin, inst = iterm.getMTerm().getName(), iterm.getInst()
        name = inst.getMaster().getName()
        if (pin == "SCD" or (pin == "D" and name.startswith("sg13g2_dllrq"))
                or (pin == "A" and inst.getName().startswith("scan_out_gate"))):
            return inst
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and depth < SCAN_BUFFER_DEPTH and inst.getMaster().getName().startswith(buffer_cells):
            found = scan_successor(inst.findITerm("X").getNet(), depth + 1)
            if found:
                return found
    return None


scan_enable = block.findBTerm("scan_en").getNet()
sync_stage = re.compile(r"\.(captured|first_stage)(\\?\[\d+\\?\])?\$")
chains = []
for index in range(8):
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    chain, problems = [], []
    element = scan_successor(net) if net else None
    lockup_domain = None
    while element is not None and not element.getName().startswith("scan_out_gate"):
        if element.getMaster().getName().startswith("sg13g2_dllrq"):
            lockup_domain = clock_domain(element.findITerm("GATE_N").getNet())
        else:
            if chain and flop_domain(chain[-1]) != flop_domain(element) and lockup_domain != flop_domain(chain[-1]):
                problems.append(f"{chain[-1].getName()} to {element.getName()} without a lockup on its clock")
            if through_buffers(element.findITerm("SCE").getNet()) != scan_enable:
                problems.append(f"{element.getName()} SCE not on scan_en")
            chain.append(element)
            lockup_domain = None
            if len(chain) > len(flops):
                problems.append("loop")
                break
        element = scan_successor(element.findITerm("Q").getNet())
    if element is None:
        problems.append("no scan_out gate at the end")
    else:
        if through_buffers(block.findBTerm(f"scan_out[{index}]").getNet()) != element.findITerm("X").getNet():
            problems.append(f"gate does not drive scan_out[{index}]")
        if through_buffers(element.findITerm("B").getNet()) != scan_enable:
            problems.append("scan_out not gated by scan_en")
    chains.append((chain, problems))

if not any(chain for chain, _ in chains):
    print("NOTE  scan chains are not stitched yet")
else:
    for index, (chain, problems) in enumerate(chains):
        ends = chain[:1] + chain[-1:]
        if not chain:
            problems.append("empty")
        elif any(flop_domain(inst) != "clk_core" for inst in ends):
            problems.append("an end outside clk_core")
        elif sync_stage.search(chain[-1].getName()):
            problems.append(f"ends on synchronizer stage {chain[-1].getName()}")
        apb = sum(1 for inst in chain if flop_domain(inst) == "apb")
        check(f"scan chain {index}", not problems,
              "; ".join(problems[:3]) if problems else f"{len(chain)} flops, {apb} in the APB domain")
    lengths = [len(chain) for chain, _ in chains]
    check("scan chains balanced", max(lengths) - min(lengths) <= 0.01 * sum(lengths) / len(lengths),
          f"{min(lengths)} to {max(lengths)} flops")
    on_chain = {inst.getName() for chain, _ in chains for inst in chain}
    off_chain = [inst.getName() for inst in flops if inst.getMaster().getName().startswith("sg13g2_sdf")
                 and inst.getName() not in on_chain
                 and not any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in excluded)]
    check("every scan flop on a chain", not off_chain,
          f"{len(off_chain)} off, e.g. {', '.join(off_chain[:3])}" if off_chain else f"{len(on_chain)} flops")

# Supply pins of every cell and SRAM on a supply net. A cell that global_connect skipped (it skips
# dont_touch cells) has open supply pins in the netlist, which LVS then finds.
open_supply = [inst.getName() for inst in block.getInsts()
               if any(iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None for iterm in inst.getITerms())]
check("every supply pin connected", not open_supply,
      f"{len(open_supply)} cells, e.g. {', '.join(open_supply[:3])}" if open_supply else "")

# Spare cells
#
# About 1% of the synthesized cells (without buffers and ties), in the west end, every band and
# every channel, each input on a tie cell and none on a scan chain.
synthesized = sum(1 for inst in floorplan.getInsts() if not inst.getMaster().isBlock()
                  and not inst.getMaster().getName().startswith(("sg13g2_buf", "sg13g2_tie")))
spares = [inst for inst in cells if fnmatch.fnmatchcase(inst.getName(), spare_pattern)
          and not inst.getMaster().getName().startswith("sg13g2_tie")]
spare_flops = [inst for inst in spares if inst.getMaster().isSequential()]
check("spare cells about 1%", len(spares) >= 0.01 * synthesized,
      f"{len(spares)} spares ({len(spare_flops)} flip-flops) for {synthesized} synthesized cells")
untied = []
for inst in spares:
    for iterm in inst.getITerms():
        if not iterm.isInputSignal():
            continue
        source = driver(iterm.getNet())
        if source is None or not source.getInst().getMaster().getName().startswith("sg13g2_tie"):
            untied.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
unpowered = [inst.getName() for inst in cells if fnmatch.fnmatchcase(inst.getName(), spare_pattern)
             and any(iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None for iterm in inst.getITerms())]
check("spare supply pins connected", not unpowered,
      f"{len(unpowered)} cells, e.g. {', '.join(unpowered[:3])}" if unpowered else "")
check("spare inputs tied", bool(spares) and not untied,
      f"{len(untied)} untied, e.g. {', '.join(untied[:3])}" if untied else f"{len(spares)} cells")
chain_members = {inst.getName() for chain, _ in chains for inst in chain}
chained = [inst.getName() for inst in spares if inst.getName() in chain_members]
check("spares off the scan chains", not chained, f"{len(chained)} on a chain" if chained else "")
empty = []
for name, region in regions.items():
    inside = sum(1 for inst in spares
                 if overlap(region, (um(inst.getBBox().xMin()), um(inst.getBBox().yMin()),
                                     um(inst.getBBox().xMax()), um(inst.getBBox().yMax()))) > 0)
    if inside == 0:
        empty.append(name)
check("spares in the west end, every band and every channel", not empty,
      f"none in {', '.join(empty)}" if empty else f"{len(regions)} areas")

print(f"check_floorplan: {sum(results)} passed, {len(results) - sum(results)} failed")
sys.exit(0 if all(results) else 1)

"""Floorplan of trg: scan flops, outline, SRAM strips, pins and tracks."""
import fnmatch
import math
import os
import re

import odb
from openroad import Design, Tech

build = os.environ["BUILD"]
reports = os.environ["REPORT_DIR"]

tech = Tech()
for lef in (os.environ["TECH_LEF"], os.environ["SC_LEF"], os.environ["SRAM_LEF"]):
    tech.readLef(lef)
design = Design(tech)
design.evalTclString("source flow/common.tcl")
design.readVerilog(f"{build}/1_synth.v")
design.link(os.environ["DESIGN_TOP"])

block = design.getBlock()
db_tech = tech.getDB().getTech()
microns = block.getDbUnitsPerMicron()


def dbu(um):
    return int(round(um * microns))


def um(value):
    return value / microns


def snap(value, pitch):
    return int(math.floor(value / pitch)) * pitch


def master(name):
    found = tech.getDB().findMaster(name)
    assert found, f"no master {name}"
    return found


# Scan flops
#
# Every plain flop becomes its scan twin with SCE on scan_en and SCD on its own Q,
# so an unstitched flop holds in shift. The chains are stitched after placement.
scan_twin = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
excluded = os.environ.get("SCAN_EXCLUDE", "").split()
scan_enable = block.findBTerm("scan_en").getNet()
swapped = 0
kept = 0
for inst in list(block.getInsts()):
    old_name = inst.getMaster().getName()
    if old_name not in scan_twin:
        continue
    name = inst.getName()
    if any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded):
        kept += 1
        continue
    connections = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet()}
    odb.dbInst_destroy(inst)
    twin = odb.dbInst_create(block, master(scan_twin[old_name]), name)
    for pin, net in connections.items():
        twin.findITerm(pin).connect(net)
    twin.findITerm("SCE").connect(scan_enable)
    if "Q" in connections:
        twin.findITerm("SCD").connect(connections["Q"])
    swapped += 1
print(f"scan flops: {swapped} swapped, {kept} kept plain")

# Buffers from synthesis
#
# The kit cells that the RTL instantiates in its wrappers (clock buffers, gates and multiplexers)
# are kept, since remove_buffers would take the forwarded clocks' buffers too.
kept_cells = f"[get_cells {{{os.environ['KEEP_INSTANCES']}}}]"
design.evalTclString(f"set_dont_touch {kept_cells}")
design.evalTclString("remove_buffers")
design.evalTclString(f"unset_dont_touch {kept_cells}")

# Ties, one for each load, before the core is sized on the cell area
#
# Every flop of the kit has a reset pin, so each flop without a reset gets a tie of its own.
for cell, port in (("sg13g2_tielo", "L_LO"), ("sg13g2_tiehi", "L_HI")):
    design.evalTclString(f"repair_tie_fanout -separation 2 [lindex [get_lib_pins */{cell}/{port}] 0]")

# Core size
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
cell_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in cells)
macro_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in macros)

site = next(s for lib in tech.getDB().getLibs() for s in lib.getSites() if s.getName() == "CoreSite")
site_width = um(site.getWidth())
row_height = um(site.getHeight())

# The core was frozen at RTL freeze (48% of it filled by the frozen netlist), so it is not sized
# again from the cell area, which moves a little with every synthesis change.
core_width = float(os.environ["CORE_WIDTH_UM"])
core_height = float(os.environ["CORE_HEIGHT_UM"])
assert abs(core_width / site_width - round(core_width / site_width)) < 1e-6, "core width off the site grid"
assert abs(core_height / row_height - round(core_height / row_height)) < 1e-6, "core height off the row grid"
print(f"core {core_width:.2f} x {core_height:.2f} um, "
      f"utilization {100 * (cell_area + macro_area) / (core_width * core_height):.1f}% at the floorplan")

# Rows start on a multiple of the row height from the die origin, and tracks on one of the pitches.
margin_x = math.ceil(float(os.environ["CORE_MARGIN_UM"]) / site_width) * site_width
margin_y = math.ceil(float(os.environ["CORE_MARGIN_UM"]) / row_height) * row_height
die_width = core_width + 2 * margin_x
die_height = core_height + 2 * margin_y
design.evalTclString(
    f"initialize_floorplan -site {site.getName()} "
    f"-die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
    f"-core_area {{{margin_x:.3f} {margin_y:.3f} {margin_x + core_width:.3f} {margin_y + core_height:.3f}}}")

core = block.getCoreArea()
core_x0, core_y0 = um(core.xMin()), um(core.yMin())
core_x1, core_y1 = um(core.xMax()), um(core.yMax())

# Tracks on the cells' grid
for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
    design.evalTclString(f"make_tracks {layer} -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42")
design.evalTclString("make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28")
design.evalTclString("make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0")

min_layer = db_tech.findLayer(os.environ["MIN_ROUTING_LAYER"])
max_layer = db_tech.findLayer(os.environ["MAX_ROUTING_LAYER"])
block.setMinRoutingLayer(min_layer.getRoutingLevel())
block.setMaxRoutingLayer(max_layer.getRoutingLevel())

# Slices
west_end = float(os.environ["WEST_END_UM"])
slices = int(os.environ["SLICES"])
slice_width = (core_width - west_end) / slices
halo = float(os.environ["MACRO_HALO_UM"])


def slice_x0(index):
    return core_x0 + west_end + index * slice_width


# SRAM strips
#
# The bank number is the first index in the instance name (bank b serves row b).
def bank_of(inst):
    match = re.search(r"(\d+)", inst.getName())
    return int(match.group(1)) if match else None


rams = sorted((inst for inst in macros if inst.getMaster().getName() == os.environ["SRAM_CELL"]),
              key=lambda inst: (bank_of(inst) is None, bank_of(inst), inst.getName()))
assert len(rams) == slices, f"expected {slices} SRAMs, found {len(rams)}"
if sorted(bank_of(inst) for inst in rams) != list(range(slices)):
    print("warning: SRAM names give no bank numbers 0 to 7, placed in name order")


def pin_edge(inst):
    """Edge of the placed instance that its A_CLK pin lies on."""
    box = inst.getBBox()
    pin = inst.findITerm("A_CLK").getBBox()
    distances = {
        "west": pin.xMin() - box.xMin(), "east": box.xMax() - pin.xMax(),
        "south": pin.yMin() - box.yMin(), "north": box.yMax() - pin.yMax(),
    }
    return min(distances, key=distances.get)


for index, inst in enumerate(rams):
    x = snap(slice_x0(index) + halo, site_width)
    for orient in ("R90", "MYR90", "MXR90", "R270"):
        inst.setOrient(orient)
        inst.setLocation(dbu(x), dbu(core_y0))
        if pin_edge(inst) == "east":
            break
    assert pin_edge(inst) == "east", f"{inst.getName()}: no R90-family orientation faces its pins east"
    inst.setPlacementStatus("FIRM")
    odb.dbBox_create(inst, dbu(halo), dbu(halo), dbu(halo), dbu(halo))

strip = rams[0].getBBox()
strip_width = um(strip.getDX())
strip_top = um(strip.yMax())
band_bottom = strip_top + halo
channel_width = slice_width - strip_width - 2 * halo

# Rows under the strips and their halos
design.evalTclString(f"cut_rows -halo_width_x {halo} -halo_width_y {halo}")

# Pins
#
# North and south pins sit on Metal4, west pins on Metal3, each on a track.
north_layer = db_tech.findLayer("Metal4")
west_layer = db_tech.findLayer("Metal3")
placed_pins = set()


def place_pin(name, layer, side, position):
    bterm = block.findBTerm(name)
    assert bterm, f"no port {name}"
    width = layer.getWidth()
    depth = dbu(1.0)
    bpin = odb.dbBPin_create(bterm)
    if side in ("north", "south"):
        x = dbu(snap(position, 0.48))
        y0 = 0 if side == "south" else dbu(die_height) - depth
        odb.dbBox_create(bpin, layer, x - width // 2, y0, x + width // 2, y0 + depth)
    else:
        y = dbu(snap(position, 0.42))
        odb.dbBox_create(bpin, layer, 0, y - width // 2, depth, y + width // 2)
    bpin.setPlacementStatus("FIRM")
    placed_pins.add(name)


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


# Thermometer bits above their pixels, bit 0 westmost
thermo_pitch = slice_width / 64
for bit in range(512):
    row, offset = divmod(bit, 64)
    place_pin(f"fe_thermo[{bit}]", north_layer, "north", slice_x0(row) + (offset + 0.5) * thermo_pitch)

# DAC port and its clock at the north west end
dac_pins = ["fe_clk", "fe_dac_valid"] + bus("fe_dac_pixel", 6) + bus("fe_dac_code", 8)
dac_pitch = west_end / (len(dac_pins) + 1)
for index, name in enumerate(dac_pins):
    place_pin(name, north_layer, "north", core_x0 + (index + 1) * dac_pitch)

# Serializer at the south centre, inside the centre slice's channel
ser_pins = ["ser_clk", "ser_valid", "ser_ready"] + bus("ser_data", 56)
ser_pitch = 1.92
centre_channel_x0 = slice_x0(slices // 2 - 1) + halo + strip_width + halo
centre_channel_x1 = slice_x0(slices // 2)
span = ser_pitch * (len(ser_pins) - 1)
ser_x0 = min(max(core_x0 + core_width / 2 - span / 2, centre_channel_x0 + 5), centre_channel_x1 - 5 - span)
for index, name in enumerate(ser_pins):
    place_pin(name, north_layer, "south", ser_x0 + index * ser_pitch)

# West edge, north to south: clocks and resets at the trunk's height, then APB and scan
west_pins = ["clk_bp", "clk_loc", "scan_clk", "pclk", "core_rst_n", "presetn", "test_mode", "scan_en"]
west_pins += ["apb_psel", "apb_penable", "apb_pwrite"] + bus("apb_paddr", 14) + bus("apb_pwdata", 32)
west_pins += bus("apb_prdata", 32) + ["apb_pready", "apb_pslverr"] + bus("scan_in", 8) + bus("scan_out", 8)
west_pitch = 4.2
west_top = min(band_bottom + 10 * west_pitch, core_y1 - 5)
for index, name in enumerate(west_pins):
    place_pin(name, west_layer, "west", west_top - index * west_pitch)

# West end
#
# Cells named in WEST_END_CELLS are held in a region at the east side of the west end,
# WEST_END_REGION_UM wide. The placers keep every other cell out of a region, so it must leave
# the strip along the west edge free for the port buffers, and the ties and repair buffers that
# placement adds next to held cells must be able to step out of it.
held = [inst for inst in block.getInsts()
        if any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in os.environ["WEST_END_CELLS"].split())
        and not inst.getMaster().getName().startswith("sg13g2_tie")]
if held:
    region_x0 = core_x0 + west_end - float(os.environ["WEST_END_REGION_UM"])
    west_region = odb.dbRegion_create(block, "west_end")
    odb.dbBox_create(west_region, dbu(region_x0), dbu(core_y0), dbu(core_x0 + west_end), dbu(core_y1))
    west_group = odb.dbGroup_create(west_region, "west_end")
    for inst in held:
        west_group.addInst(inst)
print(f"west end: {len(held)} cells held")

# Clock multiplexer
#
# Its cells stand in one row at the west edge beside the clock pins. The placer would otherwise
# leave the root of a net with thousands of sinks wherever it likes.
row_y = core_y0 + snap(west_top - core_y0, row_height)
x = core_x0 + 2 * site_width
clock_cells = [inst for inst in block.getInsts()
               if fnmatch.fnmatchcase(inst.getName(), os.environ["CLOCK_ROOT_CELLS"])]
mux_row = next(row for row in block.getRows() if row.getBBox().yMin() == dbu(row_y))
for inst in sorted(clock_cells, key=lambda inst: inst.getName()):
    inst.setOrient(mux_row.getOrient())
    inst.setLocation(dbu(x), dbu(row_y))
    inst.setPlacementStatus("FIRM")
    x += um(inst.getMaster().getWidth()) + 2 * site_width
print(f"clock multiplexer: {len(clock_cells)} cells at the west edge")

# Forwarded clocks
#
# The buffers that drive fe_clk and ser_clk stand in the core row next to their pins.
for port in ("fe_clk", "ser_clk"):
    buffer = block.findBTerm(port).getNet().getFirstOutput().getInst()
    pin = block.findBTerm(port).getBPins()[0].getBBox()
    x = snap(um(pin.xMin()) - core_x0, site_width) + core_x0
    y = core_y1 - row_height if um(pin.yMin()) > core_y1 else core_y0
    row = next(row for row in block.getRows() if row.getBBox().yMin() == dbu(y)
               and row.getBBox().xMin() <= dbu(x) < row.getBBox().xMax())
    buffer.setOrient(row.getOrient())
    buffer.setLocation(dbu(x), dbu(y))
    buffer.setPlacementStatus("FIRM")

unplaced = [bterm.getName() for bterm in block.getBTerms() if bterm.getName() not in placed_pins
            and bterm.getSigType() not in ("POWER", "GROUND")]
assert not unplaced, f"ports without a place: {unplaced}"

design.evalTclString(f"write_db {build}/2_floorplan.odb")

# Figures
cell_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
                for inst in block.getInsts() if not inst.getMaster().isBlock())
with open(f"{reports}/floorplan.txt", "w") as report:
    lines = [
        f"die                {die_width:.2f} x {die_height:.2f} um",
        f"core               {core_width:.2f} x {core_height:.2f} um ({core_width * core_height / 1e6:.3f} mm2)",
        f"cell area          {cell_area / 1e6:.3f} mm2 in {len(cells)} cells",
        f"macro area         {macro_area / 1e6:.3f} mm2 in {len(macros)} macros",
        f"utilization        {100 * (cell_area + macro_area) / (core_width * core_height):.1f}%",
        f"west end           {west_end:.1f} um",
        f"slice              {slice_width:.2f} um",
        f"strip              {strip_width:.2f} x {um(strip.getDY()):.2f} um, {rams[0].getOrient()}",
        f"band               {core_y1 - band_bottom:.2f} um tall",
        f"channel            {channel_width:.2f} um wide",
        f"scan flops         {swapped}",
    ]
    report.write("\n".join(lines) + "\n")
print(open(f"{reports}/floorplan.txt").read())

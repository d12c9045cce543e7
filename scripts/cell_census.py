"""Cells of a trg database by kind and by floorplan region."""
import re
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[-1])
block = database.getChip().getBlock()
microns = block.getDbUnitsPerMicron()


def um(value):
    return value / microns


# Regions from the strips
#
# Each slice starts one halo west of its strip, so the west end is what lies west of the first
# slice. Bands lie above the strips' halo, channels east of each strip below it.
core = block.getCoreArea()
x0, y0, x1, y1 = um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax())
strips = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                key=lambda inst: inst.getBBox().xMin())
if not strips or strips[0].getHalo() is None:
    sys.exit("FAIL no SRAM strips with a halo in the database")
halo = um(strips[0].getHalo().xMin())
band_bottom = max(um(inst.getBBox().yMax()) for inst in strips) + halo
slice_x0 = [um(inst.getBBox().xMin()) - halo for inst in strips]
slice_width = (x1 - slice_x0[0]) / len(strips)


def region_of(x, y):
    if x < slice_x0[0]:
        return "west end", None
    index = min(len(strips) - 1, int((x - slice_x0[0]) / slice_width))
    if y >= band_bottom:
        return "band", index
    if x >= um(strips[index].getBBox().xMax()) + halo:
        return "channel", index
    return "strip", index


# Kinds
KINDS = [
    "logic", "flip-flops", "scan lockup latches", "clock gates", "clock tree buffers",
    "clock multiplexer and forwarding", "port buffers", "repair buffers", "hold buffers", "ties", "antenna diodes",
    "fillers", "macros",
]


def drives_clock(inst):
    return any(iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK"
               for iterm in inst.getITerms())


def kind_of(inst):
    master = inst.getMaster()
    cell = master.getName()
    name = inst.getName()
    leaf = name.split(".")[-1]
    if master.isBlock():
        return "macros"
    if master.getType() == "CORE_SPACER":
        return "fillers"
    if master.getType() == "CORE_ANTENNACELL":
        return "antenna diodes"
    if cell.startswith("sg13g2_tie"):
        return "ties"
    if "lgcp" in cell:
        return "clock gates"
    if re.match(r"sg13g2_s?df", cell):
        return "flip-flops"
    if cell.startswith("sg13g2_dl") and not cell.startswith("sg13g2_dlygate"):
        return "scan lockup latches"
    if leaf.startswith("clock_") or "_clock_buffer" in leaf:
        return "clock tree buffers"
    if drives_clock(inst):
        return "clock multiplexer and forwarding"
    if leaf.startswith("hold"):
        return "hold buffers"
    if re.match(r"(input|output|scan_in_buffer|scan_out_buffer)", leaf):
        return "port buffers"
    if cell.startswith("sg13g2_buf") and not leaf.startswith("_"):
        return "repair buffers"
    return "logic"


# Census
COLUMNS = ["west end", "band", "channel", "strip"]
count = {kind: dict.fromkeys(COLUMNS, 0) for kind in KINDS}
area = dict.fromkeys(KINDS, 0.0)
per_region = {(column, index): [0, 0.0] for column in ("band", "channel") for index in range(len(strips))}
per_region[("west end", None)] = [0, 0.0]
for inst in block.getInsts():
    kind = kind_of(inst)
    box = inst.getBBox()
    column, index = region_of(um(box.xMin() + box.xMax()) / 2, um(box.yMin() + box.yMax()) / 2)
    if kind == "macros":
        column = "strip"
    count[kind][column] += 1
    cell_area = um(box.getDX()) * um(box.getDY())
    area[kind] += cell_area
    if kind not in ("fillers", "macros") and (column, index) in per_region:
        per_region[(column, index)][0] += 1
        per_region[(column, index)][1] += cell_area

print(f"{'kind':34s} {'cells':>8s} {'mm2':>7s} {'west end':>9s} {'bands':>8s} {'channels':>9s} {'strips':>7s}")
for kind in KINDS:
    row = count[kind]
    print(f"{kind:34s} {sum(row.values()):8d} {area[kind] / 1e6:7.3f} {row['west end']:9d} {row['band']:8d} "
          f"{row['channel']:9d} {row['strip']:7d}")
placed = [kind for kind in KINDS if kind not in ("fillers", "macros")]
print(f"{'placed cells (no fillers, macros)':34s} {sum(sum(count[kind].values()) for kind in placed):8d} "
      f"{sum(area[kind] for kind in placed) / 1e6:7.3f} "
      + " ".join(f"{sum(count[kind][column] for kind in placed):{width}d}"
                 for column, width in zip(COLUMNS, (9, 8, 9, 7))))

# Each region's cells, and their area over the region's own
band_height = y1 - band_bottom
west_cells, west_area = per_region[("west end", None)]
print()
print(f"west end: {west_cells} cells, {100 * west_area / ((slice_x0[0] - x0) * (y1 - y0)):.1f}% of its area")
print(f"{'slice':6s} {'band cells':>10s} {'band %':>7s} {'channel cells':>14s} {'channel %':>10s}")
for index in range(len(strips)):
    band_cells, band_area = per_region[("band", index)]
    channel_cells, channel_area = per_region[("channel", index)]
    channel_width = slice_x0[index] + slice_width - um(strips[index].getBBox().xMax()) - halo
    print(f"{index:<6d} {band_cells:10d} {100 * band_area / (slice_width * band_height):7.1f} "
          f"{channel_cells:14d} {100 * channel_area / (channel_width * (band_bottom - y0)):10.1f}")
print(f"west end {slice_x0[0] - x0:.0f} um, slice {slice_width:.1f} um, band {band_height:.1f} um tall, "
      f"halo {halo:.0f} um")

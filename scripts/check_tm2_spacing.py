# TopMetal2 spacing beside wide lines (the kit's TM2.bR), measured on a GDS
import argparse
import sys

import klayout.db as db

TOPMETAL2 = 134
PURPOSES = {"drawing": 0, "pin": 2}
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0

parser = argparse.ArgumentParser(description="TopMetal2 spacing beside lines wider than 5 um")
parser.add_argument("gds")
parser.add_argument("--top", help="cell to check, by default the only top cell")
args = parser.parse_args()


def fail(message):
    print(f"FAIL TopMetal2 spacing: {message}")
    sys.exit(1)


layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"cannot read {args.gds}: {error}")

if args.top:
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells in {args.gds}, name one with --top")
    top = tops[0]

# Drawing and pin shapes of the whole hierarchy, merged
metal = db.Region()
for purpose, datatype in PURPOSES.items():
    index = layout.find_layer(TOPMETAL2, datatype)
    if index is None and purpose == "drawing":
        fail(f"no TopMetal2 layer ({TOPMETAL2}/{datatype}) in {args.gds}")
    if index is not None:
        metal += db.Region(top.begin_shapes_rec(index))
metal.merge()
if metal.is_empty():
    fail(f"TopMetal2 is empty in {top.name}")

# The parts of each merged polygon that are wider than 5 um survive the opening. Every edge of
# TopMetal2 is then measured against those parts, so two straps that merge into a ring are still
# two lines across the slot between them. The check must run unshielded, because each wide part
# lies on its own metal edges and a shielded check then finds nothing at all.
dbu = layout.dbu
half = round(WIDE_UM / 2 / dbu)
wide = metal.sized(-half).sized(half)
pairs = metal.separation_check(wide, round(SPACE_UM / dbu), False, db.Metrics.Projection, None,
                               round(RUN_UM / dbu) + 1, None, False)


def run_length(pair):
    first, second = pair.first, pair.second
    direction = first.d()
    length = first.length()
    ends = sorted([(second.p1 - first.p1).sprod(direction) / length,
                   (second.p2 - first.p1).sprod(direction) / length])
    return min(ends[1], length) - max(ends[0], 0)


# One violation per gap, since each gap is seen from both of its sides
violations = []
markers = pairs.polygons().merged()
for marker in markers.each():
    inside = [pair for pair in pairs.each() if marker.inside(pair.bbox().center())]
    space = min(pair.distance() for pair in inside) * dbu
    run = max(run_length(pair) for pair in inside) * dbu
    box = marker.bbox().to_dtype(dbu)
    violations.append((box.left, box.bottom, box.right, box.top, space, run))

for left, bottom, right, top_edge, space, run in sorted(violations):
    print(f"TM2.bR at ({left:.3f}, {bottom:.3f}) to ({right:.3f}, {top_edge:.3f}): "
          f"space {space:.3f} um over {run:.3f} um")

polygons = metal.count()
wide_polygons = metal.interacting(wide).count()
summary = f"{len(violations)} violations, {polygons} polygons, {wide_polygons} with parts wider than {WIDE_UM:g} um"
if violations:
    fail(summary)
print(f"PASS TopMetal2 spacing: {summary}")

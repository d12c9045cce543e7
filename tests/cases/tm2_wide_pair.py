"""TopMetal2 lines 6 um wide, some closer than 5 um over more than 50 um."""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_wide_pair")
drawing = layout.layer(134, 0)
pin = layout.layer(134, 2)


def line(shapes, left, bottom, right, top_edge):
    shapes.insert(db.DBox(left, bottom, right, top_edge))


# Two lines 3 um apart over 80 um, which break the rule
line(top.shapes(drawing), 0, 0, 80, 6)
line(top.shapes(drawing), 0, 9, 80, 15)

# The same pair 6 um apart
line(top.shapes(drawing), 0, 100, 80, 106)
line(top.shapes(drawing), 0, 112, 80, 118)

# A ring of two lines 3 um apart, joined at both ends, with the second line on the pin purpose
line(top.shapes(drawing), 200, 0, 206, 80)
line(top.shapes(pin), 209, 0, 215, 80)
line(top.shapes(drawing), 200, 0, 215, 6)
line(top.shapes(drawing), 200, 74, 215, 80)

# Lines 3 um apart that run side by side for only 40 um
line(top.shapes(drawing), 300, 0, 340, 6)
line(top.shapes(drawing), 300, 9, 340, 15)

# Straps 4 um wide and 3 um apart
line(top.shapes(drawing), 0, 200, 80, 204)
line(top.shapes(drawing), 0, 207, 80, 211)

layout.write(sys.argv[1])

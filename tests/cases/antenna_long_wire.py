"""Bad input of the strict antenna check: one SRAM with a 400 um Metal2 wire on an address pin.

Writes a GDS whose top cell, antenna_long_wire, holds the kit's RM_IHPSG13_2P_256x32_c2_bm_bist
(read from the kit at run time) and a Metal2 wire 0.26 um wide and 400 um long from its A_ADDR[1]
pin (x 368.015 to 368.275 um at the south edge) downwards, with no diode and no driver. The pin's
gate area is 0.20085 um2 (the SRAM's LEF), so the wire alone gives a Metal2 ratio of about 518
against the limit of 200, and the check must report the net under Ant.b_Metal2.

    $PYTHON_EXE tests/cases/antenna_long_wire.py SRAM_GDS OUT_GDS
"""

import sys

import klayout.db as db

sram_gds, out_gds = sys.argv[1:3]
layout = db.Layout()
layout.read(sram_gds)
sram = layout.cell("RM_IHPSG13_2P_256x32_c2_bm_bist")
if sram is None:
    sys.exit("antenna_long_wire: no SRAM cell in " + sram_gds)
top = layout.create_cell("antenna_long_wire")
top.insert(db.CellInstArray(sram.cell_index(), db.Trans()))
metal2 = layout.layer(10, 0)
top.shapes(metal2).insert(db.DBox(368.015, -400.0, 368.275, 0.26))
layout.write(out_gds)
print(f"antenna_long_wire: wrote {out_gds}")

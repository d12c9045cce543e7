"""Placed database with one spare input taken off its tie cell and put on a signal net."""
import os
import shutil
import sys

import odb

placed, folder = sys.argv[1], sys.argv[2]
os.makedirs(folder, exist_ok=True)
shutil.copy(os.path.join(os.path.dirname(placed), "2_floorplan.odb"), folder)

database = odb.dbDatabase.create()
odb.read_db(database, placed)
block = database.getChip().getBlock()
spare = next(inst for inst in block.getInsts() if inst.getName().startswith("spare_band0_")
             and inst.getMaster().getName() == "sg13g2_nand2_1")
spare.setDoNotTouch(False)
signal = block.findNet("core_rst_n")
iterm = spare.findITerm("A")
# The tie nets are dont_touch too, and odb refuses to disconnect a pin from one (ODB-0372).
iterm.getNet().setDoNotTouch(False)
iterm.disconnect()
iterm.connect(signal)
odb.write_db(database, os.path.join(folder, "4_place.odb"))

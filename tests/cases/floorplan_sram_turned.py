"""Placed database with SRAM 0 turned back to R0 and lifted off the south core edge."""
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
ram = min((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getBBox().xMin())
x, y = ram.getLocation()
ram.setPlacementStatus("PLACED")
ram.setOrient("R0")
ram.setLocation(x, y + 50 * block.getDbUnitsPerMicron())
odb.write_db(database, os.path.join(folder, "4_place.odb"))

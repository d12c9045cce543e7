"""Final database with the pins of fe_thermo[200] and fe_thermo[201] swapped."""
import os
import sys

import odb

final, folder = sys.argv[-2], sys.argv[-1]
os.makedirs(folder, exist_ok=True)

database = odb.dbDatabase.create()
odb.read_db(database, final)
block = database.getChip().getBlock()

first, second = block.findBTerm("fe_thermo[200]"), block.findBTerm("fe_thermo[201]")
shapes = {}
for bterm in (first, second):
    bpin = bterm.getBPins()[0]
    shapes[bterm.getName()] = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                               for box in bpin.getBoxes()]
    odb.dbBPin_destroy(bpin)
for bterm, other in ((first, second), (second, first)):
    bpin = odb.dbBPin_create(bterm)
    for layer, x0, y0, x1, y1 in shapes[other.getName()]:
        odb.dbBox_create(bpin, layer, x0, y0, x1, y1)
    bpin.setPlacementStatus("FIRM")
odb.write_db(database, os.path.join(folder, "8_final.odb"))

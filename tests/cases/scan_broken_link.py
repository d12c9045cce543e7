"""Stitched database with one link of chain 3 cut halfway and its scan input tied low."""
import os
import sys

import odb

stitched, chains, folder = sys.argv[1], sys.argv[2], sys.argv[3]
os.makedirs(folder, exist_ok=True)

database = odb.dbDatabase.create()
odb.read_db(database, stitched)
block = database.getChip().getBlock()

flops = [line.split()[-1] for line in open(chains) if line.startswith("3 ") and line.split()[2] == "flop"]
flop = block.findInst(flops[len(flops) // 2])
tie = odb.dbInst_create(block, database.findMaster("sg13g2_tielo"), "scan_broken_link_tie")
tie.setLocation(*flop.getLocation())
tie.setPlacementStatus("PLACED")
low = odb.dbNet_create(block, "scan_broken_link")
tie.findITerm("L_LO").connect(low)
flop.findITerm("SCD").disconnect()
flop.findITerm("SCD").connect(low)
print(f"cut before {flop.getName()}, flop {len(flops) // 2} of chain 3")
odb.write_db(database, os.path.join(folder, "4_scan.odb"))

# Placed databases that scripts/scan_stitch.py must refuse
#   openroad -python -exit tests/cases/scan_bad_inputs.py PLACED_ODB OUTPUT_DIR
# no_scan_en.odb: the scan_en port is cut from its net
# plain_flop.odb: one scan flop is swapped back to DFFHQNx1, which has no SI or SE
import os
import sys

import odb


def load():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    return database, database.getChip().getBlock()


database, block = load()
block.findBTerm("scan_en").disconnect()
odb.write_db(database, os.path.join(sys.argv[2], "no_scan_en.odb"))

database, block = load()
flop = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
name = flop.getName()
nets = {term.getMTerm().getName(): term.getNet() for term in flop.getITerms() if term.getNet() is not None}
location = flop.getLocation()
odb.dbInst_destroy(flop)
plain = odb.dbInst_create(block, database.findMaster("DFFHQNx1_ASAP7_75t_L"), name)
plain.setLocation(*location)
plain.setPlacementStatus("PLACED")
for pin in ("D", "CLK", "QN"):
    plain.findITerm(pin).connect(nets[pin])
odb.write_db(database, os.path.join(sys.argv[2], "plain_flop.odb"))
print(f"{name} is now DFFHQNx1")

# Placed database with every plain flop swapped to the SDFH of the same size and threshold voltage
#   openroad -python -exit tests/cases/scan_swap_placed.py PLACED_ODB SWAPPED_ODB
# The top's placed database predates its scan stage, and repair resized some of its flops, which
# scripts/scan_swap.py does not take. SI reads the flop's own QN, as after scripts/scan_swap.py.
import re
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scan_enable = block.findBTerm("scan_en").getNet()

swapped = 0
for inst in list(block.getInsts()):
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", inst.getMaster().getName())
    if not match:
        continue
    scan_master = database.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    name = inst.getName()
    nets = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms()
            if term.getNet() is not None}
    location = inst.getLocation()
    orient = inst.getOrient()
    odb.dbInst_destroy(inst)

    scan = odb.dbInst_create(block, scan_master, name)
    scan.setOrient(orient)
    scan.setLocation(*location)
    scan.setPlacementStatus("PLACED")
    for pin in ("D", "CLK", "QN", "VDD", "VSS"):
        if pin in nets:
            scan.findITerm(pin).connect(nets[pin])
    scan.findITerm("SE").connect(scan_enable)
    scan.findITerm("SI").connect(nets["QN"])
    swapped += 1

print(f"swapped {swapped} flops")
odb.write_db(database, sys.argv[2])

# Swap plain flops for SDFHx1 of the same threshold voltage, ahead of stitching
import os
import re

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["STAGE_INPUT"])
block = design.getBlock()
db = design.getDb()

scan_enable = block.findBTerm("scan_en").getNet()
if scan_enable is None:
    raise SystemExit("scan_en drives nothing")

swapped = 0
for inst in list(block.getInsts()):
    match = re.match(r"DFFHQNx1_ASAP7_75t_(\w+)$", inst.getMaster().getName())
    if not match:
        continue
    scan_master = db.findMaster("SDFHx1_ASAP7_75t_" + match.group(1))
    name = inst.getName()
    nets = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms()
            if term.getNet() is not None}
    location = inst.getLocation()
    status = inst.getPlacementStatus()
    odb.dbInst_destroy(inst)

    scan = odb.dbInst_create(block, scan_master, name)
    scan.setLocation(*location)
    scan.setPlacementStatus(status)
    for pin in ("D", "CLK", "QN", "VDD", "VSS"):
        if pin in nets:
            scan.findITerm(pin).connect(nets[pin])
    scan.findITerm("SE").connect(scan_enable)

    # Until the chains are stitched, SI reads the flop's own QN, so that shift paths
    # already exist for hold repair and the count of cells does not change.
    if "QN" not in nets:
        raise SystemExit(f"{name} has no QN net")
    scan.findITerm("SI").connect(nets["QN"])
    swapped += 1

left = [inst.getName() for inst in block.getInsts()
        if re.match(r"DFF", inst.getMaster().getName())]
if left:
    raise SystemExit(f"{len(left)} flops without a scan twin, first {left[0]}")
print(f"swapped {swapped} flops to SDFHx1")

design.writeDb(os.environ["STAGE_OUTPUT"])

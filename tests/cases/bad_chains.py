# Stitched partition with broken chains
#   openroad -python -exit tests/cases/bad_chains.py STITCHED_ODB BAD_ODB
# Chain 3 hangs on the end of chain 2, so three chains reach their scan_out. The five flops of
# chain 0 after its eleventh leave it as a loop of their own, and one of them goes back to
# DFFHQNx1, a plain flop off the reset path. The reset path's flop becomes SDFHx1 again and joins
# chain 1 after its tenth flop.
import re
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()


def scan_loads(net):
    return [iterm.getInst() for iterm in net.getITerms() if iterm.getMTerm().getName() == "SI"]


def chain(bit):
    net = block.findBTerm(f"scan_in[{bit}]").getNet()
    if not scan_loads(net):
        port_buffer = next(iterm.getInst() for iterm in net.getITerms() if iterm.isInputSignal())
        net = port_buffer.findITerm("Y").getNet()
    flops = []
    while scan_loads(net):
        flops.append(scan_loads(net)[0])
        net = flops[-1].findITerm("QN").getNet()
    return flops


def hang(flop, net):
    term = flop.findITerm("SI")
    term.disconnect()
    term.connect(net)


chains = [chain(bit) for bit in range(4)]
assert all(len(flops) > 20 for flops in chains), [len(flops) for flops in chains]

# chain 3 after chain 2
hang(chains[3][0], chains[2][-1].findITerm("QN").getNet())

# loop of five out of chain 0
hang(chains[0][16], chains[0][10].findITerm("QN").getNet())
hang(chains[0][11], chains[0][15].findITerm("QN").getNet())

# plain flop in that loop
flop = chains[0][13]
name = flop.getName()
vt = re.match(r"SDFHx1_ASAP7_75t_(\w+)$", flop.getMaster().getName()).group(1)
nets = {term.getMTerm().getName(): term.getNet() for term in flop.getITerms() if term.getNet() is not None}
location = flop.getLocation()
odb.dbInst_destroy(flop)
plain = odb.dbInst_create(block, database.findMaster(f"DFFHQNx1_ASAP7_75t_{vt}"), name)
plain.setLocation(*location)
plain.setPlacementStatus("PLACED")
for pin in ("D", "CLK", "QN", "VDD", "VSS"):
    if pin in nets:
        plain.findITerm(pin).connect(nets[pin])

# reset flop into chain 1
reset = next(inst for inst in block.getInsts()
             if inst.getMaster().getName().startswith("DFFHQN") and inst.getName() != name)
name = reset.getName()
vt = re.match(r"DFFHQNx1_ASAP7_75t_(\w+)$", reset.getMaster().getName()).group(1)
nets = {term.getMTerm().getName(): term.getNet() for term in reset.getITerms() if term.getNet() is not None}
location = reset.getLocation()
odb.dbInst_destroy(reset)
scan = odb.dbInst_create(block, database.findMaster(f"SDFHx1_ASAP7_75t_{vt}"), name)
scan.setLocation(*location)
scan.setPlacementStatus("PLACED")
for pin, net in nets.items():
    scan.findITerm(pin).connect(net)
scan.findITerm("SE").connect(chains[1][10].findITerm("SE").getNet())
scan.findITerm("SI").connect(chains[1][9].findITerm("QN").getNet())
hang(chains[1][10], nets["QN"])

odb.write_db(database, sys.argv[2])
print(f"wrote {sys.argv[2]}")

# Top floorplans with the PHY, the partitions and a scan port out of place
#   openroad -python -exit tests/cases/bad_top_floorplan.py FLOORPLAN_ODB OUTPUT_DIR
# turned.odb: the PHY mirrored to MY in place, a buffer 4 um north of it, u_channel_7 5 um east
#   and scan_in[0] on the north edge
# moved.odb: the PHY 20 um east, so the rows and taps east of it fall in its keep-out, and the
#   partitions 20 um south with u_channel_0 a further 1 um
import os
import sys

import odb


def load():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    return database, block, block.getDbUnitsPerMicron()


def move(inst, dx, dy):
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    x, y = inst.getLocation()
    inst.setLocation(x + dx, y + dy)
    inst.setPlacementStatus(status)


database, block, dbu = load()
phy = block.findInst("u_phy")
box = phy.getBBox()
x_min, y_min = box.xMin(), box.yMin()
phy.setPlacementStatus("PLACED")
phy.setOrient("MY")
moved_box = phy.getBBox()
move(phy, x_min - moved_box.xMin(), y_min - moved_box.yMin())
phy.setPlacementStatus("FIRM")

buffer = odb.dbInst_create(block, database.findMaster("BUFx2_ASAP7_75t_R"), "keep_out_buffer")
buffer.setLocation((box.xMin() + box.xMax()) // 2, box.yMax() + 4 * dbu)
buffer.setPlacementStatus("PLACED")

move(block.findInst("u_channel_7"), 5 * dbu, 0)

die = block.getDieArea()
port = block.findBTerm("scan_in[0]")
shape = port.getBPins()[0].getBoxes()[0]
layer = shape.getTechLayer()
odb.dbBPin_destroy(port.getBPins()[0])
pin = odb.dbBPin_create(port)
middle = (die.xMin() + die.xMax()) // 2
odb.dbBox_create(pin, layer, middle, die.yMax() - layer.getWidth(), middle + 200, die.yMax())
pin.setPlacementStatus("FIRM")
odb.write_db(database, os.path.join(sys.argv[2], "turned.odb"))

database, block, dbu = load()
move(block.findInst("u_phy"), 20 * dbu, 0)
for inst in block.getInsts():
    if inst.getMaster().getName() == "crayfish_channel":
        move(inst, 0, -20 * dbu - (dbu if inst.getName() == "u_channel_0" else 0))
odb.write_db(database, os.path.join(sys.argv[2], "moved.odb"))
print(f"wrote turned.odb and moved.odb in {sys.argv[2]}")

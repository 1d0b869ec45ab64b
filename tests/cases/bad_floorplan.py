# Placed partition with one staging SRAM unmirrored and clk moved to the south edge
#   openroad -python -exit tests/cases/bad_floorplan.py PLACED_ODB BAD_ODB
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

# R0 leaves the SRAM's pins facing the west core edge
sram = block.findInst("u_staging/u_bank0/u_macro")
box = sram.getBBox()
sram.setPlacementStatus("PLACED")
x_min, y_min = box.xMin(), box.yMin()
sram.setOrient("R0")
moved_box = sram.getBBox()
origin = sram.getLocation()
sram.setLocation(origin[0] + x_min - moved_box.xMin(), origin[1] + y_min - moved_box.yMin())
sram.setPlacementStatus("FIRM")

# the clock pin keeps its x and drops to the south edge
die = block.getDieArea()
pin = block.findBTerm("clk").getBPins()[0]
shape = pin.getBoxes()[0]
layer = shape.getTechLayer()
x_min, x_max, height = shape.xMin(), shape.xMax(), shape.yMax() - shape.yMin()
odb.dbBPin_destroy(pin)
moved = odb.dbBPin_create(block.findBTerm("clk"))
odb.dbBox_create(moved, layer, x_min, die.yMin(), x_max, die.yMin() + height)
moved.setPlacementStatus("FIRM")

odb.write_db(database, sys.argv[2])
print(f"wrote {sys.argv[2]}")

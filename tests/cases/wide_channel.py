# Placed top with u_channel_5 moved 4 um east, which widens its west channel past 12 um
#   openroad -python -exit tests/cases/wide_channel.py PLACED_ODB BAD_ODB
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

partition = block.findInst("u_channel_5")
status = partition.getPlacementStatus()
partition.setPlacementStatus("PLACED")
x, y = partition.getLocation()
partition.setLocation(x + 4 * block.getDbUnitsPerMicron(), y)
partition.setPlacementStatus(status)
odb.write_db(database, sys.argv[2])

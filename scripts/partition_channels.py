# Channels between neighbouring partitions in the top database, against the specification's 12 um
import os
import sys

from openroad import Design, Tech

CHANNEL_LIMIT_UM = 12.0
PARTITION_COPIES = 8

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


if len(sys.argv) < 2:
    fail("usage: partition_channels.py TOP.odb")
    sys.exit(1)

if not os.path.isfile(sys.argv[1]):
    fail(f"{sys.argv[1]} missing")
    sys.exit(1)

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
if block is None:
    fail(f"{sys.argv[1]} holds no block")
    sys.exit(1)
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "crayfish_channel"),
                    key=lambda inst: inst.getBBox().xMin())
if len(partitions) != PARTITION_COPIES:
    fail(f"{len(partitions)} partitions placed, {PARTITION_COPIES} expected")
unplaced = [inst.getName() for inst in partitions if not inst.isPlaced()]
if unplaced:
    fail(f"unplaced partitions: {' '.join(unplaced)}")

# Neighbours are taken west to east and must overlap in y, as one row.
widest = None
for west, east in zip(partitions, partitions[1:]):
    west_box, east_box = west.getBBox(), east.getBBox()
    overlap = min(west_box.yMax(), east_box.yMax()) - max(west_box.yMin(), east_box.yMin())
    channel = (east_box.xMin() - west_box.xMax()) / dbu
    print(f"channel {west.getName()} to {east.getName()}: {channel:.2f} um")
    if overlap <= 0:
        fail(f"{west.getName()} and {east.getName()} are not in one row")
    if channel < 0:
        fail(f"{west.getName()} and {east.getName()} overlap by {-channel:.2f} um")
    if channel > CHANNEL_LIMIT_UM:
        fail(f"channel {west.getName()} to {east.getName()} is {channel:.2f} um, above {CHANNEL_LIMIT_UM:.0f} um")
    widest = channel if widest is None else max(widest, channel)

# The die edges are reported for the floorplan, not judged: the limit is on channels between partitions.
if partitions:
    print(f"west die edge to {partitions[0].getName()}: {(partitions[0].getBBox().xMin() - die.xMin()) / dbu:.2f} um")
    print(f"{partitions[-1].getName()} to east die edge: {(die.xMax() - partitions[-1].getBBox().xMax()) / dbu:.2f} um")
    print(f"north die edge to the partitions: {(die.yMax() - max(inst.getBBox().yMax() for inst in partitions)) / dbu:.2f} um")
if widest is None:
    fail("no channel measured")
else:
    print(f"widest channel {widest:.2f} um (limit {CHANNEL_LIMIT_UM:.0f} um)")
print("partition_channels: " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)

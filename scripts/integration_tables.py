#!/usr/bin/env python3
"""Prints the top's region and pin tables of the integration notes from a floorplan or final database."""
# openroad -python -exit scripts/integration_tables.py build/top/floorplan.odb

import collections
import re
import sys
from pathlib import Path

import odb

# keep-out around the PHY, as flow/top/floorplan.py cuts the rows
KEEP_OUT = 10.0
MESH_WIDTHS = {"valid": 1, "ready": 1, "header": 128, "data": 512}


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def span(low, high):
    return f"{low:.3f} to {high:.3f}"


if len(sys.argv) != 2 or not Path(sys.argv[1]).is_file():
    sys.exit(f"usage: integration_tables.py DATABASE, not {sys.argv[1:]}")
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def box_um(rect):
    return tuple(value / dbu for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))


die = box_um(block.getDieArea())
partitions = sorted(
    (box_um(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().getName() == "crayfish_channel")
)
phy = next((box_um(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().getName() == "d2d_phy"), None)
hub_region = block.findRegion("hub")
if len(partitions) != 8 or phy is None or hub_region is None:
    sys.exit(f"integration_tables: {sys.argv[1]} is not a top floorplan ({len(partitions)} partitions, "
             f"PHY {phy is not None}, hub region {hub_region is not None})")
hub = box_um(hub_region.getBoundaries()[0])
guard = (phy[0] - KEEP_OUT, 0.0, phy[2] + KEEP_OUT, phy[3] + KEEP_OUT)
row_bottom = partitions[0][1]
row_top = partitions[0][3]

# regions, each with its rectangles
regions = [
    ("partitions, eight", partitions),
    ("edges and channels beside the partitions",
     [(left, row_bottom, right, row_top)
      for left, right in zip([die[0]] + [box[2] for box in partitions], [box[0] for box in partitions] + [die[2]])]),
    ("port strip", [(die[0], row_top, die[2], die[3])]),
    ("hub region", [hub]),
    ("band outside the hub region",
     [(die[0], guard[3], hub[0], row_bottom), (hub[2], guard[3], die[2], row_bottom),
      (hub[0], hub[3], hub[2], row_bottom)]),
    ("PHY", [phy]),
    ("PHY keep-out", [(guard[0], 0.0, phy[0], guard[3]), (phy[2], 0.0, guard[2], guard[3]),
                      (phy[0], phy[3], phy[2], guard[3])]),
    ("unused, beside the keep-out", [(die[0], 0.0, guard[0], guard[3]), (guard[2], 0.0, die[2], guard[3])]),
]


def area(boxes):
    return sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)


def inside(boxes, x, y):
    return any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in boxes)


# standard cells by region, fill and decap left out
cell_area = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or re.match(r"(FILLER|DECAP)", master.getName()) or not inst.isPlaced():
        continue
    box = box_um(inst.getBBox())
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    name = next((name for name, boxes in regions if inside(boxes, x, y)), "elsewhere")
    cell_area[name] += (box[2] - box[0]) * (box[3] - box[1])

die_area = (die[2] - die[0]) * (die[3] - die[1])
covered = sum(area(boxes) for _, boxes in regions)
if abs(covered - die_area) > 0.01:
    sys.exit(f"integration_tables: regions cover {covered:.1f} um2 of a {die_area:.1f} um2 die")
rows = []
for name, boxes in regions:
    xs = f"{min(box[0] for box in boxes):.3f} to {max(box[2] for box in boxes):.3f}"
    ys = f"{min(box[1] for box in boxes):.3f} to {max(box[3] for box in boxes):.3f}"
    rows.append((name, xs, ys, f"{area(boxes):,.1f}", f"{100 * area(boxes) / die_area:.1f}%", f"{cell_area[name]:,.1f}"))
rows.append(("die", span(die[0], die[2]), span(die[1], die[3]), f"{die_area:,.1f}", "100.0%",
             f"{sum(cell_area.values()):,.1f}"))
print(table(("region", "x (um)", "y (um)", "area (um²)", "of die", "cells (um²)"), rows))
print()

# pins by interface, edge and layer
pins = collections.defaultdict(list)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName().replace("\\", "")
    found = re.fullmatch(r"mesh_(in|out)_(\w+)\[(\d+)\]", name)
    if found:
        channel = int(found.group(3)) // MESH_WIDTHS[found.group(2)]
        interface = f"``mesh_{found.group(1)}_*`` of channel {channel}"
    else:
        interface = f"``{re.sub(r'\[.*', '', name)}``"
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            box = box_um(shape)
            if box[3] >= die[3]:
                edge = "north"
            elif box[1] <= die[1]:
                edge = "south"
            elif box[0] <= die[0]:
                edge = "west"
            else:
                edge = "east"
            pins[(edge, interface)].append((shape.getTechLayer().getName(), box))

rows = []
order = {"north": 0, "west": 1, "east": 2, "south": 3}
for edge, interface in sorted(pins, key=lambda key: (order[key[0]], key[1].replace("in_", "a").replace("out_", "b"))):
    shapes = pins[(edge, interface)]
    layers = collections.Counter(layer for layer, _ in shapes)
    if edge in ("north", "south"):
        centres = [(box[0] + box[2]) / 2 for _, box in shapes]
        where = f"x {min(centres):.3f} to {max(centres):.3f}"
    else:
        centres = [(box[1] + box[3]) / 2 for _, box in shapes]
        where = f"y {min(centres):.3f} to {max(centres):.3f}"
    rows.append((edge, interface, len(shapes), ", ".join(f"{layers[layer]} on {layer}" for layer in sorted(layers)), where))
total = sum(len(shapes) for shapes in pins.values())
rows.append(("all", "", total, "", ""))
print(table(("edge", "interface", "pins", "layers", "pin centres (um)"), rows))

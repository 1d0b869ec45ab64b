# Utilization as the specification defines it: standard cells (taps included, no fill or decap)
# over the core less the SRAM footprints and their halos
import os
import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
halo = int(round(float(os.environ["MACRO_HALO"]) * dbu))
core = block.getCoreArea()

cell_area = 0
blocked = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        box = inst.getBBox()
        blocked.append((max(box.xMin() - halo, core.xMin()), max(box.yMin() - halo, core.yMin()),
                        min(box.xMax() + halo, core.xMax()), min(box.yMax() + halo, core.yMax())))
    elif not master.getName().startswith(("FILLER", "DECAP")):
        cell_area += master.getWidth() * master.getHeight()

# union of the halo boxes on a grid of their own edges
xs = sorted({edge for box in blocked for edge in (box[0], box[2])})
ys = sorted({edge for box in blocked for edge in (box[1], box[3])})
blocked_area = 0
for x0, x1 in zip(xs, xs[1:]):
    for y0, y1 in zip(ys, ys[1:]):
        if any(box[0] <= x0 and x1 <= box[2] and box[1] <= y0 and y1 <= box[3] for box in blocked):
            blocked_area += (x1 - x0) * (y1 - y0)

core_area = core.dx() * core.dy()
free_area = core_area - blocked_area
print(f"core_um2 {core_area / dbu**2:.1f}")
print(f"sram_and_halo_um2 {blocked_area / dbu**2:.1f}")
print(f"standard_cell_um2 {cell_area / dbu**2:.1f}")
print(f"utilization_pct {100 * cell_area / free_area:.1f}")

# Cell density of the top's band in 5 um rows across the hub, hub group members apart
# usage: openroad -python -no_splash -exit scripts/hub_density.py DATABASE [X_MIN X_MAX]
import collections
import sys

from openroad import Design, Tech

if len(sys.argv) not in (2, 4):
    raise SystemExit("usage: hub_density.py DATABASE [X_MIN X_MAX]")
x_min, x_max = (float(sys.argv[2]), float(sys.argv[3])) if len(sys.argv) == 4 else (330.0, 520.0)

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
if block.findGroup("hub_cells") is None:
    raise SystemExit("no hub group in the database")

ROW = 5.0
FLOP_PREFIXES = ("DFF", "SDF", "ASYNC", "DHL", "DLL")
rows = collections.defaultdict(collections.Counter)
counted = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() != "CORE" or master.getName().startswith(("FILL", "TAP", "DECAP")):
        continue
    box = inst.getBBox()
    x = (box.xMin() + box.xMax()) / 2 / dbu
    y = (box.yMin() + box.yMax()) / 2 / dbu
    if not x_min <= x < x_max:
        continue
    name = master.getName()
    if name.startswith(("BUF", "HB", "INV")):
        kind = "buffer"
    elif name.startswith(FLOP_PREFIXES):
        kind = "flop"
    else:
        kind = "logic"
    owner = "member" if inst.getGroup() is not None else "free"
    rows[int(y // ROW) * ROW][f"{owner} {kind}"] += master.getWidth() * master.getHeight() / dbu / dbu
    counted += 1
if counted == 0:
    raise SystemExit("no cells in the window")

# report
band = (x_max - x_min) * ROW
print(f"cell density, x {x_min:.0f} to {x_max:.0f} um, rows of {ROW:.0f} um")
print(f"{'y (um)':>7} {'all':>5}  by owner and kind")
for y in sorted(rows, reverse=True):
    total = sum(rows[y].values()) / band
    parts = "  ".join(f"{key} {area / band:.2f}" for key, area in rows[y].most_common(4))
    print(f"{y:7.0f} {total:5.2f}  {parts}")

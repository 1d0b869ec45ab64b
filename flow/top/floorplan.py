# crayfish_sb floorplan: outline, partitions, PHY, hub region, ports and taps
import os
import re

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.evalTclString("source flow/top/setup.tcl")
design.evalTclString(f"read_verilog {os.environ['TOP_NETLIST']}")
design.evalTclString("link_design crayfish_sb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(microns * dbu))


def snap(microns, grid):
    return round(round(microns / grid) * grid, 3)


def plain(name):
    return name.replace("\\", "")


# Macro origins sit on a 0.576 um grid, the common step of the M3, M5, M6 and M7 tracks, so
# that edge pins of every macro land on the top's tracks.
MACRO_GRID = 0.576
ROW_HEIGHT = 0.27

# macros by master
partitions = sorted(
    (inst for inst in block.getInsts() if inst.getMaster().getName() == "crayfish_channel"),
    key=lambda inst: int(re.search(r"(\d+)$", inst.getName()).group(1)),
)
phy = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "d2d_phy")
assert len(partitions) == 8, f"expected eight partitions, found {len(partitions)}"

partition_width = partitions[0].getMaster().getWidth() / dbu
partition_height = partitions[0].getMaster().getHeight() / dbu
phy_width = phy.getMaster().getWidth() / dbu
phy_height = phy.getMaster().getHeight() / dbu

# outline from the partition size
edge_margin = float(os.environ.get("TOP_EDGE_MARGIN", "10"))
channel = float(os.environ.get("TOP_CHANNEL", "10"))
band = float(os.environ.get("TOP_BAND", "92"))
strip = float(os.environ.get("TOP_STRIP", "8"))
keep_out = 10.0
die_width = snap(2 * edge_margin + 8 * partition_width + 7 * channel, MACRO_GRID)
die_height = snap(phy_height + keep_out + band + partition_height + strip, ROW_HEIGHT)
print(f"floorplan: die {die_width} x {die_height} um, partition {partition_width} x {partition_height} um")

# Rows start two rows in from the die edge, so that the outer rails get their vias.
core_margin = 2 * ROW_HEIGHT
design.evalTclString(
    f"initialize_floorplan -die_area {{0 0 {die_width} {die_height}}} "
    f"-core_area {{{core_margin} {core_margin} {die_width - core_margin} {die_height - core_margin}}} "
    "-site asap7sc7p5t"
)
design.evalTclString(f"source {os.environ['FLOW_HOME']}/platforms/asap7/openRoad/make_tracks.tcl")

# partitions in a row under the port strip
partition_y = snap(die_height - strip - partition_height, ROW_HEIGHT)
for index, inst in enumerate(partitions):
    x = snap(edge_margin + index * (partition_width + channel), MACRO_GRID)
    inst.setOrient("R0")
    inst.setLocation(to_dbu(x), to_dbu(partition_y))
    inst.setPlacementStatus("FIRM")

# PHY at the centre of the south edge
phy_x = snap((die_width - phy_width) / 2, MACRO_GRID)
phy.setOrient("R0")
phy.setLocation(to_dbu(phy_x), 0)
phy.setPlacementStatus("FIRM")

# PHY keep-out and routing blockage
phy_box = phy.getBBox()
keep_out_box = odb.Rect(
    phy_box.xMin() - to_dbu(keep_out), 0, phy_box.xMax() + to_dbu(keep_out), phy_box.yMax() + to_dbu(keep_out)
)

# The keep-out is made by cutting the rows, not by a placement blockage, because the global
# placer counts a blockage against every region's free area (GPL-0301 in the hub).
for row in list(block.getRows()):
    box = row.getBBox()
    if box.yMin() >= keep_out_box.yMax() or box.xMax() <= keep_out_box.xMin() or box.xMin() >= keep_out_box.xMax():
        continue
    name, site, orient = row.getName(), row.getSite(), row.getOrient()
    step = site.getWidth()
    odb.dbRow_destroy(row)
    west_sites = (keep_out_box.xMin() - box.xMin()) // step
    if west_sites > 0:
        odb.dbRow_create(block, f"{name}_west", site, box.xMin(), box.yMin(), orient, "HORIZONTAL", west_sites, step)
    east_x = box.xMin() + -(-(keep_out_box.xMax() - box.xMin()) // step) * step
    east_sites = (box.xMax() - east_x) // step
    if east_sites > 0:
        odb.dbRow_create(block, f"{name}_east", site, east_x, box.yMin(), orient, "HORIZONTAL", east_sites, step)

# The blockage stops 1 um short of the PHY's north edge, where its M5 and M6 pins are, so the
# router can still reach them. The LEF's obstructions cover that last micron below M8.
for level in range(1, 8):
    layer = tech.getDB().getTech().findLayer(f"M{level}")
    odb.dbObstruction_create(
        block, layer, phy_box.xMin(), phy_box.yMin(), phy_box.xMax(), phy_box.yMax() - to_dbu(1.0)
    )

# hub region above the PHY
# The hub's units, and the released reset's copies of the queues (0 to 7), tx_arbiter (9),
# tx_beat (10) and rx_beat (11); the same pattern as hub_adopt (flow/top/hub_group.tcl).
hub_units = re.compile(r"^(g_queue\[|u_tx_arbiter/|u_tx_beat/|u_rx_beat/|u_reset_sync/g_copy\[([0-7]|9|1[01])\]\.u_copy/)")
hub_width = 300.0
hub_box = (
    to_dbu(die_width / 2 - hub_width / 2),
    keep_out_box.yMax(),
    to_dbu(die_width / 2 + hub_width / 2),
    keep_out_box.yMax() + to_dbu(60.0),
)
hub = odb.dbRegion_create(block, "hub")
odb.dbBox_create(hub, *hub_box)
hub_group = odb.dbGroup_create(hub, "hub_cells")
hub_members = 0
for inst in block.getInsts():
    if hub_units.match(plain(inst.getName())):
        hub_group.addInst(inst)
        hub_members += 1
print(f"floorplan: {hub_members} cells in the hub region")
assert hub_members > 0, "no hub cells found"

# Pins
# Every mesh port sits on the north edge right above the partition pin that it feeds, on the
# same layer, so each bit is one straight wire through the port strip.
pin_depth = 0.2
ports = {plain(bterm.getName()): bterm for bterm in block.getBTerms()}
placed = set()


def place_port(name, layer_name, x, y, vertical):
    layer = tech.getDB().getTech().findLayer(layer_name)
    half = layer.getWidth() // 2
    bterm = ports[name]
    bpin = odb.dbBPin_create(bterm)
    if vertical:
        odb.dbBox_create(bpin, layer, x - half, y - to_dbu(pin_depth), x + half, y)
    else:
        odb.dbBox_create(bpin, layer, x, y - half, x + to_dbu(pin_depth), y + half)
    bpin.setPlacementStatus("FIRM")
    placed.add(name)


def pin_centre(inst, pin_name):
    iterm = inst.findITerm(pin_name)
    assert iterm is not None, f"{inst.getName()} has no pin {pin_name}"
    box = iterm.getBBox()
    layer = iterm.getMTerm().getMPins()[0].getGeometry()[0].getTechLayer()
    return (box.xMin() + box.xMax()) // 2, layer.getName()


mesh_widths = {"valid": 1, "ready": 1, "header": 128, "data": 512}
die_top = to_dbu(die_height)
for name in ports:
    found = re.fullmatch(r"(mesh_(?:in|out)_(\w+))\[(\d+)\]", name)
    if not found:
        continue
    base, field, bit = found.group(1), found.group(2), int(found.group(3))
    width = mesh_widths[field]
    inst = partitions[bit // width]
    inner = base if width == 1 else f"{base}[{bit % width}]"
    x, layer_name = pin_centre(inst, inner)
    place_port(name, layer_name, x, die_top, vertical=True)

# clock and reset in the channel between partitions 3 and 4
clock_x = (partitions[3].getBBox().xMax() + partitions[4].getBBox().xMin()) // 2
clock_x = to_dbu(0.012 + round((clock_x / dbu - 0.012) / 0.048) * 0.048)
place_port("clk", "M5", clock_x, die_top, vertical=True)
place_port("rst_n", "M5", clock_x + to_dbu(2 * 0.048 * 5), die_top, vertical=True)

# Scan ports on the west and east edges in the band. Chains of partitions 0 to 3 and the top's
# chains 32 to 35 leave west, the rest east.
band_bottom = keep_out_box.yMax()
scan_pitch = 0.96


def scan_side(bit):
    if bit < 32:
        return "west" if bit // 4 < 4 else "east"
    return "west" if bit < 36 else "east"


rows = {"west": 0, "east": 0}
for name in ["scan_en"] + [f"scan_{kind}[{bit}]" for bit in range(40) for kind in ("in", "out")]:
    side = "west" if name == "scan_en" else scan_side(int(name.split("[")[1][:-1]))
    y = band_bottom + to_dbu(4.0 + rows[side] * scan_pitch)
    y = to_dbu(0.012 + round((y / dbu - 0.012) / 0.048) * 0.048)
    rows[side] += 1
    if side == "west":
        place_port(name, "M4", 0, y, vertical=False)
    else:
        place_port(name, "M4", to_dbu(die_width - pin_depth), y, vertical=False)

missing = sorted(set(ports) - placed)
assert not missing, f"ports without a place: {missing[:10]}"
print(f"floorplan: {len(placed)} ports placed")

# taps, with rows cut around every macro
design.evalTclString(
    "tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R "
    "-halo_width_x 2 -halo_width_y 2"
)

design.evalTclString(f"write_db {os.environ['STAGE_OUTPUT']}")

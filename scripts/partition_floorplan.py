# Channel partition floorplan: outline from the synthesized area, SRAM columns, taps and pins
import os
import re

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["STAGE_INPUT"])
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(microns * dbu))


def to_um(value):
    return value / dbu


def snap_up(value, step):
    return -(-value // step) * step


utilization = float(os.environ["PARTITION_UTILIZATION"])
growth = float(os.environ["PARTITION_GROWTH"])
halo = to_dbu(float(os.environ["MACRO_HALO"]))
margin = to_dbu(float(os.environ["CORE_MARGIN"]))
pin_strip = to_dbu(float(os.environ["PIN_STRIP"]))
site = next(lib.findSite("asap7sc7p5t") for lib in db.getLibs() if lib.findSite("asap7sc7p5t"))
site_width = site.getWidth()
row_height = site.getHeight()

# standard-cell area, flops counted at their scan size and a buffer at every port
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells)
for inst in cells:
    name = inst.getMaster().getName()
    match = re.match(r"DFFHQNx1_ASAP7_75t_(\w+)$", name)
    if match:
        scan = db.findMaster("SDFHx1_ASAP7_75t_" + match.group(1))
        cell_area += (scan.getWidth() - inst.getMaster().getWidth()) * scan.getHeight()
port_buffer = db.findMaster("BUFx2_ASAP7_75t_R")
cell_area += len(block.getBTerms()) * port_buffer.getWidth() * port_buffer.getHeight()
free_area = cell_area * growth / utilization

# SRAMs by query: staging in the west column, landing in the east
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def column(keyword):
    members = [inst for inst in macros if keyword in inst.getName()]
    data = sorted((inst for inst in members if inst.getMaster().getName() == "fakeram7_64x256"),
                  key=lambda inst: inst.getName())
    header = [inst for inst in members if inst.getMaster().getName() == "fakeram7_128x64"]
    if len(data) != 2 or len(header) != 1:
        raise SystemExit(f"expected two data banks and one header SRAM matching '{keyword}', found "
                         + ", ".join(inst.getName() for inst in members))
    # south to north: data bank 0, header, data bank 1
    return [data[0], header[0], data[1]]


west = column("stag")
east = column("land")
if len(west) + len(east) != len(macros):
    raise SystemExit("an SRAM belongs to neither column")

column_width = max(inst.getMaster().getWidth() for inst in west + east)
column_height = sum(inst.getMaster().getHeight() for inst in west) + 2 * halo

# The columns stand on the core's south edge. A strip above them keeps M3 and M4 free under
# the mesh pins, which are the densest edge.
core_height = snap_up(column_height + pin_strip, row_height)


def union_area(boxes):
    xs = sorted({edge for box in boxes for edge in (box[0], box[2])})
    ys = sorted({edge for box in boxes for edge in (box[1], box[3])})
    area = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(box[0] <= x0 and x1 <= box[2] and box[1] <= y0 and y1 <= box[3] for box in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


# Both columns sit flush with the core's edges, so the area that they and their halos take
# does not depend on the core's width. Width then follows from the free area needed.
halo_boxes = []
y = 0
for inst in west:
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    halo_boxes.append((0, max(y - halo, 0), width + halo, y + height + halo))
    y += height + halo
blocked_area = 2 * union_area(halo_boxes)
core_width = snap_up((free_area + blocked_area) // core_height, site_width)
# The frozen outline (specification, "RTL freeze") fixes the die's width; the estimate above is
# then only printed beside it.
fixed_width = os.environ.get("PARTITION_DIE_WIDTH", "")
if fixed_width:
    estimate = core_width
    core_width = to_dbu(float(fixed_width)) - 2 * margin
    if core_width % site_width:
        raise SystemExit(f"partition die width {fixed_width} um leaves a core that is no whole number of sites")
    print(f"core width {to_um(core_width):.3f} um from the fixed die width {fixed_width} um "
          f"(estimate from synthesis {to_um(estimate):.3f} um)")
die_width = core_width + 2 * margin
die_height = core_height + 2 * margin
design.evalTclString(
    f"initialize_floorplan -site {site.getName()} "
    f"-die_area {{0 0 {to_um(die_width)} {to_um(die_height)}}} "
    f"-core_area {{{to_um(margin)} {to_um(margin)} {to_um(margin + core_width)} {to_um(margin + core_height)}}}")
design.evalTclString(f"source {os.environ['PLATFORM_DIR']}/openRoad/make_tracks.tcl")
core = block.getCoreArea()

print(f"standard cells {to_um(to_um(cell_area)):.1f} um2 with scan flops and port buffers, growth {growth}, "
      f"utilization {utilization}")
print(f"core {to_um(core_width):.3f} x {to_um(core_height):.3f} um, "
      f"die {to_um(die_width):.3f} x {to_um(die_height):.3f} um")

# Staging SRAMs are mirrored so that their pins, on the macro's west edge, face east.
for orientation, members in (("MY", west), ("R0", east)):
    y = core.yMin()
    for inst in members:
        width = inst.getMaster().getWidth()
        x = core.xMin() if orientation == "MY" else core.xMax() - width
        design.evalTclString(
            f"place_macro -macro_name {{{inst.getName()}}} "
            f"-location {{{to_um(x)} {to_um(y)}}} -orientation {orientation}")
        inst.setPlacementStatus("FIRM")
        y += inst.getMaster().getHeight() + halo

design.evalTclString(
    f"tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R "
    f"-halo_width_x {to_um(halo)} -halo_width_y {to_um(halo)}")

# Pin slots: every other M5 track clear of the power straps, and every other M3 track where no
# SRAM blocks M3, which is the whole north edge and the logic between the columns on the south.
logic_x0 = core.xMin() + column_width + halo
logic_x1 = core.xMax() - column_width - halo
strap_offset = to_dbu(float(os.environ["STRAP_M5_OFFSET"]))
strap_pitch = to_dbu(float(os.environ["STRAP_M5_PITCH"]))
strap_extent = to_dbu(2 * float(os.environ["STRAP_M5_WIDTH"]) + float(os.environ["STRAP_M5_SPACING"]))
clearance = to_dbu(0.1)


def under_strap(x):
    phase = (x - core.xMin() - strap_offset) % strap_pitch
    return phase > strap_pitch - clearance or phase < strap_extent + clearance


def slots(layer_name, x_min, x_max):
    layer = db.getTech().findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    tracks = [x for x in grid.getGridX() if x_min <= x <= x_max]
    found = []
    for index, x in enumerate(tracks):
        if index % 2:
            continue
        if layer_name == "M5" and under_strap(x):
            continue
        found.append((x, layer))
    return found


north_slots = sorted(slots("M5", core.xMin(), core.xMax()) + slots("M3", core.xMin(), core.xMax()),
                     key=lambda slot: slot[0])
south_slots = sorted(slots("M5", core.xMin(), core.xMax()) + slots("M3", logic_x0, logic_x1),
                     key=lambda slot: slot[0])


def bit_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def ports(*groups):
    names = [bterm.getName() for bterm in block.getBTerms()]
    found = []
    for group in groups:
        found += sorted((name for name in names if bit_order(name)[0] == group), key=bit_order)
    return found


def place(names, choices, north):
    if len(names) > len(choices):
        raise SystemExit(f"{len(names)} pins for {len(choices)} slots on the "
                         + ("north" if north else "south") + " edge")
    for index, name in enumerate(names):
        x, layer = choices[(2 * index + 1) * len(choices) // (2 * len(names))]
        width = layer.getWidth()
        length = max(to_dbu(0.2), snap_up(int(layer.getArea() * dbu * dbu / width), 2))
        y0, y1 = (die_height - length, die_height) if north else (0, length)
        bterm = block.findBTerm(name)
        pin = odb.dbBPin_create(bterm)
        odb.dbBox_create(pin, layer, x - width // 2, y0, x + width // 2, y1)
        pin.setPlacementStatus("FIRM")


# North: mesh ingress over the staging half, egress over the landing half, clk in the middle.
centre = die_width // 2
clock_slot = min((slot for slot in north_slots if slot[1].getName() == "M5"),
                 key=lambda slot: abs(slot[0] - centre))
place(["clk"], [clock_slot], True)
place(ports("mesh_in_valid", "mesh_in_ready", "mesh_in_header", "mesh_in_data"),
      [slot for slot in north_slots if slot[0] < clock_slot[0] - to_dbu(0.5)], True)
place(ports("mesh_out_valid", "mesh_out_ready", "mesh_out_header", "mesh_out_data"),
      [slot for slot in north_slots if slot[0] > clock_slot[0] + to_dbu(0.5)], True)

# South: flits to the hub under staging, the broadcast beat and landing status under landing,
# scan chains entering in the west and leaving in the east. The credit takes a slot in the
# logic between the columns beside link_clear, since both go to tx_stream late in the cycle.
place(ports("scan_in", "link_tx_valid", "link_tx_kind", "link_tx_flit",
            "rst_n", "channel_id", "scan_en", "link_tx_credit", "link_clear",
            "link_rx_valid", "link_rx_token", "link_rx_lane", "link_rx_flit",
            "slot_free", "rx_empty", "rx_error", "scan_out"),
      south_slots, False)

unplaced = [bterm.getName() for bterm in block.getBTerms() if not bterm.getBPins()]
if unplaced:
    raise SystemExit("ports without a pin: " + " ".join(unplaced))

design.writeDb(os.environ["STAGE_OUTPUT"])

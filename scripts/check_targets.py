# Floorplan and scan targets of the specification, held to the partition, its chains, the top
# and the flow's routing layers
#   openroad -python -exit scripts/check_targets.py PLACED_PARTITION STITCHED_PARTITION TOP [--flow DIR]
import os
import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent

# specification figures
UTILIZATION_LIMIT = 54.0
SRAM_HALO_UM = 2.0
PARTITION_TOP_LAYER = "M6"
TOP_TOP_LAYER = "M7"
MESH_PIN_LAYERS = {"M3", "M5"}
PARTITION_CHAINS = 4
PHY_KEEP_OUT_UM = 10.0
PARTITION_CHANNEL_UM = 12.0
PORT_STRIP_UM = 8.0
SCAN_FLOP = "SDFHx1_ASAP7_75t_"
FLOP = r"(DFF|SDF|DHL|DLL)"
CHAIN_LENGTH_SPREAD = 2

# The clock pin takes the M5 slot nearest the centre that is clear of the straps, so it may sit
# up to half a strap pitch (5.4 um) off the centre.
CLOCK_CENTRE_TOLERANCE_UM = 2.7

failures = []
passes = []


def check(condition, target, detail):
    if condition:
        passes.append(f"{target}: {detail}")
    else:
        failures.append(f"{target}: {detail}")
        print(f"FAIL {target}: {detail}", flush=True)


def guarded(function, *arguments):
    try:
        function(*arguments)
    except Exception as error:
        check(False, function.__name__, f"could not be checked ({type(error).__name__}: {error})")


def load(path):
    if not Path(path).is_file():
        raise FileNotFoundError(path)
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        raise ValueError(f"{path} holds no block")
    return database, block


def setting(name):
    value = os.environ.get(name)
    if value is None:
        raise KeyError(f"flow setting {name} is not in the environment (run through make)")
    return float(value)


def code_lines(script):
    return [line for line in script.read_text().splitlines() if not line.lstrip().startswith("#")]


def routing_layers(folder, target, top_layer):
    scripts = sorted(folder.glob("*.tcl"))
    layered = set()
    routers = []
    for script in scripts:
        lines = code_lines(script)
        for line in lines:
            if not re.match(r"\s*set_routing_layers\b", line):
                continue
            layered.add(script.name)
            ranges = re.findall(r"-(signal|clock)\s+(M\d+)-(M\d+)", line)
            if not ranges:
                check(False, target, f"{script.name}: no layer range read from '{line.strip()}'")
            for kind, bottom, top in ranges:
                check(layer_number(top) <= layer_number(top_layer), target,
                      f"{script.name}: {kind} {bottom}-{top}, at most {top_layer} in the specification")
        if any(re.search(r"(?<![\w-])(global_route|detailed_route)\b", line) for line in lines):
            routers.append(script)
    check(bool(layered), target, f"set_routing_layers in {len(layered)} scripts of {folder}")

    # A script that routes without its own layers must be sourced after them by one that sets them.
    for script in routers:
        if script.name in layered:
            continue
        callers = []
        for other in scripts:
            lines = code_lines(other)
            layers_at = [index for index, line in enumerate(lines) if re.match(r"\s*set_routing_layers\b", line)]
            sources_at = [index for index, line in enumerate(lines)
                          if re.match(r"\s*source\s+(\S*/)?" + re.escape(script.name) + r"\s*$", line)]
            if layers_at and sources_at and layers_at[0] < sources_at[0]:
                callers.append(other.name)
        check(bool(callers), target, f"{script.name} routes " + (
            f"with the layers of {', '.join(callers)}, which sources it" if callers
            else "with no set_routing_layers of its own or of a script that sources it"))


def layer_number(name):
    return int(name[1:])


def um(value, dbu):
    return value / dbu


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def union_area(boxes):
    xs = sorted({edge for box in boxes for edge in (box[0], box[2])})
    ys = sorted({edge for box in boxes for edge in (box[1], box[3])})
    area = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(box[0] <= x0 and x1 <= box[2] and box[1] <= y0 and y1 <= box[3] for box in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def edge_of(box, die):
    if box[3] == die[3]:
        return "north"
    if box[1] == die[1]:
        return "south"
    if box[0] == die[0]:
        return "west"
    if box[2] == die[2]:
        return "east"
    return "inside"


def pin_boxes(bterm):
    return [(box_of(box), box.getTechLayer().getName()) for pin in bterm.getBPins() for box in pin.getBoxes()]


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def source_master(net):
    """Master of the cell behind a net, looking through buffers and inverters."""
    for _ in range(64):
        source = driver(net)
        if source is None:
            return ""
        master = source.getInst().getMaster().getName()
        if not master.startswith(("BUF", "HB", "INV")):
            return master
        net = source.getInst().findITerm("A").getNet()
        if net is None:
            return ""
    return ""


def source_inst(net):
    """The cell behind a net, looking through buffers."""
    for _ in range(64):
        source = driver(net)
        if source is None:
            return None
        if not source.getInst().getMaster().getName().startswith(("BUF", "HB")):
            return source.getInst()
        net = source.getInst().findITerm("A").getNet()
        if net is None:
            return None
    return None


def trace_to_port(net, port_name):
    """Follows buffers and inverters back from a net; returns the inversion count or None."""
    inversions = 0
    for _ in range(64):
        if any(bterm.getName() == port_name for bterm in net.getBTerms()):
            return inversions
        source = driver(net)
        if source is None:
            return None
        master = source.getInst().getMaster().getName()
        if master.startswith("INV"):
            inversions += 1
        elif not master.startswith(("BUF", "HB")):
            return None
        input_net = source.getInst().findITerm("A").getNet()
        if input_net is None:
            return None
        net = input_net
    return None


# partition

def partition_utilization(block, dbu):
    halo = int(round(setting("MACRO_HALO") * dbu))
    design_point = 100 * setting("PARTITION_UTILIZATION")
    check(design_point <= UTILIZATION_LIMIT, "partition utilization setting",
          f"PARTITION_UTILIZATION {design_point:.1f}% against the specification's {UTILIZATION_LIMIT:.0f}%")

    core = box_of(block.getCoreArea())
    cell_area = 0
    blocked = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            box = box_of(inst.getBBox())
            blocked.append((max(box[0] - halo, core[0]), max(box[1] - halo, core[1]),
                            min(box[2] + halo, core[2]), min(box[3] + halo, core[3])))
        elif not master.getName().startswith(("FILLER", "DECAP")):
            cell_area += master.getWidth() * master.getHeight()
    free_area = (core[2] - core[0]) * (core[3] - core[1]) - union_area(blocked)
    if free_area <= 0:
        raise ValueError("no core area left beside the SRAMs")
    utilization = 100 * cell_area / free_area

    # The specification states no window for the placed partition, so the placed figure is held
    # to the limit itself, and the routed figure stays the one that signs off.
    check(utilization <= UTILIZATION_LIMIT, "partition utilization",
          f"{utilization:.1f}% at placement (standard cells {um(um(cell_area, dbu), dbu):.1f} um2 over "
          f"{um(um(free_area, dbu), dbu):.1f} um2 of core less SRAMs and halos), held to at most "
          f"{UTILIZATION_LIMIT:.0f}% because the specification states no placed window")


def partition_macros(block, dbu):
    core = box_of(block.getCoreArea())
    halo_um = setting("MACRO_HALO")
    halo = int(round(halo_um * dbu))
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check(len(macros) == 6, "partition SRAM count", f"{len(macros)} SRAMs, 6 expected")

    for inst in macros:
        box = box_of(inst.getBBox())
        inside = core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]
        check(inside, "SRAM inside the core", f"{inst.getName()} at ({um(box[0], dbu):.3f}, {um(box[1], dbu):.3f})")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), "SRAM placement fixed",
              f"{inst.getName()} is {inst.getPlacementStatus()}")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            check(not overlap(box_of(first.getBBox()), box_of(second.getBBox())), "SRAMs apart",
                  f"{first.getName()} and {second.getName()}")

    # halo: the setting, and no standard cell inside it
    check(halo_um >= SRAM_HALO_UM, "SRAM halo setting", f"MACRO_HALO {halo_um} um, {SRAM_HALO_UM} um in the specification")
    halo_boxes = [(inst.getName(), (box_of(inst.getBBox())[0] - halo, box_of(inst.getBBox())[1] - halo,
                                    box_of(inst.getBBox())[2] + halo, box_of(inst.getBBox())[3] + halo))
                  for inst in macros]
    intruders = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = box_of(inst.getBBox())
        for name, halo_box in halo_boxes:
            if overlap(box, halo_box):
                intruders.setdefault(name, []).append(inst.getName())
    for inst in macros:
        cells = intruders.get(inst.getName(), [])
        example = f", first {cells[0]}" if cells else ""
        check(not cells, "SRAM halo clear", f"{inst.getName()}: {len(cells)} standard cells within {halo_um} um{example}")

    # columns, orientation, order and pin side
    for keyword, orientation, flush_side, pin_side in (("staging", "MY", "west", "east"),
                                                       ("landing", "R0", "east", "west")):
        members = sorted((inst for inst in macros if inst.getName().startswith(f"u_{keyword}/")),
                         key=lambda inst: inst.getBBox().yMin())
        check(len(members) == 3, f"{keyword} column", f"{len(members)} SRAMs, 3 expected")
        if not members:
            continue
        masters = [inst.getMaster().getName() for inst in members]
        check(masters == ["fakeram7_64x256", "fakeram7_128x64", "fakeram7_64x256"], f"{keyword} column order",
              "south to north " + ", ".join(masters))
        for inst in members:
            box = box_of(inst.getBBox())
            check(inst.getOrient() == orientation, f"{keyword} orientation",
                  f"{inst.getName()} is {inst.getOrient()}, {orientation} expected")
            flush = box[0] == core[0] if flush_side == "west" else box[2] == core[2]
            check(flush, f"{keyword} column on the {flush_side} core edge",
                  f"{inst.getName()} spans x {um(box[0], dbu):.3f} to {um(box[2], dbu):.3f} in core "
                  f"{um(core[0], dbu):.3f} to {um(core[2], dbu):.3f}")
            centres = [(iterm.getBBox().xMin() + iterm.getBBox().xMax()) / 2 for iterm in inst.getITerms()
                       if iterm.getSigType() == "SIGNAL" and iterm.getMTerm().getMPins()]
            if not centres:
                raise ValueError(f"{inst.getName()} has no signal pin shapes")
            middle = (box[0] + box[2]) / 2
            facing = "east" if sum(centres) / len(centres) > middle else "west"
            check(facing == pin_side, f"{keyword} pins face {pin_side}", f"{inst.getName()} pins face {facing}")


def partition_pins(block, dbu):
    die = box_of(block.getDieArea())
    centre = (die[0] + die[2]) / 2
    missing = []
    wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = pin_boxes(bterm)
        if not shapes:
            missing.append(name)
            continue
        box, layer = shapes[0]
        side = edge_of(box, die)
        middle = (box[0] + box[2]) / 2
        if name.startswith("mesh_"):
            expected = "north"
            if layer not in MESH_PIN_LAYERS:
                wrong.append(f"{name} on {layer}, mesh pins use M3 and M5")
        elif name == "clk":
            expected = "north"
            offset = um(abs(middle - centre), dbu)
            check(offset <= CLOCK_CENTRE_TOLERANCE_UM, "clk at the north edge centre",
                  f"{offset:.2f} um from the centre (tolerance {CLOCK_CENTRE_TOLERANCE_UM} um)")
        elif name.startswith("scan_in"):
            expected = "south"
            if middle > centre:
                wrong.append(f"{name} in the east half, scan inputs enter in the west")
        elif name.startswith("scan_out"):
            expected = "south"
            if middle < centre:
                wrong.append(f"{name} in the west half, scan outputs leave in the east")
        else:
            expected = "south"
        if side != expected:
            wrong.append(f"{name} on the {side} edge, {expected} expected")
        if layer_number(layer) > layer_number(PARTITION_TOP_LAYER):
            wrong.append(f"{name} on {layer}, above {PARTITION_TOP_LAYER}")
    check(not missing, "partition pins placed", f"{len(missing)} ports without a pin" + (f", first {missing[0]}" if missing else ""))
    check(not wrong, "partition pin sides", f"{len(wrong)} pins misplaced" + (f", first: {wrong[0]}" if wrong else ""))


def partition_layers(flow):
    routing_layers(flow / "partition", "partition routing layers", PARTITION_TOP_LAYER)


def partition_scan(block, dbu):
    flops = []
    plain = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith(SCAN_FLOP):
            flops.append(inst)
        elif re.match(FLOP, master):
            plain.append(f"{inst.getName()} ({master})")
    check(bool(flops), "scan flops", f"{len(flops)} SDFHx1 flops")
    check(not plain, "every flop a scan flop", f"{len(plain)} other flops or latches" + (f", first {plain[0]}" if plain else ""))

    off_enable = []
    traced = {}
    for inst in flops:
        net = inst.findITerm("SE").getNet()
        if net is None:
            off_enable.append(f"{inst.getName()} SE open")
            continue
        if net.getName() not in traced:
            traced[net.getName()] = trace_to_port(net, "scan_en")
        if traced[net.getName()] != 0:
            off_enable.append(f"{inst.getName()} SE on {net.getName()}")
    check(not off_enable, "SE on scan_en", f"{len(flops) - len(off_enable)} of {len(flops)} flops"
          + (f", first other: {off_enable[0]}" if off_enable else ""))


def reset_path(block):
    """Flops that take rst_n through buffers, inverters and other flops' data pins."""
    port = block.findBTerm("rst_n")
    if port is None or port.getNet() is None:
        raise ValueError("no rst_n port or net")
    found = set()
    pending = [(port.getNet(), 0)]
    seen = set()
    while pending:
        net, depth = pending.pop()
        if net.getName() in seen or depth > 16:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if re.match(FLOP, master):
                if iterm.getMTerm().getName() != "D":
                    continue
                found.add(inst.getName())
            elif not master.startswith(("INV", "BUF", "HB")):
                continue
            pending += [(term.getNet(), depth + 1) for term in inst.getITerms()
                        if term.isOutputSignal() and term.getNet() is not None]
    return found


def partition_chains(block, dbu):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(SCAN_FLOP)]
    plain = [inst for inst in block.getInsts()
             if re.match(FLOP, inst.getMaster().getName()) and not inst.getMaster().getName().startswith(SCAN_FLOP)]
    check(bool(flops), "stitched scan flops", f"{len(flops)} SDFHx1 flops")

    # Until the flow stitches them, every SI reads its own flop's QN.
    own = sum(1 for inst in flops if inst.findITerm("SI").getNet() is not None
              and source_inst(inst.findITerm("SI").getNet()) == inst)
    port_driven = [bterm.getName() for bterm in block.getBTerms()
                   if bterm.getName().startswith("scan_out") and bterm.getNet() is not None
                   and source_master(bterm.getNet()).startswith("SDF")]
    if own == len(flops) and not port_driven:
        check(False, "scan chains", f"database not stitched ({own} flops read their own QN on SI), "
              f"so the chains cannot be counted")
        return

    # The reset path stays off the chains as plain flops.
    resets = reset_path(block)
    off_path = [f"{inst.getName()} ({inst.getMaster().getName()})" for inst in plain if inst.getName() not in resets]
    check(not off_path, "plain flops on the reset path",
          f"{len(plain) - len(off_path)} of {len(plain)} plain flops take rst_n"
          + (f", first other: {off_path[0]}" if off_path else ""))

    # Each chain must run from scan_in[c] to scan_out[c].
    by_si = {}
    for inst in flops:
        net = inst.findITerm("SI").getNet()
        if net is not None:
            by_si.setdefault(net.getName(), []).append(inst)
    lengths = []
    on_chains = set()
    for index in range(PARTITION_CHAINS):
        start = block.findBTerm(f"scan_in[{index}]")
        end = block.findBTerm(f"scan_out[{index}]")
        if start is None or end is None or start.getNet() is None or end.getNet() is None:
            continue
        seen = set()
        current = start.getNet()
        for _ in range(len(flops) + 1):
            if current == end.getNet() or trace_to_port_net(end.getNet(), current):
                lengths.append(len(seen))
                on_chains.update(seen)
                break
            followers = forward_flops(current, by_si)
            if len(followers) != 1 or followers[0].getName() in seen:
                break
            seen.add(followers[0].getName())
            current = followers[0].findITerm("QN").getNet()
    check(len(lengths) == PARTITION_CHAINS, "scan chains",
          f"{len(lengths)} chains from scan_in to scan_out, {PARTITION_CHAINS} expected")
    check(len(on_chains) == len(flops), "scan chain coverage", f"{len(on_chains)} of {len(flops)} flops on a chain")
    if lengths:
        check(max(lengths) - min(lengths) <= CHAIN_LENGTH_SPREAD, "scan chain lengths",
              f"{min(lengths)} to {max(lengths)} flops, at most {CHAIN_LENGTH_SPREAD} apart")
    on_reset = sorted(resets & on_chains)
    check(not on_reset, "reset path off the chains", f"{len(on_reset)} of {len(resets)} flops that take rst_n on a chain"
          + (f", first {on_reset[0]}" if on_reset else ""))


def forward_flops(net, by_si, depth=16):
    """Flops whose SI reads the net, directly or through buffers."""
    found = list(by_si.get(net.getName(), []))
    if depth == 0:
        return found
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        if iterm.isInputSignal() and master.startswith(("BUF", "HB")):
            output = next((term for term in iterm.getInst().getITerms() if term.isOutputSignal()), None)
            if output is not None and output.getNet() is not None:
                found += forward_flops(output.getNet(), by_si, depth - 1)
    return found


def trace_to_port_net(port_net, net):
    """True when port_net is reached from net through buffers alone."""
    current = port_net
    for _ in range(16):
        if current == net:
            return True
        source = driver(current)
        if source is None or not source.getInst().getMaster().getName().startswith(("BUF", "HB")):
            return False
        current = source.getInst().findITerm("A").getNet()
        if current is None:
            return False
    return False


def partition_supplies(block, dbu):
    open_pins = []
    masters = {}
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                net = iterm.getNet()
                expected = "VDD" if iterm.getSigType() == "POWER" else "VSS"
                if net is None or net.getName() != expected:
                    open_pins.append(f"{inst.getName()}/{iterm.getMTerm().getName()}"
                                     + (" open" if net is None else f" on {net.getName()}"))
                    masters[inst.getMaster().getName()] = masters.get(inst.getMaster().getName(), 0) + 1
    common = ", ".join(f"{master} {count}" for master, count in sorted(masters.items(), key=lambda item: -item[1])[:3])
    check(not open_pins, "supply pins connected", f"{len(open_pins)} supply pins off VDD and VSS"
          + (f", first {open_pins[0]}, most on {common}" if open_pins else ""))


# top

def top_floorplan(block, dbu):
    die = box_of(block.getDieArea())
    phys = [inst for inst in block.getInsts() if inst.getMaster().getName() == "d2d_phy"]
    check(len(phys) == 1, "PHY instance", f"{len(phys)} d2d_phy instances")
    if phys:
        phy = phys[0]
        box = box_of(phy.getBBox())
        offset = um(abs((box[0] + box[2]) / 2 - (die[0] + die[2]) / 2), dbu)
        check(box[1] == die[1], "PHY on the south edge", f"{phy.getName()} at y {um(box[1], dbu):.3f}")
        check(offset <= 1.0, "PHY at the south edge centre", f"{offset:.3f} um off the centre")
        check(phy.getOrient() == "R0", "PHY orientation", f"{phy.getOrient()}, R0 expected")
        keep_out = int(round(PHY_KEEP_OUT_UM * dbu))
        wanted = (max(box[0] - keep_out, die[0]), max(box[1] - keep_out, die[1]),
                  min(box[2] + keep_out, die[2]), min(box[3] + keep_out, die[3]))
        halo = phy.getHalo()
        covered = any(box_of(blockage.getBBox())[0] <= wanted[0] and box_of(blockage.getBBox())[1] <= wanted[1]
                      and box_of(blockage.getBBox())[2] >= wanted[2] and box_of(blockage.getBBox())[3] >= wanted[3]
                      for blockage in block.getBlockages())
        if halo is not None:
            covered = covered or min(halo.xMin(), halo.xMax(), halo.yMax()) >= keep_out
        rows_cut = not any(overlap(box_of(row.getBBox()), wanted) for row in block.getRows())
        check(covered or rows_cut, "PHY keep-out",
              f"placement blockage, halo or cut rows {PHY_KEEP_OUT_UM} um around {phy.getName()}")
        intruders = {}
        for inst in block.getInsts():
            if inst.isPlaced() and inst != phy and overlap(box_of(inst.getBBox()), wanted):
                intruders.setdefault(inst.getMaster().getName(), []).append(inst.getName())
        count = sum(len(names) for names in intruders.values())
        kinds = ", ".join(f"{len(names)} {master} (first {names[0]})" for master, names in sorted(intruders.items()))
        check(not intruders, "PHY keep-out clear", f"{count} instances within {PHY_KEEP_OUT_UM} um" + (f": {kinds}" if kinds else ""))

    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "crayfish_channel"),
                        key=lambda inst: inst.getBBox().xMin())
    check(len(partitions) == 8, "partition instances", f"{len(partitions)} crayfish_channel instances")
    if not partitions:
        return
    tops = {inst.getBBox().yMax() for inst in partitions}
    check(len(tops) == 1, "partitions in a row", f"{len(tops)} distinct north edges")
    gap = um(die[3] - max(tops), dbu)
    check(gap <= PORT_STRIP_UM + 0.27, "partitions along the north edge",
          f"{gap:.2f} um from the die's north edge, port strip {PORT_STRIP_UM} um")
    for west, east in zip(partitions, partitions[1:]):
        channel = um(east.getBBox().xMin() - west.getBBox().xMax(), dbu)
        check(0 <= channel <= PARTITION_CHANNEL_UM, "channel between partitions",
              f"{west.getName()} to {east.getName()} {channel:.2f} um, at most {PARTITION_CHANNEL_UM} um")

    band_bottom = max(box_of(phys[0].getBBox())[3] if phys else die[1], die[1])
    band_top = min(inst.getBBox().yMin() for inst in partitions)
    wrong = []
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("scan_"):
            continue
        shapes = pin_boxes(bterm)
        if not shapes:
            wrong.append(f"{bterm.getName()} has no pin")
            continue
        box = shapes[0][0]
        if edge_of(box, die) not in ("west", "east") or not band_bottom <= box[1] <= band_top:
            wrong.append(f"{bterm.getName()} on the {edge_of(box, die)} edge at y {um(box[1], dbu):.2f}")
    check(not wrong, "top scan pins in the band on the west and east edges",
          f"{len(wrong)} misplaced" + (f", first: {wrong[0]}" if wrong else ""))


def top_layers(flow):
    routing_layers(flow / "top", "top routing layers", TOP_TOP_LAYER)


def level(name, path, checks):
    """Runs one level's checks on its database, and fails the level when there is none."""
    if not path:
        check(False, f"{name} database", "not given, so its targets are not checked")
        return
    try:
        _, block = load(path)
    except Exception as error:
        check(False, f"{name} database", f"{path} could not be read ({error})")
        return
    print(f"{name} {path}", flush=True)
    for function in checks:
        guarded(function, block, block.getDbUnitsPerMicron())


def main():
    arguments = sys.argv[1:]
    flow = ROOT / "flow"
    if "--flow" in arguments:
        index = arguments.index("--flow")
        flow = Path(arguments[index + 1]) if index + 1 < len(arguments) else None
        del arguments[index:index + 2]
    if len(arguments) > 3 or flow is None:
        check(False, "arguments", "usage: check_targets.py PLACED_PARTITION STITCHED_PARTITION TOP [--flow DIR]")
        return
    placed, stitched, top = arguments + [None] * (3 - len(arguments))

    level("partition", placed, (partition_utilization, partition_macros, partition_pins, partition_scan,
                                partition_supplies))
    level("stitched partition", stitched, (partition_chains,))
    level("top", top, (top_floorplan,))

    # The routing layers are settings of the flow and need no database.
    guarded(partition_layers, flow)
    guarded(top_layers, flow)


main()
for line in passes:
    print(f"pass {line}")
print(f"check_targets: {len(passes)} passed, {len(failures)} failed")
sys.exit(1 if failures or not passes else 0)

#!/usr/bin/env python3
"""Check the hand-off views of crayfish_sb against each other and against flat timing.

The LEF's outline and pins are held to the GDS's top cell and the netlist's ports, its supply
pins to the bump plan, and each corner's Liberty to the netlist's ports and to the flat timing
run of the routed block at that corner. Every result is a PASS or FAIL line, and a file that
cannot be read or parsed is a FAIL.

usage: handoff_check.py --lef L --gds G --netlist V --bumps T --flat DIR --lib SS=F --lib TT=F --lib FF=F
"""
import argparse
import re
import sys
from pathlib import Path

# Tolerance of the timing comparison, 10 ps (about 1% of the 943 ps period). The view times the
# top's netlist with each partition as its scalar Liberty and no port driver, and leaves derates
# out, while the flat run times both netlists with the slews and loads that each copy really
# sees, derates and a BUFx2 on every input. The flat run also annotates a net that crosses into
# a partition from the top's parasitics alone, so a partition port whose net runs far inside
# (up to 26 fF of wire) loads the top's buffer with its pins only, where the view loads it with
# the port's whole capacitance. Port figures are therefore compared port by port, each against
# the same partition port in the other channels, which cancels all that the eight copies share.
TOLERANCE_PS = 10.0

MACRO = "crayfish_sb"
CHANNELS = 8
PARTITION = "crayfish_channel"
PHY = "d2d_phy"
OBSTRUCTED = [f"M{index}" for index in range(1, 8)]
SUPPLY_LAYERS = ("M8", "M9")

# mesh ports of one channel, by bus and width a channel
MESH_BUSES = {
    "mesh_in_valid": ("input", 1), "mesh_in_header": ("input", 128), "mesh_in_data": ("input", 512),
    "mesh_out_ready": ("input", 1), "mesh_in_ready": ("output", 1), "mesh_out_valid": ("output", 1),
    "mesh_out_header": ("output", 128), "mesh_out_data": ("output", 512),
}

# In the functional mode scan_en is held at 0 and the scan inputs are false paths, so their ports
# have no arcs in the view.
UNTIMED = re.compile(r"scan_en$|scan_in\[\d+\]$")

results = []


def report(passed, text):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {text}")


def guarded(name, action, *arguments):
    """Runs one reading step; anything it cannot read becomes a FAIL and None."""
    try:
        return action(*arguments)
    except Exception as error:
        report(False, f"{name}: cannot read or parse ({type(error).__name__}: {error})")
        return None


def bits(name, high, low):
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


# Readers
def read_lef(path):
    text = Path(path).read_text()
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if macros != [MACRO]:
        raise ValueError(f"macros {macros}, expected only {MACRO}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ValueError("no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", text, re.M)
    lef = {
        "size": (float(size.group(1)), float(size.group(2))),
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
        "pins": {}, "obstructions": set(),
    }
    pin = None
    layer = None
    in_obstruction = False
    for number, line in enumerate(text.splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "rects": {}}
            lef["pins"][words[1]] = pin
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
        elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] in lef["pins"]:
            pin = None
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obstruction:
                lef["obstructions"].add(layer)
        elif words[0] == "RECT" and pin is not None:
            if len(words) != 5:
                raise ValueError(f"line {number}: RECT without four numbers")
            pin["rects"].setdefault(layer, []).append(tuple(float(value) for value in words[1:]))
    if not lef["pins"]:
        raise ValueError("no PIN")
    return lef


def read_netlist(path):
    text = Path(path).read_text()
    module = re.search(rf"^module\s+{MACRO}\s*\((.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ValueError(f"no module {MACRO}")
    ports = {}
    for direction, high, low, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", module.group(1), re.M):
        names = bits(name, int(high), int(low)) if high else [name]
        for bit in names:
            ports[bit] = direction
    if not ports:
        raise ValueError(f"module {MACRO} declares no ports")
    return ports


def read_gds(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [MACRO]:
        raise ValueError(f"top cells {tops}, expected only {MACRO}")
    top = layout.top_cell()
    box = top.dbbox()
    placed = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        placed[name] = placed.get(name, 0) + instance.size()
    cells = {}
    for name in (PARTITION, PHY):
        cell = layout.cell(name)
        cells[name] = None if cell is None else {
            "shapes": sum(cell.shapes(layer).size() for layer in layout.layer_indexes()),
            "children": cell.child_instances(),
        }
    return {"box": (box.left, box.bottom, box.right, box.top), "placed": placed, "cells": cells}


def read_bumps(path):
    text = Path(path).read_text()
    pad = re.search(r"^set bump_pad\s+(\S+)", text, re.M)
    period = re.search(r"^set m9_period\s+(\S+)", text, re.M)
    width = re.search(r"^set m9_width\s+(\S+)", text, re.M)
    straps = re.search(r"^set m9_straps \{(.*?)^\}", text, re.M | re.S)
    listing = re.search(r"^set bumps \{(.*?)^\}", text, re.M | re.S)
    if not (pad and period and width and straps and listing):
        raise ValueError("no bump_pad, m9_period, m9_width, m9_straps or bumps")
    plan = {
        "pad": float(pad.group(1)), "period": float(period.group(1)), "width": float(width.group(1)),
        "straps": [(net, float(x)) for net, x in re.findall(r"\{(VDD|VSS)\s+(\S+)\}", straps.group(1))],
        "bumps": [(net, float(x), float(y)) for net, x, y in re.findall(r"\{(VDD|VSS)\s+(\S+)\s+(\S+)\}", listing.group(1))],
    }
    if not plan["bumps"] or not plan["straps"]:
        raise ValueError("no bumps or straps listed")
    return plan


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def parse_liberty(text):
    """Groups as (name, arguments, statements), attributes as (name, value)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def body():
        nonlocal position
        statements = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                end = tokens.index(";", position)
                statements.append(("attribute", name, " ".join(tokens[position + 1:end]).strip('"')))
                position = end + 1
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                arguments = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
                position = end + 1
                if tokens[position] == "{":
                    position += 1
                    statements.append(("group", name, arguments, body()))
                    if tokens[position] != "}":
                        raise ValueError("unclosed group")
                    position += 1
                else:
                    position += tokens[position] == ";"
                    statements.append(("complex", name, arguments))
            else:
                raise ValueError(f"unexpected {tokens[position]!r} after {name!r}")
        return statements

    try:
        statements = body()
    except IndexError:
        raise ValueError("the file ends inside a group") from None
    if position != len(tokens) or len(statements) != 1 or statements[0][1] != "library":
        raise ValueError("not one library group")
    return statements[0]


def groups(statements, name):
    return [statement for statement in statements if statement[0] == "group" and statement[1] == name]


def attributes(statements):
    return {statement[1]: statement[2] for statement in statements if statement[0] == "attribute"}


def table_value(table, load):
    """A table's value at the load, linear between its points and beyond its ends, or its single value."""
    complexes = {statement[1]: statement[2] for statement in table[3] if statement[0] == "complex"}
    values = [float(value) for value in ",".join(complexes["values"]).split(",")]
    if "index_1" not in complexes:
        if len(values) != 1:
            raise ValueError(f"{table[1]} has {len(values)} values and no index")
        return values[0]
    points = [float(value) for value in complexes["index_1"][0].split(",")]
    if len(points) != len(values) or len(points) < 2:
        raise ValueError(f"{table[1]} has {len(values)} values on {len(points)} points")
    # A table whose first load lies above the load is extended along its first segment, as a
    # timer does: ports that a large buffer drives get tables from 11.52 fF up.
    if load < points[0]:
        index = 0
    elif load > points[-1]:
        index = len(points) - 2
    else:
        index = next(index for index in range(len(points) - 1) if points[index] <= load <= points[index + 1])
    share = (load - points[index]) / (points[index + 1] - points[index])
    return values[index] + share * (values[index + 1] - values[index])


def read_liberty(path, load):
    library = parse_liberty(Path(path).read_text())
    unit = attributes(library[3]).get("time_unit", "1ns")
    scale = {"1ps": 1.0, "1ns": 1000.0}.get(unit)
    if scale is None:
        raise ValueError(f"time unit {unit}")
    cells = groups(library[3], "cell")
    if [cell[2] for cell in cells] != [[MACRO]]:
        raise ValueError(f"cells {[cell[2] for cell in cells]}, expected only {MACRO}")
    pins = {}

    def collect(statements):
        for statement in statements:
            if statement[0] == "group" and statement[1] == "bus":
                collect(statement[3])
            elif statement[0] == "group" and statement[1] == "pin":
                pins[statement[2][0]] = statement[3]

    collect(cells[0][3])
    view = {"ports": {}, "arcs": {}, "tree": {}}
    for name, statements in pins.items():
        view["ports"][name] = attributes(statements).get("direction")
        for timing in groups(statements, "timing"):
            kind = attributes(timing[3]).get("timing_type", "combinational")
            tables = {table[1]: table_value(table, load) * scale for table in timing[3] if table[0] == "group"}
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                view["tree"][kind] = tables["cell_rise"]
            elif kind in ("setup_rising", "hold_rising"):
                view["arcs"].setdefault(name, {})[kind] = max(tables["rise_constraint"], tables["fall_constraint"])
            elif kind == "rising_edge":
                view["arcs"].setdefault(name, {})["late"] = max(tables["cell_rise"], tables["cell_fall"])
                view["arcs"].setdefault(name, {})["early"] = min(tables["cell_rise"], tables["cell_fall"])
    return view


def slack(text):
    """A slack in ps, or None for a pin without timing (a constant)."""
    try:
        value = float(text)
    except ValueError:
        return None
    return value if abs(value) < 1e20 else None


def read_flat(folder):
    folder = Path(folder)
    facts = {"late": None, "early": None, "boundary": {}}
    for line in (folder / "facts.tsv").read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "clock_pin" and fields[4] not in ("", "INF", "-INF"):
            late, early = float(fields[4]), float(fields[5])
            facts["late"] = late if facts["late"] is None else max(facts["late"], late)
            facts["early"] = early if facts["early"] is None else min(facts["early"], early)
        elif fields[0] == "boundary" and fields[2].startswith("mesh_"):
            # a port's slack is the worst of its leaf pins, and None where no path is timed
            slacks = facts["boundary"].setdefault((fields[1], fields[2]), [None, None])
            for side, values in ((0, fields[9:11]), (1, fields[11:12])):
                for value in filter(lambda value: value is not None, map(slack, values)):
                    slacks[side] = value if slacks[side] is None else min(slacks[side], value)
    if facts["late"] is None:
        raise ValueError("no clock pin arrivals in facts.tsv")
    if not any(None not in slacks for slacks in facts["boundary"].values()):
        raise ValueError("no mesh port slacks in facts.tsv")
    constraints = (folder / "constraints.sdc").read_text()
    derates = dict(re.findall(r"^set_timing_derate -(early|late) (\S+)$", constraints, re.M))
    loads = set(re.findall(r"^set_load -pin_load (\S+) ", constraints, re.M))
    if set(derates) != {"early", "late"} or len(loads) != 1:
        raise ValueError("constraints.sdc gives no single early and late derate or no single output load")
    facts["derate"] = {side: float(value) for side, value in derates.items()}
    facts["load"] = float(loads.pop())
    return facts


# Comparisons
def check_outline(lef, gds):
    x, y = lef["origin"]
    width, height = lef["size"]
    outline = (x, y, x + width, y + height)
    worst = max(abs(a - b) for a, b in zip(outline, gds["box"]))
    report(worst <= 0.001, f"outline: LEF {width:.3f} x {height:.3f} um, GDS top cell box "
           f"{' '.join(f'{value:.3f}' for value in gds['box'])} (largest difference {worst:.4f} um)")


def check_gds_cells(gds):
    partition = gds["cells"][PARTITION]
    placed = gds["placed"].get(PARTITION, 0)
    report(partition is not None and (partition["shapes"] or partition["children"]) and placed == CHANNELS,
           f"GDS: {PARTITION} merged with {partition['shapes'] if partition else 0} shapes and "
           f"{partition['children'] if partition else 0} instances, placed {placed} times")
    phy = gds["cells"][PHY]
    placed = gds["placed"].get(PHY, 0)
    report(phy is not None and not phy["shapes"] and not phy["children"] and placed == 1,
           f"GDS: {PHY} is an empty reference cell, placed {placed} time(s)")


def check_pins(lef, ports, what):
    signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signal))
    extra = sorted(set(signal) - set(ports))
    turned = sorted(name for name in set(ports) & set(signal) if signal[name]["direction"] != ports[name].upper())
    shapeless = sorted(name for name, pin in signal.items() if not pin["rects"])
    report(not (missing or extra or turned or shapeless),
           f"LEF pins against {what}: {len(signal)} signal pins, {len(ports)} ports, {len(missing)} missing "
           f"{missing[:3]}, {len(extra)} extra {extra[:3]}, {len(turned)} of another direction {turned[:3]}, "
           f"{len(shapeless)} without a shape")
    x, y = lef["origin"]
    width, height = lef["size"]
    outside = sorted(name for name, pin in lef["pins"].items() for rects in pin["rects"].values() for rect in rects
                     if rect[0] < x or rect[1] < y or rect[2] > x + width or rect[3] > y + height)
    report(not outside, f"LEF pin shapes inside the outline ({len(outside)} outside {sorted(set(outside))[:3]})")


def check_layers(lef):
    report(sorted(lef["obstructions"]) == OBSTRUCTED,
           f"LEF obstructions on {' '.join(sorted(lef['obstructions'])) or 'no layer'}, expected M1 to M7")
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(net)
        counts = {layer: len(pin["rects"].get(layer, [])) if pin else 0 for layer in SUPPLY_LAYERS}
        report(pin is not None and pin["use"] == use and all(counts.values()),
               f"LEF supply pin {net}: USE {pin['use'] if pin else 'none'}, "
               f"{counts['M8']} M8 and {counts['M9']} M9 shapes")


def check_bumps(lef, plan):
    # Each pad must lie over every M9 strap of its own net that the plan puts under it inside the
    # outline: a strap within the pad's width that passes under its centre. The grid may add
    # straps beside the PHY, and the supply pins repeat some strap pieces, so straps are counted
    # by their x extent and more than planned is allowed.
    half = plan["pad"] / 2
    left = lef["origin"][0]
    right = left + lef["size"][0]
    failed = []
    for net, x, y in plan["bumps"]:
        expected = 0
        for strap_net, centre in plan["straps"]:
            first = int((x - half - centre) // plan["period"])
            for step in range(first, first + 3):
                middle = centre + step * plan["period"]
                low, high = middle - plan["width"] / 2, middle + plan["width"] / 2
                if strap_net == net and low >= max(x - half, left) and high <= min(x + half, right):
                    expected += 1
        pin = lef["pins"].get(net)
        rects = pin["rects"].get("M9", []) if pin else []
        found = {(round(rect[0], 3), round(rect[2], 3)) for rect in rects
                 if rect[0] >= x - half and rect[2] <= x + half and rect[1] <= y <= rect[3]}
        if not found or len(found) < expected:
            failed.append(f"{net} at {x:g} {y:g} over {len(found)} of {expected}")
    report(not failed, f"bump plan: {len(plan['bumps'])} pads, each over the M9 straps of its own net that the plan "
           f"puts there; {len(failed)} not: {failed[:3]}")


def check_liberty_ports(corner, view, ports):
    missing = sorted(set(ports) - set(view["ports"]))
    extra = sorted(set(view["ports"]) - set(ports))
    turned = sorted(name for name in set(ports) & set(view["ports"]) if view["ports"][name] != ports[name])
    report(not (missing or extra or turned),
           f"Liberty {corner} pins against the netlist: {len(view['ports'])} pins, {len(missing)} missing "
           f"{missing[:3]}, {len(extra)} extra {extra[:3]}, {len(turned)} of another direction {turned[:3]}")
    untimed = sorted(name for name, direction in ports.items()
                     if name != "clk" and name not in view["arcs"] and not UNTIMED.match(name))
    trees = sorted(view["tree"])
    report(not untimed and trees == ["max_clock_tree_path", "min_clock_tree_path"],
           f"Liberty {corner} arcs: {len(view['arcs'])} ports timed against clk, {len(untimed)} untimed "
           f"{untimed[:3]}, clk insertion {' to '.join(format(view['tree'][key], '.1f') for key in reversed(trees))} ps")


def channel_ports(view, direction):
    """Arcs of each channel's mesh ports by partition port name, {port: {channel: arcs}}."""
    ports = {}
    for name, arcs in view["arcs"].items():
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        if not match or match.group(1) not in MESH_BUSES or MESH_BUSES[match.group(1)][0] != direction:
            continue
        width = MESH_BUSES[match.group(1)][1]
        index = int(match.group(2))
        port = match.group(1) if width == 1 else f"{match.group(1)}[{index % width}]"
        ports.setdefault(port, {})[index // width] = arcs
    return ports


def check_flat(corner, view, flat):
    # Clock insertion
    # The view gives the clock tree path from the pin without derates, and the flat run the
    # derated arrival behind the SDC's driver on clk, so each end differs by that driver's delay.
    early, late = flat["derate"]["early"], flat["derate"]["late"]
    tree = view["tree"]
    driver_early = flat["early"] / early - tree["min_clock_tree_path"]
    driver_late = flat["late"] / late - tree["max_clock_tree_path"]
    report(abs(driver_early - driver_late) <= TOLERANCE_PS and -TOLERANCE_PS <= driver_early <= 5 * TOLERANCE_PS,
           f"{corner} clock insertion: view {tree['min_clock_tree_path']:.1f} to {tree['max_clock_tree_path']:.1f} ps, "
           f"flat {flat['early']:.1f} to {flat['late']:.1f} ps at derates {early} and {late}; clk driver offset "
           f"{driver_early:.1f} ps early and {driver_late:.1f} ps late, apart by at most {TOLERANCE_PS:g}")

    # Port groups
    # A port's flat slack plus its view arc is the port delay against the reference clock pin,
    # the same figure in all eight channels, so its spread across the channels measures how far
    # the view's port timing departs from the flat run's. Each measure is taken at two partition
    # ports, the one with the worst flat slack and the one with the worst view arc in any
    # channel. A channel's worst arc and worst slack are often different ports, whose figures
    # differ by what the two runs model differently (see the tolerance above).
    measures = {
        "input setup": ("input", "setup_rising", max, lambda arcs, slacks: arcs["setup_rising"] + slacks[0]),
        "input hold": ("input", "hold_rising", max, lambda arcs, slacks: arcs["hold_rising"] + slacks[1]),
        "output setup": ("output", "late", max, lambda arcs, slacks: arcs["late"] + slacks[0]),
        "output hold": ("output", "early", min, lambda arcs, slacks: slacks[1] - arcs["early"]),
    }
    for label, (direction, kind, worst, measure) in measures.items():
        side = 0 if label.endswith("setup") else 1
        timed = {}
        for port, channels in channel_ports(view, direction).items():
            slacks = {index: flat["boundary"].get((f"u_channel_{index}", port), [None, None]) for index in channels}
            pairs = {index: (arcs, slacks[index]) for index, arcs in channels.items()
                     if kind in arcs and slacks[index][side] is not None}
            if pairs:
                timed[port] = pairs
        spread = float("inf")
        figures = {}
        named = "no port"
        if timed:
            by_slack = min(timed, key=lambda port: min(slacks[side] for _, slacks in timed[port].values()))
            by_arc = worst(timed, key=lambda port: worst(arcs[kind] for arcs, _ in timed[port].values()))
            spreads = {}
            for port in (by_slack, by_arc):
                values = {index: measure(*pair) for index, pair in sorted(timed[port].items())}
                spreads[port] = (max(values.values()) - min(values.values()) if len(values) == CHANNELS
                                 else float("inf"), values)
            named = f"{by_slack} (worst flat slack) and {by_arc} (worst view arc)"
            spread, figures = max(spreads.values(), key=lambda item: item[0])
        report(len(figures) == CHANNELS and spread <= TOLERANCE_PS,
               f"{corner} mesh {label}: view arc and flat slack agree across {len(figures)} of {CHANNELS} "
               f"channels within {spread:.1f} ps (at most {TOLERANCE_PS:g}) at {named}, figures "
               f"{' '.join(f'{value:.1f}' for value in figures.values())}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--flat", required=True, help="folder of the flat runs, MODE_CORNER below it")
    parser.add_argument("--lib", action="append", default=[], help="CORNER=PATH, slowest first")
    parser.add_argument("--flat-corners", nargs="+", default=["SS", "FF"])
    arguments = parser.parse_args()

    libraries = dict(item.split("=", 1) for item in arguments.lib if "=" in item)
    if not libraries or len(libraries) != len(arguments.lib):
        report(False, "no Liberty given as CORNER=PATH")
    lef = guarded(f"LEF {arguments.lef}", read_lef, arguments.lef)
    ports = guarded(f"netlist {arguments.netlist}", read_netlist, arguments.netlist)
    gds = guarded(f"GDS {arguments.gds}", read_gds, arguments.gds)
    plan = guarded(f"bump plan {arguments.bumps}", read_bumps, arguments.bumps)
    flats = {corner: guarded(f"flat run {arguments.flat}/func_{corner}", read_flat, Path(arguments.flat) / f"func_{corner}")
             for corner in arguments.flat_corners}
    load = next((flat["load"] for flat in flats.values() if flat), 4.0)
    views = {corner: guarded(f"Liberty {corner} {path}", read_liberty, path, load) for corner, path in libraries.items()}

    if lef and gds:
        check_outline(lef, gds)
    if gds:
        check_gds_cells(gds)
    if lef and ports:
        check_pins(lef, ports, "the netlist")
    if lef:
        check_layers(lef)
    if lef and plan:
        check_bumps(lef, plan)
    for corner, view in views.items():
        if view and ports:
            check_liberty_ports(corner, view, ports)
    timed = [corner for corner, view in views.items() if view and len(view["tree"]) == 2]
    if len(timed) > 1:
        latest = [views[corner]["tree"]["max_clock_tree_path"] for corner in timed]
        report(all(a > b for a, b in zip(latest, latest[1:])),
               f"corner order: clk insertion {' > '.join(f'{corner} {value:.1f}' for corner, value in zip(timed, latest))} ps")
    for corner in arguments.flat_corners:
        if corner not in views:
            report(False, f"no Liberty at {corner} to compare with its flat run")
        elif views[corner] and flats[corner] and len(views[corner]["tree"]) == 2:
            check_flat(corner, views[corner], flats[corner])

    failed = results.count(False)
    if not results:
        report(False, "nothing was checked")
        failed = 1
    print(f"handoff_check: {'FAIL' if failed else 'PASS'}, {len(results) - failed} of {len(results)} checks pass, "
          f"tolerance {TOLERANCE_PS:g} ps")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

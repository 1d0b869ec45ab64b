#!/usr/bin/env python3
"""Writes the top's bump plan: the M9 straps under the bumps for the grid, and the bumps as IR sources."""

import argparse
import math
from pathlib import Path

# chip bump grid: VDD at 25 + 50i in x and y, VSS at 50i
BUMP_PITCH = 50.0
PAD = 16.0
KEEP_OUT = 10.0
BORDER_PITCH = 25.0
PAD_CLEARANCE = 4.0

# M9 straps: pdngen keeps straps of 1 um or more only when the gap is at least their width
STRAP_WIDTH = 1.0
STRAP_STEP = BUMP_PITCH / 24
# gap straps that carry VDD, so that the pads of the border rows west and east of the PHY (x = 41.4
# and 7.4 mod 50 here) have straps of both nets under them
GAP_VDD = (5, 16, 18, 19)

# IR source points along each strap under a pad
SOURCE_STEP = 3.5
SOURCE_MARGIN = 10.0


def strap_nets():
    """Net of each M9 strap in one bump period, by centre x."""
    nets = {}
    reach = PAD / 2 - STRAP_WIDTH / 2
    for index in range(24):
        centre = round(STRAP_STEP / 2 + index * STRAP_STEP, 4)
        if abs(centre - BUMP_PITCH / 2) <= reach:
            nets[centre] = "VDD"
        elif min(centre, BUMP_PITCH - centre) <= reach:
            nets[centre] = "VSS"
        else:
            nets[centre] = "VDD" if index in GAP_VDD else "VSS"
    return nets


def strap_centres(net, west, east, nets):
    """Centres of the net's straps that lie wholly between west and east."""
    first = math.floor(west / BUMP_PITCH) * BUMP_PITCH
    centres = []
    for base in (first + BUMP_PITCH * step for step in range(int((east - first) // BUMP_PITCH) + 2)):
        for centre, strap_net in nets.items():
            x = base + centre
            if strap_net == net and x - STRAP_WIDTH / 2 >= west and x + STRAP_WIDTH / 2 <= east:
                centres.append(round(x, 4))
    return sorted(centres)


def plan(die_width, die_height, core, phy):
    """Bumps as (net, x, y) pad centres."""
    phy_west, phy_south, phy_east, phy_north = phy
    half = PAD / 2
    guard_west = phy_west - KEEP_OUT
    guard_east = phy_east + KEEP_OUT
    guard_north = phy_north + KEEP_OUT

    # north row across the keep-out border, its pads' south edges on the PHY's north edge
    bumps = []
    x = math.ceil((guard_west + half) / BORDER_PITCH) * BORDER_PITCH
    while x <= guard_east - half:
        bumps.append(("VSS" if math.fmod(x, BUMP_PITCH) == 0 else "VDD", x, phy_north + half))
        x += BORDER_PITCH

    # West and east rows just outside the border, from the north corner down to the die edge. They
    # start with VSS, since the PHY's six VSS straps each carry more current than its seven VDD
    # straps. A pad centred on the border sat over VSS straps alone once the PHY, centred on a
    # die of 899.136 um, put the border 0.6 um west of the VSS bump columns.
    for x in (guard_west - half, guard_east + half):
        y = guard_north - BORDER_PITCH
        net = "VSS"
        while y >= core[1] + half - BORDER_PITCH / 2:
            bumps.append((net, round(x, 4), max(y, core[1] + half)))
            net = "VSS" if net == "VDD" else "VDD"
            y -= BORDER_PITCH

    # chip grid, less the bumps over the PHY or beside a border bump
    def clear(x, y):
        over_phy = x + half > phy_west and x - half < phy_east and y - half < phy_north
        near = any(abs(x - other_x) < PAD + PAD_CLEARANCE and abs(y - other_y) < PAD + PAD_CLEARANCE for _, other_x, other_y in bumps)
        inside = core[0] + half <= x <= core[2] - half and core[1] + half <= y <= core[3] - half
        return inside and not over_phy and not near

    grid = []
    for net, offset in (("VSS", 0.0), ("VDD", BUMP_PITCH / 2)):
        for column in range(int(die_width // BUMP_PITCH) + 1):
            for row in range(int(die_height // BUMP_PITCH) + 1):
                x = offset + column * BUMP_PITCH
                y = offset + row * BUMP_PITCH
                if clear(x, y):
                    grid.append((net, x, y))
    return sorted(bumps + grid, key=lambda bump: (bump[0], bump[2], bump[1]))


def source_points(bumps, nets, core, phy):
    """Points on the straps of each bump's net under its pad, up to five along each strap."""
    points = {"VDD": [], "VSS": []}
    # pdngen ends the straps at their last via, so the points keep 10 um from the core's edge
    low = core[1] + SOURCE_MARGIN
    high = core[3] - SOURCE_MARGIN
    for net, x, y in bumps:
        centres = strap_centres(net, x - PAD / 2, x + PAD / 2, nets)
        if not centres:
            raise SystemExit(f"bump_plan: no {net} strap under the bump at {x} {y}")
        heights = sorted({round(min(max(y + step * SOURCE_STEP, low), high), 4) for step in (-2, -1, 0, 1, 2)})
        # pdngen cuts a strap that crosses the PHY's west or east edge short of the keep-out
        centres = [centre for centre in centres
                   if min(abs(centre - phy[0]), abs(centre - phy[2])) >= STRAP_WIDTH or y - PAD / 2 >= phy[3] + KEEP_OUT]
        points[net] += [(centre, height) for centre in centres for height in heights]
    return points


def write_tcl(path, bumps, nets, points):
    lines = [
        "# generated by scripts/bump_plan.py from the floorplan; do not edit",
        f"set bump_pad {PAD}",
        f"set m9_period {BUMP_PITCH}",
        f"set m9_width {STRAP_WIDTH}",
        "",
        "# M9 strap centres in one period, and their nets",
        "set m9_straps {",
    ]
    lines += [f"  {{{nets[centre]} {centre:.4f}}}" for centre in sorted(nets)]
    lines += ["}", "", "# bump pad centres in um", "set bumps {"]
    lines += [f"  {{{net} {x:.4f} {y:.4f}}}" for net, x, y in bumps]
    lines += ["}", "", "# IR sources on M9, the same points that sign-off is given", "set bump_sources {"]
    lines += [f"  {{{net} {x:.4f} {y:.4f}}}" for net in ("VDD", "VSS") for x, y in points[net]]
    lines += ["}", ""]
    path.write_text("\n".join(lines))


def write_toml(path, points):
    lines = [
        "# generated by scripts/bump_plan.py from the floorplan; do not edit",
        "# Each bump feeds the M9 straps of its net under its 16 um pad, at up to five points a strap.",
        "[power]",
    ]
    for net in ("VDD", "VSS"):
        items = ", ".join(f'["M9", {x:.4f}, {y:.4f}]' for x, y in points[net])
        lines.append(f"sources.{net} = [{items}]")
    lines.append("")
    path.write_text("\n".join(lines))


def floorplan(path):
    """Die, core and PHY boxes in um from the floorplan database."""
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    phy = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "d2d_phy")
    box = phy.getBBox()

    def microns(rect):
        return tuple(value / dbu for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))

    return die.xMax() / dbu, die.yMax() / dbu, microns(core), microns(box)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", type=Path, help="floorplan database")
    parser.add_argument("--tcl", type=Path, default=Path("flow/top/bumps.tcl"))
    parser.add_argument("--toml", type=Path, default=Path("signoff/crayfish_sb.bumps.toml"))
    arguments = parser.parse_args()

    die_width, die_height, core, phy = floorplan(arguments.odb)
    nets = strap_nets()
    bumps = plan(die_width, die_height, core, phy)
    points = source_points(bumps, nets, core, phy)
    arguments.tcl.parent.mkdir(parents=True, exist_ok=True)
    arguments.toml.parent.mkdir(parents=True, exist_ok=True)
    write_tcl(arguments.tcl, bumps, nets, points)
    write_toml(arguments.toml, points)
    counts = {net: sum(1 for bump in bumps if bump[0] == net) for net in ("VDD", "VSS")}
    print(f"bump_plan: {counts['VDD']} VDD and {counts['VSS']} VSS bumps, "
          f"{len(points['VDD'])} and {len(points['VSS'])} source points")


if __name__ == "__main__":
    main()

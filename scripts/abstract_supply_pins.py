#!/usr/bin/env python3
"""Write the top's abstract LEF for chip integration from the one that OpenROAD writes.

write_abstract_lef gives VDD and VSS only the M9 pads of the bump plan, and an obstruction over
the whole block on every layer, M8 and M9 included. The chip's router must see the M8 and M9
supply straps as pins of their nets and may use the rest of those two layers, so the straps
(listed by flow/top/abstract.tcl from the routed database) become ports, and the obstructions
keep M1 to M7 only, the layers that the block's signals use.

usage: abstract_supply_pins.py WHOLE.lef STRAPS.tsv OUT.lef
"""
import re
import sys

OBSTRUCTED = {f"M{index}" for index in range(1, 8)}
SUPPLIES = ("VDD", "VSS")


def read_straps(path):
    straps = {net: {"M8": [], "M9": []} for net in SUPPLIES}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split("\t")
            if len(fields) != 6 or fields[0] not in straps or fields[1] not in ("M8", "M9"):
                sys.exit(f"abstract_supply_pins: {path} line {number} is not a supply strap on M8 or M9")
            straps[fields[0]][fields[1]].append(tuple(float(value) for value in fields[2:]))
    for net, layers in straps.items():
        if not layers["M9"]:
            sys.exit(f"abstract_supply_pins: no M9 strap of {net} in {path}")
    return straps


def strap_port(rects):
    lines = ["    PORT"]
    for layer in ("M8", "M9"):
        if rects[layer]:
            lines.append(f"      LAYER {layer} ;")
            lines += [f"        RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;" for x1, y1, x2, y2 in sorted(set(rects[layer]))]
    lines.append("    END")
    return lines


def rewrite(lines, straps):
    out = []
    pins_done = set()
    in_obs = False
    keep_layer = True
    for line in lines:
        stripped = line.strip()
        match = re.match(r"END (VDD|VSS)$", stripped)
        if match:
            out += strap_port(straps[match.group(1)])
            pins_done.add(match.group(1))
        if stripped == "OBS":
            in_obs = True
            out.append(line)
            continue
        if in_obs:
            if stripped == "END":
                in_obs = False
            else:
                layer = re.match(r"LAYER (\S+)", stripped)
                if layer:
                    keep_layer = layer.group(1) in OBSTRUCTED
                if not keep_layer:
                    continue
        out.append(line)
    missing = [net for net in SUPPLIES if net not in pins_done]
    if missing:
        sys.exit(f"abstract_supply_pins: no PIN {' '.join(missing)} in the abstract")
    return out


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip().splitlines()[-1])
    whole, table, output = sys.argv[1:]
    with open(whole) as lef:
        lines = lef.read().splitlines()
    straps = read_straps(table)
    result = rewrite(lines, straps)
    with open(output, "w") as lef:
        lef.write("\n".join(result) + "\n")
    for net in SUPPLIES:
        print(f"abstract_supply_pins: {net} gets {len(set(straps[net]['M8']))} M8 and "
              f"{len(set(straps[net]['M9']))} M9 straps as a port")


if __name__ == "__main__":
    main()

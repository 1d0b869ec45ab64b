#!/usr/bin/env python3
"""Write the partition's abstract LEF with each supply pin rectangle cut into abutting pieces.

The power grid analysis (the flow's drop estimate and sign-off's ir check) gives each supply
pin shape of a macro one node at its centre and draws the macro's current through those nodes.
The abstract that OpenROAD writes has one rectangle for each M6 strap across the whole
partition, so all of a partition's current entered the top's grid on one column of nodes at the
partition's centre. Cut into pieces of at most --piece um, the same metal gives a node every few
microns along each strap, as the M7 straps above it meet it. The metal, and so the layout, does
not change: only the pin's description does.

usage: split_supply_pins.py IN.lef OUT.lef [--piece UM]
"""
import argparse
import math
import re
import sys


def split(lines, piece_um):
    out = []
    units = None
    pin = None
    use = None
    layer = None
    buffered = []
    cut = 0
    pieces = 0
    for line in lines:
        m = re.match(r"\s*DATABASE MICRONS (\d+)\s*;", line)
        if m:
            units = int(m.group(1))
        m = re.match(r"\s*PIN (\S+)", line)
        if m:
            pin = m.group(1)
            use = None
        if pin is not None and re.match(r"\s*USE (POWER|GROUND)\s*;", line):
            use = line.split()[1]
        if pin is not None and re.match(r"\s*END " + re.escape(pin) + r"\s*$", line):
            pin = None
            use = None
        m = re.match(r"\s*LAYER (\S+)\s*;", line)
        if m:
            layer = m.group(1)
        m = re.match(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if m and pin is not None and use is not None:
            if units is None:
                raise SystemExit("split_supply_pins: RECT before DATABASE MICRONS")
            indent = m.group(1)
            x1, y1, x2, y2 = (round(float(v) * units) for v in m.groups()[1:])
            horizontal = (x2 - x1) >= (y2 - y1)
            lo, hi = (x1, x2) if horizontal else (y1, y2)
            n = max(1, math.ceil((hi - lo) / (piece_um * units)))
            edges = [lo + (hi - lo) * i // n for i in range(n + 1)]
            for a, b in zip(edges, edges[1:]):
                box = (a, y1, b, y2) if horizontal else (x1, a, x2, b)
                out.append("%sRECT %s ;\n" % (indent, " ".join("%.3f" % (v / units) for v in box)))
            cut += 1
            pieces += n
            continue
        out.append(line)
    return out, cut, pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--piece", type=float, default=5.4)
    args = parser.parse_args()
    with open(args.input) as handle:
        lines = handle.readlines()
    out, cut, pieces = split(lines, args.piece)
    if cut == 0:
        sys.exit("split_supply_pins: no supply pin rectangle in %s" % args.input)
    with open(args.output, "w") as handle:
        handle.writelines(out)
    print("split_supply_pins: %d supply rectangles written as %d pieces of at most %.2f um"
          % (cut, pieces, args.piece))


if __name__ == "__main__":
    main()

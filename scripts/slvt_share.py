#!/usr/bin/env python3
"""Share of SLVT cells at each level and over the block, from the levels' netlists."""
import argparse
import re
import sys
from pathlib import Path

# specification's limit
SLVT_LIMIT_PCT = 25.0
PARTITION_COPIES = 8

# Standard cells end in their flavour. Taps, fill and decap are physical cells with no logic,
# so they are left out of the count.
CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w\[\]\.$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="top netlist (module crayfish_sb)")
parser.add_argument("--partition", required=True, help="partition netlist (module crayfish_channel)")
parser.add_argument("--out", help="summary file")
args = parser.parse_args()

failures = []
lines = []


def fail(text):
    failures.append(text)
    lines.append(f"FAIL {text}")


def finish():
    lines.append("slvt_share: " + ("FAIL" if failures else "PASS"))
    if args.out:
        Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


def masters(path, module):
    """Master name of every instance in one module of a netlist."""
    found = []
    inside = False
    for line in Path(path).read_text().splitlines():
        if re.match(rf"^\s*module\s+{module}\b", line):
            inside = True
            continue
        if not inside:
            continue
        if re.match(r"^\s*endmodule\b", line):
            return found
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            found.append(match.group(1))
    return None


def count(found):
    cells = [name for name in found if CELL.search(name) and not name.startswith(PHYSICAL)]
    slvt = [name for name in cells if name.endswith("_ASAP7_75t_SL")]
    return len(cells), len(slvt)


levels = {}
for name, path, module in (("top", args.top, "crayfish_sb"), ("partition", args.partition, "crayfish_channel")):
    if not Path(path).is_file():
        fail(f"{path} missing")
        continue
    found = masters(path, module)
    if found is None:
        fail(f"module {module} not found whole in {path}")
        continue
    levels[name] = found
if failures:
    finish()

copies = levels["top"].count("crayfish_channel")
if copies != PARTITION_COPIES:
    fail(f"{copies} partition instances in the top, {PARTITION_COPIES} expected")

top_cells, top_slvt = count(levels["top"])
partition_cells, partition_slvt = count(levels["partition"])
block_cells = top_cells + PARTITION_COPIES * partition_cells
block_slvt = top_slvt + PARTITION_COPIES * partition_slvt
for name, cells, slvt in (("top", top_cells, top_slvt), ("partition", partition_cells, partition_slvt),
                          ("block", block_cells, block_slvt)):
    if not cells:
        fail(f"{name}: no standard cells counted")
        continue
    share = 100.0 * slvt / cells
    lines.append(f"{name}: {slvt} SLVT of {cells} cells, {share:.1f}% (limit {SLVT_LIMIT_PCT:.0f}%)")
    if share > SLVT_LIMIT_PCT:
        fail(f"{name}: SLVT share {share:.1f}% above {SLVT_LIMIT_PCT:.0f}%")
finish()

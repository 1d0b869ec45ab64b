#!/usr/bin/env python3
"""Clock insertion delay and skew over both levels, from the clock arrivals of a flat timing run."""
import argparse
import sys
from pathlib import Path

# specification's limits at the slow corner, in ps
INSERTION_LIMIT = 595.0
SKEW_LIMIT = 100.0

# The PHY samples its TX pins 150 ps after its clock pin (its data sheet), so its sampling point
# is the pin's arrival plus 150 ps, and the pin itself is meant to be clocked that much early.
PHY_INTERNAL_LATENCY = 150.0

parser = argparse.ArgumentParser()
parser.add_argument("facts", help="facts.tsv of scripts/flat_timing.py at SS in func")
parser.add_argument("--out", help="summary file")
args = parser.parse_args()

failures = []
lines = []


def fail(text):
    failures.append(text)
    lines.append(f"FAIL {text}")


def finish():
    lines.append("clock_insertion: " + ("FAIL" if failures else "PASS"))
    if args.out:
        Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


path = Path(args.facts)
if not path.is_file():
    fail(f"{path} missing")
    finish()

figures = {}
pins = []
for line in path.read_text().splitlines():
    fields = line.split("\t")
    if fields[0] == "figure" and len(fields) == 3:
        figures[fields[1]] = fields[2]
    elif fields[0] == "clock_pin":
        if len(fields) != 6:
            fail(f"unparsed line: {line}")
            continue
        pins.append(fields[1:])

# the run must be the slow corner in func with a propagated clock
for name, wanted in (("corner", "SS"), ("mode", "func"), ("clocks", "propagated")):
    if figures.get(name) != wanted:
        fail(f"run has {name} {figures.get(name)}, {wanted} needed")


def level(pin):
    return pin.split("/")[0] if pin.startswith("u_channel_") else "top"


# groups of the tree's balance, by instance name
GROUPS = (
    ("partitions", ("u_channel_",)),
    ("queues", ("g_queue[",)),
    ("arbiter", ("u_tx_arbiter/",)),
    ("tx_beat", ("u_tx_beat/",)),
    ("rx_beat", ("u_rx_beat/",)),
    ("PHY sampling point", ("u_phy/",)),
)


def group(pin):
    for name, prefixes in GROUPS:
        if pin.startswith(prefixes):
            return name
    return "other hub"


sampling = []
phy = []
for kind, pin, cell, late, early in pins:
    try:
        late, early = float(late), float(early)
    except ValueError:
        fail(f"{pin} sees no clock")
        continue
    if kind == "phy":
        phy.append((pin, late, early))
        sampling.append((late + PHY_INTERNAL_LATENCY, "phy sampling point", pin))
    else:
        sampling.append((late, kind, pin))

counts = {kind: sum(1 for entry in pins if entry[0] == kind) for kind in ("register", "sram", "phy")}
for kind, count in counts.items():
    if not count:
        fail(f"no {kind} clock pin in {path}")
if len(phy) != 1:
    fail(f"{len(phy)} PHY clock pins, one expected")
if failures:
    finish()

# Figures
# Arrivals are the late ones at the slow corner, 5% derate included, so the figures are
# those that setup sees.
latest = max(sampling)
earliest = min(sampling)
skew = latest[0] - earliest[0]
registers = [entry for entry in sampling if entry[1] == "register"]
mean = sum(entry[0] for entry in registers) / len(registers)
lines.append(f"clock pins: {counts['register']} registers, {counts['sram']} SRAMs, {counts['phy']} PHY")
lines.append(f"insertion max {latest[0]:.1f} ps at {latest[2]} ({latest[1]}), limit {INSERTION_LIMIT:.0f}")
lines.append(f"insertion min {earliest[0]:.1f} ps at {earliest[2]} ({earliest[1]})")
lines.append(f"skew {skew:.1f} ps, limit {SKEW_LIMIT:.0f}")
for name in sorted({level(entry[2]) for entry in sampling}):
    times = [entry[0] for entry in sampling if level(entry[2]) == name]
    lines.append(f"  {name}: {len(times)} sampling points, {min(times):.1f} to {max(times):.1f} ps")
lines.append("by group (sampling points, mean, earliest, latest in ps):")
for name in [entry[0] for entry in GROUPS] + ["other hub"]:
    times = [entry[0] for entry in sampling if group(entry[2]) == name]
    if not times:
        fail(f"no clock pin in group {name}")
        continue
    lines.append(f"  {name:<20} {len(times):6d} {sum(times) / len(times):8.1f} {min(times):8.1f} {max(times):8.1f}")
phy_pin, phy_late, phy_early = phy[0]
lines.append(f"PHY clock pin {phy_late:.1f} ps, {phy_late - mean:+.1f} ps from the register mean of {mean:.1f} ps "
             f"(planned about -{PHY_INTERNAL_LATENCY:.0f}); its sampling point {phy_late + PHY_INTERNAL_LATENCY:.1f} ps")
if latest[0] > INSERTION_LIMIT:
    fail(f"insertion {latest[0]:.1f} ps at {latest[2]} above {INSERTION_LIMIT:.0f}")
if skew > SKEW_LIMIT:
    fail(f"skew {skew:.1f} ps above {SKEW_LIMIT:.0f}")
finish()

#!/usr/bin/env python3
"""Flat timing of both levels in OpenSTA, judged against the top's limits."""
import argparse
import fnmatch
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--corner", required=True, choices=["SS", "FF"])
parser.add_argument("--mode", required=True, choices=["func", "shift"])
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--partition-netlist", required=True)
parser.add_argument("--top-spef")
parser.add_argument("--partition-spef")
parser.add_argument("--no-parasitics", action="store_true",
                    help="time without parasitics (placed databases only)")
parser.add_argument("--ideal-clocks", action="store_true",
                    help="leave the clock ideal (placed databases without a tree only)")
parser.add_argument("--open-gates", action="store_true",
                    help="in shift, let every clock gate whose test enable is 1 pass its clock")
parser.add_argument("--limits", default="signoff/crayfish_sb.limits.toml")
parser.add_argument("--partition-config", default="signoff/crayfish_channel.toml")
parser.add_argument("--threads", default="2")
parser.add_argument("--out", required=True)
args = parser.parse_args()
if args.open_gates and args.mode != "shift":
    parser.error("--open-gates is only allowed with --mode shift")
run_name = f"{args.mode} {'open gates ' if args.open_gates else ''}{args.corner}"

failures = []
lines = []


def fail(text):
    failures.append(text)
    lines.append(f"FAIL {text}")


def say(text):
    lines.append(text)


def finish():
    lines.append(f"flat_timing {run_name}: " + ("FAIL" if failures else "PASS"))
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
for stale in ("facts.tsv", "summary.txt", "constraints.sdc", "stitch.txt"):
    (out / stale).unlink(missing_ok=True)

# inputs
needed = [args.top_netlist, args.partition_netlist, args.limits, args.partition_config]
if args.no_parasitics:
    parasitics = "none"
else:
    if not args.top_spef or not args.partition_spef:
        fail("both SPEF files are needed, or --no-parasitics")
        finish()
    needed += [args.top_spef, args.partition_spef]
    parasitics = "extracted"
for path in needed:
    if not Path(path).is_file():
        fail(f"input missing: {path}")
if failures:
    finish()

limits = tomllib.loads(Path(args.limits).read_text())
partition_config = tomllib.loads(Path(args.partition_config).read_text())

# Edge nets
# Each copy's port nets are joined to the top's nets, so that a net across a partition edge carries
# the wire on both sides of the pin. A refusal fails the run, and the session still goes ahead on
# what was joined, so that its other findings are reported too.
top_spef = partition_spef = ""
stitch_lines = []
stitch_seconds = 0.0
if parasitics == "extracted":
    top_spef = str(out / "top_stitched.spef")
    partition_spef = str(out / "partition_internal.spef")
    start = time.monotonic()
    stitch = subprocess.run([sys.executable, "scripts/flat_stitch.py", "--top-spef", args.top_spef,
                             "--partition-spef", args.partition_spef, "--top-out", top_spef,
                             "--partition-out", partition_spef], capture_output=True, text=True)
    stitch_seconds = time.monotonic() - start
    (out / "stitch.txt").write_text(stitch.stdout + stitch.stderr)
    for line in stitch.stdout.splitlines():
        if line.startswith("FAIL stitch: "):
            fail(line[len("FAIL "):])
        elif line.startswith("stitch: ") and line not in ("stitch: PASS", "stitch: FAIL"):
            stitch_lines.append(line)
    if stitch.returncode != 0 and not any(text.startswith("stitch: ") for text in failures):
        fail(f"stitch: exit {stitch.returncode}, see {out / 'stitch.txt'}")
    if not (Path(top_spef).is_file() and Path(partition_spef).is_file()):
        fail("stitch: no joined SPEF written")
        lines.extend(stitch_lines)
        finish()

# the session
environment = dict(os.environ, FLAT_OUT=str(out), FLAT_CORNER=args.corner, FLAT_MODE=args.mode,
                   FLAT_TOP_NETLIST=args.top_netlist, FLAT_PARTITION_NETLIST=args.partition_netlist,
                   FLAT_TOP_SPEF=top_spef, FLAT_PARTITION_SPEF=partition_spef,
                   FLAT_PARASITICS=parasitics, FLAT_CLOCKS="ideal" if args.ideal_clocks else "propagated",
                   FLAT_OPEN_GATES="1" if args.open_gates else "0")
log_path = out / "sta.log"
start = time.monotonic()
with open(log_path, "w") as log:
    result = subprocess.run(["sta", "-no_splash", "-threads", args.threads, "-exit", "scripts/flat_timing.tcl"],
                            stdout=log, stderr=subprocess.STDOUT, env=environment)
session_seconds = time.monotonic() - start
log_text = log_path.read_text()
if result.returncode != 0 or "flat_timing: done" not in log_text:
    errors = [line for line in log_text.splitlines() if "Error" in line or "flat_timing:" in line]
    fail(f"sta session did not finish (exit {result.returncode}): {' / '.join(errors[-3:]) or 'see ' + str(log_path)}")
    finish()

# SPEF names that the netlists lack
lost = re.findall(r"^Warning \d+: \S+\.spef line \d+, .* not found", log_text, re.M)
if lost:
    fail(f"parasitics: {len(lost)} names of the SPEF not found in the netlists")

# facts
figures = {}
boundary = []
clock_pins = []
listed = []
gates = []
gated = []
widths = {"figure": 3, "boundary": 12, "clock_pin": 6, "unannotated": 3, "clock_gate": 4, "gated_register": 6}
for line_number, line in enumerate((out / "facts.tsv").read_text().splitlines(), 1):
    fields = line.split("\t")
    if widths.get(fields[0]) != len(fields):
        fail(f"facts: line {line_number} of facts.tsv not understood: {line[:80]}")
    elif fields[0] == "figure":
        figures[fields[1]] = fields[2]
    elif fields[0] == "boundary":
        boundary.append(fields[1:])
    elif fields[0] == "clock_pin":
        clock_pins.append(fields[1:])
    elif fields[0] == "unannotated":
        listed.append(fields[1:3])
    elif fields[0] == "clock_gate":
        gates.append(fields[1:])
    elif fields[0] == "gated_register":
        gated.append(fields[1:])


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if abs(value) < 1e20 else None


def figure(name):
    value = number(figures.get(name, ""))
    if value is None:
        fail(f"figure {name} missing or unparsed")
    return value


clocks = "ideal" if args.ideal_clocks else "propagated"
gate_state = ", clock gates opened" if args.open_gates else ""
say(f"corner {args.corner}, mode {args.mode}{gate_state}, parasitics {parasitics}, clocks {clocks}, "
    f"{figures.get('instances')} instances")
say(f"run time: stitch {stitch_seconds:.0f} s, sta session {session_seconds:.0f} s")
lines.extend(stitch_lines)
if parasitics == "extracted":
    # Drivers on no net, or on a net without loads (a tree's dummy loads, unstitched scan inputs
    # on a placed database), have nothing to annotate. Any other driver without parasitics fails,
    # and so does a driver whose net the parasitics cover only in part.
    unannotated = figure("unannotated_drivers")
    partial = figure("partially_annotated_drivers")
    loaded = [name for name, loads in listed if loads != "0"]
    say(f"drivers without parasitics: {len(loaded)}, drivers with no load: {len(listed) - len(loaded)}, "
        f"partly annotated: {figures.get('partially_annotated_drivers')}")
    if partial:
        fail(f"parasitics: {partial:.0f} drivers partly annotated (listed in annotation.rpt)")
    unchecked = figure("unannotated_unchecked")
    if unannotated is not None and unchecked is not None and len(listed) + unchecked != unannotated:
        fail(f"parasitics: {len(listed)} of {unannotated:.0f} unannotated drivers were read")
    if loaded:
        more = f" (and {unchecked:.0f} more not looked at)" if unchecked else ""
        fail(f"parasitics: {len(loaded)} drivers have none{more}, first {loaded[0]}")

# Constraints as read
# Sign-off wants 5% derates early and late on cells and nets, and the clock's period and
# uncertainty within the specification's limits. The SDC sets them, so here they are read back.
sdc = (out / "constraints.sdc").read_text()
for side, factor in (("early", 0.95), ("late", 1.05)):
    for kind in ("cell_delay", "net_delay"):
        pattern = rf"^set_timing_derate(?: -{kind})? -{side} {factor}0*\s*$"
        if not re.search(pattern, sdc, re.M):
            fail(f"constraints: no {side} {kind} derate of {factor}")
clock = re.search(r"^create_clock -name (\S+) -period ([\d.]+)", sdc, re.M)
if not clock:
    fail("constraints: no clock")
    finish()
period = float(clock.group(2))
entry = next(entry for entry in limits["timing"]["clock"] if args.mode in entry.get("modes", [args.mode]))
if abs(period - entry["period_ns"] * 1000) > 0.05:
    fail(f"constraints: period {period:.0f} ps is not the {args.mode} clock's {entry['period_ns'] * 1000:.0f} ps")

# The mode's own hold on scan_en, as sign-off times it. A free scan_en starts paths that no mode
# has, through its repeater tree into the gated outputs.
held = {"func": "0", "shift": "1"}[args.mode]
if figures.get("scan_en") != held:
    fail(f"constraints: scan_en is {figures.get('scan_en')} in {args.mode}, not held at {held}")
hold_limit, setup_limit = (value * 1000 for value in entry["uncertainty_ns"])
for side, limit in (("setup", setup_limit), ("hold", hold_limit)):
    found = re.search(rf"^set_clock_uncertainty -{side} ([\d.]+)", sdc, re.M)
    if not found or float(found.group(1)) < limit - 0.05:
        fail(f"constraints: {side} uncertainty below {limit:.0f} ps")
say(f"period {period:.0f} ps, uncertainty {setup_limit:.0f} ps setup and {hold_limit:.0f} ps hold, derates 5% read back, "
    f"scan_en at {figures.get('scan_en')}")

# slack
setup_wns = figure("setup_wns_ps")
setup_tns = figure("setup_tns_ps")
hold_wns = figure("hold_wns_ps")
hold_tns = figure("hold_tns_ps")
if None not in (setup_wns, setup_tns, hold_wns, hold_tns):
    for check, wns, tns in (("setup", setup_wns, setup_tns), ("hold", hold_wns, hold_tns)):
        say(f"{check} WNS {wns:.1f} ps, TNS {tns:.1f} ps, {figures.get(check + '_failing_endpoints')} failing "
            f"endpoints, worst from {figures.get(check + '_worst_start')} to {figures.get(check + '_worst_end')}")
    if setup_wns < 0:
        fail(f"setup WNS {setup_wns:.1f} ps")
    if hold_wns < 0:
        fail(f"hold WNS {hold_wns:.1f} ps")
for report in ("setup_paths.rpt", "hold_paths.rpt", "boundary_paths.rpt"):
    if "Startpoint" not in (out / report).read_text():
        fail(f"{report} holds no path")

# Clock gates and the registers behind them
# In shift, the SI pins behind the gates carry the chains. The plain shift run reports them, and
# the run with open gates must time them.
if args.mode == "shift":
    shut = [name for name, test_enable, enable in gates if enable == "0"]
    not_in_test = [name for name, test_enable, enable in gates if test_enable != "1"]
    opened = figure("clock_gates_opened")
    say(f"clock gates: {len(gates)}, test enable at 1 in {len(gates) - len(not_in_test)}, enable held at 0 in "
        f"{len(shut)}{' (first ' + shut[0] + ')' if shut else ''}, opened {opened or 0:.0f}")
    for group, members in (("clock gates", gated), ("gates with the enable held at 0", [
            register for register in gated if register[1] in shut])):
        scan_ins = [(name, number(hold), number(setup)) for name, gate, kind, hold, setup in members if kind == "SI"]
        timed = [(hold, name) for name, hold, setup in scan_ins if hold is not None]
        text = (f"registers behind {group}: {len(members)}, {len(scan_ins)} with an SI pin, "
                f"{len(timed)} of those timed in hold")
        if timed:
            worst_hold, worst_pin = min(timed)
            worst_setup = min((setup for name, hold, setup in scan_ins if setup is not None), default=None)
            text += (f", worst SI hold slack {worst_hold:.1f} ps at {worst_pin}/SI, worst SI setup slack "
                     f"{'-' if worst_setup is None else format(worst_setup, '.1f')} ps")
        say(text)
    if figure("gated_registers") != len(gated):
        fail(f"facts: {len(gated)} of {figures.get('gated_registers')} registers behind clock gates read")
    timed = [register for register in gated if register[2] == "SI" and number(register[3]) is not None]
    if args.open_gates:
        if not gates:
            fail("open gates: no clock gate found")
        if not_in_test:
            fail(f"open gates: {len(not_in_test)} clock gates have a test enable that is not 1 in shift, "
                 f"first {not_in_test[0]}")
        if not timed:
            fail("open gates: no timed path ends at the SI pin of a register behind a clock gate")

# Clock arrival
# Port budgets count from the mean clock arrival at a partition's registers, as in sign-off.
late_by_pin = {}
unclocked = figure("unclocked_clock_pins")
if args.open_gates and unclocked is not None:
    say(f"clock pins without a clock: {unclocked:.0f} of {len(clock_pins)}")
if unclocked:
    if args.mode == "func" or args.open_gates:
        fail(f"{unclocked:.0f} clock pins of registers, SRAMs or the PHY see no clock")
    else:
        say(f"note: {unclocked:.0f} clock pins see no clock in shift (behind clock gates whose enable is constant 0 "
            f"there, which OpenSTA takes as closed whatever the test enable, and which --open-gates opens)")
mean_latency = {}
for kind, pin, cell, late, early in clock_pins:
    late, early = number(late), number(early)
    if kind != "register" or late is None or early is None:
        continue
    owner = pin.split("/")[0] if pin.startswith("u_channel_") else "top"
    mean_latency.setdefault(owner, []).append((late + early) / 2)
mean_latency = {owner: sum(values) / len(values) for owner, values in mean_latency.items()}
if args.ideal_clocks:
    mean_latency = {owner: 0.0 for owner in mean_latency}


# Partition boundaries
# Budgets per port group come from the partition's sign-off configuration: the first
# [[timing.port]] entry whose name matches, in this mode.
def budget(port):
    base = port.split("[")[0]
    for entry in partition_config.get("timing", {}).get("port", []):
        if args.mode in entry.get("modes", [args.mode]) and fnmatch.fnmatch(base, entry["name"]):
            return entry["name"], entry
    return None, None


# The partition's SDC makes setup from and to its scan ports false in func, where they carry
# nothing, so their budgets are judged in shift only.
test_ports = [pattern for entry in partition_config.get("inserted", []) for pattern in entry.get("ports", [])]

groups = {}
untimed = 0
test_pins = 0
for partition, port, direction, pin, rise, fall, early_rise, early_fall, slack_rise, slack_fall, hold_slack in boundary:
    if port == "clk":
        continue
    if args.mode == "func" and any(fnmatch.fnmatch(port, pattern) for pattern in test_ports):
        test_pins += 1
        continue
    # required time of each transition, where it is timed
    required = [number(arrival) + number(slack) for arrival, slack in ((rise, slack_rise), (fall, slack_fall))
                if number(arrival) is not None and number(slack) is not None]
    late = [value for value in (number(rise), number(fall)) if value is not None]
    early = [value for value in (number(early_rise), number(early_fall)) if value is not None]
    setup_slack = min((number(value) for value in (slack_rise, slack_fall) if number(value) is not None), default=None)
    hold_slack = number(hold_slack)
    if not late or not required or setup_slack is None:
        untimed += 1
        continue
    name, entry = budget(port)
    if entry is None:
        fail(f"boundary: {port} matches no [[timing.port]] entry")
        continue
    key = (partition, "other" if name == "*" else name, direction)
    latency = mean_latency.get(partition)
    if latency is None:
        fail(f"boundary: no clocked register in {partition}")
        continue
    if direction == "input":
        used = max(late) - latency
        allowed = entry["input_ns"][1] * 1000
        early_used = min(early) - latency if early else None
    else:
        used = period + latency - setup_limit - min(required)
        allowed = entry["output_ns"][1] * 1000
        early_used = None
    group = groups.setdefault(key, {"pins": 0, "setup": None, "hold": None, "used": None, "early": None,
                                    "arrival": None, "allowed": allowed,
                                    "allowed_early": entry["input_ns"][0] * 1000 if direction == "input" else None})
    group["pins"] += 1
    group["setup"] = setup_slack if group["setup"] is None else min(group["setup"], setup_slack)
    if hold_slack is not None:
        group["hold"] = hold_slack if group["hold"] is None else min(group["hold"], hold_slack)
    group["used"] = used if group["used"] is None else max(group["used"], used)
    group["arrival"] = max(late) if group["arrival"] is None else max(group["arrival"], max(late))
    if early_used is not None:
        group["early"] = early_used if group["early"] is None else min(group["early"], early_used)
if not groups:
    fail("boundary: no timed partition port")

with open(out / "boundary.tsv", "w") as table:
    table.write("partition\tgroup\tdirection\tpins\tsetup_slack_ps\thold_slack_ps\tlatest_arrival_ps"
                "\tmean_clock_ps\toutside_used_ps\tbudget_ps\tearliest_input_after_clock_ps\n")
    for (partition, name, direction), group in sorted(groups.items()):
        def cell(value):
            return "" if value is None else f"{value:.1f}"
        table.write(f"{partition}\t{name}\t{direction}\t{group['pins']}\t{cell(group['setup'])}\t{cell(group['hold'])}"
                    f"\t{cell(group['arrival'])}\t{cell(mean_latency[partition])}\t{cell(group['used'])}"
                    f"\t{group['allowed']:.0f}\t{cell(group['early'])}\n")
say(f"partition boundaries: {len(groups)} port groups, {untimed} leaf pins without timing (constants), "
    f"{test_pins} scan port pins not judged in func, table in boundary.tsv")
worst = min(groups.values(), key=lambda group: group["setup"]) if groups else None
for (partition, name, direction), group in sorted(groups.items()):
    say(f"  {partition} {name} {direction}s: setup {group['setup']:.1f} ps, hold "
        f"{'-' if group['hold'] is None else format(group['hold'], '.1f')} ps, outside uses "
        f"{group['used']:.1f} of {group['allowed']:.0f} ps")

# The partition is signed off alone against these budgets, so a group that takes more of the
# cycle outside, or changes earlier than the hold budget allows, breaks the block on a partition
# build that meets them.
for (partition, name, direction), group in sorted(groups.items()):
    if group["used"] > group["allowed"]:
        fail(f"budget: {partition} {name} {direction}s use {group['used']:.1f} ps outside the partition, "
             f"above the budget of {group['allowed']:.0f} ps")
    if group["allowed_early"] is not None and group["early"] is not None and group["early"] < group["allowed_early"]:
        fail(f"budget: {partition} {name} {direction}s change {group['early']:.1f} ps after the partition's mean "
             f"clock at the earliest, before the hold budget of {group['allowed_early']:.0f} ps")
finish()

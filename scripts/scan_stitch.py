# Stitch the scan flops of a placed block into chains by location
import itertools
import os
import re
import sys

import odb

SCAN_FLOP = re.compile(r"SDFH")
PLAIN_STATE = re.compile(r"(DFF|DHL|DLL|SDFL)")
PASS_CELL = re.compile(r"(BUF|HB)")
SYNCHRONIZERS = ("sync_2ff",)
RESET_COPIES = ("reset_copy",)
RTL_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl")


def fail(message):
    print(f"scan_stitch: ERROR {message}", flush=True)
    sys.exit(1)


def centre(box):
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def single_output(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return outputs[0] if len(outputs) == 1 else None


# plain OpenDB, since stitching needs no timer
database = odb.dbDatabase.create()
odb.read_db(database, os.environ["STAGE_INPUT"])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
chain_count = int(os.environ["SCAN_CHAINS"])
first_port = int(os.environ["SCAN_FIRST_PORT"])

# inputs of the stage
enable_port = block.findBTerm("scan_en")
if enable_port is None or enable_port.getNet() is None:
    fail("no scan_en port or net")
enable_net = enable_port.getNet()

ports = []
for chain in range(chain_count):
    bit = first_port + chain
    scan_in = block.findBTerm(f"scan_in[{bit}]")
    scan_out = block.findBTerm(f"scan_out[{bit}]")
    if scan_in is None or scan_out is None:
        fail(f"chain {chain}: port scan_in[{bit}] or scan_out[{bit}] missing")
    if scan_in.getNet() is None or scan_out.getNet() is None:
        fail(f"chain {chain}: port scan_in[{bit}] or scan_out[{bit}] has no net")
    ports.append((bit, scan_in, scan_out))

flops = []
plain = []
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if SCAN_FLOP.match(master):
        flops.append(inst)
    elif PLAIN_STATE.match(master):
        plain.append(f"{inst.getName()} ({master})")
if plain:
    fail(f"{len(plain)} flops or latches without a scan twin, first {plain[0]}")
if len(flops) < chain_count:
    fail(f"{len(flops)} scan flops for {chain_count} chains")
unplaced = [inst.getName() for inst in flops if not inst.isPlaced()]
if unplaced:
    fail(f"{len(unplaced)} scan flops not placed, first {unplaced[0]}")

# Every SE must reach scan_en through buffers only: an inverter would shift in capture mode.
enable_nets = {enable_net.getName()}
pending = [enable_net]
while pending:
    net = pending.pop()
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and PASS_CELL.match(inst.getMaster().getName()):
            output = single_output(inst)
            if output is not None and output.getNet() is not None \
                    and output.getNet().getName() not in enable_nets:
                enable_nets.add(output.getNet().getName())
                pending.append(output.getNet())
off_enable = [inst.getName() for inst in flops
              if inst.findITerm("SE").getNet() is None
              or inst.findITerm("SE").getNet().getName() not in enable_nets]
if off_enable:
    fail(f"{len(off_enable)} scan flops with SE off scan_en, first {off_enable[0]}")

# reset path
# The flops that carry rst_n to the block's reset (through buffers, inverters and flops only)
# stay off the chains as plain flops. They keep sampling rst_n while scan_en is high, so the
# block is in reset the moment shift ends and a shifted value never releases the port gates.
RESET_PORT = "rst_n"
reset_port = block.findBTerm(RESET_PORT)
if reset_port is None or reset_port.getNet() is None:
    fail(f"no {RESET_PORT} port or net")
reset_path = {}
pending = [(reset_port.getNet(), 0)]
seen_nets = set()
while pending:
    net, depth = pending.pop()
    if net.getName() in seen_nets or depth > 16:
        continue
    seen_nets.add(net.getName())
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isInputSignal():
            continue
        master = inst.getMaster().getName()
        if SCAN_FLOP.match(master) and iterm.getMTerm().getName() == "D":
            reset_path[inst.getName()] = inst
            output = inst.findITerm("QN").getNet()
            if output is not None:
                pending.append((output, depth + 1))
        elif re.match(r"(INV|BUF|HB)", master):
            output = single_output(inst)
            if output is not None and output.getNet() is not None:
                pending.append((output.getNet(), depth + 1))
if not reset_path:
    fail(f"no flop takes {RESET_PORT} through buffers and inverters")
flops = [inst for inst in flops if inst.getName() not in reset_path]
print(f"reset path kept off the chains: {', '.join(sorted(reset_path))}")

# synchronizers
# Instance paths of every synchronizer come from the RTL hierarchy below this block. Cells of a
# hardened child are not in this database, so the walk stops at a block master.
children = {}
for name in sorted(os.listdir(RTL_DIR)):
    if not name.endswith(".sv"):
        continue
    with open(os.path.join(RTL_DIR, name)) as source:
        text = source.read()
    for module in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.M | re.S):
        # an instance may carry parameters (reset_sync #(.COPIES(...)) u_reset_sync)
        children[module.group(1)] = re.findall(r"^\s*(\w+)\s+(?:#\s*\([^;]*?\)\s*)?(u_\w+)\s*\(",
                                                module.group(2), re.M)

hardened = {inst.getMaster().getName() for inst in block.getInsts() if inst.getMaster().isBlock()}
if block.getName() not in children:
    fail(f"module {block.getName()} not found in {RTL_DIR}")


def instance_paths(module, path, wanted):
    found = []
    for child, instance in children.get(module, []):
        if child in hardened:
            continue
        if child in wanted:
            found.append(path + [instance])
        else:
            found += instance_paths(child, path + [instance], wanted)
    return found


def instance_pattern(path):
    # a generate scope may prefix any instance name (g_queue[0].u_queue)
    return re.compile("/".join(r"(?:[^/]*\.)?" + re.escape(part) for part in path) + r"/[^/]+$")


def reaches_data(net, target, depth=4):
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if inst == target and iterm.getMTerm().getName() == "D":
            return True
        if depth and iterm.isInputSignal() and re.match(r"(INV|BUF|HB)", inst.getMaster().getName()):
            output = single_output(inst)
            if output is not None and output.getNet() is not None \
                    and reaches_data(output.getNet(), target, depth - 1):
                return True
    return False


# Each copy of the released reset must be on the reset path. On a chain it would hold shifted
# data when scan_en falls and could lift the port gates for a cycle.
for path in instance_paths(block.getName(), [], RESET_COPIES):
    pattern = instance_pattern(path)
    on_chain = [inst.getName() for inst in flops if pattern.match(inst.getName())]
    if on_chain:
        fail(f"reset copy {'/'.join(path)}: {on_chain[0]} is not on the reset path")
    if not any(pattern.match(name) for name in reset_path):
        fail(f"reset copy {'/'.join(path)}: no flops of that name in the netlist")
    print(f"reset copy {'/'.join(path)}: on the reset path, off the chains")

first_stage_of = {}
for path in instance_paths(block.getName(), [], SYNCHRONIZERS):
    pattern = instance_pattern(path)
    groups = {}
    for inst in flops:
        if pattern.match(inst.getName()):
            groups.setdefault(inst.getName().rsplit("/", 1)[0], []).append(inst)
    if not groups:
        if any(pattern.match(name) for name in reset_path):
            print(f"synchronizer {'/'.join(path)}: on the reset path, off the chains")
            continue
        fail(f"synchronizer {'/'.join(path)}: no flops of that name in the netlist")
    for prefix, members in groups.items():
        if len(members) != 2:
            fail(f"synchronizer {prefix}: {len(members)} flops, 2 expected")
        for first, second in (members, members[::-1]):
            if reaches_data(first.findITerm("QN").getNet(), second):
                first_stage_of[second.getName()] = first
                print(f"synchronizer {prefix}: {first.getName()} then {second.getName()}")
                break
        else:
            fail(f"synchronizer {prefix}: neither flop feeds the other")
first_stages = {inst.getName() for inst in first_stage_of.values()}

# A synchronizer goes in as one unit at its second stage, so its first stage always feeds the
# second stage's SI and nothing else of the chain.
units = []
for inst in flops:
    if inst.getName() in first_stages:
        continue
    members = [inst]
    if inst.getName() in first_stage_of:
        members = [first_stage_of[inst.getName()], inst]
    units.append((centre(inst.getBBox()), members))

# snake order
# Bands run across the long side of the flops' bounding box, and the band width with the
# least wire of a few is kept.
xs = [unit[0][0] for unit in units]
ys = [unit[0][1] for unit in units]
across = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
along = 1 - across
low = min(xs) if across == 0 else min(ys)


def snake(width):
    def key(unit):
        band = int((unit[0][across] - low) // width)
        position = unit[0][along]
        return (band, position if band % 2 == 0 else -position)
    ordered = sorted(units, key=key)
    wire = sum(distance(a[0], b[0]) for a, b in zip(ordered, ordered[1:]))
    return wire, ordered


wire, ordered = min((snake(width) for width in (2, 3, 4, 6, 8, 12, 16, 24)), key=lambda pair: pair[0])

# balanced cut into segments of whole units
total = len(flops)
segments = []
current = []
placed = 0
for unit in ordered:
    current.append(unit)
    placed += len(unit[1])
    if placed >= round(total * (len(segments) + 1) / chain_count) and len(segments) < chain_count - 1:
        segments.append(current)
        current = []
segments.append(current)
if len(segments) != chain_count or not all(segments):
    fail(f"cut gave {len(segments)} segments for {chain_count} chains")


def input_net(scan_in):
    # a port buffer, if the flow added one, stays in front of the chain
    for iterm in scan_in.getNet().getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and PASS_CELL.match(inst.getMaster().getName()):
            output = single_output(inst)
            if output is not None and output.getNet() is not None:
                return output.getNet(), centre(inst.getBBox())
    return scan_in.getNet(), centre(scan_in.getBBox())


def output_tie(bit, scan_out):
    # Walk back from the port through buffers to the tie that the RTL left there. Only this
    # port's sink moves, since one tie may serve several ports.
    net = scan_out.getNet()
    sink = scan_out
    location = centre(scan_out.getBBox())
    for _ in range(8):
        source = driver(net)
        if source is None:
            fail(f"scan_out[{bit}] has no driver")
        master = source.getInst().getMaster().getName()
        if master.startswith("TIE"):
            return source.getInst(), net, sink, location
        if not PASS_CELL.match(master):
            fail(f"scan_out[{bit}] is driven by {source.getInst().getName()} ({master}), not a tie")
        location = centre(source.getInst().getBBox())
        sink = source.getInst().findITerm("A")
        net = sink.getNet()
        if net is None:
            fail(f"scan_out[{bit}] buffer {source.getInst().getName()} has no input net")
    fail(f"scan_out[{bit}] is behind more than 8 buffers")


ends = []
for bit, scan_in, scan_out in ports:
    in_net, in_location = input_net(scan_in)
    tie, tie_net, sink, out_location = output_tie(bit, scan_out)
    ends.append((in_net, in_location, tie, tie_net, sink, out_location))


# segment to chain, each in its better direction, over every assignment
def leg_cost(chain, segment, reverse):
    first_unit, last_unit = (segment[-1], segment[0]) if reverse else (segment[0], segment[-1])
    return distance(ends[chain][1], first_unit[0]) + distance(last_unit[0], ends[chain][5])


cost = [[min(leg_cost(chain, segment, False), leg_cost(chain, segment, True)) for segment in segments]
        for chain in range(chain_count)]
if chain_count <= 8:
    best = min(itertools.permutations(range(chain_count)),
               key=lambda order: sum(cost[chain][order[chain]] for chain in range(chain_count)))
else:
    best = list(range(chain_count))

# stitch
summary = []
for chain, (bit, scan_in, scan_out) in enumerate(ports):
    segment = segments[best[chain]]
    if leg_cost(chain, segment, True) < leg_cost(chain, segment, False):
        # units turn round, but a synchronizer still runs first stage, second stage
        segment = segment[::-1]
    sequence = [inst for unit in segment for inst in unit[1]]
    in_net, in_location, tie, tie_net, sink, out_location = ends[chain]

    previous = in_net
    for inst in sequence:
        scan_input = inst.findITerm("SI")
        scan_input.disconnect()
        scan_input.connect(previous)
        previous = inst.findITerm("QN").getNet()
        if previous is None:
            previous = odb.dbNet_create(block, f"scan_chain_{bit}_{inst.getName()}")
            inst.findITerm("QN").connect(previous)

    # The tie is cut off and the last flop drives the port, through the port buffer if any.
    sink.disconnect()
    sink.connect(previous)
    if len(tie_net.getITerms()) == 1 and not tie_net.getBTerms():
        # the tie was held dont_touch against the resizer
        tie.setDoNotTouch(False)
        tie_net.setDoNotTouch(False)
        odb.dbInst_destroy(tie)
        odb.dbNet_destroy(tie_net)

    locations = [centre(inst.getBBox()) for inst in sequence]
    inner = sum(distance(a, b) for a, b in zip(locations, locations[1:]))
    legs = distance(in_location, locations[0]) + distance(locations[-1], out_location)
    summary.append((chain, bit, sequence, inner, legs))

# trace every chain back from the netlist
si_loads = {}
for inst in flops:
    net = inst.findITerm("SI").getNet()
    si_loads.setdefault(net.getName(), []).append(inst)
covered = set()
for chain, bit, sequence, inner, legs in summary:
    net = ends[chain][0]
    traced = []
    while net.getName() in si_loads:
        loads = si_loads[net.getName()]
        if len(loads) != 1:
            fail(f"chain {chain}: net {net.getName()} feeds {len(loads)} SI pins")
        traced.append(loads[0])
        net = loads[0].findITerm("QN").getNet()
        if len(traced) > total:
            fail(f"chain {chain}: loop through {loads[0].getName()}")
    if [inst.getName() for inst in traced] != [inst.getName() for inst in sequence]:
        fail(f"chain {chain}: traced {len(traced)} flops, stitched {len(sequence)}")
    if traced[-1].getName() in first_stages:
        fail(f"chain {chain} ends on synchronizer first stage {traced[-1].getName()}")
    covered.update(inst.getName() for inst in traced)
if len(covered) != total:
    fail(f"{total - len(covered)} scan flops on no chain")
for second, first in first_stage_of.items():
    loads = si_loads.get(first.findITerm("QN").getNet().getName(), [])
    if [inst.getName() for inst in loads] != [second]:
        fail(f"synchronizer first stage {first.getName()} feeds SI of {[inst.getName() for inst in loads]}")

print(f"{total} scan flops in {chain_count} chains from port bit {first_port}, "
      f"{len(first_stage_of)} synchronizers kept in order, bands {'upright' if across == 0 else 'flat'}")
print(f"{'chain':>5} {'port':>5} {'flops':>6} {'wire_um':>9} {'port_legs_um':>12}")
for chain, bit, sequence, inner, legs in summary:
    print(f"{chain:>5} {bit:>5} {len(sequence):>6} {inner + legs:>9.0f} {legs:>12.0f}")
lengths = [len(entry[2]) for entry in summary]
print(f"lengths {min(lengths)} to {max(lengths)}, "
      f"wire {sum(entry[3] + entry[4] for entry in summary):.0f} um in all")

# A scan_in port that meets a flop directly gets a port buffer, as every other input has.
buffer_master = database.findMaster("BUFx2_ASAP7_75t_R")
if buffer_master is None:
    fail("no BUFx2_ASAP7_75t_R master")
for chain, (in_net, in_location, tie, tie_net, sink, out_location) in enumerate(ends):
    port = ports[chain][1]
    if in_net.getName() != port.getNet().getName():
        continue
    bit = ports[chain][0]
    buffer = odb.dbInst_create(block, buffer_master, f"scan_in_buffer_{bit}")
    chain_net = odb.dbNet_create(block, f"scan_in_buffered_{bit}")
    for iterm in list(in_net.getITerms()):
        iterm.disconnect()
        iterm.connect(chain_net)
    buffer.findITerm("A").connect(in_net)
    buffer.findITerm("Y").connect(chain_net)
    x, y = in_location
    die = block.getDieArea()
    width = buffer_master.getWidth()
    height = buffer_master.getHeight()
    buffer.setLocation(min(max(int(x * dbu), die.xMin()), die.xMax() - width),
                       min(max(int(y * dbu), die.yMin()), die.yMax() - height))
    buffer.setPlacementStatus("PLACED")
    print(f"scan_in[{bit}]: port buffer {buffer.getName()} added")

# reset-path flops back to plain flops of the same threshold voltage
for name, inst in reset_path.items():
    match = re.match(r"SDFHx1_ASAP7_75t_(\w+)$", inst.getMaster().getName())
    if not match:
        fail(f"reset-path flop {name} is {inst.getMaster().getName()}, not SDFHx1")
    plain_master = database.findMaster("DFFHQNx1_ASAP7_75t_" + match.group(1))
    nets = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms()
            if term.getNet() is not None}
    location = inst.getLocation()
    status = inst.getPlacementStatus()
    odb.dbInst_destroy(inst)
    plain_flop = odb.dbInst_create(block, plain_master, name)
    plain_flop.setLocation(*location)
    plain_flop.setPlacementStatus(status)
    for pin in ("D", "CLK", "QN", "VDD", "VSS"):
        if pin in nets:
            plain_flop.findITerm(pin).connect(nets[pin])

odb.write_db(database, os.environ["STAGE_OUTPUT"])

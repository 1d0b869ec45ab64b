#!/usr/bin/env python3
"""Join the partition's port nets to the top's nets in one SPEF, for flat timing of both levels."""
import argparse
import itertools
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--top-spef", required=True)
parser.add_argument("--partition-spef", required=True)
parser.add_argument("--top-out", required=True, help="top SPEF with every edge net whole")
parser.add_argument("--partition-out", required=True, help="partition SPEF without its port nets, read per copy")
args = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)


UNITS = {"": 1.0, "K": 1e3, "M": 1e-3, "U": 1e-6, "N": 1e-9, "P": 1e-12, "F": 1e-15}


def unit(line):
    number, name = line.split()[1:3]
    prefix = name[:-3] if name.upper().endswith("OHM") else name[:-1]
    if name.upper().endswith("OHM") and prefix.upper() == "M":
        prefix = "m"
    scale = 1e-3 if prefix == "m" else UNITS.get(prefix.upper())
    if scale is None:
        raise SystemExit(f"FAIL stitch: unit {name} not understood")
    return float(number) * scale


def read_header(lines):
    header = {}
    for line in lines:
        if line.startswith("*NAME_MAP") or line.startswith("*PORTS") or line.startswith("*D_NET"):
            break
        if line.startswith("*"):
            key, _, value = line.partition(" ")
            header[key] = value.strip()
    return header


def split_node(token, delimiter):
    # The delimiter may be escaped inside a name, so split at the last bare one.
    for index in range(len(token) - 1, 0, -1):
        if token[index] == delimiter and token[index - 1] != "\\":
            return token[:index], token[index + 1:]
    return token, None


def slashed(name, divider):
    # A slash inside a flat name must stay part of that name, so it is escaped, and the file's own
    # divider becomes '/'.
    out = []
    escaped = False
    for char in name:
        if escaped:
            out.append(char)
            escaped = False
        elif char == "\\":
            out.append(char)
            escaped = True
        elif char == divider:
            out.append("/")
        elif char == "/":
            out.append("\\/")
        else:
            out.append(char)
    return "".join(out)


def scaled(text, factor):
    if factor == 1.0:
        return text
    return ":".join(f"{float(part) * factor:.6g}" for part in text.split(":"))


def path_name(instance, local):
    return f"{slashed(instance, top_divider)}/{slashed(local, partition_divider)}"


def cell(fields):
    return fields[fields.index("*D") + 1] if "*D" in fields[:-1] else None


# Headers and units
partition_lines = Path(args.partition_spef).read_text().splitlines()
partition_header = read_header(partition_lines)
partition_design = partition_header.get("*DESIGN", "").strip('"')
partition_divider = partition_header.get("*DIVIDER", "/")
partition_delimiter = partition_header.get("*DELIMITER", ":")
with open(args.top_spef) as spef:
    top_header = read_header(line.rstrip("\n") for line in itertools.islice(spef, 60))
top_delimiter = top_header.get("*DELIMITER", ":")
top_divider = top_header.get("*DIVIDER", "/")
capacitance_factor = unit("x " + partition_header["*C_UNIT"]) / unit("x " + top_header["*C_UNIT"])
resistance_factor = unit("x " + partition_header["*R_UNIT"]) / unit("x " + top_header["*R_UNIT"])
bus = str.maketrans(partition_header.get("*BUS_DELIMITER", "[]").replace(" ", ""),
                    top_header.get("*BUS_DELIMITER", "[]").replace(" ", ""))

# Partition: port nets kept aside, the rest written out for the per-copy reads
partition_map = {}
port_nets = {}
internal = []
net = None
section = None
for line in partition_lines:
    if line.startswith("*DIVIDER"):
        internal.append("*DIVIDER /")
        continue
    if line.startswith("*NAME_MAP"):
        section = "map"
    elif line.startswith("*PORTS"):
        section = "ports"
    elif line.startswith("*D_NET"):
        _, token, total = line.split()[:3]
        name = partition_map.get(token, token)
        net = {"token": token, "name": name, "total": total, "lines": [line], "ports": [], "conn": [],
               "cap": [], "res": []}
        section = "net"
        continue
    elif section == "map" and line.startswith("*") and " " in line:
        index, name = line.split(maxsplit=1)
        partition_map[index] = name.strip()
    if section != "net":
        internal.append(line)
        continue
    net["lines"].append(line)
    fields = line.split()
    if line.startswith("*CONN"):
        net["part"] = "conn"
    elif line.startswith("*CAP"):
        net["part"] = "cap"
    elif line.startswith("*RES"):
        net["part"] = "res"
    elif line.startswith("*P "):
        net["ports"].append(partition_map.get(fields[1], fields[1]).translate(bus))
    elif line.startswith("*I "):
        net["conn"].append(fields[1:])
    elif line.startswith("*END"):
        net["pin_tokens"] = {fields[0] for fields in net["conn"]}
        if net["ports"]:
            for port in net["ports"]:
                port_nets[port] = net
        else:
            internal.extend(net["lines"])
        net = None
        section = None
    elif fields and net.get("part") in ("cap", "res"):
        net[net["part"]].append(fields[1:])
if not partition_design:
    fail(f"{args.partition_spef} has no *DESIGN")
if not port_nets:
    fail(f"{args.partition_spef} has no port nets (no *P entry)")
Path(args.partition_out).write_text("\n".join(internal) + "\n")

# Subnode numbers
# Each copy's side keeps its own numbering, moved above the top's subnodes of the same net and
# above the other copies' blocks there.
partition_max_id = 0
for record in {id(record): record for record in port_nets.values()}.values():
    for fields in record["cap"] + record["res"]:
        for token in fields[:-1]:
            owner, suffix = split_node(token, partition_delimiter)
            if suffix is not None and suffix.isdigit() and owner == record["token"]:
                partition_max_id = max(partition_max_id, int(suffix))

# Top, first pass: which top net reaches which partition pin
top_map = {}
copies = {}
joins = {}
top_max_id = {}
with open(args.top_spef) as spef:
    net = None
    for line in spef:
        if line.startswith("*D_NET"):
            net = line.split()[1]
            part = "head"
        elif net is None:
            if line.startswith("*") and line[1:2].isdigit():
                index, name = line.split(maxsplit=1)
                top_map[index] = name.strip()
        elif line.startswith("*CONN"):
            part = "conn"
        elif line.startswith("*CAP") or line.startswith("*RES"):
            part = "values"
        elif line.startswith("*END"):
            net = None
        elif part == "conn" and line.startswith("*I ") and cell(line.split()) == partition_design:
            instance_token, pin = split_node(line.split()[1], top_delimiter)
            instance = top_map.get(instance_token, instance_token)
            copies[instance] = instance_token
            joins.setdefault(net, []).append((instance, pin, line.split()[1]))
        elif part == "values" and net in joins:
            for token in line.split()[1:-1]:
                owner, suffix = split_node(token, top_delimiter)
                if owner == net and suffix is not None and suffix.isdigit():
                    top_max_id[net] = max(top_max_id.get(net, 0), int(suffix))
if not copies:
    fail(f"no instance of {partition_design} in {args.top_spef}")

# Pieces: each copy's port net on the top net that reaches its pin
pieces = {}
placed = {}
for top_net, pins in joins.items():
    for instance, pin, pin_token in pins:
        record = port_nets.get(pin)
        if record is None:
            fail(f"{top_net} ({top_map.get(top_net, top_net)}) reaches {instance}{top_delimiter}{pin}, "
                 f"which has no port net in {args.partition_spef}")
            continue
        key = (instance, record["token"])
        if key in placed and placed[key] != top_net:
            fail(f"port net {record['name']} of {instance} reaches two top nets, "
                 f"{top_map.get(placed[key])} and {top_map.get(top_net)}")
            continue
        if key not in placed:
            listed = pieces.setdefault(top_net, [])
            base = top_max_id.get(top_net, 0) + 1 + len(listed) * (partition_max_id + 1)
            placed[key] = top_net
            listed.append({"instance": instance, "record": record, "base": base, "pins": {}})
        piece = next(piece for piece in pieces[top_net] if piece["instance"] == instance
                     and piece["record"] is record)
        piece["pins"][pin] = pin_token
for port, record in sorted(port_nets.items()):
    for instance in sorted(copies):
        if (instance, record["token"]) not in placed:
            fail(f"port net {record['name']} of {instance} joins no top net: "
                 f"no pin {instance}{top_delimiter}{port} in {args.top_spef}")


def partition_node(token, piece, top_net):
    # Only nodes of the port net itself: its port, its own subnodes and the pins on it.
    instance = piece["instance"]
    record = piece["record"]
    owner, suffix = split_node(token, partition_delimiter)
    name = partition_map.get(owner, owner)
    if suffix is None:
        if name in piece["pins"]:
            return piece["pins"][name]
    elif owner == record["token"] and suffix.isdigit():
        return f"{top_net}{top_delimiter}{piece['base'] + int(suffix)}"
    elif token in record["pin_tokens"]:
        return f"{path_name(instance, name)}{top_delimiter}{suffix}"
    return None


# Top, second pass: write it out, each edge net with its pieces
stitched_nets = 0
added_capacitance = 0.0
coupling_grounded = 0
with open(args.top_spef) as spef, open(args.top_out, "w") as out:
    net = None
    for line in spef:
        if net is None:
            if line.startswith("*DIVIDER"):
                out.write("*DIVIDER /\n")
                continue
            if not line.startswith("*D_NET") or line.split()[1] not in pieces:
                out.write(line)
                continue
            fields = line.split()
            net = {"token": fields[1], "total": float(fields[2]), "conn": [], "cap": [], "res": []}
            part = None
            continue
        if line.startswith("*CONN"):
            part = "conn"
        elif line.startswith("*CAP"):
            part = "cap"
        elif line.startswith("*RES"):
            part = "res"
        elif line.startswith("*END"):
            top_net = net["token"]
            total = net["total"]
            conn, cap, res = net["conn"], [fields[1:] for fields in net["cap"]], [fields[1:] for fields in net["res"]]
            for piece in pieces[top_net]:
                record = piece["record"]
                total += float(record["total"].split(":")[0]) * capacitance_factor
                added_capacitance += float(record["total"].split(":")[0]) * capacitance_factor
                for fields in record["conn"]:
                    owner, pin = split_node(fields[0], partition_delimiter)
                    name = path_name(piece["instance"], partition_map.get(owner, owner))
                    conn.append(f"*I {name}{top_delimiter}{pin} " + " ".join(fields[1:]))

                # Coupling on the partition side is grounded on this net's own node. The nets that
                # it couples to are read per copy from the other file, under names that cannot
                # match these, and OpenSTA drops a grounded coupling whose node is a pin inside a
                # partition instance.
                for fields in record["cap"]:
                    nodes = [partition_node(token, piece, top_net) for token in fields[:-1]]
                    local = next((node for node in nodes if node is not None), None)
                    if local is None:
                        fail(f"{record['name']} of {piece['instance']}: capacitor at {fields[0]} has no node on the net")
                        continue
                    cap.append([local, scaled(fields[-1], capacitance_factor)])
                    coupling_grounded += len(nodes) == 2
                for fields in record["res"]:
                    nodes = [partition_node(token, piece, top_net) for token in fields[:-1]]
                    if None in nodes:
                        fail(f"{record['name']} of {piece['instance']}: resistor between {fields[0]} and "
                             f"{fields[1]} leaves the net")
                        continue
                    res.append(nodes + [scaled(fields[-1], resistance_factor)])
            out.write(f"*D_NET {top_net} {total:.6g}\n*CONN\n")
            out.writelines(entry if entry.endswith("\n") else entry + "\n" for entry in conn)
            out.write("*CAP\n")
            out.writelines(f"{index} {' '.join(fields)}\n" for index, fields in enumerate(cap, 1))
            out.write("*RES\n")
            out.writelines(f"{index} {' '.join(fields)}\n" for index, fields in enumerate(res, 1))
            out.write("*END\n")
            stitched_nets += 1
            net = None
        elif line.strip():
            if part == "conn":
                net["conn"].append(line)
            elif part in ("cap", "res"):
                net[part].append(line.split())

# summary
joined = sum(len(listed) for listed in pieces.values())
print(f"stitch: partition {partition_design}, {len(set(map(id, port_nets.values())))} port nets, "
      f"{len(copies)} copies ({', '.join(sorted(copies))})")
print(f"stitch: {joined} port nets joined into {stitched_nets} top nets, "
      f"{sum(len(listed) > 1 for listed in pieces.values())} of them with more than one copy")
print(f"stitch: {added_capacitance * unit('x ' + top_header['*C_UNIT']) * 1e15:.1f} fF of partition wire added, "
      f"{coupling_grounded} coupling capacitors grounded, units C x{capacitance_factor:g} R x{resistance_factor:g}")
# Every refusal is counted, and the first few are named.
for text in failures[:20]:
    print(f"FAIL stitch: {text}")
if len(failures) > 20:
    print(f"FAIL stitch: {len(failures) - 20} more refusals of the same kinds")
print("stitch: " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)

#!/usr/bin/env python3
"""Merge the tile's SPEF and one copy of the partition's SPEF per instance into one flat SPEF.

The installed OpenSTA keeps one set of parasitics per corner, so a second read_spef (with -path
or not) replaces the first, and a net that crosses a partition pin is only partly annotated
when its two halves come from two files. Here each partition's nets are renamed under their
instance (u_port0/...), its name map is numbered after the tile's, and the inner half of every
net that crosses a partition pin is appended to the tile's net through that pin, so that the
timer sees the whole net from its driver to every load.
"""
import argparse
import os
import re
import sys

HEADER_KEYS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")
MAPPED = re.compile(r"^\*(\d+)(?::(.*))?$")
# Node numbers of an appended inner half start here, one block for each instance
NODE_BLOCK = 10_000_000


def fail(message):
    print(f"clock_flat_spef: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def scan(path):
    """Header keys, name map, largest map index and, for each net, its ports (*P)"""
    header = {}
    names = {}
    ports = {}
    section = "header"
    net = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            first = words[0]
            if first == "*NAME_MAP":
                section = "map"
            elif first == "*PORTS":
                section = "ports"
            elif first == "*D_NET":
                section = "net"
                net = words[1]
            elif section == "header" and first in HEADER_KEYS:
                header[first] = line.split(None, 1)[1].strip()
            elif section == "map":
                match = re.match(r"^\*(\d+)$", first)
                if not match or len(words) != 2:
                    fail(f"{path}: unread name map line '{line.strip()}'")
                names[int(match.group(1))] = words[1]
            elif section == "net" and first == "*P":
                ports.setdefault(net, []).append(words[1])
    return header, names, ports


def boundary_nets(path, names, instances):
    """The tile's net through each partition pin: {(instance, pin): net token}"""
    found = {}
    net = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                net = line.split()[1]
            elif line.startswith("*I "):
                token = line.split()[1]
                instance, _, pin = token.rpartition(":")
                match = MAPPED.match(instance)
                if match:
                    instance = names.get(int(match.group(1)), instance)
                if instance in instances:
                    found[(instance, pin)] = net
    return found


class Partition:
    """One copy of the partition's SPEF under an instance of the tile"""

    def __init__(self, instance, offset, port_nets, outside, number):
        self.instance = instance
        self.offset = offset
        # Port net token of the partition -> (tile net token, hier pin) or None if unconnected
        self.joined = {}
        for net, pins in port_nets.items():
            if len(pins) != 1:
                fail(f"partition net {net} reaches {len(pins)} ports")
            key = (instance, pins[0])
            self.joined[net] = (outside[key], f"{instance}:{pins[0]}") if key in outside else None
        self.port_of = {pins[0]: net for net, pins in port_nets.items()}
        self.base = (number + 1) * NODE_BLOCK

    def node(self, token):
        match = MAPPED.match(token)
        if match:
            net = f"*{match.group(1)}"
            suffix = match.group(2)
            if suffix is not None and suffix.isdigit() and self.joined.get(net):
                return f"{self.joined[net][0]}:{self.base + int(suffix)}"
            if suffix is None:
                return f"*{int(match.group(1)) + self.offset}"
            return f"*{int(match.group(1)) + self.offset}:{suffix}"
        if token.startswith("*"):
            fail(f"unexpected token {token}")
        if ":" in token:
            return f"{self.instance}/{token}"
        # A bare name is one of the partition's ports
        net = self.port_of.get(token)
        if net is None:
            fail(f"{token} is no port of the partition")
        if self.joined[net]:
            return self.joined[net][1]
        return f"*{int(net[1:]) + self.offset}:{self.base - 1}"


def split_net(lines):
    """A D_NET's lines by section"""
    parts = {"*CONN": [], "*CAP": [], "*RES": [], "*INDUC": []}
    section = None
    for line in lines[1:]:
        first = line.split()[0] if line.split() else ""
        if first in parts:
            section = first
        elif first == "*END":
            section = None
        elif section:
            parts[section].append(line)
    return parts


def copy_partition(path, part, out, names_out, appended):
    section = None
    net_lines = []
    count = 0

    def flush():
        nonlocal count
        if not net_lines:
            return
        head = net_lines[0].split()
        token = head[1]
        joined = part.joined.get(token)
        parts = split_net(net_lines)
        conn = []
        for line in parts["*CONN"]:
            words = line.split()
            if words[0] == "*P":
                continue
            if words[0] != "*I":
                fail(f"{path}: unread connection '{line}'")
            conn.append(" ".join(["*I", part.node(words[1])] + words[2:]))
        elements = {}
        for name in ("*CAP", "*RES", "*INDUC"):
            elements[name] = []
            for line in parts[name]:
                words = line.split()
                if len(words) == 3:
                    elements[name].append(f"{part.node(words[1])} {words[2]}")
                elif len(words) == 4:
                    elements[name].append(f"{part.node(words[1])} {part.node(words[2])} {words[3]}")
                else:
                    fail(f"{path}: unread element '{line}'")
        if joined:
            target = appended.setdefault(joined[0], {"cap": 0.0, "*CONN": [], "*CAP": [], "*RES": [], "*INDUC": []})
            target["cap"] += float(head[2])
            target["*CONN"] += conn
            for name in ("*CAP", "*RES", "*INDUC"):
                target[name] += elements[name]
        else:
            out.write(f"*D_NET {part.node(token)} {head[2]}\n*CONN\n")
            out.writelines(line + "\n" for line in conn)
            for name in ("*CAP", "*RES", "*INDUC"):
                if elements[name]:
                    out.write(f"{name}\n")
                    out.writelines(f"{index} {line}\n" for index, line in enumerate(elements[name], 1))
            out.write("*END\n\n")
        count += 1
        net_lines.clear()

    with open(path) as stream:
        for line in stream:
            text = line.rstrip("\n")
            words = text.split()
            if not words:
                continue
            first = words[0]
            if first == "*NAME_MAP":
                section = "map"
            elif first == "*PORTS":
                section = "ports"
            elif first == "*D_NET":
                flush()
                section = "net"
                net_lines.append(text)
            elif section == "map":
                names_out.write(f"*{int(first[1:]) + part.offset} {part.instance}/{words[1]}\n")
            elif section == "net":
                net_lines.append(text)
    flush()
    return count


def write_top_net(lines, appended, out):
    head = lines[0].split()
    extra = appended.pop(head[1], None)
    if extra is None:
        out.writelines(line + "\n" for line in lines)
        return
    parts = split_net(lines)
    out.write(f"*D_NET {head[1]} {float(head[2]) + extra['cap']:.6g}\n*CONN\n")
    out.writelines(line + "\n" for line in parts["*CONN"] + extra["*CONN"])
    for name in ("*CAP", "*RES", "*INDUC"):
        own = parts[name]
        if not own and not extra[name]:
            continue
        out.write(f"{name}\n")
        out.writelines(line + "\n" for line in own)
        out.writelines(f"{index} {line}\n" for index, line in enumerate(extra[name], len(own) + 1))
    out.write("*END\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the tile's SPEF")
    parser.add_argument("--partition", required=True, help="the partition's SPEF")
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top_header, top_names, _ = scan(args.top)
    partition_header, partition_names, port_nets = scan(args.partition)
    for key in HEADER_KEYS:
        if top_header.get(key) != partition_header.get(key):
            fail(f"{key} differs: {top_header.get(key)} in {args.top}, {partition_header.get(key)} in {args.partition}")
    if not port_nets:
        fail(f"{args.partition} has no port")
    outside = boundary_nets(args.top, top_names, set(args.instances))
    for instance in args.instances:
        if not any(key[0] == instance for key in outside):
            fail(f"no net of {args.top} reaches a pin of {instance}")

    span = max(partition_names, default=0) + 1
    first = max(top_names, default=0) + 1
    names_file = args.out + ".names"
    nets_file = args.out + ".nets"
    appended = {}
    with open(names_file, "w") as names, open(nets_file, "w") as nets:
        for number, instance in enumerate(args.instances):
            part = Partition(instance, first + number * span, port_nets, outside, number)
            count = copy_partition(args.partition, part, nets, names, appended)
            joined = sum(1 for value in part.joined.values() if value)
            print(f"clock_flat_spef: {instance}: {count} nets, {joined} of {len(part.joined)} port nets joined to the tile's")

    # The tile's file, with the partitions' name map after its own, each boundary net whole, and
    # the partitions' inner nets at the end
    with open(args.out, "w") as out, open(args.top) as top:
        section = None
        net_lines = []
        for line in top:
            text = line.rstrip("\n")
            if text.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and (text.startswith("*PORTS") or text.startswith("*D_NET")):
                with open(names_file) as names:
                    out.writelines(names)
                out.write("\n")
                section = "body"
            if section == "body" and text.startswith("*D_NET"):
                net_lines = [text]
                continue
            if net_lines:
                net_lines.append(text)
                if text.startswith("*END"):
                    write_top_net(net_lines, appended, out)
                    net_lines = []
                continue
            out.write(line)
        if section != "body":
            fail(f"{args.top} has no name map followed by ports or nets")
        if appended:
            fail(f"{len(appended)} tile nets through partition pins have no D_NET in {args.top}")
        out.write("\n")
        with open(nets_file) as nets:
            out.writelines(nets)
    os.remove(names_file)
    os.remove(nets_file)
    print(f"clock_flat_spef: wrote {args.out}")


if __name__ == "__main__":
    main()

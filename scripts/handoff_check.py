#!/usr/bin/env python3
# =============================================================================
# handoff_check.py -- ports of the hand-off views agree
# =============================================================================
"""Compares the signal ports of the abstract LEF, each Liberty model and the
netlist: the same names, directions and bus widths. Exits 1 on any
difference, a view without ports or an unreadable file."""

import os
import re
import sys
import argparse


def lef_ports(path):
    ports, name, direction, use = {}, None, None, None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            name, direction, use = words[1], None, "SIGNAL"
        elif words[0] == "DIRECTION" and name:
            direction = words[1].lower()
        elif words[0] == "USE" and name:
            use = words[1]
        elif words[0] == "END" and name and len(words) > 1 and words[1] == name:
            if use not in ("POWER", "GROUND"):
                base, bit = split_bit(name)
                add(ports, base, bit, direction)
            name = None
    return finish(ports)


def split_bit(name):
    match = re.match(r"^(.*?)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def add(ports, base, bit, direction):
    entry = ports.setdefault(base, [direction, set()])
    if entry[0] != direction:
        entry[0] = "mixed"
    if bit is not None:
        entry[1].add(bit)


def finish(ports):
    return {name: (direction, len(bits) if bits else 1) for name, (direction, bits) in ports.items()}


def liberty_ports(path):
    text = open(path).read()
    ports = {}
    widths = {}
    for match in re.finditer(r"type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^}]*?bit_width\s*:\s*(\d+)", text):
        widths[match.group(1)] = int(match.group(2))
    for match in re.finditer(r"\bbus\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{\s*bus_type\s*:\s*\"?(\w+)\"?\s*;\s*direction\s*:\s*(\w+)", text):
        ports[match.group(1)] = (match.group(3), widths.get(match.group(2), 0))
    for match in re.finditer(r"^\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)", text, re.M):
        base, bit = split_bit(match.group(1))
        if base in ports:
            continue
        ports[base] = (match.group(2), 1)
    return ports


def netlist_ports(path, top):
    text = open(path).read()
    module = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule", text, re.S)
    if not module:
        return {}
    ports = {}
    for match in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([\w\\\[\]]+)\s*[;,]", module.group(1)):
        width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
        ports[match.group(4)] = (match.group(1), width)
    return ports


def write_wrapper(path, top, ports):
    lines = [f"module {top}_wrapper ("]
    lines.append(",\n".join(f"  {direction} [{width - 1}:0] {name}" if width > 1 else f"  {direction} {name}"
                             for name, (direction, width) in sorted(ports.items())))
    lines.append(");")
    lines.append(f"  {top} u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for name in sorted(ports)))
    lines.append("  );")
    lines.append("endmodule")
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="tx_sched")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--wrapper", help="write a one-instance wrapper of the netlist's ports here")
    args = parser.parse_args()
    views = {"LEF": lef_ports(args.lef), "netlist": netlist_ports(args.netlist, args.top)}
    for lib in args.liberty:
        views[lib.split("/")[-1]] = liberty_ports(lib)
    failed = False
    for name, ports in views.items():
        if not ports:
            print(f"handoff_check: {name} has no ports")
            failed = True
    reference = views["netlist"]
    for name, ports in views.items():
        if name == "netlist" or not ports:
            continue
        for port in sorted(set(reference) | set(ports)):
            if reference.get(port) != ports.get(port):
                print(f"handoff_check: {port}: netlist {reference.get(port)}, {name} {ports.get(port)}")
                failed = True
    if args.wrapper and reference:
        write_wrapper(args.wrapper, args.top, reference)
    count = len(reference)
    print(f"handoff_check: {'FAIL' if failed else 'PASS'} {count} ports in {len(views)} views")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

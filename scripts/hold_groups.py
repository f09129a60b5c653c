#!/usr/bin/env python3
# =============================================================================
# hold_groups.py -- hold cells of a netlist by the endpoints they feed
# =============================================================================

import argparse
import re
import sys
from collections import Counter, deque

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.\s*(\w+)\s*\(\s*(\{[^{}]*\}|[^()]*?)\s*\)", re.S)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out"}
HOLD_MASTER = re.compile(r"^HB\d")
HOLD_NAME = re.compile(r"^hold\d+$")
PASS_MASTER = re.compile(r"^(BUF|HB\d)")
ENDPOINT_MASTER = re.compile(r"^(SDF|DFF|ICG|fakeram)")

# Groups in order of the first pattern that matches the endpoint's name
GROUPS = (
    ("SRAM write data and address", lambda name, pin, cell: cell.startswith("fakeram")),
    ("Clock gate enables", lambda name, pin, cell: cell.startswith("ICG")),
    ("List entries, scan inputs", lambda name, pin, cell: name.startswith("u_rank_list.g_entry[") and pin == "SI"),
    ("List entries, data inputs", lambda name, pin, cell: name.startswith("u_rank_list.g_entry[")),
    ("Setup skid registers", lambda name, pin, cell: name.startswith("u_setup_cmpl.skid")),
    ("Grant skid registers", lambda name, pin, cell: name.startswith("u_grant_intake.skid")),
    ("Bank registers, scan inputs", lambda name, pin, cell: name.startswith("bank_row[") and pin == "SI"),
    ("Bank registers, data inputs", lambda name, pin, cell: name.startswith("bank_row[")),
    ("South row merge", lambda name, pin, cell: name.startswith("u_row_merge_south")),
    ("North row merge", lambda name, pin, cell: name.startswith("u_row_merge_north")),
    ("Other registers, scan inputs", lambda name, pin, cell: pin == "SI"),
    ("Other registers, data inputs", lambda name, pin, cell: True),
)


def fail(message):
    print(f"hold_groups: FAIL {message}")
    sys.exit(1)


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    cells = {}
    drives = {}
    loads = {}
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        cell, name, body = match.groups()
        name = name.lstrip("\\")
        cells[name] = cell
        for pin, nets in CONNECTION.findall(body):
            for net in nets.strip("{}").split(","):
                net = net.strip()
                if not net:
                    continue
                if pin in OUTPUT_PINS:
                    drives.setdefault(name, []).append(net)
                else:
                    loads.setdefault(net, []).append((name, pin))
    if not cells:
        fail(f"no cell instances in {path}")
    return cells, drives, loads


def endpoint_group(cells, drives, loads, start):
    # Breadth first through buffers, hold cells and logic to the nearest register pin
    seen = {start}
    queue = deque([start])
    while queue:
        name = queue.popleft()
        for net in drives.get(name, []):
            for load, pin in loads.get(net, []):
                cell = cells.get(load, "")
                if ENDPOINT_MASTER.match(cell):
                    for group, test in GROUPS:
                        if test(load, pin, cell):
                            return group
                if load not in seen:
                    seen.add(load)
                    queue.append(load)
    return "No register reached"


def main():
    parser = argparse.ArgumentParser(description="Hold cells by the endpoints they feed.")
    parser.add_argument("netlist")
    options = parser.parse_args()
    cells, drives, loads = read_netlist(options.netlist)
    holds = [name for name, cell in cells.items() if HOLD_MASTER.match(cell) or HOLD_NAME.match(name)]
    if not holds:
        fail(f"no hold cells in {options.netlist}")
    counts = Counter(endpoint_group(cells, drives, loads, name) for name in holds)
    print(f"Hold cells of {options.netlist} by the nearest register pin they feed")
    print()
    for group, _ in GROUPS + (("No register reached", None),):
        if counts[group]:
            print(f"  {group:<36} {counts[group]:>6}")
    print(f"  {'Total':<36} {len(holds):>6}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Sort setup endpoints into the plan's path groups and total them.

Reads the endpoint table that scripts/timing_groups.tcl writes (slack in ps,
startpoint, endpoint, launch clock, capture clock; one row per endpoint with
the worst path to it) and prints, for each group, the endpoints below 0 ps and
below the group's aim (+20 ps for input ports, +10 ps for the others), their
worst slack and their total negative slack (TNS). With --paths, it also sums the worst paths of the pin-by-pin report
stage by stage: the clock arrival at the launch and capture pins, the
clock-to-output delay, the other cells, the wires and the setup time.

A row or path that does not parse, an empty table or a missing file fails.
"""
import argparse
import re
import sys

AIM_PS = 10.0
INPUT_AIM_PS = 20.0

# Groups in the order of precedence: a path takes the first that matches.
GROUPS = [
    ("input ports", lambda s, e, sc, ec: "/" not in s),
    ("output ports", lambda s, e, sc, ec: "/" not in e),
    ("AXI", lambda s, e, sc, ec: "axi_clk" in (sc, ec)),
    ("SRAM inputs and gate enables",
     lambda s, e, sc, ec: ".u_macro/" in e or re.search(r"\.u_sram_[ab]\..*u_icg/ENA$", e)),
    ("clock gate enables", lambda s, e, sc, ec: e.endswith("/ENA")),
    ("SRAM read", lambda s, e, sc, ec: ".u_macro/" in s),
    ("list insert and head update", lambda s, e, sc, ec: e.startswith("u_rank_list.")),
    ("bank update", lambda s, e, sc, ec: e.startswith("bank_row[") or e.startswith("wb_slot[")),
    ("stations and row merges", lambda s, e, sc, ec: re.match(r"u_\w*(station|row_merge)\w*\.", e)),
    ("other units", lambda s, e, sc, ec: True),
]


def fail(message):
    print(f"timing_groups: FAIL {message}")
    sys.exit(1)


def read_lines(path):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


NUMBER = r"-?\d+(?:\.\d+)?"
PIN_LINE = re.compile(rf"^\s*((?:{NUMBER}\s+)+)([\^v])\s+(\S+)\s+\((\S+)\)\s*$")


def parse_paths(path):
    """Split a pin-by-pin report into paths and sum each one's stages."""
    text = "\n".join(read_lines(path))
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        fail(f"{path}: no path")
    paths = []
    for block in blocks:
        lines = block.splitlines()
        start = lines[0].split()[0]
        end_line = next((line for line in lines if line.startswith("Endpoint: ")), None)
        slack_line = next((line for line in lines if line.strip().endswith(("slack (VIOLATED)", "slack (MET)"))), None)
        if end_line is None or slack_line is None:
            fail(f"{path}: a path to or from {start} has no endpoint or slack")
        summary = {"start": start, "end": end_line.split()[1], "slack": float(slack_line.split()[0]),
                   "launch": None, "capture": None, "crpr": 0.0, "clock_to_output": None,
                   "cells": 0.0, "cell_count": 0, "wire": 0.0, "setup": None, "external": 0.0}
        side = None
        for line in lines:
            stripped = line.strip()
            if "data arrival time" in stripped and side == "data":
                side = "required"
                continue
            if stripped.endswith("clock network delay (propagated)"):
                value = float(stripped.split()[0])
                if side is None:
                    side = "launch_clock"
                    launch_network = value
                else:
                    summary["capture"] = value
                continue
            if stripped.endswith("input external delay"):
                summary["external"] = float(stripped.split()[0])
                summary["launch"] = launch_network
                side = "data"
                continue
            if stripped.endswith("clock reconvergence pessimism"):
                summary["crpr"] = float(stripped.split()[0])
                continue
            if stripped.endswith("library setup time"):
                summary["setup"] = -float(stripped.split()[0])
                continue
            match = PIN_LINE.match(line)
            if not match or side not in ("launch_clock", "data"):
                continue
            numbers = [float(x) for x in match.group(1).split()]
            delay = numbers[-2]
            if side == "launch_clock":
                # the launch register's clock pin: its time is the clock arrival
                summary["launch"] = numbers[-1]
                side = "data"
                continue
            if len(numbers) >= 4:
                if summary["clock_to_output"] is None and summary["external"] == 0.0:
                    summary["clock_to_output"] = delay
                else:
                    summary["cells"] += delay
                    summary["cell_count"] += 1
            else:
                summary["wire"] += delay
        if summary["capture"] is None or summary["setup"] is None or summary["launch"] is None:
            fail(f"{path}: the path to {summary['end']} has no clock arrival or setup time")
        paths.append(summary)
    return paths


def print_paths(paths, count):
    paths = sorted(paths, key=lambda p: p["slack"])[:count]
    print()
    print(f"{'#':>2s} {'slack':>6s} {'launch':>6s} {'capture':>7s} {'crpr':>5s} {'clk-q':>6s} "
          f"{'cells':>6s} {'n':>3s} {'wire':>5s} {'setup':>5s}  startpoint -> endpoint")
    for number, p in enumerate(paths, 1):
        clock_to_output = "port" if p["clock_to_output"] is None else f"{p['clock_to_output']:.1f}"
        print(f"{number:2d} {p['slack']:6.1f} {p['launch']:6.1f} {p['capture']:7.1f} {p['crpr']:5.1f} "
              f"{clock_to_output:>6s} {p['cells']:6.1f} {p['cell_count']:3d} {p['wire']:5.1f} "
              f"{p['setup']:5.1f}  {p['start']} -> {p['end']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("endpoints")
    parser.add_argument("--paths", help="pin-by-pin report of the worst paths")
    parser.add_argument("--count", type=int, default=20)
    options = parser.parse_args()
    lines = read_lines(options.endpoints)
    if len(lines) < 2 or not lines[0].startswith("# worst setup slack "):
        fail("no worst slack line")
    try:
        worst_all = float(lines[0].split()[-1])
    except ValueError:
        fail(f"the worst slack does not parse: {lines[0]!r}")
    if lines[1].split("\t") != ["slack", "start", "end", "start_clock", "end_clock"]:
        fail("no header")
    rows = []
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"line {number} does not parse: {line!r}")
        try:
            slack = float(fields[0])
        except ValueError:
            fail(f"line {number} has no slack: {line!r}")
        rows.append((slack, *fields[1:]))
    if not rows and worst_all < INPUT_AIM_PS:
        fail(f"no endpoints in the table, though the worst slack is {worst_all:.1f} ps")
    totals = {name: [0, 0, 0.0, None] for name, _ in GROUPS}
    for slack, start, end, start_clock, end_clock in rows:
        for name, test in GROUPS:
            if test(start, end, start_clock, end_clock):
                total = totals[name]
                if slack < (INPUT_AIM_PS if name == "input ports" else AIM_PS):
                    total[1] += 1
                if slack < 0:
                    total[0] += 1
                    total[2] += slack
                if total[3] is None or slack < total[3]:
                    total[3] = slack
                break
    print(f"{'group':32s} {'failing':>8s} {'below aim':>10s} {'worst ps':>9s} {'TNS ps':>9s}")
    for name, _ in GROUPS:
        failing, below, tns, worst = totals[name]
        worst_text = "-" if worst is None else f"{worst:.1f}"
        print(f"{name:32s} {failing:8d} {below:10d} {worst_text:>9s} {tns:9.1f}")
    failing = sum(t[0] for t in totals.values())
    tns = sum(t[2] for t in totals.values())
    worst = min([worst_all] + [r[0] for r in rows])
    below = sum(t[1] for t in totals.values())
    print(f"{'all':32s} {failing:8d} {below:10d} {worst:9.1f} {tns:9.1f}")
    if options.paths:
        print_paths(parse_paths(options.paths), options.count)


if __name__ == "__main__":
    main()

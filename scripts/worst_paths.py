#!/usr/bin/env python3
# =============================================================================
# worst_paths.py -- worst timing paths of a path report, as a table
# =============================================================================
"""Reads path reports (setup.rpt, hold.rpt) in OpenSTA's report_checks form and
prints the worst N paths over all path groups: startpoint, endpoint, slack in
ps and the number of cells on the data path. Exits 1 on a report that holds
no path or a path without a slack."""

import re
import sys
import argparse

NUMBER = r"-?\d+(?:\.\d+)?"
DRIVER = re.compile(rf"^\s*\d+\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+[\^v]\s+\S+\s+\((\S+)\)")


def read_paths(path):
    paths = []
    current = None
    with open(path) as report:
        for line in report:
            if line.startswith("Startpoint:"):
                current = {"start": line.split()[1], "end": None, "slack": None,
                           "cells": 0, "in_data": False, "clock_seen": 0}
                paths.append(current)
                continue
            if current is None:
                continue
            if line.startswith("Endpoint:"):
                current["end"] = line.split()[1]
            elif "clock network delay" in line or re.search(r"clock \S+ \((rise|fall) edge\)", line):
                current["clock_seen"] += 1
            elif "external delay" in line:
                current["in_data"] = True
            elif "data arrival time" in line:
                current["in_data"] = False
            elif line.rstrip().endswith("slack (MET)") or line.rstrip().endswith("slack (VIOLATED)"):
                current["slack"] = float(line.split()[0])
            elif DRIVER.match(line):
                # The launch clock ends at the start register's clock pin; every
                # driver after it up to the arrival time is a data path cell.
                if current["in_data"]:
                    current["cells"] += 1
            if current["end"] and current["start"] in line and ("/CLK" in line or "/clk" in line or "(in)" in line):
                current["in_data"] = True
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--unit", type=float, default=1000.0, help="report time unit in ps")
    args = parser.parse_args()
    paths = read_paths(args.report)
    if not paths or any(p["slack"] is None or p["end"] is None for p in paths):
        print(f"worst_paths: {args.report}: no path, or a path without endpoint or slack", file=sys.stderr)
        return 1
    paths.sort(key=lambda p: p["slack"])
    for p in paths[:args.count]:
        print(f"{p['slack'] * args.unit:8.1f}  {p['cells']:3d}  {p['start']}  ->  {p['end']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

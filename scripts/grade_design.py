#!/usr/bin/env python3
"""Write a copy of design.json whose clocks state another speed grade.

The 1.175 GHz grade is timed on the same layout against the same design,
but its clocks' period and target are core_clk's PERIOD_NS and axi_clk's
twice that. A design file without both clocks fails.
"""
import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("grade_design: FAIL usage: grade_design.py DESIGN.json PERIOD_NS")
    design_file, period = sys.argv[1], float(sys.argv[2])
    with open(design_file) as source:
        design = json.load(source)
    periods = {"core_clk": period, "axi_clk": 2 * period}
    clocks = {clock.get("port"): clock for clock in design.get("clocks") or []}
    if set(clocks) != set(periods):
        sys.exit(f"grade_design: FAIL {design_file} has clocks {sorted(clocks)}, not core_clk and axi_clk")
    for port, clock in clocks.items():
        clock["period_ns"] = round(periods[port], 6)
        clock["target_ns"] = round(periods[port], 6)
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()

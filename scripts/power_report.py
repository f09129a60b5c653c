#!/usr/bin/env python3
# =============================================================================
# power_report.py -- sign-off power by unit, bank structure and group
# =============================================================================

import argparse
import json
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

import area_report
from area_report import BANK_SHARED, BANK_STRUCTURES, BANK_UNIT, Failure, fail

TOLERANCE_MW = 0.1
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# ----------------------------------------------------------------- rows
PHYSICAL_MASTER = area_report.PHYSICAL_MASTER
CLOCK_TREE_NAME = re.compile(r"^(clkbuf_|sram_clock_buffer_|clock_balance_|list_gate_clock_buffer)")
REGISTER_STRUCTURES = ("flops", "scan_flops", "clock_gates")

BANK_REGISTERS = "banks, registers and clock gates"
BANK_LOGIC = "banks, logic"
SRAM_ANNOTATED = "SRAMs, as annotated"
SRAM_STATED = "SRAMs, stated ([power] macro_mw)"
CLOCK_TREE = "clock tree"
HOLD = "hold cells"
SPARE = "spare cells"
PHYSICAL = "fill, decap and tap cells"
TOP_LEVEL = "top level"
SHARED = "several units (unattributed)"

UNIT_ROWS = {
    "u_rank_list": "ranked list",
    "u_transmit": "transmit",
    "u_setup_cmpl": "setup and completion",
    "u_grant_intake": "grant intake",
    "u_row_merge_north": "row merges",
    "u_row_merge_south": "row merges",
    "u_axi_regs": "registers (axi_regs, core_status)",
    "u_core_status": "registers (axi_regs, core_status)",
    "stations": "stations",
    "u_backlog_refill": "backlog refill",
    "reset pipes": "reset pipes",
    area_report.TOP_LEVEL: TOP_LEVEL,
    area_report.SHARED_ROW: SHARED,
    area_report.SPARE_ROW: SPARE,
}

HEAD_ROWS = [BANK_REGISTERS, BANK_LOGIC, SRAM_ANNOTATED, SRAM_STATED]
UNIT_ORDER = ["ranked list", "transmit", "setup and completion", "grant intake", "row merges",
              "registers (axi_regs, core_status)", "stations", "backlog refill", "reset pipes"]
TAIL_ROWS = [CLOCK_TREE, HOLD, SPARE, PHYSICAL, TOP_LEVEL, SHARED]

GROUPS = (
    ("clock_power_mw", "Clock network"),
    ("sequential_power_mw", "Sequential"),
    ("combinational_power_mw", "Combinational"),
    ("macro_power_mw", "Macro"),
    ("pad_power_mw", "Pad"),
)
COMPONENTS = (
    ("internal_power_mw", "Internal"),
    ("switching_power_mw", "Switching"),
    ("leakage_power_mw", "Leakage"),
)


class Power:
    def __init__(self):
        self.cells = 0
        self.parts = [0.0, 0.0, 0.0, 0.0]

    def add(self, values):
        self.cells += 1
        for index, value in enumerate(values):
            self.parts[index] += value

    @property
    def total(self):
        return self.parts[3]


class BankTable(dict):
    def __init__(self):
        super().__init__()
        self.cells = defaultdict(int)

    def add(self, structure, register, watt):
        registers, logic = self.get(structure, (0.0, 0.0))
        self[structure] = (registers + watt, logic) if register else (registers, logic + watt)
        self.cells[structure] += 1


# ----------------------------------------------------------------- inputs
def read_instances(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}: no such file")
    rows = []
    seen = set()
    with open(path, errors="replace") as handle:
        text = handle.read()
    if not text.endswith("\n"):
        fail(f"{path}: the last line has no line end, so the file is cut short")
    lines = text.split("\n")[:-1]
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}: line 1 is not the header {' '.join(HEADER)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{path} line {number}: {len(fields)} fields instead of {len(HEADER)}: '{line[:80]}'")
        name, cell = fields[0], fields[1]
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path} line {number}: a power figure is no number: '{line[:80]}'")
        if not name or not cell or not all(math.isfinite(value) and value >= 0.0 for value in values):
            fail(f"{path} line {number}: empty name or bad figure: '{line[:80]}'")
        if abs(values[3] - sum(values[:3])) > 1e-6 * values[3] + 1e-15:
            fail(f"{path} line {number}: total_w is not the sum of the three parts")
        if name in seen:
            fail(f"{path} line {number}: instance {name} is listed twice")
        seen.add(name)
        rows.append((name, cell, values))
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_figures(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}: no such file")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    figures = report.get("figures", {})
    wanted = ["power_mw"] + [key for key, _ in COMPONENTS + GROUPS]
    missing = [key for key in wanted if not isinstance(figures.get(key), (int, float))]
    if missing:
        fail(f"{path} gives no figure {', '.join(missing)}")
    run = ""
    power = report.get("checks", {}).get("power", {})
    for item in power.get("items", []):
        if item.get("name") == "total":
            run = item.get("text", "")
    return figures, run


def find_include(name, including):
    """An include names a path from the repository top, which is searched for
    from the working folder, then upwards from the including file."""
    if os.path.isabs(name) or os.path.isfile(name):
        return name
    folder = os.path.dirname(os.path.abspath(including))
    while True:
        candidate = os.path.join(folder, name)
        if os.path.isfile(candidate):
            return candidate
        parent = os.path.dirname(folder)
        if parent == folder:
            return name
        folder = parent


def read_macro_mw(path):
    """[power] macro_mw of a sign-off configuration, following its include."""
    pending = [path]
    visited = set()
    while pending:
        current = pending.pop(0)
        if current in visited:
            continue
        visited.add(current)
        if not os.path.isfile(current):
            fail(f"cannot read {current}: no such file")
        try:
            with open(current, "rb") as handle:
                config = tomllib.load(handle)
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail(f"cannot read {current}: {error}")
        macro_mw = config.get("power", {}).get("macro_mw")
        if macro_mw is not None:
            return macro_mw, current
        included = config.get("include", [])
        for name in [included] if isinstance(included, str) else included:
            pending.append(find_include(name, current))
    fail(f"{path} and its includes give no [power] macro_mw")


# ----------------------------------------------------------------- attribution
def attribute(netlist, liberty_paths, top):
    liberty = area_report.read_liberty(liberty_paths)
    modules = area_report.read_verilog(netlist)
    report = area_report.Report(liberty)
    report.placement = {}
    area_report.analyse(report, modules, modules[area_report.top_module(modules, netlist, top)], "", [], {})
    if report.unknown:
        listed = ", ".join(f"{cell} ({count})" for cell, count in sorted(report.unknown.items()))
        fail(f"cell types missing from the Liberty files: {listed}")
    return report.placement


def row_of(name, placement):
    cell, unit, bank_structure, structure = placement
    if structure == "macro":
        return SRAM_ANNOTATED, None
    if structure == "spare":
        return SPARE, None
    if CLOCK_TREE_NAME.match(name):
        return CLOCK_TREE, None
    if structure == "hold":
        return HOLD, None
    if BANK_UNIT.search(unit):
        row = BANK_REGISTERS if structure in REGISTER_STRUCTURES else BANK_LOGIC
        return row, (unit, bank_structure or BANK_SHARED, row == BANK_REGISTERS)
    return UNIT_ROWS.get(unit, unit), None


def group_of(row, structure, cell):
    if row == SRAM_ANNOTATED:
        return "macro_power_mw"
    if row == CLOCK_TREE or structure == "clock_gates":
        return "clock_power_mw"
    if structure in ("flops", "scan_flops") or (structure == "spare" and cell.startswith(("DFF", "SDF"))):
        return "sequential_power_mw"
    return "combinational_power_mw"


# ----------------------------------------------------------------- output
def milliwatt(watt):
    return 1e3 * watt


def format_report(directory, run, rows, banks, bank_units, stated, stated_cells, figures, sums, groups):
    total = sum(power.total for power in rows.values()) * 1e3 + stated
    share = (lambda value: 100.0 * value / total) if total else (lambda value: 0.0)
    lines = [f"Power of {directory}"]
    if run:
        lines.append(f"Sign-off power check: {run}")
    lines.append("")

    # ------------------------------------------------------------- by unit
    lines.append("1. By unit (mW)")
    lines.append("")
    lines.append(f"{'Row':<36} {'Cells':>9} {'Internal':>10} {'Switching':>10} {'Leakage':>10} "
                 f"{'Total':>10} {'Share':>8}")
    known = set(HEAD_ROWS + UNIT_ORDER + TAIL_ROWS)
    extra = sorted((row for row in rows if row not in known), key=lambda row: -rows[row].total)
    for row in HEAD_ROWS + UNIT_ORDER + extra + TAIL_ROWS:
        if row == SRAM_STATED:
            lines.append(f"{row:<36} {stated_cells:>9,} {'-':>10} {'-':>10} {'-':>10} "
                         f"{stated:>10.3f} {share(stated):>7.2f}%")
            continue
        power = rows.get(row, Power())
        internal, switching, leakage, row_total = (milliwatt(part) for part in power.parts)
        lines.append(f"{row:<36} {power.cells:>9,} {internal:>10.3f} {switching:>10.3f} {leakage:>10.3f} "
                     f"{row_total:>10.3f} {share(row_total):>7.2f}%")
    cells = sum(power.cells for power in rows.values())
    internal, switching, leakage, _ = (milliwatt(sum(power.parts[index] for power in rows.values()))
                                       for index in range(4))
    lines.append(f"{'Total':<36} {cells:>9,} {internal:>10.3f} {switching:>10.3f} {leakage:>10.3f} "
                 f"{total:>10.3f} {100.0:>7.2f}%")
    lines.append(f"{'power_mw of report.json':<36} {'':>9} {'':>10} {'':>10} {'':>10} "
                 f"{figures['power_mw']:>10.3f}")
    lines.append("")
    lines.append("Cells are attributed as the area report does, by name and then by the units of")
    lines.append("the registers in their cones. Clock tree, hold, spare and fill cells are taken")
    lines.append("out of the units first. Row bus buffers that reach several banks go to the")
    lines.append("station that drives the bus. The stated SRAM row is macro_power_mw of")
    lines.append("report.json less the annotated SRAM power, and its cell column counts the SRAMs.")
    lines.append("")

    # ------------------------------------------------------------- bank structures
    bank_count = len(bank_units)
    if bank_count:
        bank_total = milliwatt(sum(sum(pair) for pair in banks.values()))
        bank_share = (lambda value: 100.0 * value / bank_total) if bank_total else (lambda value: 0.0)
        noun = "bank" if bank_count == 1 else "banks"
        lines.append(f"2. Bank by structure (mW, {bank_count} {noun}, SRAMs, clock tree and hold cells apart)")
        lines.append("")
        lines.append(f"{'Structure':<26} {'Cells':>9} {'Registers':>10} {'Logic':>10} {'Total':>10} "
                     f"{'Per bank':>10} {'Share':>8}")
        order = [structure for structure, _ in BANK_STRUCTURES] + [BANK_SHARED]
        for structure in order:
            registers, logic = (milliwatt(part) for part in banks.get(structure, (0.0, 0.0)))
            count = banks.cells.get(structure, 0)
            lines.append(f"{structure:<26} {count:>9,} {registers:>10.3f} {logic:>10.3f} "
                         f"{registers + logic:>10.3f} {(registers + logic) / bank_count:>10.3f} "
                         f"{bank_share(registers + logic):>7.2f}%")
        registers = milliwatt(sum(pair[0] for pair in banks.values()))
        logic = milliwatt(sum(pair[1] for pair in banks.values()))
        lines.append(f"{'All banks':<26} {sum(banks.cells.values()):>9,} {registers:>10.3f} {logic:>10.3f} "
                     f"{registers + logic:>10.3f} {(registers + logic) / bank_count:>10.3f} {100.0:>7.2f}%")
        lines.append("")

    # ------------------------------------------------------------- groups
    lines.append("3. Groups of the sign-off power check (mW, report.json)")
    lines.append("")
    lines.append(f"{'Figure':<40} {'report.json':>12} {'Share':>8} {'instances.tsv':>14}")
    power_mw = figures["power_mw"]
    group_share = (lambda value: 100.0 * value / power_mw) if power_mw else (lambda value: 0.0)
    for key, label in GROUPS:
        lines.append(f"{label + ' (' + key + ')':<40} {figures[key]:>12.3f} {group_share(figures[key]):>7.2f}% "
                     f"{groups[key]:>14.3f}")
    group_sum = sum(figures[key] for key, _ in GROUPS)
    lines.append(f"{'Sum of the groups':<40} {group_sum:>12.3f} {group_share(group_sum):>7.2f}% "
                 f"{sum(groups.values()):>14.3f}")
    lines.append("")
    for index, (key, label) in enumerate(COMPONENTS):
        lines.append(f"{label + ' (' + key + ')':<40} {figures[key]:>12.3f} {group_share(figures[key]):>7.2f}% "
                     f"{sums[index]:>14.3f}")
    lines.append(f"{'Stated SRAM power':<40} {stated:>12.3f} {group_share(stated):>7.2f}% {stated:>14.3f}")
    component_sum = sum(figures[key] for key, _ in COMPONENTS) + stated
    lines.append(f"{'Sum of the components':<40} {component_sum:>12.3f} {group_share(component_sum):>7.2f}% "
                 f"{sum(sums[:3]) + stated:>14.3f}")
    lines.append(f"{'Total (power_mw)':<40} {power_mw:>12.3f} {100.0:>7.2f}% {total:>14.3f}")
    lines.append("")
    lines.append("The instances.tsv column sorts the same cells into the groups: clock tree and")
    lines.append("clock gates as clock network, flops as sequential, SRAMs and their stated power")
    lines.append("as macro, and every other cell as combinational.")
    lines.append("")
    return lines, total, group_sum, component_sum


# ----------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Sign-off power by unit, bank structure and group.")
    parser.add_argument("directory", help="sign-off output folder of the block")
    parser.add_argument("--netlist", help="gate netlist of the layout (default: DIRECTORY/layout/final.v)")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--config", help="sign-off configuration, whose [power] macro_mw is checked")
    parser.add_argument("--top", help="top module, if the netlist has several uninstantiated ones")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    instances_path = os.path.join(args.directory, "power", "instances.tsv")
    figures_path = os.path.join(args.directory, "report.json")
    netlist = args.netlist or os.path.join(args.directory, "layout", "final.v")
    instances = read_instances(instances_path)
    figures, run = read_figures(figures_path)
    if not os.path.isfile(netlist):
        fail(f"cannot read {netlist}: no such file")
    placement = attribute(netlist, args.liberty, args.top)

    # sum by row
    rows = defaultdict(Power)
    banks = BankTable()
    bank_units = set()
    macro_counts = defaultdict(int)
    missing = []
    mismatched = []
    listed = set()
    sums = [0.0, 0.0, 0.0, 0.0]
    groups = {key: 0.0 for key, _ in GROUPS}
    for name, cell, values in instances:
        for index, value in enumerate(values):
            sums[index] += value
        if PHYSICAL_MASTER.match(cell):
            rows[PHYSICAL].add(values)
            continue
        found = placement.get(name)
        if found is None:
            missing.append(name)
            continue
        if found[0] != cell:
            mismatched.append(f"{name} ({cell}, netlist {found[0]})")
            continue
        listed.add(name)
        row, bank = row_of(name, found)
        rows[row].add(values)
        groups[group_of(row, found[3], cell)] += milliwatt(values[3])
        if row == SRAM_ANNOTATED:
            macro_counts[cell] += 1
        if bank:
            unit, structure, register = bank
            bank_units.add(unit)
            banks.add(structure, register, values[3])
    if missing:
        fail(f"{len(missing)} instances of {instances_path} are not in {netlist}, "
             f"such as {', '.join(missing[:5])}")
    if mismatched:
        fail(f"{len(mismatched)} instances have another cell in {netlist}, such as {', '.join(mismatched[:5])}")
    absent = sorted(name for name in placement if name not in listed)
    if absent:
        fail(f"{len(absent)} cells of {netlist} have no line in {instances_path}, such as {', '.join(absent[:5])}")

    # stated SRAM power
    sums = [milliwatt(value) for value in sums]
    annotated = milliwatt(rows[SRAM_ANNOTATED].total)
    stated = figures["macro_power_mw"] - annotated
    stated_cells = sum(macro_counts.values())
    if stated < -TOLERANCE_MW:
        fail(f"macro_power_mw {figures['macro_power_mw']:.3f} mW is below the annotated SRAM power {annotated:.3f} mW")
    if args.config:
        macro_mw, source = read_macro_mw(args.config)
        expected = 0.0
        for cell, count in macro_counts.items():
            each = macro_mw if isinstance(macro_mw, (int, float)) else macro_mw.get(cell, 0.0)
            expected += each * count
        if abs(stated - expected) > TOLERANCE_MW:
            fail(f"the stated SRAM power is {stated:.3f} mW, and macro_mw of {source} gives {expected:.3f} mW")

    groups["macro_power_mw"] += stated
    lines, total, group_sum, component_sum = format_report(
        args.directory, run, rows, banks, bank_units, stated, stated_cells, figures, sums, groups)

    # ------------------------------------------------------------- sums
    power_mw = figures["power_mw"]
    checks = [("the unit table", total), ("the groups of report.json", group_sum),
              ("the components of report.json", component_sum)]
    for label, value in checks:
        if abs(value - power_mw) > TOLERANCE_MW:
            fail(f"{label} gives {value:.3f} mW, power_mw of report.json is {power_mw:.3f} mW")
    for index, (key, _) in enumerate(COMPONENTS):
        if abs(sums[index] - figures[key]) > TOLERANCE_MW:
            fail(f"instances.tsv sums to {sums[index]:.3f} mW of {key}, report.json gives {figures[key]:.3f} mW")

    # A clock buffer outside the name patterns would show here and be
    # counted in a unit row instead of the clock tree.
    if abs(groups["clock_power_mw"] - figures["clock_power_mw"]) > TOLERANCE_MW:
        fail(f"the clock tree and clock gates give {groups['clock_power_mw']:.3f} mW, clock_power_mw of "
             f"report.json is {figures['clock_power_mw']:.3f} mW")

    text = "\n".join(lines) + "\n"
    if args.out:
        try:
            with open(args.out, "w") as handle:
                handle.write(text)
        except OSError as error:
            fail(f"cannot write {args.out}: {error.strerror}")
    else:
        sys.stdout.write(text)
    print(f"power_report: PASS {args.directory}: {len(instances)} instances, {total:.3f} mW, "
          f"power_mw {power_mw:.3f} mW, within {TOLERANCE_MW} mW")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"power_report: FAIL {failure}")
        sys.exit(1)

#!/usr/bin/env python3
# =============================================================================
# area_report.py -- cell area of a gate netlist by structure and unit
# =============================================================================

import argparse
import gzip
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------- cell classes
PHYSICAL_MASTER = re.compile(r"^(FILLER|DECAP|TAPCELL)")
HOLD_MASTER = re.compile(r"^HB\d")
HOLD_NAME = re.compile(r"^hold\d+$")
SPARE_NAME = re.compile(r"^spare_")
CLOCK_TREE_NAME = re.compile(r"^clkbuf_")
SCAN_FLOP = re.compile(r"^SDF([HL])x(\d+)_(\S+)$")

STRUCTURES = (
    ("flops", "Flops (DFF)"),
    ("scan_flops", "Scan flops (SDF)"),
    ("clock_gates", "Clock gates (ICG)"),
    ("inverters", "Inverters (INV)"),
    ("buffers", "Buffers (BUF)"),
    ("hold", "Hold cells"),
    ("select", "Select logic (AO, OA, AOI, OAI)"),
    ("other", "Other logic"),
    ("spare", "Spare cells"),
    ("tie", "Tie cells"),
)

# ----------------------------------------------------------------- units
# A name belongs to the first u_* scope on its path, after any generate
# scopes (bank_row[3], wb_slot[0]) in front of it.
GENERATE_SCOPE = re.compile(r"^[\w$]+\[\d+\]$")
UNIT_GROUPS = (
    (re.compile(r"_station"), "stations"),
    (re.compile(r"^u_reset_"), "reset pipes"),
)
BANK_UNIT = re.compile(r"(^|\.)u_bank$")
TOP_LEVEL = "top level"
SPARE_ROW = "spare cells"
SHARED_ROW = "several units (unattributed)"

# Bank structures by the first name inside the bank. Pulses and pointers go
# with the queue whose prefix they carry.
BANK_STRUCTURES = (
    ("grant queue", re.compile(r"^grant_")),
    ("setup queue", re.compile(r"^setup_")),
    ("write-back queue", re.compile(r"^wb_")),
    ("candidate queue", re.compile(r"^cand_")),
    ("deferred queue", re.compile(r"^defer_")),
    ("backlog bitmap or lists", re.compile(r"^(backlog_|bitmap_|u_bitmap_gate|group_|rotate_|first_|readmitted|list_|fill_list)")),
    ("operation registers", re.compile(r"^(op_|u_op_gate)")),
    ("SRAM ports", re.compile(r"^u_sram_")),
    ("control", re.compile(r"")),
)
BANK_SHARED = "several structures"

SEQUENTIAL_GROUP = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(")


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt", errors="replace")
        return open(path, errors="replace")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# ----------------------------------------------------------------- Liberty
class LibertyCell:
    def __init__(self):
        self.area = None
        self.pins = {}
        self.power_pins = set()
        self.sequential = False
        self.macro = False


def read_liberty(paths):
    cells = {}
    cell_start = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    pin_start = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)')
    power_pin = re.compile(r'^\s*pg_pin\s*\(\s*"?([^")\s]+)"?\s*\)')
    area_line = re.compile(r"^\s*area\s*:\s*([-+0-9.eE]+)")
    direction_line = re.compile(r"^\s*direction\s*:\s*\"?(\w+)")
    for path in paths:
        depth = 0
        cell = None
        pin = None
        handle = open_text(path)
        try:
            for line in handle:
                if depth == 1:
                    match = cell_start.match(line)
                    if match:
                        cell = cells.setdefault(match.group(1), LibertyCell())
                elif depth == 2 and cell is not None:
                    match = area_line.match(line)
                    if match and cell.area is None:
                        cell.area = float(match.group(1))
                    match = pin_start.match(line)
                    if match:
                        pin = match.group(2)
                    match = power_pin.match(line)
                    if match:
                        cell.power_pins.add(match.group(1))
                    if SEQUENTIAL_GROUP.match(line) or "clock_gating_integrated_cell" in line:
                        cell.sequential = True
                    if re.match(r"^\s*memory\s*\(", line):
                        cell.macro = True
                elif depth == 3 and pin is not None:
                    match = direction_line.match(line)
                    if match:
                        cell.pins.setdefault(pin, match.group(1))
                depth += line.count("{") - line.count("}")
                if depth <= 2:
                    pin = None
                if depth <= 1:
                    cell = None
        except (OSError, EOFError, ValueError) as error:
            fail(f"cannot read {path}: {error}")
        finally:
            handle.close()
    return cells


def read_lef_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = float(words[1]) * float(words[3])
                    macro = None
    return sizes


# ----------------------------------------------------------------- Verilog
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.assigns = []


DECLARATION = re.compile(
    r"^\s*(input|output|inout|wire|reg|tri|supply0|supply1)\b\s*(?:signed\b\s*)?"
    r"(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"^\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.\s*(\\\S+|[\w$]+)\s*\(([^()]*)\)")
TERM = re.compile(
    r"\\(\S+)(?:\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?"
    r"|(\d*)\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+"
    r"|([A-Za-z_][\w$]*)(?:\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?"
    r"|(\d+)")


def plain_name(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def bits_of(expression, vectors):
    """Net bits of a connection, most significant first; None for a constant bit."""
    bits = []
    for match in TERM.finditer(expression):
        escaped, e_high, e_low, width, name, high, low, number = match.groups()
        if escaped is not None or name is not None:
            base = escaped if escaped is not None else name
            top, bottom = (e_high, e_low) if escaped is not None else (high, low)
            if top is None:
                if base in vectors:
                    left, right = vectors[base]
                    step = -1 if left >= right else 1
                    bits.extend(f"{base}[{index}]" for index in range(left, right + step, step))
                else:
                    bits.append(base)
            else:
                top = int(top)
                bottom = top if bottom is None else int(bottom)
                step = -1 if top >= bottom else 1
                bits.extend(f"{base}[{index}]" for index in range(top, bottom + step, step))
        elif number is not None:
            bits.append(None)
        else:
            bits.extend([None] * (int(width) if width else 1))
    return bits


def read_verilog(path):
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)(^|\s)//.*$", r"\1", text)

    modules = {}
    header = re.compile(r"\bmodule\s+(\\\S+|[\w$]+)\s*(\((.*?)\))?\s*;(.*?)\bendmodule\b", re.S)
    for found in header.finditer(text):
        module = Module(plain_name(found.group(1)))
        modules[module.name] = module
        for statement in found.group(4).split(";"):
            if not statement.strip():
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, left, right, names = declaration.groups()
                for item in names.split(","):
                    name = plain_name(item)
                    if not name:
                        continue
                    if left is not None:
                        module.vectors[name] = (int(left), int(right))
                    if kind in ("input", "output", "inout"):
                        module.ports[name] = kind
                continue
            if re.match(r"^\s*assign\b", statement):
                left_side, _, right_side = statement.strip()[len("assign"):].partition("=")
                module.assigns.append((left_side, right_side))
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                fail(f"{path}: cannot read the statement '{statement.strip()[:80]}' in module {module.name}")
            cell, name, body = instance.groups()
            connections = CONNECTION.findall(body)
            if body.strip() and not connections:
                fail(f"{path}: instance {plain_name(name)} connects by position, which is not read")
            module.instances.append((plain_name(cell), plain_name(name),
                                     [(plain_name(pin), expression) for pin, expression in connections]))
    if not modules:
        fail(f"{path} holds no module")
    return modules


# ----------------------------------------------------------------- names
def unit_of(name):
    parts = name.split(".")
    path = []
    for part in parts[:-1]:
        path.append(part)
        if part.startswith("u_"):
            return ".".join(path)
        if not GENERATE_SCOPE.match(part):
            return None
    return None


def unit_row(unit):
    for pattern, row in UNIT_GROUPS:
        if pattern.search(unit):
            return row
    return unit


def bank_structure(unit, name):
    if not BANK_UNIT.search(unit):
        return None
    local = name[len(unit) + 1:]
    for structure, pattern in BANK_STRUCTURES:
        if pattern.match(local):
            return structure
    return None


def structure_of(cell, name, single_cell):
    if SPARE_NAME.match(name):
        return "spare"
    if HOLD_MASTER.match(cell) or (HOLD_NAME.match(name) and single_cell):
        return "hold"
    if cell.startswith("SDF"):
        return "scan_flops"
    if cell.startswith("DFF"):
        return "flops"
    if cell.startswith("ICG"):
        return "clock_gates"
    if cell.startswith("INV"):
        return "inverters"
    if cell.startswith("BUF"):
        return "buffers"
    if cell.startswith("TIE"):
        return "tie"
    if cell.startswith(("AO", "OA")):
        return "select"
    return "other"


# ----------------------------------------------------------------- tallies
class Tally:
    def __init__(self):
        self.cells = 0
        self.area = 0.0
        self.flops = 0
        self.flop_area = 0.0
        self.hold = 0
        self.macros = 0

    def add(self, area, flop=False, hold=False):
        self.cells += 1
        self.area += area
        if flop:
            self.flops += 1
            self.flop_area += area
        if hold:
            self.hold += 1


class Report:
    def __init__(self, liberty):
        self.liberty = liberty
        self.structures = defaultdict(Tally)
        self.units = defaultdict(Tally)
        self.banks = defaultdict(Tally)
        self.bank_units = set()
        self.census = defaultdict(int)
        self.physical = defaultdict(int)
        self.macros = defaultdict(int)
        self.unknown = defaultdict(int)
        self.methods = defaultdict(int)
        self.scan_overhead = 0.0
        self.qn_inverters = Tally()
        self.clock_tree = Tally()
        self.hop_hold = Tally()
        self.loops = 0
        # row of every instance, kept only where a caller sets a dict
        self.placement = None


# ----------------------------------------------------------------- one module
def cone_masks(successors, base):
    """OR of the boundary bits reached from each cell through cells of its kind."""
    count = len(base)
    masks = [None] * count
    loops = 0
    for start in range(count):
        if masks[start] is not None:
            continue
        masks[start] = -1
        stack = [(start, 0)]
        while stack:
            node, position = stack[-1]
            following = successors[node]
            if position < len(following):
                stack[-1] = (node, position + 1)
                other = following[position]
                if masks[other] is None:
                    masks[other] = -1
                    stack.append((other, 0))
                elif masks[other] == -1:
                    loops += 1
                continue
            mask = base[node]
            for other in following:
                if masks[other] != -1:
                    mask |= masks[other]
            masks[node] = mask
            stack.pop()
    return masks, loops


def analyse(report, modules, module, prefix, keys, key_index):
    liberty = report.liberty
    vectors = module.vectors

    # net aliases from assign statements
    alias = {}

    def find(net):
        while net in alias:
            net = alias[net]
        return net

    for left_side, right_side in module.assigns:
        left_bits = bits_of(left_side, vectors)
        right_bits = bits_of(right_side, vectors)
        if len(left_bits) != len(right_bits):
            fail(f"module {module.name}: assign of {len(right_bits)} bits to {len(left_bits)} bits")
        for left, right in zip(left_bits, right_bits):
            if left is not None and right is not None and find(left) != find(right):
                alias[find(left)] = find(right)

    # instances, their kind and their key
    names = []
    cells = []
    boundary_bits = []
    is_comb = []
    drivers = defaultdict(list)
    sinks = defaultdict(list)
    pin_nets = []

    def key_bit(unit, structure):
        key = (unit, structure)
        if key not in key_index:
            key_index[key] = len(keys)
            keys.append(key)
        return 1 << key_index[key]

    for cell, local, connections in module.instances:
        name = prefix + local
        index = len(names)
        names.append(name)
        cells.append(cell)
        nets = {}
        pin_nets.append(nets)
        if cell in modules:
            ports = modules[cell].ports
            unit = unit_of(name + ".")
            boundary_bits.append(key_bit(unit, None) if unit else 0)
            is_comb.append(False)
            for pin, expression in connections:
                if pin not in ports:
                    fail(f"instance {name} of {cell} connects {pin}, which the module does not declare")
                for net in bits_of(expression, vectors):
                    if net is not None:
                        (drivers if ports[pin] == "output" else sinks)[find(net)].append(index)
            continue
        if PHYSICAL_MASTER.match(cell):
            report.physical[cell] += 1
            boundary_bits.append(0)
            is_comb.append(False)
            continue
        entry = liberty.get(cell)
        if entry is None or entry.area is None:
            report.unknown[cell] += 1
            boundary_bits.append(0)
            is_comb.append(False)
            continue
        report.census[cell] += 1
        register = entry.sequential or entry.macro
        if register and not SPARE_NAME.match(name):
            unit = unit_of(name)
            structure = bank_structure(unit, name) if unit else None
            boundary_bits.append(key_bit(unit or TOP_LEVEL, structure))
        else:
            boundary_bits.append(0)
        is_comb.append(not register)
        for pin, expression in connections:
            direction = entry.pins.get(pin)
            if pin in entry.power_pins:
                continue
            if direction is None:
                fail(f"instance {name}: cell {cell} has no pin {pin} in the Liberty files")
            for net in bits_of(expression, vectors):
                if net is None:
                    continue
                net = find(net)
                nets.setdefault(pin, net)
                if direction == "output":
                    drivers[net].append(index)
                else:
                    sinks[net].append(index)

    count = len(names)

    # fan-out and fan-in cones of the combinational cells
    comb = [index for index in range(count) if is_comb[index]]
    position = {index: order for order, index in enumerate(comb)}
    forward = [[] for _ in comb]
    backward = [[] for _ in comb]
    forward_base = [0] * len(comb)
    backward_base = [0] * len(comb)
    for net, driving in drivers.items():
        loads = sinks.get(net, ())
        for driver in driving:
            if driver in position:
                slot = position[driver]
                for load in loads:
                    if load in position:
                        forward[slot].append(position[load])
                    else:
                        forward_base[slot] |= boundary_bits[load]
        for load in loads:
            if load in position:
                slot = position[load]
                for driver in driving:
                    if driver in position:
                        backward[slot].append(position[driver])
                    else:
                        backward_base[slot] |= boundary_bits[driver]
    fan_out, loops_out = cone_masks(forward, forward_base)
    fan_in, loops_in = cone_masks(backward, backward_base)
    report.loops += loops_out + loops_in

    # unit and bank structure of each mask, cached
    unit_cache = {}

    def units_in(mask):
        if mask not in unit_cache:
            units = set()
            structures = defaultdict(set)
            bit = 0
            rest = mask
            while rest:
                if rest & 1:
                    unit, structure = keys[bit]
                    units.add(unit)
                    if structure:
                        structures[unit].add(structure)
                rest >>= 1
                bit += 1
            unit_cache[mask] = (units, structures)
        return unit_cache[mask]

    # scan hops: single cells from a scan flop's output to the next SI pin
    def single(index):
        entry = liberty.get(cells[index])
        if entry is None or not is_comb[index]:
            return None
        inputs = [pin for pin, direction in entry.pins.items() if direction == "input"]
        outputs = [pin for pin, direction in entry.pins.items() if direction == "output"]
        if len(inputs) == 1 and len(outputs) == 1:
            return inputs[0]
        return None

    hop_cells = set()
    for index in range(count):
        if not cells[index].startswith("SDF") or "SI" not in pin_nets[index]:
            continue
        net = pin_nets[index]["SI"]
        trail = []
        from_flop = False
        while net is not None and len(trail) < 64:
            driving = drivers.get(net, ())
            if len(driving) != 1:
                break
            driver = driving[0]
            if cells[driver].startswith("SDF"):
                from_flop = True
                break
            pin = single(driver)
            if pin is None:
                break
            trail.append(driver)
            net = pin_nets[driver].get(pin)
        if from_flop:
            hop_cells.update(trail)

    # tally
    for index in range(count):
        cell = cells[index]
        if cell in modules or PHYSICAL_MASTER.match(cell) or cell not in report.census:
            continue
        name = names[index]
        entry = liberty[cell]
        if entry.macro:
            unit = unit_of(name) or TOP_LEVEL
            report.macros[cell] += 1
            report.units[unit_row(unit)].macros += 1
            if report.placement is not None:
                report.placement[name] = (cell, unit_row(unit), None, "macro")
            continue
        area = entry.area
        single_pins = single(index) is not None
        structure = structure_of(cell, name, single_pins)
        flop = structure in ("flops", "scan_flops") or (structure == "spare" and cell.startswith(("DFF", "SDF")))
        hold = structure == "hold"
        report.structures[structure].add(area)

        if structure == "scan_flops":
            match = SCAN_FLOP.match(cell)
            twins = [f"DFF{match.group(1)}QNx{match.group(2)}_{match.group(3)}",
                     f"DFF{match.group(1)}Qx{match.group(2)}_{match.group(3)}"] if match else []
            twin = next((twin for twin in twins if twin in liberty and liberty[twin].area is not None), None)
            if twin is None:
                fail(f"scan flop {cell} has no plain flop of the same drive in the Liberty files")
            report.scan_overhead += area - liberty[twin].area
        if structure == "inverters":
            net = pin_nets[index].get(single(index) or "A")
            if any(cells[driver].startswith(("DFF", "SDF")) for driver in drivers.get(net, ())):
                report.qn_inverters.add(area)
        if structure == "buffers" and CLOCK_TREE_NAME.match(name):
            report.clock_tree.add(area)
        if hold and index in hop_cells:
            report.hop_hold.add(area)

        # unit: by name, then by the registers of the fan-out cone, then fan-in
        bank_row = None
        if structure == "spare":
            row = SPARE_ROW
            report.methods["spare cell by name"] += 1
        else:
            unit = unit_of(name)
            if unit and is_comb[index]:
                report.methods["by hierarchical name"] += 1
            elif unit or not is_comb[index]:
                report.methods["register or clock gate by name"] += 1
                unit = unit or TOP_LEVEL
            if unit:
                row = unit_row(unit)
                if BANK_UNIT.search(unit):
                    if is_comb[index]:
                        bank_row = pick_structure(unit, units_in(fan_out[position[index]])[1],
                                                  units_in(fan_in[position[index]])[1])
                    else:
                        bank_row = bank_structure(unit, name)
            else:
                outgoing, out_structures = units_in(fan_out[position[index]])
                incoming, in_structures = units_in(fan_in[position[index]])
                if len(outgoing) == 1:
                    unit = next(iter(outgoing))
                    report.methods["by fan-out cone"] += 1
                elif len(incoming) == 1:
                    unit = next(iter(incoming))
                    report.methods["by fan-in cone"] += 1
                elif not outgoing and not incoming:
                    unit = TOP_LEVEL
                    report.methods["no register in either cone (top level)"] += 1
                else:
                    unit = None
                    report.methods["several units"] += 1
                row = unit_row(unit) if unit else SHARED_ROW
                if unit and BANK_UNIT.search(unit):
                    bank_row = pick_structure(unit, out_structures, in_structures)
        report.units[row].add(area, flop, hold)
        if report.placement is not None:
            report.placement[name] = (cell, row, bank_row, structure)
        if bank_row:
            report.banks[bank_row].add(area, flop, hold)
            report.bank_units.add(row)

    # kept units below this module
    for index in range(count):
        if cells[index] in modules:
            analyse(report, modules, modules[cells[index]], names[index] + ".", keys, key_index)


def pick_structure(unit, out_structures, in_structures):
    for structures in (out_structures.get(unit, ()), in_structures.get(unit, ())):
        if len(structures) == 1:
            return next(iter(structures))
    return BANK_SHARED


# ----------------------------------------------------------------- output
def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def format_report(report, netlist, lef_sizes, total_cells, total_area):
    lines = [f"Cell area of {netlist}", ""]
    share = (lambda area: 100.0 * area / total_area) if total_area else (lambda area: 0.0)

    # ------------------------------------------------------------- by structure
    lines.append("1. By structure (areas in um2, from the Liberty files)")
    lines.append("")
    lines.append(f"{'Structure':<44} {'Cells':>9} {'Area':>12} {'Share':>8}")
    for key, label in STRUCTURES:
        tally = report.structures[key]
        lines.append(f"{label:<44} {tally.cells:>9,} {tally.area:>12,.2f} {share(tally.area):>7.2f}%")
        if key == "scan_flops" and tally.cells:
            lines.append(f"{'  of which scan over plain DFF of same drive':<44} {'':>9} "
                         f"{report.scan_overhead:>12,.2f} {share(report.scan_overhead):>7.2f}%")
        if key == "inverters":
            sub = report.qn_inverters
            lines.append(f"{'  of which driven by a register QN':<44} {sub.cells:>9,} {sub.area:>12,.2f} {share(sub.area):>7.2f}%")
        if key == "buffers" and report.clock_tree.cells:
            sub = report.clock_tree
            lines.append(f"{'  of which clock tree (clkbuf_*)':<44} {sub.cells:>9,} {sub.area:>12,.2f} {share(sub.area):>7.2f}%")
        if key == "hold" and tally.cells:
            sub = report.hop_hold
            lines.append(f"{'  of which on scan hops':<44} {sub.cells:>9,} {sub.area:>12,.2f} {share(sub.area):>7.2f}%")
    lines.append(f"{'Total standard cells':<44} {total_cells:>9,} {total_area:>12,.2f} {100.0:>7.2f}%")
    lines.append("")
    lines.append("Listed apart, not in the total:")
    if not report.macros and not report.physical:
        lines.append("  none")
    for cell in sorted(report.macros):
        count = report.macros[cell]
        area = report.liberty[cell].area
        lines.append(f"  {'SRAM macro ' + cell:<42} {count:>9,} {count * area:>12,.2f}")
    for cell in sorted(report.physical, key=natural):
        count = report.physical[cell]
        area = f"{count * lef_sizes[cell]:>12,.2f}" if cell in lef_sizes else f"{'no LEF':>12}"
        lines.append(f"  {cell:<42} {count:>9,} {area}")
    lines.append("")

    # ------------------------------------------------------------- by unit
    lines.append("2. By unit")
    lines.append("")
    lines.append("Registers, clock gates and SRAMs go to the unit their name gives, and so does")
    lines.append("every cell whose hierarchical name does. Any other cell goes to the unit of the")
    lines.append("registers in its fan-out cone if they all lie in one unit, else to that of its")
    lines.append("fan-in cone, else to the row of several units. A cone stops at registers,")
    lines.append("clock gates, SRAMs, kept units and ports. Cells with no register in either")
    lines.append("cone go to the top level.")
    lines.append("")
    for method in sorted(report.methods):
        lines.append(f"  {method:<42} {report.methods[method]:>9,}")
    lines.append("")
    lines.append(f"{'Unit':<30} {'Cells':>9} {'Area':>12} {'Share':>8} {'Flops':>8} "
                 f"{'Flop area':>11} {'Hold':>7} {'SRAMs':>6}")
    tail = (TOP_LEVEL, SPARE_ROW, SHARED_ROW)
    banks = sorted((row for row in report.units if BANK_UNIT.search(row)), key=natural)
    others = sorted((row for row in report.units if row not in banks and row not in tail),
                    key=lambda row: -report.units[row].area)
    for row in banks + others + list(tail):
        tally = report.units[row]
        lines.append(f"{row:<30} {tally.cells:>9,} {tally.area:>12,.2f} {share(tally.area):>7.2f}% "
                     f"{tally.flops:>8,} {tally.flop_area:>11,.2f} {tally.hold:>7,} {tally.macros:>6,}")
    unit_cells = sum(tally.cells for tally in report.units.values())
    unit_area = sum(tally.area for tally in report.units.values())
    lines.append(f"{'Total standard cells':<30} {unit_cells:>9,} {unit_area:>12,.2f} {share(unit_area):>7.2f}%")
    lines.append("")

    # ------------------------------------------------------------- bank structures
    bank_count = len(report.bank_units)
    if bank_count:
        bank_area = sum(tally.area for tally in report.banks.values())
        lines.append(f"3. Bank by structure ({bank_count} banks; per bank as the mean)")
        lines.append("")
        lines.append(f"{'Structure':<24} {'Flops/bank':>11} {'Cells':>9} {'Area':>12} "
                     f"{'Flop area':>11} {'Area/bank':>10} {'Share':>8}")
        order = [structure for structure, _ in BANK_STRUCTURES] + [BANK_SHARED]
        for structure in order:
            tally = report.banks.get(structure, Tally())
            lines.append(f"{structure:<24} {tally.flops / bank_count:>11,.1f} {tally.cells:>9,} "
                         f"{tally.area:>12,.2f} {tally.flop_area:>11,.2f} {tally.area / bank_count:>10,.2f} "
                         f"{(100.0 * tally.area / bank_area if bank_area else 0.0):>7.2f}%")
        flops = sum(tally.flops for tally in report.banks.values())
        flop_area = sum(tally.flop_area for tally in report.banks.values())
        cells = sum(tally.cells for tally in report.banks.values())
        lines.append(f"{'All banks':<24} {flops / bank_count:>11,.1f} {cells:>9,} {bank_area:>12,.2f} "
                     f"{flop_area:>11,.2f} {bank_area / bank_count:>10,.2f} {100.0:>7.2f}%")
        lines.append("")
    return lines, unit_cells, unit_area, bank_count


# ----------------------------------------------------------------- main
def top_module(modules, netlist, top=None):
    if top:
        if top not in modules:
            fail(f"{netlist} has no module {top}")
        return top
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        fail(f"{netlist}: cannot tell the top module among {tops}")
    return tops[0]


def main():
    parser = argparse.ArgumentParser(description="Cell area of a gate netlist by structure and unit.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files for the area of fill, decap and tap cells")
    parser.add_argument("--top", help="top module, if the netlist has several uninstantiated ones")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    if not any(cell.area is not None for cell in liberty.values()):
        fail("the Liberty files give no cell area")
    lef_sizes = read_lef_sizes(args.lef)
    modules = read_verilog(args.netlist)

    top = top_module(modules, args.netlist, args.top)
    report = Report(liberty)
    analyse(report, modules, modules[top], "", [], {})

    if report.unknown:
        listed = ", ".join(f"{cell} ({count})" for cell, count in sorted(report.unknown.items()))
        fail(f"cell types with no area in the Liberty files: {listed}")
    missing_lef = sorted(cell for cell in report.physical if args.lef and cell not in lef_sizes)
    if missing_lef:
        fail(f"fill, decap or tap cells with no size in the LEF files: {', '.join(missing_lef)}")

    # the total, from the cell census
    total_cells = 0
    total_area = 0.0
    for cell, count in report.census.items():
        if not liberty[cell].macro:
            total_cells += count
            total_area += count * liberty[cell].area
    if total_cells == 0:
        fail(f"{args.netlist} holds no standard cells")
    registers = sum(tally.flops for tally in report.units.values())
    if registers == 0:
        fail(f"{args.netlist} holds no flops")

    lines, unit_cells, unit_area, bank_count = format_report(report, args.netlist, lef_sizes, total_cells, total_area)
    structure_cells = sum(tally.cells for tally in report.structures.values())
    structure_area = sum(tally.area for tally in report.structures.values())
    bank_cells = sum(tally.cells for tally in report.banks.values())
    bank_area = sum(tally.area for tally in report.banks.values())
    bank_rows_cells = sum(report.units[row].cells for row in report.bank_units)
    bank_rows_area = sum(report.units[row].area for row in report.bank_units)

    # ------------------------------------------------------------- sums
    tolerance = 1e-6 * total_area
    for label, cells, area in (("structure table", structure_cells, structure_area),
                               ("unit table", unit_cells, unit_area)):
        if cells != total_cells or abs(area - total_area) > tolerance:
            fail(f"the {label} gives {cells} cells and {area:.3f} um2, the netlist {total_cells} cells "
                 f"and {total_area:.3f} um2")
    if bank_count and (bank_cells != bank_rows_cells or abs(bank_area - bank_rows_area) > tolerance):
        fail(f"the bank structures give {bank_cells} cells and {bank_area:.3f} um2, the bank rows "
             f"{bank_rows_cells} cells and {bank_rows_area:.3f} um2")

    text = "\n".join(lines) + "\n"
    if args.out:
        try:
            with open(args.out, "w") as handle:
                handle.write(text)
        except OSError as error:
            fail(f"cannot write {args.out}: {error.strerror}")
    else:
        sys.stdout.write(text)
    if report.loops:
        print(f"area_report: note, {report.loops} combinational loop edges were cut in the cones")
    print(f"area_report: PASS {args.netlist}: {total_cells} cells, {total_area:.2f} um2, "
          f"both tables add up to the total")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"area_report: FAIL {failure}")
        sys.exit(1)

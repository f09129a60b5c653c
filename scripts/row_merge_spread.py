#!/usr/bin/env python3
# =============================================================================
# row_merge_spread.py -- row merge registers against their sources and loads
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict

MERGES = ("north", "south")
MAX_DEPTH = 64

# ASAP7 output pins, and the pins that carry no data into a register
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}
NON_DATA_PINS = {"CLK", "SE", "SI", "clk"}

# The DEF places a macro by its lower left corner. The SRAM pins sit on the
# edge that faces the channel, so the endpoint is put at the middle of that
# edge rather than at the corner (fakeram_256x64 is 16.72 x 42.0 um).
SRAM_SIZE = (16.72, 42.0)


def fail(message):
    print(f"row_merge_spread: {message}", file=sys.stderr)
    sys.exit(1)


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# ----------------------------------------------------------------- DEF
def read_def(path):
    cells = {}
    ports = {}
    units = 1000.0
    section = None
    seen = set()
    pin_name = None
    component = re.compile(
        r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    pin_start = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET")
    pin_place = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")

    with open_text(path) as handle:
        for line in handle:
            if section is None:
                if {"components", "pins"} <= seen:
                    break
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("PINS "):
                    section = "pins"
                if section:
                    seen.add(section)
                continue

            if line.startswith("END "):
                section = None
                continue

            if section == "components":
                match = component.match(line)
                if match:
                    name = re.sub(r"\\(.)", r"\1", match.group(1))
                    x = int(match.group(3)) / units
                    y = int(match.group(4)) / units
                    cells[name] = (match.group(2), x, y, match.group(5))
            else:
                match = pin_start.match(line)
                if match:
                    pin_name = re.sub(r"\\(.)", r"\1", match.group(1))
                match = pin_place.search(line)
                if match and pin_name is not None:
                    ports[pin_name] = (int(match.group(1)) / units, int(match.group(2)) / units)
                    pin_name = None

    if "components" not in seen:
        fail(f"{path} has no COMPONENTS section")
    if not cells:
        fail(f"{path} has a COMPONENTS section without placed cells")
    return cells, ports


# ----------------------------------------------------------------- netlist
def split_nets(expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        inner = expression[1:expression.rindex("}")]
        nets = []
        for part in inner.split(","):
            nets.extend(split_nets(part))
        return nets
    if expression.startswith("\\"):
        return [expression[1:].strip()]
    return [expression]


def read_netlist(path):
    with open_text(path) as handle:
        text = handle.read()
    if not re.search(r"^\s*module\s", text, re.M):
        fail(f"{path} holds no module")

    # port declarations
    port_direction = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                             text, re.M):
        direction, high, low, name = match.groups()
        if high is None:
            port_direction[name] = direction
        else:
            high, low = int(high), int(low)
            for bit in range(min(high, low), max(high, low) + 1):
                port_direction[f"{name}[{bit}]"] = direction

    # instances
    instances = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
    pin = re.compile(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", re.S)
    header = re.search(r"^\s*module\s[^;]*;", text, re.M)
    body = text[header.end():]
    for match in instance.finditer(body):
        cell_type, name, connections = match.groups()
        if cell_type in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin_match in pin.finditer(connections):
            nets = split_nets(pin_match.group(2))
            if len(nets) == 1:
                pins[pin_match.group(1)] = nets[0]
            else:
                width = len(nets)
                for index, net in enumerate(nets):
                    pins[f"{pin_match.group(1)}[{width - 1 - index}]"] = net
        instances[name] = (cell_type, pins)

    if not any(name.startswith("u_row_merge_") for name in instances):
        fail(f"{path} has no u_row_merge_ instance")
    return instances, port_direction


def base_pin(pin_name):
    return pin_name.split("[")[0]


def is_register(cell_type, pins):
    return ("QN" in pins and "CLK" in pins) or cell_type.startswith(("DFF", "SDF"))


def is_clock_gate(cell_type):
    return cell_type.startswith("ICG")


def is_macro(cell_type):
    return cell_type.startswith("fakeram")


# ----------------------------------------------------------------- connectivity
class Graph:
    def __init__(self, instances, port_direction):
        self.instances = instances
        self.port_direction = port_direction
        self.driver = {}
        self.sinks = defaultdict(list)
        for name, (cell_type, pins) in instances.items():
            for pin_name, net in pins.items():
                if base_pin(pin_name) in OUTPUT_PINS:
                    self.driver[net] = (name, pin_name)
                else:
                    self.sinks[net].append((name, pin_name))

    def kind(self, name):
        cell_type, pins = self.instances[name]
        if is_macro(cell_type):
            return "macro"
        if is_clock_gate(cell_type):
            return "gate"
        if is_register(cell_type, pins):
            return "register"
        if cell_type.startswith(("TIEHI", "TIELO")):
            return "tie"
        return "logic"

    def first_loads(self, name):
        net = self.instances[name][1].get("QN")
        return {sink for sink, pin_name in self.sinks.get(net, ()) if pin_name not in NON_DATA_PINS}

    def fan_in(self, net):
        endpoints = set()
        seen = {net}
        frontier = [net]
        cut = False
        for depth in range(MAX_DEPTH + 1):
            next_frontier = []
            for current in frontier:
                if self.port_direction.get(current) == "input":
                    endpoints.add(("port", current))
                    continue
                if current not in self.driver:
                    continue
                name, pin_name = self.driver[current]
                kind = self.kind(name)
                if kind == "tie":
                    continue
                if kind != "logic":
                    endpoints.add(("cell", name))
                    continue
                if depth == MAX_DEPTH:
                    cut = True
                    continue
                for input_pin, input_net in self.instances[name][1].items():
                    if base_pin(input_pin) in OUTPUT_PINS or input_net in seen:
                        continue
                    seen.add(input_net)
                    next_frontier.append(input_net)
            frontier = next_frontier
        return endpoints, cut

    def loads(self, net):
        endpoints = set()
        seen = {net}
        frontier = [net]
        cut = False
        for depth in range(MAX_DEPTH + 1):
            next_frontier = []
            for current in frontier:
                if self.port_direction.get(current) == "output":
                    endpoints.add(("port", current))
                for name, pin_name in self.sinks.get(current, ()):
                    kind = self.kind(name)
                    if base_pin(pin_name) in NON_DATA_PINS and kind != "logic":
                        continue
                    if kind == "gate" and pin_name != "ENA":
                        continue
                    if kind != "logic":
                        endpoints.add(("cell", name))
                        continue
                    if depth == MAX_DEPTH:
                        cut = True
                        continue
                    for output_pin, output_net in self.instances[name][1].items():
                        if base_pin(output_pin) not in OUTPUT_PINS or output_net in seen:
                            continue
                        seen.add(output_net)
                        next_frontier.append(output_net)
            frontier = next_frontier
        return endpoints, cut


# ----------------------------------------------------------------- geometry
def locate(endpoint, cells, ports):
    kind, name = endpoint
    if kind == "port":
        return ports.get(name)
    if name not in cells:
        return None
    cell_type, x, y, orient = cells[name]
    if is_macro(cell_type):
        width, height = SRAM_SIZE
        pin_x = x + width if orient in ("FN", "S") else x
        return (pin_x, y + height / 2)
    return (x, y)


def band_limits(cells):
    heights = [y for cell_type, x, y, orient in cells.values() if is_macro(cell_type)]
    if not heights:
        fail("the DEF places no SRAM, so the band between the rows is unknown")
    middle = (min(heights) + max(heights)) / 2
    south_top = max(y for y in heights if y < middle) + SRAM_SIZE[1]
    north_bottom = min(y for y in heights if y >= middle)
    return south_top, north_bottom


def area_counts(places, band):
    # registers in the north row, north half of the band, south half, south row
    south_top, north_bottom = band
    middle = (south_top + north_bottom) / 2
    counts = [0, 0, 0, 0]
    for x, y in places:
        if y >= north_bottom:
            counts[0] += 1
        elif y >= middle:
            counts[1] += 1
        elif y >= south_top:
            counts[2] += 1
        else:
            counts[3] += 1
    return counts


def far_side(merge, place, band):
    middle = (band[0] + band[1]) / 2
    return place[1] < middle if merge == "north" else place[1] >= middle


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def group_name(instance, prefix):
    name = instance[len(prefix):].split("$")[0]
    return re.sub(r"\[\d+\]", "", name)


def excess_wire(place, driver, sinks):
    # Wire that the register alone could save with every other cell held still.
    # Per axis the two nets are shortest anywhere between the D driver and the
    # nearest point of the span of the output's loads.
    total = 0.0
    for axis in (0, 1):
        low = min(p[axis] for p in sinks)
        high = max(p[axis] for p in sinks)
        near = min(max(driver[axis], low), high)
        start, end = sorted((driver[axis], near))
        total += max(start - place[axis], 0.0, place[axis] - end)
    return total


# ----------------------------------------------------------------- report
def analyse(graph, cells, ports, band, merge):
    prefix = f"u_row_merge_{merge}."
    groups = defaultdict(list)
    for name in graph.instances:
        if name.startswith(prefix) and graph.kind(name) == "register":
            groups[group_name(name, prefix)].append(name)

    rows = []
    cut = False
    missing = set()
    for group in sorted(groups, key=lambda g: (-len(groups[g]), g)):
        places = []
        sources = set()
        loads = set()
        excess = []
        shared = 0
        reach = {False: [], True: []}
        for name in sorted(groups[group]):
            pins = graph.instances[name][1]
            if name not in cells:
                missing.add(name)
                continue
            place = (cells[name][1], cells[name][2])
            places.append(place)

            own_sources, source_cut = graph.fan_in(pins.get("D", ""))
            own_loads, load_cut = graph.loads(pins.get("QN", ""))
            cut = cut or source_cut or load_cut
            sources |= own_sources
            loads |= own_loads

            # nearest neighbours
            driver = graph.driver.get(pins.get("D"))
            first_loads = graph.first_loads(name)
            sinks = [cells[sink][1:3] for sink in first_loads if sink in cells]
            if driver and driver[0] in cells and sinks:
                excess.append(excess_wire(place, cells[driver[0]][1:3], sinks))

            # longest wire from fan-in and to loads, by side of the band
            source_points = [p for p in (locate(e, cells, ports) for e in own_sources) if p]
            load_points = [p for p in (locate(e, cells, ports) for e in own_loads) if p]
            if source_points and load_points:
                far = far_side(merge, place, band)
                reach[far].append((max(manhattan(place, p) for p in source_points),
                                   max(manhattan(place, p) for p in load_points)))

            # same bit of the other row merge
            twin = name.replace(prefix, f"u_row_merge_{other_merge(merge)}.", 1)
            if twin in graph.instances and first_loads & graph.first_loads(twin):
                shared += 1

        source_points = [p for p in (locate(e, cells, ports) for e in sources) if p]
        load_points = [p for p in (locate(e, cells, ports) for e in loads) if p]
        missing |= {e[1] for e in sources | loads if locate(e, cells, ports) is None}
        xs = [p[0] for p in places]
        ys = [p[1] for p in places]
        excess.sort()
        rows.append({
            "group": group,
            "count": len(places),
            "box": (min(xs), max(xs), min(ys), max(ys)),
            "centre": centroid(places),
            "sources": (len(source_points), centroid(source_points)),
            "loads": (len(load_points), centroid(load_points)),
            "excess": (excess[len(excess) // 2], excess[-1]) if excess else None,
            "areas": area_counts(places, band),
            "source_box": bounding_box(source_points),
            "load_box": bounding_box(load_points),
            "source_units": count_units(sources),
            "load_units": count_units(loads),
            "shared": shared,
            "reach": reach,
        })
    return rows, cut, missing


def along(row):
    # place of the register centroid on the line from fan-in to loads, 0 to 1
    start = row["sources"][1]
    end = row["loads"][1]
    point = row["centre"]
    if start is None or end is None:
        return None
    dx, dy = end[0] - start[0], end[1] - start[1]
    length = dx * dx + dy * dy
    if length == 0:
        return None
    return ((point[0] - start[0]) * dx + (point[1] - start[1]) * dy) / length


def other_merge(merge):
    return MERGES[1 - MERGES.index(merge)]


def bounding_box(points):
    if not points:
        return None
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (min(xs), max(xs), min(ys), max(ys))


def count_units(endpoints):
    counts = defaultdict(int)
    for kind, name in endpoints:
        counts["ports" if kind == "port" else unit_of(name)] += 1
    return counts


def unit_of(name):
    if name.startswith("bank_row["):
        return name.split(".")[0] + "." + name.split(".")[1]
    head = name.split(".")[0]
    return re.sub(r"\[\d+\]$", "", head.split("$")[0])


def fmt_point(point):
    return "-" if point is None else f"{point[0]:6.1f} {point[1]:6.1f}"


def print_table(merge, rows):
    print(f"u_row_merge_{merge}")
    print(f"  {'group':<13} {'regs':>4}  {'box x':>13}  {'box y':>13}  {'centroid':>13}  "
          f"{'fan-in':>6} {'centroid':>13}  {'loads':>5} {'centroid':>13}  {'along':>5}  {'excess':>11}  "
          f"{'areas':>11}")
    for row in rows:
        x0, x1, y0, y1 = row["box"]
        position = along(row)
        position = "-" if position is None else f"{position:.2f}"
        excess = "-" if row["excess"] is None else f"{row['excess'][0]:4.1f} / {row['excess'][1]:4.1f}"
        print(f"  {row['group']:<13} {row['count']:>4}  {x0:6.1f}-{x1:6.1f}  {y0:6.1f}-{y1:6.1f}  "
              f"{fmt_point(row['centre']):>13}  {row['sources'][0]:>6} {fmt_point(row['sources'][1]):>13}  "
              f"{row['loads'][0]:>5} {fmt_point(row['loads'][1]):>13}  {position:>5}  {excess:>11}  "
              f"{'/'.join(str(n) for n in row['areas']):>11}")
    print()


def print_detail(merge, rows):
    for row in rows:
        print(f"  {row['group']}")
        for label, box, units in (("fan-in", row["source_box"], row["source_units"]),
                                  ("loads", row["load_box"], row["load_units"])):
            if box is None:
                continue
            print(f"    {label:<7} box x {box[0]:.1f}-{box[1]:.1f}, y {box[2]:.1f}-{box[3]:.1f}")
            print(f"    {'':<7} " + ", ".join(f"{unit} {count}" for unit, count in sorted(
                units.items(), key=lambda item: natural_key(item[0]))))
        print(f"    first load shared with the same register of u_row_merge_{other_merge(merge)}:"
              f" {row['shared']} of {row['count']}")
        for far, label in ((False, "own half or row"), (True, "far half or row")):
            reach = row["reach"][far]
            if not reach:
                continue
            sources = sorted(r[0] for r in reach)
            loads = sorted(r[1] for r in reach)
            print(f"    {label}: {len(reach)} registers, longest wire from fan-in median"
                  f" {sources[len(sources) // 2]:.0f} worst {sources[-1]:.0f} um, to loads median"
                  f" {loads[len(loads) // 2]:.0f} worst {loads[-1]:.0f} um")
    print()


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def main():
    parser = argparse.ArgumentParser(description="Row merge registers against their fan-in and loads")
    parser.add_argument("def_file")
    parser.add_argument("netlist")
    parser.add_argument("--detail", action="store_true",
                        help="also give the boxes and units of each group's fan-in and loads")
    args = parser.parse_args()

    cells, ports = read_def(args.def_file)
    band = band_limits(cells)
    instances, port_direction = read_netlist(args.netlist)
    graph = Graph(instances, port_direction)

    print(f"DEF      {args.def_file}")
    print(f"netlist  {args.netlist}")
    print(f"fan-in and loads traced through at most {MAX_DEPTH} combinational cells")
    print("positions in um from the die's lower left corner, cells at their placed origin")
    print("along: register centroid on the line from fan-in to loads (0 at fan-in, 1 at loads)")
    print("excess: median / worst wire (um) a register could save alone, with its D driver")
    print("and output loads held where they are")
    print(f"areas: registers in the north row / north half of the band / south half / south row,"
          f" band y {band[0]:.2f} to {band[1]:.2f}")
    print()

    status = 0
    for merge in MERGES:
        rows, cut, missing = analyse(graph, cells, ports, band, merge)
        if not rows:
            fail(f"no register of u_row_merge_{merge} in {args.netlist}")
        print_table(merge, rows)
        if cut:
            print(f"  warning: a cone of u_row_merge_{merge} was cut at {MAX_DEPTH} cells\n")
            status = 1
        if missing:
            print(f"  warning: {len(missing)} cells or ports of u_row_merge_{merge} have no place"
                  f" in the DEF, e.g. {sorted(missing)[0]}\n")
            status = 1
        if args.detail:
            print_detail(merge, rows)
    return status


if __name__ == "__main__":
    sys.exit(main())

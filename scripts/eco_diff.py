#!/usr/bin/env python3
# =============================================================================
# eco_diff.py -- functional ECO patch between two gate netlists
# =============================================================================

import argparse
import gzip
import os
import random
import re
import sys
import time
from collections import Counter


class EcoError(Exception):
    pass


# Scan flops are evaluated in functional mode, so SE and SI are bound to 0
# when the captured state is turned into the output value.
SCAN_PINS = {"SE": 0, "SI": 0}
INVERTER = "INVx1_ASAP7_75t_L"
TIE_CELLS = {0: ("TIELOx1_ASAP7_75t_L", "L"), 1: ("TIEHIx1_ASAP7_75t_L", "H")}
CONSTANTS = {"1'b0": 0, "1'b1": 1}


STARTED = time.time()


def log(message):
    print(f"[{time.time() - STARTED:6.1f}s] {message}", file=sys.stderr, flush=True)


# ----------------------------------------------------------------- Liberty functions
FUNCTION_TOKEN = re.compile(r"\s*([!'*&+|^()]|[A-Za-z_][\w.\[\]]*|[01])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if match is None:
            raise EcoError(f"cannot read Liberty function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def product():
        terms = [unary()]
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                terms.append(unary())
            elif token is not None and (token in ("!", "(", "0", "1") or token[0].isalpha() or token[0] == "_"):
                terms.append(unary())
            else:
                break
        return terms[0] if len(terms) == 1 else ("and", terms)

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        token = take()
        if token == "(":
            node = either()
            if take() != ")":
                raise EcoError(f"unbalanced Liberty function '{text}'")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not (token[0].isalpha() or token[0] == "_"):
            raise EcoError(f"cannot read Liberty function '{text}'")
        return ("var", token)

    tree = either()
    if peek() is not None:
        raise EcoError(f"cannot read Liberty function '{text}'")
    return tree


def function_variables(tree, found):
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] == "not":
        function_variables(tree[1], found)
    elif tree[0] != "const":
        for term in tree[1]:
            function_variables(term, found)
    return found


def compile_function(tree, arguments):
    # Negated literals are computed once per call, because the Liberty
    # functions are flat sums of products that repeat them many times.
    names = {name: f"v{i}" for i, name in enumerate(arguments)}
    negated = {}

    def emit(node):
        kind = node[0]
        if kind == "const":
            return "M" if node[1] else "0"
        if kind == "var":
            if node[1] not in names:
                raise EcoError(f"Liberty function reads unknown pin {node[1]}")
            return names[node[1]]
        if kind == "not":
            if node[1][0] == "var":
                inner = emit(node[1])
                negated.setdefault(inner, f"n{inner}")
                return negated[inner]
            return f"(M ^ {emit(node[1])})"
        joiner = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
        return "(" + joiner.join(emit(term) for term in node[1]) + ")"

    body = emit(tree)
    lines = [f"def evaluate(M, {', '.join(names.values())}):"]
    lines += [f"    {alias} = M ^ {name}" for name, alias in negated.items()]
    lines.append(f"    return {body}")
    scope = {}
    exec("\n".join(lines), scope)
    return scope["evaluate"]


# ----------------------------------------------------------------- cell library
LIBERTY_TOKEN = re.compile(
    r"\b(cell|pin|ff|latch|statetable|bus|bundle|test_cell)\s*\(([^)]*)\)"
    r"|\b(clock_gating_integrated_cell|direction|function|next_state|data_in|clock)\s*:\s*(\"[^\"]*\"|[^;\s]+)"
)


class CellType:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clocks = set()
        self.state = None
        self.gating = False
        self.kind = None
        self.inputs = []
        self.outputs = []
        self.evaluate = {}
        self.identity = False
        self.hold = False


class Library:
    def __init__(self, liberty_paths, lef_paths):
        self.cells = {}
        self.lef = {}
        for path in liberty_paths:
            self.read_liberty(path)
        for path in lef_paths:
            self.read_lef(path)
        for cell in self.cells.values():
            self.prepare(cell)
        log(f"library: {len(self.cells)} Liberty cells, {len(self.lef)} LEF macros")

    def read_liberty(self, path):
        try:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise EcoError(f"cannot read Liberty file {path}: {error}")
        cell = pin = None
        count = 0
        for match in LIBERTY_TOKEN.finditer(text):
            group, argument, attribute, value = match.groups()
            if group == "cell":
                name = argument.strip().strip('"')
                cell = None if name in self.cells else CellType(name)
                if cell is not None:
                    self.cells[name] = cell
                    count += 1
                pin = None
            elif cell is None:
                continue
            elif group == "pin":
                pin = argument.strip().strip('"')
            elif group in ("ff", "latch"):
                variables = [v.strip().strip('"') for v in argument.split(",")]
                cell.state = [group, variables[0], variables[1], None]
            elif group == "statetable":
                cell.gating = True
            elif group in ("bus", "bundle", "test_cell"):
                raise EcoError(f"{path}: cell {cell.name} has a {group} group, which is not supported")
            elif attribute == "clock_gating_integrated_cell":
                cell.gating = True
            elif attribute == "direction" and pin is not None:
                cell.pins[pin] = value.strip('"')
            elif attribute == "function" and pin is not None:
                cell.functions[pin] = value.strip('"')
            elif attribute == "clock" and pin is not None and value == "true":
                cell.clocks.add(pin)
            elif attribute in ("next_state", "data_in") and cell.state is not None:
                cell.state[3] = value.strip('"')
        if count == 0 and not any(True for _ in LIBERTY_TOKEN.finditer(text[:100000])):
            raise EcoError(f"{path} holds no Liberty cells")

    def read_lef(self, path):
        try:
            handle = open(path)
        except OSError as error:
            raise EcoError(f"cannot read LEF file {path}: {error}")
        macro = pin = None
        with handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": None, "pins": {}, "clocks": set()}
                    self.lef[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = None
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1].lower()
                elif words[0] == "USE" and pin is not None:
                    if words[1] in ("POWER", "GROUND"):
                        del macro["pins"][pin]
                        pin = None
                    elif words[1] == "CLOCK":
                        macro["clocks"].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None

    def prepare(self, cell):
        cell.inputs = sorted(p for p, d in cell.pins.items() if d == "input")
        cell.outputs = sorted(p for p, d in cell.pins.items() if d == "output")
        if cell.gating:
            cell.kind = "gate"
            return
        if cell.state is not None:
            cell.kind = "register"
            kind, first, second, next_state = cell.state
            if next_state is None:
                raise EcoError(f"register cell {cell.name} has no next_state/data_in")
            tree = parse_function(next_state)
            data = sorted(function_variables(tree, set()) - set(SCAN_PINS) - cell.clocks)
            if len(data) != 1:
                raise EcoError(f"register cell {cell.name} has data pins {data}, expected one")
            cell.data_pin = data[0]
            order = [cell.data_pin] + sorted(SCAN_PINS)
            cell.capture = (compile_function(tree, order), [SCAN_PINS[p] for p in sorted(SCAN_PINS)])
            for pin in cell.outputs:
                if pin not in cell.functions:
                    raise EcoError(f"register cell {cell.name} output {pin} has no function")
                cell.evaluate[pin] = compile_function(parse_function(cell.functions[pin]), [first, second])
            return
        cell.kind = "logic" if cell.outputs else "physical"
        for pin in cell.outputs:
            if pin not in cell.functions:
                raise EcoError(f"cell {cell.name} output {pin} has no function")
            tree = parse_function(cell.functions[pin])
            unknown = function_variables(tree, set()) - set(cell.inputs)
            if unknown:
                raise EcoError(f"cell {cell.name} output {pin} reads {sorted(unknown)}, which are not inputs")
            cell.evaluate[pin] = compile_function(tree, cell.inputs)
        if len(cell.inputs) == 1 and len(cell.outputs) == 1:
            function = cell.evaluate[cell.outputs[0]]
            cell.identity = function(1, 0) == 0 and function(1, 1) == 1
            cell.hold = cell.identity and cell.name.startswith("HB")

    def lookup(self, master, instance, source):
        cell = self.cells.get(master)
        if cell is not None:
            return cell
        macro = self.lef.get(master)
        if macro is None:
            raise EcoError(f"{source}: instance {instance} is of unknown cell {master}")
        cell = CellType(master)
        cell.pins = {p: d for p, d in macro["pins"].items() if d in ("input", "output")}
        cell.clocks = set(macro["clocks"]) | {p for p in cell.pins if p.lower() == "clk"}
        if not cell.pins:
            cell.kind = "physical"
        elif macro["class"] == "BLOCK":
            cell.kind = "macro"
        else:
            raise EcoError(f"{source}: cell {master} of instance {instance} has logic pins but no Liberty model")
        cell.inputs = sorted(p for p, d in cell.pins.items() if d == "input")
        cell.outputs = sorted(p for p, d in cell.pins.items() if d == "output")
        self.cells[master] = cell
        return cell


# ----------------------------------------------------------------- Verilog netlist
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"([A-Za-z_][\w$]*)\s+({IDENTIFIER})\s*\((.*)\)\s*\Z", re.S)
CONNECTION = re.compile(rf"\.\s*({IDENTIFIER})\s*\(((?:\\\S+\s|[^()\\])*)\)")
DECLARATION = re.compile(r"(input|output|inout|wire)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?(.*)\Z", re.S)
EXPRESSION_TOKEN = re.compile(
    rf"\s*(?:(?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)"
    rf"|(?P<name>{IDENTIFIER})\s*(?:\[\s*(?P<high>\d+)\s*(?::\s*(?P<low>\d+)\s*)?\])?"
    rf"|(?P<symbol>[{{}},]))"
)
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*\Z")


def unescape(name):
    return name[1:].rstrip() if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.read(path, library)

    def read(self, path, library):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise EcoError(f"cannot read netlist {path}: {error}")
        text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group().count("\n"), text, flags=re.S)
        text = re.sub(r"(^|[ \t])//[^\n]*", r"\1", text, flags=re.M)
        if re.search(r"\\[^\s;]*;", text):
            raise EcoError(f"{path}: escaped identifier containing ';' is not supported")
        if len(re.findall(r"\bmodule\b", text)) != 1:
            raise EcoError(f"{path}: expected exactly one module (a flat netlist)")
        head = re.search(r"\bmodule\s+\S+\s*\(", text)
        end = text.find("endmodule")
        if head is None or end < 0:
            raise EcoError(f"{path}: no module ... endmodule found")
        start = text.index(";", head.end()) + 1
        line = text.count("\n", 0, start) + 1
        for statement in text[start:end].split(";"):
            here = line + statement[: len(statement) - len(statement.lstrip())].count("\n")
            line += statement.count("\n")
            statement = statement.strip()
            if statement:
                self.statement(statement, f"{path}:{here}", library)

    def statement(self, statement, source, library):
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout", "wire"):
            match = DECLARATION.match(statement)
            high, low = match.group(2), match.group(3)
            for name in match.group(4).split(","):
                name = unescape(name.strip())
                if not name:
                    continue
                if high is not None:
                    self.ranges[name] = (int(high), int(low))
                bits = self.expand_name(name)
                if keyword == "input":
                    self.inputs.extend(bits)
                elif keyword == "output":
                    self.outputs.extend(bits)
                elif keyword == "inout":
                    raise EcoError(f"{source}: inout port {name} is not supported")
            return
        if keyword in ("assign", "supply0", "supply1", "reg", "tri"):
            raise EcoError(f"{source}: '{keyword}' statements are not supported in a gate netlist")
        match = INSTANCE.match(statement)
        if match is None:
            raise EcoError(f"{source}: cannot read instance '{statement[:80]}'")
        master, name, body = match.groups()
        name = unescape(name)
        if CONNECTION.sub("", body).strip(" \t\n,"):
            raise EcoError(f"{source}: cannot read the connections of instance {name}")
        cell = library.lookup(master, name, source)
        connections = {}
        for pin, expression in CONNECTION.findall(body):
            pin = unescape(pin)
            bits = self.bits(expression, source)
            if not bits:
                continue
            if pin in cell.pins:
                if len(bits) != 1:
                    raise EcoError(f"{source}: {len(bits)} nets on scalar pin {name}/{pin}")
                connections[pin] = bits[0]
            elif f"{pin}[0]" in cell.pins:
                for offset, net in enumerate(reversed(bits)):
                    if f"{pin}[{offset}]" not in cell.pins:
                        raise EcoError(f"{source}: bus pin {name}/{pin} is narrower than its {len(bits)} nets")
                    connections[f"{pin}[{offset}]"] = net
            else:
                raise EcoError(f"{source}: cell {master} has no pin {pin} (instance {name})")
        if cell.kind == "physical" and connections:
            raise EcoError(f"{source}: physical cell {master} has connections")
        if cell.kind != "physical":
            self.instances.append((name, cell, connections))

    def expand_name(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    def bits(self, expression, source):
        expression = expression.strip()
        if SIMPLE_NAME.match(expression) and expression not in self.ranges:
            return [expression]
        bits = []
        position = 0
        while position < len(expression):
            match = EXPRESSION_TOKEN.match(expression, position)
            if match is None or match.end() == position:
                if expression[position:].strip() == "":
                    break
                raise EcoError(f"{source}: cannot read net expression '{expression[:60]}'")
            position = match.end()
            if match.group("number"):
                width, value = match.group("number").split("'")
                base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
                digits = value[1:].replace("_", "")
                if re.search(r"[xXzZ]", digits):
                    raise EcoError(f"{source}: x/z constant {match.group('number')} is not supported")
                number = int(digits, base)
                bits.extend(f"1'b{(number >> i) & 1}" for i in range(int(width) - 1, -1, -1))
            elif match.group("name"):
                name = unescape(match.group("name"))
                high, low = match.group("high"), match.group("low")
                if high is None:
                    bits.extend(self.expand_name(name))
                elif low is None:
                    bits.append(f"{name}[{high}]")
                else:
                    high, low = int(high), int(low)
                    step = -1 if high >= low else 1
                    bits.extend(f"{name}[{i}]" for i in range(high, low + step, step))
        return bits


# ----------------------------------------------------------------- simulation
class Design:
    def __init__(self, netlist, leaves, vectors, scan_enable):
        self.netlist = netlist
        self.path = netlist.path
        self.mask = (1 << vectors) - 1
        self.vectors = vectors
        self.scan_enable = scan_enable
        self.inputs = set(netlist.inputs)
        self.outputs = list(netlist.outputs)
        self.driver = {}
        self.readers = {}
        self.registers = {}
        self.instances = {}
        self.leaf = {}
        self.values = {}
        self.level = {}
        self.order = []
        self.index(netlist)
        self.simulate(leaves)

    def index(self, netlist):
        for name, cell, connections in netlist.instances:
            if name in self.instances:
                raise EcoError(f"{self.path}: instance {name} appears twice")
            self.instances[name] = (cell, connections)
            if cell.kind == "register":
                self.registers[name] = (cell, connections)
            for pin, net in connections.items():
                direction = cell.pins[pin]
                if direction == "output":
                    if net in CONSTANTS:
                        raise EcoError(f"{self.path}: output {name}/{pin} drives a constant")
                    if net in self.driver or net in self.inputs:
                        raise EcoError(f"{self.path}: net {net} has more than one driver")
                    self.driver[net] = (name, pin)
                else:
                    self.readers.setdefault(net, []).append((name, pin))

    # Each leaf is seeded from its name, so both netlists see the same
    # values whatever order they are read in.
    def leaf_value(self, leaves, key):
        value = leaves.get(key)
        if value is None:
            value = random.Random(f"{leaves['seed']}/{key}").getrandbits(self.vectors)
            leaves[key] = value
        return value

    def simulate(self, leaves):
        mask = self.mask
        values = self.values
        values["1'b0"] = 0
        values["1'b1"] = mask
        for net in self.inputs:
            key = f"input:{net}"
            self.leaf[net] = key
            values[net] = 0 if net == self.scan_enable else self.leaf_value(leaves, key)
            self.level[net] = 0

        # sources and levelling
        pending = {}
        logic = []
        for name, (cell, connections) in self.instances.items():
            if cell.kind == "logic":
                logic.append(name)
                pending[name] = sum(
                    1 for pin in cell.inputs
                    if connections.get(pin) in self.driver
                    and self.instances[self.driver[connections[pin]][0]][0].kind == "logic"
                )
                continue
            for pin in cell.outputs:
                net = connections.get(pin)
                if net is None:
                    continue
                if cell.kind == "register":
                    key = f"register:{name}"
                    state = self.leaf_value(leaves, key)
                    capture, scan = cell.capture
                    first = capture(mask, state, *[mask if v else 0 for v in scan])
                    values[net] = cell.evaluate[pin](mask, first, mask ^ first)
                elif cell.kind == "gate":
                    key = f"clock:{name}/{pin}"
                    values[net] = self.leaf_value(leaves, key)
                else:
                    key = f"macro:{name}/{pin}"
                    values[net] = self.leaf_value(leaves, key)
                self.leaf[net] = key
                self.level[net] = 0

        ready = [name for name in logic if pending[name] == 0]
        order = self.order
        while ready:
            name = ready.pop()
            order.append(name)
            cell, connections = self.instances[name]
            for pin in cell.outputs:
                net = connections.get(pin)
                for reader, _ in self.readers.get(net, ()) if net else ():
                    if reader in pending:
                        pending[reader] -= 1
                        if pending[reader] == 0:
                            ready.append(reader)
        if len(order) != len(logic):
            raise EcoError(f"{self.path}: combinational loop through {', '.join(self.find_loop(pending))}")

        # evaluation
        undriven = set()
        for name in order:
            cell, connections = self.instances[name]
            arguments = []
            level = 0
            for pin in cell.inputs:
                net = connections.get(pin)
                if net is None:
                    raise EcoError(f"{self.path}: input {name}/{pin} is not connected")
                if net not in values:
                    key = f"undriven:{net}"
                    values[net] = self.leaf_value(leaves, key)
                    self.leaf[net] = key
                    self.level[net] = 0
                    undriven.add(net)
                arguments.append(values[net])
                level = max(level, self.level[net])
            for pin in cell.outputs:
                net = connections.get(pin)
                if net is not None:
                    values[net] = cell.evaluate[pin](mask, *arguments)
                    self.level[net] = level + 1
        for net in list(self.readers) + self.outputs:
            if net not in values:
                key = f"undriven:{net}"
                values[net] = self.leaf_value(leaves, key)
                self.leaf[net] = key
                self.level[net] = 0
                undriven.add(net)
        self.undriven = sorted(undriven)
        log(f"{self.path}: {len(self.instances)} instances, {len(self.registers)} registers, "
            f"{len(order)} logic cells simulated, {len(self.undriven)} undriven nets")

    def find_loop(self, pending):
        stuck = sorted(name for name, count in pending.items() if count > 0)
        name = stuck[0]
        path = []
        seen = {}
        while name not in seen:
            seen[name] = len(path)
            path.append(name)
            cell, connections = self.instances[name]
            for pin in cell.inputs:
                net = connections.get(pin)
                source = self.driver.get(net, (None,))[0]
                if source in pending and pending[source] > 0:
                    name = source
                    break
            else:
                return stuck[:10]
        return path[seen[name]:][:20]

    def endpoints(self, dft_outputs):
        found = {}
        for name, (cell, connections) in self.instances.items():
            if cell.kind == "logic":
                continue
            for pin in cell.inputs:
                if pin in cell.clocks or pin not in connections:
                    continue
                if cell.kind == "register" and pin in SCAN_PINS:
                    continue
                found[(name, pin)] = connections[pin]
        for net in self.outputs:
            if not any(re.fullmatch(pattern, net.split("[")[0]) for pattern in dft_outputs):
                found[("", net)] = net
        return found

    def clock_nets(self):
        nets = set()
        work = []
        for name, (cell, connections) in self.instances.items():
            for pin in cell.clocks:
                if pin in connections and cell.kind != "logic":
                    work.append(connections[pin])
        while work:
            net = work.pop()
            if net in nets:
                continue
            nets.add(net)
            source = self.driver.get(net)
            if source is None:
                continue
            cell, connections = self.instances[source[0]]
            if cell.kind == "gate":
                work.extend(connections[p] for p in cell.clocks if p in connections)
            elif cell.kind == "logic" and len(cell.inputs) == 1:
                work.append(connections[cell.inputs[0]])
        return nets

    def buffer_tree(self, root):
        nets = {root}
        work = [root]
        while work:
            net = work.pop()
            for reader, pin in self.readers.get(net, ()):
                cell, connections = self.instances[reader]
                if cell.kind == "logic" and cell.identity:
                    for out in cell.outputs:
                        if connections.get(out) and connections[out] not in nets:
                            nets.add(connections[out])
                            work.append(connections[out])
        return nets


# ----------------------------------------------------------------- comparison
def label_of(instance, pin=""):
    text = instance.split("$")[0].split(".")[-1] if instance else ""
    if pin and (not instance or pin not in ("D",)):
        text = f"{text}_{pin}" if text else pin
    text = re.sub(r"[^A-Za-z0-9]+", "_", text).strip("_")
    return text[:40] or "net"


def endpoint_text(key):
    instance, pin = key
    return pin if not instance else f"{instance} {pin}"


def compare(new, start, dft_outputs):
    new_points = new.endpoints(dft_outputs)
    start_points = start.endpoints(dft_outputs)
    start_leaves = set(start.leaf.values())
    foreign = sorted({key for key in new.leaf.values() if key not in start_leaves})

    # cones that read a leaf START lacks
    tainted = {net for net, key in new.leaf.items() if key not in start_leaves}
    for name in new.order:
        cell, connections = new.instances[name]
        if any(connections.get(pin) in tainted for pin in cell.inputs):
            tainted.update(connections[p] for p in cell.outputs if p in connections)

    changed = []
    for key, net in new_points.items():
        reasons = []
        if key not in start_points:
            reasons.append("new")
        else:
            difference = (new.values[net] ^ start.values[start_points[key]]).bit_count()
            if difference:
                reasons.append(f"differs on {difference} vectors")
        if net in tainted:
            reasons.append("reads a new leaf")
        if reasons:
            changed.append((key, net, "; ".join(reasons)))
    removed = sorted(key for key in start_points if key not in new_points)
    return changed, removed, foreign, tainted, new_points, start_points


# ----------------------------------------------------------------- patch
class Patch:
    def __init__(self, new, start, library, tainted):
        self.new = new
        self.start = start
        self.library = library
        self.tainted = tainted
        self.mask = new.mask
        self.cells = []
        self.copies = {}
        self.nets = []
        self.registers = []
        self.leaves = {}
        self.memo = {}
        self.inverters = {}
        self.reused = set()
        self.complements = 0
        self.count = 0
        self.label = "net"
        # Decodes sit at probabilities 2^-k, so a limit between 1/64 and 1/128
        # keeps a 1/64 decode reusable whatever the seed.
        self.low = max(1, new.vectors // 90)
        self.build_index()

    def build_index(self):
        start = self.start
        excluded = start.clock_nets() | set(start.outputs)
        if start.scan_enable in start.inputs:
            excluded |= start.buffer_tree(start.scan_enable)
        self.excluded = excluded
        index = {}
        for net, value in start.values.items():
            if net in excluded or net in CONSTANTS or self.low_entropy(value):
                continue
            source = start.driver.get(net)
            if source is None:
                if net not in start.inputs:
                    continue
                rank = 3
            else:
                cell = start.instances[source[0]][0]
                if cell.kind == "gate":
                    continue
                rank = 2 if cell.hold else 1 if cell.identity else 0
            candidate = (rank, start.level.get(net, 0), net)
            best = index.get(value)
            if best is None or candidate < best:
                index[value] = candidate
        self.index = index
        log(f"reuse index: {len(index)} distinct START signatures, {len(excluded)} clock/scan/output nets excluded")

    def low_entropy(self, value):
        ones = value.bit_count()
        return ones <= self.low or ones >= self.new.vectors - self.low

    def name(self, text):
        self.count += 1
        return f"eco_{self.count}_{self.label}_{text}"

    def add_net(self, name, value):
        self.nets.append((name, value))
        return name

    # New registers keep their NEW instance name, not an eco_ name, so the
    # equivalence check can pair them with the RTL registers.
    def add_register(self, instance, cell, connections, clock_from):
        match = re.fullmatch(r"DFFHQNx(\d+)_(ASAP7_75t_\w+)", cell.name)
        if match is None:
            raise EcoError(f"new register {instance} is a {cell.name}, which has no scan equivalent here")
        master = f"SDFHx{match.group(1)}_{match.group(2)}"
        if master not in self.library.cells:
            raise EcoError(f"scan flop {master} for new register {instance} is not in the Liberty files")
        self.label = label_of(instance)
        output = connections.get("QN")
        if output is None:
            raise EcoError(f"new register {instance} has no QN connection")
        created = self.add_net(self.name("qn"), self.new.values[output])
        self.leaves[created] = self.new.values[output]
        self.memo[output] = created
        self.registers.append({"name": instance, "master": master, "clock_from": clock_from,
                               "pins": {"QN": created}, "data": connections.get("D")})

    def resolve(self, net):
        if net in self.memo:
            return self.memo[net]
        new = self.new
        value = new.values[net]
        source = new.driver.get(net)

        # A net that reads a NEW-only leaf cannot exist in START, so it is
        # never matched by signature.
        matchable = net not in self.tainted and not self.low_entropy(value)
        if net in CONSTANTS or (source and not new.instances[source[0]][0].inputs):
            result = self.tie(value)
        elif matchable and value in self.index:
            result = self.index[value][2]
            self.reused.add(result)
        elif matchable and (self.mask ^ value) in self.index:
            result = self.invert(self.index[self.mask ^ value][2])
        else:
            result = self.copy(net)
        self.memo[net] = result
        return result

    def tie(self, value):
        constant = 1 if value == self.mask else 0
        if value not in (0, self.mask):
            raise EcoError("tie cell output is not constant")
        key = ("tie", constant)
        if key not in self.inverters:
            master, pin = TIE_CELLS[constant]
            if master not in self.library.cells:
                raise EcoError(f"tie cell {master} is not in the Liberty files")
            name = self.name(master.split("x")[0].lower())
            output = self.add_net(f"{name}_{pin.lower()}", value)
            self.cells.append({"name": name, "master": master, "pins": {pin: output}})
            self.inverters[key] = output
        return self.inverters[key]

    # A complement match gets one inverter per START net rather than a copy
    # of NEW's gate, because the copy would drag its cone along.
    def invert(self, source):
        self.reused.add(source)
        self.complements += 1
        if source not in self.inverters:
            if INVERTER not in self.library.cells:
                raise EcoError(f"inverter {INVERTER} is not in the Liberty files")
            name = self.name("inv")
            output = self.add_net(f"{name}_y", self.mask ^ self.start.values[source])
            self.cells.append({"name": name, "master": INVERTER, "pins": {"A": source, "Y": output}})
            self.inverters[source] = output
        return self.inverters[source]

    def copy(self, net):
        new = self.new
        source = new.driver.get(net)
        if source is None:
            what = "primary input" if net in new.inputs else "undriven net"
            raise EcoError(f"NEW {what} {net} has no counterpart in START")
        instance, pin = source
        cell, connections = new.instances[instance]
        if cell.kind != "logic":
            raise EcoError(f"NEW net {net} from {cell.kind} {instance}/{pin} has no counterpart in START")
        if cell.identity:
            return self.resolve(connections[cell.inputs[0]])
        copied = self.copies.get(instance)
        if copied is None:
            inputs = {p: self.resolve(connections[p]) for p in cell.inputs}
            base = re.sub(r"(x\d+\w*)?_ASAP7_75t_\w+$", "", cell.name).lower()
            copied = {"name": self.name(base), "master": cell.name, "pins": dict(inputs)}
            self.copies[instance] = copied
            self.cells.append(copied)
        if pin not in copied["pins"]:
            copied["pins"][pin] = self.add_net(f"{copied['name']}_{pin.lower()}", new.values[net])
        return copied["pins"][pin]

    def verify(self, targets):
        # added cells on START's values
        mask = self.mask
        values = dict(self.leaves)
        for cell in self.cells:
            kind = self.library.cells[cell["master"]]
            arguments = []
            for pin in kind.inputs:
                net = cell["pins"][pin]
                arguments.append(values[net] if net in values else self.start.values[net])
            for pin in kind.outputs:
                if pin in cell["pins"]:
                    values[cell["pins"][pin]] = kind.evaluate[pin](mask, *arguments)
        failures = []
        for text, net, expected in targets:
            actual = values[net] if net in values else self.start.values[net]
            if actual != expected:
                failures.append(f"{text}: {(actual ^ expected).bit_count()} vectors differ")
        return failures


# Among the START registers on the new register's NEW clock net, the one
# nearest in the hierarchy (longest common name prefix) lends its clock.
def clock_source(new, start, instance, connections):
    clock = connections.get("CLK")
    if clock is None:
        raise EcoError(f"new register {instance} has no CLK connection")
    candidates = []
    for name, (cell, pins) in new.registers.items():
        if name != instance and pins.get("CLK") == clock and name in start.registers:
            if "CLK" in start.registers[name][1]:
                common = 0
                for a, b in zip(name, instance):
                    if a != b:
                        break
                    common += 1
                candidates.append((-common, name))
    if not candidates:
        raise EcoError(f"new register {instance}: no START register shares its clock net {clock}")
    return min(candidates)[1]


# ----------------------------------------------------------------- output
def word(text):
    if any(c in text for c in "{}\\\n"):
        raise EcoError(f"name {text!r} cannot be written as a braced Tcl word")
    return "{" + text + "}"


def pin_list(pins):
    return "{" + " ".join(f"{pin} {word(net)}" for pin, net in pins) + "}"


# A changed output is moved at the input of its port buffer, which must
# drive nothing but the port.
def reconnect_point(start, key):
    instance, pin = key
    if instance:
        return instance, pin
    source = start.driver.get(pin)
    if source is None:
        raise EcoError(f"changed output {pin} has no driver in START")
    cell, connections = start.instances[source[0]]
    readers = start.readers.get(pin, [])
    if not cell.identity or readers:
        raise EcoError(f"changed output {pin} is not driven by a port buffer in START")
    return source[0], cell.inputs[0]


def write_patch(path, endpoint_lines, patch, reconnects):
    lines = ["# eco_patch.tcl -- generated by scripts/eco_diff.py from NEW and START; do not edit"]
    lines += [f"eco_endpoint {word(i)} {word(p)}" for i, p in endpoint_lines]
    lines += [f"eco_net {word(name)}" for name, _ in patch.nets]
    for register in patch.registers:
        pins = [("D", register["pins"]["D"]), ("QN", register["pins"]["QN"])]
        lines.append(f"eco_register {word(register['name'])} {register['master']} "
                     f"{word(register['clock_from'])} {pin_list(pins)}")
    for cell in patch.cells:
        lines.append(f"eco_cell {word(cell['name'])} {cell['master']} {pin_list(sorted(cell['pins'].items()))}")
    lines += [f"eco_reconnect {word(i)} {word(p)} {word(n)}" for i, p, n in reconnects]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Functional ECO patch: NEW netlist against the routed START netlist.")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--start", required=True, help="routed netlist to be patched")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="patch for the apply stage (Tcl)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--vectors", type=int, default=65536)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--extra-seeds", type=int, nargs="*", default=[2, 3, 4],
                        help="further draws that only look for changed endpoints; a change of a "
                             "few vectors in 65,536 can miss one draw")
    parser.add_argument("--baseline", help="START's own synthesized netlist, compared to list false positives")
    parser.add_argument("--scan-enable", default="scan_en", help="input held at 0 (functional mode)")
    parser.add_argument("--dft-output", action="append", default=None,
                        help="output port pattern left out of the comparison (default scan_out)")
    options = parser.parse_args()
    dft_outputs = options.dft_output or ["scan_out"]
    for path in [options.new, options.start, options.baseline] + options.liberty + options.lef:
        if path is not None and not os.path.isfile(path):
            raise EcoError(f"input file {path} does not exist")
    if options.vectors < 64:
        raise EcoError("--vectors must be at least 64")

    library = Library(options.liberty, options.lef)
    leaves = {"seed": options.seed}
    start_netlist = Netlist(options.start, library)
    new_netlist = Netlist(options.new, library)
    start = Design(start_netlist, leaves, options.vectors, options.scan_enable)
    new = Design(new_netlist, leaves, options.vectors, options.scan_enable)

    # comparison
    changed, removed, foreign, tainted, new_points, start_points = compare(new, start, dft_outputs)
    log(f"{len(new_points)} NEW endpoints, {len(start_points)} START endpoints, {len(changed)} changed")

    # Each further draw may add endpoints that the first draw missed.
    for seed in options.extra_seeds:
        draw = {"seed": seed}
        extra = compare(Design(new_netlist, draw, options.vectors, options.scan_enable),
                        Design(start_netlist, draw, options.vectors, options.scan_enable), dft_outputs)[0]
        known = {key for key, _, _ in changed}
        added = [(key, new_points[key], f"{reason} (seed {seed} only)") for key, _, reason in extra if key not in known]
        changed += added
        log(f"seed {seed}: {len(extra)} changed, {len(added)} not found by seed {options.seed}")
    baseline = None
    if options.baseline:
        old = Design(Netlist(options.baseline, library), leaves, options.vectors, options.scan_enable)
        baseline = compare(old, start, dft_outputs)
        log(f"baseline {options.baseline}: {len(baseline[0])} endpoints differ from START")
        del old

    # patch
    patch = Patch(new, start, library, tainted)
    new_registers = sorted(n for n in new.registers if n not in start.registers)
    for instance in new_registers:
        cell, connections = new.registers[instance]
        patch.add_register(instance, cell, connections, clock_source(new, start, instance, connections))
    for register in patch.registers:
        patch.label = label_of(register["name"])
        register["pins"]["D"] = patch.resolve(register["data"])
    reconnects = []
    targets = []
    for key, net, _ in changed:
        instance, pin = key
        if key not in start_points:
            if instance in new_registers and pin == "D":
                targets.append((endpoint_text(key), patch.memo[net], new.values[net]))
                continue
            raise EcoError(f"new endpoint {endpoint_text(key)} is not on a new register")
        patch.label = label_of(instance, pin) if instance else label_of("", pin)
        target = patch.resolve(net)
        point = reconnect_point(start, key)
        reconnects.append((point[0], point[1], target))
        targets.append((endpoint_text(key), target, new.values[net]))
    failures = patch.verify(targets)
    log(f"patch: {len(patch.cells)} cells, {len(patch.registers)} registers, {len(patch.nets)} nets created, "
        f"{len(patch.reused)} START nets reused")

    # output
    write_patch(options.out, [k for k, _, _ in changed], patch, reconnects)
    masters = Counter(cell["master"] for cell in patch.cells) + Counter(r["master"] for r in patch.registers)
    lines = [
        "ECO difference report",
        "",
        f"NEW      {options.new}",
        f"START    {options.start}",
        f"vectors  {options.vectors} random vectors, seed {options.seed}, {options.scan_enable} held at 0",
        f"further draws for changed endpoints  seeds {' '.join(str(seed) for seed in options.extra_seeds) or 'none'}",
        f"excluded outputs  {', '.join(dft_outputs)} (scan path, spliced by the apply stage)",
        f"endpoints  NEW {len(new_points)}, START {len(start_points)}",
        f"registers  NEW {len(new.registers)}, START {len(start.registers)}",
        f"leaves only in NEW  {', '.join(foreign) if foreign else 'none'}",
        f"undriven nets  NEW {len(new.undriven)}, START {len(start.undriven)}",
        "",
        f"Changed endpoints ({len(changed)})",
    ]
    lines += [f"  {endpoint_text(key):60s} {reason}" for key, _, reason in changed]
    if removed:
        lines += ["", f"START endpoints missing in NEW ({len(removed)}), left untouched"]
        lines += [f"  {endpoint_text(key)}" for key in removed[:50]]
    lines += ["", "New registers"]
    lines += [f"  {r['name']:50s} {r['master']:22s} clock from {r['clock_from']}" for r in patch.registers] or ["  none"]
    lines += ["", f"Cells added by master ({sum(masters.values())})"]
    lines += [f"  {master:28s} {count}" for master, count in sorted(masters.items())]
    lines += [
        "",
        f"Nets  created {len(patch.nets)}, START nets reused {len(patch.reused)} "
        f"(of which {patch.complements} through an added inverter)",
        f"Reuse  signature match required, popcount more than {patch.low} vectors away from all-0 and all-1",
        "Complement matches  one INVx1 per START net; NEW buffers are not copied",
        "",
    ]
    if baseline is not None:
        lines.append(f"Baseline self-run  {options.baseline} against START: {len(baseline[0])} endpoints differ")
        lines += [f"  {endpoint_text(key):60s} {reason}" for key, _, reason in baseline[0]]
        lines.append("")
    if failures:
        lines += ["Patch check FAILED"] + [f"  {f}" for f in failures]
    else:
        lines.append(f"Patch check  the added cells, simulated on START's values, reproduce all "
                     f"{len(targets)} changed endpoints of NEW")
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    log(f"wrote {options.out} and {options.report}")
    if failures:
        raise EcoError("the patch does not reproduce NEW on: " + "; ".join(failures[:5]))


if __name__ == "__main__":
    sys.setrecursionlimit(20000)
    try:
        main()
    except EcoError as error:
        print(f"eco_diff: error: {error}", file=sys.stderr)
        sys.exit(2)

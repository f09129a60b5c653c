# =============================================================================
# scan_chains.py -- scan chains traced through a flat netlist
# =============================================================================

import argparse
import re
import sys


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------- tokens
TOKEN = re.compile(
    r"(?P<space>\s+)"
    r"|(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|(?P<escaped>\\\S+(?:[ \t]*\[\d+\])?)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)"
    r"|(?P<number>\d*'[sS]?[bBhHoOdD][0-9a-fA-FxXzZ_]+|\d+)"
    r"|(?P<symbol>[()\[\]{};,.:=])",
    re.S,
)


def tokens(text, source):
    line = 1
    position = 0
    end = len(text)
    while position < end:
        match = TOKEN.match(text, position)
        if match is None:
            raise NetlistError(f"{source}:{line}: cannot read '{text[position:position + 40]}'")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            if kind == "escaped":
                value = re.sub(r"[ \t]+\[", "[", value[1:])
            yield kind, value, line
        line += value.count("\n") if kind in ("space", "comment") else 0
        position = match.end()


def statements(text, source):
    current = []
    for kind, value, line in tokens(text, source):
        current.append((kind, value, line))
        if value == ";" and kind == "symbol":
            yield current
            current = []
    if current:
        words = " ".join(value for _, value, _ in current)
        if words != "endmodule":
            raise NetlistError(f"{source}:{current[0][2]}: statement without ';': {words[:80]}")


# ----------------------------------------------------------------- cell models
# A model's port directions come from its declarations. A cell with one input
# and one output is a buffer or an inverter only when its body is a single
# buf or not primitive between those pins.
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.primitives = []

    @property
    def kind(self):
        pins = set(self.inputs)
        if {"SI", "SE", "CLK"} <= pins and len(self.outputs) == 1:
            return "scan_flop"
        if {"CLK", "ENA", "SE"} <= pins and self.outputs == ["GCLK"]:
            return "clock_gate"
        if len(self.inputs) == 1 and len(self.outputs) == 1:
            wanted = (self.outputs[0], self.inputs[0])
            for gate, connections in self.primitives:
                if connections == wanted and gate == "buf":
                    return "buffer"
                if connections == wanted and gate == "not":
                    return "inverter"
        return "other"


MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?(?:\((.*?)\))?\s*;(.*?)^\s*endmodule", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.M)
PRIMITIVE = re.compile(r"^\s*(buf|not)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*;", re.M)


def port_names(text):
    text = re.sub(r"\[[^\]]*\]", " ", text)
    text = re.sub(r"\b(input|output|inout|wire|logic|reg|signed)\b", " ", text)
    return [name.strip() for name in text.split(",") if name.strip()]


def read_cells(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for match in MODULE.finditer(text):
            cell = Cell(match.group(1))
            header, body = match.group(2) or "", match.group(3)

            # ANSI header
            direction = None
            for item in header.split(","):
                word = re.match(r"\s*(input|output|inout)\b", item)
                if word:
                    direction = word.group(1)
                if direction:
                    for name in port_names(item):
                        (cell.outputs if direction == "output" else cell.inputs).append(name)

            # declarations in the body
            for declaration in DECLARATION.finditer(body):
                names = port_names(declaration.group(2))
                (cell.outputs if declaration.group(1) == "output" else cell.inputs).extend(names)

            cell.primitives = [(gate, (out, inp)) for gate, out, inp in PRIMITIVE.findall(body)]
            cells[cell.name] = cell
    return cells


# ----------------------------------------------------------------- netlist
class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.instances = []
        self.loads = {}
        self.drivers = {}


def connection_bits(words, source, line):
    bits = []
    for kind, value in words:
        if kind in ("name", "escaped", "number"):
            bits.append(value)
        elif value not in ("{", "}", ","):
            raise NetlistError(f"{source}:{line}: unexpected '{value}' in a connection")
    return bits


def read_netlist(path, cells):
    netlist = Netlist()
    with open(path) as handle:
        text = handle.read()

    for statement in statements(text, path):
        kinds = [kind for kind, _, _ in statement]
        words = [value for _, value, _ in statement]
        line = statement[0][2]
        first = words[0]

        if first == "endmodule":
            words = words[1:]
            statement = statement[1:]
            if not words:
                continue
            first = words[0]
            line = statement[0][2]

        # module header
        if first == "module":
            if netlist.name is not None:
                raise NetlistError(f"{path}:{line}: a second module; the netlist must be flat")
            netlist.name = words[1]
            continue

        # port and wire declarations
        if first in ("input", "output", "inout", "wire"):
            match = re.fullmatch(r"(\w+)(?: \[ (\d+) : (\d+) \])? (.+) ;", " ".join(words))
            if match is None:
                raise NetlistError(f"{path}:{line}: unreadable declaration: {' '.join(words)[:80]}")
            names = match.group(4).split(" , ")
            if first != "wire":
                for name in names:
                    if match.group(2) is None:
                        netlist.ports[name] = (first, None)
                    else:
                        netlist.ports[name] = (first, (int(match.group(2)), int(match.group(3))))
            continue

        # plain assignment, taken as a buffer
        if first == "assign":
            match = re.fullmatch(r"assign (\S+) = (\S+) ;", " ".join(words))
            if match is None:
                raise NetlistError(f"{path}:{line}: only 'assign net = net;' is read: {' '.join(words)[:80]}")
            index = len(netlist.instances)
            netlist.instances.append(("assign", f"assign@{line}", {"A": [match.group(2)], "Y": [match.group(1)]}))
            netlist.loads.setdefault(match.group(2), []).append((index, "A"))
            netlist.drivers.setdefault(match.group(1), []).append((index, "Y"))
            continue

        # cell instance
        if len(words) >= 4 and kinds[0] in ("name", "escaped") and kinds[1] in ("name", "escaped") and words[2] == "(":
            cell_name, instance_name = words[0], words[1]
            cell = cells.get(cell_name)
            if cell is None:
                raise NetlistError(f"{path}:{line}: no model for cell {cell_name}")
            if words[-2:] != [")", ";"]:
                raise NetlistError(f"{path}:{line}: instance {instance_name} does not end in ');'")
            pins = {}
            inner = statement[3:-2]
            position = 0
            while position < len(inner):
                if inner[position][1] == "," and position > 0:
                    position += 1
                if position + 3 > len(inner) or inner[position][1] != "." or inner[position + 2][1] != "(":
                    raise NetlistError(f"{path}:{line}: instance {instance_name} has an unnamed or broken pin")
                pin = inner[position + 1][1]
                close = position + 3
                depth = 1
                while close < len(inner):
                    if inner[close][1] == "(":
                        depth += 1
                    elif inner[close][1] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    close += 1
                if depth != 0:
                    raise NetlistError(f"{path}:{line}: instance {instance_name} pin {pin} is not closed")
                if pin not in cell.inputs and pin not in cell.outputs:
                    raise NetlistError(f"{path}:{line}: cell {cell_name} has no pin {pin}")
                if pin in pins:
                    raise NetlistError(f"{path}:{line}: instance {instance_name} connects pin {pin} twice")
                body = [(kind, value) for kind, value, _ in inner[position + 3:close]]
                pins[pin] = connection_bits(body, path, line)
                position = close + 1
            index = len(netlist.instances)
            netlist.instances.append((cell_name, instance_name, pins))
            for pin, bits in pins.items():
                table = netlist.drivers if pin in cell.outputs else netlist.loads
                for bit in bits:
                    table.setdefault(bit, []).append((index, pin))
            continue

        raise NetlistError(f"{path}:{line}: unparsed statement: {' '.join(words)[:80]}")

    if netlist.name is None:
        raise NetlistError(f"{path}: no module")
    return netlist


# ----------------------------------------------------------------- tracing
class Tracer:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.kinds = {name: cell.kind for name, cell in cells.items()}
        self.kinds["assign"] = "buffer"
        self.clock_roots = {}
        self.chain_ends = set()

    def kind(self, index):
        return self.kinds[self.netlist.instances[index][0]]

    def output_net(self, index):
        cell_name, _, pins = self.netlist.instances[index]
        pin = "Y" if cell_name == "assign" else self.cells[cell_name].outputs[0]
        bits = pins.get(pin, [])
        return bits[0] if bits else None

    # Scan inputs and output ports reached from a net through buffers and
    # inverters, each with the inversion picked up on the way.
    def reached(self, net, parity):
        found = []
        seen = set()
        stack = [(net, parity)]
        while stack:
            current, inversion = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.chain_ends:
                found.append(("port", current, inversion))
            for index, pin in self.netlist.loads.get(current, []):
                kind = self.kind(index)
                if kind == "scan_flop" and pin == "SI":
                    found.append(("flop", index, inversion))
                elif kind in ("buffer", "inverter"):
                    following = self.output_net(index)
                    if following is not None:
                        stack.append((following, inversion ^ (kind == "inverter")))
        return found

    def clock_root(self, net):
        path = []
        root = None
        while net is not None:
            if net in self.clock_roots:
                root = self.clock_roots[net]
                break
            path.append(net)
            if net in self.netlist.ports and self.netlist.ports[net][0] == "input":
                root = net
                break
            drivers = self.netlist.drivers.get(net, [])
            if len(drivers) != 1:
                break
            index, _ = drivers[0]
            kind = self.kind(index)
            pins = self.netlist.instances[index][2]
            if kind in ("buffer", "inverter"):
                net = (pins.get("A") or [None])[0]
            elif kind == "clock_gate":
                net = (pins.get("CLK") or [None])[0]
            else:
                break
        for name in path:
            self.clock_roots[name] = root
        return root

    def chains(self, scan_in, scan_out):
        width = self.netlist.ports.get(scan_in, (None, None))[1]
        if width is None or self.netlist.ports.get(scan_out, (None, None))[1] is None:
            raise NetlistError(f"ports {scan_in}[] and {scan_out}[] are missing")
        count = max(width) - min(width) + 1
        self.chain_ends = {f"{scan_out}[{bit}]" for bit in range(count)}
        inverting = {name for name, cell in self.cells.items() if cell.kind == "scan_flop" and cell.outputs[0].endswith("N")}

        on_chain = {}
        results = []
        for chain in range(count):
            net = f"{scan_in}[{chain}]"
            parity = 0
            members = []
            while True:
                found = self.reached(net, parity)
                if len(found) != 1:
                    places = ", ".join(self.describe(item) for item in found[:4]) or "nothing"
                    where = self.netlist.instances[members[-1]][1] if members else net
                    raise NetlistError(f"chain {chain}: after {where} the chain reaches {len(found)} ends ({places})")
                kind, target, parity = found[0]
                if kind == "port":
                    if target != f"{scan_out}[{chain}]":
                        raise NetlistError(f"chain {chain}: ends on {target}, not on {scan_out}[{chain}]")
                    break
                if target in on_chain:
                    raise NetlistError(f"chain {chain}: {self.netlist.instances[target][1]} is already on chain {on_chain[target]}")
                on_chain[target] = chain
                members.append(target)
                cell_name, _, _ = self.netlist.instances[target]
                parity ^= cell_name in inverting
                net = self.output_net(target)
                if net is None:
                    raise NetlistError(f"chain {chain}: {self.netlist.instances[target][1]} has no output net")

            roots = sorted({str(self.clock_root(self.netlist.instances[index][2]["CLK"][0])) for index in members})
            if len(roots) != 1 or roots[0] == "None":
                raise NetlistError(f"chain {chain}: clocked from {', '.join(roots) or 'no port'}")
            results.append({"chain": chain, "length": len(members), "clock": roots[0], "parity": parity, "members": members})

        # A spare flop with every input on its group's tie net and its output
        # open is not in use, so it belongs on no chain.
        flops = [index for index in range(len(self.netlist.instances)) if self.kind(index) == "scan_flop"]
        self.unused_spares = [index for index in flops if index not in on_chain and self.unused_spare(index)]
        missing = [self.netlist.instances[index][1] for index in flops
                   if index not in on_chain and index not in self.unused_spares]
        return results, flops, missing

    def unused_spare(self, index):
        cell_name, name, pins = self.netlist.instances[index]
        match = re.match(r"(spare_g\d+)_", name)
        if not match:
            return False
        tie = f"{match.group(1)}_lo"
        outputs = self.cells[cell_name].outputs
        for pin, bits in pins.items():
            if pin in outputs:
                if any(bit is not None and self.netlist.loads.get(bit) for bit in bits):
                    return False
            elif any(str(bit) != tie for bit in bits):
                return False
        return True

    def describe(self, item):
        kind, target, _ = item
        return target if kind == "port" else self.netlist.instances[target][1]


# ----------------------------------------------------------------- outputs
def write_include(path, results):
    count = len(results)
    with open(path, "w") as handle:
        handle.write(f"localparam int    CHAIN_COUNT = {count};\n")
        handle.write(f"localparam int    CHAIN_LENGTH [{count}] = '{{{', '.join(str(item['length']) for item in results)}}};\n")
        handle.write(f"localparam bit    CHAIN_PARITY [{count}] = '{{{', '.join(str(item['parity']) for item in results)}}};\n")
        handle.write(f"localparam string CHAIN_CLOCK  [{count}] = '{{{', '.join(chr(34) + item['clock'] + chr(34) for item in results)}}};\n")


def write_order(path, netlist, results):
    with open(path, "w") as handle:
        for item in results:
            for stage, index in enumerate(item["members"]):
                handle.write(f"{item['chain']} {stage} {netlist.instances[index][1]}\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="Verilog models of every cell")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--include", help="SystemVerilog include with the chain table")
    parser.add_argument("--order", help="chain, stage and flop name on each line")
    arguments = parser.parse_args()

    try:
        cells = read_cells(arguments.cells)
        netlist = read_netlist(arguments.netlist, cells)
        tracer = Tracer(netlist, cells)
        results, flops, missing = tracer.chains(arguments.scan_in, arguments.scan_out)
    except (NetlistError, OSError) as error:
        print(f"scan chains: FAIL: {error}")
        return 1

    print(f"netlist   {arguments.netlist}")
    print(f"instances {len(netlist.instances)}")
    print()
    print("chain  length  clock       parity  first flop")
    for item in results:
        first = netlist.instances[item["members"][0]][1] if item["members"] else "-"
        print(f"{item['chain']:5d}  {item['length']:6d}  {item['clock']:<10}  {item['parity']:6d}  {first}")
    print()
    reached = sum(item["length"] for item in results)
    print(f"scan flops in netlist {len(flops)}, on chains {reached}, unused spares {len(tracer.unused_spares)}")

    if missing:
        print(f"scan chains: FAIL: {len(missing)} scan flops on no chain, first {', '.join(missing[:5])}")
        return 1
    if not results or any(item["length"] == 0 for item in results):
        print("scan chains: FAIL: a chain has no flop")
        return 1

    if arguments.include:
        write_include(arguments.include, results)
    if arguments.order:
        write_order(arguments.order, netlist, results)
    print("scan chains: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

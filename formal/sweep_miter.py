#!/usr/bin/env python3
# ============================================================================
# sweep_miter.py -- miter of two banks that differ in sweep data
# ============================================================================

import argparse
import json
import re
import sys

# ---------------------------------------------------------------- variants
# fields: static word fields that the second bank's sweep writes as free data
# cand: "always" compares the candidate output in every cycle, "valid" only
#       while cand_valid is high
# skip_a: drop the sweep's writes into SRAM A (a bad input, must fail)
# apart: registers that each bank keeps for itself, all others are shared
# mutation: pattern and replacement in the bank source (a bad input, must fail)
# settled: start with candidate pointers that agree with the count, as after
#          any reset, so that a candidate escape shows at a live slot and not
#          first at cand_order
STATIC_FIELDS = ["length", "first_window", "flow", "handle"]

VARIANTS = {
    "first_window":  {"fields": ["first_window"], "cand": "always", "skip_a": False, "apart": [],
                      "mutation": None, "settled": False},
    "static_fields": {"fields": STATIC_FIELDS, "cand": "valid", "skip_a": False, "apart": ["cand_slot"],
                      "mutation": None, "settled": False},
    "skip_a":        {"fields": ["first_window"], "cand": "always", "skip_a": True, "apart": [],
                      "mutation": None, "settled": False},
    # SRAM A's clock gate closed during the sweep.
    "gate_sweep":    {"fields": ["first_window"], "cand": "always", "skip_a": False, "apart": [],
                      "mutation": (r"assign sram_a_clock_enable = sram_a_ce;",
                                   r"assign sram_a_clock_enable = sram_a_ce && !sweep_active;"),
                      "settled": False},
    # A fresh setup whose candidate takes the handle from the SRAM B word that
    # it replaces, which the sweep may have written.
    "setup_handle":  {"fields": STATIC_FIELDS, "cand": "valid", "skip_a": False, "apart": ["cand_slot"],
                      "mutation": (r"setup_cand\.handle(\s*)= setup_head\.handle;",
                                   r"setup_cand.handle\1= static_read.handle;"),
                      "settled": True},
}

SRAM_PINS = ("ce", "we", "addr", "wdata", "rdata")
GATE_PIN = "clock_enable"


def fail(message):
    sys.exit(f"sweep_miter: {message}")


# ---------------------------------------------------------------- package fields
def struct_fields(package_text, type_name):
    """Return {field: (lsb, width)} of a packed struct in the package."""
    params = {name: int(value) for name, value in
              re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", package_text)}
    match = re.search(r"typedef\s+struct\s+packed\s*\{([^}]*)\}\s*" + type_name + r"\s*;",
                      package_text)
    if not match:
        fail(f"no struct {type_name} in the package")
    fields = []
    for line in match.group(1).splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        found = re.match(r"logic\s*(?:\[([^:\]]+):([^\]]+)\])?\s*(\w+)\s*;", line)
        if not found:
            fail(f"cannot read field '{line}' of {type_name}")
        high, low, name = found.groups()
        width = 1
        if high is not None:
            width = eval(high, {}, params) - eval(low, {}, params) + 1
        fields.append((name, width))
    layout = {}
    lsb = 0
    for name, width in reversed(fields):
        layout[name] = (lsb, width)
        lsb += width
    return layout, lsb


# ---------------------------------------------------------------- bank ports
def bank_ports(json_path):
    design = json.load(open(json_path))
    module = design["modules"].get("bank")
    if module is None:
        fail("no module bank in the prepared design")
    clock_bit = module["ports"]["clk"]["bits"][0]
    for name, cell in module["cells"].items():
        if cell["type"] in ("$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe"):
            if cell["connections"]["CLK"] != [clock_bit]:
                fail(f"register {name} is not clocked by clk")
        elif cell["type"].startswith("$") and "latch" in cell["type"]:
            fail(f"latch {name} left in the bank")
        elif not cell["type"].startswith("$"):
            fail(f"instance {name} of {cell['type']} left in the bank")
    return {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}


def net(prefix, port):
    return prefix + "_" + re.sub(r"[^A-Za-z0-9]", "_", port)


# ---------------------------------------------------------------- miter text
def miter_text(variant, ports, static_layout, static_width, valid_bit):
    setting = VARIANTS[variant]
    mask = 0
    for field in setting["fields"]:
        lsb, width = static_layout[field]
        mask |= ((1 << width) - 1) << lsb

    for sram in ("a", "b"):
        for pin in SRAM_PINS + (GATE_PIN,):
            if f"u_sram_{sram}.{pin}" not in ports:
                fail(f"bank has no pin u_sram_{sram}.{pin}")
    for name in ("sweep_active", "op_active", "op_index", "cand", "cand_valid",
                 "cand_read_pointer", "cand_write_pointer", "cand_count"):
        if name not in ports:
            fail(f"bank has no port or register {name}")
    address_width = ports["u_sram_a.addr"][1]
    data_width = ports["u_sram_a.wdata"][1]
    if ports["u_sram_b.wdata"][1] != static_width:
        fail("SRAM B word and static_word_t differ in width")
    depth = 1 << address_width
    slots = sorted(name for name in ports if re.fullmatch(r"cand_slot\[\d+\]\.stored", name))
    pointer_width = ports["cand_read_pointer"][1]
    count_width = ports["cand_count"][1]

    inputs = [name for name, (direction, _) in ports.items()
              if direction == "input" and "." not in name and name not in ("clk", "rst", "scan_en")]
    outputs = [name for name, (direction, _) in ports.items()
               if direction == "output" and not name.startswith("u_sram_")]

    text = []
    add = text.append
    add("// ============================================================================")
    add(f"// miter_{variant}.sv -- made by formal/sweep_miter.py, do not edit")
    add("// ============================================================================")
    add("")
    add("module sweep_miter (")
    add("  input logic clk,")
    add("  input logic rst,")
    for name in inputs:
        add(f"  input logic [{ports[name][1] - 1}:0] {net('in', name)},")
    add(f"  input logic [{data_width - 1}:0] sweep_data")
    add(");")
    add("")
    add(f"  localparam logic [{data_width - 1}:0] FREE = {data_width}'h{mask:x};")
    add("")

    # two banks on the same inputs
    for copy in ("ref", "alt"):
        for name in outputs:
            add(f"  logic [{ports[name][1] - 1}:0] {net(copy, name)};")
        for sram in ("a", "b"):
            for pin in SRAM_PINS + (GATE_PIN,):
                width = ports[f"u_sram_{sram}.{pin}"][1]
                add(f"  logic [{width - 1}:0] {copy}_{sram}_{pin};")
        add("")
        add(f"  bank u_{copy} (")
        # scan_en stays low: in shift mode every queue loads at every edge.
        connections = ["    .\\clk (clk)", "    .\\rst (rst)", "    .\\scan_en (1'b0)"]
        for name in inputs:
            connections.append(f"    .\\{name} ({net('in', name)})")
        for name in outputs:
            connections.append(f"    .\\{name} ({net(copy, name)})")
        for sram in ("a", "b"):
            connections.append(f"    .\\u_sram_{sram}.clk ()")
            for pin in SRAM_PINS + (GATE_PIN,):
                connections.append(f"    .\\u_sram_{sram}.{pin} ({copy}_{sram}_{pin})")
        add(",\n".join(connections))
        add("  );")
        add("")

    # SRAM models, same access as the fakeram model behind its clock gate,
    # which passes an edge only while clock_enable is high. Both banks share
    # SRAM A and the words of SRAM B. A word that the second bank's sweep
    # wrote is marked, and a read of it returns free data in the FREE bits.
    sweep = net("ref", "sweep_active")
    a_enable = f"ref_a_we && !{sweep}" if setting["skip_a"] else "ref_a_we"
    add(f"  logic [{data_width - 1}:0] a_memory [0:{depth - 1}];")
    add(f"  logic [{data_width - 1}:0] b_memory [0:{depth - 1}];")
    add(f"  logic [{depth - 1}:0] b_swept;")
    add(f"  logic [{data_width - 1}:0] a_read;")
    add("")
    add("  always_ff @(posedge clk) begin")
    add("    if (ref_a_ce && ref_a_clock_enable) begin")
    add("      a_read <= a_memory[ref_a_addr];")
    add(f"      if ({a_enable}) begin")
    add("        a_memory[ref_a_addr] <= ref_a_wdata;")
    add("      end")
    add("    end")
    add("  end")
    add("")
    add("  always_ff @(posedge clk) begin")
    add("    if (ref_b_ce && ref_b_clock_enable) begin")
    add("      ref_b_rdata <= b_memory[ref_b_addr];")
    add("      alt_b_rdata <= b_swept[ref_b_addr] ? ((b_memory[ref_b_addr] & ~FREE) | (sweep_data & FREE))")
    add("                                        : b_memory[ref_b_addr];")
    add("      if (ref_b_we) begin")
    add("        b_memory[ref_b_addr] <= ref_b_wdata;")
    add(f"        b_swept[ref_b_addr]  <= {sweep};")
    add("      end")
    add("    end")
    add("  end")
    add("")
    add("  assign ref_a_rdata = a_read;")
    add("  assign alt_a_rdata = a_read;")
    add("")

    # checks, assumed at the start and asserted in every cycle
    checks = []
    starts = []
    checks.append(("same_a_pins", "alt_a_ce == ref_a_ce && (!ref_a_ce || (alt_a_addr == ref_a_addr "
                                  "&& alt_a_we == ref_a_we && (!ref_a_we || alt_a_wdata == ref_a_wdata)))"))
    checks.append(("same_b_pins", "alt_b_ce == ref_b_ce && (!ref_b_ce || (alt_b_addr == ref_b_addr "
                                  "&& alt_b_we == ref_b_we && (!ref_b_we || alt_b_wdata == ref_b_wdata)))"))
    for name in outputs:
        if name == "cand" or name in slots:
            continue
        checks.append((net("same", name), f"{net('ref', name)} == {net('alt', name)}"))
    if setting["cand"] == "always":
        checks.append(("same_cand", "ref_cand == alt_cand"))
        for slot in slots:
            checks.append((net("same", slot), f"{net('ref', slot)} == {net('alt', slot)}"))
    else:
        checks.append(("same_cand", "!ref_cand_valid || ref_cand == alt_cand"))
        for slot in slots:
            index = int(re.search(r"\d+", slot).group(0))
            live = (f"{pointer_width}'({index} - ref_cand_read_pointer) < ref_cand_count"
                    if count_width > pointer_width else "1'b1")
            checks.append((net("live", slot),
                           f"!({live}) || {net('ref', slot)} == {net('alt', slot)}"))
        # Slots outside the live range differ only once the pointers agree
        # with the count, which every reset sets up.
        all_same = " && ".join(f"{net('ref', slot)} == {net('alt', slot)}" for slot in slots)
        settled = (f"ref_cand_count <= {count_width}'({len(slots)}) && ref_cand_write_pointer == "
                   f"{pointer_width}'(ref_cand_read_pointer + ref_cand_count)")
        checks.append(("cand_order", f"({all_same}) || ({settled})"))
        if setting["settled"]:
            starts.append(settled)
    # A COMPLETE reads SRAM A alone, so the valid flag that goes with the
    # SRAM B data holds only while an operation runs.
    checks.append(("b_read", "ref_b_rdata == alt_b_rdata || (ref_b_rdata == '0 && (alt_b_rdata & ~FREE) == '0)"))
    checks.append(("b_valid_read", f"!ref_op_active || !a_read[{valid_bit}] || ref_b_rdata == alt_b_rdata"))
    checks.append(("sweep_idle", f"!ref_op_active || !{sweep}"))
    for copy in ("ref", "alt"):
        for sram in ("a", "b"):
            checks.append((f"{copy}_{sram}_gate", f"!{copy}_{sram}_ce || {copy}_{sram}_clock_enable"))
    checks.append(("op_word", f"!ref_op_active || a_read == a_memory[ref_op_index]"))

    if starts:
        add("  // start")
        for expression in starts:
            add("  always_comb begin")
            add(f"    if ($initstate) assume ({expression});")
            add("  end")
            add("")

    add("  // checks")
    for label, expression in checks:
        add("  always_comb begin")
        add(f"    if ($initstate) assume ({expression});")
        add(f"    {label}: assert ({expression});")
        add("  end")
        add("")
    for word in range(depth):
        swept = f"(!b_swept[{word}] || (!a_memory[{word}][{valid_bit}] && b_memory[{word}] == '0))"
        add("  always_comb begin")
        add(f"    if ($initstate) assume {swept};")
        add(f"    swept_{word}: assert {swept};")
        add("  end")
        add("")
    add("endmodule")
    return "\n".join(text) + "\n"


# ---------------------------------------------------------------- bank source
def bank_source(variant, rtl_path, out_path):
    text = open(rtl_path).read()
    mutation = VARIANTS[variant]["mutation"]
    if mutation is not None:
        text, count = re.subn(mutation[0], mutation[1], text)
        if count != 1:
            fail(f"mutation of {variant} matches {count} lines of {rtl_path}, not one")
    with open(out_path, "w") as out:
        out.write(text)


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)

    source = steps.add_parser("source", help="bank source of the variant")
    source.add_argument("--variant", required=True, choices=sorted(VARIANTS))
    source.add_argument("--rtl", required=True, help="bank.sv")
    source.add_argument("--out", required=True)

    miter = steps.add_parser("miter", help="miter of two prepared banks")
    miter.add_argument("--bank", required=True, help="prepared bank as JSON")
    miter.add_argument("--package", required=True, help="tx_sched_pkg.sv")
    miter.add_argument("--variant", required=True, choices=sorted(VARIANTS))
    miter.add_argument("--out", required=True)
    options = parser.parse_args()

    if options.step == "source":
        bank_source(options.variant, options.rtl, options.out)
        return

    package_text = open(options.package).read()
    static_layout, static_width = struct_fields(package_text, "static_word_t")
    state_layout, _ = struct_fields(package_text, "state_word_t")
    valid_bit = state_layout["valid"][0]
    ports = bank_ports(options.bank)

    with open(options.out, "w") as out:
        out.write(miter_text(options.variant, ports, static_layout, static_width, valid_bit))


if __name__ == "__main__":
    main()

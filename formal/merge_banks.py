# ============================================================================
# merge_banks.py -- share the register state of the two miter banks
# ============================================================================
#
# Run by Yosys (yosys -y), which passes no arguments, so the inputs come from
# SWEEP_DIR and SWEEP_VARIANT. Each register of the second bank is replaced
# by its twin in the first and an assertion that both banks compute the same
# next value. Both banks start equal, so by induction over the cycles they
# stay equal as long as the assertions hold, and the shared logic folds into
# one copy.

import os
import re
import sys

from pyosys import libyosys as ys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sweep_miter import VARIANTS  # noqa: E402

folder = os.environ["SWEEP_DIR"]
variant = os.environ["SWEEP_VARIANT"]
apart = VARIANTS[variant]["apart"]

design = ys.Design()
ys.run_pass(f"read_rtlil {folder}/bank.il", design)
ys.run_pass(f"read_verilog -formal -sv {folder}/miter_{variant}.sv", design)
ys.run_pass("prep -flatten -top sweep_miter", design)
ys.run_pass("dffunmap", design)

module = design.top_module()
cells = {cell.name.str(): cell for cell in module.cells_.values()}


def register_names(cell):
    names = set()
    for bit in cell.getPort(ys.IdString("\\Q")).to_sigbit_vector():
        if bit.wire is not None:
            names.add(bit.wire.name.str())
    return names


# ---------------------------------------------------------------- pair registers
merged = 0
kept = 0
for name, cell in sorted(cells.items()):
    if "u_alt." not in name or not cell.is_builtin_ff():
        continue
    if cell.type.str() != "$dff":
        sys.exit(f"merge_banks: {name} is a {cell.type.str()}, not a $dff")
    twin = cells.get(name.replace("u_alt.", "u_ref."))
    if twin is None or twin.type.str() != "$dff":
        sys.exit(f"merge_banks: no twin for {name}")
    if any(re.search(r"u_alt\." + re.escape(pattern) + r"\b", wire)
           for wire in register_names(cell) for pattern in apart):
        kept += 1
        continue

    alt_q = cell.getPort(ys.IdString("\\Q"))
    alt_d = cell.getPort(ys.IdString("\\D"))
    ref_q = twin.getPort(ys.IdString("\\Q"))
    ref_d = twin.getPort(ys.IdString("\\D"))
    module.remove(cell)
    module.connect(alt_q, ref_q)

    same = module.addWire(ys.IdString(f"\\same_next_{merged}"), 1)
    module.addEq(ys.IdString(f"$same_next_eq_{merged}"), ref_d, alt_d, ys.SigSpec(same))
    module.addAssert(ys.IdString(f"\\same_next_{merged}_check"), ys.SigSpec(same),
                     ys.SigSpec(ys.State.S1, 1))
    merged += 1

if merged == 0:
    sys.exit("merge_banks: no register of the second bank found")
ys.log(f"merge_banks: {merged} registers shared, {kept} kept apart\n")

ys.run_pass("opt -fast", design)
ys.run_pass(f"write_rtlil {folder}/merged_{variant}.il", design)

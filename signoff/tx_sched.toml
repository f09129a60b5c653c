# ============================================================================
# tx_sched.toml -- sign-off configuration of the transmit scheduler
# ============================================================================

include = "signoff/tx_sched.limits.toml"
design  = "design.json"
patience = 3

# ---------------------------------------------------------------- files
[files]
synth = "build/synth/tx_sched.v"
def   = "build/layout/final.def"
gds   = "build/layout/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/tx_sched_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tx_sched_shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"

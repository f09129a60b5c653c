# ============================================================================
# tx_sched.toml -- sign-off configuration of the transmit scheduler
# ============================================================================

include = "signoff/tx_sched.limits.toml"
design  = "$design_file"
patience = 3

# ---------------------------------------------------------------- files
[files]
synth = "build/synth/tx_sched.v"
def   = "build/layout/final.def"
gds   = "build/layout/final.gds"

# ---------------------------------------------------------------- grade
# core_clk's period in ps and the design file. The defaults are the 1.25 GHz
# grade; the 1.175 GHz grade is timed with -D core_clk_period=851 and a design
# file whose clocks state it (make grade-851).
[vars]
core_clk_period = "800"
design_file     = "design.json"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/tx_sched_func.sdc"]
vars = { CORE_CLK_PERIOD = "$core_clk_period" }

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

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["grant0_data[47]", "grant0_data[48]", "grant0_data[49]", "grant0_data[50]", "grant0_data[51]",
          "grant0_data[52]", "grant0_data[53]", "grant0_data[54]", "grant0_data[55]", "grant0_data[56]",
          "grant0_data[57]", "grant0_data[58]", "grant0_data[59]", "grant0_data[60]", "grant0_data[61]",
          "grant0_data[62]", "grant0_data[63]",
          "grant1_data[47]", "grant1_data[48]", "grant1_data[49]", "grant1_data[50]", "grant1_data[51]",
          "grant1_data[52]", "grant1_data[53]", "grant1_data[54]", "grant1_data[55]", "grant1_data[56]",
          "grant1_data[57]", "grant1_data[58]", "grant1_data[59]", "grant1_data[60]", "grant1_data[61]",
          "grant1_data[62]", "grant1_data[63]"]
reason = "grant bits 63 to 47 are reserved and ignored (Interface specification, section 3.1)"

[[allow]]
what   = "unread_input"
names  = ["setup_data[76]", "setup_data[77]", "setup_data[78]", "setup_data[79]", "setup_data[80]", "setup_data[81]",
          "setup_data[82]", "setup_data[83]", "setup_data[84]", "setup_data[85]", "setup_data[86]", "setup_data[87]",
          "setup_data[88]", "setup_data[89]", "setup_data[90]", "setup_data[91]", "setup_data[92]", "setup_data[93]",
          "setup_data[94]", "setup_data[95]", "setup_data[96]", "setup_data[97]", "setup_data[98]", "setup_data[99]",
          "setup_data[100]", "setup_data[101]", "setup_data[102]", "setup_data[103]", "setup_data[104]", "setup_data[105]",
          "setup_data[106]", "setup_data[107]", "setup_data[108]", "setup_data[109]", "setup_data[110]", "setup_data[111]",
          "setup_data[112]", "setup_data[113]", "setup_data[114]", "setup_data[115]", "setup_data[116]", "setup_data[117]",
          "setup_data[118]", "setup_data[119]", "setup_data[120]", "setup_data[121]", "setup_data[122]", "setup_data[123]",
          "setup_data[124]", "setup_data[125]", "setup_data[126]", "setup_data[127]"]
reason = "setup bits 127 to 76 are reserved and ignored (Interface specification, section 3.2)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, so the byte address bits 1 and 0 are ignored (Interface specification, section 5.1)"

[[allow]]
what   = "constant_output"
names  = ["cmpl_data[30]", "cmpl_data[31]"]
reason = "completion bits 31 and 30 are reserved and driven 0 (Interface specification, section 3.3)"

# ---------------------------------------------------------------- goals
# The die of release 1.3, 629 rows (348.30 x 174.15 um). Its three rows over
# release 1.2's 626 hold the buffer handle that the one-chunk descriptor rate
# needs, which the 75% placement limit did not admit in 626 rows. The locked
# 66,824.4 um2 stays the ceiling.
[[goal]]
figure = "die_area_um2"
max    = 60656.5

# Release 1.5's power target: the workload at TT, with the specification's
# 3 mW of access power for each SRAM kept in at full rate (Specification,
# section 9.7).
[[goal]]
figure = "power_mw"
max    = 180.0

# Release 1.6's speed grade: core_clk at 1.25 GHz. The locked 0.851 ns is the
# longest period that the specification allows; this grade is the faster part
# of the NIC (Specification, section 9.1).
[[goal]]
figure = "period_ns"
max    = 0.800

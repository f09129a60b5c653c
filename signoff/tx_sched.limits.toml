# Transmit scheduler: the specification's limits
kind  = "block"
kit   = "asap7"
cells = 160000                      # ceiling: twice the planned 80,000

[limits]
ir_drop_pct = 3.0                   # per rail

[routing]
top_layer        = "M7"             # M8 and M9 belong to the chip grid
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 3.0 } # each SRAM at full access rate

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.851              # 1.175 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "axi_clk"
modes          = ["func"]
period_ns      = 1.702              # core_clk divided by two
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

# ---------------------------------------------------------------- ports, functional mode
[[timing.port]]
name      = "grant*"                # west edge, receive pipeline abuts
modes     = ["func"]
input_ns  = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "desc_*"                # east edge, packet builder
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "setup_*"               # north edge, host queue engine
modes     = ["func"]
input_ns  = [0.0, 0.460]
output_ns = [0.0, 0.460]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "cmpl_*"                # north edge, host queue engine
modes     = ["func"]
input_ns  = [0.0, 0.460]
output_ns = [0.0, 0.460]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "s_axi_*"               # north edge, AXI4-Lite on axi_clk
modes     = ["func"]
input_ns  = [0.0, 0.850]
output_ns = [0.0, 0.850]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "*"                     # resets and scan ports
modes     = ["func"]
input_ns  = [0.0, 0.460]
output_ns = [0.0, 0.460]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

# ---------------------------------------------------------------- ports, scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

# ---------------------------------------------------------------- goals
[[goal]]
figure = "bench_grants_per_cycle"          # workload: sustained grant tokens accepted
min    = 2.0

[[goal]]
figure = "bench_descriptors_per_cycle"     # workload: sustained descriptors issued
min    = 1.0

[[goal]]
figure = "bench_grant_to_desc_cycles"      # west pins to east pins, message ranks first, lane idle
min    = 11
max    = 11

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"    # 2:1, long side east-west
min    = 1.99
max    = 2.01

[[goal]]
figure = "die_area_um2"                    # outline frozen with the RTL: 365.58 x 182.79 um
max    = 66824.4

# ============================================================================
# tx_sched_func.sdc -- functional mode constraints
# ============================================================================
# Units are ps and fF.

# ---------------------------------------------------------------- clocks
# core_clk's period in ps comes from one variable. Its default is the
# 1.25 GHz grade (800 ps); the 1.175 GHz grade (851 ps) is timed by setting
# CORE_CLK_PERIOD in the environment. axi_clk and every budget follow from it.
if {[info exists ::env(CORE_CLK_PERIOD)]} {
    set core_clk_period $::env(CORE_CLK_PERIOD)
} else {
    set core_clk_period 800
}
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]

# axi_clk enters on a port of its own, but the chip's clock generator divides
# it from core_clk with aligned rising edges. It is generated from the core_clk
# port so that every core to AXI path is timed as a synchronous path.
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 2 [get_ports axi_clk]

set_clock_uncertainty -setup 25 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk axi_clk}]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM has a typical view only, so its delays take 10% each way in place
# of the corner's own spread.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ---------------------------------------------------------------- boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Scan shift is a mode of its own, so the functional mode holds the clock
# gates' test enable and the scan multiplexers at 0.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- port budgets
source /opt/signoff/sdc.tcl

proc set_port_budget {outside budget ports} {
    set inputs  [get_ports $ports -filter "direction == input"]
    set outputs [get_ports $ports -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $budget $inputs
        set_input_delay {*}$outside -min 0       $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget $outputs
        set_output_delay {*}$outside -min 0       $outputs
    }
}

# ---------------------------------------------------------------- core_clk
set core [at_mean_arrival core_clk]

# grant lanes, west
set_port_budget $core 340 {grant0_* grant1_*}

# descriptor lane, east
set_port_budget $core 380 {desc_*}

# setup and completion lanes, north
set_port_budget $core 460 {setup_* cmpl_*}

# reset and scan
# scan_en keeps its 460 ps here, but the case analysis above stops every path
# from it, so this budget is timed in no mode. The shift mode times scan_en
# against 2.0 ns, and the layout stages free it and keep the -min set here.
set_port_budget $core 460 {core_rst_n scan_en scan_in[*] scan_out[*]}

# ---------------------------------------------------------------- axi_clk
set axi [at_mean_arrival axi_clk]

# register slave, north
set_port_budget $axi 850 {s_axi_*}

# reset
set_port_budget $axi 460 {axi_rst_n}

# ============================================================================
# tx_sched_shift.sdc -- scan shift mode constraints
# ============================================================================
# Units are ps and fF.

# ---------------------------------------------------------------- clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]

# The tester drives both clock ports with one 100 MHz shift clock. axi_clk is
# generated from the core_clk port without division, so the two chains' clocks
# stay one domain with aligned edges.
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 1 [get_ports axi_clk]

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

set_port_budget $core 2000 {grant0_* grant1_* desc_* setup_* cmpl_*}

# scan_en has no case analysis in this mode. Held at 1 it would start no path,
# and its 2.0 ns budget would time nothing. Left free, it is timed as data to
# every scan flop's SE pin and every clock gate's test enable.
set_port_budget $core 2000 {core_rst_n scan_en scan_in[*] scan_out[*]}

# ---------------------------------------------------------------- axi_clk
set axi [at_mean_arrival axi_clk]

set_port_budget $axi 2000 {s_axi_* axi_rst_n}

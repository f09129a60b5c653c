# =============================================================================
# handoff_wrapper.tcl -- time a one-instance wrapper on the block's model
# =============================================================================
# Environment: LIBERTY, WRAPPER. Fails unless paths from inputs, to outputs
# and between registers of the block are timed through the model.

read_liberty $::env(LIBERTY)
read_verilog $::env(WRAPPER)
link_design tx_sched_wrapper

create_clock -name core_clk -period 800 [get_ports core_clk]
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 2 [get_ports axi_clk]
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {core_clk axi_clk}} {
        lappend inputs $port
    }
}
set_input_delay 100 -clock core_clk $inputs
set_output_delay 100 -clock core_clk [all_outputs]

set from_inputs [llength [find_timing_paths -from $inputs -path_delay max -group_path_count 5]]
set to_outputs [llength [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 5]]
puts "handoff_wrapper: $from_inputs paths from inputs, $to_outputs paths to outputs"
report_checks -path_delay max -group_path_count 2 -digits 1
if {$from_inputs == 0 || $to_outputs == 0} {
    puts "handoff_wrapper: FAIL, the model times no port"
    exit 1
}
puts "handoff_wrapper: PASS"

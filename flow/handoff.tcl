# =============================================================================
# handoff.tcl -- timing model, abstract and netlist of the routed block
# =============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set corner $::env(HANDOFF_CORNER)
set lib_corners [list $corner]
source $flow_dir/libs.tcl
set_thread_count $::env(NUM_CORES)
set results $::env(RESULTS_DIR)
set out $::env(HANDOFF_DIR)

read_db $results/5_final.odb
read_spef $results/5_final.spef
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# One corner a session: with several loaded, the fast model took the slow
# clock-to-output, which hides hold at the chip.
write_timing_model -library_name tx_sched_$corner $out/tx_sched_$corner.lib

if {$corner eq $LIB_CORNER} {
    write_abstract_lef $out/tx_sched.lef
    write_verilog $out/tx_sched.v
}

# =============================================================================
# finish.tcl -- fill, final database and routed timing
# =============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set lib_corners $REPAIR_CORNERS
source $flow_dir/libs.tcl
set_thread_count $::env(NUM_CORES)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/4_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Options and checks that only the layout tool has are added by its hooks.
if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}

# ----------------------------------------------------------------- fill
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

# ----------------------------------------------------------------- final database
# Written before extraction, which drops the router's patches.
write_db  $results/5_final.odb
write_def $results/5_final.def
write_def $results/final.def
write_verilog $results/5_final.v

# ----------------------------------------------------------------- router check
if {[llength [info procs check_final_routing]]} {
    check_final_routing $reports/5_final_drc.rpt
}

# ----------------------------------------------------------------- routed timing at both corners
# One extraction serves both corners, read into each, since a single read
# leaves the fast corner without parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_final.spef
foreach corner $lib_corners {
    read_spef -corner $corner $results/5_final.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_clock_skew -setup -digits 1
foreach corner $lib_corners {
    report_checks -corner $corner -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/5_final_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 > $reports/5_final_hold_$corner.rpt
    report_checks -corner $corner -path_delay min -format end -group_path_count 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_final_drv.rpt

# =============================================================================
# worst_paths.tcl -- path reports of a routed netlist at one corner
# =============================================================================
# Environment: CORNER (SS, TT or FF), NETLIST, SPEF, SDC, OUT. Writes
# OUT/setup_CORNER.rpt and OUT/hold_CORNER.rpt with the ten worst endpoints
# of each path group, for scripts/worst_paths.py.

set corner  $::env(CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs [glob $lib_dir/asap7sc7p5t_*_LVT_${corner}_nldm_*.lib* $lib_dir/asap7sc7p5t_*_SLVT_${corner}_nldm_*.lib*]
lappend libs $lib_dir/fakeram_256x64.lib

foreach lib $libs {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design tx_sched
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 4 > $::env(OUT)/setup_$corner.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 4 > $::env(OUT)/hold_$corner.rpt
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# =============================================================================
# report_place.tcl -- placed timing, congestion and power estimate
# =============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/libs.tcl
set_thread_count $::env(NUM_CORES)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/2_place.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# ----------------------------------------------------------------- timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/2_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/2_place_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/2_place_drv.rpt

# ----------------------------------------------------------------- power estimate
# Vectorless, at the default input activity. The SRAMs' own figure is the
# specification's 3 mW each and is added in the power grid's budget.
report_power > $reports/2_place_power.rpt

# ----------------------------------------------------------------- congestion
global_route -allow_congestion -verbose -congestion_report_file $reports/2_place_congestion.rpt

# =============================================================================
# route.tcl -- global and detailed routing on M2 to M7
# =============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set lib_corners $REPAIR_CORNERS
source $flow_dir/libs.tcl
set_thread_count $::env(NUM_CORES)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/3_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $DONT_USE_CELLS

# Options and checks that only the layout tool has are added by its hooks.
if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}

# ----------------------------------------------------------------- global route
# M8 and M9 carry the chip's grid, so no net of the block goes above M7.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTE_LAYER_ADJUSTMENT
global_route -congestion_report_file $reports/4_route_congestion.rpt -verbose

# ----------------------------------------------------------------- repair on global routes
# Input hold against the tree's mean arrival (core_rst_n, setup_data) missed
# by up to 8 ps after extraction without this step.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
repair_setup -setup_margin $SETUP_MARGIN
# The delay cells are kept for hold alone: the first fast-corner repair took
# 16,000 buffers, mostly between neighbouring scan flops.
unset_dont_use $HOLD_BUFFER_CELLS
repair_timing -hold -hold_margin $HOLD_MARGIN
set_dont_use $HOLD_BUFFER_CELLS
detailed_placement
global_route -end_incremental -congestion_report_file $reports/4_route_congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------- antennas
# ASAP7's technology LEF has no antenna rules, so the check finds nothing and
# no diode cell exists. The check stays so that a kit with rules stops here.
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
    repair_antennas
    check_antennas
}

# ----------------------------------------------------------------- detailed route
detailed_route -output_drc $reports/4_route_drc.rpt \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -verbose 1

# ----------------------------------------------------------------- routing completeness
# A signal net with two or more pins and no wire is counted as unrouted.
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
puts "unrouted nets [llength $unrouted] [lrange $unrouted 0 9]"

write_db  $results/4_route.odb
write_def $results/4_route.def
write_verilog $results/4_route.v

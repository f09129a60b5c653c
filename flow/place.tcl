# =============================================================================
# place.tcl -- global placement, scan stitch, repair and legalization
# =============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/libs.tcl
set_thread_count $::env(NUM_CORES)
set results $::env(RESULTS_DIR)

read_db $results/1_floorplan.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# ----------------------------------------------------------------- global placement
# The placer keeps none of its own buffers and sizes, so that the repairs
# below, which stop at the utilization limit, do all of them.
global_placement -timing_driven -density $PLACE_DENSITY -keep_resize_below_overflow 0
write_db $results/2_1_global.odb

# ----------------------------------------------------------------- scan chains
source $flow_dir/scan_stitch.tcl
write_db $results/2_2_stitch.odb

# ----------------------------------------------------------------- spare cells
# Added after the chains, so no spare flop joins one, and before repair, so
# that legalization makes room for them.
source $flow_dir/spares.tcl

# ----------------------------------------------------------------- port buffers
# Every port meets one buffer, placed by the pin, before the logic behind it.
# The scan ports exist only once the chains are stitched.
buffer_ports -inputs -outputs

# ----------------------------------------------------------------- utilization limit
# The repairs may fill the core up to the floorplan check's limit on cells
# and SRAMs. Their own figure also counts the well taps and tie cells, so
# that area is added to the limit.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core_area [expr {double([[$block getCoreArea] dx]) * [[$block getCoreArea] dy] / $dbu / $dbu}]
set uncounted_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE BLOCK}} {
        set uncounted_area [expr {$uncounted_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set repair_utilization [expr {100.0 * ($PLACE_UTILIZATION_MAX * $core_area + $uncounted_area) / $core_area}]
puts [format "place: repairs fill at most %.3f %% of the core (%.1f um2 of taps and ties)" \
    $repair_utilization $uncounted_area]

# ----------------------------------------------------------------- repair and legalize
# The margins leave room for routed wires, which the estimate misses.
estimate_parasitics -placement
repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN -max_utilization $repair_utilization
detailed_placement

# ----------------------------------------------------------------- setup repair
# Ideal clocks still; the tree's own skew is left to the clock tree stage.
estimate_parasitics -placement
repair_setup -setup_margin 0 -max_utilization $repair_utilization
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_spare_reach $centres $SPARE_REACH

report_design_area
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db  $results/2_place.odb
write_def $results/2_place.def
write_verilog $results/2_place.v

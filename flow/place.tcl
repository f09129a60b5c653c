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
global_placement -timing_driven -density $PLACE_DENSITY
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

# ----------------------------------------------------------------- repair and legalize
# The margins leave room for routed wires, which the estimate misses.
estimate_parasitics -placement
repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
detailed_placement

# ----------------------------------------------------------------- setup repair
# Ideal clocks still; the tree's own skew is left to the clock tree stage.
estimate_parasitics -placement
repair_setup -setup_margin 0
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

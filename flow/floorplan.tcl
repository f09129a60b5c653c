# =============================================================================
# floorplan.tcl -- outline, macros, taps, power grid, pins and scan swap
# =============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/libs.tcl
set_thread_count $::env(NUM_CORES)

read_verilog $::env(SYNTH_NETLIST_FILES)
link_design tx_sched
read_sdc $::env(SDC_FILE)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------- cell area with scan
# Flops are counted at the size of the scan flop that replaces them after
# the floorplan, so the core does not shrink by the scan overhead.
lassign $SCAN_SWAP swap_pattern swap_replacement
set cell_area  0.0
set macro_area 0.0
set scan_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[regexp $swap_pattern $master_name]} {
        set master [$db findMaster [regsub $swap_pattern $master_name $swap_replacement]]
        incr scan_count
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ----------------------------------------------------------------- core and die
# Die width over height is DIE_ASPECT, the core lies CORE_MARGIN inside it.
# The core height is rounded up to whole rows and the die width follows.
foreach library [$db getLibs] {
    set site [$library findSite $PLACE_SITE]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

if {$CORE_AREA eq ""} {
    set core_target [expr {($cell_area + $macro_area) / $CORE_UTILIZATION}]
} else {
    set core_target $CORE_AREA
}
set aspect $DIE_ASPECT
set margin $CORE_MARGIN
set b [expr {2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height  [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set core_height [expr {ceil(($die_height - 2.0 * $margin) / $row_height - 1e-6) * $row_height}]
set die_height  [expr {$core_height + 2.0 * $margin}]
set die_width   [expr {round($aspect * $die_height / $site_width) * $site_width}]
set core_width  [expr {$die_width - 2.0 * $margin}]

initialize_floorplan -site $PLACE_SITE \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: cells with scan %.1f um2 (%d flops counted as scan flops)" $cell_area $scan_count]
puts [format "floorplan: macros %.1f um2" $macro_area]
puts [format "floorplan: core target %.1f um2, core %.3f x %.3f = %.1f um2" \
    $core_target $core_width $core_height [expr {$core_width * $core_height}]]
puts [format "floorplan: die %.3f x %.3f, aspect %.4f, utilization %.4f" \
    $die_width $die_height [expr {$die_width / $die_height}] \
    [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ----------------------------------------------------------------- stages
source $flow_dir/macros.tcl
source $flow_dir/taps.tcl
source $flow_dir/pdn.tcl
source $flow_dir/pins.tcl
source $flow_dir/scan_swap.tcl

write_db  $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def

# =============================================================================
# eco_timing.tcl -- timing ECO on the routed database
# =============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set lib_corners $REPAIR_CORNERS
source $flow_dir/libs.tcl
set_thread_count $::env(NUM_CORES)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set eco_in  [expr {[info exists ::env(ECO_IN)]  ? $::env(ECO_IN)  : "$results/4_route.odb"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "$results/4_eco"}]
set report_file [open $reports/[file tail $eco_out]_timing.rpt w]

read_db $eco_in
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $DONT_USE_CELLS

if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# ----------------------------------------------------------------- misses on the extracted layout
# One extraction, read into each corner, as at the final stage.
proc extract_into_corners {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    foreach corner $::lib_corners {
        read_spef -corner $corner $spef
    }
}

proc misses {} {
    dict create \
        setup_ps [worst_slack -max] \
        hold_ps  [worst_slack -min] \
        slew     [sta::max_slew_violation_count] \
        cap      [sta::max_capacitance_violation_count] \
        fanout   [sta::max_fanout_violation_count]
}

proc report_misses {channel label figures} {
    set line [format "%-8s setup %8.1f ps  hold %8.1f ps  slew %d  cap %d  fanout %d" $label \
        [dict get $figures setup_ps] [dict get $figures hold_ps] \
        [dict get $figures slew] [dict get $figures cap] [dict get $figures fanout]]
    puts "eco_timing: $line"
    puts $channel $line
}

extract_into_corners $eco_out.spef
set before [misses]
report_misses $report_file before $before

set needs_repair [expr {[dict get $before setup_ps] < $ECO_SETUP_MARGIN || [dict get $before hold_ps] < $ECO_HOLD_MARGIN ||
                        [dict get $before slew] > 0 || [dict get $before cap] > 0}]

set block [ord::get_db_block]
if {!$needs_repair} {
    puts "eco_timing: nothing needed mending"
    puts $report_file "nothing needed mending: no cell added, resized or moved, no net rerouted"
} else {
    # ------------------------------------------------------------- hold every existing cell
    # Existing cells are locked, so legalization places only the new ones in
    # free sites. A resized cell that no longer fits where it stands gets
    # its old master back.
    set start_cells [dict create]
    foreach inst [$block getInsts] {
        dict set start_cells [$inst getName] [list $inst [[$inst getMaster] getName] [$inst getPlacementStatus]]
        if {[$inst getPlacementStatus] ne "NONE"} {
            $inst setPlacementStatus LOCKED
        }
    }

    global_route -start_incremental
    if {[dict get $before slew] > 0 || [dict get $before cap] > 0} {
        repair_design
    }
    if {[dict get $before setup_ps] < $ECO_SETUP_MARGIN} {
        repair_setup -setup_margin $ECO_SETUP_MARGIN -skip_cell_moves -skip_pin_swap -skip_gate_cloning \
            -skip_buffer_removal -skip_size_down
    }
    if {[dict get $before hold_ps] < $ECO_HOLD_MARGIN} {
        unset_dont_use $HOLD_BUFFER_CELLS
        repair_timing -hold -hold_margin $ECO_HOLD_MARGIN -skip_cell_moves
        set_dont_use $HOLD_BUFFER_CELLS
    }

    # ------------------------------------------------------------- resized cells that overlap
    set dbu [$block getDbUnitsPerMicron]
    set resized {}
    set added {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_cells $name]} {
            lappend added $inst
        } elseif {[[$inst getMaster] getName] ne [lindex [dict get $start_cells $name] 1]} {
            lappend resized $inst
        }
    }
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set reverted 0
    foreach inst $resized {
        set box [$inst getBBox]
        foreach other [dict get $rows [$box yMin]] {
            lassign $other x1 x2 neighbour
            if {$neighbour ne $inst && $x1 < [$box xMax] && $x2 > [$box xMin] && [lsearch -exact $added $neighbour] < 0} {
                set name [$inst getName]
                $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $start_cells $name] 1]]
                incr reverted
                break
            }
        }
    }

    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name]} {
            $inst setPlacementStatus [lindex [dict get $start_cells $name] 2]
        }
    }

    # ------------------------------------------------------------- reroute the touched nets
    set touched [dict create]
    foreach inst [concat $added $resized] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/[file tail $eco_out]_drc.rpt \
        -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER -verbose 1

    # ------------------------------------------------------------- what changed
    set still_resized 0
    foreach inst $resized {
        if {[[$inst getMaster] getName] ne [lindex [dict get $start_cells [$inst getName]] 1]} {
            incr still_resized
            puts $report_file [format "resized  %-60s %s -> %s" [$inst getName] \
                [lindex [dict get $start_cells [$inst getName]] 1] [[$inst getMaster] getName]]
        }
    }
    foreach inst $added {
        set box [$inst getBBox]
        puts $report_file [format "added    %-60s %-24s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
    set summary [format "%d cells added, %d resized (%d sizes taken back for want of room), %d nets rerouted" \
        [llength $added] $still_resized $reverted [dict size $touched]]
    puts "eco_timing: $summary"
    puts $report_file $summary

    extract_into_corners $eco_out.spef
    report_misses $report_file after [misses]
}
close $report_file

write_db  $eco_out.odb
write_def $eco_out.def
write_verilog $eco_out.v

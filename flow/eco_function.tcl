# =============================================================================
# eco_function.tcl -- functional ECO with the placement kept
# =============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set lib_corners $REPAIR_CORNERS
source $flow_dir/libs.tcl
set_thread_count $::env(NUM_CORES)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set start_time [clock seconds]

read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
source $flow_dir/eco_common.tcl

# The fill comes out so that new cells find free sites, and goes back in at
# the final stage.
remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------- the patch
# Written by the netlist difference script from the new synthesized netlist
# and this database's netlist.
set new_cells {}
set new_registers {}

proc eco_endpoint {inst pin} {
    lappend ::eco_log "endpoint $inst/$pin"
}

proc eco_net {name} {
    odb::dbNet_create $::block $name
}

proc eco_net_ref {name} {
    eco_find_net $name
}

proc eco_cell {name master pins} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "eco_function: no master $master"
    }
    set inst [odb::dbInst_create $::block $cell $name]
    foreach {pin net} $pins {
        eco_connect [eco_iterm $inst $pin] [eco_net_ref $net]
    }
    lappend ::new_cells $inst
    return $inst
}

proc eco_register {name master reference pins} {
    set inst [eco_cell $name $master $pins]
    lappend ::new_registers [list $inst [eco_find_inst $reference]]
}

proc eco_reconnect {inst pin net} {
    eco_connect [eco_iterm [eco_find_inst $inst] $pin] [eco_net_ref $net]
}

source $::env(ECO_PATCH)
puts "eco_function: [llength $new_cells] cells added"

# ----------------------------------------------------------------- placement near the loads
# Each new cell goes to the centre of the cells that share its nets, new
# cells included, over a few passes; the legalizer then moves only new cells
# to free sites, since every start cell is locked.
proc neighbours_centre {inst positions} {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} {
                continue
            }
            if {[dict exists $positions [$other_inst getName]]} {
                lassign [dict get $positions [$other_inst getName]] x y
            } elseif {[$other_inst getPlacementStatus] ne "NONE"} {
                lassign [eco_centre $other_inst] x y
            } else {
                continue
            }
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            incr count
        }
    }
    if {$count == 0} {
        return ""
    }
    list [expr {$sx / $count}] [expr {$sy / $count}]
}

set positions [dict create]
for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $new_cells {
        set centre [neighbours_centre $inst $positions]
        if {$centre ne ""} {
            dict set positions [$inst getName] $centre
        }
    }
}

set start_status [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} {
        continue
    }
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] ne "NONE"} {
        $inst setPlacementStatus LOCKED
    }
}
foreach inst $new_cells {
    lassign [dict get $positions [$inst getName]] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}
global_connect
detailed_placement
dict for {name status} $start_status {
    [$block findInst $name] setPlacementStatus $status
}

# ----------------------------------------------------------------- new registers on the clock and a chain
foreach entry $new_registers {
    lassign $entry inst reference
    eco_join_clock_and_chain $inst $reference
}

# ----------------------------------------------------------------- distance to the loads
set channel [open $reports/eco_function_cells.rpt w]
puts $channel [format "%-48s %-22s %8s %8s %6s %8s" cell master x_um y_um loads far_um]
foreach inst $new_cells {
    lassign [eco_centre $inst] x y
    set net ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    set far 0.0
    set loads 0
    if {$net ne "" && $net ne "NULL"} {
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lassign [eco_centre [$other getInst]] ox oy
                set far [expr {max($far, hypot($ox - $x, $oy - $y))}]
                incr loads
            }
        }
    }
    puts $channel [format "%-48s %-22s %8.2f %8.2f %6d %8.1f" [$inst getName] [[$inst getMaster] getName] $x $y $loads $far]
}
close $channel

# ----------------------------------------------------------------- reroute and write
eco_reroute $reports/eco_function_drc.rpt
global_connect
lappend eco_log [format "cells added %d, time %d s" [llength $new_cells] [expr {[clock seconds] - $start_time}]]
eco_write_log $reports/eco_function.rpt

write_db  $results/4_function.odb
write_def $results/4_function.def

# =============================================================================
# eco_metal.tcl -- metal-only ECO on the spare cells of the base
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

# ----------------------------------------------------------------- the patch
# The patch names gates by kind; each is mapped onto an unused spare of that
# kind. Sources are resolved to nets before any pin moves.
set gates {}
set rewires {}
set flop_name ""

proc source_net {source} {
    lassign $source kind name pin
    switch -- $kind {
        q {
            return [[eco_iterm [eco_find_inst $name] QN] getNet]
        }
        pin {
            return [[eco_iterm [eco_find_inst $name] $pin] getNet]
        }
        port {
            set net [[$::block findBTerm $name] getNet]
            set loads {}
            foreach iterm [$net getITerms] {
                lappend loads $iterm
            }
            if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] findITerm Y] ne "NULL"} {
                set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
            }
            return $net
        }
        default {
            return ""
        }
    }
}

proc spare_gate {name kind pins} {
    set resolved {}
    foreach {pin source} $pins {
        lappend resolved $pin $source [source_net $source]
    }
    lappend ::gates [list $name $kind $resolved]
}

proc spare_flop {name reference pins} {
    set ::flop_name $name
    set ::flop_reference $reference
    spare_gate $name flop $pins
}

proc rewire {inst pin source} {
    lappend ::rewires [list $inst $pin $source]
}

source $::env(ECO_PATCH)

# ----------------------------------------------------------------- where each gate wants to be
# A gate's anchor is the centre of the cells that drive its inputs and of the
# registers that it feeds. Gates fed only by other gates take their anchors.
proc net_driver_centre {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [eco_centre [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
    }
    return ""
}

set anchors [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
    foreach gate $gates {
        lassign $gate name kind pins
        set points {}
        foreach {pin source net} $pins {
            if {$net ne ""} {
                lappend points [net_driver_centre $net]
            } elseif {[lindex $source 0] eq "gate" && [dict exists $anchors [lindex $source 1]]} {
                lappend points [dict get $anchors [lindex $source 1]]
            }
        }
        foreach entry $rewires {
            lassign $entry inst pin source
            if {$source eq [list gate $name]} {
                lappend points [eco_centre [eco_find_inst $inst]]
            }
        }
        foreach other $gates {
            foreach {pin source net} [lindex $other 2] {
                if {$source eq [list gate $name] && [dict exists $anchors [lindex $other 0]]} {
                    lappend points [dict get $anchors [lindex $other 0]]
                }
            }
        }
        set points [lsearch -all -inline -not -exact $points ""]
        if {[llength $points]} {
            set sx 0.0
            set sy 0.0
            foreach point $points {
                set sx [expr {$sx + [lindex $point 0]}]
                set sy [expr {$sy + [lindex $point 1]}]
            }
            dict set anchors $name [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
        }
    }
}

# ----------------------------------------------------------------- spare assignment
# A spare is free only while every input is on its group's tie net and its
# output is open, so a later ECO never takes one that an earlier ECO used.
proc spare_is_free {inst group} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "${group}_lo")} {
            return 0
        }
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            return 0
        }
    }
    return 1
}

set free [dict create]
set spare_centres [dict create]
set taken 0
foreach inst [$block getInsts] {
    if {[regexp {^(spare_g\d+)_([a-z0-9]+?_?)\d+$} [$inst getName] -> group kind]} {
        if {[spare_is_free $inst $group]} {
            dict lappend free $kind $inst
            dict set spare_centres [$inst getName] [eco_centre $inst]
        } else {
            incr taken
        }
    }
}
puts "eco_metal: $taken spares already in use are left alone"

# The closest pair of gate and free spare is taken first, then the closest
# pair of what is left. Taken in list order, an early gate could take the
# spare that a later one stands next to and send that one to the next group.
set pending [dict create]
foreach gate $gates {
    lassign $gate name kind
    if {![dict exists $free $kind]} {
        error "eco_metal: no spare $kind left for $name"
    }
    dict set pending $name $kind
}
set used [dict create]
set assigned [dict create]
while {[dict size $pending]} {
    set best ""
    set best_distance 1e9
    dict for {name kind} $pending {
        lassign [dict get $anchors $name] ax ay
        set candidates 0
        foreach inst [dict get $free $kind] {
            if {[dict exists $used [$inst getName]]} {
                continue
            }
            incr candidates
            lassign [dict get $spare_centres [$inst getName]] x y
            set distance [expr {hypot($x - $ax, $y - $ay)}]
            if {$distance < $best_distance} {
                set best [list $name $kind $inst]
                set best_distance $distance
            }
        }
        if {$candidates == 0} {
            error "eco_metal: no spare $kind left for $name"
        }
    }
    lassign $best name kind inst
    dict unset pending $name
    dict set used [$inst getName] 1
    dict set assigned $name $inst
    lappend eco_log [format "spare    %-12s %-8s %-22s %6.1f um from its anchor" $name $kind [$inst getName] $best_distance]
}

# ----------------------------------------------------------------- connections
global_route -start_incremental

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

dict for {name inst} $assigned {
    set iterm [output_pin $inst]
    set net [odb::dbNet_create $block eco_$name]
    eco_connect $iterm $net
}

proc group_high {inst} {
    regexp {^(spare_g\d+)_} [$inst getName] -> group
    set tie [eco_find_inst ${group}_tiehi0]
    set iterm [eco_iterm $tie H]
    if {[$iterm getNet] eq "NULL"} {
        eco_connect $iterm [odb::dbNet_create $::block ${group}_hi]
        dict set ::used [$tie getName] 1
    }
    return [$iterm getNet]
}

foreach gate $gates {
    lassign $gate name kind pins
    set inst [dict get $assigned $name]
    foreach {pin source net} $pins {
        switch -- [lindex $source 0] {
            gate    { set net [[output_pin [dict get $assigned [lindex $source 1]]] getNet] }
            high    { set net [group_high $inst] }
        }
        eco_connect [eco_iterm $inst $pin] $net
    }
}

foreach entry $rewires {
    lassign $entry inst pin source
    eco_connect [eco_iterm [eco_find_inst $inst] $pin] \
        [[output_pin [dict get $assigned [lindex $source 1]]] getNet]
}

# A new flop joins the reference register's clock and a scan chain. A change
# of logic alone has none.
if {$flop_name ne ""} {
    eco_join_clock_and_chain [dict get $assigned $flop_name] [eco_find_inst $flop_reference]
}

# ----------------------------------------------------------------- reach of each spare
# The stage stops before the reroute when a used spare joins a pin beyond
# SPARE_JOIN_MAX, and the report lists the reach of every spare.
set beyond {}
dict for {name inst} $assigned {
    set problem [eco_spare_reach $name $inst $SPARE_JOIN_MAX]
    if {$problem ne ""} {
        lappend beyond $problem
    }
}
if {[llength $beyond]} {
    eco_write_log $reports/eco_metal.rpt
    error "eco_metal: [join $beyond {; }]"
}

# ----------------------------------------------------------------- driven nets
# Every net that the patch touched and that has loads must keep one driver.
dict for {name net} $eco_touched_nets {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$loads > 0 && $drivers != 1} {
        error "eco_metal: net $name has $loads loads and $drivers drivers"
    }
}

# ----------------------------------------------------------------- reroute and write
eco_reroute $reports/eco_metal_drc.rpt
global_connect

set spares_left [dict create]
foreach {kind insts} $free {
    foreach inst $insts {
        if {![dict exists $used [$inst getName]]} {
            dict incr spares_left $kind
        }
    }
}
lappend eco_log "spares used [dict size $used], left by kind: $spares_left"
lappend eco_log [format "time %d s" [expr {[clock seconds] - $start_time}]]
eco_write_log $reports/eco_metal.rpt
puts "eco_metal: [dict size $used] spares used, left by kind: $spares_left"

write_db  $results/5_final.odb
write_def $results/5_final.def
write_def $results/final.def
write_verilog $results/5_final.v

# ----------------------------------------------------------------- routed timing at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_final.spef
foreach corner $lib_corners {
    read_spef -corner $corner $results/5_final.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner $lib_corners {
    report_checks -corner $corner -path_delay max -through [get_nets eco_*] -group_path_count 5 -digits 1 > $reports/eco_metal_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -through [get_nets eco_*] -group_path_count 5 -digits 1 > $reports/eco_metal_hold_$corner.rpt
}

# =============================================================================
# scan_hops.tcl -- hold of the scan hops and what sets it
# =============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
if {[info exists ::env(LAYOUT_ODB)]} {
    set odb_file $::env(LAYOUT_ODB)
} else {
    set odb_file $results/4_route.odb
}
set corner FF
if {[info exists ::env(HOP_CORNER)]} {
    set corner $::env(HOP_CORNER)
}
set spef_file ""
if {[info exists ::env(LAYOUT_SPEF)]} {
    set spef_file $::env(LAYOUT_SPEF)
}
set worst_count 10
set stage [file rootname [file tail $odb_file]]
set report_file $reports/scan_hops_${stage}_$corner.rpt

proc fail {message} {
    puts "scan_hops: FAIL $message"
    exit 1
}

if {![file readable $odb_file]} {
    fail "no database at $odb_file"
}
if {$spef_file ne "" && ![file readable $spef_file]} {
    fail "no parasitics at $spef_file"
}
if {$corner ni $REPAIR_CORNERS} {
    fail "corner $corner is not one of $REPAIR_CORNERS"
}

set lib_corners $REPAIR_CORNERS
source $flow_dir/libs.tcl
if {[catch {read_db $odb_file} message]} {
    fail "cannot read $odb_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$odb_file holds no design"
}

# ----------------------------------------------------------------- timing
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {$spef_file ne ""} {
    foreach lib_corner $lib_corners {
        read_spef -corner $lib_corner $spef_file
    }
    set parasitics "extracted ([file tail $spef_file])"
} else {
    set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ----------------------------------------------------------------- hops
# Each SI pin is followed back through single-input cells to the flop that
# launches into it. A pin fed from a scan-in port is no hop.
proc single_input {master} {
    set inputs {}
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        switch [$mterm getIoType] {
            INPUT  { lappend inputs [$mterm getName] }
            OUTPUT { incr outputs }
        }
    }
    if {[llength $inputs] == 1 && $outputs == 1 && ![$master isBlock]} {
        return [lindex $inputs 0]
    }
    return ""
}

set hops [dict create]
set hop_pins {}
foreach inst [$block getInsts] {
    if {![regexp $SCAN_CELL_PATTERN [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm SI] getNet]
    set cells 0
    set launch ""
    for {set step 0} {$net ne "NULL" && $step < 100} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        if {[regexp $SCAN_CELL_PATTERN [[$driver getMaster] getName]]} {
            set launch $driver
            break
        }
        set pin [single_input [$driver getMaster]]
        if {$pin eq ""} {
            break
        }
        incr cells
        set net [[$driver findITerm $pin] getNet]
    }
    if {$launch eq ""} {
        continue
    }
    set pin_name "[$inst getName]/SI"
    dict set hops [string map {\\ {}} $pin_name] [list $launch $inst $cells]
    lappend hop_pins [get_pins $pin_name]
}
if {[dict size $hops] == 0} {
    fail "$odb_file holds no scan hops"
}

# ----------------------------------------------------------------- leaves
# Two flops on one leaf net share their whole clock path. Sibling leaves are
# driven from one net, so only the leaf drivers differ.
proc leaf_relation {launch capture} {
    set launch_net  [[$launch findITerm CLK] getNet]
    set capture_net [[$capture findITerm CLK] getNet]
    if {$launch_net eq $capture_net} {
        return same
    }
    set parents {}
    foreach net [list $launch_net $capture_net] {
        set parent ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                foreach input [[$iterm getInst] getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL" \
                            && [[$input getNet] getSigType] eq "CLOCK"} {
                        set parent [[$input getNet] getName]
                    }
                }
            }
        }
        lappend parents $parent
    }
    if {[lindex $parents 0] ne "" && [lindex $parents 0] eq [lindex $parents 1]} {
        return sibling
    }
    return other
}

# ----------------------------------------------------------------- paths
proc hop_paths {pins corner} {
    set table [dict create]
    set ends [find_timing_paths -path_delay min -corner $corner -to $pins \
        -group_path_count [expr {[llength $pins] + 10}] -endpoint_path_count 1]
    foreach end $ends {
        set pin [get_full_name [$end pin]]
        set arrival [expr {[$end data_arrival_time] * 1e12}]
        set capture [expr {[$end target_clk_delay] * 1e12}]
        set hold [expr {[$end margin] * 1e12}]
        set crpr [expr {[$end check_crpr] * 1e12}]
        set required [expr {[$end data_required_time] * 1e12}]
        set uncertainty [expr {$required - $capture - $hold - $crpr}]
        dict set table [string map {\\ {}} $pin] [list [expr {[$end slack] * 1e12}] \
            $arrival $capture $hold $uncertainty $crpr]
    }
    return $table
}

set derated [hop_paths $hop_pins $corner]
set launch_arrivals [dict create]
dict for {pin hop} $hops {
    set clock_pin [get_pins "[[lindex $hop 0] getName]/CLK"]
    dict set launch_arrivals $pin [expr {[$clock_pin arrival rise min] * 1e12}]
}
set_timing_derate -early 1.0 -cell_delay -net_delay
set_timing_derate -late  1.0 -cell_delay -net_delay
set plain [hop_paths $hop_pins $corner]

# ----------------------------------------------------------------- summary
set groups {same sibling other}
foreach group [concat $groups all] {
    set sums($group) {0 0.0 0.0 0.0 0.0 0.0 0.0 0.0 0 0 0 Inf}
}
set rows {}
dict for {pin hop} $hops {
    lassign $hop launch capture cells
    if {![dict exists $derated $pin]} {
        continue
    }
    lassign [dict get $derated $pin] slack arrival capture_arrival hold uncertainty crpr
    set launch_arrival [dict get $launch_arrivals $pin]
    set data [expr {$arrival - $launch_arrival}]
    set skew [expr {$capture_arrival - $launch_arrival}]
    set derate_loss [expr {[lindex [dict get $plain $pin] 0] - $slack}]
    set relation [leaf_relation $launch $capture]
    lappend rows [list $slack $pin [$launch getName] $relation $cells $data $skew $hold $uncertainty $crpr $derate_loss]
    foreach group [list $relation all] {
        lassign $sums($group) count s_slack s_data s_skew s_hold s_unc s_crpr s_derate failing short with_cells worst
        set sums($group) [list [incr count] [expr {$s_slack + $slack}] [expr {$s_data + $data}] \
            [expr {$s_skew + $skew}] [expr {$s_hold + $hold}] [expr {$s_unc + $uncertainty}] \
            [expr {$s_crpr + $crpr}] [expr {$s_derate + $derate_loss}] \
            [expr {$failing + ($slack < 0)}] [expr {$short + ($slack < $HOLD_MARGIN)}] \
            [expr {$with_cells + ($cells > 0)}] \
            [expr {min($worst, $slack)}]]
    }
}
if {[llength $rows] == 0} {
    fail "no timed path ends on a scan hop"
}

set lines {}
lappend lines "Scan hops of $odb_file at $corner, $parasitics"
lappend lines ""
lappend lines "Means in ps. Skew is capture less launch clock arrival; derate is the"
lappend lines "slack that the timing derates take."
lappend lines ""
lappend lines [format "%-8s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %8s %8s" \
    Leaves Hops Worst Slack Data Skew Hold Uncert CRPR Derate "<0" "<margin" "Delayed"]
foreach group [concat $groups all] {
    lassign $sums($group) count s_slack s_data s_skew s_hold s_unc s_crpr s_derate failing short with_cells worst
    if {$count == 0} {
        lappend lines [format "%-8s %7d" $group 0]
        continue
    }
    lappend lines [format "%-8s %7d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7d %8d %8d" \
        $group $count $worst [expr {$s_slack / $count}] [expr {$s_data / $count}] \
        [expr {$s_skew / $count}] [expr {$s_hold / $count}] [expr {$s_unc / $count}] \
        [expr {$s_crpr / $count}] [expr {$s_derate / $count}] $failing $short $with_cells]
}
lappend lines ""
lappend lines "<0 and <margin: hops below 0 and below the hold margin of $HOLD_MARGIN ps."
lappend lines "Delayed: hops with delay cells or buffers."
lappend lines ""
lappend lines "Worst $worst_count hops:"
lappend lines [format "  %7s %7s %7s %7s %7s %7s %7s %-8s %5s  %s" \
    Slack Data Skew Hold Uncert CRPR Derate Leaves Cells "Launch -> capture SI"]
foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$worst_count - 1}]] {
    lassign $row slack pin launch relation cells data skew hold uncertainty crpr derate_loss
    lappend lines [format "  %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %-8s %5d  %s -> %s" \
        $slack $data $skew $hold $uncertainty $crpr $derate_loss $relation $cells $launch $pin]
}

file mkdir $reports
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "scan_hops: wrote $report_file"

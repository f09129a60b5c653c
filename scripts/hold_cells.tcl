# =============================================================================
# hold_cells.tcl -- hold delay cells on scan hops and functional paths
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
set stage [file rootname [file tail $odb_file]]
set report_file $reports/hold_cells_$stage.rpt

proc fail {message} {
    puts "hold_cells: FAIL $message"
    exit 1
}

if {![file readable $odb_file]} {
    fail "no database at $odb_file"
}
if {[catch {read_db $odb_file} message]} {
    fail "cannot read $odb_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$odb_file holds no design"
}

# ----------------------------------------------------------------- cell kinds
# A cell with one signal input and one signal output (buffer, delay cell or
# inverter) passes the scan data on. Hold repair names the buffers it
# inserts hold<N>, so a plain buffer counts when its name says so.
set single_masters [dict create]
proc single_pins {master} {
    global single_masters
    set name [$master getName]
    if {![dict exists $single_masters $name]} {
        set inputs {}
        set outputs {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            switch [$mterm getIoType] {
                INPUT  { lappend inputs [$mterm getName] }
                OUTPUT { lappend outputs [$mterm getName] }
            }
        }
        set pins {}
        if {[llength $inputs] == 1 && [llength $outputs] == 1 && ![$master isBlock]} {
            set pins [list {*}$inputs {*}$outputs]
        }
        dict set single_masters $name $pins
    }
    return [dict get $single_masters $name]
}

proc is_scan_flop {inst} {
    regexp $::SCAN_CELL_PATTERN [[$inst getMaster] getName]
}

# ----------------------------------------------------------------- scan-in ends
# Every net whose tree of single cells ends on an SI pin, with the tree
# followed back from each SI pin to its driver.
set scan_flops 0
set si_nets [dict create]
set hop_nets [dict create]
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    incr scan_flops
    set iterm [$inst findITerm SI]
    if {$iterm eq "NULL"} {
        continue
    }
    set net [$iterm getNet]
    set trail {}
    set from_flop 0
    while {$net ne "NULL" && ![dict exists $si_nets [$net getName]] && $net ni $trail} {
        lappend trail $net
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        if {[is_scan_flop $driver]} {
            set from_flop 1
            break
        }
        set pins [single_pins [$driver getMaster]]
        if {$pins eq ""} {
            break
        }
        set net [[$driver findITerm [lindex $pins 0]] getNet]
    }
    if {$net ne "NULL" && [dict exists $si_nets [$net getName]]} {
        set from_flop [dict exists $hop_nets [$net getName]]
    }
    foreach item $trail {
        dict set si_nets [$item getName] 1
        if {$from_flop} {
            dict set hop_nets [$item getName] 1
        }
    }
}
if {$scan_flops == 0} {
    fail "$odb_file holds no scan flops ($SCAN_CELL_PATTERN)"
}

# ----------------------------------------------------------------- classify
set classes [dict create scan_hop 0 functional 0]
set scan_in_cells 0
set masters [dict create]
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    incr cell_count
    set name [$master getName]
    set pins [single_pins $master]
    if {$name ni $HOLD_BUFFER_CELLS && !([regexp {^hold\d+$} [$inst getName]] && $pins ne "")} {
        continue
    }
    set net [[$inst findITerm [lindex $pins 1]] getNet]
    if {$net ne "NULL" && [dict exists $hop_nets [$net getName]]} {
        set class scan_hop
    } else {
        set class functional
        if {$net ne "NULL" && [dict exists $si_nets [$net getName]]} {
            incr scan_in_cells
        }
    }
    dict incr classes $class
    dict incr masters "$class $name"
}

# ----------------------------------------------------------------- report
set hold_count [expr {[dict get $classes scan_hop] + [dict get $classes functional]}]
set lines {}
lappend lines "Hold delay cells of $odb_file"
lappend lines ""
lappend lines [format "%-34s %10s %8s" Class Cells Share]
foreach class {scan_hop functional} {
    set count [dict get $classes $class]
    lappend lines [format "%-34s %10d %7.2f%%" $class $count \
        [expr {$hold_count ? 100.0 * $count / $hold_count : 0.0}]]
}
lappend lines [format "  %-32s %10d" "of which scan-in port to SI" $scan_in_cells]
lappend lines [format "%-34s %10d" "Hold cells" $hold_count]
lappend lines [format "%-34s %10d" "Cells, no fill, tap or macro" $cell_count]
lappend lines [format "%-34s %10d" "Scan flops" $scan_flops]
lappend lines ""
lappend lines "By master:"
foreach key [lsort [dict keys $masters]] {
    lassign $key class name
    lappend lines [format "  %-12s %-24s %8d" $class $name [dict get $masters $key]]
}

file mkdir $reports
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts [format "hold_cells: %s scan_hop %d functional %d (scan-in %d) total %d cells %d" $stage \
    [dict get $classes scan_hop] [dict get $classes functional] $scan_in_cells $hold_count $cell_count]

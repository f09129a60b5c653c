# =============================================================================
# scan_stitch.tcl -- scan chains by clock domain and location
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------- clock domain of each flop
source $flow_dir/scan_clock.tcl

set domains [dict create]
foreach inst [$block getInsts] {
    if {![regexp $SCAN_CELL_PATTERN [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni $SCAN_CLOCKS} {
        error "scan_stitch: [$inst getName] is clocked from '$root', not from $SCAN_CLOCKS"
    }
    set box [$inst getBBox]
    dict lappend domains $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------- chains per domain
# Each domain starts with one chain, and each further chain goes to the
# domain whose chains are longest, which keeps the longest chain short.
set chain_count [dict create]
dict for {root flops} $domains {
    dict set chain_count $root 1
}
for {set total [dict size $domains]} {$total < $SCAN_CHAINS} {incr total} {
    set longest ""
    set longest_length 0
    dict for {root flops} $domains {
        set length [expr {([llength $flops] + [dict get $chain_count $root] - 1) / [dict get $chain_count $root]}]
        if {$length > $longest_length} {
            set longest $root
            set longest_length $length
        }
    }
    dict incr chain_count $longest
}

# ----------------------------------------------------------------- order by location
# A domain is cut into vertical strips of equal flop count, one a chain. Each
# chain runs up the west half of its strip and down the east half, so both
# ends lie toward the scan ports on the south edge.
set chains {}
dict for {root flops} $domains {
    set count  [dict get $chain_count $root]
    set flops  [lsort -integer -index 1 $flops]
    set total  [llength $flops]
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {$k * $total / $count}]
        set last  [expr {($k + 1) * $total / $count - 1}]
        set strip [lrange $flops $first $last]
        set half  [expr {[llength $strip] / 2}]
        set west  [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set east  [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
        set centre [lindex $strip $half 1]
        lappend chains [list $centre $root [concat $west $east]]
    }
}
set chains [lsort -integer -index 0 $chains]

# ----------------------------------------------------------------- stitch
# ASAP7's scan flop has only QN, so each stage inverts the shifted data. The
# tie cell that held each scan output low is removed, and the last QN drives
# the port through a buffer.
set buffer_master [[ord::get_db] findMaster $SCAN_OUT_BUFFER]
set index 0
foreach chain $chains {
    lassign $chain centre root members

    set in_port [$block findBTerm "$SCAN_IN\[$index\]"]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "$SCAN_IN\[$index\]"]
        $in_port connect $net
    }
    foreach member $members {
        set inst [lindex $member 0]
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName].scan_q"]
            $output connect $net
        }
    }

    set out_port [$block findBTerm "$SCAN_OUT\[$index\]"]
    set tie_net  [$out_port getNet]
    if {$tie_net ne "NULL"} {
        $out_port disconnect
        if {[llength [$tie_net getBTerms]] == 0} {
            set loads 0
            set ties {}
            foreach iterm [$tie_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend ties [$iterm getInst]
                } else {
                    incr loads
                }
            }
            if {$loads == 0} {
                foreach tie $ties {
                    odb::dbInst_destroy $tie
                }
                odb::dbNet_destroy $tie_net
            }
        }
    }
    set out_net [odb::dbNet_create $block "$SCAN_OUT\[$index\]"]
    if {$out_net eq "NULL"} {
        set out_net [odb::dbNet_create $block "$SCAN_OUT\[$index\].scan_out"]
    }
    $out_port connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    set last_box [[lindex $members end 0] getBBox]
    $buffer setLocation [$last_box xMin] [$last_box yMin]
    $buffer setPlacementStatus PLACED

    puts [format "scan_stitch: chain %2d  %-9s %5d flops  strip at x %.1f um" \
        $index $root [llength $members] [expr {double($centre) / $dbu}]]
    incr index
}
global_connect

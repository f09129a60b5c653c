# =============================================================================
# scan_order.tcl -- scan chains reordered by leaf clock net
# =============================================================================

set block [ord::get_db_block]
source $flow_dir/scan_clock.tcl

# ----------------------------------------------------------------- cells that pass data on
# Buffers, delay cells and inverters: one signal input and one signal output.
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

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SI pins and scan-out ports reached from a net through single cells.
proc scan_ends {net out_ports} {
    set found {}
    set seen [dict create]
    set stack [list $net]
    while {[llength $stack] > 0} {
        set current [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
            if {[dict exists $out_ports [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {[is_scan_flop $inst] && $pin eq "SI"} {
                lappend found [list flop $inst]
                continue
            }
            set pins [single_pins [$inst getMaster]]
            if {$pins ne "" && $pin eq [lindex $pins 0]} {
                set next [[$inst findITerm [lindex $pins 1]] getNet]
                if {$next ne "NULL"} {
                    lappend stack $next
                }
            }
        }
    }
    return $found
}

# The pin at which the path to a scan-out port leaves the last flop's
# output. Repair may have hung functional loads on the stitch's output buffer
# or put a buffer of its own ahead of it, so the path is followed back from
# the port for as long as it carries nothing else.
proc chain_tail {port} {
    set pin $port
    set net [$port getNet]
    while 1 {
        set driver [net_driver $net]
        if {$driver eq ""} {
            error "scan_order: [$port getName] has no driver"
        }
        if {[is_scan_flop $driver]} {
            return $pin
        }
        set pins [single_pins [$driver getMaster]]
        if {$pins eq ""} {
            error "scan_order: [$port getName] is driven through [$driver getName]"
        }
        set input [$driver findITerm [lindex $pins 0]]
        set up [$input getNet]
        set loads [llength [$up getBTerms]]
        foreach iterm [$up getITerms] {
            incr loads [$iterm isInputSignal]
        }
        if {$loads > 1} {
            return $input
        }
        set pin $input
        set net $up
    }
}

# ----------------------------------------------------------------- chains as stitched
proc trace_chains {} {
    global block SCAN_CHAINS SCAN_IN SCAN_OUT
    set out_ports [dict create]
    for {set index 0} {$index < $SCAN_CHAINS} {incr index} {
        dict set out_ports "$SCAN_OUT\[$index\]" $index
    }
    set chains {}
    set on_chain [dict create]
    for {set index 0} {$index < $SCAN_CHAINS} {incr index} {
        set net [[$block findBTerm "$SCAN_IN\[$index\]"] getNet]
        set members {}
        set head ""
        while 1 {
            if {$net eq "NULL"} {
                error "scan_order: chain $index ends on an open output"
            }
            set found [scan_ends $net $out_ports]
            if {[llength $found] != 1} {
                error "scan_order: chain $index reaches [llength $found] ends after [llength $members] flops"
            }
            lassign [lindex $found 0] kind target
            if {$kind eq "port"} {
                if {$target ne "$SCAN_OUT\[$index\]"} {
                    error "scan_order: chain $index ends on $target"
                }
                break
            }
            if {[dict exists $on_chain [$target getName]]} {
                error "scan_order: [$target getName] is on chain [dict get $on_chain [$target getName]] and $index"
            }
            dict set on_chain [$target getName] $index
            if {$head eq ""} {
                set head [[$target findITerm SI] getNet]
            }
            lappend members $target
            set net [output_net $target]
        }
        set roots [lsort -unique [lmap member $members {clock_root [[$member findITerm CLK] getNet]}]]
        if {[llength $roots] != 1} {
            error "scan_order: chain $index is clocked from [join $roots {, }]"
        }
        set tail [chain_tail [$block findBTerm "$SCAN_OUT\[$index\]"]]
        lappend chains [list $index [lindex $roots 0] $members $head $tail]
    }
    return $chains
}

# ----------------------------------------------------------------- order of a clock domain
# Flops on one leaf clock net form a group, and leaves fed from one parent
# net a family. The domain is cut into vertical strips of equal flop count,
# one a chain, and each strip runs up its west half and down its east half,
# family by family. Inside a family the nearest leaf comes next, and inside a
# leaf the nearest flop.
proc leaf_parent {net} {
    set driver [net_driver $net]
    if {$driver eq ""} {
        return [$net getName]
    }
    set pins [single_pins [$driver getMaster]]
    set iterm [$driver findITerm [expr {$pins ne "" ? [lindex $pins 0] : "CLK"}]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return [$net getName]
    }
    return [[$iterm getNet] getName]
}

proc centroid {members} {
    set x 0.0
    set y 0.0
    foreach member $members {
        set x [expr {$x + [lindex $member 1]}]
        set y [expr {$y + [lindex $member 2]}]
    }
    list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
}

proc nearest {items here} {
    set best 0
    set best_distance Inf
    set position 0
    foreach item $items {
        set distance [expr {abs([lindex $item 1] - [lindex $here 0]) + abs([lindex $item 2] - [lindex $here 1])}]
        if {$distance < $best_distance} {
            set best $position
            set best_distance $distance
        }
        incr position
    }
    return $best
}

proc order_domain {flops strip_count} {
    set leaves [dict create]
    foreach inst $flops {
        dict lappend leaves [[$inst findITerm CLK] getNet] [list $inst {*}[location $inst]]
    }
    set families [dict create]
    dict for {net members} $leaves {
        dict lappend families [leaf_parent $net] [list $members {*}[centroid $members]]
    }
    set groups {}
    dict for {parent leaf_list} $families {
        set members {}
        foreach leaf $leaf_list {
            lappend members {*}[lindex $leaf 0]
        }
        lappend groups [list {*}[centroid $members] [llength $members] $leaf_list]
    }
    set groups [lsort -real -index 0 $groups]

    set total [llength $flops]
    set strips [lrepeat $strip_count {}]
    set taken 0
    foreach group $groups {
        set count [lindex $group 2]
        set strip [expr {min($strip_count - 1, int(($taken + $count / 2.0) * $strip_count / $total))}]
        lset strips $strip [concat [lindex $strips $strip] [list $group]]
        incr taken $count
    }

    set sequence {}
    foreach strip $strips {
        set strip_total 0
        foreach group $strip {
            incr strip_total [lindex $group 2]
        }
        set west {}
        set east {}
        set taken 0
        foreach group $strip {
            set count [lindex $group 2]
            if {$taken + $count / 2.0 < $strip_total / 2.0} {
                lappend west $group
            } else {
                lappend east $group
            }
            incr taken $count
        }
        lappend sequence {*}[lsort -real -increasing -index 1 $west] {*}[lsort -real -decreasing -index 1 $east]
    }

    set order {}
    set here ""
    foreach group $sequence {
        set leaf_list [lindex $group 3]
        if {$here eq ""} {
            set here [lrange [lindex [lsort -real -index 2 $leaf_list] 0] 1 2]
        }
        while {[llength $leaf_list] > 0} {
            set pick [nearest $leaf_list $here]
            set members [lindex $leaf_list $pick 0]
            set leaf_list [lreplace $leaf_list $pick $pick]
            while {[llength $members] > 0} {
                set pick [nearest $members $here]
                set member [lindex $members $pick]
                set members [lreplace $members $pick $pick]
                lappend order [lindex $member 0]
                set here [lrange $member 1 2]
            }
        }
    }
    return $order
}

# ----------------------------------------------------------------- new order
# Each domain keeps its chains, their ports and lengths. The chains of a
# domain take the strips from west to east in the order of their old centres.
set chains [trace_chains]
set domains [dict create]
foreach chain $chains {
    lassign $chain index root members
    set x 0.0
    foreach member $members {
        set x [expr {$x + [lindex [location $member] 0]}]
    }
    dict lappend domains $root [list [expr {$x / max(1, [llength $members])}] $chain]
}

set new_members [dict create]
dict for {root entries} $domains {
    set entries [lsort -real -index 0 $entries]
    set flops {}
    foreach entry $entries {
        lappend flops {*}[lindex $entry 1 2]
    }
    set order [order_domain $flops [llength $entries]]
    set first 0
    foreach entry $entries {
        lassign [lindex $entry 1] index - members
        set last [expr {$first + [llength $members] - 1}]
        dict set new_members $index [lrange $order $first $last]
        set first [expr {$last + 1}]
    }
}

# ----------------------------------------------------------------- restitch
# Every SI pin and chain end is taken off its net first. Buffers left with
# no load on the old hops are then removed.
set touched {}
foreach chain $chains {
    lassign $chain index root members head tail
    foreach member $members {
        set iterm [$member findITerm SI]
        lappend touched [$iterm getNet]
        $iterm disconnect
    }
    lappend touched [$tail getNet]
    $tail disconnect
}

foreach chain $chains {
    lassign $chain index root members head tail
    set net $head
    foreach member [dict get $new_members $index] {
        [$member findITerm SI] connect $net
        set output [$member findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$member getName].scan_q"]
            $output connect $net
        }
    }
    $tail connect $net

    # A buffer that serves the chain end alone follows the new last flop. The
    # port buffer stays by its pin.
    if {[string match *dbITerm $tail]} {
        set cell [$tail getInst]
        if {[llength [[output_net $cell] getBTerms]] == 0} {
            lassign [location [lindex [dict get $new_members $index] end]] x y
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
        }
    }
}

set removed 0
set gone [dict create]
while {[llength $touched] > 0} {
    set net [lindex $touched end]
    set touched [lrange $touched 0 end-1]
    if {$net eq "NULL" || [dict exists $gone $net]} {
        continue
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
    }
    if {$loads > 0} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        if {[llength [$net getITerms]] == 0} {
            dict set gone $net 1
            odb::dbNet_destroy $net
        }
        continue
    }
    set pins [single_pins [$driver getMaster]]
    if {[is_scan_flop $driver] || $pins eq ""} {
        continue
    }
    lappend touched [[$driver findITerm [lindex $pins 0]] getNet]
    dict set gone $net 1
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
}

# ----------------------------------------------------------------- check
# The chains are traced again from their ports.
set hops 0
set same_leaf 0
foreach chain [trace_chains] {
    lassign $chain index root members
    set old [lindex $chains $index 2]
    if {[llength $members] != [llength $old] || $root ne [lindex $chains $index 1]} {
        error "scan_order: chain $index has [llength $members] flops on $root after the reorder"
    }
    set leaves [dict create]
    set previous ""
    set chain_same 0
    foreach member $members {
        set leaf [[$member findITerm CLK] getNet]
        dict set leaves [$leaf getName] 1
        if {$previous ne ""} {
            incr hops
            if {$leaf eq $previous} {
                incr chain_same
            }
        }
        set previous $leaf
    }
    incr same_leaf $chain_same
    puts [format "scan_order: chain %2d  %-9s %5d flops  %4d leaf nets  %5d hops on one leaf" \
        $index $root [llength $members] [dict size $leaves] $chain_same]
}
puts [format "scan_order: %d of %d hops on one leaf net, %d buffers of old hops removed" $same_leaf $hops $removed]

# =============================================================================
# eco_common.tcl -- netlist edits, scan splice and reroute for ECOs
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Nets and cells whose connections an ECO changes, for the reroute.
set eco_touched_nets [dict create]
set eco_log {}

# ----------------------------------------------------------------- lookup
# The database keeps Verilog's escaped names with their brackets escaped.
proc eco_find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {\[ \\\[ \] \\\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc eco_find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {\[ \\\[ \] \\\]} $name]]
    }
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc eco_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    return $iterm
}

proc eco_touch {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set ::eco_touched_nets [$net getName] $net
    }
}

# Moves a pin to a net and marks both nets for rerouting.
proc eco_connect {iterm net} {
    set old [$iterm getNet]
    [$iterm getInst] setDoNotTouch 0
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        eco_touch $old
        $iterm disconnect
    }
    $iterm connect $net
    eco_touch $net
    lappend ::eco_log [format "connect  %-56s %-4s %s -> %s" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

proc eco_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# ----------------------------------------------------------------- clock source
# The first cell behind a leaf clock net that is not a buffer or inverter (a
# clock gate), or else the clock port.
proc eco_clock_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return [$driver getName]
        }
        set net [$input getNet]
    }
    return ""
}

# ----------------------------------------------------------------- clock, scan enable and chain
# A new or reused flop takes the leaf clock net of the nearest chain flop
# behind the same clock source as the reference register, and joins the chain
# just ahead of that flop: the old hop into it now enters the new flop, and the
# new flop's output feeds it. Both flops then share a leaf, so the new hop has
# no skew to cover in shift.
proc eco_join_clock_and_chain {flop reference} {
    set source [eco_clock_source [[eco_iterm $reference CLK] getNet]]
    lassign [eco_centre $flop] fx fy
    set best ""
    set best_distance 1e9
    foreach inst [$::block getInsts] {
        if {$inst eq $flop || ![regexp $::SCAN_CELL_PATTERN [[$inst getMaster] getName]] ||
            [string match spare_* [$inst getName]]} {
            continue
        }
        lassign [eco_centre $inst] x y
        set distance [expr {hypot($x - $fx, $y - $fy)}]
        if {$distance < $best_distance && [eco_clock_source [[$inst findITerm CLK] getNet]] eq $source} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no chain flop behind $source"
    }
    eco_connect [eco_iterm $flop CLK] [[eco_iterm $best CLK] getNet]
    eco_connect [eco_iterm $flop SE]  [[eco_iterm $best SE] getNet]
    eco_connect [eco_iterm $flop SI]  [[eco_iterm $best SI] getNet]
    eco_connect [eco_iterm $best SI]  [[eco_iterm $flop QN] getNet]
    puts [format "eco: %s clocked from %s and placed in the chain ahead of %s, %.1f um away" \
        [$flop getName] [[[eco_iterm $best CLK] getNet] getName] [$best getName] $best_distance]
    return $best
}

# ----------------------------------------------------------------- reach of a spare
# The farthest pin or port that a used spare joins goes to the log: the
# driver of each input net and every load of its output net. The other loads
# of a net that it taps lie on no path through it. A spare beyond the limit
# returns a message that names it, the pin and the distance.
proc eco_spare_reach {name inst limit} {
    lassign [eco_centre $inst] x y
    set farthest 0.0
    set across ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match spare_g*_lo [$net getName]]} {
            continue
        }
        set input [$iterm isInputSignal]
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst || [$other isOutputSignal] != $input} {
                continue
            }
            lassign [eco_centre [$other getInst]] ox oy
            if {hypot($ox - $x, $oy - $y) > $farthest} {
                set farthest [expr {hypot($ox - $x, $oy - $y)}]
                set across [[$other getInst] getName]/[[$other getMTerm] getName]
            }
        }
        foreach bterm [$net getBTerms] {
            if {([$bterm getIoType] eq "INPUT") != $input} {
                continue
            }
            set box [$bterm getBBox]
            set ox [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
            set oy [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
            if {hypot($ox - $x, $oy - $y) > $farthest} {
                set farthest [expr {hypot($ox - $x, $oy - $y)}]
                set across "port [$bterm getName]"
            }
        }
    }
    lappend ::eco_log [format "reach    %-12s %-22s %6.1f um to %s" $name [$inst getName] $farthest $across]
    if {$farthest > $limit} {
        return [format "spare %s (gate %s) joins %s %.1f um away, beyond SPARE_JOIN_MAX of %.1f um" \
            [$inst getName] $name $across $farthest $limit]
    }
    return ""
}

# ----------------------------------------------------------------- reroute
# Every net whose pins changed loses its wires, global routing is redone for
# them, and the detailed router repairs the rest.
proc eco_reroute {drc_report {top_layer ""}} {
    if {$top_layer eq ""} {
        set top_layer $::MAX_ROUTING_LAYER
    }
    dict for {name net} $::eco_touched_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report \
        -bottom_routing_layer $::MIN_ROUTING_LAYER -top_routing_layer $top_layer -verbose 1

    set unrouted {}
    dict for {name net} $::eco_touched_nets {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
            lappend unrouted $name
        }
    }
    puts "eco: [dict size $::eco_touched_nets] nets rerouted, [llength $unrouted] left unrouted"
    if {[llength $unrouted]} {
        error "eco: unrouted nets $unrouted"
    }
}

proc eco_write_log {file} {
    set channel [open $file w]
    foreach line $::eco_log {
        puts $channel $line
    }
    close $channel
}

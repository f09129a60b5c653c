# =============================================================================
# bus_plan.tcl -- long bus figures from the routed database
# =============================================================================

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/settings.tcl

set results $::env(RESULTS_DIR)

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "bus_plan: FAIL $message"
    exit 1
}

set odb_file   [env_or LAYOUT_ODB $results/5_final.odb]
set spef_file  [env_or LAYOUT_SPEF $results/5_final.spef]
set parasitics [env_or LAYOUT_PARASITICS spef]
set sdc_file   [env_or TIMING_SDC [file normalize $script_dir/../constraints/tx_sched_func.sdc]]
set doc_file   [env_or BUS_PLAN_DOC [file normalize $script_dir/../doc/bus_plan.rst]]

# ----------------------------------------------------------------- inputs
if {![file readable $odb_file]} {
    fail "no database at $odb_file"
}
if {![file readable $sdc_file]} {
    fail "no constraints at $sdc_file"
}
if {$parasitics ni {spef global_route}} {
    fail "LAYOUT_PARASITICS is '$parasitics', not spef or global_route"
}
if {$parasitics eq "spef" && ![file readable $spef_file]} {
    fail "no parasitics at $spef_file (LAYOUT_PARASITICS=global_route estimates them instead)"
}

# The libraries load LIB_CORNER alone unless lib_corners names several.
unset -nocomplain lib_corners
source $script_dir/../flow/libs.tcl
set_thread_count [env_or NUM_CORES 4]
read_db $odb_file

if {$parasitics eq "spef"} {
    read_spef $spef_file
    set parasitics_note "the extracted parasitics of [file tail $spef_file]"
} else {
    source $platform/setRC.tcl
    set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
        -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set parasitics_note "parasitics estimated from global routes, since no extraction was read"
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------- buses
# Each bus is a chain of register groups from the RTL, first driver to last
# load, with the stations between them. A group is a port pattern (port:) or
# a pattern of instance names, and may give the register count that its
# pipe_station must have. Widths are the RTL's, data and valid.
set north_banks {^bank_row\[[0-7]\]\.u_bank\.}
set south_banks {^bank_row\[([89]|1[0-5])\]\.u_bank\.}
set buses {}

foreach row {north south} {
    set banks [set ${row}_banks]
    foreach lane {0 1} {
        lappend buses [list "Grant lane $lane, $row row" $row 48 [list \
            [list "west pins" port:grant${lane}_*] \
            [list "grant skid (S1)" {^u_grant_intake\.}] \
            [list "$row grant station $lane (S2)" "^u_grant_station_${row}_${lane}\\." 48] \
            [list "$row bank queues (S3)" $banks]]]
    }
    lappend buses [list "Setup, $row row" $row 77 [list \
        [list "north pins" port:setup_*] \
        [list "setup skid" {^u_setup_cmpl\.skid}] \
        [list "setup bus register" {^u_setup_cmpl\.bus_}] \
        [list "$row setup station" "^u_setup_station_${row}\\." 77] \
        [list "$row bank queues" $banks]]]
    foreach slot {0 1 2} {
        if {$slot < 2} {
            set source [list "list write-back register" {^u_rank_list\.wb(_valid)?\[}]
            set width 39
        } else {
            set source [list "completion write-back register" {^u_transmit\.cwb}]
            set width 13
        }
        lappend buses [list "Write-back slot $slot, $row row" $row $width [list \
            $source \
            [list "$row write-back station $slot" "^wb_slot\\\[$slot\\\]\\.u_wb_station_${row}\\." $width] \
            [list "$row bank queues" $banks]]]
    }
}

for {set bank 0} {$bank < 2 * $MACRO_BANKS_PER_ROW} {incr bank} {
    set row [expr {$bank < $MACRO_BANKS_PER_ROW ? "north" : "south"}]
    lappend buses [list "Candidate, bank $bank" $row 112 [list \
        [list "bank $bank candidate queue (S5)" "^bank_row\\\[$bank\\\]\\.u_bank\\.cand_"] \
        [list "$row row merge (S6)" "^u_row_merge_${row}\\."] \
        [list "list insert register (S7)" {^u_rank_list\.insert_}]]]
}

lappend buses [list "Descriptor lane" band 97 [list \
    [list "list entries (S8)" {^u_rank_list\.}] \
    [list "transmit register (S9)" {^u_transmit\.u_transmit\.} 102] \
    [list "output station (S10)" {^u_transmit\.u_station\.} 97] \
    [list "output queue head (S11)" {^u_transmit\.desc_(data|valid)}] \
    [list "east pins" port:desc_*]]]

for {set bank 0} {$bank < 2 * $MACRO_BANKS_PER_ROW} {incr bank} {
    set row [expr {$bank < $MACRO_BANKS_PER_ROW ? "north" : "south"}]
    lappend buses [list "Completion, bank $bank" $row 32 [list \
        [list "bank $bank completion register" "^bank_row\\\[$bank\\\]\\.u_bank\\.cmpl"] \
        [list "completion queue" {^u_setup_cmpl\.(store|head)}] \
        [list "north pins" port:cmpl_*]]]
}

lappend buses [list "Sent completion" band 29 [list \
    [list "completion write-back register" {^u_transmit\.(cwb|cmpl_handle)}] \
    [list "completion queue" {^u_setup_cmpl\.(store|head)}] \
    [list "north pins" port:cmpl_*]]]

lappend buses [list "Register requests" north 65 [list \
    [list "north pins" port:s_axi_*] \
    [list "register slave" {^u_axi_regs\.}]]]
lappend buses [list "Register responses" north 41 [list \
    [list "register slave" {^u_axi_regs\.}] \
    [list "north pins" port:s_axi_*]]]

# ----------------------------------------------------------------- netlist graph
# Clock and scan pins end no data path, and a register ends every path.
set path_end_pins {CLK clk SI SE}

proc is_register {master} {
    set name [$master getName]
    if {![info exists ::register_cache($name)]} {
        set ::register_cache($name) [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} $name]}]
    }
    return $::register_cache($name)
}

proc node_center {node} {
    if {[info exists ::center_cache($node)]} {
        return $::center_cache($node)
    }
    if {[string match port:* $node]} {
        set bterm [$::block findBTerm [string range $node 5 end]]
        set box [$bterm getBBox]
    } else {
        set box [[$::block findInst $node] getBBox]
    }
    set ::center_cache($node) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
    return $::center_cache($node)
}

# Loads of a node as {node pin net}. Ports are nodes named port:NAME.
proc node_loads {node} {
    if {[info exists ::load_cache($node)]} {
        return $::load_cache($node)
    }
    if {[string match port:* $node]} {
        set bterm [$::block findBTerm [string range $node 5 end]]
        set nets {}
        if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
            set nets [list [$bterm getNet]]
        }
    } else {
        set nets {}
        foreach iterm [[$::block findInst $node] getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    set loads {}
    foreach net $nets {
        if {[$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set net_name [$net getName]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $net_name]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads [list port:[$bterm getName] "" $net_name]
            }
        }
    }
    set ::load_cache($node) $loads
    return $loads
}

proc node_is_register {node} {
    if {[string match port:* $node]} {
        return 1
    }
    return [is_register [[$::block findInst $node] getMaster]]
}

# Drivers of a node's data inputs.
proc node_drivers {node} {
    if {[info exists ::driver_cache($node)]} {
        return $::driver_cache($node)
    }
    set drivers {}
    if {[string match port:* $node]} {
        set nets [list [[$::block findBTerm [string range $node 5 end]] getNet]]
    } else {
        set inst [$::block findInst $node]
        set register [is_register [$inst getMaster]]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            if {$register && [[$iterm getMTerm] getName] in $::path_end_pins} {
                continue
            }
            lappend nets [$iterm getNet]
        }
    }
    foreach net $nets {
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [[$iterm getInst] getName]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                lappend drivers port:[$bterm getName]
            }
        }
    }
    set ::driver_cache($node) $drivers
    return $drivers
}

# Nodes of one register group, in the netlist's order. The database escapes
# the brackets of hierarchical names, which the patterns and the timer do not.
proc group_nodes {pattern} {
    if {[info exists ::group_cache($pattern)]} {
        return $::group_cache($pattern)
    }
    set nodes {}
    if {[string match port:* $pattern]} {
        set glob [string range $pattern 5 end]
        foreach bterm [$::block getBTerms] {
            if {[string match $glob [$bterm getName]]} {
                lappend nodes port:[$bterm getName]
            }
        }
    } else {
        foreach name $::register_names {
            if {[regexp $pattern [string map {\\ {}} $name]]} {
                lappend nodes $name
            }
        }
    }
    set ::group_cache($pattern) $nodes
    return $nodes
}

set register_names {}
foreach inst [$block getInsts] {
    if {[is_register [$inst getMaster]]} {
        lappend register_names [$inst getName]
    }
}

# ----------------------------------------------------------------- trace one segment
# The segment holds the cells on a path from a source register to a load
# register, found forward from the sources and back from the loads reached.
proc trace_segment {sources loads} {
    set is_source [dict create]
    foreach node $sources {
        dict set is_source $node 1
    }
    set is_load [dict create]
    foreach node $loads {
        dict set is_load $node 1
    }

    set forward [dict create]
    set reached [dict create]
    set queue $sources
    while {$queue ne {}} {
        set next {}
        foreach node $queue {
            foreach load [node_loads $node] {
                lassign $load name pin
                if {[node_is_register $name]} {
                    if {[dict exists $is_load $name] && $pin ni $::path_end_pins} {
                        dict set reached $name 1
                    }
                } elseif {![dict exists $forward $name]} {
                    dict set forward $name 1
                    lappend next $name
                }
            }
        }
        set queue $next
    }

    set cells [dict create]
    set drivers [dict create]
    set queue [dict keys $reached]
    while {$queue ne {}} {
        set next {}
        foreach node $queue {
            foreach driver [node_drivers $node] {
                if {[dict exists $is_source $driver]} {
                    dict set drivers $driver 1
                } elseif {[dict exists $forward $driver] && ![dict exists $cells $driver]} {
                    dict set cells $driver 1
                    lappend next $driver
                }
            }
        }
        set queue $next
    }
    return [list [dict keys $drivers] [dict keys $cells] [dict keys $reached]]
}

# Longest driver to load distance, each driver walked through the segment's
# cells alone.
proc segment_length {drivers cells reached} {
    set in_cells [dict create]
    foreach cell $cells {
        dict set in_cells $cell 1
    }
    set is_reached [dict create]
    foreach node $reached {
        dict set is_reached $node 1
    }
    set longest 0.0
    foreach driver $drivers {
        lassign [node_center $driver] x0 y0
        set seen [dict create]
        set queue [list $driver]
        while {$queue ne {}} {
            set next {}
            foreach node $queue {
                foreach load [node_loads $node] {
                    set name [lindex $load 0]
                    if {[dict exists $seen $name]} {
                        continue
                    }
                    dict set seen $name 1
                    if {[dict exists $is_reached $name]} {
                        lassign [node_center $name] x y
                        set longest [expr {max($longest, abs($x - $x0) + abs($y - $y0))}]
                    } elseif {[dict exists $in_cells $name]} {
                        lappend next $name
                    }
                }
            }
            set queue $next
        }
    }
    return $longest
}

proc segment_nets {drivers cells reached} {
    set members [dict create]
    foreach node [concat $cells $reached] {
        dict set members $node 1
    }
    set nets [dict create]
    foreach node [concat $drivers $cells] {
        foreach load [node_loads $node] {
            lassign $load name pin net
            if {[dict exists $members $name]} {
                dict set nets $net 1
            }
        }
    }
    return [dict keys $nets]
}

# ----------------------------------------------------------------- routed wires
# Wire length by layer for every net, and the horizontal M6 pieces with
# their net, kept for the cuts over the SRAM rows.
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers [$layer getName]
    }
}
set m6 [$tech findLayer M6]
set m6_pieces {}
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set net_name [$net getName]
    set lengths [dict create]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set layer [$shape getTechLayer]
        set dx [expr {[$shape xMax] - [$shape xMin]}]
        set dy [expr {[$shape yMax] - [$shape yMin]}]
        dict incr lengths [$layer getName] [expr {max($dx, $dy)}]
        if {$layer eq $m6 && $dx > $dy} {
            lappend m6_pieces [list [$shape xMin] [$shape xMax] [expr {([$shape yMin] + [$shape yMax]) / 2}] $net_name]
        }
    }
    set net_lengths($net_name) $lengths
}
if {[llength $m6_pieces] == 0} {
    fail "$odb_file holds no routed M6 wire"
}

# ----------------------------------------------------------------- SRAM rows and streets
# The street is the band strip along a row's inner edge that holds its
# stations and repeaters.
set street_height 10.0
set north_low Inf
set north_high -Inf
set south_low Inf
set south_high -Inf
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $MACRO_MASTER} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] > $middle} {
        set north_low  [expr {min($north_low, [$box yMin])}]
        set north_high [expr {max($north_high, [$box yMax])}]
    } else {
        set south_low  [expr {min($south_low, [$box yMin])}]
        set south_high [expr {max($south_high, [$box yMax])}]
    }
}
if {$north_low == Inf || $south_low == Inf} {
    fail "no SRAM rows of $MACRO_MASTER in $odb_file"
}
set street [expr {round($street_height * $dbu)}]
set areas [list \
    "north row"    $north_low                      $north_high \
    "north street" [expr {$north_low - $street}]   $north_low \
    "south street" $south_high                     [expr {$south_high + $street}] \
    "south row"    $south_low                      $south_high]

# Tracks, and those left free by the M6 straps with their spacing.
set m6_grid [lsort -integer -unique [[$block findTrackGrid $m6] getGridY]]
set strap_keepout [expr {[$m6 getSpacing] + [$m6 getWidth] / 2}]
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m6} {
                lappend straps [list [expr {[$box yMin] - $strap_keepout}] [expr {[$box yMax] + $strap_keepout}]]
            }
        }
    }
}

# ----------------------------------------------------------------- busiest cuts
# Pieces are counted where they cross a vertical cut, at every track step
# of M6 along the row.
set core [$block getCoreArea]
set step [$m6 getPitch]
foreach {area low high} $areas {
    set tracks 0
    set free 0
    foreach y $m6_grid {
        if {$y < $low || $y > $high} {
            continue
        }
        incr tracks
        set blocked 0
        foreach strap $straps {
            if {$y >= [lindex $strap 0] && $y <= [lindex $strap 1]} {
                set blocked 1
                break
            }
        }
        if {!$blocked} {
            incr free
        }
    }
    set bins [expr {([$core xMax] - [$core xMin]) / $step + 1}]
    set crossings [lrepeat [expr {$bins + 1}] 0]
    set pieces {}
    foreach piece $m6_pieces {
        lassign $piece x1 x2 y net_name
        if {$y < $low || $y > $high} {
            continue
        }
        lappend pieces $piece
        set first [expr {max(0, ($x1 - [$core xMin] + $step - 1) / $step)}]
        set last  [expr {min($bins - 1, ($x2 - [$core xMin]) / $step)}]
        if {$first > $last} {
            continue
        }
        lset crossings $first [expr {[lindex $crossings $first] + 1}]
        lset crossings [expr {$last + 1}] [expr {[lindex $crossings [expr {$last + 1}]] - 1}]
    }
    set count 0
    set busiest 0
    set busiest_bin 0
    for {set bin 0} {$bin < $bins} {incr bin} {
        incr count [lindex $crossings $bin]
        if {$count > $busiest} {
            set busiest $count
            set busiest_bin $bin
        }
    }
    set cut [expr {[$core xMin] + $busiest_bin * $step}]
    dict set cuts $area [dict create tracks $tracks free $free cut $cut wires $busiest pieces $pieces]
}

proc wires_at_cut {area nets} {
    set cut [dict get $::cuts $area cut]
    set count 0
    foreach piece [dict get $::cuts $area pieces] {
        lassign $piece x1 x2 y net_name
        if {$x1 <= $cut && $x2 >= $cut && [dict exists $nets $net_name]} {
            incr count
        }
    }
    return $count
}

# ----------------------------------------------------------------- timing
proc timing_objects {nodes} {
    set ports {}
    set cells {}
    foreach node $nodes {
        if {[string match port:* $node]} {
            lappend ports [string range $node 5 end]
        } else {
            lappend cells [string map {\\ {}} $node]
        }
    }
    set objects {}
    if {$ports ne {}} {
        lappend objects {*}[get_ports $ports]
    }
    if {$cells ne {}} {
        lappend objects {*}[get_cells $cells]
    }
    return $objects
}

proc worst_slack {from to delay_type} {
    set paths [find_timing_paths -from $from -to $to -path_delay $delay_type]
    if {$paths eq {}} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

# ----------------------------------------------------------------- measure
proc place_name {y} {
    set y [expr {round($y * $::dbu)}]
    foreach {area low high} $::areas {
        if {$y >= $low && $y <= $high} {
            return $area
        }
    }
    return band
}

set bus_rows {}
set segment_rows {}
set stations [dict create]
set short_buses {}
set plan_nets [dict create]
foreach bus $buses {
    lassign $bus name row width points
    set length 0.0
    set worst_setup Inf
    set bus_nets [dict create]
    set segments {}
    for {set index 0} {$index < [llength $points]} {incr index} {
        lassign [lindex $points $index] label pattern expected
        set nodes [group_nodes $pattern]
        if {$nodes eq {}} {
            fail "$name: nothing matches $pattern ($label)"
        }
        if {$expected ne "" && [llength $nodes] != $expected} {
            fail "$name: $label holds [llength $nodes] registers, $expected expected"
        }
        if {$index > 0 && $index < [llength $points] - 1} {
            set xs {}
            set ys {}
            foreach node $nodes {
                lassign [node_center $node] node_x node_y
                lappend xs $node_x
                lappend ys $node_y
            }
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $nodes]}]
            set y [expr {[tcl::mathop::+ {*}$ys] / [llength $nodes]}]
            set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
            set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            dict set stations $label [list $x $y [place_name $y] [llength $nodes] $spread_x $spread_y]
        }
        if {$index == 0} {
            continue
        }

        set from_label [lindex $points $index-1 0]
        set sources [group_nodes [lindex $points $index-1 1]]
        lassign [trace_segment $sources $nodes] drivers cells reached
        if {$drivers eq {} || $reached eq {}} {
            fail "$name: no path from $from_label to $label"
        }
        set segment_length [segment_length $drivers $cells $reached]
        set length [expr {$length + $segment_length}]
        set buffers 0
        set inverters 0
        foreach cell $cells {
            set master_name [[[$block findInst $cell] getMaster] getName]
            if {[string match BUF* $master_name]} {
                incr buffers
            } elseif {[string match INV* $master_name]} {
                incr inverters
            }
        }
        set from [timing_objects $drivers]
        set to   [timing_objects $reached]
        set setup [worst_slack $from $to max]
        set hold  [worst_slack $from $to min]
        if {$setup eq "" || $hold eq ""} {
            fail "$name: the timer finds no path from $from_label to $label"
        }
        set port_segment [expr {[string match port:* [lindex $points $index-1 1]] || [string match port:* $pattern]}]
        if {!$port_segment} {
            set worst_setup [expr {min($worst_setup, $setup)}]
        }
        foreach net [segment_nets $drivers $cells $reached] {
            dict set bus_nets $net 1
        }
        set segment_label "$from_label to $label"
        if {$port_segment} {
            append segment_label " (1)"
        }
        lappend segments [list $name $segment_label $segment_length $buffers $inverters $setup $hold]
        puts [format "bus_plan: %-28s %-58s %7.1f um %5d buf %5d inv %8.1f %8.1f ps" \
            $name "$from_label to $label" $segment_length $buffers $inverters $setup $hold]
    }

    if {$length <= 200.0} {
        lappend short_buses [format "%s (%.0f um)" $name $length]
        continue
    }
    lappend segment_rows {*}$segments
    set plan_nets [dict merge $plan_nets $bus_nets]

    set layer_lengths [dict create]
    dict for {net -} $bus_nets {
        if {[info exists net_lengths($net)]} {
            dict for {layer value} $net_lengths($net) {
                dict incr layer_lengths $layer $value
            }
        }
    }
    set total [tcl::mathop::+ 0 {*}[dict values $layer_lengths]]
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $layer_lengths]
    set layer_pair [join [lsort [list [lindex $ranked 0] [lindex $ranked 2]]] /]
    set high_length 0
    foreach layer {M6 M7} {
        if {[dict exists $layer_lengths $layer]} {
            incr high_length [dict get $layer_lengths $layer]
        }
    }
    set m6_share [expr {$total > 0 ? 100.0 * $high_length / $total : 0}]
    set m6_wires 0
    set m6_tracks 0
    foreach area [dict keys $cuts] {
        if {$row eq "band" || [string match "$row *" $area]} {
            incr m6_wires [wires_at_cut $area $bus_nets]
            incr m6_tracks [dict get $cuts $area tracks]
        }
    }
    set m6_track_share [expr {100.0 * $m6_wires / $m6_tracks}]
    set stations_named [expr {[llength $points] - 2}]
    lappend bus_rows [list $name $width $length $stations_named $layer_pair $m6_share $m6_wires $m6_track_share $worst_setup]
}

# ----------------------------------------------------------------- document
proc rst_table {header rows} {
    set widths {}
    foreach cell $header {
        lappend widths [string length $cell]
    }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    foreach row [concat [list $header] [list rule] $rows] {
        if {$row eq "rule"} {
            lappend lines $rule
            continue
        }
        set cells {}
        set index 0
        foreach cell $row {
            lappend cells [format "%-*s" [lindex $widths $index] $cell]
            incr index
        }
        lappend lines [string trimright [join $cells "  "]]
    }
    lappend lines $rule
    return [join $lines \n]
}

proc heading {text mark} {
    return "$text\n[string repeat $mark [string length $text]]"
}

proc paragraph {words} {
    set lines {}
    set line ""
    foreach word $words {
        if {$line ne "" && [string length "$line $word"] > 84} {
            lappend lines $line
            set line $word
        } elseif {$line eq ""} {
            set line $word
        } else {
            append line " $word"
        }
    }
    lappend lines $line
    return "[join $lines \n]\n"
}

# Horizontal pieces of the given nets on any layer that cross x between
# y_low and y_high.
proc crossings {nets x y_low y_high} {
    set shape [odb::new_dbShape]
    set shapes [odb::new_dbWireShapeItr]
    set count 0
    dict for {net_name -} $nets {
        set wire [[$::block findNet $net_name] getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                continue
            }
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            if {[$shape xMax] - [$shape xMin] > [$shape yMax] - [$shape yMin]
                && [$shape xMin] <= $x && [$shape xMax] >= $x && $y >= $y_low && $y <= $y_high} {
                incr count
            }
        }
    }
    return $count
}

# The plan names the layout by the checksum of its final DEF, which sign-off
# reads, and by the commit of the files that built it.
set def_file [file join [file dirname $odb_file] final.def]
if {![file exists $def_file]} {
    error "bus_plan: no final DEF beside $odb_file"
}
set def_sum [lindex [exec sha256sum $def_file] 0]
set commit [exec git rev-parse --short=7 HEAD]
set text {}
lappend text [string repeat = 8] "Bus plan" [string repeat = 8] ""
lappend text [paragraph "The tables in this document were generated by scripts/bus_plan.tcl from the
    routed database $odb_file in a checkout of commit $commit, whose final DEF has the SHA-256 checksum
    $def_sum. The parasitics are $parasitics_note at the slow corner ($LIB_CORNER libraries), with the
    functional constraints. A new run of the script replaces them."]

lappend text [heading "1 Buses" =] ""
lappend text [paragraph "The buses of tx_sched carry grants from the west pins to the bank rows, setups
    from the north pins to the banks, write-backs from the list and from transmit to the banks,
    candidates from the banks through the row merges to the list, descriptors to the east pins and
    completions from the banks to the north pins. Every bus longer than 200 um is listed in the table
    below. Bits are the RTL's, data and valid. The length is summed over the segments of section 3,
    from the first driver to the last load. Stations are the register stages between those ends. The
    layers are the two that carry most of the bus's routed wire, followed by the share of its wire on
    M6 and M7. The M6 wires are counted at the busiest cuts of its row's areas in section 4, and given
    as a share of the M6 tracks there. The slack is the worst setup slack of the bus's register to
    register segments."]
set rows {}
foreach bus_row $bus_rows {
    lassign $bus_row name width length stations_named layer_pair m6_share m6_wires m6_track_share worst_setup
    lappend rows [list $name $width [format %.0f $length] $stations_named $layer_pair \
        [format %.0f%% $m6_share] $m6_wires [format %.1f%% $m6_track_share] [format %.1f $worst_setup]]
}
lappend text [rst_table {Bus Bits "Length (um)" Stations Layers "On M6, M7" "M6 wires" "M6 tracks" "Slack (ps)"} $rows] ""
if {$short_buses ne {}} {
    lappend text [paragraph "The buses below measured 200 um or less and are not listed: [join $short_buses {, }]."]
}
set high_buses 0
foreach bus_row $bus_rows {
    if {[lindex $bus_row 5] > 25.0} {
        incr high_buses
    }
}
lappend text [paragraph "The plan puts long horizontal segments on M6 with M7 drops and short ones on
    M4 and M5. Of the [llength $bus_rows] listed buses, $high_buses carry more than a quarter of their
    routed wire on M6 and M7. The candidate buses of one row share the row merge and its segment to the
    list, which is counted with each of them."]

lappend text [heading "2 Stations" =] ""
lappend text [paragraph "The register stages between the ends of the buses are placed as given below,
    at the mean position of their registers, measured from the die's lower left corner, with the
    width and height of the box that holds the registers. The place names the SRAM row, the bus
    street (the 10 um strip along a row's inner edge) or the band between them, at the mean
    position."]
set rows {}
dict for {label station} $stations {
    lassign $station x y place count spread_x spread_y
    lappend rows [list $label $count [format %.1f $x] [format %.1f $y] \
        [format %.1f $spread_x] [format %.1f $spread_y] $place]
}
lappend text [rst_table {Station Registers "x (um)" "y (um)" "Width (um)" "Height (um)" Place} $rows] ""

lappend text [heading "3 Segments" =] ""
lappend text [paragraph "A segment runs from one register stage to the next. Its length is the longest
    distance from a driving register to a register that it loads, measured between the placed cells.
    Its repeaters are the buffers and inverters on those paths, and the inverters include the one that
    each bit needs behind the inverting output of the scan flops. The slack is the worst setup and hold
    slack of the paths, with propagated clocks. The segments of the listed buses are given below."]
set rows {}
foreach segment $segment_rows {
    lassign $segment name label length buffers inverters setup hold
    lappend rows [list $name $label [format %.0f $length] $buffers $inverters [format %.1f $setup] [format %.1f $hold]]
}
lappend text [rst_table {Bus Segment "Length (um)" Buffers Inverters "Setup (ps)" "Hold (ps)"} $rows] ""
lappend text [paragraph "(1) A segment to or from the pins is timed against the port budget of the
    specification and does not count toward the bus's stage slack."]

lappend text [heading "4 M6 over the SRAM rows" =] ""
lappend text [paragraph "The M6 wires of every signal net were counted where they cross a vertical cut,
    at each M6 track step along the core, and the busiest cut of each area is given below with the
    wires of the listed buses among them. A track is free when no M6 strap, widened by the M6
    spacing and half a wire, covers it."]
set rows {}
set over_budget {}
dict for {area figures} $cuts {
    set budget [expr {int(0.75 * [dict get $figures free])}]
    set plan_wires [wires_at_cut $area $plan_nets]
    lappend rows [list $area [dict get $figures tracks] [dict get $figures free] $budget \
        [format %.1f [expr {double([dict get $figures cut]) / $dbu}]] [dict get $figures wires] $plan_wires]
    if {[string match "* row" $area] && [dict get $figures wires] > $budget} {
        lappend over_budget "$area: [dict get $figures wires] M6 wires against $budget"
    }
}
lappend text [rst_table {Area Tracks Free "At 75%" "Cut x (um)" "M6 wires" "Of listed buses"} $rows] ""

set north [dict get $cuts "north row"]
set south [dict get $cuts "south row"]
set north_street [dict get $cuts "north street"]
set north_cut [dict get $north cut]
set north_half [crossings $plan_nets $north_cut $middle [$die yMax]]
lappend text [paragraph "The Floorplan document (section 7) allows at most 452 M6 wires over each
    SRAM row, 75% of its 603 free tracks, and about 550 on M6 over a row and its street together,
    for about 630 planned wires at the busiest cut (item C5 of the Design review). The busiest cut
    over the north row holds [dict get $north wires] M6 wires and the one over the south row
    [dict get $south wires], against 75% of [dict get $north free] and [dict get $south free] free
    tracks by the count above. The north row and its street hold at most
    [expr {[dict get $north wires] + [dict get $north_street wires]}] M6 wires at their busiest cuts,
    against about 550. At the north row's busiest cut (x = [format %.1f [expr {double($north_cut) / $dbu}]]
    um) the listed buses cross the north half of the die with $north_half wires on all layers,
    against the planned 630."]
if {$over_budget eq {}} {
    lappend text [paragraph "Both SRAM rows keep within the budget."]
} else {
    lappend text [paragraph "The budget is exceeded ([join $over_budget {, }])."]
}

set channel [open $doc_file w]
puts -nonewline $channel [join $text \n]
close $channel
puts "bus_plan: wrote $doc_file"

# ----------------------------------------------------------------- limit
if {$over_budget ne {}} {
    fail "M6 over an SRAM row exceeds 75% of its free tracks: [join $over_budget {, }]"
}
puts "bus_plan: PASS [llength $bus_rows] buses over 200 um, M6 over each row within 75% of its free tracks"

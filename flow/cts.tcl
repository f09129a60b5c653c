# =============================================================================
# cts.tcl -- clock trees, port budgets and timing repair
# =============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set lib_corners $REPAIR_CORNERS
source $flow_dir/libs.tcl
set_thread_count $::env(NUM_CORES)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/2_place.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# The platform's clock wire value (51 ohm/um) is about M5's threefold. The
# trunks are routed on M5 and up, so the tree is sized for M5.
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER

# Options and checks that only the layout tool has are added by its hooks.
set tool_options [dict create clock_tree_synthesis {}]
if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}

# ----------------------------------------------------------------- SRAM gates off the tree
# The tree builder would put the SRAM gates, which drive nothing but a
# macro clock pin, on a macro tree of their own, clocked well ahead of the
# bank registers, and hold repair then needs many buffers. The gates are
# taken off the tree before it is built and joined to it afterwards.
set block [ord::get_db_block]
set sram_gates {}
set gate_sinks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $MACRO_MASTER} {
        continue
    }
    set gate_net [[$inst findITerm $MACRO_CLOCK_PIN] getNet]
    if {$gate_net eq "NULL"} {
        continue
    }
    foreach iterm [$gate_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend sram_gates [$iterm getInst]
        }
    }
}
foreach gate $sram_gates {
    set iterm [$gate findITerm $GATE_CLOCK_PIN]
    set net [$iterm getNet]
    foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {[regexp $SRAM_CLOCK_TAP_PATTERN [[$other_inst getMaster] getName]]
            && [lsearch -exact $sram_gates $other_inst] < 0} {
            lappend gate_sinks $other
        }
    }
    $iterm disconnect
    dict set gate_roots [$gate getName] $net
}
set gate_sinks [lsort -unique $gate_sinks]
puts "cts: [llength $sram_gates] SRAM gates taken off the tree"

# ----------------------------------------------------------------- clock trees
clock_tree_synthesis -root_buf $CTS_ROOT_BUFFER {*}[dict get $tool_options clock_tree_synthesis]

# The ranked list's entry gates were spread over 18 leaves in release 1.4.
# Three ways of keeping them on one branch (one buffer after the tree, a
# column in entry order, a buffer kept through the tree) each cost more hold
# cells than the tree builder's own choice, so their leaves are only counted.
set list_nets {}
foreach inst [$block getInsts] {
    if {[regexp $LIST_GATE_PATTERN [$inst getName]]} {
        lappend list_nets [[[$inst findITerm $GATE_CLOCK_PIN] getNet] getName]
    }
}
puts "cts: [llength $list_nets] list entry gates on [llength [lsort -unique $list_nets]] clock nets"

# ----------------------------------------------------------------- SRAM gates onto the tree
# An SRAM gate cannot drive the macro's 25 fF clock pin in time (300 ps of
# slew from an ICGx1, 70 to 100 ps from an ICGx5), so a buffer behind it
# stands at the macro's clock pin. The gate is first fed from the clock net
# of the clock gate nearest to it, and the feed is chosen again below, once
# the tree can be timed.
proc nearest_sinks {iterm sinks count} {
    lassign [$iterm getAvgXY] - x y
    set ranked {}
    foreach sink $sinks {
        lassign [$sink getAvgXY] - sink_x sink_y
        lappend ranked [list [expr {abs($sink_x - $x) + abs($sink_y - $y)}] $sink]
    }
    set nearest {}
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {
        lappend nearest [lindex $entry 1]
    }
    return $nearest
}

set sram_buffer_master [[ord::get_db] findMaster $SRAM_CLOCK_BUFFER]
set count 0
foreach gate $sram_gates {
    set gate_output [$gate findITerm $GATE_OUTPUT_PIN]
    set macro_pin ""
    foreach iterm [[$gate_output getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $MACRO_MASTER} {
            set macro_pin $iterm
        }
    }
    lassign [$macro_pin getAvgXY] - x y
    set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$count]
    set buffer_net [odb::dbNet_create $block sram_clock_net_$count]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect [$gate_output getNet]
    $macro_pin disconnect
    [$buffer findITerm Y] connect $buffer_net
    $macro_pin connect $buffer_net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED

    set iterm [$gate findITerm $GATE_CLOCK_PIN]
    set candidates [nearest_sinks $gate_output $gate_sinks 1]
    if {[llength $candidates] == 0} {
        $iterm connect [dict get $gate_roots [$gate getName]]
    } else {
        $iterm connect [[lindex $candidates 0] getNet]
    }
    incr count
}
puts "cts: $count SRAM gates joined to the tree, each with a clock buffer"

global_connect
detailed_placement

# ----------------------------------------------------------------- scan chains by leaf clock net
# The chains were stitched by location before the tree existed, so that
# neighbours in a chain mostly hung on different leaves. The derates on the
# clock paths they do not share took about 10 ps of their hold, and most hold
# cells sat on these hops. Each chain is now reordered so that flops on one
# leaf net follow each other.
source $flow_dir/scan_order.tcl

# ----------------------------------------------------------------- clock balance
# axi_clk has 185 registers against about 30,000 on core_clk, so its tree is
# shallower and reaches its leaves about 75 ps sooner. Buffers ahead of its
# root bring its mean register arrival to core_clk's at the slow corner.
proc mean_register_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_property $pin instance] ref_name] eq $::MACRO_MASTER} {
            continue
        }
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$count ? $total / $count : 0.0}]
}

proc delay_clock_root {port master_name name} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set loads [$net getITerms]
    lassign [[lindex $loads 0] getAvgXY] - x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set buffer_net [odb::dbNet_create $block ${name}_net]
    $buffer_net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffer_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

lassign $CLOCK_BALANCE_CLOCKS deep_clock shallow_clock
set gap [expr {[mean_register_arrival $deep_clock] - [mean_register_arrival $shallow_clock]}]
puts [format "cts: %s registers reached %.1f ps after %s registers" $deep_clock $gap $shallow_clock]
set added 0
while {$added < $CLOCK_BALANCE_LIMIT && $gap > 0} {
    delay_clock_root $shallow_clock $CLOCK_BALANCE_BUFFER clock_balance_${shallow_clock}_$added
    estimate_parasitics -placement
    set new_gap [expr {[mean_register_arrival $deep_clock] - [mean_register_arrival $shallow_clock]}]
    set step [expr {$gap - $new_gap}]
    set gap $new_gap
    incr added
    puts [format "cts: %d balance buffers, gap %.1f ps" $added $gap]
    if {$step <= 0 || $gap < $step / 2.0} {
        break
    }
}
detailed_placement

# ----------------------------------------------------------------- SRAM clock feeds by arrival
# The nearest gate's net can sit on a late branch: one SRAM was clocked 68 ps
# after the registers that capture its read data, which missed setup by 21 ps.
# Each SRAM gate is fed again from the branch above the clock gate of its own
# bank that the tree reaches first, and is placed beside that leaf's buffer,
# so that it loads the branch with a short stub only. The gate stands in for
# the leaf's buffer, and the SRAM stays ahead of its bank's gated registers
# as it was with a buffer alone on the leaf net.
proc pin_arrival {iterm} {
    set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        return Inf
    }
    return [get_property $pin arrival_max_rise]
}

set gate_pins [dict create]
foreach sink $gate_sinks {
    if {[regexp $MACRO_BANK_PATTERN [[$sink getInst] getName] - bank]} {
        dict set gate_pins $sink $bank
    }
}

set moved 0
foreach gate $sram_gates {
    set input [$gate findITerm $GATE_CLOCK_PIN]
    if {![regexp $MACRO_BANK_PATTERN [$gate getName] - sram_bank]} {
        continue
    }
    set best ""
    set best_arrival Inf
    dict for {sink bank} $gate_pins {
        if {$bank != $sram_bank} {
            continue
        }
        set arrival [pin_arrival $sink]
        if {$arrival < $best_arrival} {
            set best_arrival $arrival
            set best $sink
        }
    }
    if {$best eq ""} {
        continue
    }
    set feed [$best getNet]
    set feed_driver ""
    foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal]} {
            foreach driver_input [[$iterm getInst] getITerms] {
                if {[$driver_input isInputSignal] && [$driver_input getNet] ne "NULL"
                    && [[$driver_input getNet] getSigType] eq "CLOCK"} {
                    set feed [$driver_input getNet]
                    set feed_driver [$iterm getInst]
                }
            }
        }
    }
    if {$feed ne [$input getNet]} {
        $input disconnect
        $input connect $feed
        incr moved
    }
    if {$feed_driver ne ""} {
        lassign [$feed_driver getLocation] x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
    }
}
puts "cts: $moved of [llength $sram_gates] SRAM gate feeds moved above the earliest gate of their bank"
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------- SRAM gate sizes
# Each SRAM gate drives the wire to its buffer at the macro, and is upsized
# until its slew is within SRAM_GATE_MAX_SLEW.
proc driver_slew {inst} {
    set name [string map {[ \\[ ] \\]} [$inst getName]]
    set pin [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    return [get_property $pin slew_max_rise]
}

proc upsize_for_slew {inst masters limit} {
    set size [lsearch -exact $masters [[$inst getMaster] getName]]
    if {$size < 0} {
        return 0
    }
    set slew_before [driver_slew $inst]
    set slew $slew_before
    while {$slew > $limit && $size < [llength $masters] - 1} {
        incr size
        $inst swapMaster [[ord::get_db] findMaster [lindex $masters $size]]
        estimate_parasitics -placement
        set slew [driver_slew $inst]
    }
    if {$slew == $slew_before} {
        return 0
    }
    puts [format "cts: %s now %s, slew %.1f ps from %.1f" [$inst getName] [[$inst getMaster] getName] $slew $slew_before]
    return 1
}

set upsized 0
foreach gate $sram_gates {
    incr upsized [upsize_for_slew $gate $SRAM_GATE_MASTERS $SRAM_GATE_MAX_SLEW]
}
puts "cts: $upsized of [llength $sram_gates] SRAM gates upsized"
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------- port budgets on the tree
# The SDC is read again with the tree built and balanced, so that port delays
# count from the registers' mean clock arrival.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_latency -digits 1

# ----------------------------------------------------------------- repair
repair_setup -setup_margin $SETUP_MARGIN
write_db $results/3_1_tree.odb

# The delay cells are kept for hold alone.
unset_dont_use $HOLD_BUFFER_CELLS
repair_timing -hold -hold_margin $HOLD_MARGIN
set_dont_use $HOLD_BUFFER_CELLS
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/3_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/3_cts_hold.rpt

write_db  $results/3_cts.odb
write_def $results/3_cts.def

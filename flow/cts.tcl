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

# ----------------------------------------------------------------- SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the bank registers, and hold repair then needs many buffers.
# Their clock pins are taken off before the tree is built and joined to the
# register tree afterwards.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $MACRO_MASTER} {
        continue
    }
    set iterm [$inst findITerm $MACRO_CLOCK_PIN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set sinks {}
    foreach other [$net getITerms] {
        if {[regexp $SRAM_CLOCK_TAP_PATTERN [[[$other getInst] getMaster] getName]]} {
            lappend sinks $other
        }
    }
    lappend sram_clocks [list $iterm $net $sinks]
    $iterm disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the tree"

# ----------------------------------------------------------------- clock trees
clock_tree_synthesis -root_buf $CTS_ROOT_BUFFER {*}[dict get $tool_options clock_tree_synthesis]

# ----------------------------------------------------------------- SRAM clock pins onto the tree
# Each SRAM gets a buffer of its own at its clock pin, fed from the clock net
# of a clock gate nearby. On a register's leaf net instead, its 25 fF pin
# delayed the branch, and its read paths missed by up to 50 ps. The feed is
# first the nearest gate's net and is chosen again below, once the tree can
# be timed.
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
set sram_buffers {}
set count 0
foreach entry $sram_clocks {
    lassign $entry iterm net sinks
    set candidates [nearest_sinks $iterm $sinks 1]
    if {[llength $candidates] == 0} {
        $iterm connect $net
        continue
    }
    lassign [$iterm getAvgXY] - x y
    set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$count]
    set buffer_net [odb::dbNet_create $block sram_clock_net_$count]
    $buffer_net setSigType CLOCK
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[lindex $candidates 0] getNet]
    [$buffer findITerm Y] connect $buffer_net
    $iterm connect $buffer_net
    lappend sram_buffers $buffer
    incr count
}
global_connect
detailed_placement
puts "cts: $count SRAM clock buffers added"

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
# Each SRAM buffer is fed again from the clock net of the clock gate of its own
# bank that the tree reaches first, which puts the SRAM ahead of its bank's
# gated registers.
proc pin_arrival {iterm} {
    set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        return Inf
    }
    return [get_property $pin arrival_max_rise]
}

set gate_pins [dict create]
foreach entry $sram_clocks {
    foreach sink [lindex $entry 2] {
        if {[regexp $MACRO_BANK_PATTERN [[$sink getInst] getName] - bank]} {
            dict set gate_pins $sink $bank
        }
    }
}

set moved 0
foreach buffer $sram_buffers {
    set input [$buffer findITerm A]
    set sram_pin ""
    foreach other [[[$buffer findITerm Y] getNet] getITerms] {
        if {[[[$other getInst] getMaster] getName] eq $MACRO_MASTER} {
            set sram_pin $other
        }
    }
    if {$sram_pin eq "" || ![regexp $MACRO_BANK_PATTERN [[$sram_pin getInst] getName] - sram_bank]} {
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
    if {$best ne "" && [$best getNet] ne [$input getNet]} {
        $input disconnect
        $input connect [$best getNet]
        incr moved
    }
}
puts "cts: $moved of [llength $sram_buffers] SRAM clock feeds moved to the earliest gate of their bank"
estimate_parasitics -placement

# ----------------------------------------------------------------- SRAM feed drivers
# The earliest gate of a bank often sits on a light branch with a small
# buffer, which the wires to its SRAM buffers then slow down (bank 4's
# operation gate in release 1.3: 124 ps of slew, its registers 45 ps late).
# Each feed's driver is upsized until its slew is within SRAM_FEED_MAX_SLEW.
set feed_drivers [dict create]
foreach buffer $sram_buffers {
    foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set feed_drivers [[$iterm getInst] getName] [$iterm getInst]
        }
    }
}

proc driver_slew {inst} {
    set name [string map {[ \\[ ] \\]} [$inst getName]]
    set pin [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    return [get_property $pin slew_max_rise]
}

set upsized 0
dict for {name inst} $feed_drivers {
    set size [lsearch -exact $SRAM_FEED_BUFFERS [[$inst getMaster] getName]]
    if {$size < 0} {
        continue
    }
    set slew_before [driver_slew $inst]
    set slew $slew_before
    while {$slew > $SRAM_FEED_MAX_SLEW && $size < [llength $SRAM_FEED_BUFFERS] - 1} {
        incr size
        $inst swapMaster [[ord::get_db] findMaster [lindex $SRAM_FEED_BUFFERS $size]]
        estimate_parasitics -placement
        set slew [driver_slew $inst]
    }
    if {$slew != $slew_before} {
        puts [format "cts: SRAM feed %s now %s, slew %.1f ps from %.1f" $name [[$inst getMaster] getName] $slew $slew_before]
        incr upsized
    }
}
detailed_placement
estimate_parasitics -placement
puts "cts: $upsized of [dict size $feed_drivers] SRAM feed drivers upsized"

# ----------------------------------------------------------------- port budgets on the tree
# The SDC is read again with the tree built and balanced, so that port delays
# count from the registers' mean clock arrival.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_latency -digits 1

# ----------------------------------------------------------------- repair
repair_timing -setup -setup_margin 0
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

# =============================================================================
# check_floorplan.tcl -- placed design against floorplan and scan targets
# =============================================================================

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/settings.tcl

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/${MACRO_MASTER}.lef
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc report {item passed detail} {
    global failures
    if {$passed} {
        puts "check_floorplan: PASS $item: $detail"
    } else {
        puts "check_floorplan: FAIL $item: $detail"
        incr failures
    }
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Drivers are followed back through buffers, inverters and clock gates to the
# port that feeds a net.
proc net_root {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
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
        set next "NULL"
        foreach pin {CLK A} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        set net $next
    }
    return ""
}

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]
set die_width  [um [$die xMax]]
set die_height [um [$die yMax]]
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]

# ----------------------------------------------------------------- core and utilization
set margins {}
foreach margin [list $core_llx $core_lly [expr {$die_width - $core_urx}] [expr {$die_height - $core_ury}]] {
    lappend margins [format %.3f $margin]
}
set margin_ok 1
foreach margin $margins {
    if {abs($margin - $CORE_MARGIN) > 0.01} {
        set margin_ok 0
    }
}
report core_margin $margin_ok "core margins $margins um, $CORE_MARGIN expected"

if {$CORE_AREA ne ""} {
    report core_area [expr {$core_area >= $CORE_AREA && $core_area <= 1.005 * $CORE_AREA}] \
        [format "core %.1f um2, frozen at %.1f um2" $core_area $CORE_AREA]
}

set cell_area  0.0
set macro_area 0.0
set srams {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq $MACRO_MASTER} {
        lappend srams $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE" && ![$master isFiller]} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
report utilization [expr {$utilization <= $PLACE_UTILIZATION_MAX}] \
    [format "cells %.1f um2 and macros %.1f um2 fill %.1f %% of the core, at most %.0f %%" \
        $cell_area $macro_area [expr {100.0 * $utilization}] [expr {100.0 * $PLACE_UTILIZATION_MAX}]]

# ----------------------------------------------------------------- macro rows
set bank_count [expr {2 * $MACRO_BANKS_PER_ROW}]
set boxes [dict create]
set named 1
foreach inst $srams {
    set name [$inst getName]
    if {[regexp $MACRO_BANK_PATTERN $name -> bank] && [regexp $MACRO_SIDE_PATTERN $name -> side]} {
        dict set boxes [scan $bank %d]$side [list $inst [$inst getBBox] [$inst getOrient]]
    } else {
        set named 0
    }
}
report macro_count [expr {$named && [dict size $boxes] == 2 * $bank_count && [llength $srams] == 2 * $bank_count}] \
    "[llength $srams] SRAMs, [dict size $boxes] with bank and side, [expr {2 * $bank_count}] expected"

set orient_errors {}
set edge_errors {}
set order_errors {}
set channels {}
for {set bank 0} {$bank < $bank_count} {incr bank} {
    if {![dict exists $boxes ${bank}a] || ![dict exists $boxes ${bank}b]} {
        lappend order_errors "bank $bank incomplete"
        continue
    }
    lassign [dict get $boxes ${bank}a] inst_a box_a orient_a
    lassign [dict get $boxes ${bank}b] inst_b box_b orient_b
    if {$orient_a ne $MACRO_ORIENT_A || $orient_b ne $MACRO_ORIENT_B} {
        lappend orient_errors "bank $bank $orient_a/$orient_b"
    }
    foreach box [list $box_a $box_b] {
        if {$bank < $MACRO_BANKS_PER_ROW} {
            set gap [expr {$core_ury - [um [$box yMax]]}]
        } else {
            set gap [expr {[um [$box yMin]] - $core_lly}]
        }
        if {$gap < 0 || $gap > $MACRO_EDGE_TOLERANCE} {
            lappend edge_errors [format "bank %d %.3f um off the edge" $bank $gap]
        }
    }
    lappend channels [expr {[um [$box_b xMin]] - [um [$box_a xMax]]}]
    set column [expr {$bank % $MACRO_BANKS_PER_ROW}]
    if {$column > 0} {
        set west [lindex [dict get $boxes [expr {$bank - 1}]b] 1]
        if {[$west xMax] != [$box_a xMin]} {
            lappend order_errors "bank $bank does not abut bank [expr {$bank - 1}]"
        }
    }
    if {[um [$box_a xMin]] < $core_llx || [um [$box_b xMax]] > $core_urx} {
        lappend order_errors "bank $bank leaves the core"
    }
}
report macro_orientation [expr {$orient_errors eq {}}] \
    [expr {$orient_errors eq {} ? "SRAM A $MACRO_ORIENT_A, SRAM B $MACRO_ORIENT_B in every bank" : $orient_errors}]
report macro_rows [expr {$edge_errors eq {} && $order_errors eq {}}] \
    [expr {$edge_errors eq {} && $order_errors eq {} ? "banks 0-7 on the north edge, 8-15 on the south, back to back" : [concat $edge_errors $order_errors]}]
set channel_min [expr {$channels eq {} ? 0 : [tcl::mathfunc::min {*}$channels]}]
set channel_max [expr {$channels eq {} ? 0 : [tcl::mathfunc::max {*}$channels]}]
report macro_channel [expr {$channels ne {} && $channel_min >= $MACRO_CHANNEL_MIN && $channel_max - $channel_min < 0.01}] \
    [format "channels %.3f to %.3f um, at least %.3f um" $channel_min $channel_max $MACRO_CHANNEL_MIN]

# ----------------------------------------------------------------- keep-outs
lassign $MACRO_HALO halo_x halo_y
set keepouts {}
foreach inst $srams {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
        [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
}
set intruders 0
foreach inst $cells {
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            incr intruders
            break
        }
    }
}
set row_intruders 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach keepout $keepouts {
        lassign $keepout x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            incr row_intruders
            break
        }
    }
}
report keepouts [expr {$srams ne {} && $intruders == 0 && $row_intruders == 0}] \
    "$intruders cells and $row_intruders rows inside the $halo_x x $halo_y um halo of an SRAM"

# ----------------------------------------------------------------- pins
set band_low  $core_lly
set band_high $core_ury
foreach inst $srams {
    set box [$inst getBBox]
    if {[um [$box yMin]] > $die_height / 2.0} {
        set band_high [expr {min($band_high, [um [$box yMin]] - $halo_y)}]
    } else {
        set band_low [expr {max($band_low, [um [$box yMax]] + $halo_y)}]
    }
}
set pin_errors {}
set uncovered {}
set placed_pins 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set range ""
    foreach {patterns edge from to} $PIN_RANGES {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set range [list $edge $from $to]
                break
            }
        }
        if {$range ne ""} {
            break
        }
    }
    if {$range eq ""} {
        lappend uncovered $name
        continue
    }
    lassign $range edge from to
    set box ""
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set box $shape
        }
    }
    if {$box eq ""} {
        lappend pin_errors "$name unplaced"
        continue
    }
    incr placed_pins
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set layer [[$box getTechLayer] getName]
    switch $edge {
        left    {set on_edge [expr {[$box xMin] == [$die xMin]}]; set position $y; set layers $IO_PLACER_H}
        right   {set on_edge [expr {[$box xMax] == [$die xMax]}]; set position $y; set layers $IO_PLACER_H}
        top     {set on_edge [expr {[$box yMax] == [$die yMax]}]; set position $x; set layers $IO_PLACER_V}
        bottom  {set on_edge [expr {[$box yMin] == [$die yMin]}]; set position $x; set layers $IO_PLACER_V}
    }
    if {$edge in {left right}} {
        set low  [expr {$band_low + $from * ($band_high - $band_low)}]
        set high [expr {$band_low + $to * ($band_high - $band_low)}]
    } else {
        set low  [expr {$from * $die_width}]
        set high [expr {$to * $die_width}]
    }
    if {!$on_edge || $position < $low - 0.01 || $position > $high + 0.01 || $layer ni $layers} {
        lappend pin_errors [format "%s at %.2f %.2f on %s, not on %s %.2f-%.2f" $name $x $y $layer $edge $low $high]
    }
}
report pin_sides [expr {$placed_pins > 0 && $pin_errors eq {} && $uncovered eq {}}] \
    [expr {$pin_errors eq {} && $uncovered eq {} ? "$placed_pins ports on their edges and ranges" : \
        [concat [lrange $pin_errors 0 9] [llength $pin_errors] misplaced, uncovered: [lrange $uncovered 0 9]]}]

# ----------------------------------------------------------------- scan chains
set scan_cells [dict create]
set unscanned 0
foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    if {[regexp $SCAN_CELL_PATTERN $master_name]} {
        dict set scan_cells [$inst getName] 0
    } elseif {[regexp [lindex $SCAN_SWAP 0] $master_name]} {
        incr unscanned
    }
}
report scan_swap [expr {[dict size $scan_cells] > 0 && $unscanned == 0}] \
    "[dict size $scan_cells] scan flops, $unscanned plain flops left"

# Repair may put buffers into a chain, so each step looks through buffers and
# inverters for the next SI pin or for the scan output.
proc chain_step {net port_net} {
    set nets [list $net]
    for {set depth 0} {$depth < 8 && $nets ne {}} {incr depth} {
        set next_nets {}
        foreach net $nets {
            if {$net eq $port_net} {
                return port
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master_name [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SI" && [regexp $::SCAN_CELL_PATTERN $master_name]} {
                    return $inst
                }
                if {[regexp {^(BUF|INV)} $master_name]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next_nets $output
                    }
                }
            }
        }
        set nets $next_nets
    }
    return ""
}

set chain_errors {}
set lengths [dict create]
for {set index 0} {$index < $SCAN_CHAINS} {incr index} {
    set in_port  [$block findBTerm "$SCAN_IN\[$index\]"]
    set out_port [$block findBTerm "$SCAN_OUT\[$index\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL" || [$out_port getNet] eq "NULL"} {
        lappend chain_errors "chain $index has no ports"
        continue
    }
    set net [$in_port getNet]
    set length 0
    set domains {}
    while {1} {
        set next [chain_step $net [$out_port getNet]]
        if {$next eq "" || $next eq "port"} {
            break
        }
        set name [$next getName]
        if {[dict get $scan_cells $name] != 0} {
            lappend chain_errors "chain $index meets $name a second time"
            break
        }
        dict set scan_cells $name [expr {$index + 1}]
        incr length
        set domain [net_root [[$next findITerm CLK] getNet]]
        if {$domain ni $domains} {
            lappend domains $domain
        }
        if {[net_root [[$next findITerm SE] getNet]] ne $SCAN_ENABLE} {
            lappend chain_errors "$name has no scan enable"
        }
        set net [[$next findITerm QN] getNet]
    }
    if {$length == 0 || $next ne "port"} {
        lappend chain_errors "chain $index does not reach $SCAN_OUT\[$index\]"
    }
    if {[llength $domains] != 1 || [lindex $domains 0] ni $SCAN_CLOCKS} {
        lappend chain_errors "chain $index is clocked from '$domains'"
    }
    dict lappend lengths [join $domains /] $length
    puts [format "check_floorplan: chain %2d  %-9s %5d flops" $index [join $domains /] $length]
}

# A spare flop with every input on its group's tie net and its output open
# is not in use and belongs on no chain.
proc unused_spare {inst} {
    if {![regexp {^(spare_g\d+)_} [$inst getName] -> group]} {
        return 0
    }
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

set loose 0
set spares 0
dict for {name chain} $scan_cells {
    if {$chain == 0} {
        if {[unused_spare [$block findInst $name]]} {
            incr spares
        } else {
            incr loose
        }
    }
}
report scan_chains [expr {$chain_errors eq {} && $loose == 0}] \
    [expr {$chain_errors eq {} && $loose == 0 ? "$SCAN_CHAINS chains hold every scan flop, one clock each, and $spares unused spare flops none" : \
        [concat [lrange $chain_errors 0 9] "$loose scan flops in no chain"]}]

set balance_errors {}
dict for {domain counts} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
    if {$spread > 1} {
        lappend balance_errors "$domain chains differ by $spread"
    }
}
report scan_balance [expr {[dict size $lengths] > 0 && $balance_errors eq {}}] \
    [expr {$balance_errors eq {} ? "chains of each clock differ by one flop at most" : $balance_errors}]

# ----------------------------------------------------------------- routing layers
set settings_ok 1
foreach layer [concat $IO_PLACER_H $IO_PLACER_V [list $MIN_ROUTING_LAYER $MAX_ROUTING_LAYER $MIN_CLK_ROUTING_LAYER $PDN_PIN_LAYER]] {
    if {[[$tech findLayer $layer] getRoutingLevel] > 7} {
        set settings_ok 0
    }
}
set high_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getBlockVia]
                }
                set layers [list [$via getTopLayer]]
            } else {
                set layers [list [$shape getTechLayer]]
            }
            foreach layer $layers {
                if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
                    incr high_shapes
                }
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > 7} {
                incr high_shapes
            }
        }
    }
}
report routing_layers [expr {$settings_ok && $high_shapes == 0}] \
    "routing $MIN_ROUTING_LAYER to $MAX_ROUTING_LAYER, supply pins on $PDN_PIN_LAYER, $high_shapes grid or pin shapes above M7"

# ----------------------------------------------------------------- verdict
if {$failures > 0} {
    puts "check_floorplan: FAILED, $failures items"
    exit 1
}
puts "check_floorplan: PASSED"

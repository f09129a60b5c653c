# =============================================================================
# spares.tcl -- spare cell groups over the band and the channels
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------- band and channels
# Both are found from the placed SRAMs: the band lies between the rows, and a
# channel is the gap between the two SRAMs of a bank.
set sram_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $MACRO_MASTER} {
        set box [$inst getBBox]
        lappend sram_boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                                 [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set core_mid [expr {($core_lly + $core_ury) / 2.0}]

set band_low  $core_lly
set band_high $core_ury
foreach box $sram_boxes {
    lassign $box x1 y1 x2 y2
    if {$y2 < $core_mid} {
        set band_low [expr {max($band_low, $y2)}]
    } else {
        set band_high [expr {min($band_high, $y1)}]
    }
}

set centres {}
lassign $SPARE_PITCH pitch_x pitch_y
set columns [expr {int(ceil(($core_urx - $core_llx) / $pitch_x))}]
set rows    [expr {int(ceil(($band_high - $band_low) / $pitch_y))}]
set step_x  [expr {($core_urx - $core_llx) / $columns}]
set step_y  [expr {($band_high - $band_low) / $rows}]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend centres [list [expr {$core_llx + ($column + 0.5) * $step_x}] \
                              [expr {$band_low + ($row + 0.5) * $step_y}]]
    }
}
set band_groups [llength $centres]

foreach box [lsort -real -index 0 $sram_boxes] {
    lassign $box x1 y1 x2 y2
    foreach other $sram_boxes {
        lassign $other ox1 oy1 ox2 oy2
        set gap [expr {$ox1 - $x2}]
        if {$oy1 == $y1 && $gap >= $MACRO_CHANNEL_MIN && $gap < 2.0 * $MACRO_CHANNEL_MIN + 2.0} {
            lappend centres [list [expr {($x2 + $ox1) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
        }
    }
}
set channel_groups [expr {[llength $centres] - $band_groups}]

# ----------------------------------------------------------------- groups
# Every input of a group is tied to the group's TIELO, and every output is
# open. The gates and ties are dont_touch, so no repair sizes, buffers or
# removes them. The flop stays free: a dont_touch flop stops the tree builder.
# ASAP7 has no two-input mux cell, so the AO22 with an inverter serves as one.
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set group_index 0
set spare_count 0
foreach centre $centres {
    lassign $centre cx cy
    set prefix [format "spare_g%02d" $group_index]
    set tie [odb::dbInst_create $block [$db findMaster $SPARE_TIE_LOW] ${prefix}_tielo]
    set tie_net [odb::dbNet_create $block ${prefix}_lo]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]

    foreach {kind master count} $SPARE_MIX {
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}$copy]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            lappend members $inst
        }
    }

    # side by side in one row, centred on the group's point
    set width 0
    foreach inst $members {
        set width [expr {$width + double([[$inst getMaster] getWidth]) / $dbu}]
    }
    set x [expr {$cx - $width / 2.0}]
    set y [expr {$core_lly + round(($cy - $core_lly) / $row_height) * $row_height}]
    foreach inst $members {
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        if {![regexp $SCAN_CELL_PATTERN [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
        set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu}]
        incr spare_count
    }
    $tie_net setDoNotTouch 1
    incr group_index
}
global_connect

puts [format "spares: %d groups (%d in the band at %.1f x %.1f um, %d in channels), %d cells" \
    $group_index $band_groups $step_x $step_y $channel_groups $spare_count]

# ----------------------------------------------------------------- reach
# Every register must have a group within SPARE_REACH of it once the cells
# are legal. The place stage calls this after its last legalization.
proc check_spare_reach {centres reach} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set farthest 0.0
    set farthest_name ""
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp $::SCAN_CELL_PATTERN [[$inst getMaster] getName]] || [string match spare_* $name]} {
            continue
        }
        set box [$inst getBBox]
        set rx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set ry [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set nearest 1e9
        foreach centre $centres {
            lassign $centre cx cy
            set nearest [expr {min($nearest, hypot($rx - $cx, $ry - $cy))}]
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_name $name
        }
    }
    puts [format "spares: farthest register %.1f um from a group (%s)" $farthest $farthest_name]
    if {$farthest > $reach} {
        error [format "spares: %s lies %.1f um from its nearest group, over %.1f um" $farthest_name $farthest $reach]
    }
}

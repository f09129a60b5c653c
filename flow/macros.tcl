# =============================================================================
# macros.tcl -- bank SRAM rows along the north and south core edges
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

# ----------------------------------------------------------------- find the SRAMs
set sram_master [[ord::get_db] findMaster $MACRO_MASTER]
set sram_width  [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set bank_count  [expr {2 * $MACRO_BANKS_PER_ROW}]

set srams [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $MACRO_MASTER} {
        continue
    }
    set name [$inst getName]
    if {![regexp $MACRO_BANK_PATTERN $name -> bank] || ![regexp $MACRO_SIDE_PATTERN $name -> side]} {
        error "macros: no bank or side in the name $name"
    }
    set bank [scan $bank %d]
    if {$bank >= $bank_count || [dict exists $srams $bank$side]} {
        error "macros: $name repeats or exceeds bank $bank side $side"
    }
    dict set srams $bank$side $inst
}
if {[dict size $srams] != 2 * $bank_count} {
    error "macros: [dict size $srams] SRAMs found, [expr {2 * $bank_count}] expected"
}

# ----------------------------------------------------------------- channel and row fit
# A bank is SRAM A, the channel and SRAM B. Banks abut back to back, and the
# row is centred in the core, so the channel takes what the core width leaves.
set channel [expr {floor((($core_urx - $core_llx) / $MACRO_BANKS_PER_ROW - 2.0 * $sram_width) / $site_width) * $site_width}]
set bank_pitch [expr {2.0 * $sram_width + $channel}]
set row_length [expr {$MACRO_BANKS_PER_ROW * $bank_pitch}]
set row_start  [expr {$core_llx + round(($core_urx - $core_llx - $row_length) / 2.0 * $dbu) / double($dbu)}]
puts [format "macros: channel %.3f um, bank pitch %.3f um, row %.3f um in a core of %.3f um" \
    $channel $bank_pitch $row_length [expr {$core_urx - $core_llx}]]
if {$channel < $MACRO_CHANNEL_MIN} {
    error [format "macros: the rows do not fit, channel %.3f um under %.3f um" $channel $MACRO_CHANNEL_MIN]
}

# ----------------------------------------------------------------- place
# The SRAM pins are on M4 at a 0.288 um step from the macro's origin, so each
# row is snapped to the M4 track pitch inside the core edge.
set m4_pitch 0.048
set north_y [expr {floor(($core_ury - $sram_height) / $m4_pitch + 1e-6) * $m4_pitch}]
set south_y [expr {ceil($core_lly / $m4_pitch - 1e-6) * $m4_pitch}]

dict for {key inst} $srams {
    regexp {(\d+)([ab])} $key -> bank side
    set column [expr {$bank % $MACRO_BANKS_PER_ROW}]
    set y [expr {$bank < $MACRO_BANKS_PER_ROW ? $north_y : $south_y}]
    set x [expr {$row_start + $column * $bank_pitch}]
    if {$side eq "a"} {
        set orient $MACRO_ORIENT_A
    } else {
        set orient $MACRO_ORIENT_B
        set x [expr {$x + $sram_width + $channel}]
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------- band between the rows
lassign $MACRO_HALO halo_x halo_y
set band_low  [expr {$south_y + $sram_height + $halo_y}]
set band_high [expr {$north_y - $halo_y}]
puts [format "macros: band between the rows %.3f to %.3f um" $band_low $band_high]

# ----------------------------------------------------------------- channel mouths
# The channels stay open to the placer, which fills them with the bank's
# SRAM-facing logic. A trial with the channel density capped at 40% left them
# empty and doubled the negative slack. The mouth toward the band gets a soft
# blockage so that the pin escapes do not meet a full row of cells there.
set depth $CHANNEL_MOUTH_DEPTH
for {set bank 0} {$bank < $bank_count} {incr bank} {
    set box_a [[dict get $srams ${bank}a] getBBox]
    set box_b [[dict get $srams ${bank}b] getBBox]
    set x1 [expr {double([$box_a xMax]) / $dbu - $halo_x}]
    set x2 [expr {double([$box_b xMin]) / $dbu + $halo_x}]
    set y1 [expr {double([$box_a yMin]) / $dbu}]
    set y2 [expr {double([$box_a yMax]) / $dbu}]
    if {$bank < $MACRO_BANKS_PER_ROW} {
        create_blockage -soft -region [list $x1 [expr {$y1 - $depth}] $x2 $y1]
    } else {
        create_blockage -soft -region [list $x1 $y2 $x2 [expr {$y2 + $depth}]]
    }
}

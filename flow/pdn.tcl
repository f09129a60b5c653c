# =============================================================================
# pdn.tcl -- rails, M5 M6 M7 straps and SRAM supply taps
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc strap {grid layer settings args} {
    add_pdn_stripe -grid $grid -layer $layer \
        -width [dict get $settings width] -spacing [dict get $settings spacing] \
        -pitch [dict get $settings pitch] -offset [dict get $settings offset] {*}$args
}

# ----------------------------------------------------------------- core grid
lassign $MACRO_HALO halo_x halo_y

# The second set of M6 straps lies halfway between the first and is limited to
# the band by its count.
set core_lly  [expr {double([[[ord::get_db_block] getCoreArea] yMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set m6_pitch  [dict get $PDN_M6 pitch]
set m6_first  [expr {ceil(($band_low - $core_lly - [dict get $PDN_M6 offset]) / $m6_pitch - 0.5)}]
set m6_offset [expr {[dict get $PDN_M6 offset] + ($m6_first + 0.5) * $m6_pitch}]
set m6_pair   [expr {2.0 * [dict get $PDN_M6 width] + [dict get $PDN_M6 spacing]}]
set m6_count  [expr {int(floor(($band_high - $core_lly - $m6_offset - $m6_pair) / $m6_pitch)) + 1}]

# M5 straps repeat a whole number of times in a bank, centred on its channel
# rows, so that no channel row ends far beyond its last strap. The pitch is
# the one nearest PDN_M5's that divides the bank pitch.
set m5_per_bank [expr {max(1, round($bank_pitch / [dict get $PDN_M5 pitch]))}]
set m5_pitch    [expr {round($bank_pitch / $m5_per_bank * 1000.0) / 1000.0}]
set m5_pair     [expr {2.0 * [dict get $PDN_M5 width] + [dict get $PDN_M5 spacing]}]
set rows_left   [expr {$row_start + $sram_width + $halo_x}]
set rows_length [expr {$channel - 2.0 * $halo_x}]
set m5_span     [expr {floor(($rows_length - $m5_pair) / $m5_pitch) * $m5_pitch + $m5_pair}]
set core_llx    [expr {double([[[ord::get_db_block] getCoreArea] xMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set m5_offset   [expr {fmod($rows_left + ($rows_length - $m5_span) / 2.0 - $core_llx, $m5_pitch)}]
set m5_offset   [expr {round($m5_offset * 1000.0) / 1000.0}]
puts [format "pdn: M5 pitch %.3f um, offset %.3f um" $m5_pitch $m5_offset]

define_pdn_grid -name core -voltage_domains CORE -pins $PDN_PIN_LAYER
add_pdn_stripe -grid core -layer M1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M2 -width $PDN_RAIL_WIDTH -followpins
strap core M5 [dict replace $PDN_M5 pitch $m5_pitch offset $m5_offset]
strap core M6 $PDN_M6
strap core M6 [dict replace $PDN_M6 offset $m6_offset] -number_of_straps $m6_count
strap core M7 $PDN_M7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $PDN_M6_M7_CUT_PITCH

# ----------------------------------------------------------------- SRAM grid
# M5 straps cross the SRAM's M4 supply stripes and meet the core grid's M6.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $MACRO_MASTER \
    -halo [list $halo_x $halo_y $halo_x $halo_y]
strap sram M5 $PDN_SRAM_M5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

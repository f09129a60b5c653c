# =============================================================================
# taps.tcl -- row cuts, end caps and well taps
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign $MACRO_HALO halo_x halo_y

tapcell -distance $TAP_DISTANCE \
    -tapcell_master $TAP_CELL_NAME \
    -endcap_master  $TAP_CELL_NAME \
    -halo_width_x   $halo_x \
    -halo_width_y   $halo_y

# ----------------------------------------------------------------- short rows
# Rows beside the SRAMs are too short for tapcell and come back without taps.
# Every row gets taps until no point of it lies beyond TAP_DISTANCE of one.
set tap_master [[ord::get_db] findMaster $TAP_CELL_NAME]
set tap_width  [$tap_master getWidth]
set reach      [expr {round($TAP_DISTANCE * $dbu)}]

set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $TAP_CELL_NAME} {
        set box [$inst getBBox]
        dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}

set added 0
foreach row [$block getRows] {
    set box   [$row getBBox]
    set site_step [[$row getSite] getWidth]
    set left  [$box xMin]
    set right [$box xMax]
    set y     [$box yMin]
    set centres [lsort -integer [expr {[dict exists $taps_by_row $y] ? [dict get $taps_by_row $y] : {}}]]
    set needed {}
    set covered $left
    foreach centre [concat $centres [list [expr {$right + $reach}]]] {
        while {$centre - $reach > $covered + $tap_width} {
            set x [expr {min($covered + $reach - $tap_width / 2, $right - $tap_width)}]
            set x [expr {$left + (($x - $left) / $site_step) * $site_step}]
            lappend needed $x
            set covered [expr {$x + $tap_width / 2 + $reach}]
            if {$x + $tap_width >= $right} {
                break
            }
        }
        set covered [expr {max($covered, $centre + $reach)}]
    }
    foreach x $needed {
        set tap [odb::dbInst_create $block $tap_master "TAP_ROW_$added"]
        $tap setOrient [$row getOrient]
        $tap setLocation $x $y
        $tap setPlacementStatus LOCKED
        incr added
    }
}
puts "taps: $added taps added in rows that tapcell left short"

# =============================================================================
# crowd_m6.tcl -- routed database with M6 over the north row overfilled
# =============================================================================

set case_dir [file dirname [file normalize [info script]]]
source $case_dir/../../../flow/settings.tcl

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set m6 [[[ord::get_db] getTech] findLayer M6]
set core [$block getCoreArea]

# ----------------------------------------------------------------- north row
set low Inf
set high -Inf
set middle [expr {[[$block getDieArea] yMax] / 2}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $MACRO_MASTER && [[$inst getBBox] yMin] > $middle} {
        set low  [expr {min($low, [[$inst getBBox] yMin])}]
        set high [expr {max($high, [[$inst getBBox] yMax])}]
    }
}

# ----------------------------------------------------------------- extra wires
# One straight M6 wire on each of 300 tracks over the row, across the core,
# on nets of their own that connect nothing.
set count 0
foreach y [[$block findTrackGrid $m6] getGridY] {
    if {$y <= $low || $y >= $high || $count >= 300} {
        continue
    }
    set net [odb::dbNet_create $block crowd_m6_$count]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $m6 ROUTED
    $encoder addPoint [$core xMin] $y
    $encoder addPoint [$core xMax] $y
    $encoder end
    incr count
}
puts "crowd_m6: $count M6 wires added over the north row"

file mkdir $::env(RESULTS_DIR)
write_db $::env(RESULTS_DIR)/5_final.odb

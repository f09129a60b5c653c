# =============================================================================
# report_cells.tcl -- cells by threshold voltage, SLVT share and utilization
# =============================================================================

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
if {[info exists ::env(LAYOUT_ODB)]} {
    set odb_file $::env(LAYOUT_ODB)
} else {
    set odb_file $results/5_final.odb
}
set report_file $reports/cells.rpt

# The specification's limit, judged on the share of cells by count.
set slvt_share_max 0.25

proc fail {message} {
    puts "report_cells: FAIL $message"
    exit 1
}

if {![file readable $odb_file]} {
    fail "no database at $odb_file"
}
read_db $odb_file

set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$odb_file holds no design"
}
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------- count
# Fill and tap cells are physical only and are left out of the counts and
# of the standard-cell area.
set flavours {L LVT SL SLVT R RVT}
set excluded_types {CORE_SPACER CORE_WELLTAP}
set counts   [dict create L 0 SL 0 R 0]
set areas    [dict create L 0.0 SL 0.0 R 0.0]
set excluded [dict create]
set unknown  [dict create]
set macro_count 0
set macro_area  0.0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        incr macro_count
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in $excluded_types} {
        dict incr excluded $name
    } elseif {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} {
        dict incr counts $flavour
        dict set areas $flavour [expr {[dict get $areas $flavour] + $area}]
    } else {
        dict incr unknown $name
    }
}

if {[dict size $unknown] > 0} {
    fail "standard cells of no known threshold voltage: [lrange [dict keys $unknown] 0 9]"
}
set cell_count [tcl::mathop::+ {*}[dict values $counts]]
set cell_area  [tcl::mathop::+ {*}[dict values $areas]]
if {$cell_count == 0} {
    fail "no standard cells in $odb_file"
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= $macro_area} {
    fail [format "core of %.1f um2 holds no room beside %.1f um2 of macros" $core_area $macro_area]
}

# ----------------------------------------------------------------- report
set slvt_count_share [expr {double([dict get $counts SL]) / $cell_count}]
set slvt_area_share  [expr {[dict get $areas SL] / $cell_area}]
set utilization      [expr {($cell_area + $macro_area) / $core_area}]
set free_utilization [expr {$cell_area / ($core_area - $macro_area)}]

set lines {}
lappend lines "Cells of $odb_file"
lappend lines ""
lappend lines [format "%-10s %10s %8s %14s %8s" Flavour Cells Share "Area (um2)" Share]
foreach flavour {L SL R} {
    lappend lines [format "%-10s %10d %7.2f%% %14.2f %7.2f%%" [dict get $flavours $flavour] \
        [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $cell_count}] \
        [dict get $areas $flavour] [expr {100.0 * [dict get $areas $flavour] / $cell_area}]]
}
lappend lines [format "%-10s %10d %8s %14.2f" Total $cell_count "" $cell_area]
lappend lines ""
lappend lines "Left out (fill and tap cells):"
foreach name [lsort [dict keys $excluded]] {
    lappend lines [format "  %-28s %10d" $name [dict get $excluded $name]]
}
lappend lines ""
lappend lines [format "%-44s %10d" "Macros" $macro_count]
lappend lines [format "%-44s %10.2f um2" "Macro area" $macro_area]
lappend lines [format "%-44s %10.2f um2" "Core area" $core_area]
lappend lines [format "%-44s %9.2f%%" "SLVT share by count (judged)" [expr {100.0 * $slvt_count_share}]]
lappend lines [format "%-44s %9.2f%%" "SLVT share by area" [expr {100.0 * $slvt_area_share}]]
lappend lines [format "%-44s %9.2f%%" "Cells and macros over the core" [expr {100.0 * $utilization}]]
lappend lines [format "%-44s %9.2f%%" "Cells over the core less macros" [expr {100.0 * $free_utilization}]]

file mkdir $reports
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "report_cells: wrote $report_file"

# ----------------------------------------------------------------- limit
if {$slvt_count_share > $slvt_share_max} {
    fail [format "SLVT share %.2f%% of cells exceeds the specification's %.0f%%" \
        [expr {100.0 * $slvt_count_share}] [expr {100.0 * $slvt_share_max}]]
}
puts [format "report_cells: PASS SLVT share %.2f%% of cells, at most %.0f%%" \
    [expr {100.0 * $slvt_count_share}] [expr {100.0 * $slvt_share_max}]]

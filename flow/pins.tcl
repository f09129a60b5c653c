# =============================================================================
# pins.tcl -- port sides and ranges by interface
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# ----------------------------------------------------------------- ranges
set port_names {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    lappend port_names [$bterm getName]
}

foreach {patterns edge from to} $PIN_RANGES {
    set names {}
    foreach name $port_names {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    if {$names eq {}} {
        error "pins: no port matches $patterns"
    }
    if {$edge in {left right}} {
        set low  [expr {$band_low + $from * ($band_high - $band_low)}]
        set high [expr {$band_low + $to * ($band_high - $band_low)}]
    } else {
        set low  [expr {$from * $die_width}]
        set high [expr {$to * $die_width}]
    }
    set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $low $high]
    puts [format "pins: %4d ports %-40s %-6s %8.3f to %8.3f um" [llength $names] $patterns $edge $low $high]
}

# ----------------------------------------------------------------- scan ports in index order
foreach prefix [list $SCAN_IN $SCAN_OUT] {
    set names {}
    for {set i 0} {$i < $SCAN_CHAINS} {incr i} {
        lappend names "${prefix}\[$i\]"
    }
    set_io_pin_constraint -pin_names $names -group -order
}

place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V \
    -min_distance $IO_MIN_DISTANCE -min_distance_in_tracks

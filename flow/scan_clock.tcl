# =============================================================================
# scan_clock.tcl -- clock port behind a scan flop
# =============================================================================

# A flop's domain is the clock port behind its CLK pin, traced back through
# buffers, inverters and clock gates.
set clock_roots [dict create]

proc clock_root {net} {
    global clock_roots
    set seen {}
    set start [$net getName]
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[dict exists $clock_roots $name]} {
            set root [dict get $clock_roots $name]
            break
        }
        lappend seen $name
        set root ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set root [$bterm getName]
            }
        }
        if {$root ne ""} {
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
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
    foreach name $seen {
        dict set clock_roots $name $root
    }
    return $root
}

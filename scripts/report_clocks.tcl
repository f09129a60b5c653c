# =============================================================================
# report_clocks.tcl -- clock insertion delay, skew and cross-clock paths
# =============================================================================

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/settings.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "report_clocks: FAIL $message"
    exit 1
}

# One corner a session, since a generated clock's latency mixes the corners
# when several are loaded.
set clock_corner [env_or CLOCK_CORNER slow]
set corner_libraries {slow SS fast FF}
if {![dict exists $corner_libraries $clock_corner]} {
    fail "corner '$clock_corner' is neither slow nor fast"
}
set LIB_CORNER [dict get $corner_libraries $clock_corner]

set odb_file    [env_or LAYOUT_ODB $results/5_final.odb]
set spef_file   [env_or LAYOUT_SPEF $results/5_final.spef]
set parasitics  [env_or LAYOUT_PARASITICS spef]
set sdc_file    [env_or TIMING_SDC [file normalize $script_dir/../constraints/tx_sched_func.sdc]]
# A grade other than the default period (CORE_CLK_PERIOD for the SDC) names
# its report with CLOCK_REPORT_SUFFIX.
set report_file $reports/clocks_$clock_corner[env_or CLOCK_REPORT_SUFFIX ""].rpt
set clock_names {core_clk axi_clk}

# ----------------------------------------------------------------- inputs
if {![file readable $odb_file]} {
    fail "no database at $odb_file"
}
if {$sdc_file eq "" || ![file readable $sdc_file]} {
    fail "no constraints at '$sdc_file'"
}
if {$parasitics ni {spef global_route}} {
    fail "LAYOUT_PARASITICS is '$parasitics', not spef or global_route"
}
if {$parasitics eq "spef" && ![file readable $spef_file]} {
    fail "no parasitics at $spef_file (LAYOUT_PARASITICS=global_route estimates them instead)"
}

# The libraries load LIB_CORNER alone unless lib_corners names several.
unset -nocomplain lib_corners
source $script_dir/../flow/libs.tcl
set_thread_count [env_or NUM_CORES 4]
read_db $odb_file

# ----------------------------------------------------------------- parasitics
# A global route on the routed database stands in where no extraction
# exists. The report then says so in its heading.
if {$parasitics eq "spef"} {
    read_spef $spef_file
    set parasitics_note "extracted, $spef_file"
} else {
    source $platform/setRC.tcl
    set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
        -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set parasitics_note "ESTIMATED from global routes, no extraction read"
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------- clock pin latencies
# Each pin's latency is the midpoint of its early and late arrival, which
# takes the derates out again.
proc pin_latency {pin clock_name} {
    with_output_to_variable text {report_arrival $pin}
    if {[regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc spread {values} {
    if {$values eq {}} {
        return {0 0 0 0}
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [llength $values] $low $mean $high]
}

set lines {}
lappend lines "Clocks of $odb_file at the $clock_corner corner ($LIB_CORNER libraries)"
lappend lines "Parasitics: $parasitics_note"
lappend lines "Constraints: $sdc_file, with the clock trees built and propagated"
lappend lines "Times in ps. Pin latencies are the midpoint of early and late arrival."
lappend lines ""
lappend lines [format "%-10s %-10s %7s %8s %8s %8s %8s" Clock Sinks Count Min Mean Max Spread]

set latency_of [dict create]
set failures {}
foreach clock_name $clock_names {
    if {[get_clocks -quiet $clock_name] eq ""} {
        fail "$sdc_file defines no clock $clock_name"
    }
    set register_values {}
    set sram_values {}
    foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
        set latency [pin_latency $pin $clock_name]
        if {$latency eq ""} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        dict set latency_of [get_full_name $cell] $latency
        if {[get_property $cell ref_name] eq $::MACRO_MASTER} {
            lappend sram_values $latency
        } else {
            lappend register_values $latency
        }
    }
    foreach {kind values} [list registers $register_values SRAMs $sram_values] {
        lassign [spread $values] count low mean high
        lappend lines [format "%-10s %-10s %7d %8.1f %8.1f %8.1f %8.1f" \
            $clock_name $kind $count $low $mean $high [expr {$high - $low}]]
    }
    dict set clock_means $clock_name [lindex [spread $register_values] 2]
    if {[llength $register_values] + [llength $sram_values] == 0} {
        lappend failures "$clock_name reaches no register clock pin"
    }
}

lappend lines ""
lappend lines [format "Mean register latency, axi_clk less core_clk: %.1f" \
    [expr {[dict get $clock_means axi_clk] - [dict get $clock_means core_clk]}]]

# ----------------------------------------------------------------- skew
# The timer's skew takes the worst launch and capture pair of a clock, with
# derates, CRPR and uncertainty.
foreach check {setup hold} {
    with_output_to_variable text {report_clock_skew -$check -digits 1}
    set skews [dict create]
    set clock_name ""
    foreach line [split $text \n] {
        regexp {^Clock (\S+)} $line -> clock_name
        if {[regexp "^\\s*(\[-0-9.\]+) $check skew" $line -> skew]} {
            dict set skews $clock_name $skew
        }
    }
    foreach clock_name $clock_names {
        if {[dict exists $skews $clock_name]} {
            lappend lines [format "Timer %s skew of %-8s %8.1f" $check $clock_name [dict get $skews $clock_name]]
        } else {
            lappend lines "Timer $check skew of $clock_name: not reported"
            lappend failures "no $check skew reported for $clock_name"
        }
    }
}

if {$failures ne {}} {
    puts [join $lines \n]
    fail [join $failures ", "]
}

# ----------------------------------------------------------------- paths between the clocks
# The clock network delays are read from the worst path's report, so they
# carry the derates that the path saw.
proc network_delays {from to delay_type} {
    with_output_to_variable text {
        report_checks -from $from -to $to -path_delay $delay_type -format full -digits 1
    }
    set delays {}
    foreach line [split $text \n] {
        if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $line -> delay]} {
            lappend delays $delay
        }
    }
    return $delays
}

lappend lines ""
lappend lines [format "%-20s %-6s %8s %8s %8s %8s  %s" \
    "Paths" Check Slack Launch Capture Diff "Worst path"]
foreach {launch capture} {core_clk axi_clk axi_clk core_clk} {
    set from [all_registers -clock $launch -edge_triggered]
    set to   [all_registers -clock $capture -edge_triggered]
    foreach {check delay_type} {setup max hold min} {
        set paths [find_timing_paths -from $from -to $to -path_delay $delay_type]
        if {$paths eq {}} {
            lappend failures "no $check path from $launch to $capture"
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set end   [get_full_name [get_property $path endpoint]]
        lassign [network_delays $from $to $delay_type] launch_delay capture_delay
        if {$capture_delay eq ""} {
            lappend failures "no clock network delay in the $check report from $launch to $capture"
            continue
        }
        lappend lines [format "%-20s %-6s %8.1f %8.1f %8.1f %8.1f  %s -> %s" \
            "$launch to $capture" $check $slack $launch_delay $capture_delay \
            [expr {$capture_delay - $launch_delay}] $start $end]
    }
}

# Over every register pair of the crossing, from the pin latencies above.
lappend lines ""
foreach {launch capture} {core_clk axi_clk axi_clk core_clk} {
    set paths [find_timing_paths -from [all_registers -clock $launch -edge_triggered] \
        -to [all_registers -clock $capture -edge_triggered] -path_delay max \
        -group_path_count 10000 -endpoint_path_count 1]
    set differences {}
    foreach path $paths {
        set start_cell [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
        set end_cell   [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
        if {[dict exists $latency_of $start_cell] && [dict exists $latency_of $end_cell]} {
            lappend differences [expr {[dict get $latency_of $end_cell] - [dict get $latency_of $start_cell]}]
        }
    }
    lassign [spread $differences] count low mean high
    lappend lines [format "%-20s capture less launch latency over %d endpoints: min %.1f, mean %.1f, max %.1f" \
        "$launch to $capture" $count $low $mean $high]
}

file mkdir $reports
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "report_clocks: wrote $report_file"

if {$failures ne {}} {
    fail [join $failures ", "]
}
puts "report_clocks: PASS $clock_corner corner, every clock has sinks"

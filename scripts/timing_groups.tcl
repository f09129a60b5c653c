# =============================================================================
# timing_groups.tcl -- setup endpoints of a routed netlist, for the plan's groups
# =============================================================================
# Environment: CORNER, NETLIST, SPEF, SDC, OUT, SLACK_MAX (ps), and
# CORE_CLK_PERIOD (ps) for the SDC. Writes OUT/endpoints.tsv (the worst path
# to each setup endpoint with less slack than SLACK_MAX) and OUT/worst.rpt
# (the 20 worst of them, pin by pin), for scripts/timing_groups.py.

set corner  $::env(CORNER)
set out     $::env(OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs [glob $lib_dir/asap7sc7p5t_*_LVT_${corner}_nldm_*.lib* $lib_dir/asap7sc7p5t_*_SLVT_${corner}_nldm_*.lib*]
lappend libs $lib_dir/fakeram_256x64.lib

foreach lib $libs {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design tx_sched
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The worst slack is read first: a later search frees the paths of this one.
set worst Inf
foreach path [find_timing_paths -path_delay max] {
    set worst [expr {min($worst, [get_property $path slack])}]
}
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
               -slack_max $::env(SLACK_MAX)]
set table [open $out/endpoints.tsv w]
puts $table "# worst setup slack $worst"
puts $table "slack\tstart\tend\tstart_clock\tend_clock"
foreach path $paths {
    set names {}
    foreach clock [list [get_property $path startpoint_clock] [get_property $path endpoint_clock]] {
        lappend names [expr {$clock eq "" ? "-" : [get_name $clock]}]
    }
    puts $table [join [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                           [get_full_name [get_property $path endpoint]] {*}$names] "\t"]
}
close $table
puts "timing_groups: [llength $paths] endpoints under $::env(SLACK_MAX) ps"

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {input_pins slew cap fanout} -digits 1 > $out/worst.rpt
report_wns -digits 1
report_tns -digits 1

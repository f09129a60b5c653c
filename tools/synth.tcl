# ============================================================================
# synth.tcl -- gatesyn synthesis at the slow corner
# ============================================================================
# Settings come from tools/synth.mk through the environment: SYNTH_OUT,
# SYNTH_LIBS, SYNTH_PARAMETERS, SYNTH_KEEP and RTL_FILES.

set out_dir    $::env(SYNTH_OUT)
set rtl_files  $::env(RTL_FILES)
set parameters $::env(SYNTH_PARAMETERS)
set kept       $::env(SYNTH_KEEP)
file mkdir $out_dir
set_thread_count 4

# ---------------------------------------------------------------- libraries
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# ---------------------------------------------------------------- cells
# Flops must be DFFHQN, which the layout swaps for their SDFH scan twins, so
# the flops without a twin are barred. So are the clock gates, but for the
# cell that the clock gate wrapper instantiates.
set gate_cells {}
foreach file $rtl_files {
    set source [open $file]
    lappend gate_cells {*}[regexp -all -inline {\mICG\w+_ASAP7_75t_\w+} [read $source]]
    close $source
}

set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG*
    DFFHQx4* DFFLQ* DFFASR*
}
unset_dont_use [lsort -unique $gate_cells]

# ---------------------------------------------------------------- design rules
# Registers keep their RTL names and polarity, so the equivalence and RTL
# checks can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------- design
set read_options {}
foreach parameter $parameters {
    lappend read_options -parameter $parameter
}
read_rtl -top tx_sched {*}$read_options $rtl_files

# Kept modules only serve the count of cells by unit.
if {[llength $kept]} {
    set_keep_hierarchy $kept
}

read_sdc -read_dir /opt/signoff constraints/tx_sched_func.sdc

# ---------------------------------------------------------------- synthesis
synthesize -effort high -stages $out_dir/stages

# ---------------------------------------------------------------- reports
report_results                               > $out_dir/results.txt
report_cell_usage                            > $out_dir/cell_usage.txt
report_estimate                              > $out_dir/estimate.txt
report_checks -path_count 50                 > $out_dir/paths.txt
report_checks -path_count 20000 -format end  > $out_dir/endpoints.txt

# SLVT share of all cells, macros and clock gates included
set total 0
set slvt 0
set area 0.0
foreach cell [get_cells *] {
    incr total
    set area [expr {$area + [get_property $cell area]}]
    if {[string match *_SL [get_property $cell ref_name]]} {
        incr slvt
    }
}
set summary [open $out_dir/summary.txt w]
puts $summary [format "%-12s %s"   parameters [expr {[llength $parameters] ? $parameters : "default"}]]
puts $summary [format "%-12s %d"   cells      $total]
puts $summary [format "%-12s %.1f" area_um2   $area]
puts $summary [format "%-12s %d"   slvt_cells $slvt]
puts $summary [format "%-12s %.1f" slvt_pct   [expr {100.0 * $slvt / max($total, 1)}]]
close $summary

write_netlist $out_dir/netlist.v

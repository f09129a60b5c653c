# =============================================================================
# report_ir.tcl -- static IR drop of the placed grid, SRAMs at 3 mW
# =============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set LIB_CORNER TT
source $flow_dir/libs.tcl
set_thread_count $::env(NUM_CORES)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/2_place.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------- power
# Cells take the vectorless estimate at the typical corner; each SRAM takes
# the specification's 3 mW at full access rate.
set supply 0.70
set sram_power 0.003
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $MACRO_MASTER} {
        set_pdnsim_inst_power -inst [$inst getName] -power $sram_power
    }
}
report_power > $reports/2_place_power_tt.rpt

# ----------------------------------------------------------------- drop
# The chip grid lands on every M7 strap, so the straps are the sources.
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
    analyze_power_grid -net $net -source_type STRAPS \
        -voltage_file $reports/2_place_ir_$net.csv -error_file $reports/2_place_ir_$net.err
}

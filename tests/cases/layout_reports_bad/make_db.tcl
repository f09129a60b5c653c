# =============================================================================
# make_db.tcl -- small database that the layout reports must reject
# =============================================================================

set platform $::env(PLATFORM_DIR)
set case_dir [file dirname [file normalize [info script]]]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_def $case_dir/small.def

file mkdir $::env(RESULTS_DIR)
write_db $::env(RESULTS_DIR)/5_final.odb
file copy -force $case_dir/small.spef $::env(RESULTS_DIR)/5_final.spef

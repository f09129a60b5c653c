# =============================================================================
# check_reach.tcl -- farthest pin of one spare against SPARE_JOIN_MAX
# =============================================================================

set platform $::env(PLATFORM_DIR)
set case_dir [file dirname [file normalize [info script]]]
set flow_dir [file normalize $case_dir/../../../flow]
source $flow_dir/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_def $case_dir/spares.def
source $flow_dir/eco_common.tcl

# The gate is named by the spare's output net, eco_NAME, as the stage does.
set spare [eco_find_inst $::env(REACH_SPARE)]
set gate [string range [[[eco_iterm $spare Y] getNet] getName] 4 end]
set problem [eco_spare_reach $gate $spare $SPARE_JOIN_MAX]
puts [lindex $eco_log end]
if {$problem ne ""} {
    puts "eco_reach: FAIL $problem"
    exit 1
}
puts "eco_reach: PASS"

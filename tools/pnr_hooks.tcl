# =============================================================================
# pnr_hooks.tcl -- laypnr options and checks for the layout stages
# =============================================================================

# ----------------------------------------------------------------- clock tree
# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
dict set tool_options clock_tree_synthesis \
    [list -max_skew $CTS_MAX_SKEW -max_sink_slew $CTS_MAX_SINK_SLEW]

# ----------------------------------------------------------------- final router check
# The router's checker runs again on the filled layout and writes what it
# finds to the report. It routes nothing.
proc check_final_routing {report} {
    detailed_route -check_only -output_drc $report
}

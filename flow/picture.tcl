# =============================================================================
# picture.tcl -- layout picture of a placed or routed DEF
# =============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)

# The grid hides everything below it, so supply nets are left out. Signal
# and clock wires are drawn only where PICTURE_WIRES is 1, since on a placed
# design they hide the cells.
set arguments {}
foreach option {Nets/Power Nets/Ground} {
    lappend arguments -display_option [list $option false]
}
if {![info exists ::env(PICTURE_WIRES)] || $::env(PICTURE_WIRES) ne "1"} {
    foreach option {Nets/Signal Nets/Clock} {
        lappend arguments -display_option [list $option false]
    }
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$arguments $::env(PICTURE_FILE)

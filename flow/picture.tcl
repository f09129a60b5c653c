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

# The grid hides the cells, so only cells, macros and the outline are drawn.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
    lappend options [list "Layers/$layer" false]
}
set arguments {}
foreach option $options {
    lappend arguments -display_option $option
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$arguments $::env(PICTURE_FILE)

# =============================================================================
# picture.tcl -- layout picture of a placed or routed DEF
# =============================================================================

source [file dirname [file normalize [info script]]]/settings.tcl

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

# ----------------------------------------------------------------- SRAM outlines
# The routing covers the SRAMs, so where PICTURE_MACROS is 1 each one is
# outlined, tinted by side and labelled with its bank over the wires. Only a
# GUI session draws selections and labels.
if {[info exists ::env(PICTURE_MACROS)] && $::env(PICTURE_MACROS) eq "1"} {
    if {![gui::enabled]} {
        error "picture: the SRAM outlines need a GUI session (openroad -gui)"
    }
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $MACRO_MASTER} {
            continue
        }
        set name  [$inst getName]
        set label $name
        set side  a
        if {[regexp $MACRO_BANK_PATTERN $name -> bank] && [regexp $MACRO_SIDE_PATTERN $name -> side]} {
            set label [scan $bank %d]$side
        }
        set box [$inst getBBox]
        gui::highlight_inst $name [expr {$side eq "a" ? 4 : 5}]
        gui::selection_add_inst $name
        gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $label center white 9
        incr count
    }
    if {$count == 0} {
        error "picture: no $MACRO_MASTER instance to outline"
    }
    puts "picture: $count SRAMs outlined"

    # A GUI session saves its window's view, so the die is given as the area.
    # The margin keeps the pin markers in the picture.
    set die    [$block getDieArea]
    set margin [expr {([$die xMax] - [$die xMin]) / 40.0 / $dbu}]
    lappend arguments -area [list \
        [expr {[$die xMin] / double($dbu) - $margin}] [expr {[$die yMin] / double($dbu) - $margin}] \
        [expr {[$die xMax] / double($dbu) + $margin}] [expr {[$die yMax] / double($dbu) + $margin}]]
}

save_image -resolution $::env(PICTURE_RESOLUTION) {*}$arguments $::env(PICTURE_FILE)

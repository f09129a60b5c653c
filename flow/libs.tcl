# =============================================================================
# libs.tcl -- technology, cell and macro views by corner
# =============================================================================

set platform $::env(PLATFORM_DIR)
set vt_names {L LVT R RVT SL SLVT}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $VT_FLAVOURS {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/${MACRO_MASTER}.lef

# ----------------------------------------------------------------- corners
# A stage that sets lib_corners before this file times every corner named;
# the others time LIB_CORNER alone.
if {![info exists lib_corners]} {
    set lib_corners [list $LIB_CORNER]
}
set corner_option {}
if {[llength $lib_corners] > 1} {
    define_corners {*}$lib_corners
}

foreach corner $lib_corners {
    if {[llength $lib_corners] > 1} {
        set corner_option [list -corner $corner]
    }
    foreach flavour $VT_FLAVOURS {
        set vt [dict get $vt_names $flavour]
        foreach part {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SEQ_220123.lib SIMPLE_211120.lib.gz} {
            lassign [split $part _] group suffix
            read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${suffix}
        }
    }

    # The SRAM has a typical view only, read at every corner.
    read_liberty {*}$corner_option $platform/lib/NLDM/${MACRO_MASTER}.lib
}

# ----------------------------------------------------------------- setup repair
# Setup repair may swap cells to the SLVT flavour (SETUP_VT_FLAVOUR), within
# the specification's share of at most 25% of all cells (section 9.6). Design
# repair, hold repair and the clock tree keep to the LVT cells, so the
# flavour stays in DONT_USE_CELLS and is freed only around setup repair. Its
# masters that another don't-use pattern bars stay barred.
proc setup_vt_masters {} {
    global DONT_USE_CELLS SETUP_VT_FLAVOUR
    set masters {}
    foreach lib_cell [get_lib_cells *_$SETUP_VT_FLAVOUR] {
        set name [get_name $lib_cell]
        set barred 0
        foreach pattern $DONT_USE_CELLS {
            if {$pattern ne "*_$SETUP_VT_FLAVOUR" && [string match $pattern $name]} {
                set barred 1
            }
        }
        if {!$barred} {
            lappend masters $name
        }
    }
    return [lsort -unique $masters]
}

proc repair_setup {args} {
    set masters [setup_vt_masters]
    if {[llength $masters] == 0} {
        error "repair_setup: no $::SETUP_VT_FLAVOUR master is free for setup repair"
    }
    unset_dont_use $masters
    repair_timing -setup {*}$args
    set_dont_use $masters
}

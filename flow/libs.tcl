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

# =============================================================================
# libs.tcl -- technology, cell and macro views at one corner
# =============================================================================

set platform $::env(PLATFORM_DIR)
set vt_names {L LVT R RVT SL SLVT}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $VT_FLAVOURS {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/${MACRO_MASTER}.lef

foreach flavour $VT_FLAVOURS {
    set vt [dict get $vt_names $flavour]
    foreach part {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SEQ_220123.lib SIMPLE_211120.lib.gz} {
        lassign [split $part _] group suffix
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${LIB_CORNER}_nldm_${suffix}
    }
}
read_liberty $platform/lib/NLDM/${MACRO_MASTER}.lib

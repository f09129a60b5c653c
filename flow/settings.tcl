# =============================================================================
# settings.tcl -- layout settings of tx_sched by flow stage
# =============================================================================

# ----------------------------------------------------------------- libraries
set VT_FLAVOURS              {L SL}
set LIB_CORNER               SS
set MACRO_MASTER             fakeram_256x64

# ----------------------------------------------------------------- floorplan
set CORE_UTILIZATION         0.66
set DIE_ASPECT               2.0
set DIE_ASPECT_RANGE         {1.99 2.01}
set CORE_MARGIN              2.16
set PLACE_SITE               asap7sc7p5t

# Core area in um2. Release 1.3 takes the smallest 2:1 die of whole rows
# that holds the rate fix at the placement limit (629 rows), derived in the
# floorplan document. Release 1.2 had 626 rows.
set CORE_AREA                58400.0

# ----------------------------------------------------------------- macros
# Bank number and side (a: dynamic SRAM A, b: static SRAM B) are taken from
# each SRAM's hierarchical name.
set MACRO_BANK_PATTERN       {bank\D*(\d+)}
set MACRO_SIDE_PATTERN       {sram_?([ab])\M}
set MACRO_BANKS_PER_ROW      8
set MACRO_ORIENT_A           MY
set MACRO_ORIENT_B           R0
set MACRO_HALO               {1.0 1.0}
set MACRO_CHANNEL_MIN        5.0
set MACRO_EDGE_TOLERANCE     0.05
set CHANNEL_MOUTH_DEPTH      3.0

# ----------------------------------------------------------------- taps
set TAP_CELL_NAME            TAPCELL_ASAP7_75t_L
set TAP_DISTANCE             25
set TAP_LIMIT                30

# ----------------------------------------------------------------- power grid
# M6 runs at PDN_M6's pitch over the whole core and at half of it in the band
# between the SRAM rows, where the cells draw most. Over the rows the wider
# pitch leaves M6 tracks to the row buses.
set PDN_RAIL_WIDTH           0.018
set PDN_M5                   {width 0.216 spacing 0.072 pitch 5.4  offset 1.0}
set PDN_M6                   {width 0.288 spacing 0.096 pitch 10.8 offset 2.0}
set PDN_M7                   {width 0.544 spacing 0.096 pitch 10.8 offset 3.0}
set PDN_SRAM_M5              {width 0.120 spacing 0.072 pitch 5.4  offset 1.0}
set PDN_M6_M7_CUT_PITCH      0.078
set PDN_PIN_LAYER            M7

# ----------------------------------------------------------------- pins
set IO_PLACER_H              {M4 M6}
set IO_PLACER_V              {M5 M7}
set IO_MIN_DISTANCE          2

# Pin ranges as fractions of the edge. The west and east ranges are fractions
# of the band between the macro rows.
#   ports                                       edge    from    to
set PIN_RANGES {
    {grant0_*  grant1_*}                        left    0.05    0.95
    {desc_*}                                    right   0.05    0.95
    {setup_*}                                   top     0.10    0.40
    {cmpl_*}                                    top     0.42    0.52
    {s_axi_*}                                   top     0.54    0.90
    {scan_in*}                                  bottom  0.38    0.47
    {core_clk axi_clk core_rst_n axi_rst_n scan_en} bottom 0.47 0.53
    {scan_out*}                                 bottom  0.53    0.62
}

# ----------------------------------------------------------------- scan
set SCAN_SWAP                {{^DFFHQNx([123])_(ASAP7_75t_[A-Z]+)$} {SDFHx\1_\2}}
set SCAN_CELL_PATTERN        {^SDFHx[0-9]_ASAP7_75t_}
set SCAN_ENABLE              scan_en
set SCAN_CHAINS              16
set SCAN_IN                  scan_in
set SCAN_OUT                 scan_out
set SCAN_CLOCKS              {core_clk axi_clk}
set SCAN_OUT_BUFFER          BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------- placement
set PLACE_DENSITY            0.60
set MIN_ROUTING_LAYER        M2
set MAX_ROUTING_LAYER        M7
set MIN_CLK_ROUTING_LAYER    M4
set DONT_USE_CELLS           {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_SL}
set PLACE_UTILIZATION_MAX    0.75
# Flavour that setup repair alone may use (libs.tcl, repair_setup)
set SETUP_VT_FLAVOUR         SL
set SLEW_MARGIN              15
set CAP_MARGIN               10

# ----------------------------------------------------------------- spare cells
# Groups on a grid over the band, and one in each channel. The pitch keeps
# every register within SPARE_REACH of a group. Each group holds the cells
# below, all LVT.
set SPARE_PITCH              {30.0 23.0}
set SPARE_REACH              25.0
# Farthest pin that a used spare may join, in um (Floorplan document, section 13)
set SPARE_JOIN_MAX           95.0
set SPARE_TIE_LOW            TIELOx1_ASAP7_75t_L
#   kind      master                   count
set SPARE_MIX {
    inv       INVx2_ASAP7_75t_L        2
    buf       BUFx2_ASAP7_75t_L        2
    nand2_    NAND2x1_ASAP7_75t_L      2
    nor2_     NOR2x1_ASAP7_75t_L       2
    and2_     AND2x2_ASAP7_75t_L       1
    or2_      OR2x2_ASAP7_75t_L        1
    aoi21_    AOI21x1_ASAP7_75t_L      1
    oai21_    OAI21x1_ASAP7_75t_L      1
    aoi22_    AOI22x1_ASAP7_75t_L      1
    oai22_    OAI22x1_ASAP7_75t_L      1
    mux       AO22x1_ASAP7_75t_L       1
    tiehi     TIEHIx1_ASAP7_75t_L      1
    flop      SDFHx1_ASAP7_75t_L       1
}

# ----------------------------------------------------------------- clock tree
# Times in ps. The skew bound is the port register window of the sign-off
# limits, and the sink slew the clock pin limit at the typical corner.
set CLOCK_WIRE_LAYER         M5
set CTS_ROOT_BUFFER          BUFx12_ASAP7_75t_L
set CTS_MAX_SKEW             25
set CTS_MAX_SINK_SLEW        60
set MACRO_CLOCK_PIN          clk
set GATE_CLOCK_PIN           CLK
set GATE_OUTPUT_PIN          GCLK
set SRAM_CLOCK_TAP_PATTERN   {^ICG}
set SRAM_CLOCK_BUFFER        BUFx4_ASAP7_75t_L
# Sizes that an SRAM gate may take for the wire to its buffer
set SRAM_GATE_MASTERS        {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
                              ICGx5_ASAP7_75t_L}
# The ranked list's entry gates
set LIST_GATE_PATTERN        {^u_rank_list\.g_entry\\?\[\d+\\?\]\.u_gate}
# Slew that an SRAM gate is sized for, about the leaves' own aim (ps)
set SRAM_GATE_MAX_SLEW       35
# Routing took up to 3.6 ps of fast-corner hold between the global-route
# estimate and the extracted layout. A repair margin of 10 ps gave the fast
# corner +8.3 ps in sign-off on the release 1.2 outline, against +7.1 ps at
# 6 ps, for 77 more cells.
set HOLD_MARGIN              10
set HOLD_BUFFER_CELLS        {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set REPAIR_CORNERS           {SS FF}
# Setup slack that repair after the tree and on global routes aims at (ps):
# sign-off's aim of +10 ps, which repair at 0 never works towards.
set SETUP_MARGIN             10
# Slack that the timing ECO on the routed layout aims at (ps). Its one
# extraction read into both corners saw +4.7 ps of hold at FF where sign-off,
# one corner at a time, found -4.7 ps on a scan input.
set ECO_SETUP_MARGIN         10
set ECO_HOLD_MARGIN          10
set CLOCK_BALANCE_CLOCKS     {core_clk axi_clk}
set CLOCK_BALANCE_BUFFER     BUFx4_ASAP7_75t_L
set CLOCK_BALANCE_LIMIT      8

# ----------------------------------------------------------------- routing
set ROUTE_LAYER_ADJUSTMENT   0.25
set FILL_CELLS               {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                              DECAPx1_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
                              FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# =============================================================================
# status_grant_held_spares.tcl -- STATUS[3] and VERSION on spare cells
# =============================================================================
# Sources: q REGISTER (its QN net), port NAME (the net behind the port's
# buffer), gate NAME (a gate of this patch), pin INSTANCE PIN (the net on
# that pin before the patch), high (the TIEHI of the gate's own group).
# An AO22 with both B inputs on the old data net is an OR of the old data and
# the new term, so no tie cell is needed.

set ready0 {u_grant_intake.port_ready[0]$_SDFF_PP0_}
set ready1 {u_grant_intake.port_ready[1]$_SDFF_PP0_}
set init   {u_core_status.init_done$_SDFF_PP0_}
set reset  {u_reset_core.logic_rst$_DFF_P_}
set rvalid {u_axi_regs.s_axi_rvalid$_DFFE_PP_}
set rspare {u_axi_regs.r_spare_valid$_DFF_P_}
set held   {u_axi_regs.ar_held$_DFF_P_}
set rdata0 {u_axi_regs.s_axi_rdata[0]$_DFFE_PP_}
set rdata3 {u_axi_regs.s_axi_rdata[3]$_DFFE_PP_}
set spare0 {u_axi_regs.r_spare_data[0]$_DFFE_PP_}
set spare3 {u_axi_regs.r_spare_data[3]$_DFFE_PP_}
for {set bit 0} {$bit < 10} {incr bit} {
    set word($bit) "u_axi_regs.ar_word\[$bit\]\$_DFFE_PP_"
}

# ----------------------------------------------------------------- grant_held
# Set once init_done is 1 and a grant lane is valid and not ready; only the
# core reset clears it. The flop holds the bit, so its QN is the inverse.
spare_gate x        aoi22_ [list A1 [list port grant0_valid] A2 [list q $ready0] \
                                 B1 [list port grant1_valid] B2 [list q $ready1]]
spare_gate nc       or2_   [list A [list q $init] B {gate x}]
spare_gate hc       nand2_ {A {gate grant_held} B {gate nc}}
spare_gate next     and2_  [list A [list q $reset] B {gate hc}]
spare_flop grant_held $init {D {gate next}}

# ----------------------------------------------------------------- address decode
# ar_word is 0 for VERSION and 3 for STATUS.
spare_gate upper98  nand2_ [list A [list q $word(9)] B [list q $word(8)]]
spare_gate upper76  nand2_ [list A [list q $word(7)] B [list q $word(6)]]
spare_gate upper54  nand2_ [list A [list q $word(5)] B [list q $word(4)]]
spare_gate upper32  nand2_ [list A [list q $word(3)] B [list q $word(2)]]
spare_gate zero96   nor2_  {A {gate upper98} B {gate upper76}}
spare_gate zero52   nor2_  {A {gate upper54} B {gate upper32}}
spare_gate zero92   and2_  {A {gate zero96} B {gate zero52}}
spare_gate low3     nor2_  [list A [list q $word(1)] B [list q $word(0)]]
spare_gate low0     and2_  [list A [list q $word(1)] B [list q $word(0)]]
spare_gate status_n nand2_ {A {gate zero92} B {gate low3}}
spare_gate bit3     nor2_  {A {gate status_n} B {gate grant_held}}
spare_gate bit0     and2_  {A {gate zero92} B {gate low0}}

# ----------------------------------------------------------------- read data loads
# The output register loads read data when r_load is 1 and the spare entry is
# empty; the spare entry loads it when a read is performed and r_load is 0.
spare_gate load_n   oai21_ [list A1 [list q $rvalid] A2 [list port s_axi_rready] B [list q $rspare]]
spare_gate load     inv    {A {gate load_n}}
spare_gate busy     nor2_  [list A [list q $held] B [list q $rvalid]]
spare_gate take_n   nand2_ [list A {gate busy} B [list q $rspare]]
spare_gate take     nor2_  {A {gate take_n} B {port s_axi_rready}}

# ----------------------------------------------------------------- data registers
spare_gate rdata3_d mux [list A1 {gate bit3} A2 {gate load} B1 [list pin $rdata3 D] B2 [list pin $rdata3 D]]
spare_gate rdata0_d mux [list A1 {gate bit0} A2 {gate load} B1 [list pin $rdata0 D] B2 [list pin $rdata0 D]]
spare_gate spare3_d mux [list A1 {gate bit3} A2 {gate take} B1 [list pin $spare3 D] B2 [list pin $spare3 D]]
spare_gate spare0_d mux [list A1 {gate bit0} A2 {gate take} B1 [list pin $spare0 D] B2 [list pin $spare0 D]]

rewire $rdata3 D {gate rdata3_d}
rewire $rdata0 D {gate rdata0_d}
rewire $spare3 D {gate spare3_d}
rewire $spare0 D {gate spare0_d}

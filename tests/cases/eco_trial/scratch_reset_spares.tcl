# =============================================================================
# scratch_reset_spares.tcl -- SCRATCH[0] reset to 1 on spare cells
# =============================================================================
# The register loads 0 during the register bus reset, so its new data input is
# the old one or the reset. The reset flop's QN is the inverted reset.

set scratch0 {u_axi_regs.scratch[0]$_DFFE_PP_}
set reset    {u_reset_axi.logic_rst$_DFF_P_}

spare_gate reset_on inv  [list A [list q $reset]]
spare_gate data0    or2_ [list A [list pin $scratch0 D] B {gate reset_on}]

rewire $scratch0 D {gate data0}

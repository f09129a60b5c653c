// ============================================================================
// no_hold.v -- small netlist without hold cells
// ============================================================================

module tx_sched (core_clk, scan_en, flag);
  input core_clk;
  input scan_en;
  output flag;
  wire clknet_0_core_clk;
  wire count_n;
  wire count_d;
  wire sweep_n;
  wire sweep_d;

  BUFx12_ASAP7_75t_L clkbuf_0_core_clk (
    .A(core_clk),
    .Y(clknet_0_core_clk)
  );
  SDFHx1_ASAP7_75t_L \u_transmit.count[0]$_DFF_P_  (
    .CLK(clknet_0_core_clk),
    .D(count_d),
    .SE(scan_en),
    .SI(sweep_n),
    .QN(count_n)
  );
  INVx1_ASAP7_75t_L _1_ (
    .A(count_n),
    .Y(count_d)
  );
  SDFHx1_ASAP7_75t_L \bank_row[0].u_bank.sweep_address[0]$_DFFE_PP_  (
    .CLK(clknet_0_core_clk),
    .D(sweep_d),
    .SE(scan_en),
    .SI(count_n),
    .QN(sweep_n)
  );
  INVx1_ASAP7_75t_L _2_ (
    .A(sweep_n),
    .Y(sweep_d)
  );
  BUFx2_ASAP7_75t_L output1 (
    .A(sweep_d),
    .Y(flag)
  );
  fakeram_256x64 \bank_row[0].u_bank.u_sram_a.u_macro  (
    .clk(clknet_0_core_clk),
    .ce_in(sweep_d),
    .we_in(count_d)
  );
endmodule

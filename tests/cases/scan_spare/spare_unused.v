// =============================================================================
// spare_unused.v -- one scan chain and an unused spare flop
// =============================================================================

module scan_spare (clk, d, scan_en, scan_in, scan_out, q);
  input clk;
  input d;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  output q;

  wire q0, q1, q2, spare_g00_lo;

  // ----------------------------------------------------------------- chain 0
  SDFHx1_ASAP7_75t_L r0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_L r1 (.CLK(clk), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
  SDFHx1_ASAP7_75t_L r2 (.CLK(clk), .D(q1), .SE(scan_en), .SI(q1), .QN(q2));
  BUFx2_ASAP7_75t_L scan_out_buffer (.A(q2), .Y(scan_out[0]));
  NAND2x1_ASAP7_75t_L u_out (.A(q0), .B(q2), .Y(q));

  // ----------------------------------------------------------------- spare group
  TIELOx1_ASAP7_75t_L spare_g00_tielo (.L(spare_g00_lo));
  SDFHx1_ASAP7_75t_L spare_g00_flop0 (.CLK(spare_g00_lo), .D(spare_g00_lo), .SE(spare_g00_lo), .SI(spare_g00_lo));
  NAND2x1_ASAP7_75t_L spare_g00_nand2_0 (.A(spare_g00_lo), .B(spare_g00_lo));
endmodule

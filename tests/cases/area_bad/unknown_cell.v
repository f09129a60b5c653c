// ============================================================================
// unknown_cell.v -- netlist with a cell that no Liberty file holds
// ============================================================================

module area_bad (clk, select, a, b, q);
  input clk;
  input select;
  input a;
  input b;
  output q;
  wire picked;
  wire stored_n;

  MUX2x1_ASAP7_75t_L \u_core_status.pick  (
    .A(a),
    .B(b),
    .S(select),
    .Y(picked)
  );
  DFFHQNx1_ASAP7_75t_L \u_core_status.stored$_DFF_P_  (
    .CLK(clk),
    .D(picked),
    .QN(stored_n)
  );
  INVx1_ASAP7_75t_L _1_ (
    .A(stored_n),
    .Y(q)
  );
endmodule

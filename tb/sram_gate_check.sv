// ============================================================================
// sram_gate_check.sv -- SRAM clock edges of a bank against its enables
// ============================================================================

module sram_gate_check (
  input logic clk,
  input logic rst,
  input logic a_clock,
  input logic a_ce,
  input logic b_clock,
  input logic b_ce,
  input logic setup_write
);

  longint unsigned a_edges;
  longint unsigned b_edges;
  longint unsigned b_idle_edges;

  initial begin
    a_edges      = 0;
    b_edges      = 0;
    b_idle_edges = 0;
  end

  // SRAM A is clocked exactly when its ce_in is high. SRAM B is clocked when
  // its ce_in is high, and may be clocked with ce_in low only at a setup's
  // write edge.
  always @(posedge clk) begin
    if (!rst) begin
      if (a_clock !== a_ce)
        $error("SRAM GATE ERROR %m: SRAM A clock enable %b with ce_in %b", a_clock, a_ce);
      if (b_ce === 1'b1 && b_clock !== 1'b1)
        $error("SRAM GATE ERROR %m: SRAM B ce_in high with its clock stopped");
      if (b_clock === 1'b1 && b_ce !== 1'b1 && setup_write !== 1'b1)
        $error("SRAM GATE ERROR %m: SRAM B clocked with ce_in low outside a setup's write edge");
      a_edges      <= a_edges + (a_clock === 1'b1 ? 1 : 0);
      b_edges      <= b_edges + (b_clock === 1'b1 ? 1 : 0);
      b_idle_edges <= b_idle_edges + (b_clock === 1'b1 && b_ce !== 1'b1 ? 1 : 0);
    end
  end

  final begin
    $display("SRAM GATE CHECK %m: %0d SRAM A edges, %0d SRAM B edges, %0d of them with ce_in low",
             a_edges, b_edges, b_idle_edges);
  end

endmodule

bind bank sram_gate_check u_sram_gate_check (
  .clk         (clk),
  .rst         (rst),
  .a_clock     (sram_a_clock_enable),
  .a_ce        (sram_a_ce),
  .b_clock     (sram_b_clock_enable),
  .b_ce        (sram_b_ce),
  .setup_write (op_active && op_setup)
);

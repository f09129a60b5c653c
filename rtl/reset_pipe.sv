// ============================================================================
// reset_pipe.sv -- synchronous reset pipeline with port and logic taps
// ============================================================================

module reset_pipe (
  input  logic clk,
  input  logic rst_n,
  output logic port_rst,
  output logic logic_rst
);

  // ---------------------------------------------------------------- taps
  // The port tap leads the logic tap by one edge, so port readies and valids
  // are cleared one edge before the logic behind them.
  always_ff @(posedge clk) begin
    port_rst  <= !rst_n;
    logic_rst <= port_rst;
  end

endmodule

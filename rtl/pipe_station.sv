// ============================================================================
// pipe_station.sv -- one register stage with valid
// ============================================================================

module pipe_station #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Data is taken every cycle and is meaningful only with out_valid.
  always_ff @(posedge clk) begin
    out_data <= in_data;
  end

endmodule

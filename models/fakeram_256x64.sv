// ============================================================================
// fakeram_256x64.sv -- simulation model of the 256x64 SRAM macro
// ============================================================================

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  // Contents start unknown: the array has no initial value.
  logic [63:0] memory [256];

  // ---------------------------------------------------------------- access
  // A write replaces the whole word, and the read port returns the word
  // held before the edge. The output keeps its value while ce_in is low.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule

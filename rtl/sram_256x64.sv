// ============================================================================
// sram_256x64.sv -- single-port 256x64 SRAM wrapper
// ============================================================================

module sram_256x64 (
  input  logic        clk,
  input  logic        clock_enable,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic macro_clk;

  // The macro's clock pin draws its energy on every edge, ce_in or not, so
  // the clock runs only in cycles that clock_enable marks. It must be high
  // in every cycle in which ce is.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (ce)
  );

endmodule

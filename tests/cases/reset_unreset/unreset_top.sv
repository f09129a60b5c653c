// ============================================================================
// unreset_top.sv -- tx_sched ports with one unreset valid register
// ============================================================================

module unreset_top (
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,
  input  logic         grant0_valid,
  output logic         grant0_ready,
  input  logic [63:0]  grant0_data,
  input  logic         grant1_valid,
  output logic         grant1_ready,
  input  logic [63:0]  grant1_data,
  input  logic         setup_valid,
  output logic         setup_ready,
  input  logic [127:0] setup_data,
  output logic         cmpl_valid,
  input  logic         cmpl_ready,
  output logic [31:0]  cmpl_data,
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [95:0]  desc_data,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ---------------------------------------------------------------- core side
  // desc_valid is held in a register that no reset clears. With no grant it
  // is never set, and an unknown valid never completes a transfer, so it
  // stays unknown.
  logic desc_pending;
  logic core_rst;

  always_ff @(posedge core_clk) begin
    core_rst <= !core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (grant0_valid) begin
      desc_pending <= 1'b1;
    end else if (desc_valid && desc_ready) begin
      desc_pending <= 1'b0;
    end
  end

  assign desc_valid   = desc_pending;
  assign desc_data    = '0;
  assign grant0_ready = !core_rst;
  assign grant1_ready = !core_rst;
  assign setup_ready  = !core_rst;
  assign cmpl_valid   = 1'b0;
  assign cmpl_data    = '0;

  // ---------------------------------------------------------------- axi side
  logic axi_rst;

  always_ff @(posedge axi_clk) begin
    axi_rst <= !axi_rst_n;
  end

  assign s_axi_awready = !axi_rst;
  assign s_axi_wready  = !axi_rst;
  assign s_axi_arready = !axi_rst;
  assign s_axi_bvalid  = 1'b0;
  assign s_axi_bresp   = 2'b00;
  assign s_axi_rvalid  = 1'b0;
  assign s_axi_rdata   = '0;
  assign s_axi_rresp   = 2'b00;
  assign scan_out      = '0;

endmodule

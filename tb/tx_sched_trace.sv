// ============================================================================
// tx_sched_trace.sv -- port trace of tx_sched against release 1.7
// ============================================================================

`timescale 1ns/1ps

module tx_sched_trace #(
  parameter int RANK_ENTRIES = 32
) (
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,
  input  logic         grant0_valid,
  input  logic         grant0_ready,
  input  logic [63:0]  grant0_data,
  input  logic         grant1_valid,
  input  logic         grant1_ready,
  input  logic [63:0]  grant1_data,
  input  logic         setup_valid,
  input  logic         setup_ready,
  input  logic [127:0] setup_data,
  input  logic         cmpl_valid,
  input  logic         cmpl_ready,
  input  logic [31:0]  cmpl_data,
  input  logic         desc_valid,
  input  logic         desc_ready,
  input  logic [95:0]  desc_data,
  input  logic         s_axi_awvalid,
  input  logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  input  logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  input  logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  input  logic [31:0]  s_axi_rdata,
  input  logic [1:0]   s_axi_rresp,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  input  logic [15:0]  scan_out
);

  // ---------------------------------------------------------------- release 1.7 shadow
  // The shadow shares the SRAM macro model and the clock gate cell model with
  // the block. They stand for hard cells, not for RTL of the release, so one
  // model of each keeps the comparison on the RTL. trace-reference-lint
  // checks that both are still release 1.7's files.
  logic         shadow_grant0_ready;
  logic         shadow_grant1_ready;
  logic         shadow_setup_ready;
  logic         shadow_cmpl_valid;
  logic [31:0]  shadow_cmpl_data;
  logic         shadow_desc_valid;
  logic [95:0]  shadow_desc_data;
  logic         shadow_s_axi_awready;
  logic         shadow_s_axi_wready;
  logic         shadow_s_axi_bvalid;
  logic [1:0]   shadow_s_axi_bresp;
  logic         shadow_s_axi_arready;
  logic         shadow_s_axi_rvalid;
  logic [31:0]  shadow_s_axi_rdata;
  logic [1:0]   shadow_s_axi_rresp;
  logic [15:0]  shadow_scan_out;

  r17_tx_sched #(.RANK_ENTRIES(RANK_ENTRIES)) shadow (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .grant0_valid  (grant0_valid),
    .grant0_ready  (shadow_grant0_ready),
    .grant0_data   (grant0_data),
    .grant1_valid  (grant1_valid),
    .grant1_ready  (shadow_grant1_ready),
    .grant1_data   (grant1_data),
    .setup_valid   (setup_valid),
    .setup_ready   (shadow_setup_ready),
    .setup_data    (setup_data),
    .cmpl_valid    (shadow_cmpl_valid),
    .cmpl_ready    (cmpl_ready),
    .cmpl_data     (shadow_cmpl_data),
    .desc_valid    (shadow_desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (shadow_desc_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (shadow_s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (shadow_s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (shadow_s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (shadow_s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (shadow_s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (shadow_s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (shadow_s_axi_rdata),
    .s_axi_rresp   (shadow_s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (shadow_scan_out)
  );

  // ---------------------------------------------------------------- start state
  // The comparison is exact from the first edge of either clock. The copies
  // start equal only because the bench's runs leave Verilator at its default
  // start state of zero in every variable (+verilator+rand+reset+0). A random
  // start gives the copies different values in registers that no reset
  // reaches, and some of them drive data ports until they are first loaded,
  // so starting at the first reset would not be exact either. Such a run is
  // reported as not compared. A four-state simulator starts both copies at
  // X, which !== takes as equal.
  int  reset_mode;
  bit  random_start;

  initial begin
    random_start = $value$plusargs("verilator+rand+reset+%d", reset_mode) && reset_mode != 0;
    $display("TRACE shadow r17_tx_sched, RANK_ENTRIES %0d", RANK_ENTRIES);
  end

  // ---------------------------------------------------------------- comparison
  localparam int REPORTED = 8;

  longint core_edges;
  longint axi_edges;
  longint mismatch_edges;
  longint port_mismatches;
  realtime last_mismatch;

  function automatic void report(string port, string clock_name, longint cycle, logic [127:0] value,
                                 logic [127:0] expected);
    port_mismatches++;
    if (port_mismatches <= REPORTED)
      $error("TRACE %s differs at %0.3f ns, %s cycle %0d: %0h, release 1.7 %0h",
             port, $realtime, clock_name, cycle, value, expected);
  endfunction

`define TRACE_PORT(port) \
    if (port !== shadow_``port) begin \
      report(`"port`", clock_name, cycle, 128'(port), 128'(shadow_``port)); \
      differs = 1'b1; \
    end

  // A cycle is counted in rising edges of its own clock from time 0, so the
  // core_clk cycle is the bench's cycle.
  function automatic void compare(string clock_name, longint cycle);
    bit differs = 1'b0;
    `TRACE_PORT(grant0_ready)
    `TRACE_PORT(grant1_ready)
    `TRACE_PORT(setup_ready)
    `TRACE_PORT(cmpl_valid)
    `TRACE_PORT(cmpl_data)
    `TRACE_PORT(desc_valid)
    `TRACE_PORT(desc_data)
    `TRACE_PORT(s_axi_awready)
    `TRACE_PORT(s_axi_wready)
    `TRACE_PORT(s_axi_bvalid)
    `TRACE_PORT(s_axi_bresp)
    `TRACE_PORT(s_axi_arready)
    `TRACE_PORT(s_axi_rvalid)
    `TRACE_PORT(s_axi_rdata)
    `TRACE_PORT(s_axi_rresp)
    `TRACE_PORT(scan_out)
    if (differs) begin
      mismatch_edges++;
      last_mismatch = $realtime;
    end
  endfunction

`undef TRACE_PORT

  always @(posedge core_clk) begin
    core_edges++;
    compare("core_clk", core_edges);
  end

  always @(posedge axi_clk) begin
    axi_edges++;
    compare("axi_clk", axi_edges);
  end

  // ---------------------------------------------------------------- summary
  final begin
    longint edges;
    edges = core_edges + axi_edges;
    if (random_start)
      $display("TRACE NOT COMPARED: random start state (+verilator+rand+reset+%0d), %0d of %0d edges differ, last at %0.3f ns",
               reset_mode, mismatch_edges, edges, last_mismatch);
    else if (edges == 0)
      $display("TRACE NOT COMPARED: no clock edge");
    else if (mismatch_edges == 0)
      $display("TRACE MATCH %0d edges (core_clk %0d, axi_clk %0d)", edges, core_edges, axi_edges);
    else
      $display("TRACE MISMATCH %0d of %0d edges (core_clk %0d, axi_clk %0d), %0d port mismatches, last at %0.3f ns",
               mismatch_edges, edges, core_edges, axi_edges, port_mismatches, last_mismatch);
  end

endmodule

bind tx_sched tx_sched_trace #(.RANK_ENTRIES(RANK_ENTRIES)) u_trace (.*);

// ============================================================================
// reset_xcheck_tb.sv -- known control outputs after reset, idle inputs
// ============================================================================

`timescale 1ns/1ps

`ifndef RESET_XCHECK_DUT
`define RESET_XCHECK_DUT tx_sched
`endif

module reset_xcheck_tb;

  // Minimum reset lengths of the specification
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES  = 4;
  localparam int CHECK_CYCLES      = 800;
  localparam int OUTPUTS           = 10;

  // ---------------------------------------------------------------- clocks
  // axi_clk runs at half the core rate and both change in one process, as in
  // the main testbench.
  real  period_ns;
  logic core_clk = 1'b0;
  logic axi_clk  = 1'b0;

  initial begin
    longint edges;
    period_ns = 0.800;
    void'($value$plusargs("period_ns=%f", period_ns));
    edges = 0;
    forever begin
      #(period_ns * (real'(edges) + 1.0) - $realtime);
      axi_clk  = !axi_clk;
      core_clk = 1'b1;
      edges++;
      #(period_ns * (real'(edges) + 0.5) - $realtime);
      core_clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------- design under test
  // Data inputs are unknown unless +data_zero is given, so that no data bit
  // can reach a control output unseen. Valids are low and sinks are ready.
  logic         core_rst_n = 1'b0;
  logic         axi_rst_n  = 1'b0;
  logic [63:0]  grant0_data;
  logic [63:0]  grant1_data;
  logic [127:0] setup_data;
  logic [11:0]  s_axi_awaddr;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic [11:0]  s_axi_araddr;
  logic [15:0]  scan_in;
  logic [OUTPUTS-1:0] control;

  initial begin
    if ($test$plusargs("data_zero")) begin
      {grant0_data, grant1_data, setup_data} = '0;
      {s_axi_awaddr, s_axi_wdata, s_axi_wstrb, s_axi_araddr, scan_in} = '0;
    end else begin
      {grant0_data, grant1_data, setup_data} = 'x;
      {s_axi_awaddr, s_axi_wdata, s_axi_wstrb, s_axi_araddr, scan_in} = 'x;
    end
  end

  `RESET_XCHECK_DUT dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .grant0_valid  (1'b0),
    .grant0_ready  (control[0]),
    .grant0_data   (grant0_data),
    .grant1_valid  (1'b0),
    .grant1_ready  (control[1]),
    .grant1_data   (grant1_data),
    .setup_valid   (1'b0),
    .setup_ready   (control[2]),
    .setup_data    (setup_data),
    .cmpl_valid    (control[3]),
    .cmpl_ready    (1'b1),
    .cmpl_data     (),
    .desc_valid    (control[4]),
    .desc_ready    (1'b1),
    .desc_data     (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (control[5]),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (control[6]),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (control[7]),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (control[8]),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (control[9]),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      ()
  );

  // ---------------------------------------------------------------- reset and check
  string names [OUTPUTS] = '{"grant0_ready", "grant1_ready", "setup_ready", "cmpl_valid", "desc_valid",
                             "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid"};
  int    unknown    [OUTPUTS];
  int    first      [OUTPUTS];
  int    first_high [OUTPUTS];
  bit    seen_high  [OUTPUTS];
  int    cycle;

  // Cycles count from the release of core_rst_n. The port taps clear the
  // readies and valids one edge after the reset is first sampled, so the
  // check starts at the fourth core edge of the reset.
  initial begin
    int failed;

    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index]    = 0;
      first[index]      = 0;
      first_high[index] = 0;
      seen_high[index]  = 1'b0;
    end

    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        core_rst_n <= 1'b1;
      end
      begin
        repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
        axi_rst_n <= 1'b1;
      end
      begin
        repeat (4) @(posedge core_clk);
        for (cycle = 4 - CORE_RESET_CYCLES; cycle < CHECK_CYCLES; cycle++) begin
          @(negedge core_clk);
          for (int index = 0; index < OUTPUTS; index++) begin
            if ($isunknown(control[index])) begin
              if (unknown[index] == 0) begin
                first[index] = cycle;
              end
              unknown[index]++;
            end else if (control[index] && !seen_high[index]) begin
              first_high[index] = cycle;
              seen_high[index]  = 1'b1;
            end
          end
          @(posedge core_clk);
        end
      end
    join

    // Report
    failed = 0;
    $display("reset: core_rst_n low for %0d core edges, axi_rst_n for %0d axi edges, data inputs %s",
             CORE_RESET_CYCLES, AXI_RESET_CYCLES, $test$plusargs("data_zero") ? "0" : "X");
    $display("output          unknown  first unknown  first high  result");
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%13s  %8d  %13s  %10s  %s", names[index], unknown[index],
               unknown[index] != 0 ? $sformatf("%0d", first[index]) : "-",
               seen_high[index] ? $sformatf("%0d", first_high[index]) : "-",
               unknown[index] == 0 ? "PASS" : "FAIL");
      if (unknown[index] != 0) begin
        failed++;
      end
    end

    if (failed != 0) begin
      $error("RESET XCHECK FAIL: %0d of %0d control outputs unknown", failed, OUTPUTS);
    end else begin
      $display("RESET XCHECK PASS: cycles %0d to %0d", 4 - CORE_RESET_CYCLES, CHECK_CYCLES - 1);
    end
    $finish;
  end

endmodule

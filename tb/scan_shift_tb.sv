// ============================================================================
// scan_shift_tb.sv -- shift test through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS  = 10.0;
  localparam int  MAX_LENGTH = longest_chain();

  // Every chain keeps shifting this long after its own length, so even the
  // longest chain is compared over CHECK_CYCLES bits.
  localparam int  CHECK_CYCLES = 512;
  localparam int  TOTAL_CYCLES = MAX_LENGTH + CHECK_CYCLES;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    return longest;
  endfunction

  // ---------------------------------------------------------------- ports
  logic                   shift_clk = 1'b0;
  logic                   scan_en   = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_in   = '0;
  wire  [CHAIN_COUNT-1:0] scan_out;

  always #(PERIOD_NS / 2.0) shift_clk = ~shift_clk;

  // Both clock ports take the one shift clock, as on the tester.
  tx_sched dut (
    .core_clk      (shift_clk),
    .axi_clk       (shift_clk),
    .core_rst_n    (1'b1),
    .axi_rst_n     (1'b1),
    .grant0_valid  (1'b0),
    .grant0_ready  (),
    .grant0_data   (64'd0),
    .grant1_valid  (1'b0),
    .grant1_ready  (),
    .grant1_data   (64'd0),
    .setup_valid   (1'b0),
    .setup_ready   (),
    .setup_data    (128'd0),
    .cmpl_valid    (),
    .cmpl_ready    (1'b0),
    .cmpl_data     (),
    .desc_valid    (),
    .desc_ready    (1'b0),
    .desc_data     (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------- pattern
  // One 32-bit Galois LFSR a chain, each from its own seed.
  logic [31:0] lfsr [CHAIN_COUNT];
  logic        sent [CHAIN_COUNT][TOTAL_CYCLES];

  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return state[0] ? ((state >> 1) ^ 32'h8020_0003) : (state >> 1);
  endfunction

  // ---------------------------------------------------------------- shift and compare
  int compared   [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int unknown    [CHAIN_COUNT];
  int first_bad  [CHAIN_COUNT];

  initial begin
    int seed;
    int failed;
    logic expected;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      lfsr[chain]       = 32'h1234_5678 ^ (seed * 32'h9E37_79B9) ^ (chain * 32'h0100_0193);
      compared[chain]   = 0;
      mismatches[chain] = 0;
      unknown[chain]    = 0;
      first_bad[chain]  = -1;
    end
    $display("scan shift: %0d chains, %0d cycles, seed %0d", CHAIN_COUNT, TOTAL_CYCLES, seed);

    // Inputs change and outputs are read on the falling edge. After n
    // rising edges the last stage of a chain of length L holds the bit that
    // was driven after n - L rising edges.
    for (int edges = 0; edges < TOTAL_CYCLES; edges++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (edges >= CHAIN_LENGTH[chain]) begin
          expected = sent[chain][edges - CHAIN_LENGTH[chain]] ^ CHAIN_PARITY[chain];
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
          end
          if ((scan_out[chain] !== expected) && (first_bad[chain] < 0)) begin
            first_bad[chain] = edges;
          end
        end
        lfsr[chain]        = lfsr_step(lfsr[chain]);
        sent[chain][edges] = lfsr[chain][0];
        scan_in[chain]     = lfsr[chain][0];
      end
    end

    // Report
    failed = 0;
    $display("chain  length  clock     parity  compared  mismatch  unknown  first bad  result");
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("%5d  %6d  %8s  %6d  %8d  %8d  %7d  %9s  %s", chain, CHAIN_LENGTH[chain], CHAIN_CLOCK[chain],
               CHAIN_PARITY[chain], compared[chain], mismatches[chain], unknown[chain],
               first_bad[chain] < 0 ? "-" : $sformatf("%0d", first_bad[chain]),
               (mismatches[chain] == 0 && unknown[chain] == 0 && compared[chain] > 0) ? "PASS" : "FAIL");
      if (mismatches[chain] != 0 || unknown[chain] != 0 || compared[chain] == 0) begin
        failed++;
      end
    end

    if (failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAIN_COUNT);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule

// ============================================================================
// core_status.sv -- core-domain event counters and status word
// ============================================================================

module core_status
  import tx_sched_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // events
  input  logic [NUM_BANKS-1:0] bank_grant_drop,
  input  logic [NUM_BANKS-1:0] bank_setup_reject,
  input  logic                 desc_transfer,
  input  logic                 cmpl_transfer,
  input  logic                 evict_pulse,
  input  logic                 bounce_pulse,

  // status sources
  input  logic [NUM_BANKS-1:0] bank_init_done,
  input  logic                 chunk_pending,
  input  logic                 backlog_present,
  input  logic [7:0]           list_count,

  // grant lanes at the ports
  input  logic [1:0]           grant_valid,
  input  logic [1:0]           grant_ready,

  output logic                 init_done,
  output logic [31:0]          status_word,
  output logic [31:0]          grant_drops,
  output logic [31:0]          setup_rejects,
  output logic [31:0]          descriptors,
  output logic [31:0]          completions,
  output logic [31:0]          evictions,
  output logic [31:0]          bounces
);

  // ---------------------------------------------------------------- event counts
  // The bank pulses arrive from both macro rows, so their sums are
  // registered before they reach the 32-bit adders.
  logic [4:0] drop_sum;
  logic [4:0] reject_sum;
  logic [4:0] drop_count;
  logic [4:0] reject_count;

  always_comb begin
    drop_sum   = '0;
    reject_sum = '0;
    for (int bank_index = 0; bank_index < NUM_BANKS; bank_index++) begin
      drop_sum   = drop_sum + 5'(bank_grant_drop[bank_index]);
      reject_sum = reject_sum + 5'(bank_setup_reject[bank_index]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_count   <= '0;
      reject_count <= '0;
    end else begin
      drop_count   <= drop_sum;
      reject_count <= reject_sum;
    end
  end

  // ---------------------------------------------------------------- counters
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_drops   <= '0;
      setup_rejects <= '0;
      descriptors   <= '0;
      completions   <= '0;
      evictions     <= '0;
      bounces       <= '0;
    end else begin
      grant_drops   <= grant_drops + 32'(drop_count);
      setup_rejects <= setup_rejects + 32'(reject_count);
      descriptors   <= descriptors + 32'(desc_transfer);
      completions   <= completions + 32'(cmpl_transfer);
      evictions     <= evictions + 32'(evict_pulse);
      bounces       <= bounces + 32'(bounce_pulse);
    end
  end

  // ---------------------------------------------------------------- status
  always_ff @(posedge clk) begin
    if (rst) begin
      init_done <= 1'b0;
    end else begin
      init_done <= &bank_init_done;
    end
  end

  // ---------------------------------------------------------------- grant back-pressure
  logic grant_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_held <= 1'b0;
    end else if (init_done && |(grant_valid & ~grant_ready)) begin
      grant_held <= 1'b1;
    end
  end

  assign status_word = {16'h0000, list_count, 4'b0000, grant_held, backlog_present, chunk_pending, init_done};

endmodule

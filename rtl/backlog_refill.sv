// ============================================================================
// backlog_refill.sv -- re-admission probes for backlogged messages
// ============================================================================

module backlog_refill
  import tx_sched_pkg::*;
#(
  parameter int RANK_ENTRIES = 128
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [15:0] backlog_any,
  input  logic [7:0]  list_count,
  output logic [15:0] probe_req,
  input  logic [15:0] probe_done,
  output logic        backlog_present
);

  // ---------------------------------------------------------------- admission room
  logic [NUM_BANKS-1:0] outstanding;
  logic [4:0]           outstanding_count;
  logic [7:0]           free_places;
  logic                 room;

  always_comb begin
    outstanding_count = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      outstanding_count = outstanding_count + 5'(outstanding[b]);
    end
  end

  assign free_places = 8'(RANK_ENTRIES) - list_count;
  assign room = 8'(outstanding_count) < free_places;

  // ---------------------------------------------------------------- probe period
  // A probe is forced after REFILL_PERIOD cycles without one, even into a full list,
  // so that short backlogged messages get a chance to evict.
  logic [3:0]           idle_cycles;
  logic                 probe_due;

  assign probe_due = idle_cycles == 4'(REFILL_PERIOD - 1);

  // ---------------------------------------------------------------- bank choice
  logic [NUM_BANKS-1:0] eligible;
  logic [NUM_BANKS-1:0] upper_mask;
  logic [NUM_BANKS-1:0] upper_eligible;
  logic [NUM_BANKS-1:0] pick_vector;
  logic [NUM_BANKS-1:0] grant;
  logic [3:0]           grant_index;
  logic [3:0]           last_bank;
  logic                 issue;

  assign eligible = backlog_any & ~outstanding;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      upper_mask[b] = 4'(b) > last_bank;
    end
  end

  assign upper_eligible = eligible & upper_mask;
  assign pick_vector = (upper_eligible != '0) ? upper_eligible : eligible;
  assign grant = pick_vector & (~pick_vector + 16'd1);
  assign issue = (eligible != '0) & (room | probe_due);

  always_comb begin
    grant_index = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (grant[b]) begin
        grant_index = 4'(b);
      end
    end
  end

  // ---------------------------------------------------------------- registers
  always_ff @(posedge clk) begin
    if (rst) begin
      probe_req <= '0;
      outstanding <= '0;
      last_bank <= 4'd15;
      idle_cycles <= '0;
      backlog_present <= 1'b0;
    end else begin
      probe_req <= issue ? grant : '0;
      outstanding <= (outstanding & ~probe_done) | (issue ? grant : '0);
      backlog_present <= backlog_any != '0;
      if (issue) begin
        last_bank <= grant_index;
      end
      if (issue || backlog_any == '0) begin
        idle_cycles <= '0;
      end else if (!probe_due) begin
        idle_cycles <= idle_cycles + 4'd1;
      end
    end
  end

endmodule

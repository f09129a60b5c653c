// ============================================================================
// row_merge.sv -- candidate merge of one bank row
// ============================================================================

module row_merge
  import tx_sched_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  input  logic       bank_cand_valid [8],
  input  candidate_t bank_cand [8],
  output logic       bank_cand_pop [8],

  output logic       out_valid,
  output candidate_t out_cand,
  input  logic       out_take
);

  // ---------------------------------------------------------------- round robin
  logic [7:0]  request;
  logic [7:0]  upper_mask;
  logic [7:0]  upper_request;
  logic [7:0]  pick_vector;
  logic [7:0]  grant;
  logic [2:0]  grant_index;
  logic [2:0]  last_bank;
  logic        room;
  logic        push;
  candidate_t  push_cand;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      request[b] = bank_cand_valid[b];
      upper_mask[b] = 3'(b) > last_bank;
    end
  end

  assign upper_request = request & upper_mask;
  assign pick_vector = (upper_request != '0) ? upper_request : request;
  assign grant = pick_vector & (~pick_vector + 8'd1);

  always_comb begin
    grant_index = '0;
    push_cand = '0;
    for (int b = 0; b < 8; b++) begin
      if (grant[b]) begin
        grant_index = 3'(b);
      end
      push_cand = push_cand | (grant[b] ? bank_cand[b] : '0);
    end
  end

  // The pop depends on registered station state only, so the list's take does not
  // reach the banks in the same cycle.
  logic        second_valid;
  candidate_t  second_cand;

  assign room = ~second_valid;
  assign push = room & (request != '0);

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_cand_pop[b] = room & grant[b];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_bank <= 3'd7;
    end else if (push) begin
      last_bank <= grant_index;
    end
  end

  // ---------------------------------------------------------------- station
  logic        head_stays;
  logic        head_load;
  logic        second_load;
  logic        head_clk;
  logic        second_clk;

  assign head_stays = out_valid & ~out_take;
  assign head_load = ~head_stays & (second_valid | push);
  assign second_load = head_stays & push;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      out_valid <= head_stays | second_valid | push;
      second_valid <= head_stays & (second_valid | push);
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load | rst),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge head_clk) begin
    out_cand <= second_valid ? second_cand : push_cand;
  end

  always_ff @(posedge second_clk) begin
    second_cand <= push_cand;
  end

endmodule

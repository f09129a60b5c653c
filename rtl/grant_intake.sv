// ============================================================================
// grant_intake.sv -- grant skid buffers, bank decode and grant credits
// ============================================================================

module grant_intake
  import tx_sched_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,
  input  logic        init_done,

  // west pins
  input  logic        grant0_valid,
  output logic        grant0_ready,
  input  logic [63:0] grant0_data,
  input  logic        grant1_valid,
  output logic        grant1_ready,
  input  logic [63:0] grant1_data,

  // credits from the banks
  input  logic [NUM_BANKS-1:0] credit_return,

  // setups held in the setup skid buffer since an earlier edge
  input  logic        setup_wait_valid [2],
  input  logic [ID_W-1:0] setup_wait_id [2],

  // row stations
  output logic        north_valid [2],
  output logic        south_valid [2],
  output grant_req_t  lane_grant [2]
);

  localparam int CREDIT_W = $clog2(GQ_DEPTH + 1);

  // ---------------------------------------------------------------- skid buffers
  // Two entries per lane with entry 0 as head. The ready register promises
  // room for one more grant at the next edge.
  logic        port_valid [2];
  logic        port_ready [2];
  grant_word_t port_word [2];
  grant_req_t  port_grant [2];
  logic        port_transfer [2];
  grant_req_t  skid [2][2];
  logic [1:0]  skid_count [2];
  logic [1:0]  skid_count_next [2];
  logic        lane_go [2];

  assign port_valid[0] = grant0_valid;
  assign port_valid[1] = grant1_valid;
  assign port_word[0]  = grant0_data;
  assign port_word[1]  = grant1_data;
  assign grant0_ready  = port_ready[0];
  assign grant1_ready  = port_ready[1];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      port_grant[lane].index          = port_word[lane].id[ID_W-1:BANK_W];
      port_grant[lane].bank           = port_word[lane].id[BANK_W-1:0];
      port_grant[lane].offset         = port_word[lane].offset;
      port_grant[lane].priority_level = port_word[lane].priority_level;
      port_grant[lane].flow           = port_word[lane].flow;
      port_transfer[lane]             = port_valid[lane] && port_ready[lane];
      skid_count_next[lane]           = skid_count[lane] + 2'(port_transfer[lane]) - 2'(lane_go[lane]);
    end
  end

  // As in the setup skid buffer, a free slot takes the port word at every
  // edge, so the valid pins reach no data-register enable.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_go[lane] && skid_count[lane] == 2'd2) begin
        skid[lane][0] <= skid[lane][1];
      end else if (lane_go[lane] || skid_count[lane] == 2'd0) begin
        skid[lane][0] <= port_grant[lane];
      end
      if (lane_go[lane] || skid_count[lane] != 2'd2) begin
        skid[lane][1] <= port_grant[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (rst) begin
        skid_count[lane] <= '0;
      end else begin
        skid_count[lane] <= skid_count_next[lane];
      end
    end
  end

  // Readies are cleared by the port reset tap and stay low until the logic
  // reset has ended and every bank has finished its sweep.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (port_rst || rst) begin
        port_ready[lane] <= 1'b0;
      end else begin
        port_ready[lane] <= init_done && skid_count_next[lane] <= 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------- setup order
  // A grant waits while a setup of its ID that transferred at an earlier edge
  // is still in the setup skid buffer. Once that setup is on the setup bus it
  // reaches its bank's setup queue no later than the grant reaches the grant
  // queue, and the bank applies it first.
  logic head_ready [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      head_ready[lane] = skid_count[lane] != 2'd0;
      for (int slot = 0; slot < 2; slot++) begin
        if (setup_wait_valid[slot] && setup_wait_id[slot] == {skid[lane][0].index, skid[lane][0].bank}) begin
          head_ready[lane] = 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------- bank credits
  // Both lanes enter one bank at one edge when two credits are left, lane 0
  // first. With one credit left the lanes take it in turn. The turn goes
  // back to lane 0 once the lanes stop waiting together for one bank, so
  // that a burst meets the same order as before any contest.
  logic [CREDIT_W-1:0] credit [NUM_BANKS];
  logic [BANK_W-1:0]   head_bank [2];
  logic                same_bank;
  logic                contested;
  logic                both_waiting;
  logic                lane1_turn;

  always_comb begin
    head_bank[0] = skid[0][0].bank;
    head_bank[1] = skid[1][0].bank;
    same_bank    = head_ready[0] && head_ready[1] && head_bank[0] == head_bank[1];
    contested    = same_bank && credit[head_bank[0]] == CREDIT_W'(1);
    both_waiting = same_bank && credit[head_bank[0]] == '0;
    lane_go[0]   = head_ready[0] && credit[head_bank[0]] != '0 && !(contested && lane1_turn);
    lane_go[1]   = head_ready[1] && credit[head_bank[1]] != '0 && !(contested && !lane1_turn);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane1_turn <= 1'b0;
    end else if (contested) begin
      lane1_turn <= !lane1_turn;
    end else if (!both_waiting) begin
      lane1_turn <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank_index = 0; bank_index < NUM_BANKS; bank_index++) begin
      if (rst) begin
        credit[bank_index] <= CREDIT_W'(GQ_DEPTH);
      end else begin
        credit[bank_index] <= credit[bank_index]
                              + CREDIT_W'(credit_return[bank_index])
                              - CREDIT_W'(lane_go[0] && head_bank[0] == BANK_W'(bank_index))
                              - CREDIT_W'(lane_go[1] && head_bank[1] == BANK_W'(bank_index));
      end
    end
  end

  // ---------------------------------------------------------------- row select
  // Banks 0 to 7 sit in the north row, banks 8 to 15 in the south row.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      north_valid[lane] = lane_go[lane] && !head_bank[lane][BANK_W-1];
      south_valid[lane] = lane_go[lane] && head_bank[lane][BANK_W-1];
      lane_grant[lane]  = skid[lane][0];
    end
  end

endmodule

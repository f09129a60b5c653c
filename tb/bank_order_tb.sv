// ============================================================================
// bank_order_tb.sv -- operation order of one bank under grant pressure
// ============================================================================

`timescale 1ns/1ps

module bank_order_tb;
  import tx_sched_pkg::*;

  localparam int                BANK_ID     = 9;
  localparam logic [BANK_W-1:0] BANK_NUMBER = BANK_W'(BANK_ID);
  localparam int                STORED      = 12;
  localparam int                FREE_INDEX  = 200;
  localparam int                ERROR_LIMIT = 20;
  localparam int                WRITEBACK_WAIT = 64;

  // ---------------------------------------------------------------- clock and bank
  logic        clk = 1'b0;
  logic        rst;
  logic        grant_valid [2];
  grant_req_t  grant [2];
  logic        setup_valid;
  setup_req_t  setup;
  logic        wb_valid [3];
  writeback_t  wb [3];
  logic        cand_valid;
  candidate_t  cand;
  logic        cand_pop;
  logic        cmpl_valid;
  completion_t cmpl;
  logic        cmpl_pop;
  logic        grant_credit_return;
  logic        setup_credit_return;
  logic        setup_pool_return;
  logic        wb_credit_return;
  logic        backlog_any;
  logic        probe_done;
  logic        grant_drop;
  logic        setup_reject;
  logic        init_done;

  always #5 clk = !clk;

  bank #(.BANK_ID(BANK_ID)) dut (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .grant_valid         (grant_valid),
    .grant               (grant),
    .setup_valid         (setup_valid),
    .setup               (setup),
    .wb_valid            (wb_valid),
    .wb                  (wb),
    .cand_valid          (cand_valid),
    .cand                (cand),
    .cand_pop            (cand_pop),
    .cmpl_valid          (cmpl_valid),
    .cmpl                (cmpl),
    .cmpl_pop            (cmpl_pop),
    .grant_credit_return (grant_credit_return),
    .setup_credit_return (setup_credit_return),
    .setup_pool_return   (setup_pool_return),
    .wb_credit_return    (wb_credit_return),
    .backlog_any         (backlog_any),
    .probe_req           (1'b0),
    .probe_done          (probe_done),
    .grant_drop          (grant_drop),
    .setup_reject        (setup_reject),
    .init_done           (init_done)
  );

  // ---------------------------------------------------------------- errors
  longint cycle;
  int     errors;

  function automatic void fail(string message);
    errors++;
    $display("BANK ORDER ERROR at cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $fatal(1, "BANK ORDER FAIL: %0d errors, stopping", errors);
    end
  endfunction

  // ---------------------------------------------------------------- expected state
  logic [23:0] granted [256];
  logic [2:0]  priority_level [256];
  logic [7:0]  flow [256];
  int          credits;
  int          drops_expected;
  int          drops_seen;
  int          urgent_seen;
  int          urgent_writebacks;
  int          busy_seen;
  int          stored_seen;
  int          queue_peak;
  bit          hold_completions;
  int          empty_handles [$];

  function automatic state_word_t word_of(int index);
    return state_word_t'(dut.u_sram_a.u_macro.memory[index]);
  endfunction

  // The rule of a grant on the stored granted offset and priority.
  function automatic void apply_grant(int index, logic [23:0] offset, logic [2:0] level);
    if (offset > granted[index]) begin
      granted[index]        = offset;
      priority_level[index] = level;
    end else if (offset == granted[index] && level > priority_level[index]) begin
      priority_level[index] = level;
    end
  endfunction

  // ---------------------------------------------------------------- edge work
  // Inputs change at falling edges, outputs are sampled there too.
  task automatic idle_inputs();
    grant_valid = '{1'b0, 1'b0};
    setup_valid = 1'b0;
    wb_valid    = '{1'b0, 1'b0, 1'b0};
  endtask

  task automatic step();
    @(posedge clk);
    #1;
    cycle++;
    credits     += int'(grant_credit_return);
    drops_seen  += int'(grant_drop);
    // The order is read at the falling edge before this rising edge.
    if (int'(dut.grant_count) > queue_peak) begin
      queue_peak = int'(dut.grant_count);
    end
    if (int'(dut.grant_count) > GQ_DEPTH) begin
      fail($sformatf("grant queue holds %0d entries", dut.grant_count));
    end
    if (setup_pool_return) begin
      stored_seen++;
    end
    cmpl_pop = 1'b0;
    if (cmpl_valid && !hold_completions) begin
      cmpl_pop = 1'b1;
      if (cmpl.status == CMPL_BUSY) begin
        busy_seen++;
      end else begin
        empty_handles.push_back(int'(cmpl.handle));
      end
    end
    @(negedge clk);
    // Twelve grants go ahead of write-backs unless a setup waits, six
    // write-backs go ahead of grants, and a write-back waits for at most
    // three grants taken ahead of it.
    if (dut.engine_idle && !dut.probe_forced) begin
      if (dut.wb_count >= 6 && !dut.select_wb) begin
        fail($sformatf("write-back queue holds %0d, but the engine took another operation", dut.wb_count));
      end else if (dut.wb_count != 0 && dut.urgent_run == 3 && !dut.select_wb) begin
        fail("a write-back waited behind a fourth grant in a row");
      end else if (dut.wb_count < 6 && dut.grant_count >= 12 && dut.setup_count == 0 && dut.urgent_run != 3) begin
        urgent_seen++;
        if (!dut.select_grant) begin
          fail($sformatf("grant queue holds %0d, but the engine took another operation", dut.grant_count));
        end
      end else if (dut.wb_count >= 6) begin
        urgent_writebacks++;
      end
    end
    idle_inputs();
  endtask

  task automatic send_setup(int index, int length, int window, int flow_value);
    setup_valid         = 1'b1;
    setup.index         = INDEX_W'(index);
    setup.bank          = BANK_NUMBER;
    setup.length        = BYTES_W'(length);
    setup.first_window  = WINDOW_W'(window);
    setup.flow          = FLOW_W'(flow_value);
    setup.handle        = HANDLE_W'(16'h4000 + index);
  endtask

  function automatic grant_req_t grant_of(int index, int offset, int level, int flow_value);
    grant_req_t request;
    request.index          = INDEX_W'(index);
    request.bank           = BANK_NUMBER;
    request.offset         = BYTES_W'(offset);
    request.priority_level = PRIO_W'(level);
    request.flow           = FLOW_W'(flow_value);
    return request;
  endfunction

  function automatic writeback_t writeback_of(int index, int sent, logic [1:0] kind);
    writeback_t request;
    request.id   = {INDEX_W'(index), BANK_NUMBER};
    request.sent = BYTES_W'(sent);
    request.kind = kind;
    return request;
  endfunction

  task automatic settle(int cycles);
    for (int i = 0; i < cycles; i++) begin
      step();
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  int index;
  int offset;
  int level;
  int flow_value;
  int sent_grants;
  int flood_cycles;
  int waited;

  initial begin
    cycle          = 0;
    errors         = 0;
    credits        = GQ_DEPTH;
    drops_expected = 0;
    drops_seen     = 0;
    urgent_seen    = 0;
    urgent_writebacks = 0;
    busy_seen      = 0;
    stored_seen    = 0;
    queue_peak     = 0;
    hold_completions = 1'b0;
    cand_pop       = 1'b1;
    cmpl_pop       = 1'b0;
    idle_inputs();
    for (int i = 0; i < 256; i++) begin
      granted[i]        = '0;
      priority_level[i] = '0;
      flow[i]           = '0;
    end
    rst = 1'b1;
    settle(4);
    rst = 1'b0;
    while (!init_done) begin
      step();
    end

    // ---------------------------------------------------------------- stored messages
    // A first window of 0 keeps each message waiting for a grant. Candidates
    // are taken at once and never written back, so the messages stay listed
    // and later grants change their stored state only.
    for (int i = 0; i < STORED; i++) begin
      flow[i] = 8'(16 + i);
      send_setup(i, 1 << 20, 0, flow[i]);
      settle(4);
    end
    settle(20);
    if (stored_seen != STORED) begin
      fail($sformatf("%0d of %0d setups stored", stored_seen, STORED));
    end

    // ---------------------------------------------------------------- grant flood
    // Both lanes send every cycle that credits allow, to a few messages, to a
    // free index and with a wrong flow, while pop write-backs arrive, so the
    // queue fills and grants must go ahead of the write-backs.
    sent_grants = 0;
    for (int round = 0; round < 3000; round++) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (credits > 0) begin
          level = $urandom_range(7);
          case ($urandom_range(9))
            0: begin
              index = FREE_INDEX;
              flow_value = 3;
              offset = $urandom_range(1 << 20);
              drops_expected++;
            end
            1: begin
              index = $urandom_range(STORED - 1);
              flow_value = int'(flow[index]) + 100;
              offset = $urandom_range(1 << 20);
              drops_expected++;
            end
            default: begin
              index = $urandom_range(STORED - 1);
              flow_value = int'(flow[index]);
              offset = ($urandom_range(3) == 0) ? int'(granted[index]) : $urandom_range(1 << 20);
              apply_grant(index, 24'(offset), 3'(level));
            end
          endcase
          grant_valid[lane] = 1'b1;
          grant[lane]       = grant_of(index, offset, level, flow_value);
          credits--;
          sent_grants++;
        end
      end
      // a pop write-back now and then keeps the engine busy with other work
      if ($urandom_range(3) == 0) begin
        index = $urandom_range(STORED - 1);
        wb_valid[0] = 1'b1;
        wb[0]       = writeback_of(index, 0, WB_POP);
      end
      step();
    end
    settle(400);

    if (credits != GQ_DEPTH) begin
      fail($sformatf("%0d grant credits back of %0d", credits, GQ_DEPTH));
    end
    if (drops_seen != drops_expected) begin
      fail($sformatf("%0d grants dropped, expected %0d", drops_seen, drops_expected));
    end
    if (urgent_seen == 0) begin
      fail("the grant queue never reached 12 with the engine free");
    end
    for (int i = 0; i < STORED; i++) begin
      if (word_of(i).granted != granted[i] || word_of(i).priority_level != priority_level[i]) begin
        fail($sformatf("message %0d: granted %0d priority %0d, expected %0d and %0d", i,
                       word_of(i).granted, word_of(i).priority_level, granted[i], priority_level[i]));
      end
    end
    $display("bank order: %0d grants, %0d dropped, queue peak %0d of %0d, %0d grant selects at 12 or more, %0d write-back selects at 6 or more",
             sent_grants, drops_seen, queue_peak, GQ_DEPTH, urgent_seen, urgent_writebacks);

    // ---------------------------------------------------------------- completion ahead of a setup
    // The completion of status sent leaves the block before the bank clears
    // the message, so a setup for the same index can reach the bank while
    // the COMPLETE still waits behind other write-backs. The setup must find
    // the index free.
    for (int trial = 0; trial < STORED; trial++) begin
      busy_seen   = 0;
      stored_seen = 0;
      wb_valid[0] = 1'b1;
      wb[0]       = writeback_of((trial + 1) % STORED, 0, WB_POP);
      wb_valid[1] = 1'b1;
      wb[1]       = writeback_of((trial + 2) % STORED, 0, WB_POP);
      wb_valid[2] = 1'b1;
      wb[2]       = writeback_of(trial, 0, WB_COMPLETE);
      step();
      send_setup(trial, 5000, 5000, 77);
      settle(30);
      if (busy_seen != 0 || stored_seen != 1) begin
        fail($sformatf("setup for index %0d behind its COMPLETE: %0d busy, %0d stored", trial, busy_seen,
                       stored_seen));
      end
      if (!word_of(trial).valid || word_of(trial).granted != '0) begin
        fail($sformatf("index %0d not stored afresh after its COMPLETE", trial));
      end
      flow[trial]           = 8'd77;
      granted[trial]        = '0;
      priority_level[trial] = '0;
    end

    // ---------------------------------------------------------------- full completion register
    // Three zero-length setups while the merge takes no completion: the first
    // fills the register and the others wait in the setup queue, so none is lost.
    hold_completions = 1'b1;
    empty_handles.delete();
    for (int i = 0; i < 3; i++) begin
      setup_valid         = 1'b1;
      setup.index         = INDEX_W'(FREE_INDEX + 1 + i);
      setup.bank          = BANK_NUMBER;
      setup.length        = '0;
      setup.first_window  = '0;
      setup.flow          = 8'd5;
      setup.handle        = HANDLE_W'(16'h7700 + i);
      step();
    end
    settle(40);
    if (!cmpl_valid || dut.setup_count != 2) begin
      fail($sformatf("full completion register: valid %0b with %0d setups waiting, expected 1 and 2", cmpl_valid,
                     dut.setup_count));
    end
    hold_completions = 1'b0;
    settle(40);
    if (empty_handles.size() != 3) begin
      fail($sformatf("full completion register: %0d of 3 empty completions", empty_handles.size()));
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (empty_handles[i] != 16'h7700 + i) begin
          fail($sformatf("full completion register: completion %0d has handle %h", i, empty_handles[i]));
        end
      end
    end

    // ---------------------------------------------------------------- write-back under a long flood
    // One pop write-back waits while both lanes keep the grant queue at 12 or
    // more. It must be taken within WRITEBACK_WAIT cycles, or the popped message
    // sends nothing for as long as the flood lasts.
    begin
      flood_cycles = 2000;
      void'($value$plusargs("flood=%d", flood_cycles));
      waited = -1;
      for (int round = 0; round < flood_cycles; round++) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (credits > 0) begin
            index = $urandom_range(STORED - 1);
            level = $urandom_range(7);
            offset = $urandom_range(1 << 20);
            apply_grant(index, 24'(offset), 3'(level));
            grant_valid[lane] = 1'b1;
            grant[lane]       = grant_of(index, offset, level, flow[index]);
            credits--;
          end
        end
        if (round == 40) begin
          wb_valid[0] = 1'b1;
          wb[0]       = writeback_of(STORED - 1, 0, WB_POP);
        end
        step();
        if (round > 40 && waited < 0 && wb_credit_return) begin
          waited = round - 40;
        end
      end
      settle(400);
      $display("write-back under a flood of %0d cycles: taken after %0d cycles, bound %0d",
               flood_cycles, waited, WRITEBACK_WAIT);
      if (waited < 0 || waited > WRITEBACK_WAIT) begin
        fail($sformatf("pop write-back waited %0d cycles behind a grant flood of %0d cycles, bound %0d",
                       waited < 0 ? flood_cycles : waited, flood_cycles, WRITEBACK_WAIT));
      end
      if (credits != GQ_DEPTH) begin
        fail($sformatf("%0d grant credits back of %0d after the flood", credits, GQ_DEPTH));
      end
    end

    if (errors != 0) begin
      $fatal(1, "BANK ORDER FAIL: %0d errors", errors);
    end
    $display("BANK ORDER PASS");
    $finish;
  end

endmodule

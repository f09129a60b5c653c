// ============================================================================
// bank_setup_order_tb.sv -- grants against setups of their index
// ============================================================================

`timescale 1ns/1ps

module bank_setup_order_tb;
  import tx_sched_pkg::*;

  localparam int                BANK_ID     = 6;
  localparam logic [BANK_W-1:0] BANK_NUMBER = BANK_W'(BANK_ID);
  localparam int                ERROR_LIMIT = 40;
  localparam int                DRAIN_EDGES = 40;
  localparam int                LENGTH      = 1 << 16;
  localparam int                GQ_PTR_W    = $clog2(GQ_DEPTH);

  // indices
  localparam int GRANTED_INDEX = 21;
  localparam int STORED_INDEX  = 37;
  localparam int HELD_INDEX    = 58;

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
  logic        cmpl_valid;
  completion_t cmpl;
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
    .cand_pop            (1'b1),
    .cmpl_valid          (cmpl_valid),
    .cmpl                (cmpl),
    .cmpl_pop            (cmpl_valid),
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
  longint edge_number;
  int     errors;
  string  case_name;

  function automatic void fail(string message);
    errors++;
    $display("BANK SETUP ORDER ERROR at edge %0d, %s: %s", edge_number, case_name, message);
    if (errors >= ERROR_LIMIT) begin
      $fatal(1, "BANK SETUP ORDER FAIL: %0d errors, stopping", errors);
    end
  endfunction

  // ---------------------------------------------------------------- reference model
  // The bank's queues and words as the rule wants them. Every edge the
  // engine's select is held against the queued requests, and every grant
  // write against the word it should find.
  typedef struct {
    int     index;
    int     offset;
    int     flow_value;
    int     lane;
    longint queued;
  } grant_record_t;

  typedef struct {
    int     index;
    int     length;
    int     flow_value;
    longint queued;
  } setup_record_t;

  grant_record_t grants_waiting [$];
  setup_record_t setups_waiting [$];
  candidate_t    candidates [$];
  bit            stored [256];
  int            stored_flow [256];
  int            granted [256];
  int            drops [256];
  longint        grant_taken [256];
  longint        setup_taken [256];
  grant_record_t grant_in_flight;
  longint        write_edge;
  bit            drop_expected;

  function automatic state_word_t word_of(int index);
    return state_word_t'(dut.u_sram_a.u_macro.memory[index]);
  endfunction

  function automatic void clear_model();
    grants_waiting.delete();
    setups_waiting.delete();
    candidates.delete();
    for (int i = 0; i < 256; i++) begin
      stored[i]      = 1'b0;
      stored_flow[i] = 0;
      granted[i]     = 0;
      drops[i]       = 0;
      grant_taken[i] = -1;
      setup_taken[i] = -1;
    end
    write_edge    = -1;
    drop_expected = 1'b0;
  endfunction

  function automatic void take_grant();
    grant_record_t taken;
    if (grants_waiting.size() == 0) begin
      fail("engine took a grant from an empty queue");
      return;
    end
    taken = grants_waiting.pop_front();
    if (int'(dut.grant_head.index) != taken.index || int'(dut.grant_head.offset) != taken.offset) begin
      fail($sformatf("grant queue head is index %0d offset %0d, expected index %0d offset %0d",
                     dut.grant_head.index, dut.grant_head.offset, taken.index, taken.offset));
    end
    foreach (setups_waiting[i]) begin
      if (setups_waiting[i].index == taken.index && setups_waiting[i].queued <= taken.queued) begin
        fail($sformatf("grant of index %0d (lane %0d, queued at edge %0d) taken ahead of the setup of index %0d queued at edge %0d",
                       taken.index, taken.lane, taken.queued, taken.index, setups_waiting[i].queued));
      end
    end
    drop_expected = !(stored[taken.index] && stored_flow[taken.index] == taken.flow_value);
    if (!drop_expected && taken.offset > granted[taken.index]) begin
      granted[taken.index] = taken.offset;
    end
    grant_in_flight          = taken;
    write_edge               = edge_number + 1;
    grant_taken[taken.index] = edge_number;
  endfunction

  function automatic void take_setup();
    setup_record_t taken;
    if (setups_waiting.size() == 0) begin
      fail("engine took a setup from an empty queue");
      return;
    end
    taken = setups_waiting.pop_front();
    if (int'(dut.setup_head.index) != taken.index) begin
      fail($sformatf("setup queue head is index %0d, expected %0d", dut.setup_head.index, taken.index));
    end
    foreach (grants_waiting[i]) begin
      if (grants_waiting[i].index == taken.index && grants_waiting[i].queued < taken.queued) begin
        fail($sformatf("setup of index %0d (queued at edge %0d) taken ahead of a grant of index %0d queued at edge %0d",
                       taken.index, taken.queued, taken.index, grants_waiting[i].queued));
      end
    end
    if (!stored[taken.index] && taken.length != 0) begin
      stored[taken.index]      = 1'b1;
      stored_flow[taken.index] = taken.flow_value;
      granted[taken.index]     = 0;
    end
    write_edge               = -1;
    drop_expected            = 1'b0;
    setup_taken[taken.index] = edge_number;
  endfunction

  // ---------------------------------------------------------------- edge work
  // Inputs change at falling edges. The model reads the select and the queue
  // writes one nanosecond later, before the rising edge, and the registered
  // outputs one nanosecond after it.
  task automatic idle_inputs();
    grant_valid = '{1'b0, 1'b0};
    grant       = '{default: '0};
    setup_valid = 1'b0;
    setup       = '0;
    wb_valid    = '{1'b0, 1'b0, 1'b0};
    wb          = '{default: '0};
  endtask

  task automatic before_edge();
    grant_record_t arrival;
    setup_record_t setup_arrival;
    #1;
    edge_number++;
    if (rst || !init_done) begin
      return;
    end

    // selects
    if (dut.select_wb || dut.select_resend || dut.select_probe) begin
      fail("engine took an operation other than a grant or a setup");
    end
    if (dut.select_grant) begin
      take_grant();
    end
    if (dut.select_setup) begin
      take_setup();
    end

    // queue writes
    for (int lane = 0; lane < 2; lane++) begin
      if (dut.grant_hit[lane] !== (grant_valid[lane] && grant[lane].bank == BANK_NUMBER)) begin
        fail($sformatf("lane %0d grant write is %b against its input", lane, dut.grant_hit[lane]));
      end
      if (grant_valid[lane]) begin
        arrival.index      = int'(grant[lane].index);
        arrival.offset     = int'(grant[lane].offset);
        arrival.flow_value = int'(grant[lane].flow);
        arrival.lane       = lane;
        arrival.queued     = edge_number;
        grants_waiting.push_back(arrival);
      end
    end
    if (dut.setup_hit !== setup_valid) begin
      fail($sformatf("setup queue write is %b against its input", dut.setup_hit));
    end
    if (setup_valid) begin
      setup_arrival.index      = int'(setup.index);
      setup_arrival.length     = int'(setup.length);
      setup_arrival.flow_value = int'(setup.flow);
      setup_arrival.queued     = edge_number;
      setups_waiting.push_back(setup_arrival);
    end
  endtask

  task automatic after_edge();
    @(posedge clk);
    #1;
    if (!rst && init_done) begin
      // The drop pulse of a grant follows its write edge.
      if (edge_number == write_edge) begin
        if (grant_drop !== drop_expected) begin
          fail($sformatf("grant of index %0d offset %0d %s, the model %s it", grant_in_flight.index,
                         grant_in_flight.offset, grant_drop ? "dropped" : "applied",
                         drop_expected ? "drops" : "applies"));
        end
        drops[grant_in_flight.index] += int'(grant_drop);
      end else if (grant_drop !== 1'b0) begin
        fail("grant_drop pulse with no grant at its write edge");
      end
      if (cand_valid) begin
        candidates.push_back(cand);
      end
    end
    @(negedge clk);
    idle_inputs();
  endtask

  task automatic step();
    before_edge();
    after_edge();
  endtask

  task automatic drive_setup(int index, int length, int window, int flow_value);
    setup_valid        = 1'b1;
    setup.index        = INDEX_W'(index);
    setup.bank         = BANK_NUMBER;
    setup.length       = BYTES_W'(length);
    setup.first_window = WINDOW_W'(window);
    setup.flow         = FLOW_W'(flow_value);
    setup.handle       = HANDLE_W'(16'h5100 + index);
  endtask

  task automatic drive_grant(int lane, int index, int offset, int flow_value);
    grant_valid[lane]          = 1'b1;
    grant[lane].index          = INDEX_W'(index);
    grant[lane].bank           = BANK_NUMBER;
    grant[lane].offset         = BYTES_W'(offset);
    grant[lane].priority_level = PRIO_W'(lane + 1);
    grant[lane].flow           = FLOW_W'(flow_value);
  endtask

  // Runs until both queues are empty and the engine is free.
  task automatic drain();
    int waited;
    step();
    waited = 1;
    while ((grants_waiting.size() != 0 || setups_waiting.size() != 0 || !dut.engine_idle) && waited < DRAIN_EDGES) begin
      step();
      waited++;
    end
    if (waited >= DRAIN_EDGES) begin
      fail($sformatf("%0d grants and %0d setups still queued after %0d edges", grants_waiting.size(),
                     setups_waiting.size(), DRAIN_EDGES));
    end
    for (int i = 0; i < 4; i++) begin
      step();
    end
  endtask

  task automatic restart(string name);
    case_name = name;
    idle_inputs();
    rst = 1'b1;
    for (int i = 0; i < 4; i++) begin
      step();
    end
    rst = 1'b0;
    while (!init_done) begin
      step();
    end
    clear_model();
  endtask

  task automatic store_message(int index, int flow_value);
    drive_setup(index, LENGTH, 0, flow_value);
    drain();
    if (!word_of(index).valid) begin
      fail($sformatf("message %0d not stored before the case", index));
    end
  endtask

  // ---------------------------------------------------------------- outcome checks
  function automatic void expect_applied(int index, int offset, longint setup_edge);
    state_word_t word;
    word = word_of(index);
    if (drops[index] != 0) begin
      fail($sformatf("grant of index %0d offset %0d dropped, but its setup reached the queue at edge %0d, no later than the grant",
                     index, offset, setup_edge));
    end
    if (!word.valid || int'(word.granted) != offset) begin
      fail($sformatf("SRAM A word %0d holds valid %0b granted %0d, expected valid 1 granted %0d", index, word.valid,
                     word.granted, offset));
    end
    if (setup_taken[index] < 0 || grant_taken[index] < 0) begin
      fail($sformatf("index %0d: setup taken at edge %0d, grant at %0d, expected both", index, setup_taken[index],
                     grant_taken[index]));
    end else if (grant_taken[index] <= setup_taken[index]) begin
      fail($sformatf("index %0d: grant taken at edge %0d, not after its setup at %0d", index, grant_taken[index],
                     setup_taken[index]));
    end
  endfunction

  function automatic int candidates_with(int index, int credit);
    int count;
    count = 0;
    foreach (candidates[i]) begin
      if (candidates[i].id == {INDEX_W'(index), BANK_NUMBER} && int'(candidates[i].credit) == credit
          && int'(candidates[i].key) == LENGTH) begin
        count++;
      end
    end
    return count;
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================
  longint meet_edge;

  initial begin
    edge_number = 0;
    errors      = 0;
    case_name   = "reset";
    idle_inputs();
    @(negedge clk);

    // ---------------------------------------------------------------- same edge
    // Idle bank, a setup with a first window of 0 and a grant of its index
    // reach the bank at one edge. The grant must find the message stored.
    for (int lane = 0; lane < 2; lane++) begin
      restart($sformatf("same edge, lane %0d", lane));
      drive_setup(GRANTED_INDEX, LENGTH, 0, 44);
      drive_grant(lane, GRANTED_INDEX, 3000 + lane, 44);
      before_edge();
      meet_edge = edge_number;
      if (!dut.engine_idle || dut.grant_count != 0 || dut.setup_count != 0 || dut.select_grant || dut.select_setup) begin
        fail($sformatf("bank not idle at the meeting edge: engine idle %0b, %0d grants, %0d setups queued",
                       dut.engine_idle, dut.grant_count, dut.setup_count));
      end
      if (!dut.setup_hit || !dut.grant_hit[lane] || dut.grant_hit[1 - lane]) begin
        fail($sformatf("queue writes at the meeting edge: setup %0b, lane 0 %0b, lane 1 %0b", dut.setup_hit,
                       dut.grant_hit[0], dut.grant_hit[1]));
      end
      after_edge();
      drain();
      expect_applied(GRANTED_INDEX, 3000 + lane, meet_edge);
      if (candidates_with(GRANTED_INDEX, 3000 + lane) != 1) begin
        fail($sformatf("%0d candidates of index %0d with credit %0d, expected 1", candidates_with(GRANTED_INDEX,
                       3000 + lane), GRANTED_INDEX, 3000 + lane));
      end
      $display("setup order, %s: setup taken at E+%0d, grant at E+%0d, granted %0d", case_name,
               setup_taken[GRANTED_INDEX] - meet_edge, grant_taken[GRANTED_INDEX] - meet_edge,
               word_of(GRANTED_INDEX).granted);
    end

    // ---------------------------------------------------------------- select edge
    // A setup of HELD_INDEX waits in the setup queue while the engine takes
    // a grant of STORED_INDEX at edge E. At E the setup of GRANTED_INDEX is
    // written and a grant of it enters. The setup's count is 0, because the
    // selected grant is not ahead of it and the new one is not counted.
    for (int lane = 0; lane < 2; lane++) begin
      restart($sformatf("select edge, lane %0d", lane));
      store_message(STORED_INDEX, 12);

      // E-3: two grants of the stored message
      drive_grant(0, STORED_INDEX, 100, 12);
      drive_grant(1, STORED_INDEX, 200, 12);
      step();

      // E-2: the first is taken, the held setup is written
      drive_setup(HELD_INDEX, LENGTH, 0, 13);
      before_edge();
      if (!dut.select_grant || !dut.setup_hit || dut.setup_count != 0) begin
        fail($sformatf("edge E-2: grant select %0b, setup write %0b, %0d setups queued, expected 1, 1, 0",
                       dut.select_grant, dut.setup_hit, dut.setup_count));
      end
      after_edge();

      // E-1: write edge of the first grant
      step();

      // E: grant select, setup write and grant write meet
      drive_setup(GRANTED_INDEX, LENGTH, 0, 44);
      drive_grant(lane, GRANTED_INDEX, 5000 + lane, 44);
      before_edge();
      meet_edge = edge_number;
      if (!dut.select_grant || int'(dut.grant_head.index) != STORED_INDEX || dut.grant_count != 1) begin
        fail($sformatf("edge E: grant select %0b of index %0d with %0d queued, expected the grant of %0d alone",
                       dut.select_grant, dut.grant_head.index, dut.grant_count, STORED_INDEX));
      end
      if (!dut.setup_hit || int'(dut.setup_entry.index) != GRANTED_INDEX) begin
        fail($sformatf("edge E: setup write %0b of index %0d, expected index %0d", dut.setup_hit,
                       dut.setup_entry.index, GRANTED_INDEX));
      end
      if (!dut.grant_hit[lane] || dut.grant_hit[1 - lane] || int'(grant[lane].index) != GRANTED_INDEX) begin
        fail($sformatf("edge E: grant writes lane 0 %0b, lane 1 %0b, expected lane %0d alone", dut.grant_hit[0],
                       dut.grant_hit[1], lane));
      end
      if (dut.setup_count != 1 || int'(dut.setup_head.index) != HELD_INDEX) begin
        fail($sformatf("edge E: %0d setups held, head index %0d, expected the setup of %0d", dut.setup_count,
                       dut.setup_head.index, HELD_INDEX));
      end
      after_edge();
      drain();
      expect_applied(GRANTED_INDEX, 5000 + lane, meet_edge);
      if (setup_taken[HELD_INDEX] < 0 || setup_taken[HELD_INDEX] > setup_taken[GRANTED_INDEX]) begin
        fail($sformatf("held setup taken at edge %0d, the later one at %0d", setup_taken[HELD_INDEX],
                       setup_taken[GRANTED_INDEX]));
      end
      if (int'(word_of(STORED_INDEX).granted) != 200) begin
        fail($sformatf("SRAM A word %0d granted %0d, expected 200", STORED_INDEX, word_of(STORED_INDEX).granted));
      end
      $display("setup order, %s: held setup taken at E+%0d, setup at E+%0d, grant at E+%0d, granted %0d", case_name,
               setup_taken[HELD_INDEX] - meet_edge, setup_taken[GRANTED_INDEX] - meet_edge,
               grant_taken[GRANTED_INDEX] - meet_edge, word_of(GRANTED_INDEX).granted);
    end

    // ---------------------------------------------------------------- earlier grant
    // A grant of a free index queued one edge before the setup of that index
    // is ahead of the setup. It must be taken in its turn and dropped.
    begin
      restart("earlier grant");
      store_message(STORED_INDEX, 12);

      // E-1: a grant of the stored message, then one of the free index
      drive_grant(0, STORED_INDEX, 100, 12);
      drive_grant(1, GRANTED_INDEX, 7000, 44);
      step();

      // E: the setup is written behind the queued grant
      drive_setup(GRANTED_INDEX, LENGTH, 0, 44);
      before_edge();
      meet_edge = edge_number;
      if (!dut.select_grant || !dut.setup_hit || dut.grant_count != 2
          || int'(dut.grant_queue[GQ_PTR_W'(dut.grant_read_pointer + 1)].index) != GRANTED_INDEX) begin
        fail($sformatf("edge E: grant select %0b, setup write %0b, %0d grants queued, expected the grant of %0d second",
                       dut.select_grant, dut.setup_hit, dut.grant_count, GRANTED_INDEX));
      end
      after_edge();
      drain();
      if (drops[GRANTED_INDEX] != 1) begin
        fail($sformatf("grant of free index %0d queued before its setup: %0d drops, expected 1", GRANTED_INDEX,
                       drops[GRANTED_INDEX]));
      end
      if (grant_taken[GRANTED_INDEX] < 0 || grant_taken[GRANTED_INDEX] > setup_taken[GRANTED_INDEX]) begin
        fail($sformatf("grant taken at edge %0d, its later setup at %0d", grant_taken[GRANTED_INDEX],
                       setup_taken[GRANTED_INDEX]));
      end
      if (!word_of(GRANTED_INDEX).valid || word_of(GRANTED_INDEX).granted != '0) begin
        fail($sformatf("SRAM A word %0d holds valid %0b granted %0d, expected a fresh message", GRANTED_INDEX,
                       word_of(GRANTED_INDEX).valid, word_of(GRANTED_INDEX).granted));
      end
      $display("setup order, %s: grant taken at E+%0d, drops %0d, setup at E+%0d", case_name,
               grant_taken[GRANTED_INDEX] - meet_edge, drops[GRANTED_INDEX], setup_taken[GRANTED_INDEX] - meet_edge);
    end

    if (errors != 0) begin
      $fatal(1, "BANK SETUP ORDER FAIL: %0d errors", errors);
    end
    $display("BANK SETUP ORDER PASS");
    $finish;
  end

endmodule

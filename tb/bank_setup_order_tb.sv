// ============================================================================
// bank_setup_order_tb.sv -- grants against setups of their index
// ============================================================================

`timescale 1ns/1ps

module bank_setup_order_tb;
  import tx_sched_pkg::*;

  localparam int                BANK_ID      = 6;
  localparam logic [BANK_W-1:0] BANK_NUMBER  = BANK_W'(BANK_ID);
  localparam int                ERROR_LIMIT  = 40;
  localparam int                DRAIN_EDGES  = 40;
  localparam int                SELECT_WAIT  = 24;
  localparam int                HOLD_EDGES   = 12;
  localparam int                LENGTH       = 1 << 16;
  localparam int                GQ_PTR_W     = $clog2(GQ_DEPTH);
  localparam int                SQ_PTR_W     = $clog2(SQ_DEPTH);
  localparam int                HEAD_SETUPS  = 2;
  localparam int                FLOOD_SETUPS = 64;
  localparam int                FLOOD_MARKED = 8;

  // indices
  localparam int GRANTED_INDEX = 21;
  localparam int STORED_INDEX  = 37;
  localparam int HELD_INDEX    = 58;
  localparam int EMPTY_INDEX   = 75;
  localparam int FILLER_FIRST  = 90;
  localparam int FLOOD_FIRST   = 128;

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
  bit          hold_completions;

  always #5 clk = !clk;

  assign cmpl_pop = cmpl_valid && !hold_completions;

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
  // The bank's queues and words as the rule wants them, held against the
  // engine's select at every edge and against the word each grant finds.
  // A grant must not pass a setup of its index that reached the setup queue
  // at its own edge or earlier. A setup may pass an older grant of its
  // index, and that grant is then dropped or applied by the select order.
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

  // setup operations behind the head grant
  int head_setups;
  int head_peak;
  int grants_at_bound;
  int grants_counted;
  int head_changes;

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
    head_setups   = 0;
    clear_head_counts();
  endfunction

  function automatic void clear_head_counts();
    head_peak       = 0;
    grants_at_bound = 0;
    grants_counted  = 0;
    head_changes    = 0;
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

    if (head_setups > head_peak) begin
      head_peak = head_setups;
    end
    grants_at_bound += int'(head_setups == HEAD_SETUPS);
    grants_counted++;
    head_changes += int'(grants_waiting.size() != 0);
    head_setups = 0;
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
    if (!stored[taken.index] && taken.length != 0) begin
      stored[taken.index]      = 1'b1;
      stored_flow[taken.index] = taken.flow_value;
      granted[taken.index]     = 0;
    end
    write_edge               = -1;
    drop_expected            = 1'b0;
    setup_taken[taken.index] = edge_number;

    // A setup selected at the edge a grant reaches an empty queue is not
    // behind that grant, because the grant is not the head before the edge.
    if (grants_waiting.size() != 0) begin
      head_setups++;
      if (head_setups == HEAD_SETUPS + 1) begin
        fail($sformatf("grant of index %0d (queued at edge %0d) still at the head after %0d setup operations, bound %0d",
                       grants_waiting[0].index, grants_waiting[0].queued, head_setups, HEAD_SETUPS));
      end
    end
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
    hold_completions = 1'b0;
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

  // ---------------------------------------------------------------- grant behind two setups
  // A grant of the stored message waits behind setups of free indices, and
  // the setup queue is topped up until the edge that selects that grant. The
  // caller then drives at that edge, with one setup held.
  int filler_index;

  task automatic lead_in_two_held(output bit ready);
    ready = 1'b0;
    store_message(STORED_INDEX, 12);
    filler_index = FILLER_FIRST;
    drive_setup(filler_index++, LENGTH, 0, 60);
    step();
    drive_setup(filler_index++, LENGTH, 0, 60);
    drive_grant(0, STORED_INDEX, 100, 12);
    step();
    for (int i = 0; i < SELECT_WAIT; i++) begin
      if (dut.select_grant && int'(dut.grant_head.index) == STORED_INDEX) begin
        ready = 1'b1;
        break;
      end
      if (dut.setup_count < SQ_DEPTH) begin
        drive_setup(filler_index++, LENGTH, 0, 60);
      end
      step();
    end
    if (!ready) begin
      fail($sformatf("grant of index %0d not selected within %0d edges", STORED_INDEX, SELECT_WAIT));
    end else if (dut.setup_count != 1 || dut.grant_count != 1) begin
      fail($sformatf("%0d setups and %0d grants queued when the grant of index %0d is selected, expected 1 and 1",
                     dut.setup_count, dut.grant_count, STORED_INDEX));
      ready = 1'b0;
    end
  endtask

  // Two setups held after the grant became the head, its own second.
  function automatic void expect_two_held();
    int second;
    second = int'(dut.setup_queue[SQ_PTR_W'(dut.setup_read_pointer + 1)].index);
    if (dut.grant_count != 1 || int'(dut.grant_head.index) != GRANTED_INDEX || dut.setup_count != 2
        || (dut.op_active && dut.op_setup) || int'(dut.setup_head.index) == GRANTED_INDEX || second != GRANTED_INDEX) begin
      fail($sformatf("grant head %0d with %0d queued, %0d setups held (head %0d, second %0d), setup in flight %0b, expected the grant of %0d behind a setup of another index and its own",
                     dut.grant_head.index, dut.grant_count, dut.setup_count, dut.setup_head.index, second,
                     dut.op_active && dut.op_setup, GRANTED_INDEX));
    end
  endfunction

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

  // A grant queued before the setup of its index is dropped when it is
  // taken first, and applied when it is taken after.
  function automatic void expect_by_order(int index, int offset);
    state_word_t word;
    bit          first;
    word  = word_of(index);
    first = grant_taken[index] < setup_taken[index];
    if (setup_taken[index] < 0 || grant_taken[index] < 0) begin
      fail($sformatf("index %0d: setup taken at edge %0d, grant at %0d, expected both", index, setup_taken[index],
                     grant_taken[index]));
    end else if (drops[index] != int'(first)) begin
      fail($sformatf("grant of index %0d taken at edge %0d, its setup at %0d: %0d drops, expected %0d", index,
                     grant_taken[index], setup_taken[index], drops[index], int'(first)));
    end
    if (!word.valid || int'(word.granted) != (first ? 0 : offset)) begin
      fail($sformatf("SRAM A word %0d holds valid %0b granted %0d, expected valid 1 granted %0d", index, word.valid,
                     word.granted, first ? 0 : offset));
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
  bit     lead_ready;
  bit     setup_error;
  bit     grant_room;
  int     flood_index;
  int     flood_edges;
  int     flood_grants;
  int     flood_empty;
  int     marked [$];

  initial begin
    edge_number      = 0;
    errors           = 0;
    case_name        = "reset";
    hold_completions = 1'b0;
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

    // ---------------------------------------------------------------- two held, empty grant queue
    // Edge E selects the grant of the stored message, with a filler setup
    // held, and the setup of GRANTED_INDEX is written behind the filler. At
    // E+1 the grant of GRANTED_INDEX reaches the empty grant queue. Its own
    // setup is the second of the two selected after it became the head.
    begin
      restart("two held, empty grant queue");
      lead_in_two_held(lead_ready);
      if (lead_ready) begin
        drive_setup(GRANTED_INDEX, LENGTH, 0, 44);
        before_edge();
        meet_edge = edge_number;
        if (!dut.select_grant || !dut.setup_hit) begin
          fail($sformatf("edge E: grant select %0b, setup write %0b, expected both", dut.select_grant, dut.setup_hit));
        end
        after_edge();

        drive_grant(1, GRANTED_INDEX, 6000, 44);
        before_edge();
        if (!(dut.op_active && dut.op_grant) || dut.grant_count != 0 || !dut.grant_hit[1] || dut.select_setup
            || dut.setup_count != 2) begin
          fail($sformatf("edge E+1: grant write edge %0b, %0d grants and %0d setups queued, lane 1 write %0b, setup select %0b, expected 1, 0, 2, 1, 0",
                         dut.op_active && dut.op_grant, dut.grant_count, dut.setup_count, dut.grant_hit[1],
                         dut.select_setup));
        end
        after_edge();
        expect_two_held();
      end
      drain();
      if (lead_ready) begin
        expect_applied(GRANTED_INDEX, 6000, meet_edge);
        $display("setup order, %s: filler setup taken at E+%0d, own setup at E+%0d, grant at E+%0d, granted %0d",
                 case_name, setup_taken[filler_index - 1] - meet_edge, setup_taken[GRANTED_INDEX] - meet_edge,
                 grant_taken[GRANTED_INDEX] - meet_edge, word_of(GRANTED_INDEX).granted);
      end
    end

    // ---------------------------------------------------------------- two held, next head
    // As above, but the setup and the grant of GRANTED_INDEX are written at
    // E itself, so the grant becomes the head when the one ahead of it is
    // selected, after that one had seen two setups.
    begin
      restart("two held, next head");
      lead_in_two_held(lead_ready);
      if (lead_ready) begin
        drive_setup(GRANTED_INDEX, LENGTH, 0, 44);
        drive_grant(0, GRANTED_INDEX, 6500, 44);
        before_edge();
        meet_edge = edge_number;
        if (!dut.select_grant || !dut.setup_hit || !dut.grant_hit[0]) begin
          fail($sformatf("edge E: grant select %0b, setup write %0b, lane 0 write %0b, expected all three",
                         dut.select_grant, dut.setup_hit, dut.grant_hit[0]));
        end
        after_edge();
        expect_two_held();
      end
      drain();
      if (lead_ready) begin
        expect_applied(GRANTED_INDEX, 6500, meet_edge);
        $display("setup order, %s: filler setup taken at E+%0d, own setup at E+%0d, grant at E+%0d, granted %0d",
                 case_name, setup_taken[filler_index - 1] - meet_edge, setup_taken[GRANTED_INDEX] - meet_edge,
                 grant_taken[GRANTED_INDEX] - meet_edge, word_of(GRANTED_INDEX).granted);
      end
    end

    // ---------------------------------------------------------------- in flight
    // Edge E selects the setup of HELD_INDEX from an idle bank while the
    // setup and a grant of GRANTED_INDEX are written. The setup in flight
    // still occupies its queue entry, and the grant must wait for the second.
    begin
      restart("in flight");
      drive_setup(HELD_INDEX, LENGTH, 0, 13);
      step();
      drive_setup(GRANTED_INDEX, LENGTH, 0, 44);
      drive_grant(1, GRANTED_INDEX, 7000, 44);
      before_edge();
      meet_edge = edge_number;
      if (!dut.select_setup || int'(dut.setup_head.index) != HELD_INDEX || dut.setup_count != 1
          || dut.grant_count != 0 || !dut.setup_hit || !dut.grant_hit[1]) begin
        fail($sformatf("edge E: setup select %0b of index %0d, %0d setups and %0d grants queued, setup write %0b, lane 1 write %0b",
                       dut.select_setup, dut.setup_head.index, dut.setup_count, dut.grant_count, dut.setup_hit,
                       dut.grant_hit[1]));
      end
      after_edge();
      if (!(dut.op_active && dut.op_setup) || dut.setup_count != 2 || dut.grant_count != 1) begin
        fail($sformatf("after E: setup in flight %0b, %0d setups and %0d grants queued, expected 1, 2, 1",
                       dut.op_active && dut.op_setup, dut.setup_count, dut.grant_count));
      end
      drain();
      expect_applied(GRANTED_INDEX, 7000, meet_edge);
      $display("setup order, %s: setup in flight taken at E+%0d, own setup at E+%0d, grant at E+%0d, granted %0d",
               case_name, setup_taken[HELD_INDEX] - meet_edge, setup_taken[GRANTED_INDEX] - meet_edge,
               grant_taken[GRANTED_INDEX] - meet_edge, word_of(GRANTED_INDEX).granted);
    end

    // ---------------------------------------------------------------- full completion
    // A zero-length setup fills the completion register, which is not
    // popped for HOLD_EDGES edges. The setup of GRANTED_INDEX cannot be
    // selected meanwhile, so its grant must wait as well.
    begin
      restart("full completion");
      hold_completions = 1'b1;
      drive_setup(EMPTY_INDEX, 0, 0, 15);
      step();
      for (int i = 0; i < 4 && !cmpl_valid; i++) begin
        step();
      end
      if (!cmpl_valid || cmpl.status != CMPL_EMPTY || cmpl.id != {INDEX_W'(EMPTY_INDEX), BANK_NUMBER}) begin
        fail($sformatf("completion valid %0b status %0d id %h, expected an empty one of index %0d", cmpl_valid,
                       cmpl.status, cmpl.id, EMPTY_INDEX));
      end

      drive_setup(GRANTED_INDEX, LENGTH, 0, 44);
      drive_grant(1, GRANTED_INDEX, 8000, 44);
      before_edge();
      meet_edge = edge_number;
      if (!dut.engine_idle || dut.setup_count != 0 || dut.grant_count != 0 || !dut.setup_hit || !dut.grant_hit[1]) begin
        fail($sformatf("edge E: engine idle %0b, %0d setups and %0d grants queued, setup write %0b, lane 1 write %0b",
                       dut.engine_idle, dut.setup_count, dut.grant_count, dut.setup_hit, dut.grant_hit[1]));
      end
      after_edge();

      setup_error = 1'b0;
      for (int i = 0; i < HOLD_EDGES; i++) begin
        if (!setup_error && (!cmpl_valid || dut.setup_count != 1 || dut.grant_count != 1 || !dut.engine_idle)) begin
          fail($sformatf("edge E+%0d of the hold: completion valid %0b, %0d setups and %0d grants queued, engine idle %0b, expected 1, 1, 1, 1",
                         i + 1, cmpl_valid, dut.setup_count, dut.grant_count, dut.engine_idle));
          setup_error = 1'b1;
        end
        step();
      end
      hold_completions = 1'b0;
      drain();
      expect_applied(GRANTED_INDEX, 8000, meet_edge);
      if (setup_taken[GRANTED_INDEX] <= meet_edge + HOLD_EDGES) begin
        fail($sformatf("setup of index %0d taken at E+%0d, during the hold of %0d edges", GRANTED_INDEX,
                       setup_taken[GRANTED_INDEX] - meet_edge, HOLD_EDGES));
      end
      $display("setup order, %s: completion held to E+%0d, own setup taken at E+%0d, grant at E+%0d, granted %0d",
               case_name, HOLD_EDGES, setup_taken[GRANTED_INDEX] - meet_edge, grant_taken[GRANTED_INDEX] - meet_edge,
               word_of(GRANTED_INDEX).granted);
    end

    // ---------------------------------------------------------------- setup flood
    // The setup queue is refilled at every edge that finds room, with fresh
    // indices. Every fourth setup brings a grant of its own index at its
    // edge on lane 1, and lane 0 sends a grant of the stored message every
    // seventeenth edge, so grants become the head both in an empty queue and
    // behind one another. Grants are sent only while the grant queue has room
    // for both lanes, as the intake's credits would allow.
    begin
      restart("setup flood");
      store_message(STORED_INDEX, 12);
      clear_head_counts();
      marked.delete();
      flood_index  = FLOOD_FIRST;
      flood_edges  = 0;
      flood_grants = 0;
      flood_empty  = 0;
      while (flood_index < FLOOD_FIRST + FLOOD_SETUPS) begin
        if (flood_edges > 1 && dut.setup_count == 0) begin
          flood_empty++;
        end
        grant_room = dut.grant_count <= GQ_DEPTH - 2;
        if (dut.setup_count < SQ_DEPTH) begin
          drive_setup(flood_index, LENGTH, 0, 50);
          if (flood_index % 4 == 1 && grant_room) begin
            drive_grant(1, flood_index, 900 + flood_index, 50);
            marked.push_back(flood_index);
            flood_grants++;
          end
          flood_index++;
        end
        if (flood_edges % 17 == 5 && grant_room) begin
          drive_grant(0, STORED_INDEX, 1000 + 10 * flood_edges, 12);
          flood_grants++;
        end
        step();
        flood_edges++;
      end
      drain();
      if (flood_empty != 0) begin
        fail($sformatf("setup queue empty at %0d edges of the flood", flood_empty));
      end
      if (grants_counted != flood_grants || grants_at_bound < flood_grants / 2) begin
        fail($sformatf("%0d of %0d grants taken, %0d of them after %0d setups at the head, expected all and at least half",
                       grants_counted, flood_grants, grants_at_bound, HEAD_SETUPS));
      end
      if (head_changes == 0 || head_changes == grants_counted) begin
        fail($sformatf("%0d of %0d grants became the head behind another, expected some but not all", head_changes,
                       grants_counted));
      end
      if (marked.size() < FLOOD_MARKED) begin
        fail($sformatf("%0d grants of flood indices, expected at least %0d", marked.size(), FLOOD_MARKED));
      end
      foreach (marked[i]) begin
        expect_applied(marked[i], 900 + marked[i], setup_taken[marked[i]]);
      end
      $display("setup order, %s: %0d setups in %0d edges, %0d grants, %0d after %0d setups at the head, peak %0d, %0d heads behind a grant",
               case_name, FLOOD_SETUPS, flood_edges, grants_counted, grants_at_bound, HEAD_SETUPS, head_peak, head_changes);
    end

    // ---------------------------------------------------------------- earlier grant
    // A grant of a free index queued one edge before the setup of that index
    // may be taken before the setup and dropped, or after it and applied.
    // First behind a grant of the stored message, so the setup is held when
    // it becomes the head, then alone in an idle bank, where it is selected
    // at the setup's edge.
    begin
      restart("earlier grant, behind a grant");
      store_message(STORED_INDEX, 12);
      drive_grant(0, STORED_INDEX, 100, 12);
      drive_grant(1, GRANTED_INDEX, 7000, 44);
      step();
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
      expect_by_order(GRANTED_INDEX, 7000);
      $display("setup order, %s: grant taken at E+%0d, setup at E+%0d, drops %0d, granted %0d", case_name,
               grant_taken[GRANTED_INDEX] - meet_edge, setup_taken[GRANTED_INDEX] - meet_edge, drops[GRANTED_INDEX],
               word_of(GRANTED_INDEX).granted);
    end

    begin
      restart("earlier grant, idle bank");
      drive_grant(0, GRANTED_INDEX, 7500, 44);
      step();
      drive_setup(GRANTED_INDEX, LENGTH, 0, 44);
      before_edge();
      meet_edge = edge_number;
      if (!dut.select_grant || int'(dut.grant_head.index) != GRANTED_INDEX || !dut.setup_hit || dut.setup_count != 0) begin
        fail($sformatf("edge E: grant select %0b of index %0d, setup write %0b, %0d setups queued, expected the grant of %0d at the setup's edge",
                       dut.select_grant, dut.grant_head.index, dut.setup_hit, dut.setup_count, GRANTED_INDEX));
      end
      after_edge();
      drain();
      expect_by_order(GRANTED_INDEX, 7500);
      $display("setup order, %s: grant taken at E+%0d, setup at E+%0d, drops %0d, granted %0d", case_name,
               grant_taken[GRANTED_INDEX] - meet_edge, setup_taken[GRANTED_INDEX] - meet_edge, drops[GRANTED_INDEX],
               word_of(GRANTED_INDEX).granted);
    end

    if (errors != 0) begin
      $fatal(1, "BANK SETUP ORDER FAIL: %0d errors", errors);
    end
    $display("BANK SETUP ORDER PASS");
    $finish;
  end

endmodule

// ============================================================================
// order_tests.svh -- grants after setups and grant lane sharing
// ============================================================================

  // ==========================================================================
  // Transfer log
  // ==========================================================================
  // At cycle_done the monitor has run and the lane registers still hold the
  // values of this edge, so a record carries the same edge as the monitor.
  typedef struct {
    logic [127:0] word;
    longint       edge_number;
  } order_setup_t;

  typedef struct {
    logic [63:0] word;
    int          lane;
    longint      edge_number;
  } order_grant_t;

  bit           order_log;
  order_setup_t order_setups [$];
  order_grant_t order_grants [$];
  longint       order_setup_held [$];
  longint       order_log_grants;

  // early grants of the workload
  bit           order_fresh_watch;
  longint       order_fresh [4];
  string        order_fresh_note [int];

  always @(cycle_done) begin
    if (order_log) begin
      if (setup_valid && setup_ready === 1'b1)
        order_setups.push_back('{word: setup_data, edge_number: cycle});
      else if (setup_valid && setup_ready !== 1'b1)
        order_setup_held.push_back(cycle);
      for (int lane = 0; lane < 2; lane++) begin
        if (grant_valid_q[lane] && ((lane == 0) ? grant0_ready : grant1_ready) === 1'b1) begin
          order_grants.push_back('{word: grant_data_q[lane], lane: lane, edge_number: cycle});
          order_log_grants++;
        end
      end
    end

    if (order_fresh_watch) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (grant_valid_q[lane] && ((lane == 0) ? grant0_ready : grant1_ready) === 1'b1) begin
          automatic int     id    = int'(grant_data_q[lane][11:0]);
          automatic longint after = cycle - model.setup_cycle[id];
          if (model.valid[id] && after >= 1 && after <= 3 && int'(grant_data_q[lane][46:39]) == model.flow[id]) begin
            order_fresh[after]++;
            order_fresh_note[id] = $sformatf("%s lane %0d at +%0d offset %0d", order_fresh_note.exists(id) ?
                                             order_fresh_note[id] : "", lane, after, grant_data_q[lane][35:12]);
          end
        end
      end
    end
  end

  task automatic order_log_start();
    order_setups     = {};
    order_grants     = {};
    order_setup_held = {};
    order_log_grants = 0;
    order_log        = 1;
  endtask

  function automatic longint order_setup_edge(logic [127:0] word);
    foreach (order_setups[i])
      if (order_setups[i].word == word)
        return order_setups[i].edge_number;
    return -1;
  endfunction

  function automatic longint order_grant_edge(logic [63:0] word, int lane);
    foreach (order_grants[i])
      if (order_grants[i].word == word && order_grants[i].lane == lane)
        return order_grants[i].edge_number;
    return -1;
  endfunction

  // ==========================================================================
  // Common steps
  // ==========================================================================
  // idle block after a core reset
  task automatic order_fresh_block();
    wait_lanes_idle(20000);
    core_reset(12);
    wait_ready(400);
    wait_cycles(32);
  endtask

  // The setup's transfer edge is known at the falling edge before it, where
  // setup_ready is already registered. A grant queued there with gap - 1 idle
  // edges transfers exactly gap edges after the setup.
  task automatic grant_behind_setup(logic [127:0] setup, int lane, int offset, int prio, int flow, int gap,
                                    int timeout, output bit found);
    found = 0;
    for (int waited = 0; waited < timeout && !found; waited++) begin
      @(negedge core_clk);
      found = setup_valid && setup_ready === 1'b1 && setup_data == setup;
    end
    if (found)
      push_grant(lane, int'(setup[11:0]), offset, prio, flow, gap - 1);
    else
      model.error($sformatf("setup %h never reached its transfer edge", setup));
  endtask

  task automatic expect_grant_drops(string where);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(12'h010, data, response, 0);
    if (response !== RESP_OKAY || longint'(data) != model.grant_drops)
      model.error($sformatf("%s: GRANT_DROPS read %0d, the model %0d",
                            where, data, model.grant_drops));
  endtask

  // ==========================================================================
  // One grant after one setup
  // ==========================================================================
  // Fillers are setups of the same bank just ahead of the message, stored ones
  // that send by their first window or empty ones. With empty_lead of 0 or
  // more, a zero-length setup of the same ID goes first, empty_lead idle edges
  // ahead of the real one.
  localparam int ORDER_ID     = 12'h3A5;
  localparam int ORDER_LENGTH = 1000;
  localparam int ORDER_FLOW   = 4;
  localparam int ORDER_HANDLE = 16'h0100;

  task automatic setup_grant_case(string name, int lane, int gap, int fillers, bit fillers_empty, int empty_lead);
    logic [127:0] setup;
    logic [127:0] empty_setup;
    logic [63:0]  grant;
    logic [127:0] filler_words [$];
    longint       setup_edge;
    longint       grant_edge;
    longint       empty_edge;
    longint       filler_edge;
    int           held_before;
    int           id;
    bit           found;

    order_fresh_block();
    order_log_start();
    id_reserved[ORDER_ID] = 1;

    for (int i = 0; i < fillers; i++) begin
      id = alloc_id(ORDER_ID % 16);
      if (fillers_empty)
        push_setup(id, 0, 0, ORDER_FLOW, 16'h0200 + i);
      else
        push_setup(id, 200 + 8 * i, 200 + 8 * i, ORDER_FLOW, 16'h0200 + i);
      filler_words.push_back(setup_queue[setup_queue.size() - 1].word);
    end
    empty_setup = setup_word(ORDER_ID, 0, 0, ORDER_FLOW, 16'h00FF);
    if (empty_lead >= 0)
      push_setup(ORDER_ID, 0, 0, ORDER_FLOW, 16'h00FF);
    setup = setup_word(ORDER_ID, ORDER_LENGTH, 0, ORDER_FLOW, ORDER_HANDLE);
    grant = grant_word(ORDER_ID, ORDER_LENGTH, 1, ORDER_FLOW);
    push_setup(ORDER_ID, ORDER_LENGTH, 0, ORDER_FLOW, ORDER_HANDLE, (empty_lead > 0) ? empty_lead : 0);

    grant_behind_setup(setup, lane, ORDER_LENGTH, 1, ORDER_FLOW, gap, 2000, found);
    wait_lanes_idle(2000);
    wait_quiescent(3000, name);
    order_log = 0;

    // edges of the case
    setup_edge = order_setup_edge(setup);
    grant_edge = order_grant_edge(grant, lane);
    if (setup_edge < 0 || grant_edge < 0 || grant_edge - setup_edge != gap)
      model.error($sformatf("%s: setup at edge %0d and grant on lane %0d at edge %0d, not %0d edges apart",
                            name, setup_edge, lane, grant_edge, gap));
    if (model.setup_cycle[ORDER_ID] != setup_edge)
      model.error($sformatf("%s: the model stored the setup at edge %0d, the log at %0d",
                            name, model.setup_cycle[ORDER_ID], setup_edge));
    if (order_grants.size() != 1 || order_log_grants != 1)
      model.error($sformatf("%s: %0d grants transferred, expected one", name, order_grants.size()));
    if (empty_lead >= 0) begin
      empty_edge = order_setup_edge(empty_setup);
      if (empty_edge < 0 || setup_edge - empty_edge != empty_lead + 1)
        model.error($sformatf("%s: zero-length setup at edge %0d, %0d edges before the setup, expected %0d",
                              name, empty_edge, setup_edge - empty_edge, empty_lead + 1));
    end

    // A held setup lane shows that the fillers filled the bank's setup queue,
    // so the setup waited behind them inside the block.
    held_before = 0;
    if (fillers > 0) begin
      filler_edge = order_setup_edge(filler_words[0]);
      foreach (order_setup_held[i])
        if (order_setup_held[i] > filler_edge && order_setup_held[i] < setup_edge)
          held_before++;
      if (filler_edge < 0 || held_before == 0)
        model.error($sformatf("%s: setup lane never held by ready between the first filler at edge %0d and the setup at %0d",
                              name, filler_edge, setup_edge));
      if (order_setup_edge(filler_words[fillers - 1]) >= setup_edge || order_setup_edge(filler_words[fillers - 1]) < 0)
        model.error($sformatf("%s: last filler at edge %0d, not ahead of the setup at %0d",
                              name, order_setup_edge(filler_words[fillers - 1]), setup_edge));
    end

    // the message sent and completed
    if (model.first_desc[ORDER_ID] < 0 || model.valid[ORDER_ID] || model.sent[ORDER_ID] != ORDER_LENGTH)
      model.error($sformatf("%s: id %03h sent %0d of %0d bytes and %s", name, ORDER_ID,
                            model.sent[ORDER_ID], ORDER_LENGTH, model.valid[ORDER_ID] ? "never completed" : "completed"));
    $display("%s: setup at edge %0d, grant on lane %0d at +%0d, first descriptor %0s%0s",
             name, setup_edge, lane, grant_edge - setup_edge,
             (model.first_desc[ORDER_ID] < 0) ? "none" : $sformatf("at +%0d", model.first_desc[ORDER_ID] - setup_edge),
             (fillers > 0) ? $sformatf(", setup lane held %0d edges behind %0d fillers", held_before, fillers) : "");

    expect_grant_drops(name);
    check_counters(name);
    id_reserved[ORDER_ID] = 0;
  endtask

  task automatic test_grant_after_setup();
    string filler_kind [2];
    filler_kind       = '{"stored", "empty"};
    cycle_limit       = 200000;
    model.error_limit = 100;
    initial_reset();
    read_capability();

    for (int lane = 0; lane < 2; lane++)
      for (int gap = 1; gap <= 3; gap++)
        setup_grant_case($sformatf("grant_after_setup lane %0d gap %0d", lane, gap), lane, gap, 0, 0, -1);

    // setup waiting inside the block
    for (int lane = 0; lane < 2; lane++)
      for (int kind = 0; kind < 2; kind++)
        setup_grant_case($sformatf("grant_after_setup lane %0d gap 1 behind %0s setups", lane, filler_kind[kind]),
                         lane, 1, 4, kind == 1, -1);
  endtask

  task automatic test_empty_then_setup();
    cycle_limit       = 200000;
    model.error_limit = 100;
    initial_reset();
    read_capability();

    for (int lane = 0; lane < 2; lane++) begin
      for (int gap = 1; gap <= 3; gap++)
        setup_grant_case($sformatf("empty_then_setup lane %0d gap %0d", lane, gap), lane, gap, 0, 0, 0);
      setup_grant_case($sformatf("empty_then_setup lane %0d gap 1, setups 4 edges apart", lane), lane, 1, 0, 0, 3);
    end
  endtask

  // ==========================================================================
  // Grants among new messages
  // ==========================================================================
  // The spread-ID workload with grants drawn among all messages that can take
  // one, from the edge after their setup on.
  task automatic test_new_message_grants();
    int     cycles;
    int     never;
    longint setups_start;
    longint fresh_total;

    cycles = 40000;
    void'($value$plusargs("order_cycles=%d", cycles));
    cycle_limit       = cycles + 80000;
    model.error_limit = 200;

    initial_reset();
    read_capability();
    shape_mode        = SHAPE_WORKLOAD;
    spread_ids        = 1;
    live_target       = model.rank_entries + 200;
    grantable_target  = 100;
    grant_step        = 12000;
    grant_auto_pct    = 100;
    setup_auto_pct    = 100;
    grant_delay       = 0;
    order_fresh       = '{0, 0, 0, 0};
    order_fresh_watch = 1;
    setups_start      = setup_transfers;
    setup_auto        = 1;
    grant_auto        = 1;

    wait_cycles(cycles);
    finish_traffic(30000, "new_message_grants drain");
    order_fresh_watch = 0;

    // every message granted to its length completed
    never = 0;
    for (int id = 0; id < 4096; id++) begin
      if (model.valid[id] && model.limit_of(id) == model.length[id]) begin
        never++;
        model.error($sformatf("new_message_grants: id %03h granted to its length %0d never completed, sent %0d, setup at edge %0d, early grants:%s",
                              id, model.length[id], model.sent[id], model.setup_cycle[id],
                              order_fresh_note.exists(id) ? order_fresh_note[id] : " none"));
      end
    end

    fresh_total = order_fresh[1] + order_fresh[2] + order_fresh[3];
    $display("new_message_grants: %0d cycles, %0d setups, %0d grants 1 to 3 edges after their setup (%0d, %0d and %0d), %0d messages granted to their length never completed",
             cycles, setup_transfers - setups_start, fresh_total, order_fresh[1], order_fresh[2], order_fresh[3], never);
    // the case came up
    if (order_fresh[1] < 10 || order_fresh[2] < 10 || order_fresh[3] < 10)
      model.error($sformatf("new_message_grants: only %0d, %0d and %0d grants came 1, 2 and 3 edges after their setup",
                            order_fresh[1], order_fresh[2], order_fresh[3]));
    check_counters("new_message_grants");
  endtask

  // ==========================================================================
  // Grant lanes at a full bank
  // ==========================================================================
  // Edge 1 is lane 0's first transfer. Lane 0 offers SHARE_FLOOD grants to free
  // IDs of bank B back to back, which keeps B's grant queue full. Lane 1 offers
  // a grant for a stored message of B at edge 41, then one for a stored message
  // of each other bank, then SHARE_SECOND grants to free IDs of B.
  //
  // The bank frees one place of its grant queue every two edges, since its
  // engine starts one operation every two cycles. Taken in turn, the first or
  // the second place freed goes to lane 1, within four edges of its grant
  // reaching the head of the lane's skid buffer. The credit return and the
  // lane's readiness add up to two edges, and SHARE_WAIT_BOUND leaves two more.
  // The wait is read at the pins. With two grants held grant1_ready is 0, and
  // lane 1's third grant transfers one edge after the grant for B has left.
  // SHARE_ENTRY takes the 11 edges from grant to descriptor, one edge for each
  // of the 16 messages that can send ahead, and leaves the rest as margin.
  localparam int SHARE_FLOOD      = 1500;
  localparam int SHARE_SECOND     = 200;
  localparam int SHARE_LANE1_EDGE = 41;
  localparam int SHARE_WAIT_BOUND = 8;
  localparam int SHARE_ENTRY      = 64;
  localparam int SHARE_FROM       = 300;
  localparam int SHARE_TO         = 700;

  function automatic int share_free_id(int bank, int stored);
    int id;
    do
      id = (urand(256) << 4) | bank;
    while (id == stored || model.valid[id]);
    return id;
  endfunction

  task automatic test_lane_share();
    int     bank;
    int     flow;
    int     id;
    int     targets [16];
    longint start;
    longint edge_number;
    longint first_edge;
    longint lane1_edges [$];
    longint held_edge;
    longint wait_edges;
    longint counts [2];
    longint grants_start;
    int     lane0_gaps;
    int     share_gaps;
    bit     valid_now [2];
    bit     ready_now [2];

    bank = 6;
    void'($value$plusargs("share_bank=%d", bank));
    flow = 8'h4D;
    cycle_limit = 60000;

    initial_reset();
    read_capability();

    // one stored message in every bank, first window 0
    for (int b = 0; b < 16; b++) begin
      targets[b] = alloc_id(b);
      push_setup(targets[b], 2000 + 16 * b, 0, flow, 16'h0600 + b);
    end
    wait_lanes_idle(2000);
    wait_cycles(80);

    order_log_start();
    start        = cycle;
    grants_start = grant_transfers;
    for (int i = 0; i < SHARE_FLOOD; i++)
      push_grant(0, share_free_id(bank, targets[bank]), urand(1 << 24), urand(8), urand(256));
    push_grant(1, targets[bank], model.length[targets[bank]], 3, flow, SHARE_LANE1_EDGE - 1);
    for (int k = 1; k < 16; k++)
      push_grant(1, targets[(bank + k) % 16], model.length[targets[(bank + k) % 16]], 3, flow);
    for (int i = 0; i < SHARE_SECOND; i++)
      push_grant(1, share_free_id(bank, targets[bank]), urand(1 << 24), urand(8), urand(256));

    // edge by edge at the pins
    first_edge = -1;
    held_edge  = -1;
    lane0_gaps = 0;
    share_gaps = 0;
    counts     = '{0, 0};
    for (int waited = 0; waited < 20000 && !(grant_queue[0].size() == 0 && grant_queue[1].size() == 0 &&
                                             !grant_loaded[0] && !grant_loaded[1]); waited++) begin
      wait_cycles(1);
      edge_number  = cycle - start - 1;
      valid_now[0] = grant_valid_q[0];
      valid_now[1] = grant_valid_q[1];
      ready_now[0] = grant0_ready === 1'b1;
      ready_now[1] = grant1_ready === 1'b1;
      if (valid_now[0] && ready_now[0] && first_edge < 0)
        first_edge = edge_number;
      if (edge_number >= 1 && edge_number <= SHARE_LANE1_EDGE && !valid_now[0])
        lane0_gaps++;
      if (edge_number >= SHARE_LANE1_EDGE - 1 && edge_number <= SHARE_LANE1_EDGE && valid_now[0] && !ready_now[0])
        held_edge = edge_number;
      if (valid_now[1] && ready_now[1])
        lane1_edges.push_back(edge_number);
      if (edge_number >= SHARE_FROM && edge_number < SHARE_TO) begin
        if (!valid_now[0] || !valid_now[1])
          share_gaps++;
        for (int lane = 0; lane < 2; lane++)
          if (valid_now[lane] && ready_now[lane])
            counts[lane]++;
      end
    end
    wait_cycles(1);
    order_log = 0;

    // the input of the case
    if (order_log_grants != grant_transfers - grants_start)
      model.error($sformatf("lane_share: %0d grants in the log, the monitor counted %0d",
                            order_log_grants, grant_transfers - grants_start));
    if (first_edge != 1)
      model.error($sformatf("lane_share: lane 0's first grant transferred at edge %0d, not 1", first_edge));
    if (lane0_gaps != 0)
      model.error($sformatf("lane_share: lane 0 offered no grant at %0d edges up to edge %0d", lane0_gaps, SHARE_LANE1_EDGE));
    if (held_edge < 0)
      model.error($sformatf("lane_share: lane 0 was not held by ready at edge %0d or %0d, bank %0d's grant queue was not full",
                            SHARE_LANE1_EDGE - 1, SHARE_LANE1_EDGE, bank));
    if (lane1_edges.size() != 16 + SHARE_SECOND || lane1_edges[0] != SHARE_LANE1_EDGE)
      model.error($sformatf("lane_share: lane 1 transferred %0d grants, the first at edge %0d, expected %0d from edge %0d",
                            lane1_edges.size(), (lane1_edges.size() > 0) ? lane1_edges[0] : -1,
                            16 + SHARE_SECOND, SHARE_LANE1_EDGE));

    // lane 1's grant for bank B
    wait_edges = (lane1_edges.size() >= 3) ? lane1_edges[2] - 1 - lane1_edges[0] : -1;
    $display("lane_share: bank %0d, lane 1's grant for it transferred at edge %0d and left the skid buffer after %0d edges (bound %0d), lane 1's third grant at edge %0d",
             bank, (lane1_edges.size() > 0) ? lane1_edges[0] : -1, wait_edges, SHARE_WAIT_BOUND,
             (lane1_edges.size() >= 3) ? lane1_edges[2] : -1);
    if (wait_edges < 0 || wait_edges > SHARE_WAIT_BOUND)
      model.error($sformatf("lane_share: lane 1's grant for bank %0d waited %0d edges in its skid buffer, the bound is %0d",
                            bank, wait_edges, SHARE_WAIT_BOUND));

    // both lanes at the bank's rate
    $display("lane_share: edges %0d to %0d, %0d and %0d grants on lanes 0 and 1, %0d edges with a lane not offering",
             SHARE_FROM, SHARE_TO - 1, counts[0], counts[1], share_gaps);
    if (share_gaps != 0)
      model.error($sformatf("lane_share: a lane offered no grant at %0d edges of %0d to %0d", share_gaps, SHARE_FROM, SHARE_TO - 1));
    if (counts[0] - counts[1] > 4 || counts[1] - counts[0] > 4)
      model.error($sformatf("lane_share: lanes 0 and 1 took %0d and %0d places of bank %0d in edges %0d to %0d, not half each",
                            counts[0], counts[1], bank, SHARE_FROM, SHARE_TO - 1));
    if (counts[0] + counts[1] < (SHARE_TO - SHARE_FROM) * 9 / 20)
      model.error($sformatf("lane_share: bank %0d took %0d grants in %0d edges, below one in two cycles less 10%%",
                            bank, counts[0] + counts[1], SHARE_TO - SHARE_FROM));

    wait_quiescent(4000, "lane_share");

    // every stored message was granted, sent and completed
    for (int b = 0; b < 16; b++) begin
      id = targets[b];
      edge_number = order_grant_edge(grant_word(id, model.length[id], 3, flow), 1);
      if (model.valid[id] || model.first_desc[id] < 0 || edge_number < 0)
        model.error($sformatf("lane_share: bank %0d's message %03h granted at edge %0d sent %0d of %0d bytes",
                              b, id, (edge_number < 0) ? -1 : edge_number - start - 1, model.sent[id], model.length[id]));
      else if (b != bank && model.first_desc[id] - edge_number > SHARE_ENTRY)
        model.error($sformatf("lane_share: bank %0d's message %03h sent its first descriptor %0d edges after its grant transferred, bound %0d",
                              b, id, model.first_desc[id] - edge_number, SHARE_ENTRY));
    end
    check_counters("lane_share");
  endtask

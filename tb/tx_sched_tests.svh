// ============================================================================
// tx_sched_tests.svh -- test sequences of the tx_sched testbench
// ============================================================================

  // ==========================================================================
  // Common steps
  // ==========================================================================
  task automatic light_traffic(int live, int grant_pct);
    shape_mode       = SHAPE_LIGHT;
    live_target      = live;
    grantable_target = live / 4;
    grant_auto_pct   = grant_pct;
    grant_finish     = 0;
    setup_auto_pct   = 60;
    setup_auto       = 1;
    grant_auto       = 1;
  endtask

  // Stops new work, grants every open message to its length and waits for all to complete.
  task automatic finish_traffic(int timeout, string what);
    int waited;
    setup_auto   = 0;
    grant_finish = 1;
    waited       = 0;
    while (grantable.size() > 0 && waited < timeout) begin
      @(cycle_done);
      waited++;
    end
    wait_lanes_idle(200);
    grant_auto   = 0;
    grant_finish = 0;
    wait_quiescent(timeout, what);
  endtask

  task automatic wait_first_descriptor(int id, int timeout);
    int waited;
    waited = 0;
    while (model.first_desc[id] < 0 && waited < timeout) begin
      @(cycle_done);
      waited++;
    end
  endtask

  task automatic wait_list_count(int wanted, int timeout, output int count);
    bit backlog;
    bit pending;
    bit init_done;
    int waited;
    waited = 0;
    count  = -1;
    while (waited < timeout) begin
      read_status(count, backlog, pending, init_done);
      if (verbose)
        $display("list count %0d backlog %0b at %0d, %0d live", count, backlog, cycle, model.live);
      if (count == wanted)
        break;
      wait_cycles(16);
      waited += 24;
    end
  endtask

  task automatic read_capability();
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(12'h004, data, response, 0);
    if (data[31:8] != 24'h010010 || data[7:0] < 32 || data[7:0] > 160)
      model.error($sformatf("CAPABILITY read %h", data));
    else
      model.rank_entries = int'(data[7:0]);
  endtask

  // ==========================================================================
  // Grant to descriptor latency
  // ==========================================================================
  task automatic test_latency();
    int          banks [8];
    int          id;
    int          length;
    int          lane;
    int          prio;
    int          flow;
    int          worst;
    int          best;
    longint      latency;
    descriptor_t d;

    banks = '{0, 5, 10, 15, 3, 12, 7, 8};
    initial_reset();
    read_capability();
    model.keep_log = 1;
    worst = 0;
    best  = 1 << 30;

    for (int trial = 0; trial < 10; trial++) begin
      lane   = trial % 2;
      id     = alloc_id(banks[trial % 8]);
      length = (trial >= 8) ? urange(8193, 12000) : urange(1, 4096);
      prio   = urand(8);
      flow   = urand(256);
      push_setup(id, length, 0, flow, urand(65536));
      wait_cycles(60);

      model.log = {};
      push_grant(lane, id, length, prio, flow);
      wait_first_descriptor(id, 300);
      if (model.first_desc[id] < 0) begin
        model.error($sformatf("latency trial %0d: no descriptor for id %03h", trial, id));
        continue;
      end

      latency = model.first_desc[id] - grant_cycle[id];
      $display("latency: id %03h bank %0d lane %0d length %0d: %0d cycles",
               id, id % 16, lane, length, latency);
      worst = max2(worst, int'(latency));
      best  = min2(best, int'(latency));

      wait_quiescent(400, "latency trial");
      for (int k = 0; k < model.log.size(); k++) begin
        d = model.log[k];
        if (d.id != id || d.offset != 4096 * k || d.prio != prio ||
            d.bytes != min2(4096, length - 4096 * k) || d.cycle != model.first_desc[id] + k)
          model.error($sformatf("latency trial %0d: descriptor %0d is id %03h offset %0d bytes %0d prio %0d at %0d",
                                trial, k, d.id, d.offset, d.bytes, d.prio, d.cycle - model.first_desc[id]));
      end
    end

    $display("FIGURE grant_to_desc_cycles %0d", worst);
    if (worst != 11 || best != 11)
      model.error($sformatf("grant to descriptor took %0d to %0d cycles, the bound is exactly 11", best, worst));
    check_counters("latency");
  endtask

  // ==========================================================================
  // Sustained workload
  // ==========================================================================
  task automatic test_workload();
    int     seeds;
    int     count;
    longint start;
    longint window;
    longint grants_start;
    longint descs_start;
    longint fallbacks_start;
    longint idle_start;
    longint stall_start;
    longint held;
    longint desc_gaps;
    longint held_total;
    longint gaps_total;
    real    grant_rate;
    real    desc_rate;
    real    lowest_grant_rate;
    real    lowest_desc_rate;
    int     small_id;
    longint small_wait;
    longint evictions;
    longint bounces;

    seeds  = 8;
    window = 10000;
    void'($value$plusargs("seeds=%d", seeds));
    void'($value$plusargs("window=%d", window));
    cycle_limit = seeds * (int'(window) + 30000) + 10000;

    initial_reset();
    read_capability();
    lowest_grant_rate = 2.0;
    lowest_desc_rate  = 1.0;
    held_total        = 0;
    gaps_total        = 0;

    // Each seed fills the list from empty, measures and drains again.
    for (int round = 0; round < seeds; round++) begin
      random_state = 32'h9E37_79B9 ^ ((seed + round) * 32'h0101_0101) ^ 32'h1;
      for (int i = 0; i < 8; i++)
        void'(rand32());
      shape_mode       = SHAPE_WORKLOAD;
      spread_ids       = 1;
      void'($value$plusargs("spread_ids=%d", spread_ids));
      live_target      = model.rank_entries + 200;
      grantable_target = 100;
      grant_step       = 12000;
      void'($value$plusargs("live_target=%d", live_target));
      void'($value$plusargs("grant_step=%d", grant_step));
      grant_auto_pct   = 100;
      setup_auto_pct   = 100;
      setup_auto       = 1;
      grant_auto       = 1;

      // The window opens once the list is full and the set-up phase has
      // reached its live and grantable message counts.
      wait_list_count(model.rank_entries, 4000, count);
      if (count != model.rank_entries)
        model.error($sformatf("workload seed %0d: list holds %0d entries, never filled", seed + round, count));
      for (int waited = 0; waited < 4000; waited++) begin
        if (model.live >= live_target && grantable.size() >= grantable_target)
          break;
        wait_cycles(1);
      end
      if (model.live < live_target || grantable.size() < grantable_target)
        model.error($sformatf("workload seed %0d: %0d live and %0d grantable messages after the fill, short of %0d and %0d",
                              seed + round, model.live, grantable.size(), live_target, grantable_target));

      start           = cycle;
      grants_start    = grant_transfers;
      descs_start     = desc_transfers;
      fallbacks_start = grant_fallbacks;
      idle_start      = lane_idle_cycles;
      stall_start     = lane_stall_cycles;
      measuring       = 1;

      // a small unscheduled message in the middle of the saturated run
      wait_cycles(int'(window) / 2);
      small_id = alloc_id(-1);
      id_reserved[small_id] = 1;
      push_setup(small_id, 1500, 1500, urand(256), urand(65536));
      wait_cycles(int'(window) - int'(window) / 2);

      measuring  = 0;
      held       = lane_stall_cycles - stall_start;
      desc_gaps  = (cycle - start) - (desc_transfers - descs_start);
      grant_rate = real'(grant_transfers - grants_start) / real'(cycle - start);
      desc_rate  = real'(desc_transfers - descs_start) / real'(cycle - start);
      held_total += held;
      gaps_total += desc_gaps;
      if (grant_rate < lowest_grant_rate)
        lowest_grant_rate = grant_rate;
      if (desc_rate < lowest_desc_rate)
        lowest_desc_rate = desc_rate;
      $display("workload seed %0d: %0d cycles, %0.5f grants and %0.5f descriptors a cycle, lanes held by ready %0d and idle %0d lane-cycles, descriptor lane idle %0d cycles, %0d grants to a free id",
               seed + round, cycle - start, grant_rate, desc_rate, held, lane_idle_cycles - idle_start,
               desc_gaps, grant_fallbacks - fallbacks_start);
      if (held != 0)
        model.error($sformatf("workload seed %0d: grant lanes held by ready for %0d lane-cycles", seed + round, held));
      if (desc_gaps != 0)
        model.error($sformatf("workload seed %0d: descriptor lane idle for %0d cycles", seed + round, desc_gaps));

      wait_first_descriptor(small_id, 2000);
      small_wait = (model.first_desc[small_id] < 0) ? -1 : model.first_desc[small_id] - model.setup_cycle[small_id];
      $display("workload seed %0d: small message %03h sent its first descriptor %0d cycles after its setup",
               seed + round, small_id, small_wait);
      if (small_wait < 0 || small_wait > 500)
        model.error($sformatf("small message waited %0d cycles for its first descriptor (bound 500)", small_wait));

      finish_traffic(30000, "workload drain");
    end
    spread_ids = 0;

    $display("FIGURE grants_per_cycle %0.5f", lowest_grant_rate);
    $display("FIGURE descriptors_per_cycle %0.5f", lowest_desc_rate);
    $display("workload: %0d seeds of %0d cycles, %0d lane-cycles held by ready, %0d descriptor lane gaps",
             seeds, window, held_total, gaps_total);

    check_counters("workload");
    read_register(12'h020, evictions);
    read_register(12'h024, bounces);
    $display("workload: %0d evictions, %0d bounces", evictions, bounces);
    expect_idle_status("workload");
  endtask

  // ==========================================================================
  // Full list: eviction, bounce, backlog and refill
  // ==========================================================================
  // D4: a bank 0 candidate bounces into its own bank one cycle after a head pop
  // took one of the bank's last write-back credits. Plug chunks fill the output
  // queue, so each descriptor released at the pins lets the list send one chunk.
  // The last chunks of the shorts take all but `credits` of bank 0's credits and
  // stay in the output queue, so none comes back. One more released descriptor
  // pops the next short, a bank 5 newcomer takes the place that the pop frees, and
  // a bank 0 message above every tail follows it into S7 and bounces. Offsets 3 to
  // 7 take the bank 0 candidate from two cycles after the pop to two cycles before
  // it. The bank 0 poppers behind the shorts send one chunk each and return a pop
  // write-back without a completion, so a miscounted credit lets them overrun the
  // bank's write-back queue.
  task automatic bounce_after_pop(int credits, int offset, int flow);
    int     rank;
    int     plug;
    int     id;
    int     shorts [$];
    int     poppers [$];
    int     newcomer;
    int     bouncer;
    longint descs_before;
    int     count;

    rank = model.rank_entries;
    desc_ready_mode = READY_OFF;
    plug = alloc_id(15);
    push_setup(plug, 8 * 4096 + 5000, 8 * 4096 + 5000, flow, 16'h9000);
    wait_lanes_idle(500);
    wait_cycles(40);

    for (int i = 0; i < 9 - credits; i++) begin
      id = alloc_id(0);
      shorts.push_back(id);
      push_setup(id, 100 + i, 100 + i, flow, 16'h9100 + i);
    end
    for (int i = 0; i < 12; i++) begin
      id = alloc_id(0);
      poppers.push_back(id);
      push_setup(id, 2000 + 10 * i, 100, flow, 16'h9200 + i);
    end
    for (int i = 0; i < rank - 1 - shorts.size() - poppers.size(); i++)
      push_setup(alloc_id(15), 60000 + 100 * i, 60000 + 100 * i, flow, 16'h9300 + i);
    newcomer = alloc_id(5);
    push_setup(newcomer, 50000, 0, flow, 16'h9400);
    bouncer = alloc_id(0);
    push_setup(bouncer, 90000, 0, flow, 16'h9401);
    wait_lanes_idle(2000);
    wait_cycles(60);
    wait_list_count(rank, 400, count);
    if (count != rank)
      model.error($sformatf("D4, %0d credits, offset %0d: list holds %0d entries, expected %0d",
                            credits, offset, count, rank));

    // All but `credits` of bank 0's credits go to the shorts' last chunks, and
    // messages of bank 14 take the places that the shorts freed.
    descs_before = desc_transfers;
    desc_ready_mode = READY_ON;
    wait_cycles(8 - credits);
    desc_ready_mode = READY_OFF;
    wait_cycles(20);
    if (desc_transfers - descs_before != 8 - credits)
      model.error($sformatf("D4, %0d credits, offset %0d: %0d descriptors released, expected %0d",
                            credits, offset, desc_transfers - descs_before, 8 - credits));
    for (int i = 0; i < 8 - credits; i++)
      push_setup(alloc_id(14), 59000 + 100 * i, 59000 + 100 * i, flow, 16'h9500 + i);
    wait_lanes_idle(500);
    wait_cycles(40);
    wait_list_count(rank, 200, count);
    if (count != rank)
      model.error($sformatf("D4, %0d credits, offset %0d: list holds %0d entries before the pop, expected %0d",
                            credits, offset, count, rank));

    // One descriptor for the pop, then none in the cycle of the bounce, which a
    // pop would turn into an insert. From then on desc_ready stays high.
    push_grant(0, newcomer, 50000, 2, flow);
    push_grant(1, bouncer, 90000, 2, flow, 1);
    wait_cycles(offset);
    desc_ready_mode = READY_ON;
    wait_cycles(1);
    desc_ready_mode = READY_OFF;
    wait_cycles(1);
    desc_ready_mode = READY_ON;
    wait_cycles(100);
    foreach (poppers[i])
      push_grant(i % 2, poppers[i], model.length[poppers[i]], 1, flow);
    wait_quiescent(3000, $sformatf("D4, %0d credits, offset %0d drain", credits, offset));
  endtask

  task automatic test_full_list();
    int     rank;
    int     count;
    int     plug;
    int     tails [$];
    int     evictors [$];
    int     short_ids [$];
    int     big [$];
    int     spare [$];
    int     id;
    int     flow;
    int     starved;
    int     heavy;
    int     next_big;
    int     shorts [$];
    int     credit_evictors [$];
    longint value;
    longint evictions_after;
    longint bounces_after;
    int     length;
    longint bounces_before;
    longint start;
    longint descs_start;
    longint wait_cycles_seen;
    real    rate;

    initial_reset();
    read_capability();
    rank = model.rank_entries;
    flow = 8'h5A;

    // ---------------------------------------------------------------- Case 1
    // A plug message fills the output queue, then rank-1 messages of bank 0
    // fill the list in falling key order, then smaller keys from other banks
    // arrive back to back and each evicts a bank 0 tail.
    desc_ready_mode = READY_OFF;
    plug = alloc_id(15);
    push_setup(plug, 8 * 4096 + 1000, 8 * 4096 + 1000, flow, 1);
    wait_cycles(40);
    for (int i = 0; i < rank - 1; i++) begin
      id = alloc_id(0);
      tails.push_back(id);
      push_setup(id, 30000 - 40 * i, 0, flow, 100 + i);
    end
    wait_lanes_idle(2000);
    wait_cycles(60);
    for (int i = 0; i < tails.size(); i++)
      push_grant(0, tails[i], model.length[tails[i]], i % 8, flow, 2);
    wait_lanes_idle(2000);
    wait_list_count(rank, 400, count);
    if (count != rank)
      model.error($sformatf("Case 1: list holds %0d entries before the evictions, expected %0d", count, rank));

    for (int j = 0; j < 60; j++) begin
      id = alloc_id(1 + j % 14);
      evictors.push_back(id);
      push_setup(id, 20000 - 50 * j, 0, flow, 1000 + j);
    end
    wait_lanes_idle(2000);
    wait_cycles(80);
    for (int j = 0; j < evictors.size(); j++)
      push_grant(j % 2, evictors[j], model.length[evictors[j]], 7, flow);
    wait_lanes_idle(2000);
    wait_cycles(300);
    read_register(12'h020, value);
    if (value != evictors.size())
      model.error($sformatf("Case 1: EVICTIONS %0d, expected %0d", value, evictors.size()));
    wait_list_count(rank, 100, count);
    if (count != rank)
      model.error($sformatf("Case 1: list holds %0d entries after the evictions", count));

    // ---------------------------------------------------------------- drain and refill
    desc_ready_mode = READY_ON;
    start       = cycle;
    descs_start = desc_transfers;
    wait_quiescent(12000, "full list drain");
    rate = real'(desc_transfers - descs_start) / real'(cycle - start);
    $display("FIGURE drain_descriptors_per_cycle %0.3f", rate);
    // The refill's forced probe may re-admit into the full list during the
    // drain, and such a message evicts like any candidate.
    read_register(12'h020, value);
    $display("refill: EVICTIONS %0d after the drain", value);
    if (value < evictors.size())
      model.error($sformatf("refill: EVICTIONS %0d after the drain, expected %0d or more", value, evictors.size()));
    expect_idle_status("full list drain");

    // ---------------------------------------------------------------- Case 3
    // One-chunk messages fill the list, the next ones and a short message of
    // bank 0 bounce, then a flood of larger candidates takes every free place.
    // Only the guaranteed refill probe can bring the short message back.
    desc_ready_mode = READY_OFF;
    for (int i = 0; i < rank + 12; i++) begin
      id = alloc_id(1 + i % 15);
      short_ids.push_back(id);
      push_setup(id, 1000 + 20 * i, 1000 + 20 * i, flow, 2000 + i);
    end
    wait_lanes_idle(2000);
    wait_cycles(60);
    read_register(12'h024, bounces_before);
    starved = alloc_id(0);
    id_reserved[starved] = 1;
    push_setup(starved, 5000, 5000, flow, 3000);
    for (int i = 0; i < 600; i++) begin
      id = alloc_id(1 + i % 15);
      big.push_back(id);
      push_setup(id, urange(6000, 8000), 0, flow, 4000 + i);
    end
    wait_lanes_idle(3000);
    wait_cycles(60);
    read_register(12'h024, value);
    if (value <= bounces_before)
      model.error($sformatf("Case 3: BOUNCES %0d did not rise with the list full (%0d before)", value, bounces_before));

    desc_ready_mode = READY_ON;
    start    = cycle;
    next_big = 0;
    while (model.first_desc[starved] < 0 && cycle - start < 3000 && next_big < big.size()) begin
      for (int lane = 0; lane < 2; lane++)
        if (grant_queue[lane].size() < 2 && next_big < big.size()) begin
          push_grant(lane, big[next_big], model.length[big[next_big]], urand(8), flow);
          next_big++;
        end
      @(cycle_done);
    end
    wait_first_descriptor(starved, 3000);
    wait_cycles_seen = (model.first_desc[starved] < 0) ? -1 : model.first_desc[starved] - start;
    $display("FIGURE backlog_first_descriptor_cycles %0d", wait_cycles_seen);
    if (wait_cycles_seen < 0 || wait_cycles_seen > 1500)
      model.error($sformatf("Case 3: backlogged short message waited %0d cycles (bound 1500)", wait_cycles_seen));
    while (next_big < big.size()) begin
      push_grant(next_big % 2, big[next_big], model.length[big[next_big]], urand(8), flow);
      next_big++;
    end
    wait_quiescent(15000, "Case 3 drain");

    // ---------------------------------------------------------------- R19
    // Bank 0 holds backlogged messages while both lanes flood it with grants.
    desc_ready_mode = READY_OFF;
    for (int i = 0; i < rank + 4; i++) begin
      id = alloc_id(1 + i % 15);
      push_setup(id, 2000 + 10 * i, 2000 + 10 * i, flow, 5000 + i);
    end
    for (int i = 0; i < 20; i++) begin
      id = alloc_id(0);
      spare.push_back(id);
      push_setup(id, 12000 + 100 * i, 12000 + 100 * i, flow, 6000 + i);
    end
    heavy = alloc_id(0);
    push_setup(heavy, 100000, 0, flow, 7000);
    wait_lanes_idle(2000);
    wait_cycles(80);

    desc_ready_mode = READY_ON;
    start = cycle;
    while (cycle - start < 1200) begin
      for (int lane = 0; lane < 2; lane++)
        if (grant_queue[lane].size() < 2)
          push_grant(lane, heavy, 1000, urand(8), flow);
      @(cycle_done);
      count = 0;
      foreach (spare[i])
        if (model.first_desc[spare[i]] >= 0)
          count++;
      if (count == spare.size())
        break;
    end
    $display("FIGURE flood_backlog_drain_cycles %0d", cycle - start);
    if (count != spare.size())
      model.error($sformatf("R19: %0d of %0d backlogged bank 0 messages sent under a grant flood",
                            count, spare.size()));
    wait_lanes_idle(500);
    push_grant(0, heavy, 100000, 0, flow);
    wait_quiescent(8000, "R19 drain");

    // ---------------------------------------------------------------- Case 5
    // One-chunk messages of bank 0 at the head of a full list pop one a cycle and
    // use up bank 0's write-back credits, which come back only as fast as the bank
    // turns out their completions. Meanwhile smaller keys from other banks arrive
    // back to back and evict the tails, so an insert is decided in the cycle in
    // which a pop takes bank 0's next to last credit. A plug of eight chunks holds
    // the descriptor queue until then. In layout 0 every tail is in bank 0. In
    // layout 1 the tails alternate between banks 15 and 0, with bank 15 last, so
    // the next eviction after a bank 15 tail falls on a bank 0 entry. In layouts 2
    // and 3 the tails are in bank 15 and every other newcomer is in bank 0, with
    // keys above every tail. Rising keys bounce (layout 2), and falling keys evict
    // the newcomer that took the place freed by a pop just before (layout 3).
    for (int layout = 0; layout < 4; layout++) begin
      shorts = {};
      credit_evictors = {};
      desc_ready_mode = READY_OFF;
      plug = alloc_id(15);
      push_setup(plug, 8 * 4096 + 1000, 8 * 4096 + 1000, flow, 8000);
      wait_lanes_idle(500);
      wait_cycles(40);
      for (int i = 0; i < rank / 2; i++) begin
        id = alloc_id(0);
        shorts.push_back(id);
        push_setup(id, 100 + i, 100 + i, flow, 8100 + i);
      end
      for (int i = 0; i < rank - 1 - rank / 2; i++) begin
        if (layout >= 2)
          id = alloc_id(15);
        else
          id = alloc_id((layout == 1 && (rank - 2 - rank / 2 - i) % 2 == 0) ? 15 : 0);
        push_setup(id, 60000 + 100 * i, 60000 + 100 * i, flow, 8200 + i);
      end
      for (int j = 0; j < 48; j++) begin
        if (layout < 2) begin
          id = alloc_id(1 + j % 14);
          length = 30000 - 50 * j;
        end else begin
          id = alloc_id((j % 2 == 0) ? 0 : 1 + (j / 2) % 14);
          length = (layout == 2) ? 70000 + 50 * j : 75000 - 50 * j;
        end
        credit_evictors.push_back(id);
        push_setup(id, length, 0, flow, 8300 + j);
      end
      wait_lanes_idle(2000);
      wait_cycles(60);
      wait_list_count(rank, 400, count);
      if (count != rank)
        model.error($sformatf("Case 5, layout %0d: list holds %0d entries before the pops, expected %0d",
                              layout, count, rank));

      read_register(12'h020, value);
      read_register(12'h024, bounces_before);
      desc_ready_mode = READY_ON;
      for (int j = 0; j < credit_evictors.size(); j++)
        push_grant(j % 2, credit_evictors[j], model.length[credit_evictors[j]], 3, flow);
      wait_quiescent(8000, $sformatf("Case 5, layout %0d drain", layout));
      read_register(12'h020, evictions_after);
      read_register(12'h024, bounces_after);
      $display("Case 5, layout %0d: %0d evictions and %0d bounces with bank 0 short of write-back credits",
               layout, evictions_after - value, bounces_after - bounces_before);
      if (layout != 2 && evictions_after - value < rank / 4)
        model.error($sformatf("Case 5, layout %0d: only %0d evictions, the case did not evict the tails",
                              layout, evictions_after - value));
      if (layout == 2 && bounces_after - bounces_before < rank / 4)
        model.error($sformatf("Case 5, layout 2: only %0d bounces", bounces_after - bounces_before));
    end

    // ---------------------------------------------------------------- D4
    for (int credits = 2; credits >= 1; credits--)
      for (int offset = 3; offset <= 7; offset++)
        bounce_after_pop(credits, offset, flow);

    read_register(12'h020, value);
    read_register(12'h024, bounces_before);
    $display("full list: %0d evictions, %0d bounces", value, bounces_before);
    check_counters("full list");
    expect_idle_status("full list");
  endtask

  // ==========================================================================
  // Backpressure on every lane
  // ==========================================================================
  task automatic test_backpressure();
    int     id;
    int     long_id;
    int     smalls [$];
    int     sent_ids [$];
    longint completions_before;
    longint held_completions;
    longint descs_before;

    initial_reset();
    read_capability();
    model.evictions_high = 0;
    model.bounces_high   = 0;

    light_traffic(40, 70);
    grant_delay     = 600;
    busy_setup_pct  = 3;
    empty_setup_pct = 3;
    grant_drop_pct  = 2;
    axi_auto        = 1;
    axi_auto_pct    = 50;
    axi_gap_pct     = 30;

    desc_ready_mode = READY_RANDOM;  desc_ready_pct = 50;
    cmpl_ready_mode = READY_RANDOM;  cmpl_ready_pct = 50;
    bready_mode     = READY_RANDOM;  bready_pct     = 50;
    rready_mode     = READY_RANDOM;  rready_pct     = 50;
    wait_cycles(900);

    desc_ready_mode = READY_PATTERN;
    cmpl_ready_mode = READY_PATTERN;
    bready_mode     = READY_PATTERN;
    rready_mode     = READY_PATTERN;
    wait_cycles(900);

    desc_ready_mode = READY_RANDOM;  desc_ready_pct = 90;
    cmpl_ready_mode = READY_RANDOM;  cmpl_ready_pct = 20;
    bready_mode     = READY_RANDOM;  bready_pct     = 10;
    rready_mode     = READY_RANDOM;  rready_pct     = 90;
    wait_cycles(600);

    busy_setup_pct  = 0;
    empty_setup_pct = 0;
    grant_drop_pct  = 0;
    desc_ready_mode = READY_RANDOM;  desc_ready_pct = 70;
    cmpl_ready_mode = READY_RANDOM;  cmpl_ready_pct = 70;
    finish_traffic(8000, "backpressure drain");
    axi_auto = 0;
    wait_cycles(60);

    // ---------------------------------------------------------------- Case 2
    desc_ready_mode = READY_OFF;
    cmpl_ready_mode = READY_ON;
    id = alloc_id(-1);
    push_setup(id, 12000, 12000, 3, 0);
    completions_before = cmpl_transfers;
    wait_cycles(200);
    if (cmpl_transfers != completions_before)
      model.error("Case 2: completion while the last descriptor is held at desc_*");
    desc_ready_mode = READY_PATTERN;
    wait_quiescent(400, "Case 2");
    if (model.last_desc[id] < 0)
      model.error("Case 2: message never sent");

    // ---------------------------------------------------------------- completions held
    cmpl_ready_mode = READY_OFF;
    desc_ready_mode = READY_ON;
    long_id = alloc_id(-1);
    push_setup(long_id, 60000, 60000, 4, 1);
    for (int i = 0; i < 12; i++) begin
      id = alloc_id(-1);
      smalls.push_back(id);
      push_setup(id, 500 + i, 500 + i, 4, 100 + i);
    end
    wait_cycles(300);
    descs_before = desc_transfers;
    if (cmpl_transfers != completions_before + 1)
      model.error("completion transferred while cmpl_ready was low");
    cmpl_ready_mode = READY_RANDOM;
    cmpl_ready_pct  = 30;
    wait_quiescent(2000, "completions held");

    // ---------------------------------------------------------------- completion store full
    // With cmpl_ready low, eight sent messages use up the list pool and eight
    // zero-length setups the setup pool, so the output register and the store
    // hold 16 completions. A ninth of each must wait, the sent one at the list
    // head and the empty one at setup_ready. cmpl_ready then toggles every cycle.
    cmpl_ready_mode = READY_OFF;
    desc_ready_mode = READY_ON;
    for (int i = 0; i < 9; i++) begin
      id = alloc_id(i % 16);
      sent_ids.push_back(id);
      push_setup(id, 300 + i, 300 + i, 5, 16'h7000 + i);
    end
    wait_cycles(100);
    for (int i = 0; i < 9; i++)
      push_setup(alloc_id((3 + i) % 16), 0, 0, 5, 16'h7100 + i);
    wait_cycles(300);
    held_completions = cmpl_transfers;
    if (model.last_seen[sent_ids[8]])
      model.error("completion store: a ninth sent message finished with the list pool used up");
    if (setup_queue.size() != 1 && !setup_loaded)
      model.error("completion store: the ninth zero-length setup was taken with the setup pool used up");
    cmpl_ready_mode = READY_TOGGLE;
    wait_quiescent(2000, "completion store full");
    if (cmpl_transfers - held_completions != 18)
      model.error($sformatf("completion store: %0d completions after cmpl_ready rose, expected 18",
                            cmpl_transfers - held_completions));
    cmpl_ready_mode = READY_ON;

    check_counters("backpressure");
    expect_idle_status("backpressure");
  endtask

  // ==========================================================================
  // Errors and limits
  // ==========================================================================
  task automatic priority_case(int lane0_offset, int lane0_prio, int lane1_offset, int lane1_prio,
                               int spacing, int expected, ref int ids [$], ref int expect_prio [$]);
    int id;
    id = alloc_id(-1);
    ids.push_back(id);
    expect_prio.push_back(expected);
    push_setup(id, 100000 + 100 * ids.size(), 50000, 9, ids.size());
    wait_cycles(64);
    if (spacing == 0) begin
      push_grant(0, id, lane0_offset, lane0_prio, 9);
      push_grant(1, id, lane1_offset, lane1_prio, 9);
    end else begin
      push_grant(0, id, lane0_offset, lane0_prio, 9);
      wait_cycles(spacing);
      push_grant(1, id, lane1_offset, lane1_prio, 9);
    end
  endtask

  task automatic test_errors();
    int          id;
    int          busy_id;
    int          empty_id;
    int          big_id;
    int          late_id;
    bit          late_granted;
    int          prio_ids [$];
    int          prio_expected [$];
    int          free_id;
    int          count;
    bit          backlog;
    bit          pending;
    bit          init_done;
    logic [31:0] data;
    logic [1:0]  response;
    descriptor_t d;
    longint      drops_before;
    longint      drops_after;
    longint      rejects_before;
    longint      rejects_after;

    initial_reset();
    read_capability();
    model.keep_log       = 1;
    model.evictions_high = 0;
    model.bounces_high   = 0;

    // ---------------------------------------------------------------- the long message
    big_id = alloc_id(-1);
    push_setup(big_id, (1 << 24) - 1, 65535, 8'hE1, 16'hBEEF);
    wait_cycles(64);
    push_grant(1, big_id, (1 << 24) - 1, 5, 8'hE1);

    // ---------------------------------------------------------------- dropped grants
    free_id = alloc_id(-1);
    id_claimed[free_id] = 1;
    push_grant(0, free_id, 5000, 3, 7);
    id = alloc_id(-1);
    push_setup(id, 20000, 0, 8'h21, 11);
    wait_cycles(64);
    push_grant(1, id, 20000, 2, 8'h22);
    wait_cycles(80);
    if (model.first_desc[id] >= 0)
      model.error("grant with a wrong flow gave the message credit");
    push_grant(0, id, 20000, 2, 8'h21);

    // ---------------------------------------------------------------- busy and empty setups
    busy_id = alloc_id(-1);
    push_setup(busy_id, 30000, 0, 8'h31, 16'h1111);
    wait_cycles(64);
    push_setup(busy_id, 777, 777, 8'h32, 16'h2222);
    wait_cycles(64);
    push_grant(0, busy_id, 30000, 1, 8'h31);

    empty_id = alloc_id(-1);
    push_setup(empty_id, 0, 100, 8'h41, 16'h3333);
    wait_cycles(64);
    if (model.valid[empty_id])
      model.error("zero-length setup left the id in use");
    push_grant(1, empty_id, 400, 0, 8'h41);
    wait_cycles(20);
    push_setup(empty_id, 500, 500, 8'h41, 16'h4444);

    // grant beyond the length
    id = alloc_id(-1);
    push_setup(id, 5000, 0, 8'h51, 5);
    wait_cycles(64);
    push_grant(0, id, (1 << 24) - 1, 6, 8'h51);
    wait_cycles(100);

    // ---------------------------------------------------------------- MAX_CHUNK limits
    expect_write(12'h008, 32'h0000_0000, 4'hF, RESP_SLVERR, "MAX_CHUNK 0");
    expect_write(12'h008, 32'h0000_1001, 4'hF, RESP_SLVERR, "MAX_CHUNK 4097");
    expect_write(12'h008, 32'h0000_1FFF, 4'hF, RESP_SLVERR, "MAX_CHUNK 8191");
    expect_write(12'h008, 32'h0000_0000, 4'h2, RESP_SLVERR, "MAX_CHUNK byte 1 cleared");
    expect_write(12'h008, 32'h0000_00FF, 4'h1, RESP_SLVERR, "MAX_CHUNK byte 0 over 4096");
    expect_read(12'h008, 32'h0000_1000, "MAX_CHUNK after rejected writes");
    expect_write(12'h008, 32'h0000_0800, 4'h2, RESP_OKAY, "MAX_CHUNK byte 1");
    expect_write(12'h008, 32'h0000_00FF, 4'h1, RESP_OKAY, "MAX_CHUNK byte 0");
    expect_read(12'h008, 32'h0000_08FF, "MAX_CHUNK by bytes");
    expect_write(12'h008, 32'h0000_1000, 4'hF, RESP_OKAY, "MAX_CHUNK 4096");

    // R12: a change while the long message is listed stays pending
    set_max_chunk(1500);
    read_status(count, backlog, pending, init_done);
    if (!pending)
      model.error("R12: STATUS chunk_pending clear while the list is busy");
    expect_read(12'h008, 1500, "MAX_CHUNK while pending");

    // ---------------------------------------------------------------- R13
    cmpl_ready_mode = READY_OFF;
    id = alloc_id(-1);
    push_setup(id, 50000, 0, 8'h61, 6);
    wait_cycles(64);
    push_grant(0, id, 20000, 0, 8'h61);
    for (int i = 0; i < 4; i++) begin
      push_setup(alloc_id(-1), 0, 0, 8'h62, 16'h5000 + i);
      push_setup(id, 1000, 1000, 8'h63, 16'h6000 + i);
    end
    wait_first_descriptor(id, 400);
    if (model.first_desc[id] < 0)
      model.error("R13: descriptors stopped while bank completions wait on cmpl_ready");

    // A setup offered while the completion pool is empty must wait at the
    // port; once taken, a grant 100 cycles later must find it stored.
    late_id = alloc_id(-1);
    push_setup(late_id, 3000, 0, 8'h64, 16'h7777);
    for (int waited = 0; waited < 300 && !model.valid[late_id]; waited++)
      @(cycle_done);
    $display("errors: setup with an empty completion pool transferred %0b at %0d", model.valid[late_id], cycle);
    late_granted = model.valid[late_id];
    if (late_granted) begin
      wait_cycles(100);
      push_grant(0, late_id, 3000, 2, 8'h64);
      wait_cycles(20);
    end
    cmpl_ready_mode = READY_ON;
    wait_cycles(40);
    push_grant(1, id, 50000, 0, 8'h61);
    if (!late_granted) begin
      for (int waited = 0; waited < 300 && !model.valid[late_id]; waited++)
        @(cycle_done);
      if (!model.valid[late_id])
        model.error("setup still refused after cmpl_ready returned");
      wait_cycles(100);
      push_grant(0, late_id, 3000, 2, 8'h64);
    end
    if (model.valid[late_id]) begin
      wait_first_descriptor(late_id, 300);
      if (model.first_desc[late_id] < 0) begin
        // Count the drop the design made, and grant again so that the run goes on.
        model.error("grant transferred 100 cycles after its setup was dropped: the setup waited for a completion credit");
        model.grant_drops++;
        push_grant(0, late_id, 3000, 2, 8'h64);
      end
    end

    // ---------------------------------------------------------------- R16 and Case 6
    model.log = {};
    desc_ready_mode = READY_OFF;
    priority_case(60000, 2, 60000, 5, 0, 5, prio_ids, prio_expected);
    priority_case(60000, 5, 60000, 2, 0, 5, prio_ids, prio_expected);
    priority_case(60000, 2, 56000, 5, 0, 2, prio_ids, prio_expected);
    priority_case(56000, 5, 60000, 2, 0, 2, prio_ids, prio_expected);
    priority_case(56000, 5, 60000, 2, 10, 2, prio_ids, prio_expected);
    priority_case(60000, 2, 56000, 5, 10, 2, prio_ids, prio_expected);
    priority_case(60000, 3, 60000, 1, 10, 3, prio_ids, prio_expected);
    priority_case(60000, 1, 60000, 3, 10, 3, prio_ids, prio_expected);
    priority_case(0, 4, 60000, 6, 10, 6, prio_ids, prio_expected);
    wait_cycles(40);
    desc_ready_mode = READY_ON;
    foreach (prio_ids[i]) begin
      for (int waited = 0; waited < 30000 && model.sent[prio_ids[i]] < 60000; waited++)
        @(cycle_done);
      push_grant(i % 2, prio_ids[i], model.length[prio_ids[i]], 0, 9);
    end

    wait_quiescent(30000, "errors");
    foreach (model.log[k]) begin
      d = model.log[k];
      foreach (prio_ids[i])
        if (d.id == prio_ids[i] && d.offset >= 50000 && d.offset < 60000 && d.prio != prio_expected[i])
          model.error($sformatf("Case 6: id %03h offset %0d priority %0d, expected %0d",
                                d.id, d.offset, d.prio, prio_expected[i]));
        else if (d.id == prio_ids[i] && d.offset < 50000 && d.prio != 0)
          model.error($sformatf("Case 6: id %03h offset %0d priority %0d before any grant",
                                d.id, d.offset, d.prio));
    end
    model.log = {};
    settle_max_chunk();

    // ---------------------------------------------------------------- Case 4
    // MAX_CHUNK written at each offset around an insert into the empty list.
    for (int shift = -6; shift <= 8; shift++) begin
      id = alloc_id(-1);
      push_setup(id, 9000 + 37 * (shift + 6), 0, 8'h71, 7);
      wait_cycles(64);
      if (shift < 0) begin
        push_grant(0, id, model.length[id], 1, 8'h71);
        wait_cycles(-shift);
        void'(axi_post_write(12'h008, (shift % 2 == 0) ? 4096 : 1000, 4'hF));
      end else begin
        void'(axi_post_write(12'h008, (shift % 2 == 0) ? 4096 : 1000, 4'hF));
        wait_cycles(shift);
        push_grant(0, id, model.length[id], 1, 8'h71);
      end
      wait_quiescent(400, "Case 4");
      wait_cycles(20);
      settle_max_chunk();
    end
    set_max_chunk(4096);
    settle_max_chunk();

    // ---------------------------------------------------------------- counts of every bank
    // One busy setup and one grant with a wrong flow for a message of each bank
    // in turn, with the lanes otherwise quiet. The counters add the pulses of the
    // 16 banks, so each bank's reject and drop must read as exactly one count.
    for (int bank = 0; bank < 16; bank++) begin
      id = alloc_id(bank);
      push_setup(id, 300 + bank, 0, 8'h81, 16'hA000 + bank);
      wait_lanes_idle(200);
      wait_cycles(64);
      read_register(12'h010, drops_before);
      read_register(12'h014, rejects_before);

      push_setup(id, 500, 500, 8'h82, 16'hA100 + bank);
      push_grant(bank % 2, id, 300 + bank, 3, 8'h83);
      wait_lanes_idle(200);
      for (int waited = 0; waited < 300 && model.pending_completions() > 0; waited++)
        @(cycle_done);
      wait_cycles(40);
      read_register(12'h010, drops_after);
      read_register(12'h014, rejects_after);
      if (rejects_after != rejects_before + 1)
        model.error($sformatf("bank %0d: SETUP_REJECTS went from %0d to %0d on one busy setup of id %03h",
                              bank, rejects_before, rejects_after, id));
      if (drops_after != drops_before + 1)
        model.error($sformatf("bank %0d: GRANT_DROPS went from %0d to %0d on one grant with a wrong flow to id %03h",
                              bank, drops_before, drops_after, id));

      push_grant(bank % 2, id, 300 + bank, 1, 8'h81);
      wait_quiescent(1000, $sformatf("counts of bank %0d", bank));
    end

    check_counters("errors");
    expect_idle_status("errors");
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================
  task automatic test_registers();
    logic [31:0] data;
    logic [1:0]  response;
    logic [31:0] value;
    int          tags [$];
    int          write_tag;
    int          read_tag;
    logic [11:0] ro_address [9];
    logic [11:0] unmapped [7];
    logic [11:0] addresses [8];
    logic [31:0] expected [8];

    initial_reset();
    read_capability();
    model.evictions_high = 0;
    model.bounces_high   = 0;

    // ---------------------------------------------------------------- reset values
    expect_read(12'h000, VERSION_VALUE, "VERSION");
    expect_read(12'h004, model.capability(), "CAPABILITY");
    expect_read(12'h008, 32'd4096, "MAX_CHUNK");
    expect_read(12'h00C, 32'h0000_0001, "STATUS");
    for (int a = 4; a <= 9; a++)
      expect_read(12'(a * 4), 32'd0, "counter");
    expect_read(12'h028, 32'd0, "SCRATCH");
    if (model.capability() != 32'h0100_1080 && model.rank_entries == 128)
      model.error("CAPABILITY encoding differs from 0x01001080 at 128 entries");

    // low address bits are ignored
    expect_read(12'h001, VERSION_VALUE, "VERSION at 001");
    expect_read(12'h002, VERSION_VALUE, "VERSION at 002");
    expect_read(12'h00B, 32'd4096, "MAX_CHUNK at 00B");

    // unmapped reads and writes
    unmapped = '{12'h02C, 12'h030, 12'h400, 12'h7FC, 12'h800, 12'hFFC, 12'hFFF};
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], data, response);
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, response);
    end

    // every word address once, so no unmapped word aliases a register
    for (int block = 0; block < 16; block++) begin
      tags = {};
      for (int word = 64 * block; word < 64 * block + 64; word++)
        tags.push_back(axi_post_read(12'(word * 4) | 12'(urand(4))));
      axi_wait_read(tags[tags.size() - 1], data, response);
    end
    for (int block = 0; block < 16; block++) begin
      tags = {};
      for (int word = max2(11, 64 * block); word < 64 * block + 64; word++)
        tags.push_back(axi_post_write(12'(word * 4), rand32(), 4'(urand(16))));
      axi_wait_write(tags[tags.size() - 1], response);
    end

    // read-only registers
    ro_address = '{12'h000, 12'h004, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024};
    foreach (ro_address[i]) begin
      expect_write(ro_address[i], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, "read-only");
      expect_write(ro_address[i], 32'h0000_0000, 4'h5, RESP_SLVERR, "read-only");
    end
    expect_read(12'h000, VERSION_VALUE, "VERSION after writes");
    expect_read(12'h00C, 32'h0000_0001, "STATUS after writes");
    for (int a = 4; a <= 9; a++)
      expect_read(12'(a * 4), 32'd0, "counter after writes");

    // ---------------------------------------------------------------- WSTRB
    expect_write(12'h028, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, "SCRATCH");
    expect_read(12'h028, 32'hFFFF_FFFF, "SCRATCH");
    expect_write(12'h028, 32'h0000_0000, 4'h2, RESP_OKAY, "SCRATCH byte 1");
    expect_read(12'h028, 32'hFFFF_00FF, "SCRATCH byte 1");
    expect_write(12'h028, 32'h1234_5678, 4'h5, RESP_OKAY, "SCRATCH bytes 0 and 2");
    expect_read(12'h028, 32'hFF34_0078, "SCRATCH bytes 0 and 2");
    expect_write(12'h028, 32'hAAAA_AAAA, 4'h0, RESP_OKAY, "SCRATCH no strobe");
    expect_read(12'h028, 32'hFF34_0078, "SCRATCH no strobe");
    expect_write(12'h028, 32'hCAFE_0000, 4'hC, RESP_OKAY, "SCRATCH upper half");
    expect_read(12'h028, 32'hCAFE_0078, "SCRATCH upper half");

    expect_write(12'h008, 32'd1, 4'hF, RESP_OKAY, "MAX_CHUNK 1");
    expect_read(12'h008, 32'd1, "MAX_CHUNK 1");
    expect_write(12'h008, 32'd4096, 4'hF, RESP_OKAY, "MAX_CHUNK 4096");
    expect_write(12'h008, 32'd4097, 4'hF, RESP_SLVERR, "MAX_CHUNK 4097");
    expect_write(12'h008, 32'h0000_0A00, 4'h2, RESP_OKAY, "MAX_CHUNK byte 1");
    expect_read(12'h008, 32'd2560, "MAX_CHUNK byte 1");
    expect_write(12'h008, 32'h0000_0000, 4'h2, RESP_SLVERR, "MAX_CHUNK to zero by strobe");
    expect_read(12'h008, 32'd2560, "MAX_CHUNK after the rejected write");
    expect_write(12'h008, 32'd4096, 4'hF, RESP_OKAY, "MAX_CHUNK 4096");
    settle_max_chunk();

    // ---------------------------------------------------------------- same cycle
    // The write takes effect first when a read and a write meet in one cycle.
    for (int order = -1; order <= 1; order++) begin
      expect_write(12'h028, 32'h1111_0000 + order + 1, 4'hF, RESP_OKAY, "SCRATCH before");
      wait_axi_edge();
      if (order < 0) begin
        read_tag = axi_post_read(12'h028, 0);
        wait_axi_edge();
        write_tag = axi_post_write(12'h028, 32'h2222_0000 + order + 1, 4'hF, 0);
      end else if (order == 0) begin
        read_tag  = axi_post_read(12'h028, 0);
        write_tag = axi_post_write(12'h028, 32'h2222_0000 + order + 1, 4'hF, 0);
      end else begin
        write_tag = axi_post_write(12'h028, 32'h2222_0000 + order + 1, 4'hF, 0);
        wait_axi_edge();
        read_tag = axi_post_read(12'h028, 0);
      end
      axi_wait_read(read_tag, data, response);
      axi_wait_write(write_tag, response);
      value = (order < 0) ? 32'h1111_0000 + order + 1 : 32'h2222_0000 + order + 1;
      if (data !== value)
        model.error($sformatf("read %0s the write: SCRATCH %h, expected %h",
                              order < 0 ? "one cycle before" : order == 0 ? "in the cycle of" : "one cycle after",
                              data, value));
    end

    // W ahead of AW, and back to back reads under a ready pattern
    begin
      axi_item_t item;
      item = '{tag: axi_next_tag++, address: 12'h028, data: 32'h0BAD_F00D, strobe: 4'hF};
      axi_check_tag[item.tag] = 1;
      reserve_address(12'h028);
      w_queue.push_back(item);
      wait_cycles(8);
      aw_queue.push_back(item);
      axi_wait_write(item.tag, response);
      if (response !== RESP_OKAY)
        model.error("write with W ahead of AW not answered OKAY");
      expect_read(12'h028, 32'h0BAD_F00D, "SCRATCH after W ahead of AW");
    end

    rready_mode = READY_PATTERN;
    bready_mode = READY_PATTERN;
    addresses = '{12'h000, 12'h028, 12'h004, 12'h100, 12'h008, 12'h010, 12'h028, 12'h000};
    expected  = '{VERSION_VALUE, 32'h0BAD_F00D, 32'h0, 32'h0, 32'd4096, 32'h0,
                  32'h0BAD_F00D, VERSION_VALUE};
    expected[2] = model.capability();
    tags = {};
    foreach (addresses[i])
      tags.push_back(axi_post_read(addresses[i], 0));
    foreach (tags[i]) begin
      axi_wait_read(tags[i], data, response);
      if (data !== expected[i] || response !== ((addresses[i] == 12'h100) ? RESP_DECERR : RESP_OKAY))
        model.error($sformatf("read %0d of %03h: %h resp %0d, expected %h", i, addresses[i],
                              data, response, expected[i]));
    end

    // ---------------------------------------------------------------- grant_held
    // One grant a cycle on each lane, to free IDs of every bank in turn, is
    // well within the banks' rate, so no lane waits and STATUS[3] stays 0.
    for (int i = 0; i < 64; i++)
      push_grant(i % 2, alloc_id(i % 16), urand(1 << 24), urand(8), urand(256));
    wait_lanes_idle(200);
    wait_cycles(40);
    expect_grant_held(1'b0, "registers, grants with no lane held");

    // ---------------------------------------------------------------- counters under traffic
    light_traffic(40, 60);
    grant_delay     = 600;
    busy_setup_pct  = 4;
    empty_setup_pct = 4;
    grant_drop_pct  = 3;
    axi_auto        = 1;
    axi_auto_pct    = 70;
    axi_gap_pct     = 20;
    desc_ready_mode = READY_RANDOM;  desc_ready_pct = 80;
    rready_mode     = READY_RANDOM;  rready_pct     = 60;
    bready_mode     = READY_RANDOM;  bready_pct     = 60;
    wait_cycles(1500);
    busy_setup_pct  = 0;
    empty_setup_pct = 0;
    grant_drop_pct  = 0;
    finish_traffic(6000, "registers drain");
    axi_auto = 0;
    wait_cycles(40);
    rready_mode = READY_ON;
    bready_mode = READY_ON;
    check_counters("registers");
    for (int a = 8; a <= 9; a++)
      expect_read(12'(a * 4), 32'd0, "EVICTIONS or BOUNCES without a full list");
    expect_idle_status("registers");

    // ---------------------------------------------------------------- grant_held
    hold_grant_lanes("registers");
    expect_write(12'h00C, 32'h0000_0000, 4'hF, RESP_SLVERR, "STATUS with grant_held");
    wait_cycles(100);
    expect_grant_held(1'b1, "registers, after a write to STATUS");
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // First accesses wait at the lanes through the reset and go in the first
  // cycle in which ready is 1.
  task automatic push_first_core_accesses(int variant);
    int id;
    int free_id;
    id = alloc_id(variant % 16);
    push_setup(id, 3000 + variant, 3000 + variant, 8'h80 + variant, 16'hF000 + variant);
    if (variant % 2 == 0) begin
      free_id = alloc_id(-1);
      id_claimed[free_id] = 1;
      push_grant(0, free_id, 100, 1, 1);
    end
  endtask

  task automatic core_reset_with_accesses(int length, int variant);
    core_rst_n <= 1'b0;
    wait_cycles(2);
    push_first_core_accesses(variant);
    wait_cycles(length - 2);
    core_rst_n <= 1'b1;
  endtask

  task automatic push_first_axi_accesses();
    void'(axi_post_read(12'h028));
    void'(axi_post_read(12'h008));
    void'(axi_post_read(12'h000));
  endtask

  task automatic axi_reset_with_accesses(int axi_cycles);
    wait_axi_edge();
    axi_rst_n <= 1'b0;
    wait_axi_edge();
    wait_axi_edge();
    push_first_axi_accesses();
    repeat (axi_cycles - 2) wait_axi_edge();
    axi_rst_n <= 1'b1;
  endtask

  task automatic reset_traffic_start();
    light_traffic(24, 70);
    grant_delay     = 600;
    axi_auto        = 1;
    axi_auto_pct    = 60;
    axi_gap_pct     = 20;
    desc_ready_mode = READY_RANDOM;  desc_ready_pct = 80;
    cmpl_ready_mode = READY_RANDOM;  cmpl_ready_pct = 80;
    rready_mode     = READY_RANDOM;  rready_pct     = 70;
    bready_mode     = READY_RANDOM;  bready_pct     = 70;
  endtask

  // After a core reset with nothing set up, the lanes stay quiet.
  task automatic idle_after_core_reset();
    longint descs;
    longint completions;
    setup_auto = 0;
    grant_auto = 0;
    axi_auto   = 0;
    wait_cycles(20);
    hold_grant_lanes("before the idle core reset");
    core_reset(8);
    descs       = desc_transfers;
    completions = cmpl_transfers;
    desc_ready_mode = READY_ON;
    cmpl_ready_mode = READY_ON;
    wait_ready(400);
    wait_cycles(100);
    if (desc_transfers != descs || cmpl_transfers != completions)
      model.error("R4: descriptor or completion after a core reset with nothing set up");
    expect_grant_held(1'b0, "after the idle core reset");
  endtask

  task automatic test_core_reset();
    initial_reset();
    read_capability();
    set_max_chunk(2048);
    settle_max_chunk();
    hold_grant_lanes("core reset");
    reset_traffic_start();
    axi_auto_max_chunk = 0;

    for (int round = 0; round < 8; round++) begin
      wait_cycles(urange(60, 200));
      wait_axi_edge();
      if (round % 2 == 1)
        wait_cycles(1);
      core_reset_with_accesses((round < 4) ? 8 : urange(8, 20), round);
      expect_grant_held(1'b0, $sformatf("core reset %0d, in the sweep", round));
      wait_ready(400);
    end

    idle_after_core_reset();
    reset_traffic_start();
    wait_cycles(200);
    finish_traffic(6000, "core reset drain");
    axi_auto = 0;
    rready_mode = READY_ON;
    bready_mode = READY_ON;
    check_counters("core reset");
    expect_read(12'h008, 32'd2048, "MAX_CHUNK kept through core resets");
  endtask

  task automatic test_axi_reset();
    logic [31:0] data;
    logic [1:0]  response;
    int          tag;

    initial_reset();
    read_capability();
    hold_grant_lanes("axi reset");
    reset_traffic_start();
    axi_auto_max_chunk = 1;

    for (int round = 0; round < 10; round++) begin
      wait_cycles(urange(40, 120));
      // a transfer in flight at each phase of the reset
      axi_wait_free(12'h028);
      axi_wait_free(12'h000);
      void'(axi_post_write(12'h028, 32'h5000_0000 + round, 4'hF));
      void'(axi_post_read(12'h000));
      repeat (round % 6) wait_axi_edge();
      axi_reset_with_accesses((round < 5) ? 4 : urange(4, 8));
      wait_cycles(40);
      axi_write(12'h028, 32'h6000_0000 + round, 4'hF, response);
      expect_grant_held(1'b1, $sformatf("axi reset %0d", round));
    end

    axi_auto = 0;
    wait_cycles(40);
    finish_traffic(6000, "axi reset drain");
    rready_mode = READY_ON;
    bready_mode = READY_ON;
    check_counters("axi reset");
  endtask

  task automatic test_both_resets();
    initial_reset();
    read_capability();
    hold_grant_lanes("both resets");
    reset_traffic_start();
    axi_auto_max_chunk = 1;

    for (int round = 0; round < 6; round++) begin
      wait_cycles(urange(80, 160));
      wait_axi_edge();
      case (round)
        0, 5: fork
          core_reset_with_accesses(8, round);
          axi_reset_with_accesses(4);
        join
        1: fork
          core_reset_with_accesses(12, round);
          begin wait_cycles(3); axi_reset_with_accesses(4); end
        join
        2: fork
          axi_reset_with_accesses(6);
          begin wait_cycles(3); core_reset_with_accesses(8, round); end
        join
        3: fork
          core_reset_with_accesses(30, round);
          begin wait_cycles(6); axi_reset_with_accesses(4); end
        join
        default: fork
          axi_reset_with_accesses(12);
          begin wait_cycles(1); core_reset_with_accesses(9, round); end
        join
      endcase
      expect_grant_held(1'b0, $sformatf("both resets %0d, in the sweep", round));
      wait_ready(400);
    end

    idle_after_core_reset();
    reset_traffic_start();
    wait_cycles(200);
    axi_auto = 0;
    wait_cycles(40);
    finish_traffic(6000, "reset drain");
    rready_mode = READY_ON;
    bready_mode = READY_ON;
    check_counters("both resets");
  endtask

  // ==========================================================================
  // Ranked order
  // ==========================================================================
  rank_predictor predictor;

  // Grants each message once on an idle system and compares the descriptors
  // with the order and edges that the list rules give.
  task automatic order_case(string name, int keys [$], int credits [$], int gaps [$], int first_lane);
    int          ids [$];
    int          flows [$];
    int          banks [$];
    int          bank;
    int          swap;
    int          waited;
    descriptor_t got;
    descriptor_t want;
    bit          failed;

    for (int b = 0; b < 16; b++)
      banks.push_back(b);
    for (int b = 15; b > 0; b--) begin
      swap = urand(b + 1);
      bank = banks[b];
      banks[b] = banks[swap];
      banks[swap] = bank;
    end

    foreach (keys[i]) begin
      ids.push_back(alloc_id(banks[i % 16]));
      flows.push_back(urand(256));
      push_setup(ids[i], keys[i], 0, flows[i], i);
    end
    wait_lanes_idle(200);
    wait_cycles(64);

    model.log = {};
    foreach (keys[i]) begin
      wait_cycles(gaps[i]);
      push_grant((first_lane + i) % 2, ids[i], credits[i], urand(8), flows[i]);
    end
    wait_lanes_idle(100);

    predictor.clear();
    predictor.max_chunk = model.max_chunk_written;
    foreach (keys[i])
      predictor.add(ids[i], keys[i], credits[i], 0, grant_cycle[ids[i]]);
    predictor.run();

    waited = 0;
    while (model.log.size() < predictor.predicted.size() && waited < 2000) begin
      @(cycle_done);
      waited++;
    end

    failed = 0;
    foreach (predictor.predicted[k]) begin
      want = predictor.predicted[k];
      if (k >= model.log.size()) begin
        model.error($sformatf("%s: descriptor %0d missing", name, k));
        failed = 1;
        break;
      end
      got = model.log[k];
      if (got.id != want.id || got.offset != want.offset || got.bytes != want.bytes ||
          got.cycle != want.cycle) begin
        model.error($sformatf("%s: descriptor %0d is id %03h offset %0d bytes %0d at %0d, expected id %03h offset %0d bytes %0d at %0d",
                              name, k, got.id, got.offset, got.bytes, got.cycle,
                              want.id, want.offset, want.bytes, want.cycle));
        failed = 1;
        break;
      end
    end
    if (failed)
      foreach (ids[i])
        $display("  %s: id %03h key %0d credit %0d granted at %0d", name, ids[i], keys[i], credits[i],
                 grant_cycle[ids[i]]);

    foreach (ids[i])
      if (credits[i] < keys[i])
        push_grant(i % 2, ids[i], keys[i], 0, flows[i]);
    wait_quiescent(3000, name);
    wait_cycles(20);
  endtask

  // Two messages, one in each bank row, granted on both lanes at the same
  // edge. The insert arbiter at S7 takes the rows round robin and starts with
  // the north row after reset (Specification, section 6), so the north
  // message's first descriptor comes 11 cycles after its grant and the south
  // one's a cycle later, whatever their keys. After a take from one row alone,
  // the other row goes first.
  task automatic row_turn_case(string name, int north_bank, int south_bank, int north_lane,
                               bit north_first);
    int     north;
    int     south;
    int     flows [2];
    longint first_cycle;
    longint second_cycle;
    int     first_id;
    int     second_id;

    north    = alloc_id(north_bank);
    flows[0] = urand(256);
    push_setup(north, urange(2048, 4096), 0, flows[0], 16'h7000 + north_bank);
    south    = alloc_id(south_bank);
    flows[1] = urand(256);
    push_setup(south, urange(1, 1024), 0, flows[1], 16'h7100 + south_bank);
    wait_lanes_idle(200);
    wait_cycles(64);

    push_grant(north_lane, north, model.length[north], urand(8), flows[0]);
    push_grant(1 - north_lane, south, model.length[south], urand(8), flows[1]);
    wait_first_descriptor(north, 300);
    wait_first_descriptor(south, 300);
    if (grant_cycle[north] != grant_cycle[south])
      model.error($sformatf("%s: grants driven at %0d and %0d, not at one edge", name,
                            grant_cycle[north], grant_cycle[south]));
    first_id     = north_first ? north : south;
    second_id    = north_first ? south : north;
    first_cycle  = model.first_desc[first_id] - grant_cycle[first_id];
    second_cycle = model.first_desc[second_id] - grant_cycle[second_id];
    $display("%s: north %03h after %0d cycles, south %03h after %0d cycles", name,
             north, model.first_desc[north] - grant_cycle[north],
             south, model.first_desc[south] - grant_cycle[south]);
    if (first_cycle != 11 || second_cycle != 12)
      model.error($sformatf("%s: the %s row should go first: descriptors of %03h after %0d and of %03h after %0d cycles",
                            name, north_first ? "north" : "south", first_id, first_cycle,
                            second_id, second_cycle));
    wait_quiescent(1000, name);
  endtask

  // One message of one row alone, so that the arbiter turns to the other row.
  task automatic single_take(int bank);
    int id;
    int flow;
    id   = alloc_id(bank);
    flow = urand(256);
    push_setup(id, urange(1, 4096), 0, flow, 16'h7200 + bank);
    wait_lanes_idle(200);
    wait_cycles(64);
    push_grant(urand(2), id, model.length[id], urand(8), flow);
    wait_first_descriptor(id, 300);
    wait_quiescent(1000, "single take");
  endtask

  task automatic test_sort();
    int keys [$];
    int credits [$];
    int gaps [$];
    int spacing [6][2];

    initial_reset();
    read_capability();
    predictor = new();
    model.keep_log       = 1;
    model.evictions_high = 0;
    model.bounces_high   = 0;

    // Row arbitration at S7: the first take after reset must be this pair.
    row_turn_case("rows after reset", 3, 12, 1, 1);
    single_take(5);
    row_turn_case("rows after a north take", 6, 9, 0, 0);
    single_take(14);
    row_turn_case("rows after a south take", 0, 15, 1, 1);

    // R2: head of 10,000 sends while 8,000 and then 7,000 arrive
    spacing = '{'{1, 1}, '{1, 2}, '{2, 1}, '{3, 1}, '{4, 2}, '{6, 1}};
    for (int s = 0; s < 6; s++) begin
      keys    = '{10000, 8000, 7000};
      credits = keys;
      gaps    = '{0, spacing[s][0], spacing[s][1]};
      order_case($sformatf("R2 spacing %0d,%0d", spacing[s][0], spacing[s][1]), keys, credits, gaps, s % 2);
    end

    // keys into an idle list, equal keys among them
    for (int round = 0; round < 4; round++) begin
      keys = {};
      gaps = {};
      for (int i = 0; i < 12; i++) begin
        keys.push_back(urange(1, 24000));
        gaps.push_back((i == 0) ? 0 : urange(1, 2));
      end
      keys[5] = keys[2];
      keys[9] = keys[2];
      keys[10] = keys[4];
      credits = keys;
      order_case($sformatf("idle list %0d", round), keys, credits, gaps, round % 2);
    end

    // R3: one-chunk credits back to back
    keys    = {};
    credits = {};
    gaps    = {};
    for (int i = 0; i < 12; i++) begin
      keys.push_back(9000 + 100 * i);
      credits.push_back(urange(500, 4096));
      gaps.push_back((i == 0) ? 0 : 1);
    end
    order_case("R3 one-chunk credits", keys, credits, gaps, 0);

    // the same rules with a smaller MAX_CHUNK
    set_max_chunk(1000);
    settle_max_chunk();
    for (int round = 0; round < 2; round++) begin
      keys = {};
      gaps = {};
      for (int i = 0; i < 10; i++) begin
        keys.push_back(urange(1, 6000));
        gaps.push_back((i == 0) ? 0 : 1);
      end
      keys[7] = keys[3];
      credits = keys;
      credits[2] = min2(keys[2], 1500);
      order_case($sformatf("MAX_CHUNK 1000 round %0d", round), keys, credits, gaps, round % 2);
    end
    set_max_chunk(4096);
    settle_max_chunk();

    check_counters("sort");
    expect_idle_status("sort");
  endtask

  // ==========================================================================
  // Requests that meet inside one bank
  // ==========================================================================
  task automatic test_contention();
    int     rank;
    int     flow;
    int     id;
    int     length;
    int     count;
    int     bank_pair [2];
    int     others [$];
    int     poppers [$];
    int     spares [$];
    int     heavy [2];
    longint start;

    initial_reset();
    read_capability();
    rank = model.rank_entries;
    flow = 8'h3C;

    // ---------------------------------------------------------------- completion merge
    // One-chunk messages of the other banks drain from a full list while
    // zero-length setups for one bank arrive back to back, so that bank's
    // completions meet a busy completion merge.
    for (int bank = 0; bank < 16; bank++) begin
      desc_ready_mode = READY_OFF;
      for (int i = 0; i < rank; i++) begin
        id     = alloc_id((bank + 1 + i % 15) % 16);
        length = urange(200, 4000);
        push_setup(id, length, length, flow, 16'h1000 + i);
      end
      wait_lanes_idle(1000);
      wait_cycles(30);
      desc_ready_mode = READY_ON;
      for (int i = 0; i < 10; i++)
        push_setup(alloc_id(bank), 0, urand(100), flow, 16'hE000 + 16 * bank + i);
      wait_quiescent(2000, $sformatf("completion merge, bank %0d", bank));
    end

    // ---------------------------------------------------------------- write-back slots
    // Messages of one bank alternate between a last chunk and a chunk that
    // uses up the credit, so pop and completion write-backs reach the bank
    // at the same edge, at every position of its write-back queue. A random
    // desc_ready moves the completions off the bank's two-cycle rhythm.
    for (int bank = 0; bank < 16; bank++) begin
      desc_ready_mode = READY_OFF;
      poppers = {};
      for (int i = 0; i < 40; i++) begin
        id     = alloc_id(bank);
        length = urange(1500, 4000);
        if (i % 2 == 0) begin
          push_setup(id, length, length, flow, 16'h2000 + i);
        end else begin
          push_setup(id, length, urange(200, length / 2), flow, 16'h2000 + i);
          poppers.push_back(id);
        end
      end
      wait_lanes_idle(1000);
      wait_cycles(40);
      desc_ready_mode = READY_RANDOM;
      desc_ready_pct  = 50;
      wait_cycles(200);
      foreach (poppers[i])
        push_grant(i % 2, poppers[i], model.length[poppers[i]], urand(8), flow);
      wait_quiescent(2000, $sformatf("write-back slots, bank %0d", bank));
      desc_ready_mode = READY_ON;
    end

    // ---------------------------------------------------------------- write-back queue full
    // D5: eight one-chunk messages of one bank at the head of the list take its
    // eight write-back credits for their completions, and 16 messages behind them
    // with a credit of 100 bytes pop as soon as a credit comes back. Zero-length
    // setups for the other banks keep the completion merge busy, so a completion
    // write-back at the head of the bank's queue waits for the bank's completion
    // register while the pops fill the queue to all eight places.
    for (int bank = 0; bank < 16; bank++) begin
      desc_ready_mode = READY_OFF;
      poppers = {};
      for (int i = 0; i < 8; i++)
        push_setup(alloc_id(bank), 100 + i, 100 + i, flow, 16'h2800 + i);
      for (int i = 0; i < 16; i++) begin
        id = alloc_id(bank);
        poppers.push_back(id);
        push_setup(id, 2000 + 10 * i, 100, flow, 16'h2840 + i);
      end
      for (int i = 0; i < rank - 24; i++) begin
        id     = alloc_id((bank + 1 + i % 15) % 16);
        length = 5000 + 10 * i;
        push_setup(id, length, length, flow, 16'h2880 + i);
      end
      wait_lanes_idle(1000);
      wait_cycles(30);
      desc_ready_mode = READY_ON;
      for (int i = 0; i < 30; i++)
        push_setup(alloc_id((bank + 1 + i % 15) % 16), 0, 0, flow, 16'h2900 + i);
      wait_cycles(200);
      foreach (poppers[i])
        push_grant(i % 2, poppers[i], model.length[poppers[i]], urand(8), flow);
      wait_quiescent(2000, $sformatf("write-back queue full, bank %0d", bank));
    end

    // ---------------------------------------------------------------- refill under a grant flood
    // Two banks hold backlogged messages while each grant lane floods one of
    // them. Only the probe share of the bank can bring the messages back.
    for (int pair = 0; pair < 8; pair++) begin
      bank_pair = '{pair, 15 - pair};
      desc_ready_mode = READY_OFF;
      others = {};
      for (int bank = 0; bank < 16; bank++)
        if (bank != bank_pair[0] && bank != bank_pair[1])
          others.push_back(bank);
      for (int i = 0; i < rank + 4; i++) begin
        id = alloc_id(others[i % others.size()]);
        push_setup(id, 2000 + 10 * i, 2000 + 10 * i, flow, 16'h3000 + i);
      end
      spares = {};
      for (int lane = 0; lane < 2; lane++) begin
        for (int i = 0; i < 4; i++) begin
          id = alloc_id(bank_pair[lane]);
          spares.push_back(id);
          push_setup(id, 12000 + 100 * i, 12000 + 100 * i, flow, 16'h4000 + 8 * lane + i);
        end
        heavy[lane] = alloc_id(bank_pair[lane]);
        push_setup(heavy[lane], 100000, 0, flow, 16'h5000 + lane);
      end
      wait_lanes_idle(2000);
      wait_cycles(80);

      desc_ready_mode = READY_ON;
      start = cycle;
      count = 0;
      while (cycle - start < 800 && count < spares.size()) begin
        for (int lane = 0; lane < 2; lane++)
          if (grant_queue[lane].size() < 2)
            push_grant(lane, heavy[lane], 1000, urand(8), flow);
        @(cycle_done);
        count = 0;
        foreach (spares[i])
          if (model.first_desc[spares[i]] >= 0)
            count++;
      end
      $display("contention: banks %0d and %0d, backlog sent under the flood after %0d cycles",
               bank_pair[0], bank_pair[1], cycle - start);
      if (count != spares.size())
        model.error($sformatf("refill: %0d of %0d backlogged messages of banks %0d and %0d sent under a grant flood",
                              count, spares.size(), bank_pair[0], bank_pair[1]));
      wait_lanes_idle(500);
      for (int lane = 0; lane < 2; lane++)
        push_grant(lane, heavy[lane], 100000, 0, flow);
      wait_quiescent(4000, $sformatf("refill, banks %0d and %0d", bank_pair[0], bank_pair[1]));
    end

    // ---------------------------------------------------------------- probe share
    // For each bank in turn: a full list and four more messages of the other
    // banks, then 14 messages of this bank, which find the list full. Its
    // candidate queue (2) and deferred queue (8) hold at most ten of them, so
    // at least four wait in its backlog. Both grant lanes then flood the bank
    // while the list drains. Re-sends go ahead of grants, so the deferred
    // queue empties within a few operations, and under the flood a probe is
    // forced only when none of the bank's last seven operations was a probe
    // (Specification, section 4). Each probe brings back one message and an
    // operation takes two cycles, so the last three messages come back at
    // least 16 cycles apart; a larger probe share would bring them closer.
    for (int probe_bank = 0; probe_bank < 16; probe_bank++) begin
      int     flood;
      longint firsts [$];
      desc_ready_mode = READY_OFF;
      others = {};
      for (int bank = 0; bank < 16; bank++)
        if (bank != probe_bank)
          others.push_back(bank);
      for (int i = 0; i < rank + 4; i++) begin
        id = alloc_id(others[i % others.size()]);
        push_setup(id, 2000 + 10 * i, 2000 + 10 * i, flow, 16'h6000 + i);
      end
      spares = {};
      for (int i = 0; i < 14; i++) begin
        id = alloc_id(probe_bank);
        spares.push_back(id);
        push_setup(id, 3000 + 10 * i, 3000 + 10 * i, flow, 16'h6100 + i);
      end
      flood = alloc_id(probe_bank);
      push_setup(flood, 100000, 0, flow, 16'h6200);
      wait_lanes_idle(2000);
      wait_cycles(80);

      desc_ready_mode = READY_ON;
      start = cycle;
      count = 0;
      while (cycle - start < 1500 && count < spares.size()) begin
        for (int lane = 0; lane < 2; lane++)
          if (grant_queue[lane].size() < 2)
            push_grant(lane, flood, 1000, urand(8), flow);
        @(cycle_done);
        count = 0;
        foreach (spares[i])
          if (model.first_desc[spares[i]] >= 0)
            count++;
      end
      wait_lanes_idle(500);

      firsts = {};
      foreach (spares[i])
        if (model.first_desc[spares[i]] >= 0)
          firsts.push_back(model.first_desc[spares[i]] - start);
      firsts.sort();
      if (verbose)
        $display("probe share: bank %0d, messages back at %p", probe_bank, firsts);
      if (firsts.size() != spares.size())
        model.error($sformatf("probe share: %0d of %0d messages of bank %0d sent under a grant flood",
                              firsts.size(), spares.size(), probe_bank));
      else
        for (int k = firsts.size() - 2; k < firsts.size(); k++)
          if (firsts[k] - firsts[k - 1] < 16)
            model.error($sformatf("probe share: bank %0d brought back its last messages %0d cycles apart under a grant flood",
                                  probe_bank, firsts[k] - firsts[k - 1]));
      push_grant(0, flood, 100000, 0, flow);
      wait_quiescent(4000, $sformatf("probe share, bank %0d", probe_bank));
    end

    check_counters("contention");
    expect_idle_status("contention");
  endtask

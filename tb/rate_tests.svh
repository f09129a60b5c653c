// ============================================================================
// rate_tests.svh -- rate and ID reuse runs of the testbench
// ============================================================================

  // ==========================================================================
  // Setup feed
  // ==========================================================================
  // One-chunk messages offered back to back on the setup lane, new IDs on
  // the banks in turn or at random. Mixed in at the given percentages are
  // empty setups (length 0 for a new free ID) and busy ones. A busy setup
  // names the parked message of its bank, which is stored with a first
  // window of 0, so it cannot complete while the feed runs and the order of
  // setup and completion (Interface specification, section 7) never arises.
  // The kind is drawn only when a percentage is set, to keep the random
  // sequence of the plain feed.
  bit rate_feed;
  bit rate_feed_spread;
  int rate_feed_bank;
  int rate_feed_empty_pct;
  int rate_feed_busy_pct;
  int rate_feed_parked [16];

  always @(cycle_done) begin
    if (rate_feed) begin
      while (setup_queue.size() < 2) begin
        automatic int id;
        automatic int length;
        automatic int kind = 100;
        if (rate_feed_empty_pct + rate_feed_busy_pct > 0)
          kind = urand(100);
        if (kind < rate_feed_busy_pct) begin
          id     = rate_feed_parked[rate_feed_spread ? rate_feed_bank : urand(16)];
          length = urange(1, 4096);
        end else begin
          id     = alloc_id(rate_feed_spread ? rate_feed_bank : -1);
          length = (kind < rate_feed_busy_pct + rate_feed_empty_pct) ? 0 : urange(1, 4096);
        end
        rate_feed_bank = (rate_feed_bank + 1) % 16;
        push_setup(id, length, length, urand(256), urand(65536));
      end
    end
  end

  // ==========================================================================
  // Background grants
  // ==========================================================================
  // Long messages in the banks from rate_background_low up, each granted in
  // steps until its last grant carries its length. A finished message is
  // replaced by a new one. A grant goes out only 64 cycles after its
  // message's setup transferred, because the block keeps no order between a
  // grant and the setup of its ID.
  bit rate_background;
  bit rate_background_hold;
  int rate_background_pct;
  int rate_background_low;
  int rate_background_count;
  int rate_background_ids [$];
  int rate_background_plan [4096];

  always @(cycle_done) begin
    if (rate_background) begin
      if (rate_background_ids.size() < rate_background_count && setup_queue.size() == 0) begin
        automatic int id = alloc_id(rate_background_low + urand(16 - rate_background_low));
        rate_background_plan[id] = 0;
        rate_background_ids.push_back(id);
        push_setup(id, urange(8000, 40000), 0, urand(256), urand(65536));
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (!rate_background_hold && grant_queue[lane].size() == 0 && !grant_loaded[lane] &&
            rate_background_ids.size() > 0 && urand(100) < rate_background_pct) begin
          automatic int index = urand(rate_background_ids.size());
          automatic int id    = rate_background_ids[index];
          if (model.valid[id] && model.setup_cycle[id] + 64 <= cycle) begin
            rate_background_plan[id] = min2(rate_background_plan[id] + urange(1, 3000), model.length[id]);
            if (rate_background_plan[id] == model.length[id])
              rate_background_ids.delete(index);
            grant_pending[id]++;
            push_grant(lane, id, rate_background_plan[id], urand(8), model.flow[id]);
          end
        end
      end
    end
  end

  // The last setups get 80 cycles to reach their banks before the final grants.
  task automatic finish_background(int timeout);
    rate_background_hold  = 1;
    rate_background_count = 0;
    wait_lanes_idle(timeout);
    wait_cycles(80);
    foreach (rate_background_ids[index]) begin
      automatic int id = rate_background_ids[index];
      if (model.valid[id]) begin
        grant_pending[id]++;
        push_grant(index % 2, id, model.length[id], urand(8), model.flow[id]);
      end
    end
    rate_background_ids = {};
    wait_lanes_idle(timeout);
    rate_background      = 0;
    rate_background_hold = 0;
  endtask

  function automatic bit grant_lanes_idle();
    return grant_queue[0].size() == 0 && grant_queue[1].size() == 0 && !grant_loaded[0] && !grant_loaded[1];
  endfunction

  // ==========================================================================
  // One-chunk messages
  // ==========================================================================
  // Each message is eligible at its setup and leaves in one descriptor, so
  // the list pops a message end in every cycle and each descriptor needs a
  // completion credit. The descriptor lane is held until the list is full,
  // then measured with desc_ready high and the grant lanes idle.
  //
  // With empty_pct or busy_pct set, every completion of status empty or busy
  // in the window may cost the descriptor lane one cycle at the completion
  // lane, and no more. The setup that made it also took a new message's
  // place on the setup lane, so the list can run short as well: an idle edge
  // with no unsent message whose setup transferred ONE_CHUNK_SETUP_EDGES or
  // more edges before is counted as starved, since a new message needs that
  // long from its setup to its descriptor, and is left out of the check. The
  // stored counts leave out the parked messages.
  localparam int ONE_CHUNK_SETUP_EDGES = 12;

  function automatic bit one_chunk_waiting();
    for (int id = 0; id < 4096; id++)
      if (model.valid[id] && !model.last_seen[id] && model.window[id] > 0 &&
          model.setup_cycle[id] + ONE_CHUNK_SETUP_EDGES <= cycle)
        return 1;
    return 0;
  endfunction

  task automatic test_one_chunk();
    int     seeds;
    int     count;
    int     fewest;
    int     stored;
    int     parked;
    bit     mixed;
    longint window;
    longint start;
    longint descs_start;
    longint setups_start;
    longint completions_start;
    longint completions_seen;
    longint setup_held;
    longint starved;
    longint starved_total;
    longint gaps;
    longint gaps_total;
    longint empties;
    longint busies;
    longint empties_total;
    longint busies_total;
    real    rate;
    real    lowest_rate;

    seeds  = 4;
    window = 10000;
    void'($value$plusargs("seeds=%d", seeds));
    void'($value$plusargs("window=%d", window));
    rate_feed_spread = 1;
    void'($value$plusargs("spread_ids=%d", rate_feed_spread));
    rate_feed_empty_pct = 0;
    rate_feed_busy_pct  = 0;
    void'($value$plusargs("empty_pct=%d", rate_feed_empty_pct));
    void'($value$plusargs("busy_pct=%d", rate_feed_busy_pct));
    mixed       = rate_feed_empty_pct + rate_feed_busy_pct > 0;
    parked      = mixed ? 16 : 0;
    cycle_limit = seeds * (window + 30000) + 10000;

    initial_reset();
    read_capability();
    lowest_rate   = 1.0;
    gaps_total    = 0;
    empties_total = 0;
    busies_total  = 0;
    starved_total = 0;

    for (int round = 0; round < seeds; round++) begin
      random_state = 32'h9E37_79B9 ^ ((seed + round) * 32'h0101_0101) ^ 32'h1;
      for (int i = 0; i < 8; i++)
        void'(rand32());

      // fill with the descriptor lane held
      desc_ready_mode = READY_OFF;
      if (mixed) begin
        for (int bank = 0; bank < 16; bank++) begin
          rate_feed_parked[bank] = alloc_id(bank);
          push_setup(rate_feed_parked[bank], urange(1, 4096), 0, urand(256), urand(65536));
        end
        wait_lanes_idle(1000);
      end
      rate_feed_bank  = 0;
      rate_feed       = 1;
      wait_list_count(model.rank_entries, 4000, count);
      if (count != model.rank_entries)
        model.error($sformatf("one_chunk seed %0d: list holds %0d entries, never filled", seed + round, count));
      desc_ready_mode = READY_ON;

      // desc_ready is driven at the next edge and seen from the one after
      wait_cycles(1);
      start             = cycle;
      descs_start       = desc_transfers;
      setups_start      = setup_transfers;
      completions_start = cmpl_transfers;
      completions_seen  = 0;
      setup_held        = 0;
      starved           = 0;
      empties           = 0;
      busies            = 0;
      stored            = model.live - parked;
      fewest            = stored;
      measuring         = 1;
      for (longint waited = 0; waited < window; waited++) begin
        wait_cycles(1);
        if (model.live - parked < fewest)
          fewest = model.live - parked;

        // the values of this edge, before the design's updates land
        if (setup_valid && setup_ready !== 1'b1)
          setup_held++;
        if (mixed && !(desc_valid === 1'b1 && desc_ready) && !one_chunk_waiting())
          starved++;
        if (cmpl_valid === 1'b1 && cmpl_ready) begin
          completions_seen++;
          if (cmpl_data[13:12] == STATUS_EMPTY)
            empties++;
          else if (cmpl_data[13:12] == STATUS_BUSY)
            busies++;
        end
      end
      measuring = 0;

      gaps = window - (desc_transfers - descs_start);
      rate = real'(desc_transfers - descs_start) / real'(window);
      gaps_total    += gaps;
      empties_total += empties;
      busies_total  += busies;
      starved_total += starved;
      if (rate < lowest_rate)
        lowest_rate = rate;
      if (completions_seen != cmpl_transfers - completions_start)
        model.error($sformatf("one_chunk seed %0d: %0d completions sampled in the window, %0d transferred",
                              seed + round, completions_seen, cmpl_transfers - completions_start));

      if (!mixed) begin
        $display("one_chunk seed %0d: %0d cycles, %0.5f descriptors a cycle, descriptor lane idle %0d cycles, %0d setups, %0d completions, %0d, %0d and %0d messages stored at the start, the fewest and the end",
                 seed + round, window, rate, gaps, setup_transfers - setups_start,
                 cmpl_transfers - completions_start, stored, fewest, model.live);
        if (gaps != 0)
          model.error($sformatf("one_chunk seed %0d: descriptor lane idle for %0d cycles", seed + round, gaps));
      end else begin
        $display("one_chunk seed %0d: %0d cycles, %0.5f descriptors a cycle, descriptor lane idle %0d cycles (%0d starved), %0d empty and %0d busy completions, %0.3f idle cycles each, %0d setups, setup lane held %0d cycles, %0d completions, %0d, %0d and %0d messages stored at the start, the fewest and the end",
                 seed + round, window, rate, gaps, starved, empties, busies,
                 real'(gaps) / real'(empties + busies > 0 ? empties + busies : 1), setup_transfers - setups_start, setup_held,
                 cmpl_transfers - completions_start, stored, fewest, model.live - parked);
        if (gaps - starved > empties + busies)
          model.error($sformatf("one_chunk seed %0d: descriptor lane idle for %0d cycles with a message ready, more than its %0d empty and %0d busy completions",
                                seed + round, gaps - starved, empties, busies));
      end

      rate_feed = 0;
      wait_lanes_idle(100);

      // Parked messages leave on a grant of their length, once every busy
      // setup has been answered.
      if (mixed) begin
        for (int waited = 0; waited < 1000 && model.pending_completions() > 0; waited++)
          wait_cycles(1);
        foreach (rate_feed_parked[bank])
          push_grant(bank % 2, rate_feed_parked[bank], model.length[rate_feed_parked[bank]], urand(8),
                     model.flow[rate_feed_parked[bank]]);
      end
      wait_quiescent(20000, "one_chunk drain");
    end

    if (!mixed)
      $display("one_chunk: %0d seeds of %0d cycles, %0d descriptor lane gaps, lowest rate %0.5f descriptors a cycle, %s IDs",
               seeds, window, gaps_total, lowest_rate, rate_feed_spread ? "spread" : "random");
    else
      $display("one_chunk mixed: %0d seeds of %0d cycles, %0d empty and %0d busy completions, %0d descriptor lane gaps, %0d starved, %0.5f gaps each, lowest rate %0.5f descriptors a cycle, %s IDs",
               seeds, window, empties_total, busies_total, gaps_total, starved_total,
               real'(gaps_total) / real'(empties_total + busies_total > 0 ? empties_total + busies_total : 1),
               lowest_rate, rate_feed_spread ? "spread" : "random");
    check_counters("one_chunk");
    expect_idle_status("one_chunk");
  endtask

  // ==========================================================================
  // Grant burst into one bank
  // ==========================================================================
  // Both lanes carry a burst of grants to stored messages of one bank, back
  // to back. The bursts take banks 0 to burst_banks - 1 in turn, and a light
  // background of grants (background_pct on each lane between bursts) and
  // descriptors runs in the other banks. Each burst grant raises its message
  // by burst_step bytes, so the message sends and pops like any granted
  // message, and a burst_step of 0 sends grants at offset 0 that change no
  // limit. With burst_messages above 0 the grants of a burst go to that many
  // messages in turn.
  task automatic test_bank_burst();
    int     burst;
    int     bursts;
    int     messages;
    int     step;
    int     banks;
    int     gap;
    bit     expect_held;
    int     per_bank;
    int     rounds;
    int     length;
    int     bank;
    int     id;
    int     held_bursts;
    int     burst_ids [16][$];
    int     plan [4096];
    int     lane_grants [2];
    longint start;
    longint stall_start;
    longint held;
    longint held_total;
    longint longest;

    burst       = 24;
    bursts      = 16;
    messages    = 0;
    step        = 512;
    banks       = 4;
    expect_held = 0;
    rate_background_pct = 20;
    void'($value$plusargs("burst=%d", burst));
    void'($value$plusargs("bursts=%d", bursts));
    void'($value$plusargs("burst_messages=%d", messages));
    void'($value$plusargs("burst_step=%d", step));
    void'($value$plusargs("burst_banks=%d", banks));
    void'($value$plusargs("background_pct=%d", rate_background_pct));
    void'($value$plusargs("expect_held=%d", expect_held));
    gap         = 4 * burst + 200;
    cycle_limit = bursts * (gap + 400) + 40000;

    initial_reset();
    read_capability();

    // burst messages, never granted to their length before the drain
    per_bank = (messages > 0) ? messages : burst;
    rounds   = (bursts + banks - 1) / banks;
    length   = (step > 0) ? step * ((burst + per_bank - 1) / per_bank * rounds + 1) + 1 : 1000;
    for (bank = 0; bank < banks; bank++)
      for (int i = 0; i < per_bank; i++) begin
        id = alloc_id(bank);
        plan[id] = 0;
        burst_ids[bank].push_back(id);
        push_setup(id, length, 0, 8'h5A, 16'h7000 + 16 * bank + i);
      end
    wait_lanes_idle(4000);

    rate_background_low   = banks;
    rate_background_count = 24;
    rate_background_hold  = 0;
    rate_background       = 1;
    wait_cycles(600);

    held_total  = 0;
    held_bursts = 0;
    longest     = 0;
    for (int k = 0; k < bursts; k++) begin
      bank = k % banks;
      rate_background_hold = 1;
      for (int waited = 0; waited < 100 && !grant_lanes_idle(); waited++)
        wait_cycles(1);

      lane_grants = '{0, 0};
      for (int g = 0; g < burst; g++) begin
        id = burst_ids[bank][g % per_bank];
        if (step > 0)
          plan[id] += step;
        push_grant(g % 2, id, plan[id], urand(8), 8'h5A);
        lane_grants[g % 2]++;
      end
      start       = cycle;
      stall_start = lane_stall_cycles;
      measuring   = 1;
      for (int waited = 0; waited < 20 * burst + 200 && !grant_lanes_idle(); waited++)
        wait_cycles(1);
      measuring = 0;
      if (!grant_lanes_idle())
        model.error($sformatf("bank_burst %0d: burst into bank %0d still on the lanes", k, bank));

      held = lane_stall_cycles - stall_start;
      held_total += held;
      if (held > 0)
        held_bursts++;
      if (cycle - start > longest)
        longest = cycle - start;
      $display("bank_burst %0d: bank %0d, %0d and %0d grants on lanes 0 and 1 to %0d messages, %0d lane-cycles held, lanes free after %0d cycles",
               k, bank, lane_grants[0], lane_grants[1], per_bank, held, cycle - start);
      rate_background_hold = 0;
      wait_cycles(gap);
    end

    $display("bank_burst: %0d bursts of %0d grants to %0d messages, %0d lane-cycles held, %0d bursts held, longest burst %0d cycles",
             bursts, burst, per_bank, held_total, held_bursts, longest);
    if (expect_held && held_total == 0)
      model.error($sformatf("bank_burst: no lane held by bursts of %0d grants, expected beyond the absorbable burst", burst));
    if (!expect_held && held_total != 0)
      model.error($sformatf("bank_burst: bursts of %0d grants held the lanes for %0d lane-cycles", burst, held_total));

    // drain
    finish_background(4000);
    for (bank = 0; bank < banks; bank++)
      foreach (burst_ids[bank][i])
        push_grant(i % 2, burst_ids[bank][i], length, urand(8), 8'h5A);
    wait_quiescent(40000, "bank_burst drain");
    check_counters("bank_burst");
    expect_idle_status("bank_burst");
  endtask

  // ==========================================================================
  // Setup at the completion's edge
  // ==========================================================================
  // A one-chunk message sends behind poppers of its own bank, whose POP
  // write-backs fill the bank's write-back queue while both lanes flood the
  // bank with grants that raise no limit. The message's COMPLETE write-back
  // then waits in the queue. A new setup for the ID is timed to transfer at
  // the edge of the completion, or one or two edges after it, and the model
  // takes it as stored. The same case is run first without the setup to find
  // the completion's edge, and again wherever the edge moved.
  localparam int REUSE_POPPERS = 24;

  task automatic reuse_case(int target, int setup_offset, int flow, output longint cmpl_edge,
                            output longint setup_edge);
    int     poppers [$];
    int     id;
    longint release_edge;

    desc_ready_mode = READY_OFF;
    for (int i = 0; i < REUSE_POPPERS; i++) begin
      id = alloc_id(target % 16);
      poppers.push_back(id);
      push_setup(id, 1000 + 10 * i, 64, flow, 16'h8000 + i);
    end
    push_setup(target, 1000 + 10 * REUSE_POPPERS + 50, 1000 + 10 * REUSE_POPPERS + 50, flow, 16'h8100);
    wait_lanes_idle(1000);
    wait_cycles(80);

    for (int i = 0; i < 32; i++)
      push_grant(i % 2, poppers[i % REUSE_POPPERS], 64, 0, flow);
    desc_ready_mode = READY_ON;
    release_edge    = cycle;
    cmpl_edge       = -1;
    setup_edge      = -1;

    // A busy setup leaves setup_cycle as it was.
    for (int waited = 0; waited < 1000; waited++) begin
      if (setup_offset >= 2 && cycle == release_edge + setup_offset - 2)
        push_setup(target, 300, 300, flow ^ 8'hFF, 16'h8200);
      wait_cycles(1);
      if (cmpl_edge < 0 && (!model.valid[target] || model.setup_cycle[target] > release_edge))
        cmpl_edge = cycle - release_edge;
      if (setup_edge < 0 && model.setup_cycle[target] > release_edge)
        setup_edge = model.setup_cycle[target] - release_edge;
      if (cmpl_edge >= 0 && (setup_offset < 2 || setup_edge >= 0 || cycle > release_edge + setup_offset + 50))
        break;
    end

    wait_lanes_idle(1000);
    foreach (poppers[i])
      push_grant(i % 2, poppers[i], model.length[poppers[i]], urand(8), flow);
    wait_quiescent(4000, $sformatf("setup_reuse, id %03h", target));
  endtask

  task automatic test_setup_reuse();
    int     cases;
    int     met;
    int     late;
    int     target;
    int     banks [8];
    int     found;
    bit     hit;
    longint cmpl_edge;
    longint setup_edge;

    cases = 8;
    void'($value$plusargs("reuse_cases=%d", cases));
    cycle_limit = cases * 40000 + 20000;

    initial_reset();
    read_capability();
    banks = '{0, 7, 8, 15, 3, 12, 5, 10};
    met   = 0;
    late  = 0;

    for (int k = 0; k < cases; k++) begin
      target = alloc_id(banks[k % 8]);
      id_reserved[target] = 1;
      reuse_case(target, -1, 8'h21 + k, cmpl_edge, setup_edge);
      found = int'(cmpl_edge);
      if (cmpl_edge < 0) begin
        model.error($sformatf("setup_reuse: id %03h sent no completion", target));
        id_reserved[target] = 0;
        continue;
      end

      for (int offset = 0; offset < 3; offset++) begin
        hit = 0;
        for (int attempt = 0; attempt < 4 && !hit; attempt++) begin
          reuse_case(target, found + offset, 8'h21 + k, cmpl_edge, setup_edge);
          hit = cmpl_edge >= 0 && setup_edge == cmpl_edge + offset;
          $display("setup_reuse: bank %0d id %03h: completion at release + %0d, setup at release + %0d%s",
                   target % 16, target, cmpl_edge, setup_edge,
                   hit ? $sformatf(", %0d edges after the completion", offset) : ", missed, again");
          if (cmpl_edge >= 0)
            found = int'(cmpl_edge);
        end
        if (!hit)
          model.error($sformatf("setup_reuse: id %03h: setup never transferred %0d edges after the completion",
                                target, offset));
        else if (offset == 0)
          met++;
        else
          late++;
      end
      id_reserved[target] = 0;
    end

    $display("setup_reuse: %0d cases, %0d setups at the completion's edge, %0d one or two edges after",
             cases, met, late);
    check_counters("setup_reuse");
    expect_idle_status("setup_reuse");
  endtask

// ============================================================================
// queue_probe.svh -- queue occupancy and stall probe for the workload run
// ============================================================================
// Included into a copy of the testbench by make workload-probe and
// workload-peaks, never into the bench itself, since it reads the design's
// internal state.

  localparam int PROBE_GQ  = tx_sched_pkg::GQ_DEPTH;
  localparam int PROBE_WBQ = tx_sched_pkg::WBQ_DEPTH;

  // ---------------------------------------------------------------- queue table
  // A credit counter is sampled as the credits taken, which is the number of
  // entries in flight towards the queue that it guards.
  typedef enum int {
    PROBE_GRANT_QUEUE,
    PROBE_GRANT_DISTINCT,
    PROBE_GRANT_CREDITS,
    PROBE_SETUP_QUEUE,
    PROBE_SETUP_CREDITS,
    PROBE_WB_QUEUE,
    PROBE_WB_CREDITS,
    PROBE_CAND_QUEUE,
    PROBE_DEFER_QUEUE,
    PROBE_BACKLOG,
    PROBE_CMPL_REGISTER,
    PROBE_GRANT_SKID,
    PROBE_SETUP_SKID,
    PROBE_POOL_CREDITS,
    PROBE_CMPL_STORE,
    PROBE_CMPL_CREDITS,
    PROBE_MERGE_NORTH,
    PROBE_MERGE_SOUTH,
    PROBE_INSERT,
    PROBE_LIST_ENTRIES,
    PROBE_DESC_CREDITS,
    PROBE_DESC_QUEUE,
    PROBE_REFILL,
    PROBE_HANDLE_QUEUE,
    PROBE_QUEUES
  } probe_queue_t;

  localparam int PROBE_LEVELS = tx_sched_pkg::BANK_WORDS + 1;

  string       probe_name [PROBE_QUEUES];
  int          probe_depth [PROBE_QUEUES];
  string       probe_unit [PROBE_QUEUES];
  int          probe_peak [PROBE_QUEUES];
  int unsigned probe_levels [PROBE_QUEUES][PROBE_LEVELS];
  longint      probe_cycles;

  function automatic void probe_define(probe_queue_t queue, string name, int depth, string unit);
    probe_name[queue]  = name;
    probe_depth[queue] = depth;
    probe_unit[queue]  = unit;
    probe_peak[queue]  = 0;
  endfunction

  function automatic void probe_sample(probe_queue_t queue, int level);
    if (level > probe_peak[queue])
      probe_peak[queue] = level;
    probe_levels[queue][level < PROBE_LEVELS ? level : PROBE_LEVELS - 1]++;
  endfunction

  // Fill from pointers with a wrap bit
  function automatic int probe_fill(int write_pointer, int read_pointer, int width);
    return (write_pointer - read_pointer) & ((1 << width) - 1);
  endfunction

  initial begin
    probe_define(PROBE_GRANT_QUEUE,    "bank.grant_count",          tx_sched_pkg::GQ_DEPTH,   "bank-cycles");
    probe_define(PROBE_GRANT_DISTINCT, "bank.grant_distinct",       tx_sched_pkg::GQ_DEPTH,   "bank-cycles");
    probe_define(PROBE_GRANT_CREDITS,  "grant_intake.credit",       tx_sched_pkg::GQ_DEPTH,   "bank-cycles");
    probe_define(PROBE_SETUP_QUEUE,    "bank.setup_count",          tx_sched_pkg::SQ_DEPTH,   "bank-cycles");
    probe_define(PROBE_SETUP_CREDITS,  "setup_cmpl.setup_credit",   tx_sched_pkg::SQ_DEPTH,   "bank-cycles");
    probe_define(PROBE_WB_QUEUE,       "bank.wb_count",             tx_sched_pkg::WBQ_DEPTH,  "bank-cycles");
    probe_define(PROBE_WB_CREDITS,     "rank_list.wb_credits",      tx_sched_pkg::WBQ_DEPTH,  "bank-cycles");
    probe_define(PROBE_CAND_QUEUE,     "bank.cand_count",           tx_sched_pkg::CQ_DEPTH,   "bank-cycles");
    probe_define(PROBE_DEFER_QUEUE,    "bank.defer_count",          tx_sched_pkg::DQ_DEPTH,   "bank-cycles");
    probe_define(PROBE_BACKLOG,        "bank.backlog",              tx_sched_pkg::BANK_WORDS, "bank-cycles");
    probe_define(PROBE_CMPL_REGISTER,  "bank.cmpl_valid",           1,                        "bank-cycles");
    probe_define(PROBE_GRANT_SKID,     "grant_intake.skid_count",   2,                        "lane-cycles");
    probe_define(PROBE_SETUP_SKID,     "setup_cmpl.skid_count",     2,                        "cycles");
    probe_define(PROBE_POOL_CREDITS,   "setup_cmpl.pool_credit",    tx_sched_pkg::CMPL_POOL,  "cycles");
    probe_define(PROBE_CMPL_STORE,     "setup_cmpl.store",          tx_sched_pkg::CMPL_QUEUE, "cycles");
    probe_define(PROBE_CMPL_CREDITS,   "rank_list.cmpl_credits",    tx_sched_pkg::CMPL_POOL,  "cycles");
    probe_define(PROBE_MERGE_NORTH,    "u_row_merge_north.station", 2,                        "cycles");
    probe_define(PROBE_MERGE_SOUTH,    "u_row_merge_south.station", 2,                        "cycles");
    probe_define(PROBE_INSERT,         "rank_list.insert_valid",    1,                        "cycles");
    probe_define(PROBE_LIST_ENTRIES,   "rank_list.entry_valid",     $bits(dut.u_rank_list.entry_valid), "cycles");
    probe_define(PROBE_DESC_CREDITS,   "rank_list.desc_credits",    tx_sched_pkg::DESC_QUEUE, "cycles");
    probe_define(PROBE_DESC_QUEUE,     "transmit.queue_count",      tx_sched_pkg::DESC_QUEUE, "cycles");
    probe_define(PROBE_REFILL,         "backlog_refill.outstanding", tx_sched_pkg::NUM_BANKS,  "cycles");
    probe_define(PROBE_HANDLE_QUEUE,   "transmit.handle_queue",     tx_sched_pkg::CMPL_POOL,  "cycles");
  end

  // ---------------------------------------------------------------- per-bank state
  int unsigned probe_ops [16][6];
  int unsigned probe_history [16][64][6];
  int          probe_outstanding [16];
  int          probe_queued [16];
  int          probe_writebacks [16];
  int          probe_deferred [16];
  int unsigned probe_outstanding_histogram [PROBE_GQ + 1];
  int unsigned probe_writeback_histogram [PROBE_WBQ + 1];

  longint      probe_merge_grants;
  longint      probe_merge_index;
  longint      probe_merge_flow;
  longint      probe_merge_lanes;
  longint      probe_wait_total;
  longint      probe_wait_max;
  longint      probe_wait_episodes;
  bit          probe_wait_flagged [16][tx_sched_pkg::BANK_WORDS];
  bit          probe_wait_counted [16][tx_sched_pkg::BANK_WORDS];
  longint      probe_wait_start [16][tx_sched_pkg::BANK_WORDS];

  for (genvar bank = 0; bank < 16; bank++) begin : probe_bank
    always @(posedge core_clk) begin
      automatic int slot = cycle % 64;
      probe_history[bank][slot][0] = dut.bank_row[bank].u_bank.select_grant;
      probe_history[bank][slot][1] = dut.bank_row[bank].u_bank.select_wb;
      probe_history[bank][slot][2] = dut.bank_row[bank].u_bank.select_resend;
      probe_history[bank][slot][3] = dut.bank_row[bank].u_bank.select_setup;
      probe_history[bank][slot][4] = dut.bank_row[bank].u_bank.select_probe;
      probe_history[bank][slot][5] = dut.bank_row[bank].u_bank.engine_idle && !dut.bank_row[bank].u_bank.start_op;
      probe_outstanding[bank] = PROBE_GQ - dut.u_grant_intake.credit[bank];
      probe_queued[bank]      = dut.bank_row[bank].u_bank.grant_count;
      probe_writebacks[bank]  = dut.bank_row[bank].u_bank.wb_count;
      probe_deferred[bank]    = dut.bank_row[bank].u_bank.defer_count;
      if (measuring) begin
        for (int kind = 0; kind < 6; kind++)
          probe_ops[bank][kind] += probe_history[bank][slot][kind];
        probe_outstanding_histogram[probe_outstanding[bank]]++;
        probe_writeback_histogram[probe_writebacks[bank]]++;
      end
    end

    // Backlogged messages are counted from the words of SRAM A, so the count
    // does not depend on how the bank finds them.
    always @(posedge core_clk) begin
      if (measuring) begin
        automatic int                       backlogged = 0;
        automatic tx_sched_pkg::state_word_t state;
        for (int word = 0; word < tx_sched_pkg::BANK_WORDS; word++) begin
          state = dut.bank_row[bank].u_bank.u_sram_a.u_macro.memory[word];
          backlogged += int'(state.valid === 1'b1 && state.backlog === 1'b1);
        end
        probe_sample(PROBE_BACKLOG, backlogged);

        probe_sample(PROBE_GRANT_QUEUE,   int'(dut.bank_row[bank].u_bank.grant_count));
        probe_sample(PROBE_GRANT_CREDITS, tx_sched_pkg::GQ_DEPTH - int'(dut.u_grant_intake.credit[bank]));
        probe_sample(PROBE_SETUP_QUEUE,   int'(dut.bank_row[bank].u_bank.setup_count));
        probe_sample(PROBE_SETUP_CREDITS, tx_sched_pkg::SQ_DEPTH - int'(dut.u_setup_cmpl.setup_credit[bank]));
        probe_sample(PROBE_WB_QUEUE,      int'(dut.bank_row[bank].u_bank.wb_count));
        probe_sample(PROBE_WB_CREDITS,    tx_sched_pkg::WBQ_DEPTH - int'(dut.u_rank_list.wb_credits[bank]));
        probe_sample(PROBE_CAND_QUEUE,    int'(dut.bank_row[bank].u_bank.cand_count));
        probe_sample(PROBE_DEFER_QUEUE,   int'(dut.bank_row[bank].u_bank.defer_count));
        probe_sample(PROBE_CMPL_REGISTER, int'(dut.bank_cmpl_valid[bank]));
      end
    end

    // ---------------------------------------------------------------- grant merge
    // The head leaves at the edge that selects it, so a grant written at that
    // edge could not merge into it and the head is left out. A lane 1 grant
    // is not compared with the lane 0 grant of the same edge, which is only
    // counted as a lane pair.
    always @(posedge core_clk) begin
      if (measuring) begin
        automatic int unsigned index [PROBE_GQ];
        automatic int unsigned flow [PROBE_GQ];
        automatic int          count    = int'(dut.bank_row[bank].u_bank.grant_count);
        automatic int          first    = int'(dut.bank_row[bank].u_bank.select_grant);
        automatic int          distinct = 0;
        for (int entry = 0; entry < count; entry++) begin
          automatic int slot = (int'(dut.bank_row[bank].u_bank.grant_read_pointer) + entry) % PROBE_GQ;
          automatic bit seen = 0;
          index[entry] = dut.bank_row[bank].u_bank.grant_queue[slot].index;
          flow[entry]  = dut.bank_row[bank].u_bank.grant_queue[slot].flow;
          for (int earlier = 0; earlier < entry; earlier++)
            seen |= index[earlier] == index[entry];
          distinct += int'(!seen);
        end
        probe_sample(PROBE_GRANT_DISTINCT, distinct);

        for (int lane = 0; lane < 2; lane++) begin
          if (dut.bank_row[bank].u_bank.grant_hit[lane]) begin
            automatic int unsigned grant_index = dut.bank_row[bank].u_bank.grant_entry[lane].index;
            automatic int unsigned grant_flow  = dut.bank_row[bank].u_bank.grant_entry[lane].flow;
            automatic bit          same_index      = 0;
            automatic bit          same_index_flow = 0;
            for (int entry = first; entry < count; entry++) begin
              same_index      |= index[entry] == grant_index;
              same_index_flow |= index[entry] == grant_index && flow[entry] == grant_flow;
            end
            probe_merge_grants++;
            probe_merge_index += longint'(same_index);
            probe_merge_flow  += longint'(same_index_flow);
          end
        end
        if (dut.bank_row[bank].u_bank.grant_hit[0] && dut.bank_row[bank].u_bank.grant_hit[1]
            && dut.bank_row[bank].u_bank.grant_entry[0].index == dut.bank_row[bank].u_bank.grant_entry[1].index)
          probe_merge_lanes++;
      end
    end

    // ---------------------------------------------------------------- backlog wait
    // Taken from the words written into SRAM A, so the wait does not depend
    // on how the bank finds its backlogged messages. An episode counts when
    // its flag is set inside a window, and it may end in the drain after it.
    always @(posedge core_clk) begin
      if (dut.bank_row[bank].u_bank.u_sram_a.u_macro.ce_in === 1'b1
          && dut.bank_row[bank].u_bank.u_sram_a.u_macro.we_in === 1'b1) begin
        automatic tx_sched_pkg::state_word_t word    = dut.bank_row[bank].u_bank.u_sram_a.u_macro.wd_in;
        automatic int                        address = int'(dut.bank_row[bank].u_bank.u_sram_a.u_macro.addr_in);
        automatic bit                        flagged = word.valid === 1'b1 && word.backlog === 1'b1;
        if (flagged && !probe_wait_flagged[bank][address]) begin
          probe_wait_start[bank][address]   = cycle;
          probe_wait_counted[bank][address] = measuring;
        end else if (!flagged && probe_wait_flagged[bank][address] && probe_wait_counted[bank][address]) begin
          probe_wait_total += cycle - probe_wait_start[bank][address];
          probe_wait_episodes++;
          if (cycle - probe_wait_start[bank][address] > probe_wait_max)
            probe_wait_max = cycle - probe_wait_start[bank][address];
          probe_wait_counted[bank][address] = 0;
        end
        probe_wait_flagged[bank][address] = flagged;
      end
    end
  end

  // ---------------------------------------------------------------- shared queues
  // The handle queue's pointers wrap at its depth and it keeps no fill count,
  // so the probe counts its pushes and pops.
  int probe_handles;

  always @(posedge core_clk) begin
    if (measuring) begin
      probe_cycles++;
      for (int lane = 0; lane < 2; lane++)
        probe_sample(PROBE_GRANT_SKID, int'(dut.u_grant_intake.skid_count[lane]));
      probe_sample(PROBE_SETUP_SKID,   int'(dut.u_setup_cmpl.skid_count));
      probe_sample(PROBE_POOL_CREDITS, tx_sched_pkg::CMPL_POOL - int'(dut.u_setup_cmpl.pool_credit));
      probe_sample(PROBE_CMPL_STORE,   probe_fill(int'(dut.u_setup_cmpl.store_write_pointer),
                                                  int'(dut.u_setup_cmpl.store_read_pointer),
                                                  $bits(dut.u_setup_cmpl.store_write_pointer)));
      probe_sample(PROBE_CMPL_CREDITS, tx_sched_pkg::CMPL_POOL - int'(dut.u_rank_list.cmpl_credits));
      probe_sample(PROBE_MERGE_NORTH,  int'(dut.u_row_merge_north.out_valid) + int'(dut.u_row_merge_north.second_valid));
      probe_sample(PROBE_MERGE_SOUTH,  int'(dut.u_row_merge_south.out_valid) + int'(dut.u_row_merge_south.second_valid));
      probe_sample(PROBE_INSERT,       int'(dut.u_rank_list.insert_valid));
      probe_sample(PROBE_LIST_ENTRIES, $countones(dut.u_rank_list.entry_valid));
      probe_sample(PROBE_DESC_CREDITS, tx_sched_pkg::DESC_QUEUE - int'(dut.u_rank_list.desc_credits));
      probe_sample(PROBE_DESC_QUEUE,   int'(dut.u_transmit.queue_count));
      probe_sample(PROBE_REFILL,       $countones(dut.u_backlog_refill.outstanding));
      probe_sample(PROBE_HANDLE_QUEUE, probe_handles);
    end
    probe_handles += int'(dut.u_transmit.handle_push) - int'(dut.u_transmit.handle_pop);
  end

  // ---------------------------------------------------------------- stall events
  function automatic string probe_recent(int bank);
    int sum [6] = '{0, 0, 0, 0, 0, 0};
    for (int slot = 0; slot < 64; slot++)
      for (int kind = 0; kind < 6; kind++)
        sum[kind] += probe_history[bank][slot][kind];
    return $sformatf("last 64 cycles: %0d grants, %0d write-backs, %0d re-sends, %0d setups, %0d probes, %0d idle",
                     sum[0], sum[1], sum[2], sum[3], sum[4], sum[5]);
  endfunction

  always @(posedge core_clk) begin
    if (measuring) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (grant_valid_q[lane] && !(lane == 0 ? grant0_ready : grant1_ready)) begin
          automatic int bank = dut.u_grant_intake.head_bank[lane];
          $display("PROBE held lane %0d at %0d: bank %0d, %0d grants outstanding, %0d queued, %0d write-backs, %0d deferred; %s",
                   lane, cycle, bank, probe_outstanding[bank], probe_queued[bank], probe_writebacks[bank],
                   probe_deferred[bank], probe_recent(bank));
        end
      end
      if (!(desc_valid && desc_ready))
        $display("PROBE descriptor gap at %0d: list head valid %0b, send %0b, last chunk %0b, head bank %0d with %0d write-back credits",
                 cycle, dut.u_rank_list.entry_valid[0], dut.u_rank_list.send, dut.u_rank_list.head.last_chunk,
                 dut.u_rank_list.head_bank, dut.u_rank_list.wb_credits[dut.u_rank_list.head_bank]);
    end
  end

  // ---------------------------------------------------------------- summary
  final begin
    automatic int open = 0;

    for (int bank = 0; bank < 16; bank++)
      $display("PROBE bank %2d operations in the windows: %6d grants %6d write-backs %5d re-sends %5d setups %5d probes, %6d idle cycles",
               bank, probe_ops[bank][0], probe_ops[bank][1], probe_ops[bank][2], probe_ops[bank][3],
               probe_ops[bank][4], probe_ops[bank][5]);
    for (int depth = 0; depth <= PROBE_GQ; depth++)
      $display("PROBE grants outstanding %2d: %0d bank-cycles", depth, probe_outstanding_histogram[depth]);
    for (int depth = 0; depth <= PROBE_WBQ; depth++)
      $display("PROBE write-backs queued %2d: %0d bank-cycles", depth, probe_writeback_histogram[depth]);

    // Histogram bins are widened in powers of two to keep 17 or fewer, and
    // the line runs from the lowest bin in use to the bin of the peak.
    $display("PROBE measured cycles %0d", probe_cycles);
    $display("PROBE merge grants %0d same_index %0d same_index_flow %0d", probe_merge_grants,
             probe_merge_index, probe_merge_flow);
    $display("PROBE merge lane_pairs %0d", probe_merge_lanes);
    $display("PROBE backlog_wait mean %0.1f max %0d episodes %0d", probe_wait_episodes == 0 ? 0.0 :
             real'(probe_wait_total) / real'(probe_wait_episodes), probe_wait_max, probe_wait_episodes);
    for (int bank = 0; bank < 16; bank++)
      for (int word = 0; word < tx_sched_pkg::BANK_WORDS; word++)
        open += int'(probe_wait_flagged[bank][word] && probe_wait_counted[bank][word]);
    $display("PROBE backlog_wait_open %0d", open);
    for (int queue = 0; queue < PROBE_QUEUES; queue++)
      $display("PROBE peak %s %0d of %0d", probe_name[queue], probe_peak[queue], probe_depth[queue]);
    for (int queue = 0; queue < PROBE_QUEUES; queue++) begin
      automatic int    width = 1;
      automatic string line  = "";
      while (probe_depth[queue] >= 17 * width)
        width *= 2;
      for (int low = 0; low <= probe_peak[queue] && low < PROBE_LEVELS; low += width) begin
        automatic longint unsigned count = 0;
        automatic int              high  = low + width - 1;
        for (int level = low; level <= high && level < PROBE_LEVELS; level++)
          count += probe_levels[queue][level];
        if (high > probe_depth[queue])
          high = probe_depth[queue];
        if (count == 0 && line == "")
          continue;
        if (high <= low)
          line = {line, $sformatf(" %0d:%0d", low, count)};
        else
          line = {line, $sformatf(" %0d-%0d:%0d", low, high, count)};
      end
      $display("PROBE levels %s %s%s", probe_name[queue], probe_unit[queue], line);
    end
  end

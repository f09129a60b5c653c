// ============================================================================
// spread_check.svh -- live and grantable messages even over the banks
// ============================================================================

  localparam int SPREAD_BANKS = 16;

  // ---------------------------------------------------------------- bound
  // No bank may hold more than two and a half times its even share, 5/32,
  // of the live or of the grantable messages.
  localparam int SPREAD_PART  = 5;
  localparam int SPREAD_WHOLE = 32;

  bit     spread_forced;
  bit     spread_was_measuring;
  int     spread_window;
  int     spread_live [SPREAD_BANKS];
  int     spread_ready [SPREAD_BANKS];
  longint spread_cycles;
  longint spread_checked;
  longint spread_over;
  int     spread_flagged;
  int     spread_live_range;
  int     spread_ready_range;
  real    spread_live_top;
  real    spread_ready_top;
  string  spread_live_where;
  string  spread_ready_where;

  initial begin
    spread_forced      = 0;
    void'($value$plusargs("spread_check=%d", spread_forced));
    spread_window      = 0;
    spread_flagged     = -1;
    spread_live_top    = 0.0;
    spread_ready_top   = 0.0;
    spread_live_where  = "none";
    spread_ready_where = "none";
  end

  function automatic void spread_count(output int live_total, output int ready_total);
    live_total  = 0;
    ready_total = 0;
    for (int bank = 0; bank < SPREAD_BANKS; bank++) begin
      spread_live[bank]  = 0;
      spread_ready[bank] = 0;
    end
    for (int id = 0; id < 4096; id++)
      if (model.valid[id]) begin
        spread_live[id % SPREAD_BANKS]++;
        live_total++;
      end

    // grantable as make_grant draws them
    foreach (grantable[position]) begin
      automatic int id = grantable[position];
      if (model.valid[id] && !full_loaded[id] && !model.last_seen[id] && cycle >= grant_after[id]) begin
        spread_ready[id % SPREAD_BANKS]++;
        ready_total++;
      end
    end
  endfunction

  // ---------------------------------------------------------------- every measured cycle
  always @(posedge core_clk) begin
    if (measuring && !spread_was_measuring)
      spread_window++;
    spread_was_measuring = measuring;

    if (measuring) begin
      automatic int  live_total;
      automatic int  ready_total;
      automatic int  live_high = 0;
      automatic int  live_low = 1 << 30;
      automatic int  ready_high = 0;
      automatic int  ready_low = 1 << 30;
      automatic int  live_bank = 0;
      automatic int  ready_bank = 0;
      automatic bit  checked = spread_ids || spread_forced;
      automatic int  window_seed = seed + spread_window - 1;
      automatic real live_top;
      automatic real ready_top;

      spread_count(live_total, ready_total);
      for (int bank = 0; bank < SPREAD_BANKS; bank++) begin
        if (spread_live[bank] > live_high) begin
          live_high = spread_live[bank];
          live_bank = bank;
        end
        if (spread_ready[bank] > ready_high) begin
          ready_high = spread_ready[bank];
          ready_bank = bank;
        end
        live_low  = spread_live[bank] < live_low ? spread_live[bank] : live_low;
        ready_low = spread_ready[bank] < ready_low ? spread_ready[bank] : ready_low;
      end

      // worst case, as a multiple of the even share
      live_top  = live_total == 0 ? 0.0 : real'(SPREAD_BANKS * live_high) / real'(live_total);
      ready_top = ready_total == 0 ? 0.0 : real'(SPREAD_BANKS * ready_high) / real'(ready_total);
      spread_cycles++;
      if (checked)
        spread_checked++;
      if (live_high - live_low > spread_live_range)
        spread_live_range = live_high - live_low;
      if (ready_high - ready_low > spread_ready_range)
        spread_ready_range = ready_high - ready_low;
      if (live_top > spread_live_top) begin
        spread_live_top   = live_top;
        spread_live_where = $sformatf("seed %0d bank %0d %0d of %0d", window_seed, live_bank, live_high, live_total);
      end
      if (ready_top > spread_ready_top) begin
        spread_ready_top   = ready_top;
        spread_ready_where = $sformatf("seed %0d bank %0d %0d of %0d", window_seed, ready_bank, ready_high,
                                       ready_total);
      end

      // One error a window, so that a broken spread does not stop the run
      // at the error limit before every window has been counted.
      if (checked && (SPREAD_WHOLE * live_high > SPREAD_PART * live_total ||
                      SPREAD_WHOLE * ready_high > SPREAD_PART * ready_total)) begin
        spread_over++;
        if (spread_flagged != spread_window) begin
          spread_flagged = spread_window;
          model.error($sformatf("spread check, workload seed %0d: bank %0d holds %0d of %0d live and bank %0d %0d of %0d grantable messages, over %0d/%0d",
                                window_seed, live_bank, live_high, live_total, ready_bank, ready_high, ready_total,
                                SPREAD_PART, SPREAD_WHOLE));
        end
      end
    end
  end

  // ---------------------------------------------------------------- summary
  final
    $display("SPREAD windows %0d cycles %0d checked %0d over %0d live_top %0.3f live_range %0d grantable_top %0.3f grantable_range %0d bound %0d/%0d (live %s, grantable %s)",
             spread_window, spread_cycles, spread_checked, spread_over, spread_live_top, spread_live_range,
             spread_ready_top, spread_ready_range, SPREAD_PART, SPREAD_WHOLE, spread_live_where, spread_ready_where);

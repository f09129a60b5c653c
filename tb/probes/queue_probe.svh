// ============================================================================
// queue_probe.svh -- bank queue and stall probe for the workload run
// ============================================================================
// Included into a copy of the testbench by make workload-probe, never into the
// bench itself, since it reads the design's internal state.

  localparam int PROBE_GQ  = tx_sched_pkg::GQ_DEPTH;
  localparam int PROBE_WBQ = tx_sched_pkg::WBQ_DEPTH;

  // ---------------------------------------------------------------- per-bank state
  int unsigned probe_ops [16][6];
  int unsigned probe_history [16][64][6];
  int          probe_outstanding [16];
  int          probe_queued [16];
  int          probe_writebacks [16];
  int          probe_deferred [16];
  int unsigned probe_outstanding_histogram [PROBE_GQ + 1];
  int unsigned probe_writeback_histogram [PROBE_WBQ + 1];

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
    for (int bank = 0; bank < 16; bank++)
      $display("PROBE bank %2d operations in the windows: %6d grants %6d write-backs %5d re-sends %5d setups %5d probes, %6d idle cycles",
               bank, probe_ops[bank][0], probe_ops[bank][1], probe_ops[bank][2], probe_ops[bank][3],
               probe_ops[bank][4], probe_ops[bank][5]);
    for (int depth = 0; depth <= PROBE_GQ; depth++)
      $display("PROBE grants outstanding %2d: %0d bank-cycles", depth, probe_outstanding_histogram[depth]);
    for (int depth = 0; depth <= PROBE_WBQ; depth++)
      $display("PROBE write-backs queued %2d: %0d bank-cycles", depth, probe_writeback_histogram[depth]);
  end

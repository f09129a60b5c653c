// ============================================================================
// rate_probe.svh -- bank arrival and operation counts for the rate model
// ============================================================================
// Included into a copy of the testbench by make rate-probe, never into the
// bench itself, since it reads the design's internal state.

  localparam int RATE_KMAX = 64;
  localparam int RATE_OMAX = tx_sched_pkg::GQ_DEPTH;
  localparam int RATE_BINS = 128;

  // ---------------------------------------------------------------- counters
  // Operation kinds: grant, pop, evict, bounce, complete, setup, probe,
  // re-send and idle, in that order
  longint unsigned rate_ops [16][9];
  longint unsigned rate_bank_cycles [RATE_KMAX + 1];
  longint unsigned rate_bank_grants [RATE_KMAX + 1];
  longint unsigned rate_outstanding [RATE_KMAX + 1][RATE_OMAX + 1];
  longint unsigned rate_total [512];
  longint unsigned rate_joint_cycles [RATE_KMAX + 1][RATE_BINS];
  longint unsigned rate_joint_grants [RATE_KMAX + 1][RATE_BINS];
  longint unsigned rate_joint_other [RATE_KMAX + 1][RATE_BINS];
  logic            rate_started [16];
  int              rate_recent [16][64];
  int              rate_total_now;
  longint unsigned rate_arrivals [3];
  longint unsigned rate_loop [int];
  longint unsigned rate_cycles;
  longint unsigned rate_grants;
  longint unsigned rate_finals;
  longint          rate_edge;
  longint          rate_pop_edge [4096];
  int              rate_share [16];

  initial begin
    for (int id = 0; id < 4096; id++)
      rate_pop_edge[id] = -1;
  end

  // ---------------------------------------------------------------- grantable messages per bank
  // Counted as make_grant draws them: listed, valid, not fully granted and
  // past the first-grant delay.
  always @(posedge core_clk) begin
    rate_edge++;
    if (measuring) begin
      automatic int total = 0;
      automatic int bin;
      automatic int arrivals [16];
      for (int bank = 0; bank < 16; bank++) begin
        rate_share[bank] = 0;
        arrivals[bank]   = 0;
      end
      foreach (grantable[position]) begin
        automatic int id = grantable[position];
        if (model.valid[id] && !full_loaded[id] && !model.last_seen[id] && cycle >= grant_after[id]) begin
          rate_share[id % 16]++;
          total++;
        end
      end
      rate_cycles++;
      rate_total_now = total;
      rate_total[total < 511 ? total : 511]++;
      bin = total / 4 < RATE_BINS ? total / 4 : RATE_BINS - 1;
      for (int lane = 0; lane < 2; lane++) begin
        if (grant_valid_q[lane] && (lane == 0 ? grant0_ready : grant1_ready) === 1'b1) begin
          arrivals[int'(grant_data_q[lane][3:0])]++;
          rate_grants++;
        end
      end
      for (int bank = 0; bank < 16; bank++) begin
        automatic int share = rate_share[bank] < RATE_KMAX ? rate_share[bank] : RATE_KMAX;
        automatic int held  = tx_sched_pkg::GQ_DEPTH - int'(dut.u_grant_intake.credit[bank]);
        rate_bank_cycles[share]++;
        rate_bank_grants[share] += arrivals[bank];
        rate_outstanding[share][held]++;
        rate_arrivals[arrivals[bank]]++;
        rate_joint_cycles[share][bin]++;
        rate_joint_grants[share][bin] += arrivals[bank];
        rate_joint_other[share][bin] += int'(rate_started[bank]);
        rate_recent[bank][rate_edge % 64] = arrivals[bank];
      end
    end
  end

  // ---------------------------------------------------------------- held lanes
  always @(posedge core_clk) begin
    if (measuring) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (grant_valid_q[lane] && (lane == 0 ? grant0_ready : grant1_ready) !== 1'b1) begin
          automatic int bank = dut.u_grant_intake.head_bank[lane];
          automatic int sum  = 0;
          for (int slot = 0; slot < 64; slot++)
            sum += rate_recent[bank][slot];
          $display("RATE held lane %0d edge %0d bank %0d share %0d of %0d, %0d grants in 64 cycles", lane, rate_edge,
                   bank, rate_share[bank], rate_total_now, sum);
        end
      end
    end
  end

  // ---------------------------------------------------------------- operations by kind
  for (genvar bank = 0; bank < 16; bank++) begin : rate_bank
    assign rate_started[bank] = dut.bank_row[bank].u_bank.start_op && !dut.bank_row[bank].u_bank.select_grant;

    always @(posedge core_clk) begin
      if (measuring) begin
        if (dut.bank_row[bank].u_bank.select_grant)
          rate_ops[bank][0]++;
        if (dut.bank_row[bank].u_bank.select_wb)
          case (dut.bank_row[bank].u_bank.wb_head.kind)
            tx_sched_pkg::WB_POP:      rate_ops[bank][1]++;
            tx_sched_pkg::WB_EVICT:    rate_ops[bank][2]++;
            tx_sched_pkg::WB_BOUNCE:   rate_ops[bank][3]++;
            default:                   rate_ops[bank][4]++;
          endcase
        if (dut.bank_row[bank].u_bank.select_setup)
          rate_ops[bank][5]++;
        if (dut.bank_row[bank].u_bank.select_probe)
          rate_ops[bank][6]++;
        if (dut.bank_row[bank].u_bank.select_resend)
          rate_ops[bank][7]++;
        if (dut.bank_row[bank].u_bank.engine_idle && !dut.bank_row[bank].u_bank.start_op)
          rate_ops[bank][8]++;
      end
    end
  end

  // ---------------------------------------------------------------- completion loop
  always @(posedge core_clk) begin
    if (dut.u_rank_list.pop_final)
      rate_pop_edge[int'(dut.u_rank_list.head.id)] = measuring ? rate_edge : -1;
    if (cmpl_valid === 1'b1 && cmpl_ready && cmpl_data[13:12] == 2'd0) begin
      automatic int id = int'(cmpl_data[11:0]);
      if (rate_pop_edge[id] >= 0) begin
        rate_loop[int'(rate_edge - rate_pop_edge[id])]++;
        rate_finals++;
      end
      rate_pop_edge[id] = -1;
    end
  end

  // ---------------------------------------------------------------- summary
  final begin
    automatic longint unsigned kinds [9] = '{default: 0};
    string line;
    for (int bank = 0; bank < 16; bank++)
      for (int kind = 0; kind < 9; kind++)
        kinds[kind] += rate_ops[bank][kind];
    $display("RATE cycles %0d grants %0d", rate_cycles, rate_grants);
    $display("RATE ops grant %0d pop %0d evict %0d bounce %0d complete %0d setup %0d probe %0d resend %0d idle %0d",
             kinds[0], kinds[1], kinds[2], kinds[3], kinds[4], kinds[5], kinds[6], kinds[7], kinds[8]);
    for (int count = 0; count < 3; count++)
      $display("RATE arrivals %0d %0d", count, rate_arrivals[count]);
    for (int total = 0; total < 512; total++)
      if (rate_total[total] != 0)
        $display("RATE total %0d %0d", total, rate_total[total]);
    for (int share = 0; share <= RATE_KMAX; share++) begin
      if (rate_bank_cycles[share] == 0)
        continue;
      line = "";
      for (int held = 0; held <= RATE_OMAX; held++)
        line = {line, $sformatf(" %0d", rate_outstanding[share][held])};
      $display("RATE share %0d %0d %0d%s", share, rate_bank_cycles[share], rate_bank_grants[share], line);
    end
    for (int share = 0; share <= RATE_KMAX; share++)
      for (int bin = 0; bin < RATE_BINS; bin++)
        if (rate_joint_cycles[share][bin] != 0)
          $display("RATE joint %0d %0d %0d %0d %0d", share, bin * 4, rate_joint_cycles[share][bin], rate_joint_grants[share][bin],
                   rate_joint_other[share][bin]);
    $display("RATE finals %0d", rate_finals);
    foreach (rate_loop[delta])
      $display("RATE loop %0d %0d", delta, rate_loop[delta]);
  end

// ============================================================================
// bank_backlog_tb.sv -- backlog list and refill probes of one bank
// ============================================================================

`timescale 1ns/1ps

module bank_backlog_tb;
  import tx_sched_pkg::*;

  localparam int                BANK_ID     = 5;
  localparam logic [BANK_W-1:0] BANK_NUMBER = BANK_W'(BANK_ID);
  localparam int                WORDS       = 256;
  localparam int                ERROR_LIMIT = 20;
  localparam int                PROBE_BOUND = 200;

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
  logic        probe_req;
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
    .probe_req           (probe_req),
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
    $display("BANK BACKLOG ERROR at cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $fatal(1, "BANK BACKLOG FAIL: %0d errors, stopping", errors);
    end
  endfunction

  // ---------------------------------------------------------------- traffic settings
  // The main process sets these at rising edges, and the driver reads them at
  // falling edges.
  int  pop_percent;
  int  grant_percent;
  int  setup_percent;
  int  writeback_percent;
  int  spare_probe_percent;
  bit  refill_on;
  int  reset_cycles;

  setup_req_t setup_todo [$];
  grant_req_t grant_todo [$];
  writeback_t writeback_todo [$];
  int         probe_todo;

  // ---------------------------------------------------------------- model of the messages
  // A message is held, as by the ranked list, from the take of its candidate
  // to its write-back or last chunk.
  bit              busy [WORDS];
  longint          free_from [WORDS];
  logic [23:0]     length [WORDS];
  logic [7:0]      flow [WORDS];
  logic [23:0]     granted [WORDS];
  bit              held [WORDS];
  logic [23:0]     held_sent [WORDS];
  logic [23:0]     held_credit [WORDS];
  logic [23:0]     held_key [WORDS];
  int              complete_todo [$];
  longint          complete_due [$];

  // counts since the last core reset
  int              episodes [WORDS];
  int              closures [WORDS];
  bit              readmitted [WORDS];
  int              backlog_count;

  // counts of the whole run
  int              total_episodes;
  int              total_readmissions;
  int              total_overflows;
  int              total_kept_links;
  int              total_probes;
  int              total_drops;
  int              total_candidates;
  int              total_reset_open;

  // probe state
  int              outstanding;
  longint          probe_sent_at [$];
  int              overflow_head;
  bit              pushed_since_overflow;
  bit              head_wrong;

  // SRAM A write seen before the edge
  bit              write_pending;
  bit              write_probe;
  logic [7:0]      write_address;
  state_word_t     write_old;
  state_word_t     write_new;
  longint          last_write;

  // credits held towards the bank
  int              grant_credits;
  int              setup_credits;
  int              wb_credits;

  function automatic state_word_t word_of(int index);
    return state_word_t'(dut.u_sram_a.u_macro.memory[index]);
  endfunction

  function automatic void clear_model();
    total_reset_open += backlog_count;
    for (int index = 0; index < WORDS; index++) begin
      busy[index]       = 1'b0;
      free_from[index]  = 0;
      held[index]       = 1'b0;
      episodes[index]   = 0;
      closures[index]   = 0;
      readmitted[index] = 1'b0;
    end
    complete_todo.delete();
    complete_due.delete();
    setup_todo.delete();
    grant_todo.delete();
    writeback_todo.delete();
    probe_sent_at.delete();
    probe_todo            = 0;
    backlog_count         = 0;
    outstanding           = 0;
    overflow_head         = -1;
    pushed_since_overflow = 1'b0;
    head_wrong            = 1'b0;
    write_pending         = 1'b0;
    grant_credits         = GQ_DEPTH;
    setup_credits         = SQ_DEPTH;
    wb_credits            = WBQ_DEPTH;
  endfunction

  // ==========================================================================
  // Monitor
  // ==========================================================================
  // One SRAM A write of an operation. probe_done rises at the write edge of a
  // probe, and also for a drop, which can share its edge with the write of a
  // COMPLETE, so the write's own operation tells which write was a probe.
  function automatic void take_write(bit probe);
    state_word_t old_word;
    state_word_t new_word;
    int          index;
    old_word = write_old;
    new_word = write_new;
    index    = int'(write_address);

    if (probe) begin
      total_probes++;
      if (!old_word.backlog) begin
        fail($sformatf("probe on word %0d, which is not backlogged", index));
      end
      if (overflow_head >= 0 && !pushed_since_overflow && index != overflow_head) begin
        fail($sformatf("probe on word %0d, but word %0d overflowed at the head and nothing was pushed since",
                       index, overflow_head));
      end
      if (new_word.backlog) begin
        total_overflows++;
        overflow_head         = index;
        pushed_since_overflow = 1'b0;
      end else begin
        overflow_head = -1;
      end
    end

    if (old_word.backlog && new_word.backlog) begin
      if (new_word.link_valid != old_word.link_valid || new_word.link != old_word.link) begin
        fail($sformatf("write to backlogged word %0d changed its link from %0b/%0d to %0b/%0d", index,
                       old_word.link_valid, old_word.link, new_word.link_valid, new_word.link));
      end
      if (!probe) begin
        total_kept_links++;
      end
    end

    if (!old_word.backlog && new_word.backlog) begin
      episodes[index]++;
      total_episodes++;
      backlog_count++;
      pushed_since_overflow = 1'b1;
    end

    if (old_word.backlog && !new_word.backlog) begin
      if (!probe) begin
        fail($sformatf("word %0d left the backlog without a probe", index));
      end
      if (new_word.listed) begin
        total_readmissions++;
        readmitted[index] = 1'b1;
      end
      closures[index]++;
      backlog_count--;
    end
  endfunction

  task automatic monitor();
    bit probe_write;

    // the write of the last edge
    probe_write = 1'b0;
    if (write_pending) begin
      probe_write = write_probe;
      if (write_probe && !probe_done) begin
        fail("probe write without probe_done");
      end
      take_write(write_probe);
      last_write = cycle;
    end

    // probe answers
    if (probe_done) begin
      if (outstanding == 0) begin
        fail("probe_done with no probe outstanding");
      end else begin
        outstanding--;
        void'(probe_sent_at.pop_front());
      end
      if (!probe_write) begin
        total_drops++;
        if (backlog_count != 0) begin
          fail($sformatf("probe dropped while %0d words are backlogged", backlog_count));
        end
      end
    end
    if (probe_sent_at.size() != 0 && cycle - probe_sent_at[0] > PROBE_BOUND) begin
      fail($sformatf("probe sent at cycle %0d not answered", probe_sent_at[0]));
      void'(probe_sent_at.pop_front());
    end

    // the list head against the backlog flags, once a mismatch
    if (backlog_any !== (backlog_count != 0)) begin
      if (!head_wrong) begin
        fail($sformatf("backlog_any %b with %0d backlogged words", backlog_any, backlog_count));
      end
      head_wrong = 1'b1;
    end else begin
      head_wrong = 1'b0;
    end

    // the write of the next edge; the sweep is left out
    write_pending = init_done && !rst && dut.u_sram_a.ce && dut.u_sram_a.we;
    write_probe   = dut.op_active && dut.op_probe;
    if (write_pending) begin
      write_address = dut.u_sram_a.addr;
      write_old     = word_of(int'(dut.u_sram_a.addr));
      write_new     = state_word_t'(dut.u_sram_a.wdata);
    end
  endtask

  // ==========================================================================
  // Driver
  // ==========================================================================
  function automatic int pick_busy();
    int index;
    for (int attempt = 0; attempt < 8; attempt++) begin
      index = $urandom_range(63);
      if (busy[index]) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic int pick_held();
    int index;
    for (int attempt = 0; attempt < 8; attempt++) begin
      index = $urandom_range(63);
      if (held[index]) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic setup_req_t new_setup(int index, bit zero_length);
    setup_req_t request;
    request.index        = 8'(index);
    request.bank         = BANK_NUMBER;
    request.length       = zero_length ? '0 : 24'($urandom_range(6000, 1));
    request.first_window = 16'($urandom_range(3) == 0 ? 0 : $urandom_range(2000, 1));
    request.flow         = 8'($urandom);
    request.handle       = 16'($urandom);
    if (!zero_length) begin
      busy[index]    = 1'b1;
      length[index]  = request.length;
      flow[index]    = request.flow;
      granted[index] = '0;
    end
    return request;
  endfunction

  function automatic grant_req_t new_grant(int index);
    grant_req_t request;
    request.index          = 8'(index);
    request.bank           = BANK_NUMBER;
    request.offset         = 24'($urandom_range(int'(length[index]) + 200));
    request.priority_level = 3'($urandom);
    request.flow           = ($urandom_range(15) == 0) ? 8'($urandom) : flow[index];
    if (request.offset > granted[index]) begin
      granted[index] = request.offset;
    end
    return request;
  endfunction

  function automatic writeback_t new_writeback(int index, logic [23:0] sent, logic [1:0] kind);
    writeback_t request;
    request.id   = {8'(index), BANK_NUMBER};
    request.sent = sent;
    request.kind = kind;
    return request;
  endfunction

  // A held message sends a chunk and is popped, evicted or bounced, or sends
  // its last chunk and completes a little later.
  function automatic bit random_writeback(output writeback_t request);
    int          index;
    logic [23:0] step;
    index = pick_held();
    if (index < 0) begin
      return 1'b0;
    end
    held[index] = 1'b0;
    if (held_credit[index] >= held_key[index] && $urandom_range(1) == 0) begin
      complete_todo.push_back(index);
      complete_due.push_back(cycle + $urandom_range(20, 2));
      return 1'b0;
    end
    if ($urandom_range(1) == 0 && held_credit[index] < held_key[index]) begin
      request = new_writeback(index, held_sent[index] + held_credit[index], WB_POP);
    end else begin
      step    = held_credit[index] < held_key[index] ? held_credit[index] : held_key[index] - 24'd1;
      step    = 24'($urandom_range(int'(step)));
      request = new_writeback(index, held_sent[index] + step, $urandom_range(1) ? WB_EVICT : WB_BOUNCE);
    end
    return 1'b1;
  endfunction

  task automatic drive();
    int          index;
    writeback_t  request;
    int          lane;
    state_word_t word;

    grant_valid = '{1'b0, 1'b0};
    setup_valid = 1'b0;
    wb_valid    = '{1'b0, 1'b0, 1'b0};
    probe_req   = 1'b0;
    cand_pop    = 1'b0;
    cmpl_pop    = 1'b0;

    // core reset
    if (reset_cycles > 0) begin
      rst = 1'b1;
      reset_cycles--;
      if (reset_cycles == 0) begin
        clear_model();
      end
      return;
    end
    rst = 1'b0;
    if (!init_done) begin
      return;
    end

    // credit returns
    grant_credits += int'(grant_credit_return);
    setup_credits += int'(setup_credit_return);
    wb_credits    += int'(wb_credit_return);

    // completions are taken at once
    if (cmpl_valid) begin
      cmpl_pop = 1'b1;
      if (cmpl.id[BANK_W-1:0] != BANK_NUMBER) begin
        fail($sformatf("completion id %h without the bank number", cmpl.id));
      end
    end

    // candidates
    if (cand_valid && $urandom_range(99) < pop_percent) begin
      cand_pop = 1'b1;
      index    = int'(cand.id[ID_W-1:BANK_W]);
      word     = word_of(index);
      total_candidates++;
      if (cand.id[BANK_W-1:0] != BANK_NUMBER) begin
        fail($sformatf("candidate id %h without the bank number", cand.id));
      end
      if (held[index]) begin
        fail($sformatf("second candidate for message %0d", index));
      end
      if (!word.listed || word.backlog) begin
        fail($sformatf("candidate for message %0d, whose word is not listed or is backlogged", index));
      end
      readmitted[index]  = 1'b0;
      held[index]        = 1'b1;
      held_sent[index]   = cand.sent;
      held_credit[index] = cand.credit;
      held_key[index]    = cand.key;
    end

    // write-backs: directed first, then completions that are due, then random
    if (wb_credits > 0) begin
      request = '0;
      lane    = -1;
      if (writeback_todo.size() != 0) begin
        request = writeback_todo.pop_front();
        lane    = 1;
      end else if (complete_todo.size() != 0 && cycle >= complete_due[0]) begin
        index = complete_todo.pop_front();
        void'(complete_due.pop_front());
        request = new_writeback(index, length[index], WB_COMPLETE);
        busy[index]      = 1'b0;
        free_from[index] = cycle + 40;
        lane = 2;
      end else if ($urandom_range(99) < writeback_percent && random_writeback(request)) begin
        lane = request.kind == WB_POP ? 0 : 1;
      end
      if (lane >= 0) begin
        wb_valid[lane] = 1'b1;
        wb[lane]       = request;
        wb_credits--;
      end
    end

    // setups
    if (setup_credits > 0) begin
      if (setup_todo.size() != 0) begin
        setup_valid = 1'b1;
        setup       = setup_todo.pop_front();
        setup_credits--;
      end else if ($urandom_range(99) < setup_percent) begin
        index = $urandom_range(63);
        if (!busy[index] && cycle >= free_from[index]) begin
          setup       = new_setup(index, $urandom_range(15) == 0);
          setup_valid = 1'b1;
        end else if (busy[index]) begin
          setup       = '0;
          setup.index = 8'(index);
          setup.bank  = BANK_NUMBER;
          setup_valid = 1'b1;
        end
        setup_credits -= int'(setup_valid);
      end
    end

    // grants on both lanes
    for (lane = 0; lane < 2; lane++) begin
      if (grant_credits > 0) begin
        if (grant_todo.size() != 0) begin
          grant_valid[lane] = 1'b1;
          grant[lane]       = grant_todo.pop_front();
          grant_credits--;
        end else if ($urandom_range(99) < grant_percent) begin
          index = pick_busy();
          if (index >= 0) begin
            grant_valid[lane] = 1'b1;
            grant[lane]       = new_grant(index);
            grant_credits--;
          end
        end
      end
    end

    // probes, as the refill unit sends them and a few more
    if (probe_todo > 0) begin
      probe_req = 1'b1;
      probe_todo--;
    end else if (refill_on && backlog_any && outstanding == 0 && $urandom_range(3) == 0) begin
      probe_req = 1'b1;
    end else if (outstanding < 2 && $urandom_range(99) < spare_probe_percent) begin
      probe_req = 1'b1;
    end
    if (probe_req) begin
      outstanding++;
      probe_sent_at.push_back(cycle);
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (!rst && init_done) begin
      monitor();
    end else begin
      write_pending = 1'b0;
    end
    drive();
  end

  // ==========================================================================
  // Steps
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic quiet();
    pop_percent         = 0;
    grant_percent       = 0;
    setup_percent       = 0;
    writeback_percent   = 0;
    spare_probe_percent = 0;
    refill_on           = 1'b0;
  endtask

  task automatic core_reset(int count);
    reset_cycles = count;
    wait_cycles(count + 1);
    if (backlog_any !== 1'b0) begin
      fail("backlog_any set after a core reset");
    end
    wait (init_done === 1'b1);
    @(posedge clk);
  endtask

  task automatic wait_todo();
    while (setup_todo.size() != 0 || grant_todo.size() != 0 || writeback_todo.size() != 0 || probe_todo != 0) begin
      @(posedge clk);
    end
    wait_cycles(4);
  endtask

  // Every request is taken, every credit is back and nothing changes for 40
  // cycles. Candidates are taken and the refill probes meanwhile.
  task automatic drain(string where);
    longint start;
    start               = cycle;
    pop_percent         = 100;
    grant_percent       = 0;
    setup_percent       = 0;
    writeback_percent   = 0;
    spare_probe_percent = 0;
    refill_on           = 1'b1;
    forever begin
      @(posedge clk);
      if (cycle - last_write > 40 && !backlog_any && !cand_valid && outstanding == 0
          && setup_todo.size() == 0 && grant_todo.size() == 0 && writeback_todo.size() == 0
          && complete_todo.size() == 0 && probe_todo == 0 && grant_credits == GQ_DEPTH
          && setup_credits == SQ_DEPTH && wb_credits == WBQ_DEPTH) begin
        break;
      end
      if (cycle - start > 50000) begin
        fail($sformatf("%s: the bank did not drain, %0d words backlogged", where, backlog_count));
        break;
      end
    end
    refill_on = 1'b0;
    check_drained(where);
  endtask

  // Each backlog episode ended, each re-admission gave its candidate and each
  // listed word is held by the list. A second candidate fails when taken.
  function automatic void check_drained(string where);
    state_word_t word;
    for (int index = 0; index < WORDS; index++) begin
      word = word_of(index);
      if (word.backlog) begin
        fail($sformatf("%s: word %0d still backlogged", where, index));
      end
      if (closures[index] != episodes[index]) begin
        fail($sformatf("%s: word %0d had %0d backlog episodes and %0d ends", where, index,
                       episodes[index], closures[index]));
      end
      if (readmitted[index]) begin
        fail($sformatf("%s: word %0d was re-admitted and gave no candidate", where, index));
      end
      if (word.listed != held[index]) begin
        fail($sformatf("%s: word %0d listed %b, held by the list %b", where, index, word.listed, held[index]));
      end
    end
  endfunction

  // Candidates stay in the bank, so after two candidates and eight deferred
  // ones the setups overflow into the backlog.
  task automatic fill_backlog(int first, int count, int expected);
    setup_req_t request;
    int         backlog_start;
    quiet();
    backlog_start = backlog_count;
    for (int index = first; index < first + count; index++) begin
      request = new_setup(index, 1'b0);
      request.first_window = 16'($urandom_range(2000, 100));
      setup_todo.push_back(request);
    end
    wait_todo();
    wait_cycles(20);
    if (backlog_count - backlog_start != expected) begin
      fail($sformatf("%0d setups backlogged %0d messages, expected %0d", count, backlog_count - backlog_start, expected));
    end
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================
  int   kept_before;
  int   overflows_before;
  int   episodes_before;
  int   drops_before;
  logic [7:0] overflowed;

  initial begin
    cycle            = 0;
    errors           = 0;
    backlog_count    = 0;
    total_reset_open = 0;
    quiet();
    clear_model();
    reset_cycles = 0;
    rst          = 1'b1;
    core_reset(4);

    // ---------------------------------------------------------------- empty list
    drops_before = total_drops;
    probe_todo   = 3;
    wait_todo();
    wait_cycles(20);
    if (total_drops - drops_before != 3) begin
      fail($sformatf("three probes into an empty list gave %0d drops", total_drops - drops_before));
    end

    // ---------------------------------------------------------------- backlog from setups
    // 2 candidates and 8 deferred, then 14 into the backlog
    fill_backlog(0, 24, 14);
    if (backlog_any !== 1'b1) begin
      fail("backlog_any low with 14 messages backlogged");
    end

    // ---------------------------------------------------------------- grants to backlogged messages
    kept_before = total_kept_links;
    for (int index = 0; index < 24; index++) begin
      grant_todo.push_back(new_grant(index));
      grant_todo.push_back(new_grant(index));
    end
    wait_todo();
    wait_cycles(40);
    if (total_kept_links - kept_before < 14) begin
      fail($sformatf("only %0d grant writes to backlogged words", total_kept_links - kept_before));
    end

    // ---------------------------------------------------------------- overflow at the head
    // Both queues are full, so a re-admitted candidate overflows and its
    // word must be probed again first.
    overflows_before = total_overflows;
    probe_todo       = 1;
    wait_todo();
    wait_cycles(20);
    if (total_overflows - overflows_before != 1) begin
      fail("a probe with full queues did not overflow");
    end
    overflowed = 8'(overflow_head);
    probe_todo = 2;
    wait_todo();
    wait_cycles(20);
    if (total_overflows - overflows_before != 3 || overflow_head != int'(overflowed)) begin
      fail($sformatf("three probes with full queues: %0d overflows, head %0d, first %0d",
                     total_overflows - overflows_before, overflow_head, overflowed));
    end

    // ---------------------------------------------------------------- drain
    drain("setup backlog");

    // ---------------------------------------------------------------- evictions
    // Every held message is evicted with bytes left, which pushes it again,
    // and granted while it waits.
    quiet();
    episodes_before = total_episodes;
    for (int index = 0; index < WORDS; index++) begin
      if (held[index]) begin
        held[index] = 1'b0;
        writeback_todo.push_back(new_writeback(index, held_sent[index], WB_EVICT));
      end
    end
    wait_todo();
    wait_cycles(40);
    if (total_episodes - episodes_before != 24) begin
      fail($sformatf("24 evictions started %0d backlog episodes", total_episodes - episodes_before));
    end
    for (int index = 0; index < 24; index += 3) begin
      grant_todo.push_back(new_grant(index));
    end
    wait_todo();
    drain("evictions");

    // ---------------------------------------------------------------- random traffic
    // Rounds of blocked candidates that build a backlog, then rounds that
    // take candidates, with extra probes all along.
    for (int round = 0; round < 120; round++) begin
      pop_percent         = (round % 3 == 0) ? 0 : $urandom_range(60, 5);
      grant_percent       = $urandom_range(60, 10);
      setup_percent       = $urandom_range(30, 5);
      writeback_percent   = $urandom_range(50, 5);
      spare_probe_percent = $urandom_range(10);
      refill_on           = $urandom_range(3) != 0;
      wait_cycles(600);
    end
    drain("random traffic");

    // ---------------------------------------------------------------- core reset
    // With messages backlogged and traffic running, a core reset must leave
    // an empty list: backlog_any low, every flag clear, probes dropped.
    fill_backlog(64, 20, 10);
    pop_percent   = 30;
    grant_percent = 40;
    refill_on     = 1'b1;
    wait_cycles(7);
    quiet();
    core_reset(3);
    for (int index = 0; index < WORDS; index++) begin
      if (word_of(index).backlog) begin
        fail($sformatf("word %0d backlogged after a core reset", index));
      end
    end
    drops_before = total_drops;
    probe_todo   = 2;
    wait_todo();
    wait_cycles(20);
    if (total_drops - drops_before != 2) begin
      fail($sformatf("two probes after a core reset gave %0d drops", total_drops - drops_before));
    end
    fill_backlog(100, 30, 20);
    drain("after the core reset");

    // ---------------------------------------------------------------- result
    $display("bank backlog: %0d episodes, %0d re-admissions, %0d open at a core reset, %0d overflows at the head",
             total_episodes, total_readmissions, total_reset_open, total_overflows);
    $display("bank backlog: %0d writes to backlogged words kept the link", total_kept_links);
    $display("bank backlog: %0d probe operations, %0d probes dropped, %0d candidates, %0d cycles",
             total_probes, total_drops, total_candidates, cycle);
    if (errors != 0) begin
      $fatal(1, "BANK BACKLOG FAIL: %0d errors", errors);
    end
    $display("BANK BACKLOG PASS");
    $finish(0);
  end

  // ---------------------------------------------------------------- watchdog
  initial begin
    #(10 * 400000);
    $fatal(1, "BANK BACKLOG FAIL: watchdog at cycle %0d", cycle);
  end

endmodule

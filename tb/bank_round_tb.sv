// ============================================================================
// bank_round_tb.sv -- backlog round bound of one bank under bounces
// ============================================================================

`timescale 1ns/1ps

module bank_round_tb;
  import tx_sched_pkg::*;

  localparam int BANK_ID = 3;
  localparam logic [BANK_W-1:0] BANK_NUMBER = BANK_W'(BANK_ID);

  // Messages 0 to 9 fill the candidate and deferred queues, message 10 is
  // backlogged first and 11 to 30 after it.
  localparam int MESSAGES      = 31;
  localparam int WATCHED       = 10;
  localparam int PROBE_PERIOD  = 16;
  localparam int RUN_CYCLES    = 20000;

  // Message 10 must be re-admitted within one probe a backlogged message.
  localparam int PROBE_BOUND   = MESSAGES;

  logic clk;
  logic rst;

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

  initial clk = 1'b0;
  always #5 clk = !clk;

  // ---------------------------------------------------------------- stimulus state
  int         cycle;
  int         setups_left [$];
  writeback_t bounces [$];
  bit         bouncing;
  int         outstanding;
  int         probes;
  int         last_probe;
  int         start_cycle;
  int         served_cycle;
  int         served_probes;

  initial begin
    cycle         = 0;
    bouncing      = 1'b0;
    outstanding   = 0;
    probes        = 0;
    last_probe    = 0;
    start_cycle   = 0;
    served_cycle  = -1;
    served_probes = -1;
  end

  // Inputs change at the falling edge. The list side takes every candidate
  // and bounces it at once, except the watched message, and the refill side
  // sends one probe every 16 cycles with one outstanding, as into a full list.
  always @(negedge clk) begin
    writeback_t bounce;
    cycle++;

    grant_valid = '{1'b0, 1'b0};
    grant       = '{default: '0};
    setup_valid = 1'b0;
    setup       = '0;
    wb_valid    = '{1'b0, 1'b0, 1'b0};
    wb          = '{default: '0};
    cand_pop    = 1'b0;
    cmpl_pop    = cmpl_valid;
    probe_req   = 1'b0;

    if (!rst && init_done) begin
      if (probe_done) begin
        outstanding--;
      end

      // setups
      if (setups_left.size() != 0 && cycle % 3 == 0) begin
        setup_valid        = 1'b1;
        setup.index        = INDEX_W'(setups_left.pop_front());
        setup.bank         = BANK_NUMBER;
        setup.length       = BYTES_W'(5000);
        setup.first_window = WINDOW_W'(5000);
        setup.flow         = FLOW_W'(7);
      end

      // list side
      if (bouncing && cand_valid) begin
        cand_pop = 1'b1;
        if (cand.id[ID_W-1:BANK_W] == INDEX_W'(WATCHED)) begin
          if (served_cycle < 0) begin
            served_cycle  = cycle - start_cycle;
            served_probes = probes;
          end
        end else begin
          bounce.id   = cand.id;
          bounce.sent = cand.sent;
          bounce.kind = WB_BOUNCE;
          bounces.push_back(bounce);
        end
      end
      if (bounces.size() != 0 && cycle % 2 == 0) begin
        wb_valid[1] = 1'b1;
        wb[1]       = bounces.pop_front();
      end

      // refill side
      if (bouncing && outstanding == 0 && backlog_any && cycle - last_probe >= PROBE_PERIOD) begin
        probe_req  = 1'b1;
        last_probe = cycle;
        outstanding++;
        probes++;
      end
    end
  end

  // ---------------------------------------------------------------- run
  initial begin
    rst = 1'b1;
    repeat (4) @(posedge clk);
    rst = 1'b0;
    wait (init_done === 1'b1);

    for (int message = 0; message < MESSAGES; message++) begin
      setups_left.push_back(message);
    end
    while (setups_left.size() != 0) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    start_cycle = cycle;
    bouncing    = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);

    if (served_cycle < 0) begin
      $display("BANK ROUND ERROR: message %0d not re-admitted after %0d probes in %0d cycles",
               WATCHED, probes, RUN_CYCLES);
      $display("BANK ROUND FAIL");
      $fatal(1);
    end
    if (served_probes > PROBE_BOUND) begin
      $display("BANK ROUND ERROR: message %0d re-admitted after %0d probes, bound %0d",
               WATCHED, served_probes, PROBE_BOUND);
      $display("BANK ROUND FAIL");
      $fatal(1);
    end
    $display("bank round: message %0d re-admitted %0d cycles after the bounces began, after %0d probes (bound %0d)",
             WATCHED, served_cycle, served_probes, PROBE_BOUND);
    $display("BANK ROUND PASS");
    $finish;
  end

endmodule

// ============================================================================
// bank.sv -- message state bank with read-modify-write engine
// ============================================================================

module bank
  import tx_sched_pkg::*;
#(
  parameter int BANK_ID = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // row buses
  input  logic        grant_valid [2],
  input  grant_req_t  grant [2],
  input  logic        setup_valid,
  input  setup_req_t  setup,
  input  logic        wb_valid [3],
  input  writeback_t  wb [3],

  // candidate queue head
  output logic        cand_valid,
  output candidate_t  cand,
  input  logic        cand_pop,

  // completion register
  output logic        cmpl_valid,
  output completion_t cmpl,
  input  logic        cmpl_pop,

  // credit returns
  output logic        grant_credit_return,
  output logic        setup_credit_return,
  output logic        setup_pool_return,
  output logic        wb_credit_return,

  // refill
  output logic        backlog_any,
  input  logic        probe_req,
  output logic        probe_done,

  // counters and status
  output logic        grant_drop,
  output logic        setup_reject,
  output logic        init_done
);

  localparam logic [BANK_W-1:0] BANK_NUMBER = BANK_W'(BANK_ID);
  localparam int GQ_PTR_W    = $clog2(GQ_DEPTH);
  localparam int WBQ_PTR_W   = $clog2(WBQ_DEPTH);
  localparam int DQ_PTR_W    = $clog2(DQ_DEPTH);
  localparam int SQ_PTR_W    = $clog2(SQ_DEPTH);
  localparam int CQ_PTR_W    = $clog2(CQ_DEPTH);
  localparam int CQ_COUNT_W  = $clog2(CQ_DEPTH + 1);
  localparam int PROBE_SHARE = 7;
  localparam int GQ_URGENT   = 12;
  localparam int WBQ_URGENT  = 6;

  typedef struct packed {
    logic [INDEX_W-1:0]  index;
    logic [BYTES_W-1:0]  offset;
    logic [PRIO_W-1:0]   priority_level;
    logic [FLOW_W-1:0]   flow;
  } grant_entry_t;

  typedef struct packed {
    logic [INDEX_W-1:0]  index;
    logic [BYTES_W-1:0]  length;
    logic [WINDOW_W-1:0] first_window;
    logic [FLOW_W-1:0]   flow;
    logic [HANDLE_W-1:0] handle;
  } setup_entry_t;

  typedef struct packed {
    logic [INDEX_W-1:0]  index;
    logic [BYTES_W-1:0]  sent;
    logic [1:0]          kind;
  } wb_entry_t;

  // Registers hold the index alone, and the bank number is added at the
  // outputs, because synthesis keeps constant registers.
  typedef struct packed {
    logic [INDEX_W-1:0]  index;
    logic [BYTES_W-1:0]  key;
    logic [BYTES_W-1:0]  credit;
    logic [BYTES_W-1:0]  sent;
    logic [PRIO_W-1:0]   priority_level;
    logic [FLOW_W-1:0]   flow;
    logic [HANDLE_W-1:0] handle;
  } cand_entry_t;

  typedef struct packed {
    logic [INDEX_W-1:0]  index;
    logic [1:0]          status;
    logic [HANDLE_W-1:0] handle;
  } cmpl_entry_t;

  // ---------------------------------------------------------------- engine control signals
  logic                engine_idle;
  logic                start_op;
  logic                select_probe;
  logic                select_wb;
  logic                select_resend;
  logic                select_grant;
  logic                select_setup;
  logic                select_complete;
  logic [INDEX_W-1:0]  select_index;

  logic                op_active;
  logic                op_grant;
  logic                op_setup;
  logic                op_pop;
  logic                op_evict;
  logic                op_resend;
  logic                op_probe;
  logic [INDEX_W-1:0]  op_index;
  logic [BYTES_W-1:0]  op_offset;
  logic [PRIO_W-1:0]   op_priority;
  logic [FLOW_W-1:0]   op_flow;
  logic [BYTES_W-1:0]  op_sent;
  logic                op_wb_sent;

  logic                sweep_active;
  logic [INDEX_W-1:0]  sweep_address;

  // ---------------------------------------------------------------- grant queue
  // Every queue entry in the bank sits behind its own clock gate, which
  // serves as the entry's write enable.
  logic                grant_hit [2];
  grant_entry_t        grant_entry [2];
  grant_entry_t        grant_queue [GQ_DEPTH];
  grant_entry_t        grant_head;
  logic [GQ_PTR_W-1:0] grant_write_pointer;
  logic [GQ_PTR_W-1:0] grant_second_slot;
  logic [GQ_PTR_W-1:0] grant_read_pointer;
  logic [GQ_PTR_W:0]   grant_count;
  logic                grant_slot_write [GQ_DEPTH];
  logic                grant_slot_second [GQ_DEPTH];

  // The row buses reach every bank, so a bank passes a grant's fields to its
  // queue slots only when the grant is its own. Otherwise the slot data
  // inputs would follow the bus in every bank, at about 0.5 toggles a bit
  // a cycle.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      grant_hit[lane]   = grant_valid[lane] && grant[lane].bank == BANK_NUMBER;
      grant_entry[lane] = '0;
      if (grant_hit[lane]) begin
        grant_entry[lane].index          = grant[lane].index;
        grant_entry[lane].offset         = grant[lane].offset;
        grant_entry[lane].priority_level = grant[lane].priority_level;
        grant_entry[lane].flow           = grant[lane].flow;
      end
    end
    grant_second_slot = grant_write_pointer + GQ_PTR_W'(grant_hit[0]);
    for (int slot = 0; slot < GQ_DEPTH; slot++) begin
      grant_slot_second[slot] = grant_hit[1] && grant_second_slot == GQ_PTR_W'(slot);
      grant_slot_write[slot]  = grant_slot_second[slot] || (grant_hit[0] && grant_write_pointer == GQ_PTR_W'(slot));
    end
    grant_head = grant_queue[grant_read_pointer];
  end

  // Lane 0 goes ahead of lane 1 when both hit this bank.
  for (genvar slot = 0; slot < GQ_DEPTH; slot++) begin : grant_slot
    logic slot_enable;
    logic slot_clk;
    grant_entry_t stored;

    assign slot_enable = grant_slot_write[slot] || rst;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= grant_slot_second[slot] ? grant_entry[1] : grant_entry[0];
    end

    assign grant_queue[slot] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_write_pointer <= '0;
      grant_read_pointer  <= '0;
      grant_count         <= '0;
    end else begin
      grant_write_pointer <= grant_write_pointer + GQ_PTR_W'(grant_hit[0]) + GQ_PTR_W'(grant_hit[1]);
      grant_read_pointer  <= grant_read_pointer + GQ_PTR_W'(select_grant);
      grant_count         <= grant_count + (GQ_PTR_W + 1)'(grant_hit[0]) + (GQ_PTR_W + 1)'(grant_hit[1])
                             - (GQ_PTR_W + 1)'(select_grant);
    end
  end

  // ---------------------------------------------------------------- setup queue
  // The head stays in the queue until the write edge of its operation, so
  // the setup fields need no copy in the engine.
  logic                setup_hit;
  logic                setup_pop;
  setup_entry_t        setup_entry;
  setup_entry_t        setup_queue [SQ_DEPTH];
  setup_entry_t        setup_head;
  logic [SQ_PTR_W-1:0] setup_write_pointer;
  logic [SQ_PTR_W-1:0] setup_read_pointer;
  logic [SQ_PTR_W:0]   setup_count;
  logic                setup_slot_write [SQ_DEPTH];

  always_comb begin
    setup_hit                = setup_valid && setup.bank == BANK_NUMBER;
    setup_entry.index        = setup.index;
    setup_entry.length       = setup.length;
    setup_entry.first_window = setup.first_window;
    setup_entry.flow         = setup.flow;
    setup_entry.handle       = setup.handle;
    setup_head               = setup_queue[setup_read_pointer];
    setup_pop                = op_active && op_setup;
    for (int slot = 0; slot < SQ_DEPTH; slot++) begin
      setup_slot_write[slot] = setup_hit && setup_write_pointer == SQ_PTR_W'(slot);
    end
  end

  for (genvar slot = 0; slot < SQ_DEPTH; slot++) begin : setup_slot
    logic slot_enable;
    logic slot_clk;
    setup_entry_t stored;

    assign slot_enable = setup_slot_write[slot] || rst;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= setup_entry;
    end

    assign setup_queue[slot] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      setup_write_pointer <= '0;
      setup_read_pointer  <= '0;
      setup_count         <= '0;
    end else begin
      setup_write_pointer <= setup_write_pointer + SQ_PTR_W'(setup_hit);
      setup_read_pointer  <= setup_read_pointer + SQ_PTR_W'(setup_pop);
      setup_count         <= setup_count + (SQ_PTR_W + 1)'(setup_hit) - (SQ_PTR_W + 1)'(setup_pop);
    end
  end

  // ---------------------------------------------------------------- setup order
  // A grant reaches the grant queue no earlier than every setup of its ID
  // that transferred before it reaches the setup queue. The head grant waits
  // while a setup is held, until as many setups as the setup queue holds
  // have been selected since it became the head, so every setup that was
  // held then has been written.
  logic [SQ_PTR_W:0] setups_behind_head;
  logic              setups_done;

  assign setups_done = setups_behind_head == (SQ_PTR_W + 1)'(SQ_DEPTH);

  always_ff @(posedge clk) begin
    if (rst || select_grant || grant_count == '0) begin
      setups_behind_head <= '0;
    end else if (select_setup && !setups_done) begin
      setups_behind_head <= setups_behind_head + (SQ_PTR_W + 1)'(1);
    end
  end

  // ---------------------------------------------------------------- write-back queue
  // Slot order within one edge: list pop, list evict or bounce, completion.
  logic                 wb_hit [3];
  wb_entry_t            wb_entry [3];
  logic [WBQ_PTR_W-1:0] wb_slot [3];
  wb_entry_t            wb_queue [WBQ_DEPTH];
  wb_entry_t            wb_head;
  logic [WBQ_PTR_W-1:0] wb_write_pointer;
  logic [WBQ_PTR_W-1:0] wb_read_pointer;
  logic [WBQ_PTR_W:0]   wb_count;
  logic [WBQ_PTR_W:0]   wb_count_next;
  logic                 wb_slot_write [WBQ_DEPTH];
  logic [1:0]           wb_slot_lane [WBQ_DEPTH];

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      wb_hit[lane]         = wb_valid[lane] && wb[lane].id[BANK_W-1:0] == BANK_NUMBER;
      wb_entry[lane].index = wb[lane].id[ID_W-1:BANK_W];
      wb_entry[lane].sent  = wb[lane].sent;
      wb_entry[lane].kind  = wb[lane].kind;
    end
    wb_slot[0]      = wb_write_pointer;
    wb_slot[1]      = wb_write_pointer + WBQ_PTR_W'(wb_hit[0]);
    wb_slot[2]      = wb_slot[1] + WBQ_PTR_W'(wb_hit[1]);
    for (int slot = 0; slot < WBQ_DEPTH; slot++) begin
      wb_slot_write[slot] = 1'b0;
      wb_slot_lane[slot]  = 2'd0;
      for (int lane = 0; lane < 3; lane++) begin
        if (wb_hit[lane] && wb_slot[lane] == WBQ_PTR_W'(slot)) begin
          wb_slot_write[slot] = 1'b1;
          wb_slot_lane[slot]  = 2'(lane);
        end
      end
    end
    wb_head         = wb_queue[wb_read_pointer];
    wb_count_next   = wb_count + (WBQ_PTR_W + 1)'(wb_hit[0]) + (WBQ_PTR_W + 1)'(wb_hit[1])
                      + (WBQ_PTR_W + 1)'(wb_hit[2]) - (WBQ_PTR_W + 1)'(select_wb);
  end

  for (genvar slot = 0; slot < WBQ_DEPTH; slot++) begin : wb_slot_entry
    logic slot_enable;
    logic slot_clk;
    wb_entry_t stored;

    assign slot_enable = wb_slot_write[slot] || rst;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= wb_entry[wb_slot_lane[slot]];
    end

    assign wb_queue[slot] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_write_pointer <= '0;
      wb_read_pointer  <= '0;
      wb_count         <= '0;
    end else begin
      wb_write_pointer <= wb_slot[2] + WBQ_PTR_W'(wb_hit[2]);
      wb_read_pointer  <= wb_read_pointer + WBQ_PTR_W'(select_wb);
      wb_count         <= wb_count_next;
    end
  end

  // ---------------------------------------------------------------- SRAMs
  logic                sram_a_ce;
  logic                sram_a_we;
  logic [INDEX_W-1:0]  sram_a_address;
  state_word_t         sram_a_wdata;
  state_word_t         state_read;
  logic                sram_b_ce;
  logic                sram_b_we;
  logic [INDEX_W-1:0]  sram_b_address;
  static_word_t        sram_b_wdata;
  static_word_t        static_read;
  logic                sram_a_clock_enable;
  logic                sram_b_clock_enable;

  sram_256x64 u_sram_a (
    .clk          (clk),
    .clock_enable (sram_a_clock_enable),
    .scan_en      (scan_en),
    .ce           (sram_a_ce),
    .we           (sram_a_we),
    .addr         (sram_a_address),
    .wdata        (sram_a_wdata),
    .rdata        (state_read)
  );

  sram_256x64 u_sram_b (
    .clk          (clk),
    .clock_enable (sram_b_clock_enable),
    .scan_en      (scan_en),
    .ce           (sram_b_ce),
    .we           (sram_b_we),
    .addr         (sram_b_address),
    .wdata        (sram_b_wdata),
    .rdata        (static_read)
  );

  // ---------------------------------------------------------------- candidate and deferred queue state
  cand_entry_t         cand_queue [CQ_DEPTH];
  cand_entry_t         cand_head;
  logic [CQ_PTR_W-1:0] cand_write_pointer;
  logic [CQ_PTR_W-1:0] cand_read_pointer;
  logic [CQ_COUNT_W-1:0] cand_count;
  logic                cand_room;
  logic                cand_push;
  logic                cand_take;
  cand_entry_t         cand_new;

  logic [INDEX_W-1:0]  defer_queue [DQ_DEPTH];
  logic [DQ_PTR_W-1:0] defer_write_pointer;
  logic [DQ_PTR_W-1:0] defer_read_pointer;
  logic [DQ_PTR_W:0]   defer_count;
  logic                defer_room;
  logic                defer_push;
  logic [INDEX_W-1:0]  defer_head;

  assign cand_room  = cand_count < CQ_COUNT_W'(CQ_DEPTH);
  assign defer_room = defer_count < (DQ_PTR_W + 1)'(DQ_DEPTH);
  assign defer_head = defer_queue[defer_read_pointer];

  // ---------------------------------------------------------------- backlog list state
  logic [1:0]              list_valid;
  logic [1:0][INDEX_W-1:0] list_head;
  logic                    fill_list;
  logic                    serve_list;
  logic                    op_list;
  logic                    backlog_head_valid;
  logic [INDEX_W-1:0]      backlog_head;
  logic [7:0]              probe_pending;
  logic [2:0]              ops_since_probe;

  // ---------------------------------------------------------------- operation select
  logic wb_ready;
  logic resend_ready;
  logic grant_ready;
  logic grant_urgent;
  logic [1:0] urgent_run;
  logic setup_ready;
  logic probe_ready;
  logic probe_forced;
  logic probe_drop;
  logic setup_turn;

  always_comb begin
    engine_idle        = !op_active && !sweep_active;
    serve_list         = list_valid[!fill_list] ? !fill_list : fill_list;
    backlog_head_valid = list_valid[0] || list_valid[1];
    backlog_head       = list_head[serve_list];
    wb_ready     = wb_count != '0;
    resend_ready = defer_count != '0 && cand_room;
    grant_ready  = grant_count != '0 && (setup_count == '0 || setups_done);
    // A nearly full grant queue goes ahead of the write-backs, so a grant
    // burst spills into the write-back queue instead of holding a lane, until
    // the write-backs come close to using up the list's credits. A waiting
    // setup ends it, so that no setup waits behind a run of grants, and a
    // waiting write-back goes after three such grants, so that a long flood
    // cannot hold it back.
    grant_urgent = grant_count >= (GQ_PTR_W + 1)'(GQ_URGENT) && wb_count < (WBQ_PTR_W + 1)'(WBQ_URGENT)
                   && setup_count == '0 && !(wb_ready && urgent_run == 2'd3);
    setup_ready  = setup_count != '0 && !cmpl_valid;
    probe_ready  = probe_pending != '0 && backlog_head_valid;
    probe_forced = probe_ready && ops_since_probe == 3'(PROBE_SHARE);

    select_probe  = 1'b0;
    select_wb     = 1'b0;
    select_resend = 1'b0;
    select_grant  = 1'b0;
    select_setup  = 1'b0;
    if (engine_idle) begin
      if (probe_forced) begin
        select_probe = 1'b1;
      end else if (grant_urgent) begin
        select_grant = 1'b1;
      end else if (wb_ready) begin
        select_wb = 1'b1;
      end else if (resend_ready) begin
        select_resend = 1'b1;
      end else if (grant_ready && (!setup_ready || !setup_turn)) begin
        select_grant = 1'b1;
      end else if (setup_ready) begin
        select_setup = 1'b1;
      end else if (probe_ready) begin
        select_probe = 1'b1;
      end
    end
    // A COMPLETE writes the cleared word at once and reads nothing, because
    // the transmit unit has already formed its completion.
    select_complete = select_wb && wb_head.kind == WB_COMPLETE;
    start_op        = select_probe || (select_wb && !select_complete) || select_resend || select_grant
                      || select_setup;

    // A probe is dropped only while both lists are empty and no operation is in
    // flight, because any operation can push its message at its write edge.
    probe_drop = probe_pending != '0 && !backlog_head_valid && !op_active;

    if (select_wb) begin
      select_index = wb_head.index;
    end else if (select_resend) begin
      select_index = defer_head;
    end else if (select_grant) begin
      select_index = grant_head.index;
    end else if (select_setup) begin
      select_index = setup_head.index;
    end else begin
      select_index = backlog_head;
    end
  end

  // ---------------------------------------------------------------- operation registers
  logic op_enable;
  logic op_clk;

  assign op_enable = start_op || rst;

  clock_gate u_op_gate (
    .clk         (clk),
    .enable      (op_enable),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  // Non-grant operations load a zero offset and priority so that the update
  // logic below leaves granted and priority unchanged for them.
  always_ff @(posedge op_clk) begin
    op_grant    <= select_grant;
    op_setup    <= select_setup;
    op_pop      <= select_wb && wb_head.kind == WB_POP;
    op_evict    <= select_wb && (wb_head.kind == WB_EVICT || wb_head.kind == WB_BOUNCE);
    op_resend   <= select_resend;
    op_probe    <= select_probe;
    op_list     <= serve_list;
    op_wb_sent  <= select_wb;
    op_index    <= select_index;
    op_offset   <= select_grant ? grant_head.offset : '0;
    op_priority <= select_grant ? grant_head.priority_level : '0;
    op_flow     <= grant_head.flow;
    op_sent     <= wb_head.sent;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op_active       <= 1'b0;
      setup_turn      <= 1'b0;
      ops_since_probe <= '0;
      urgent_run      <= '0;
    end else begin
      if (select_wb) begin
        urgent_run <= '0;
      end else if (grant_urgent && select_grant && wb_ready) begin
        urgent_run <= urgent_run + 2'd1;
      end
      op_active <= start_op;
      if (select_grant && setup_ready) begin
        setup_turn <= 1'b1;
      end else if (select_setup) begin
        setup_turn <= 1'b0;
      end
      if (select_probe) begin
        ops_since_probe <= '0;
      end else if (start_op && ops_since_probe != 3'(PROBE_SHARE)) begin
        ops_since_probe <= ops_since_probe + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------- update logic
  // Read data to write data and candidate. Every compare works on the SRAM
  // outputs directly and the subtractions run beside them; the limit is
  // picked by one-hot select afterwards instead of a max-min-subtract chain.
  logic [BYTES_W-1:0] sent_now;
  logic [BYTES_W-1:0] granted_now;
  logic [BYTES_W-1:0] window_now;
  logic [BYTES_W-1:0] length_now;

  logic length_above_sent;
  logic granted_above_sent;
  logic offset_above_sent;
  logic window_above_sent;
  logic granted_at_least_offset;
  logic granted_equal_offset;
  logic granted_at_least_window;
  logic offset_at_least_window;
  logic granted_within_length;
  logic offset_within_length;
  logic window_within_length;

  logic [BYTES_W-1:0] granted_credit;
  logic [BYTES_W-1:0] offset_credit;
  logic [BYTES_W-1:0] window_credit;
  logic [BYTES_W-1:0] key_now;

  logic pick_granted;
  logic pick_offset;
  logic pick_window;
  logic peak_within_length;
  logic eligible;
  logic grant_apply;

  logic [BYTES_W-1:0] granted_new;
  logic [PRIO_W-1:0]  priority_new;
  logic [BYTES_W-1:0] credit_new;

  logic want_cand;
  logic keep_listed;
  logic keep_backlog;
  logic placed;
  logic overflow;
  logic               link_valid_new;
  logic [INDEX_W-1:0] link_new;
  state_word_t state_new;

  always_comb begin
    sent_now    = op_wb_sent ? op_sent : state_read.sent;
    granted_now = state_read.granted;
    window_now  = BYTES_W'(static_read.first_window);
    length_now  = static_read.length;

    // compares
    length_above_sent       = length_now > sent_now;
    granted_above_sent      = granted_now > sent_now;
    offset_above_sent       = op_offset > sent_now;
    window_above_sent       = window_now > sent_now;
    granted_at_least_offset = granted_now >= op_offset;
    granted_equal_offset    = granted_now == op_offset;
    granted_at_least_window = granted_now >= window_now;
    offset_at_least_window  = op_offset >= window_now;
    granted_within_length   = granted_now <= length_now;
    offset_within_length    = op_offset <= length_now;
    window_within_length    = window_now <= length_now;

    // differences
    granted_credit = granted_now - sent_now;
    offset_credit  = op_offset - sent_now;
    window_credit  = window_now - sent_now;
    key_now        = length_now - sent_now;

    // limit select
    pick_granted       = granted_at_least_offset && granted_at_least_window;
    pick_offset        = !granted_at_least_offset && offset_at_least_window;
    pick_window        = !pick_granted && !pick_offset;
    peak_within_length = (pick_granted && granted_within_length)
                         || (pick_offset && offset_within_length)
                         || (pick_window && window_within_length);
    eligible           = state_read.valid && length_above_sent
                         && (granted_above_sent || offset_above_sent || window_above_sent);

    if (!peak_within_length) begin
      credit_new = key_now;
    end else if (pick_granted) begin
      credit_new = granted_credit;
    end else if (pick_offset) begin
      credit_new = offset_credit;
    end else begin
      credit_new = window_credit;
    end

    // grant fields
    grant_apply = state_read.valid && static_read.flow == op_flow;
    if (op_grant && !grant_apply) begin
      granted_new  = granted_now;
      priority_new = state_read.priority_level;
    end else if (!granted_at_least_offset) begin
      granted_new  = op_offset;
      priority_new = op_priority;
    end else if (granted_equal_offset && op_priority > state_read.priority_level) begin
      granted_new  = granted_now;
      priority_new = op_priority;
    end else begin
      granted_new  = granted_now;
      priority_new = state_read.priority_level;
    end

    // candidate decision
    want_cand = (op_grant && grant_apply && !state_read.listed && !state_read.backlog && eligible)
                || ((op_pop || op_resend) && eligible)
                || (op_probe && state_read.backlog && eligible);
    keep_listed  = (op_grant || op_probe) && state_read.listed;
    keep_backlog = (op_grant && state_read.backlog) || (op_evict && eligible);
    placed       = want_cand && (cand_room || defer_room);
    overflow     = want_cand && !cand_room && !defer_room;

    // A word that is not backlogged takes the fill list's head as its link, which
    // counts only if this write sets its flag. Selecting on the read flag
    // keeps the link off the update logic.
    link_valid_new = state_read.backlog ? state_read.link_valid : list_valid[fill_list];
    link_new       = state_read.backlog ? state_read.link : list_head[fill_list];

    state_new.unused         = '0;
    state_new.link_valid     = link_valid_new;
    state_new.link           = link_new;
    state_new.backlog        = overflow || (!want_cand && keep_backlog);
    state_new.listed         = placed || (!want_cand && keep_listed);
    state_new.valid          = state_read.valid;
    state_new.priority_level = priority_new;
    state_new.granted        = granted_new;
    state_new.sent           = sent_now;

    cand_new.index          = op_index;
    cand_new.key            = key_now;
    cand_new.credit         = credit_new;
    cand_new.sent           = sent_now;
    cand_new.priority_level = priority_new;
    cand_new.flow           = static_read.flow;
    cand_new.handle         = static_read.handle;
  end

  // ---------------------------------------------------------------- setup update
  // A setup only needs the valid flag from SRAM A, the rest comes from the
  // setup queue head.
  logic                setup_fresh;
  logic                setup_busy;
  logic                setup_want;
  logic [BYTES_W-1:0]  setup_window;
  logic [BYTES_W-1:0]  setup_credit;
  state_word_t         setup_state;
  static_word_t        setup_static;
  cand_entry_t         setup_cand;

  always_comb begin
    setup_busy   = state_read.valid;
    setup_fresh  = !state_read.valid && setup_head.length != '0;
    setup_want   = setup_fresh && setup_head.first_window != '0;
    setup_window = BYTES_W'(setup_head.first_window);
    setup_credit = setup_window < setup_head.length ? setup_window : setup_head.length;

    setup_state.unused         = '0;
    setup_state.link_valid     = link_valid_new;
    setup_state.link           = link_new;
    setup_state.backlog        = setup_want && !cand_room && !defer_room;
    setup_state.listed         = setup_want && (cand_room || defer_room);
    setup_state.valid          = 1'b1;
    setup_state.priority_level = '0;
    setup_state.granted        = '0;
    setup_state.sent           = '0;

    setup_static.handle       = setup_head.handle;
    setup_static.flow         = setup_head.flow;
    setup_static.first_window = setup_head.first_window;
    setup_static.length       = setup_head.length;

    setup_cand.index          = setup_head.index;
    setup_cand.key            = setup_head.length;
    setup_cand.credit         = setup_credit;
    setup_cand.sent           = '0;
    setup_cand.priority_level = '0;
    setup_cand.flow           = setup_head.flow;
    setup_cand.handle         = setup_head.handle;
  end

  // ---------------------------------------------------------------- write phase
  logic        write_want;
  state_word_t write_state;
  cand_entry_t write_cand;
  logic        backlog_new;
  logic        backlog_push;
  logic        backlog_pop;

  always_comb begin
    if (op_setup) begin
      write_want  = setup_want;
      write_state = setup_fresh ? setup_state : state_read;
      write_cand  = setup_cand;
    end else begin
      write_want  = want_cand;
      write_state = state_new;
      write_cand  = cand_new;
    end
    backlog_new  = write_state.backlog;
    backlog_push = op_active && backlog_new && !state_read.backlog;
    backlog_pop  = op_active && op_probe && !backlog_new;
    cand_push    = op_active && write_want && cand_room;
    defer_push   = op_active && write_want && !cand_room && defer_room;
  end

  // ---------------------------------------------------------------- SRAM ports
  // Read at the edge that starts an operation, write at the next edge. The
  // sweep writes zero to every word of both SRAMs after reset.
  always_comb begin
    if (sweep_active) begin
      sram_a_ce      = 1'b1;
      sram_a_we      = 1'b1;
      sram_a_address = sweep_address;
      sram_a_wdata   = '0;
      sram_b_ce      = 1'b1;
      sram_b_we      = 1'b1;
      sram_b_address = sweep_address;
      sram_b_wdata   = '0;
    end else if (op_active) begin
      sram_a_ce      = 1'b1;
      sram_a_we      = 1'b1;
      sram_a_address = op_index;
      sram_a_wdata   = write_state;
      sram_b_ce      = op_setup && setup_fresh;
      sram_b_we      = 1'b1;
      sram_b_address = op_index;
      sram_b_wdata   = setup_static;
    end else begin
      sram_a_ce      = start_op || select_complete;
      sram_a_we      = select_complete;
      sram_a_address = select_index;
      sram_a_wdata   = '0;
      sram_b_ce      = start_op;
      sram_b_we      = 1'b0;
      sram_b_address = select_index;
      sram_b_wdata   = '0;
    end
  end

  // SRAM clock enables
  // SRAM A is clocked exactly when it is enabled. SRAM B is clocked at every
  // setup's write edge, because its ce_in there waits for SRAM A's read data,
  // which comes too late for the gate. A busy or empty setup thus costs one
  // idle edge.
  assign sram_a_clock_enable = sram_a_ce;
  assign sram_b_clock_enable = sweep_active || (op_active ? op_setup : start_op);

  // ---------------------------------------------------------------- init sweep
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active  <= 1'b1;
      sweep_address <= '0;
      init_done     <= 1'b0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + INDEX_W'(1);
      if (sweep_address == '1) begin
        sweep_active <= 1'b0;
        init_done    <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- candidate queue
  // The entries are written straight from the update logic; the head is
  // selected after the registers, off the read-to-write path.
  assign cand_take  = cand_pop && cand_count != '0;
  assign cand_valid = cand_count != '0;
  assign cand_head  = cand_queue[cand_read_pointer];

  always_comb begin
    cand.id             = {cand_head.index, BANK_NUMBER};
    cand.key            = cand_head.key;
    cand.credit         = cand_head.credit;
    cand.sent           = cand_head.sent;
    cand.priority_level = cand_head.priority_level;
    cand.flow           = cand_head.flow;
    cand.handle         = cand_head.handle;
  end

  for (genvar slot = 0; slot < CQ_DEPTH; slot++) begin : cand_slot
    logic slot_enable;
    logic slot_clk;
    cand_entry_t stored;

    assign slot_enable = (cand_push && cand_write_pointer == CQ_PTR_W'(slot)) || rst;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= write_cand;
    end

    assign cand_queue[slot] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_write_pointer <= '0;
      cand_read_pointer  <= '0;
      cand_count         <= '0;
    end else begin
      cand_write_pointer <= cand_write_pointer + CQ_PTR_W'(cand_push);
      cand_read_pointer  <= cand_read_pointer + CQ_PTR_W'(cand_take);
      cand_count         <= cand_count + CQ_COUNT_W'(cand_push) - CQ_COUNT_W'(cand_take);
    end
  end

  // ---------------------------------------------------------------- deferred queue
  for (genvar slot = 0; slot < DQ_DEPTH; slot++) begin : defer_slot
    logic slot_enable;
    logic slot_clk;
    logic [INDEX_W-1:0] stored;

    assign slot_enable = (defer_push && defer_write_pointer == DQ_PTR_W'(slot)) || rst;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= op_index;
    end

    assign defer_queue[slot] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      defer_write_pointer <= '0;
      defer_read_pointer  <= '0;
      defer_count         <= '0;
    end else begin
      defer_write_pointer <= defer_write_pointer + DQ_PTR_W'(defer_push);
      defer_read_pointer  <= defer_read_pointer + DQ_PTR_W'(select_resend);
      defer_count         <= defer_count + (DQ_PTR_W + 1)'(defer_push) - (DQ_PTR_W + 1)'(select_resend);
    end
  end

  // ---------------------------------------------------------------- backlog list
  // Backlogged messages form two lists through the link field of SRAM A,
  // newest first. A write that sets a backlog flag pushes its word onto the
  // fill list, and probes serve the other list. A probe that clears the
  // head's flag moves that head to its link, and one whose candidate
  // overflows again leaves the head in place. The lists swap when the served
  // list runs empty, so every message waits at most one round of probes
  // instead of behind every later push.
  always_ff @(posedge clk) begin
    if (rst) begin
      list_valid[0] <= 1'b0;
      list_valid[1] <= 1'b0;
      list_head[0]  <= '0;
      list_head[1]  <= '0;
      fill_list     <= 1'b0;
    end else begin
      if (backlog_push) begin
        list_valid[fill_list] <= 1'b1;
        list_head[fill_list]  <= op_index;
      end else if (backlog_pop) begin
        list_valid[op_list] <= state_read.link_valid;
        list_head[op_list]  <= state_read.link;
      end
      if (op_active && op_probe && op_list == fill_list) begin
        fill_list <= !fill_list;
      end
    end
  end

  assign backlog_any = backlog_head_valid;

  // ---------------------------------------------------------------- probes
  always_ff @(posedge clk) begin
    if (rst) begin
      probe_pending <= '0;
    end else begin
      probe_pending <= probe_pending + 8'(probe_req) - 8'(select_probe || probe_drop);
    end
  end

  // ---------------------------------------------------------------- completion register
  logic        cmpl_make;
  cmpl_entry_t cmpl_next;
  cmpl_entry_t cmpl_entry;

  always_comb begin
    cmpl_make             = op_active && op_setup && !setup_fresh;
    cmpl_next.index       = op_index;
    cmpl_next.handle      = setup_head.handle;
    cmpl_next.status      = setup_busy ? CMPL_BUSY : CMPL_EMPTY;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmpl_valid <= 1'b0;
    end else if (cmpl_make) begin
      cmpl_valid <= 1'b1;
    end else if (cmpl_pop) begin
      cmpl_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cmpl_make) begin
      cmpl_entry <= cmpl_next;
    end
  end

  always_comb begin
    cmpl.id         = {cmpl_entry.index, BANK_NUMBER};
    cmpl.status     = cmpl_entry.status;
    cmpl.handle     = cmpl_entry.handle;
    cmpl.setup_pool = 1'b1;
  end

  // ---------------------------------------------------------------- pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_credit_return <= 1'b0;
      setup_credit_return <= 1'b0;
      setup_pool_return   <= 1'b0;
      wb_credit_return    <= 1'b0;
      probe_done          <= 1'b0;
      grant_drop          <= 1'b0;
      setup_reject        <= 1'b0;
    end else begin
      grant_credit_return <= select_grant;
      setup_credit_return <= setup_pop;
      setup_pool_return   <= op_active && op_setup && setup_fresh;
      wb_credit_return    <= select_wb;
      probe_done          <= (op_active && op_probe) || probe_drop;
      grant_drop          <= op_active && op_grant && !grant_apply;
      setup_reject        <= op_active && op_setup && setup_busy;
    end
  end

endmodule

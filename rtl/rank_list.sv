// ============================================================================
// rank_list.sv -- sorted list of eligible messages
// ============================================================================

module rank_list
  import tx_sched_pkg::*;
#(
  parameter int RANK_ENTRIES = 128
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        row_valid [2],
  input  candidate_t  row_cand [2],
  output logic        row_take [2],

  output logic        wb_valid [2],
  output writeback_t  wb [2],
  input  logic [15:0] wb_credit_return,
  input  logic        cmpl_credit_return,

  output logic        chunk_valid,
  output chunk_t      chunk,
  input  logic        desc_credit_return,

  input  logic [12:0] max_chunk_written,
  output logic        chunk_pending,
  output logic [7:0]  count,
  output logic        evict_pulse,
  output logic        bounce_pulse
);

  localparam int LAST     = RANK_ENTRIES - 1;
  localparam int CREDIT_W = 4;

  // last_chunk: min(key, credit) <= MAX_CHUNK, so the entry pops with its next chunk.
  // message_end: that chunk also ends the message (key <= credit as well).
  typedef struct packed {
    logic [ID_W-1:0]     id;
    logic [BYTES_W-1:0]  key;
    logic [BYTES_W-1:0]  credit;
    logic [BYTES_W-1:0]  sent;
    logic [PRIO_W-1:0]   priority_level;
    logic [FLOW_W-1:0]   flow;
    logic [HANDLE_W-1:0] handle;
    logic                last_chunk;
    logic                message_end;
  } entry_t;

  // ---------------------------------------------------------------- state
  entry_t                 entry [RANK_ENTRIES];
  logic [LAST:0]          entry_valid;

  logic                   insert_valid;
  logic                   insert_wait;
  candidate_t             insert_cand;
  logic                   row_turn;

  logic [CHUNK_W-1:0]     max_chunk;
  logic [CREDIT_W-1:0]    wb_credits [NUM_BANKS];
  logic [CREDIT_W-1:0]    cmpl_credits;
  logic [CREDIT_W-1:0]    desc_credits;

  // ---------------------------------------------------------------- credit flags
  logic [NUM_BANKS-1:0]   bank_has_credit;
  logic [NUM_BANKS-1:0]   bank_has_room;
  logic                   cmpl_credit_ok;
  logic                   desc_credit_ok;

  // A pop and an eviction never share a cycle, so at most one credit is taken
  // a cycle: one in the cycle before the decision and one in the cycle itself.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_has_credit[b] = wb_credits[b] != '0;
      bank_has_room[b] = wb_credits[b] >= CREDIT_W'(2);
    end
  end

  assign cmpl_credit_ok = cmpl_credits != '0;
  assign desc_credit_ok = desc_credits != '0;

  // ---------------------------------------------------------------- head chunk
  entry_t                 head;
  entry_t                 head_updated;
  entry_t                 head_next;
  logic [BANK_W-1:0]      head_bank;
  logic [BYTES_W-1:0]     chunk_single;
  logic [BYTES_W-1:0]     chunk_double;
  logic                   final_ready;
  logic                   send;
  logic                   pop;
  logic                   pop_writeback;
  logic                   pop_final;

  assign head = entry[0];
  assign head_bank = head.id[BANK_W-1:0];
  assign chunk_single = BYTES_W'(max_chunk);
  assign chunk_double = BYTES_W'({max_chunk, 1'b0});

  // A head that is not on its last chunk always sends exactly MAX_CHUNK.
  always_comb begin
    head_updated = head;
    head_updated.key = head.key - chunk_single;
    head_updated.credit = head.credit - chunk_single;
    head_updated.sent = head.sent + chunk_single;
    head_updated.last_chunk = (head.key <= chunk_double) | (head.credit <= chunk_double);
    head_updated.message_end = (head.key <= head.credit) & (head.key <= chunk_double);
  end

  // The last chunk needs a write-back credit of its bank, and a completion credit when it ends the message.
  assign final_ready = bank_has_credit[head_bank] & (~head.message_end | cmpl_credit_ok);
  assign send = entry_valid[0] & desc_credit_ok & (~head.last_chunk | final_ready);
  assign pop = send & head.last_chunk;
  assign pop_writeback = pop & ~head.message_end;
  assign pop_final = pop & head.message_end;
  assign head_next = send ? head_updated : head;

  assign chunk_valid = send;

  always_comb begin
    chunk.id = head.id;
    chunk.offset = head.sent;
    chunk.priority_level = head.priority_level;
    chunk.flow = head.flow;
    chunk.handle = head.handle;
    chunk.last = head.message_end;
    if (!head.last_chunk) begin
      chunk.bytes = max_chunk;
      chunk.remaining = head.key - chunk_single;
    end else if (head.message_end) begin
      chunk.bytes = head.key[CHUNK_W-1:0];
      chunk.remaining = '0;
    end else begin
      chunk.bytes = head.credit[CHUNK_W-1:0];
      chunk.remaining = head.key - head.credit;
    end
  end

  // ---------------------------------------------------------------- insert entry
  entry_t                 insert_entry;
  logic                   insert_go;

  assign insert_go = insert_valid & ~insert_wait;

  always_comb begin
    insert_entry.id = insert_cand.id;
    insert_entry.key = insert_cand.key;
    insert_entry.credit = insert_cand.credit;
    insert_entry.sent = insert_cand.sent;
    insert_entry.priority_level = insert_cand.priority_level;
    insert_entry.flow = insert_cand.flow;
    insert_entry.handle = insert_cand.handle;
    insert_entry.last_chunk = (insert_cand.key <= chunk_single) | (insert_cand.credit <= chunk_single);
    insert_entry.message_end = (insert_cand.key <= insert_cand.credit) & (insert_cand.key <= chunk_single);
  end

  // ---------------------------------------------------------------- key compare
  // key_le[i]: entry i stays ahead of the new key. Equal keys keep the older entry ahead.
  // Entry 0 compares with its key after this cycle's chunk.
  logic [RANK_ENTRIES:0]  key_le;
  logic                   head_le_held;
  logic                   head_le_sent;

  assign head_le_held = head.key <= insert_cand.key;
  assign head_le_sent = head_updated.key <= insert_cand.key;

  always_comb begin
    key_le[0] = entry_valid[0] & (send ? head_le_sent : head_le_held);
    for (int i = 1; i < RANK_ENTRIES; i++) begin
      key_le[i] = entry_valid[i] & (entry[i].key <= insert_cand.key);
    end
    key_le[RANK_ENTRIES] = 1'b0;
  end

  // ---------------------------------------------------------------- shift pattern
  // Without a pop, entries from the insert point move down. With a pop, entries ahead of the
  // insert point move up and those behind it hold.
  logic [LAST:0]          le_this;
  logic [LAST:0]          le_above;
  logic [LAST:0]          le_below;
  logic [LAST:0]          valid_above;
  logic [LAST:0]          valid_below;
  logic [LAST:0]          take_up;
  logic [LAST:0]          take_new;
  logic [LAST:0]          take_down;
  logic                   head_self;
  logic [LAST:0]          entry_write;
  logic [LAST:0]          entry_valid_next;

  assign le_this = key_le[LAST:0];
  assign le_above = {key_le[LAST-1:0], 1'b1};
  assign le_below = key_le[RANK_ENTRIES:1];
  assign valid_above = {entry_valid[LAST-1:0], entry_valid[0]};
  assign valid_below = {1'b0, entry_valid[LAST:1]};

  always_comb begin
    if (pop) begin
      take_up = ~{RANK_ENTRIES{insert_go}} | le_below;
      take_new = {RANK_ENTRIES{insert_go}} & (le_this | RANK_ENTRIES'(1)) & ~le_below;
      take_down = '0;
    end else begin
      take_up = '0;
      take_new = {RANK_ENTRIES{insert_go}} & le_above & ~le_this;
      take_down = {RANK_ENTRIES{insert_go}} & ~le_above;
    end
  end

  assign head_self = send & ~pop & ~take_new[0];
  assign entry_write = take_new | (take_up & valid_below) | (take_down & valid_above) | {{LAST{1'b0}}, head_self};
  assign entry_valid_next = take_new | (take_up & valid_below) | (take_down & valid_above) | (~take_new & ~take_up & ~take_down & entry_valid);

  // ---------------------------------------------------------------- entries
  entry_t                 up_source [RANK_ENTRIES];
  entry_t                 down_source [RANK_ENTRIES];
  entry_t                 entry_next [RANK_ENTRIES];

  // A head displaced by the insert moves to entry 1 with its fields after the chunk.
  always_comb begin
    for (int i = 0; i < LAST; i++) begin
      up_source[i] = entry[i+1];
    end
    up_source[LAST] = entry[LAST];
    down_source[0] = head_updated;
    down_source[1] = head_next;
    for (int i = 2; i < RANK_ENTRIES; i++) begin
      down_source[i] = entry[i-1];
    end
  end

  always_comb begin
    for (int i = 0; i < RANK_ENTRIES; i++) begin
      if (take_new[i]) begin
        entry_next[i] = insert_entry;
      end else if (take_up[i]) begin
        entry_next[i] = up_source[i];
      end else begin
        entry_next[i] = down_source[i];
      end
    end
  end

  for (genvar i = 0; i < RANK_ENTRIES; i++) begin : g_entry
    logic   entry_clk;
    entry_t stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[i] | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= entry_next[i];
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid_next;
    end
  end

  // ---------------------------------------------------------------- full list
  entry_t                 tail;
  logic                   list_full;
  logic                   full_insert;
  logic                   evict;
  logic                   bounce;
  logic                   count_up;

  assign tail = entry[LAST];
  assign list_full = entry_valid[LAST];
  assign full_insert = insert_go & list_full & ~pop;
  assign evict = full_insert & ~key_le[LAST];
  assign bounce = full_insert & key_le[LAST];
  assign count_up = insert_go & (~list_full | pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count + 8'(count_up) - 8'(pop);
    end
  end

  // ---------------------------------------------------------------- insert register
  // Near a full list the insert may evict or bounce into a bank without credit. Whether it
  // must wait is decided here from registered state only and kept with the key, to hold
  // the compare and shift to one cycle.
  logic                   insert_free;
  logic                   pick_one;
  logic                   pick_zero;
  logic                   take_any;
  candidate_t             pick_cand;
  logic                   near_full;
  logic                   tail_room;
  logic                   tail_prev_room;
  logic                   insert_room;
  logic                   pick_room;
  logic                   wait_on_take;
  logic                   wait_on_hold;
  logic                   insert_clk;

  assign insert_free = ~insert_valid | ~insert_wait;
  assign pick_one = row_valid[1] & (~row_valid[0] | row_turn);
  assign pick_zero = row_valid[0] & ~pick_one;
  assign take_any = insert_free & (row_valid[0] | row_valid[1]);
  assign pick_cand = pick_one ? row_cand[1] : row_cand[0];

  assign row_take[0] = insert_free & pick_zero;
  assign row_take[1] = insert_free & pick_one;

  assign near_full = count >= 8'(LAST);
  assign tail_room = ~entry_valid[LAST] | bank_has_room[entry[LAST].id[BANK_W-1:0]];
  assign tail_prev_room = ~entry_valid[LAST-1] | bank_has_room[entry[LAST-1].id[BANK_W-1:0]];
  assign insert_room = ~insert_valid | bank_has_room[insert_cand.id[BANK_W-1:0]];
  assign pick_room = bank_has_room[pick_cand.id[BANK_W-1:0]];
  assign wait_on_take = near_full & ~(tail_room & tail_prev_room & insert_room & pick_room);
  assign wait_on_hold = near_full & ~(tail_room & tail_prev_room & insert_room);

  always_ff @(posedge clk) begin
    if (rst) begin
      insert_valid <= 1'b0;
      insert_wait <= 1'b0;
      row_turn <= 1'b0;
    end else if (take_any) begin
      insert_valid <= 1'b1;
      insert_wait <= wait_on_take;
      row_turn <= pick_zero;
    end else if (insert_go) begin
      insert_valid <= 1'b0;
    end else if (insert_valid) begin
      insert_wait <= wait_on_hold;
    end
  end

  clock_gate u_insert_gate (
    .clk         (clk),
    .enable      (take_any | rst),
    .test_enable (scan_en),
    .gated_clk   (insert_clk)
  );

  always_ff @(posedge insert_clk) begin
    insert_cand <= pick_cand;
  end

  // ---------------------------------------------------------------- write-backs
  // The final pop sends no write-back. Its credits stay reserved for the completion
  // write-back that transmit sends after the last descriptor has left.
  always_ff @(posedge clk) begin
    if (rst) begin
      wb_valid[0] <= 1'b0;
      wb_valid[1] <= 1'b0;
      evict_pulse <= 1'b0;
      bounce_pulse <= 1'b0;
    end else begin
      wb_valid[0] <= pop_writeback;
      wb_valid[1] <= evict | bounce;
      evict_pulse <= evict;
      bounce_pulse <= bounce;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_writeback) begin
      wb[0].id <= head.id;
      wb[0].sent <= head.sent + head.credit;
      wb[0].kind <= WB_POP;
    end
    if (evict) begin
      wb[1].id <= tail.id;
      wb[1].sent <= tail.sent;
      wb[1].kind <= WB_EVICT;
    end else if (bounce) begin
      wb[1].id <= insert_cand.id;
      wb[1].sent <= insert_cand.sent;
      wb[1].kind <= WB_BOUNCE;
    end
  end

  // ---------------------------------------------------------------- credits
  // A pop never meets an eviction or a bounce, so at most one write-back credit is taken a cycle.
  logic [NUM_BANKS-1:0]   wb_take;
  logic [CREDIT_W-1:0]    wb_kept [NUM_BANKS];
  logic [CREDIT_W-1:0]    wb_spent [NUM_BANKS];
  logic [BANK_W-1:0]      tail_bank;
  logic [BANK_W-1:0]      insert_bank;

  assign tail_bank = tail.id[BANK_W-1:0];
  assign insert_bank = insert_cand.id[BANK_W-1:0];

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      wb_take[b] = (pop & (head_bank == BANK_W'(b))) | (evict & (tail_bank == BANK_W'(b))) | (bounce & (insert_bank == BANK_W'(b)));
      wb_kept[b] = wb_credits[b] + CREDIT_W'(wb_credit_return[b]);
      wb_spent[b] = wb_kept[b] - CREDIT_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        wb_credits[b] <= CREDIT_W'(WBQ_DEPTH);
      end
      cmpl_credits <= CREDIT_W'(CMPL_POOL);
      desc_credits <= CREDIT_W'(DESC_QUEUE);
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        wb_credits[b] <= wb_take[b] ? wb_spent[b] : wb_kept[b];
      end
      cmpl_credits <= cmpl_credits + CREDIT_W'(cmpl_credit_return) - CREDIT_W'(pop_final);
      desc_credits <= desc_credits + CREDIT_W'(desc_credit_return) - CREDIT_W'(send);
    end
  end

  // ---------------------------------------------------------------- chunk size in use
  // A new MAX_CHUNK is taken only with the list and the insert register empty, because the
  // last-chunk flags of listed entries were set with the old value.
  logic                   chunk_legal;
  logic                   chunk_adopt;

  assign chunk_legal = (max_chunk_written != '0) & (max_chunk_written <= CHUNK_W'(MAX_CHUNK_MAX));
  assign chunk_adopt = ~entry_valid[0] & ~insert_valid & chunk_legal;

  always_ff @(posedge clk) begin
    if (rst) begin
      max_chunk <= CHUNK_W'(MAX_CHUNK_MAX);
      chunk_pending <= 1'b0;
    end else begin
      if (chunk_adopt) begin
        max_chunk <= max_chunk_written;
      end
      chunk_pending <= (max_chunk_written != max_chunk) & ~chunk_adopt;
    end
  end

endmodule

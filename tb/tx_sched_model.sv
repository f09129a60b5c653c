// ============================================================================
// tx_sched_model.sv -- transaction-level reference model of tx_sched
// ============================================================================

`timescale 1ns/1ps

package tx_sched_model_pkg;

  // ------------------------------------------------------------------------
  // Field access
  // ------------------------------------------------------------------------
  localparam int MESSAGES      = 4096;
  localparam int MAX_BYTES     = 4096;
  localparam int HISTORY       = 256;
  localparam int COUNTER_LAG   = 64;

  localparam logic [1:0] STATUS_SENT  = 2'd0;
  localparam logic [1:0] STATUS_EMPTY = 2'd1;
  localparam logic [1:0] STATUS_BUSY  = 2'd2;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  localparam logic [31:0] VERSION_VALUE = 32'h5458_0101;

  function automatic logic [63:0] grant_word(int id, int offset, int prio, int flow);
    logic [63:0] word;
    word        = '0;
    word[11:0]  = id[11:0];
    word[35:12] = offset[23:0];
    word[38:36] = prio[2:0];
    word[46:39] = flow[7:0];
    return word;
  endfunction

  function automatic logic [127:0] setup_word(int id, int length, int window, int flow, int handle);
    logic [127:0] word;
    word        = '0;
    word[11:0]  = id[11:0];
    word[35:12] = length[23:0];
    word[51:36] = window[15:0];
    word[59:52] = flow[7:0];
    word[75:60] = handle[15:0];
    return word;
  endfunction

  typedef struct {
    int          id;
    int          offset;
    int          bytes;
    int          prio;
    int          flow;
    bit          last;
    int          remaining;
    int          sequence_number;
    longint      cycle;
  } descriptor_t;

  function automatic descriptor_t decode_descriptor(logic [95:0] word, longint cycle);
    descriptor_t d;
    d.id              = int'(word[11:0]);
    d.offset          = int'(word[35:12]);
    d.bytes           = int'(word[48:36]);
    d.prio            = int'(word[51:49]);
    d.flow            = int'(word[59:52]);
    d.last            = word[60];
    d.remaining       = int'(word[84:61]);
    d.sequence_number = int'(word[95:85]);
    d.cycle           = cycle;
    return d;
  endfunction

  typedef struct {
    int          id;
    int          status;
    int          handle;
  } completion_t;

  typedef struct {
    int          lane;
    int          offset;
    int          prio;
  } grant_record_t;

  // ------------------------------------------------------------------------
  // Scheduler and register model
  // ------------------------------------------------------------------------
  class tx_sched_model;

    // message table
    bit          valid       [MESSAGES];
    int          length      [MESSAGES];
    int          window      [MESSAGES];
    int          flow        [MESSAGES];
    int          handle      [MESSAGES];
    int          granted     [MESSAGES];
    int          prio        [MESSAGES];
    int          sent        [MESSAGES];
    bit          last_seen   [MESSAGES];
    longint      setup_cycle [MESSAGES];
    longint      first_desc  [MESSAGES];
    longint      last_desc   [MESSAGES];
    grant_record_t grants    [MESSAGES][$];
    int          live;

    completion_t expected [$];
    descriptor_t log [$];
    bit          keep_log;

    // counters since core reset
    longint      grant_drops;
    longint      setup_rejects;
    longint      descriptors;
    longint      completions;
    longint      evictions_low;
    longint      evictions_high;
    longint      bounces_low;
    longint      bounces_high;
    longint      history [4][HISTORY];
    longint      before_reset [4];
    longint      last_core_reset;
    bit          core_in_reset;
    longint      core_reset_start;
    longint      grant_held_cycle;

    // chunk sizes that the scheduler may be using
    int          chunk_allowed [$];

    // axi side
    int          max_chunk_written;
    int          scratch;
    int          rank_entries;

    int          errors;
    int          error_limit;

    function new();
      rank_entries = 128;
      error_limit  = 20;
      keep_log     = 0;
      reset_core(0);
      reset_axi();
      chunk_allowed = '{MAX_BYTES};
    endfunction

    function void error(string text);
      errors++;
      $display("BENCH ERROR at %0t ns: %s", $realtime, text);
    endfunction

    // ----------------------------------------------------------------------
    // Resets
    // ----------------------------------------------------------------------
    function void reset_core(longint cycle);
      before_reset = '{grant_drops, setup_rejects, descriptors, completions};
      for (int i = 0; i < MESSAGES; i++) begin
        valid[i]     = 0;
        last_seen[i] = 0;
      end
      live            = 0;
      expected        = {};
      grant_drops     = 0;
      setup_rejects   = 0;
      descriptors     = 0;
      completions     = 0;
      evictions_low   = 0;
      evictions_high  = 64'hFFFF_FFFF;
      bounces_low     = 0;
      bounces_high    = 64'hFFFF_FFFF;
      last_core_reset = cycle;
      for (int c = 0; c < 4; c++)
        for (int h = 0; h < HISTORY; h++)
          history[c][h] = 0;
      grant_held_cycle = -1;
      add_chunk(MAX_BYTES);
    endfunction

    function void reset_axi();
      max_chunk_written = MAX_BYTES;
      scratch           = 0;
      add_chunk(MAX_BYTES);
    endfunction

    function void add_chunk(int value);
      foreach (chunk_allowed[i])
        if (chunk_allowed[i] == value)
          return;
      chunk_allowed.push_back(value);
    endfunction

    // The list is empty and the written value has been taken up.
    function void settle_chunk();
      chunk_allowed = '{max_chunk_written};
    endfunction

    // ----------------------------------------------------------------------
    // Message state
    // ----------------------------------------------------------------------
    function int limit_of(int id);
      int top;
      top = (granted[id] > window[id]) ? granted[id] : window[id];
      return (top < length[id]) ? top : length[id];
    endfunction

    // The two lanes reach a bank in either order, each lane in its own order,
    // so the bank holds the grants of some prefix of each lane. The state of a
    // set does not depend on the order within it.
    function void state_of(int id, int lane0_count, int lane1_count, output int limit, output int state_prio);
      int seen [2];
      int top;
      top        = 0;
      state_prio = 0;
      seen       = '{0, 0};
      for (int k = 0; k < grants[id].size(); k++) begin
        if (seen[grants[id][k].lane] >= ((grants[id][k].lane == 0) ? lane0_count : lane1_count))
          continue;
        seen[grants[id][k].lane]++;
        if (grants[id][k].offset > top) begin
          top        = grants[id][k].offset;
          state_prio = grants[id][k].prio;
        end else if (grants[id][k].offset == top && grants[id][k].prio > state_prio) begin
          state_prio = grants[id][k].prio;
        end
      end
      top   = (top > window[id]) ? top : window[id];
      limit = (top < length[id]) ? top : length[id];
    endfunction

    // Is there a grant set whose limit covers the chunk, with the chunk's priority,
    // and which either ends the chunk at its limit or leaves the size to MAX_CHUNK?
    function bit chunk_possible(int id, int chunk_end, int chunk_prio, bit size_ok);
      int lanes [2];
      int limit;
      int state_prio;
      lanes = '{0, 0};
      for (int k = 0; k < grants[id].size(); k++)
        lanes[grants[id][k].lane]++;
      for (int a = 0; a <= lanes[0]; a++)
        for (int b = 0; b <= lanes[1]; b++) begin
          state_of(id, a, b, limit, state_prio);
          if (state_prio == chunk_prio && (limit == chunk_end || (size_ok && limit > chunk_end)))
            return 1;
        end
      return 0;
    endfunction

    function bit grantable(int id);
      return valid[id] && limit_of(id) < length[id];
    endfunction

    function bit quiescent();
      return live == 0 && expected.size() == 0;
    endfunction

    function int pending_completions();
      return expected.size();
    endfunction

    // ----------------------------------------------------------------------
    // Input transfers
    // ----------------------------------------------------------------------
    function void on_setup(logic [127:0] word, longint cycle);
      int          id;
      int          setup_length;
      int          setup_window;
      int          setup_flow;
      int          setup_handle;
      completion_t entry;
      id           = int'(word[11:0]);
      setup_length = int'(word[35:12]);
      setup_window = int'(word[51:36]);
      setup_flow   = int'(word[59:52]);
      setup_handle = int'(word[75:60]);

      if (valid[id]) begin
        entry = '{id: id, status: STATUS_BUSY, handle: setup_handle};
        expected.push_back(entry);
        setup_rejects++;
        return;
      end

      if (setup_length == 0) begin
        entry = '{id: id, status: STATUS_EMPTY, handle: setup_handle};
        expected.push_back(entry);
        return;
      end

      valid[id]       = 1;
      live++;
      length[id]      = setup_length;
      window[id]      = setup_window;
      flow[id]        = setup_flow;
      handle[id]      = setup_handle;
      granted[id]     = 0;
      prio[id]        = 0;
      sent[id]        = 0;
      last_seen[id]   = 0;
      setup_cycle[id] = cycle;
      first_desc[id]  = -1;
      last_desc[id]   = -1;
      grants[id]      = {};
    endfunction

    function void on_grant(logic [63:0] word, int lane, longint cycle);
      grant_record_t record;
      int id;
      int offset;
      int grant_prio;
      int grant_flow;
      id         = int'(word[11:0]);
      offset     = int'(word[35:12]);
      grant_prio = int'(word[38:36]);
      grant_flow = int'(word[46:39]);

      if (!valid[id] || grant_flow != flow[id]) begin
        grant_drops++;
        return;
      end

      if (offset > granted[id])
        prio[id] = grant_prio;
      else if (offset == granted[id] && grant_prio > prio[id])
        prio[id] = grant_prio;
      if (offset > granted[id])
        granted[id] = offset;
      record = '{lane: lane, offset: offset, prio: grant_prio};
      grants[id].push_back(record);
    endfunction

    // ----------------------------------------------------------------------
    // Output transfers
    // ----------------------------------------------------------------------
    function void on_descriptor(logic [95:0] word, longint cycle);
      descriptor_t d;
      int          chunk_end;
      bit          chunk_ok;
      int          chunk_top;
      d = decode_descriptor(word, cycle);

      if (d.sequence_number != int'(descriptors % 2048))
        error($sformatf("descriptor sequence %0d, expected %0d (id %0h)",
                        d.sequence_number, descriptors % 2048, d.id));
      descriptors++;
      if (keep_log)
        log.push_back(d);

      if (!valid[d.id] || last_seen[d.id]) begin
        error($sformatf("descriptor for id %0h that has nothing to send (offset %0d bytes %0d)",
                        d.id, d.offset, d.bytes));
        return;
      end

      chunk_end = d.offset + d.bytes;
      chunk_top = 0;
      chunk_ok  = (chunk_end == length[d.id]);
      foreach (chunk_allowed[i]) begin
        if (d.bytes == chunk_allowed[i])
          chunk_ok = 1;
        if (chunk_allowed[i] > chunk_top)
          chunk_top = chunk_allowed[i];
      end

      if (d.bytes == 0 || d.bytes > chunk_top)
        error($sformatf("id %0h: descriptor of %0d bytes", d.id, d.bytes));
      else if (!chunk_possible(d.id, chunk_end, d.prio, chunk_ok))
        error($sformatf("id %0h: chunk of %0d bytes at %0d with priority %0d fits no set of its grants",
                        d.id, d.bytes, d.offset, d.prio));
      if (d.offset != sent[d.id])
        error($sformatf("id %0h: descriptor offset %0d, expected %0d", d.id, d.offset, sent[d.id]));
      if (chunk_end > limit_of(d.id))
        error($sformatf("id %0h: descriptor ends at %0d beyond the limit %0d",
                        d.id, chunk_end, limit_of(d.id)));
      if (d.remaining != length[d.id] - chunk_end)
        error($sformatf("id %0h: remaining %0d, expected %0d",
                        d.id, d.remaining, length[d.id] - chunk_end));
      if (d.last != (d.remaining == 0) || d.last != (chunk_end == length[d.id]))
        error($sformatf("id %0h: last %0b with remaining %0d", d.id, d.last, d.remaining));
      if (d.flow != flow[d.id])
        error($sformatf("id %0h: flow %0h, expected %0h", d.id, d.flow, flow[d.id]));

      sent[d.id] = chunk_end;
      if (first_desc[d.id] < 0)
        first_desc[d.id] = cycle;
      if (chunk_end >= length[d.id]) begin
        last_seen[d.id] = 1;
        last_desc[d.id] = cycle;
      end
    endfunction

    function void on_completion(logic [31:0] word, longint cycle);
      int id;
      int status;
      int completion_handle;
      bit found;
      id                = int'(word[11:0]);
      status            = int'(word[13:12]);
      completion_handle = int'(word[29:14]);
      completions++;

      if (word[31:30] != 2'b00)
        error($sformatf("completion %h has reserved bits set", word));

      if (status == STATUS_SENT) begin
        if (!valid[id])
          error($sformatf("completion sent for id %0h that is not set up", id));
        else if (!last_seen[id])
          error($sformatf("completion for id %0h before its last descriptor (sent %0d of %0d)",
                          id, sent[id], length[id]));
        else begin
          if (completion_handle != handle[id])
            error($sformatf("completion for id %0h: handle %0h, expected %0h",
                            id, completion_handle, handle[id]));
          valid[id] = 0;
          live--;
        end
        return;
      end

      found = 0;
      foreach (expected[i]) begin
        if (!found && expected[i].id == id && expected[i].status == status &&
            expected[i].handle == completion_handle) begin
          expected.delete(i);
          found = 1;
        end
      end
      if (!found)
        error($sformatf("unexpected completion id %0h status %0d handle %0h",
                        id, status, completion_handle));
    endfunction

    // ----------------------------------------------------------------------
    // Grant lane held by ready
    // ----------------------------------------------------------------------
    // The testbench reports each edge at which a lane was valid and not ready
    // while init_done was 1. STATUS[3] is 1 from the next edge on.
    function void on_grant_held(longint cycle);
      if (grant_held_cycle < 0)
        grant_held_cycle = cycle;
    endfunction

    function bit grant_held();
      return grant_held_cycle >= 0;
    endfunction

    // ----------------------------------------------------------------------
    // Counter history, for reads that race the traffic
    // ----------------------------------------------------------------------
    function void record_cycle(longint cycle);
      int slot;
      slot = int'(cycle % HISTORY);
      history[0][slot] = grant_drops;
      history[1][slot] = setup_rejects;
      history[2][slot] = descriptors;
      history[3][slot] = completions;
    endfunction

    function longint counter_now(int which);
      case (which)
        0:       return grant_drops;
        1:       return setup_rejects;
        2:       return descriptors;
        default: return completions;
      endcase
    endfunction

    // ----------------------------------------------------------------------
    // Registers
    // ----------------------------------------------------------------------
    function logic [1:0] write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      logic [31:0] merged;
      logic [31:0] current;
      case (address[11:2])
        10'h002: begin
          current = 32'(max_chunk_written);
          for (int b = 0; b < 4; b++)
            merged[8*b +: 8] = strobe[b] ? data[8*b +: 8] : current[8*b +: 8];
          if (merged == 0 || merged > MAX_BYTES)
            return RESP_SLVERR;
          max_chunk_written = int'(merged);
          add_chunk(max_chunk_written);
          return RESP_OKAY;
        end
        10'h00A: begin
          current = scratch;
          for (int b = 0; b < 4; b++)
            merged[8*b +: 8] = strobe[b] ? data[8*b +: 8] : current[8*b +: 8];
          scratch = merged;
          return RESP_OKAY;
        end
        10'h000, 10'h001, 10'h003, 10'h004, 10'h005, 10'h006, 10'h007, 10'h008, 10'h009:
          return RESP_SLVERR;
        default:
          return RESP_DECERR;
      endcase
    endfunction

    function logic [31:0] capability();
      return {16'd256, 8'd16, 8'(rank_entries)};
    endfunction

    function bit mapped(logic [11:0] address);
      return address[11:2] <= 10'h00A;
    endfunction

    // Checks a read response. Registers of the core domain are compared with the
    // range that the counters covered between the read request and its answer.
    function void check_read(logic [11:0] address, logic [31:0] data, logic [1:0] response,
                             longint request_cycle, longint answer_cycle);
      longint low;
      longint high;
      longint since;
      int     which;
      string  name;

      if (!mapped(address)) begin
        if (response != RESP_DECERR || data != 0)
          error($sformatf("read of unmapped %03h: data %h resp %0d", address, data, response));
        return;
      end
      if (response != RESP_OKAY)
        error($sformatf("read of %03h answered resp %0d", address, response));

      since = request_cycle - COUNTER_LAG;
      case (address[11:2])
        10'h000: if (data != VERSION_VALUE)
                   error($sformatf("VERSION read %h", data));
        10'h001: if (data != capability())
                   error($sformatf("CAPABILITY read %h, expected %h", data, capability()));
        10'h002: if (data != 32'(max_chunk_written))
                   error($sformatf("MAX_CHUNK read %h, expected %h", data, max_chunk_written));
        10'h00A: if (data != 32'(scratch))
                   error($sformatf("SCRATCH read %h, expected %h", data, scratch));
        10'h003: begin
          if (data[31:16] != 0 || data[7:4] != 0 || data[15:8] > rank_entries)
            error($sformatf("STATUS read %h", data));
          // A read requested within two edges of a core reset may still see the old bit.
          if (data[3] && request_cycle >= last_core_reset + 2 &&
              (grant_held_cycle < 0 || grant_held_cycle >= answer_cycle))
            error($sformatf("STATUS read %h with grant_held set and no lane held since core reset", data));
          if (!data[3] && grant_held_cycle >= 0 && grant_held_cycle < request_cycle)
            error($sformatf("STATUS read %h with grant_held clear, lane held at %0d", data, grant_held_cycle));
          if (core_in_reset && request_cycle >= core_reset_start + 4 && data != 0)
            error($sformatf("STATUS read %h during core reset", data));
        end
        10'h008, 10'h009: begin
          name = (address[11:2] == 10'h008) ? "EVICTIONS" : "BOUNCES";
          low  = (address[11:2] == 10'h008) ? evictions_low  : bounces_low;
          high = (address[11:2] == 10'h008) ? evictions_high : bounces_high;
          if (core_in_reset && request_cycle >= core_reset_start + 4) begin
            low  = 0;
            high = 0;
          end
          if (longint'(data) < low || longint'(data) > high)
            error($sformatf("%s read %0d, expected %0d..%0d", name, data, low, high));
        end
        default: begin
          which = int'(address[11:2]) - 4;
          high  = counter_now(which);
          if (since <= last_core_reset || answer_cycle - since >= HISTORY)
            low = 0;
          else
            low = history[which][int'(since % HISTORY)];
          // A read taken before the reset reached the counters sees the old count.
          if (last_core_reset >= request_cycle - 2 && last_core_reset <= answer_cycle) begin
            low  = 0;
            high = (before_reset[which] > high) ? before_reset[which] : high;
          end
          if (core_in_reset && request_cycle >= core_reset_start + 4) begin
            low  = 0;
            high = 0;
          end
          if (longint'(data) < low || longint'(data) > high)
            error($sformatf("counter %03h read %0d, expected %0d..%0d (request at %0d, answer at %0d, core reset at %0d in reset %0b)",
                            address, data, low, high, request_cycle, answer_cycle, core_reset_start, core_in_reset));
        end
      endcase
    endfunction

    function logic [31:0] expected_counter(logic [11:0] address);
      case (address[11:2])
        10'h004: return 32'(grant_drops);
        10'h005: return 32'(setup_rejects);
        10'h006: return 32'(descriptors);
        10'h007: return 32'(completions);
        default: return 32'hDEAD_BEEF;
      endcase
    endfunction

  endclass

  // ------------------------------------------------------------------------
  // Ranked order of an idle list
  // ------------------------------------------------------------------------
  // Predicts descriptor order and edges when every message enters the list
  // from a grant on an idle bank, one insert an at_edge, with the descriptor lane
  // always ready. The insert lands at grant at_edge + 7 and sees the head's key
  // after the chunk sent at that at_edge; the chunk reaches the pins 3 edges later.
  typedef struct {
    int     id;
    int     key;
    int     credit;
    int     sent;
    longint insert_edge;
  } entry_t;

  class rank_predictor;
    entry_t arrivals [$];
    entry_t list [$];
    descriptor_t predicted [$];
    int     max_chunk;

    function new();
      max_chunk = MAX_BYTES;
    endfunction

    function void clear();
      arrivals  = {};
      list      = {};
      predicted = {};
    endfunction

    function void add(int id, int key, int credit, int sent, longint grant_edge);
      entry_t e;
      e = '{id: id, key: key, credit: credit, sent: sent, insert_edge: grant_edge + 7};
      arrivals.push_back(e);
    endfunction

    function void run();
      longint      at_edge;
      longint      last_edge;
      int          chunk;
      int          place;
      descriptor_t d;
      entry_t      head;

      last_edge = 0;
      foreach (arrivals[i])
        if (arrivals[i].insert_edge > last_edge)
          last_edge = arrivals[i].insert_edge;
      at_edge = (arrivals.size() > 0) ? arrivals[0].insert_edge : 0;
      foreach (arrivals[i])
        if (arrivals[i].insert_edge < at_edge)
          at_edge = arrivals[i].insert_edge;

      while (at_edge <= last_edge || list.size() > 0) begin
        if (list.size() > 0) begin
          head  = list[0];
          chunk = max_chunk;
          if (head.credit < chunk)
            chunk = head.credit;
          if (head.key < chunk)
            chunk = head.key;
          d.id        = head.id;
          d.offset    = head.sent;
          d.bytes     = chunk;
          d.last      = (head.key == chunk);
          d.remaining = head.key - chunk;
          d.cycle     = at_edge + 3;
          predicted.push_back(d);
          head.key    -= chunk;
          head.credit -= chunk;
          head.sent   += chunk;
          if (head.key == 0 || head.credit == 0)
            void'(list.pop_front());
          else
            list[0] = head;
        end

        foreach (arrivals[i]) begin
          if (arrivals[i].insert_edge == at_edge) begin
            place = list.size();
            for (int p = list.size() - 1; p >= 0; p--)
              if (list[p].key > arrivals[i].key)
                place = p;
            list.insert(place, arrivals[i]);
          end
        end
        at_edge++;
      end
    endfunction
  endclass

endpackage

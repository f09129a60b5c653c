// ============================================================================
// tx_sched_tb.sv -- self-checking top-level testbench of tx_sched
// ============================================================================

`timescale 1ns/1ps

module tx_sched_tb;

  import tx_sched_model_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Both clocks change in one process at the same time step, so no delta
  // ordering separates the two domains at a shared rising edge.
  real    period_ns;
  logic   core_clk;
  logic   axi_clk;
  bit     axi_rise;

  initial begin
    longint edge_count;
    period_ns = 0.851;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk   = 1'b0;
    axi_clk    = 1'b0;
    axi_rise   = 1'b0;
    edge_count = 0;
    forever begin
      #(period_ns * (real'(edge_count) + 1.0) - $realtime);
      axi_rise = !axi_clk;
      axi_clk  = !axi_clk;
      core_clk = 1'b1;
      edge_count++;
      #(period_ns * (real'(edge_count) + 0.5) - $realtime);
      core_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         core_rst_n;
  logic         axi_rst_n;
  logic         grant0_valid;
  logic         grant0_ready;
  logic [63:0]  grant0_data;
  logic         grant1_valid;
  logic         grant1_ready;
  logic [63:0]  grant1_data;
  logic         setup_valid = 1'b0;
  logic         setup_ready;
  logic [127:0] setup_data  = '0;
  logic         cmpl_valid;
  logic         cmpl_ready = 1'b1;
  logic [31:0]  cmpl_data;
  logic         desc_valid;
  logic         desc_ready = 1'b1;
  logic [95:0]  desc_data;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  tx_sched dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .grant0_valid  (grant0_valid),
    .grant0_ready  (grant0_ready),
    .grant0_data   (grant0_data),
    .grant1_valid  (grant1_valid),
    .grant1_ready  (grant1_ready),
    .grant1_data   (grant1_data),
    .setup_valid   (setup_valid),
    .setup_ready   (setup_ready),
    .setup_data    (setup_data),
    .cmpl_valid    (cmpl_valid),
    .cmpl_ready    (cmpl_ready),
    .cmpl_data     (cmpl_data),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  logic core_armed = 1'b0;
  logic axi_armed  = 1'b0;

  tx_sched_port_checks port_checks (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_armed    (core_armed),
    .axi_armed     (axi_armed),
    .grant0_valid  (grant0_valid),
    .grant0_data   (grant0_data),
    .grant0_ready  (grant0_ready),
    .grant1_valid  (grant1_valid),
    .grant1_data   (grant1_data),
    .grant1_ready  (grant1_ready),
    .setup_valid   (setup_valid),
    .setup_ready   (setup_ready),
    .cmpl_valid    (cmpl_valid),
    .cmpl_ready    (cmpl_ready),
    .cmpl_data     (cmpl_data),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .s_axi_awready (s_axi_awready),
    .s_axi_wready  (s_axi_wready),
    .s_axi_arready (s_axi_arready),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Design parameters
  // ==========================================================================
  // The completion store takes its slot from the low bits of its pointers, so a
  // depth that is not a power of two loses completions. The check runs at time 0
  // rather than at elaboration, because Verilator with -Wno-fatal only warns on an
  // elaboration $fatal and the run would go on.
  initial begin
    if ((tx_sched_pkg::CMPL_QUEUE & (tx_sched_pkg::CMPL_QUEUE - 1)) != 0) begin
      $display("BENCH ERROR: completion store depth CMPL_QUEUE = %0d is not a power of two",
               tx_sched_pkg::CMPL_QUEUE);
      $display("BENCH FAIL");
      $finish(0);
    end
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================
  tx_sched_model model;
  string         test_name;
  int unsigned   seed;
  int unsigned   random_state;
  longint        cycle;
  longint        cycle_limit;
  event          cycle_done;
  bit            last_edge_axi;

  function automatic int unsigned rand32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int urand(int span);
    if (span <= 1)
      return 0;
    return int'(rand32() % span);
  endfunction

  function automatic int urange(int low, int high);
    return low + urand(high - low + 1);
  endfunction

  function automatic int min2(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max2(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // --------------------------------------------------------------------------
  // Reset tracking
  // --------------------------------------------------------------------------
  // core_low counts edges at which core_rst_n has been sampled low (1 at e0).
  int      core_low;
  int      axi_low;
  bit      core_low_prev [2];
  bit      axi_low_prev [2];
  bit      core_checks;
  bit      axi_checks;
  int      core_high_run;
  int      axi_high_run;
  longint  core_release_cycle;
  longint  axi_release_cycle;
  bit      core_ready_pending;
  bit      axi_ready_pending;
  bit      grant0_seen;
  bit      grant1_seen;
  bit      setup_seen;
  bit      aw_seen;
  bit      w_seen;
  bit      ar_seen;
  int      core_resets;
  int      axi_resets;
  bit      init_seen;
  logic    grant_valid_before [2];
  event    core_reset_hit;
  event    axi_reset_hit;

  // --------------------------------------------------------------------------
  // Core lane drivers
  // --------------------------------------------------------------------------
  typedef struct {
    logic [63:0] word;
    int          gap;
  } grant_item_t;

  typedef struct {
    logic [127:0] word;
    bit           auto_setup;
    int           gap;
  } setup_item_t;

  localparam int READY_ON      = 0;
  localparam int READY_OFF     = 1;
  localparam int READY_RANDOM  = 2;
  localparam int READY_PATTERN = 3;
  localparam int READY_TOGGLE  = 4;

  grant_item_t grant_queue [2][$];
  setup_item_t setup_queue [$];
  logic        grant_valid_q [2] = '{1'b0, 1'b0};
  logic [63:0] grant_data_q [2]  = '{64'd0, 64'd0};
  int          grant_gap [2];
  bit          grant_loaded [2];
  bit          setup_loaded;
  bit          setup_auto_current;
  int          setup_gap;
  int          desc_ready_mode;
  int          cmpl_ready_mode;
  int          bready_mode;
  int          rready_mode;
  int          desc_ready_pct;
  int          cmpl_ready_pct;
  int          bready_pct;
  int          rready_pct;
  int          pattern_step [4];

  assign grant0_valid = grant_valid_q[0];
  assign grant0_data  = grant_data_q[0];
  assign grant1_valid = grant_valid_q[1];
  assign grant1_data  = grant_data_q[1];

  // transfer bookkeeping
  longint      grant_cycle [4096];
  longint      grant_issue_cycle [4096];
  longint      grant_transfers;
  longint      lane_idle_cycles;
  longint      lane_stall_cycles;
  longint      desc_transfers;
  longint      cmpl_transfers;
  longint      setup_transfers;

  // ids in use by the bench
  bit          id_claimed [4096];
  bit          id_reserved [4096];
  int          grant_pending [4096];
  int          planned_granted [4096];
  bit          full_loaded [4096];
  longint      grant_after [4096];
  longint      no_full_until [4096];
  bit          auto_id [4096];
  int          grantable [$];
  int          setups_in_flight;

  // --------------------------------------------------------------------------
  // Traffic generator settings
  // --------------------------------------------------------------------------
  localparam int SHAPE_WORKLOAD = 0;
  localparam int SHAPE_LIGHT    = 1;

  bit          grant_auto;
  int          grant_auto_pct;
  bit          grant_finish;
  int          grant_drop_pct;
  int          grant_beyond_pct;
  bit          setup_auto;
  int          setup_auto_pct;
  int          live_target;
  int          grantable_target;
  int          shape_mode;
  int          empty_setup_pct;
  int          busy_setup_pct;
  longint      grant_fallbacks;
  int          drop_id;
  int          trace_id;
  int          grant_delay;
  int          full_grant_gap;
  bit          verbose;
  bit          trace_axi;
  int          grant_step;
  bit          spread_ids;
  bit          measuring;
  int          setup_bank_turn;

  // ==========================================================================
  // Register interface driver
  // ==========================================================================
  typedef struct {
    int          tag;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } axi_item_t;

  typedef struct {
    int          tag;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    longint      cycle;
  } axi_pending_t;

  axi_item_t    aw_queue [$];
  axi_item_t    w_queue [$];
  axi_item_t    ar_queue [$];
  axi_pending_t aw_fifo [$];
  axi_pending_t w_fifo [$];
  axi_pending_t write_pending [$];
  axi_pending_t read_pending [$];
  logic         aw_valid_q = 1'b0;
  logic [11:0]  aw_addr_q  = '0;
  int           aw_tag_q;
  logic         w_valid_q  = 1'b0;
  logic [31:0]  w_data_q   = '0;
  logic [3:0]   w_strb_q   = '0;
  int           w_tag_q;
  logic         ar_valid_q = 1'b0;
  logic [11:0]  ar_addr_q  = '0;
  int           ar_tag_q;
  int           axi_next_tag;
  int           axi_gap_pct;
  bit           axi_auto;
  int           axi_auto_pct;
  bit           axi_auto_max_chunk;
  bit           axi_check_tag [int];
  logic [1:0]   b_result [int];
  logic [33:0]  r_result [int];
  bit           axi_discarded [int];
  int           busy_address [int];
  longint       axi_reads;
  longint       axi_writes;

  assign s_axi_awvalid = aw_valid_q;
  assign s_axi_awaddr  = aw_addr_q;
  assign s_axi_wvalid  = w_valid_q;
  assign s_axi_wdata   = w_data_q;
  assign s_axi_wstrb   = w_strb_q;
  assign s_axi_arvalid = ar_valid_q;
  assign s_axi_araddr  = ar_addr_q;

  // ==========================================================================
  // Ready patterns
  // ==========================================================================
  function automatic logic next_ready(int which, int mode, int pct);
    case (mode)
      READY_ON:      return 1'b1;
      READY_OFF:     return 1'b0;
      READY_RANDOM:  return urand(100) < pct;
      READY_TOGGLE: begin
        pattern_step[which] = (pattern_step[which] + 1) % 2;
        return pattern_step[which] == 0;
      end
      default: begin
        pattern_step[which] = (pattern_step[which] + 1) % 5;
        return pattern_step[which] != 2;
      end
    endcase
  endfunction

  // ==========================================================================
  // Traffic generators
  // ==========================================================================
  function automatic int alloc_id(int bank);
    int id;
    for (int attempt = 0; attempt < 4000; attempt++) begin
      id = (bank < 0) ? urand(4096) : ((urand(256) << 4) | bank);
      if (!id_claimed[id] && !id_reserved[id] && !model.valid[id] && grant_pending[id] == 0)
        return id;
    end
    model.error("no free message id left");
    return 0;
  endfunction

  function automatic void pick_shape(output int length, output int window);
    int r;
    r = urand(100);
    if (shape_mode == SHAPE_WORKLOAD) begin
      if (r < 15) begin
        length = urange(1, 4096);
        window = urand(2) ? length : 0;
      end else if (r < 40) begin
        length = urange(8192, 32768);
        window = urange(1, 4096);
      end else if (r < 80) begin
        length = urange(16384, 65536);
        window = urand(16384);
      end else begin
        length = urange(65536, 131072);
        window = urand(65536);
      end
    end else begin
      length = urange(1, 12000);
      window = urand(2) ? length : urand(length);
    end
  endfunction

  // Grants keep the model's limit below the length until the one full grant,
  // which goes out last, so a grant never meets an ID that has completed.
  function automatic bit make_grant(int lane, output logic [63:0] word);
    int id;
    int index;
    int offset;
    int prio;
    int flow;
    int top;

    if (grant_drop_pct > 0 && urand(100) < grant_drop_pct) begin
      word = grant_word(drop_id, urand(1 << 24), urand(8), urand(256));
      return 1;
    end

    for (int attempt = 0; attempt < 12; attempt++) begin
      if (grantable.size() == 0)
        break;
      index = urand(grantable.size());
      id    = grantable[index];
      if (!model.valid[id] || full_loaded[id] || model.last_seen[id]) begin
        grantable.delete(index);
        continue;
      end
      if (cycle < grant_after[id])
        continue;

      top  = planned_granted[id];
      prio = urand(8);
      flow = model.flow[id];
      if (grant_finish) begin
        if (grant_pending[id] != 0 || cycle < no_full_until[id] ||
            cycle < grant_issue_cycle[id] + full_grant_gap)
          continue;
        offset = model.length[id];
      end else if (urand(100) < 35) begin
        offset = max2(0, top - urand(2048));
      end else begin
        offset = top + urange(1, grant_step);
      end

      if (offset >= model.length[id]) begin
        if (grant_pending[id] != 0 || cycle < no_full_until[id] ||
            cycle < grant_issue_cycle[id] + full_grant_gap) begin
          offset = top;
        end else begin
          full_loaded[id] = 1;
          grantable.delete(index);
          if (urand(100) < grant_beyond_pct)
            offset = urange(model.length[id], (1 << 24) - 1);
          else
            offset = model.length[id];
        end
      end

      if (offset > planned_granted[id])
        planned_granted[id] = min2(offset, model.length[id]);
      grant_pending[id]++;
      grant_issue_cycle[id] = cycle;
      word = grant_word(id, offset, prio, flow);
      return 1;
    end

    if (grant_finish)
      return 0;

    // Nothing safe to raise: a grant for a reserved free ID keeps the lane busy.
    grant_fallbacks++;
    word = grant_word(drop_id, urand(1 << 24), urand(8), urand(256));
    return 1;
  endfunction

  function automatic bit make_setup(output setup_item_t item);
    int id;
    int length;
    int window;
    int r;

    r = urand(100);
    if (r < busy_setup_pct && grantable.size() > 0) begin
      id = grantable[urand(grantable.size())];
      if (model.valid[id] && !full_loaded[id] && !model.last_seen[id] &&
          cycle >= grant_after[id] && model.limit_of(id) < model.length[id]) begin
        no_full_until[id] = cycle + 200;
        item.word       = setup_word(id, urange(1, 50000), urand(65536), urand(256), urand(65536));
        item.auto_setup = 0;
        item.gap        = 0;
        return 1;
      end
    end

    if (model.live + setups_in_flight >= live_target && grantable.size() >= grantable_target)
      return 0;

    // The workload takes the banks in turn for new messages, at a random
    // index, so that live messages spread evenly over the banks.
    if (spread_ids) begin
      id = alloc_id(setup_bank_turn);
      setup_bank_turn = (setup_bank_turn + 1) % 16;
    end else begin
      id = alloc_id(-1);
    end
    id_claimed[id] = 1;
    if (r >= 100 - empty_setup_pct) begin
      length = 0;
      window = urand(65536);
    end else begin
      pick_shape(length, window);
    end
    item.word       = setup_word(id, length, window, urand(256), urand(65536));
    item.auto_setup = 1;
    item.gap        = 0;
    setups_in_flight++;
    return 1;
  endfunction

  function automatic bit make_axi(output bit is_write, output axi_item_t item);
    int          r;
    logic [11:0] address;
    int          choice;

    r = urand(100);
    item.strobe = 4'hF;
    item.data   = rand32();
    if (r < 55) begin
      is_write = 0;
      choice   = urand(14);
      address  = (choice < 11) ? 12'(choice * 4) : 12'(urange(11, 1023) * 4);
      address  = address | 12'(urand(4));
    end else begin
      is_write = 1;
      choice   = urand(10);
      if (choice < 5) begin
        address     = 12'h028;
        item.strobe = 4'(urand(16));
      end else if (choice < 7) begin
        address = 12'(urand(10) * 4);
        if (address == 12'h008)
          address = 12'h00C;
      end else if (choice < 8) begin
        address = 12'(urange(11, 1023) * 4);
      end else if (axi_auto_max_chunk) begin
        address = 12'h008;
        case (urand(8))
          0:       item.data = 0;
          1:       item.data = 5000;
          2:       item.data = 1024;
          3:       item.data = 1500;
          4:       item.data = 2048;
          5:       item.data = 3000;
          default: item.data = 4096;
        endcase
      end else begin
        address = 12'h028;
      end
    end

    if (busy_address.exists(int'(address[11:2])))
      return 0;
    item.address = address;
    return 1;
  endfunction

  // ==========================================================================
  // Per-edge monitor and drivers
  // ==========================================================================
  task automatic flush_core_lanes();
    grant_queue[0] = {};
    grant_queue[1] = {};
    setup_queue    = {};
    grantable      = {};
    for (int i = 0; i < 4096; i++) begin
      id_claimed[i]      = 0;
      id_reserved[i]     = 0;
      grant_pending[i]   = 0;
      planned_granted[i] = 0;
      full_loaded[i]     = 0;
      auto_id[i]         = 0;
      no_full_until[i]   = 0;
    end
    setups_in_flight = 0;
    id_claimed[drop_id] = 1;
    grant_valid_q[0] <= 1'b0;
    grant_valid_q[1] <= 1'b0;
    setup_valid      <= 1'b0;
    grant_loaded[0]   = 0;
    grant_loaded[1]   = 0;
    setup_loaded      = 0;
  endtask

  task automatic flush_axi();
    foreach (aw_fifo[i])       axi_discarded[aw_fifo[i].tag] = 1;
    foreach (w_fifo[i])        axi_discarded[w_fifo[i].tag] = 1;
    foreach (write_pending[i]) axi_discarded[write_pending[i].tag] = 1;
    foreach (read_pending[i])  axi_discarded[read_pending[i].tag] = 1;
    foreach (aw_queue[i])      axi_discarded[aw_queue[i].tag] = 1;
    foreach (ar_queue[i])      axi_discarded[ar_queue[i].tag] = 1;
    if (aw_valid_q) axi_discarded[aw_tag_q] = 1;
    if (w_valid_q)  axi_discarded[w_tag_q] = 1;
    if (ar_valid_q) axi_discarded[ar_tag_q] = 1;
    aw_fifo       = {};
    w_fifo        = {};
    write_pending = {};
    read_pending  = {};
    aw_queue      = {};
    w_queue       = {};
    ar_queue      = {};
    busy_address.delete();
    aw_valid_q <= 1'b0;
    w_valid_q  <= 1'b0;
    ar_valid_q <= 1'b0;
  endtask

  function automatic void release_address(logic [11:0] address);
    int key;
    key = int'(address[11:2]);
    if (busy_address.exists(key)) begin
      busy_address[key]--;
      if (busy_address[key] <= 0)
        busy_address.delete(key);
    end
  endfunction

  task automatic monitor_core();
    bit  grant_xfer [2];
    bit  setup_xfer;
    bit  desc_xfer;
    bit  cmpl_xfer;
    bit  forbidden;
    int  id;

    grant_xfer[0] = grant_valid_q[0] && grant0_ready === 1'b1;
    grant_xfer[1] = grant_valid_q[1] && grant1_ready === 1'b1;
    setup_xfer    = setup_valid && setup_ready === 1'b1;
    desc_xfer     = desc_valid === 1'b1 && desc_ready;
    cmpl_xfer     = cmpl_valid === 1'b1 && cmpl_ready;
    forbidden     = core_low_prev[0] && core_low_prev[1];

    if (!core_checks)
      return;

    if (forbidden && (grant_xfer[0] || grant_xfer[1] || setup_xfer || desc_xfer || cmpl_xfer))
      model.error($sformatf("core transfer while core reset acts (grant %0b%0b setup %0b desc %0b cmpl %0b)",
                            grant_xfer[1], grant_xfer[0], setup_xfer, desc_xfer, cmpl_xfer));

    if (core_ready_pending) begin
      if (grant0_ready === 1'b1) grant0_seen = 1;
      if (grant1_ready === 1'b1) grant1_seen = 1;
      if (setup_ready === 1'b1)  setup_seen  = 1;
      if ((grant0_ready === 1'b1 || grant1_ready === 1'b1 || setup_ready === 1'b1) &&
          cycle - core_release_cycle < 256)
        model.error($sformatf("grant or setup ready %0d edges after core reset release, before the sweep",
                              cycle - core_release_cycle));
      if (grant0_seen && grant1_seen && setup_seen)
        core_ready_pending = 0;
      else if (cycle - core_release_cycle > 300) begin
        model.error("grant or setup ready not up within 300 cycles of core reset release");
        core_ready_pending = 0;
      end
    end

    if (trace_id >= 0) begin
      if (desc_xfer && desc_data[11:0] == trace_id)
        $display("trace %0d: descriptor offset %0d bytes %0d prio %0d last %0b", cycle,
                 desc_data[35:12], desc_data[48:36], desc_data[51:49], desc_data[60]);
      if (cmpl_xfer && cmpl_data[11:0] == trace_id)
        $display("trace %0d: completion status %0d handle %h", cycle, cmpl_data[13:12], cmpl_data[29:14]);
      if (setup_xfer && setup_data[11:0] == trace_id)
        $display("trace %0d: setup length %0d window %0d flow %h", cycle,
                 setup_data[35:12], setup_data[51:36], setup_data[59:52]);
      for (int lane = 0; lane < 2; lane++)
        if (grant_xfer[lane] && grant_data_q[lane][11:0] == trace_id)
          $display("trace %0d: grant lane %0d offset %0d prio %0d flow %h", cycle, lane,
                   grant_data_q[lane][35:12], grant_data_q[lane][38:36], grant_data_q[lane][46:39]);
    end

    if (desc_xfer) begin
      model.on_descriptor(desc_data, cycle);
      desc_transfers++;
    end

    if (cmpl_xfer) begin
      id = int'(cmpl_data[11:0]);
      model.on_completion(cmpl_data, cycle);
      cmpl_transfers++;
      if (cmpl_data[13:12] != STATUS_BUSY && !model.valid[id]) begin
        id_claimed[id]      = 0;
        planned_granted[id] = 0;
        full_loaded[id]     = 0;
        auto_id[id]         = 0;
      end
    end

    if (setup_xfer) begin
      id = int'(setup_data[11:0]);
      model.on_setup(setup_data, cycle);
      setup_transfers++;
      if (setup_auto_current) begin
        setups_in_flight--;
        if (model.valid[id] && model.setup_cycle[id] == cycle &&
            model.window[id] < model.length[id]) begin
          auto_id[id]         = 1;
          grant_after[id]     = cycle + grant_delay;
          planned_granted[id] = 0;
          full_loaded[id]     = 0;
          no_full_until[id]   = 0;
          grantable.push_back(id);
        end
      end
    end

    for (int lane = 0; lane < 2; lane++) begin
      if (!grant_valid_q[lane])
        lane_idle_cycles++;
      else if (!grant_xfer[lane])
        lane_stall_cycles++;
      if (grant_xfer[lane]) begin
        id = int'(grant_data_q[lane][11:0]);
        model.on_grant(grant_data_q[lane], lane, cycle);
        grant_cycle[id] = cycle;
        grant_transfers++;
        if (grant_pending[id] > 0)
          grant_pending[id]--;
      end
    end
  endtask

  // The readies rise one edge after init_done, so a lane valid at the edge
  // before the first ready of a core reset counts as held. From e2 of the
  // next core reset init_done is 0 again.
  task automatic monitor_grant_held();
    bit ready [2];
    ready[0] = grant0_ready === 1'b1;
    ready[1] = grant1_ready === 1'b1;
    if (core_low >= 3)
      init_seen = 0;
    if (!init_seen && core_low == 0 && (ready[0] || ready[1])) begin
      init_seen = 1;
      if (grant_valid_before[0] || grant_valid_before[1])
        model.on_grant_held(cycle - 1);
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (init_seen && grant_valid_q[lane] && !ready[lane])
        model.on_grant_held(cycle);
      grant_valid_before[lane] = grant_valid_q[lane];
    end
  endtask

  task automatic drive_core();
    bit          grant_xfer [2];
    bit          setup_xfer;
    grant_item_t grant_item;
    setup_item_t setup_item;
    logic [63:0] word;

    grant_xfer[0] = grant_valid_q[0] && grant0_ready === 1'b1;
    grant_xfer[1] = grant_valid_q[1] && grant1_ready === 1'b1;
    setup_xfer    = setup_valid && setup_ready === 1'b1;

    for (int lane = 0; lane < 2; lane++) begin
      if (!grant_valid_q[lane] || grant_xfer[lane]) begin
        if (grant_queue[lane].size() > 0) begin
          if (grant_queue[lane][0].gap > 0) begin
            grant_queue[lane][0].gap--;
            grant_valid_q[lane] <= 1'b0;
            grant_data_q[lane]  <= 64'(rand32());
            grant_loaded[lane]   = 0;
          end else begin
            grant_item = grant_queue[lane].pop_front();
            grant_valid_q[lane] <= 1'b1;
            grant_data_q[lane]  <= grant_item.word;
            grant_loaded[lane]   = 1;
          end
        end else if (grant_auto && core_checks && core_low == 0 && urand(100) < grant_auto_pct &&
                     make_grant(lane, word)) begin
          grant_valid_q[lane] <= 1'b1;
          grant_data_q[lane]  <= word;
          grant_loaded[lane]   = 1;
        end else begin
          grant_valid_q[lane] <= 1'b0;
          grant_data_q[lane]  <= {32'(rand32()), 32'(rand32())};
          grant_loaded[lane]   = 0;
        end
      end
    end

    if (!setup_valid || setup_xfer) begin
      if (setup_queue.size() > 0) begin
        if (setup_queue[0].gap > 0) begin
          setup_queue[0].gap--;
          setup_valid <= 1'b0;
          setup_loaded = 0;
        end else begin
          setup_item = setup_queue.pop_front();
          setup_valid        <= 1'b1;
          setup_data         <= setup_item.word;
          setup_auto_current <= setup_item.auto_setup;
          setup_loaded        = 1;
        end
      end else if (setup_auto && core_checks && core_low == 0 && urand(100) < setup_auto_pct &&
                   make_setup(setup_item)) begin
        setup_valid        <= 1'b1;
        setup_data         <= setup_item.word;
        setup_auto_current <= setup_item.auto_setup;
        setup_loaded        = 1;
      end else begin
        setup_valid <= 1'b0;
        setup_data  <= {4{32'(rand32())}};
        setup_loaded = 0;
      end
    end

    desc_ready <= next_ready(0, desc_ready_mode, desc_ready_pct);
    cmpl_ready <= next_ready(1, cmpl_ready_mode, cmpl_ready_pct);
  endtask

  task automatic monitor_axi();
    bit           aw_xfer;
    bit           w_xfer;
    bit           ar_xfer;
    bit           b_xfer;
    bit           r_xfer;
    bit           forbidden;
    axi_pending_t entry;
    axi_pending_t write_entry;
    logic [1:0]   expected_resp;
    logic [31:0]  merged;

    aw_xfer   = aw_valid_q && s_axi_awready === 1'b1;
    w_xfer    = w_valid_q && s_axi_wready === 1'b1;
    ar_xfer   = ar_valid_q && s_axi_arready === 1'b1;
    b_xfer    = s_axi_bvalid === 1'b1 && s_axi_bready;
    r_xfer    = s_axi_rvalid === 1'b1 && s_axi_rready;
    forbidden = axi_low_prev[0] && axi_low_prev[1];

    if (!axi_checks)
      return;

    if (forbidden && (aw_xfer || w_xfer || ar_xfer || b_xfer || r_xfer))
      model.error($sformatf("register transfer while axi reset acts (aw %0b w %0b ar %0b b %0b r %0b)",
                            aw_xfer, w_xfer, ar_xfer, b_xfer, r_xfer));

    if (axi_ready_pending) begin
      if (s_axi_awready === 1'b1) aw_seen = 1;
      if (s_axi_wready === 1'b1)  w_seen  = 1;
      if (s_axi_arready === 1'b1) ar_seen = 1;
      if (aw_seen && w_seen && ar_seen)
        axi_ready_pending = 0;
      else if (cycle - axi_release_cycle > 8) begin
        model.error("awready, wready or arready not up within 4 axi cycles of axi reset release");
        axi_ready_pending = 0;
      end
    end

    if (trace_axi) begin
      if (aw_xfer) $display("axi %0d: AW %03h tag %0d", cycle, aw_addr_q, aw_tag_q);
      if (w_xfer)  $display("axi %0d: W %h strobe %h tag %0d", cycle, w_data_q, w_strb_q, w_tag_q);
      if (ar_xfer) $display("axi %0d: AR %03h tag %0d", cycle, ar_addr_q, ar_tag_q);
      if (b_xfer)  $display("axi %0d: B %0d", cycle, s_axi_bresp);
      if (r_xfer)  $display("axi %0d: R %h resp %0d", cycle, s_axi_rdata, s_axi_rresp);
      if (!axi_rst_n) $display("axi %0d: reset low", cycle);
    end

    // responses of earlier requests first
    if (b_xfer) begin
      if (write_pending.size() == 0) begin
        model.error($sformatf("write response %0d without a request", s_axi_bresp));
      end else begin
        entry = write_pending.pop_front();
        expected_resp = model.write_register(entry.address, entry.data, entry.strobe);
        if (axi_check_tag.exists(entry.tag) && s_axi_bresp !== expected_resp)
          model.error($sformatf("write %03h data %h strobe %h: bresp %0d, expected %0d",
                                entry.address, entry.data, entry.strobe, s_axi_bresp, expected_resp));
        b_result[entry.tag] = s_axi_bresp;
        release_address(entry.address);
        axi_writes++;
      end
    end

    if (r_xfer) begin
      if (read_pending.size() == 0) begin
        model.error($sformatf("read data %h without a request", s_axi_rdata));
      end else begin
        entry = read_pending.pop_front();
        if (axi_check_tag.exists(entry.tag))
          model.check_read(entry.address, s_axi_rdata, s_axi_rresp, entry.cycle, cycle);
        r_result[entry.tag] = {s_axi_rresp, s_axi_rdata};
        release_address(entry.address);
        axi_reads++;
      end
    end

    if (aw_xfer) begin
      entry = '{tag: aw_tag_q, address: aw_addr_q, data: 0, strobe: 0, cycle: cycle};
      aw_fifo.push_back(entry);
    end
    if (w_xfer) begin
      entry = '{tag: w_tag_q, address: 0, data: w_data_q, strobe: w_strb_q, cycle: cycle};
      w_fifo.push_back(entry);
    end
    while (aw_fifo.size() > 0 && w_fifo.size() > 0) begin
      write_entry        = aw_fifo.pop_front();
      entry              = w_fifo.pop_front();
      write_entry.data   = entry.data;
      write_entry.strobe = entry.strobe;
      write_entry.cycle  = cycle;
      write_pending.push_back(write_entry);
      // A new MAX_CHUNK may be taken up before its response is seen.
      if (write_entry.address[11:2] == 10'h002) begin
        for (int b = 0; b < 4; b++)
          merged[8*b +: 8] = write_entry.strobe[b] ? write_entry.data[8*b +: 8]
                                                   : 8'(model.max_chunk_written >> (8*b));
        if (merged != 0 && merged <= 4096)
          model.add_chunk(int'(merged));
      end
    end
    if (ar_xfer) begin
      entry = '{tag: ar_tag_q, address: ar_addr_q, data: 0, strobe: 0, cycle: cycle};
      read_pending.push_back(entry);
    end
  endtask

  task automatic drive_axi();
    bit        aw_xfer;
    bit        w_xfer;
    bit        ar_xfer;
    bit        is_write;
    axi_item_t item;

    aw_xfer = aw_valid_q && s_axi_awready === 1'b1;
    w_xfer  = w_valid_q && s_axi_wready === 1'b1;
    ar_xfer = ar_valid_q && s_axi_arready === 1'b1;

    if (axi_auto && axi_checks && axi_low == 0 && urand(100) < axi_auto_pct &&
        aw_queue.size() + ar_queue.size() < 3 && make_axi(is_write, item)) begin
      if (is_write)
        void'(axi_post_write(item.address, item.data, item.strobe));
      else
        void'(axi_post_read(item.address));
    end

    if (!aw_valid_q || aw_xfer) begin
      if (aw_queue.size() > 0 && urand(100) >= axi_gap_pct) begin
        item = aw_queue.pop_front();
        aw_valid_q <= 1'b1;
        aw_addr_q  <= item.address;
        aw_tag_q   <= item.tag;
      end else begin
        aw_valid_q <= 1'b0;
        aw_addr_q  <= 12'(rand32());
      end
    end
    if (!w_valid_q || w_xfer) begin
      if (w_queue.size() > 0 && urand(100) >= axi_gap_pct) begin
        item = w_queue.pop_front();
        w_valid_q <= 1'b1;
        w_data_q  <= item.data;
        w_strb_q  <= item.strobe;
        w_tag_q   <= item.tag;
      end else begin
        w_valid_q <= 1'b0;
        w_data_q  <= rand32();
        w_strb_q  <= 4'(rand32());
      end
    end
    if (!ar_valid_q || ar_xfer) begin
      if (ar_queue.size() > 0 && urand(100) >= axi_gap_pct) begin
        item = ar_queue.pop_front();
        ar_valid_q <= 1'b1;
        ar_addr_q  <= item.address;
        ar_tag_q   <= item.tag;
      end else begin
        ar_valid_q <= 1'b0;
        ar_addr_q  <= 12'(rand32());
      end
    end

    s_axi_bready <= next_ready(2, bready_mode, bready_pct);
    s_axi_rready <= next_ready(3, rready_mode, rready_pct);
  endtask

  always @(posedge core_clk) begin
    bit core_sample;
    bit axi_sample;
    bit axi_edge;

    axi_edge    = axi_rise;
    core_sample = core_rst_n;
    axi_sample  = axi_rst_n;
    cycle++;

    // reset edges: e0 is the first edge that samples the reset low
    if (!core_sample) begin
      core_low++;
      if (core_low >= 3 && !core_checks)
        core_checks = 1;
      if (core_low == 1) begin
        model.core_in_reset    = 1;
        model.core_reset_start = cycle;
      end
    end

    if (axi_edge && !axi_sample) begin
      axi_low++;
      if (axi_low >= 3 && !axi_checks)
        axi_checks = 1;
    end

    monitor_core();
    monitor_grant_held();
    if (axi_edge)
      monitor_axi();

    if (!core_sample && core_low == 2) begin
      model.reset_core(cycle);
      model.core_in_reset = 1;
      flush_core_lanes();
      core_resets++;
      -> core_reset_hit;
    end
    if (axi_edge && !axi_sample && axi_low == 2) begin
      model.reset_axi();
      flush_axi();
      axi_resets++;
      -> axi_reset_hit;
    end

    if (core_sample && core_low > 0) begin
      core_release_cycle = cycle;
      core_ready_pending = core_checks;
      grant0_seen        = 0;
      grant1_seen        = 0;
      setup_seen         = 0;
      core_low           = 0;
      model.core_in_reset = 0;
    end
    if (axi_edge && axi_sample && axi_low > 0) begin
      axi_release_cycle = cycle;
      axi_ready_pending = axi_checks;
      aw_seen           = 0;
      w_seen            = 0;
      ar_seen           = 0;
      axi_low           = 0;
    end

    core_low_prev[1] = core_low_prev[0];
    core_low_prev[0] = !core_sample;
    if (axi_edge) begin
      axi_low_prev[1] = axi_low_prev[0];
      axi_low_prev[0] = !axi_sample;
    end
    core_high_run = core_sample ? core_high_run + 1 : 0;
    if (axi_edge)
      axi_high_run = axi_sample ? axi_high_run + 1 : 0;
    core_armed <= core_checks && core_high_run >= 3;
    axi_armed  <= axi_checks && axi_high_run >= 3;

    drive_core();
    if (axi_edge)
      drive_axi();

    model.record_cycle(cycle);
    last_edge_axi = axi_edge;

    if (model.errors >= model.error_limit) begin
      $display("BENCH FAIL: %0d errors, stopping", model.errors);
      $finish(0);
    end
    if (cycle > cycle_limit) begin
      $display("BENCH ERROR: watchdog expired after %0d cycles", cycle);
      $display("BENCH FAIL");
      $finish(0);
    end
    -> cycle_done;
  end

  // ==========================================================================
  // Test steps
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_axi_edge();
    @(cycle_done);
    while (!last_edge_axi)
      @(cycle_done);
  endtask

  task automatic push_setup(int id, int length, int window, int flow, int handle, int gap = 0);
    setup_item_t item;
    item.word       = setup_word(id, length, window, flow, handle);
    item.auto_setup = 0;
    item.gap        = gap;
    id_claimed[id]  = 1;
    setup_queue.push_back(item);
  endtask

  task automatic push_grant(int lane, int id, int offset, int prio, int flow, int gap = 0);
    grant_item_t item;
    item.word = grant_word(id, offset, prio, flow);
    item.gap  = gap;
    grant_queue[lane].push_back(item);
  endtask

  function automatic bit lanes_idle();
    return grant_queue[0].size() == 0 && grant_queue[1].size() == 0 && setup_queue.size() == 0 &&
           !grant_loaded[0] && !grant_loaded[1] && !setup_loaded;
  endfunction

  task automatic wait_lanes_idle(int timeout);
    int waited;
    waited = 0;
    while (!lanes_idle() && waited < timeout) begin
      @(cycle_done);
      waited++;
    end
    if (!lanes_idle())
      model.error("grant or setup lane still busy after the wait");
  endtask

  task automatic wait_quiescent(int timeout, string what);
    int waited;
    waited = 0;
    while (!(model.quiescent() && lanes_idle()) && waited < timeout) begin
      @(cycle_done);
      waited++;
    end
    if (!(model.quiescent() && lanes_idle())) begin
      model.error($sformatf("%s: %0d messages and %0d completions still outstanding after %0d cycles",
                            what, model.live, model.pending_completions(), timeout));
      for (int i = 0; i < 4096; i++)
        if (model.valid[i] && model.live < 12)
          $display("  id %03h sent %0d of %0d granted %0d window %0d last %0b",
                   i, model.sent[i], model.length[i], model.granted[i], model.window[i],
                   model.last_seen[i]);
    end
  endtask

  task automatic wait_ready(int timeout);
    int waited;
    waited = 0;
    while (!(grant0_ready === 1'b1 && grant1_ready === 1'b1 && setup_ready === 1'b1) &&
           waited < timeout) begin
      @(cycle_done);
      waited++;
    end
    if (waited >= timeout)
      model.error("grant and setup lanes never became ready");
  endtask

  function automatic void reserve_address(logic [11:0] address);
    int key;
    key = int'(address[11:2]);
    busy_address[key] = busy_address.exists(key) ? busy_address[key] + 1 : 1;
  endfunction

  function automatic int axi_post_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                        bit checked = 1);
    axi_item_t item;
    item.tag     = axi_next_tag++;
    item.address = address;
    item.data    = data;
    item.strobe  = strobe;
    if (checked)
      axi_check_tag[item.tag] = 1;
    reserve_address(address);
    aw_queue.push_back(item);
    w_queue.push_back(item);
    return item.tag;
  endfunction

  function automatic int axi_post_read(logic [11:0] address, bit checked = 1);
    axi_item_t item;
    item.tag     = axi_next_tag++;
    item.address = address;
    item.data    = 0;
    item.strobe  = 0;
    if (checked)
      axi_check_tag[item.tag] = 1;
    reserve_address(address);
    ar_queue.push_back(item);
    return item.tag;
  endfunction

  task automatic axi_wait_write(int tag, output logic [1:0] response);
    int waited;
    waited = 0;
    while (!b_result.exists(tag) && !axi_discarded.exists(tag) && waited < 3000) begin
      @(cycle_done);
      waited++;
    end
    if (b_result.exists(tag))
      response = b_result[tag];
    else begin
      response = 2'bxx;
      if (!axi_discarded.exists(tag))
        model.error($sformatf("no write response for request %0d", tag));
    end
  endtask

  task automatic axi_wait_read(int tag, output logic [31:0] data, output logic [1:0] response);
    int waited;
    waited = 0;
    while (!r_result.exists(tag) && !axi_discarded.exists(tag) && waited < 3000) begin
      @(cycle_done);
      waited++;
    end
    if (r_result.exists(tag)) begin
      data     = r_result[tag][31:0];
      response = r_result[tag][33:32];
    end else begin
      data     = 'x;
      response = 2'bxx;
      if (!axi_discarded.exists(tag))
        model.error($sformatf("no read response for request %0d", tag));
    end
  endtask

  // Directed requests wait until no other request to the same register is open.
  task automatic axi_wait_free(logic [11:0] address);
    for (int waited = 0; waited < 2000 && busy_address.exists(int'(address[11:2])); waited++)
      @(cycle_done);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                           output logic [1:0] response, input bit checked = 1);
    axi_wait_free(address);
    axi_wait_write(axi_post_write(address, data, strobe, checked), response);
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          input bit checked = 1);
    axi_wait_free(address);
    axi_wait_read(axi_post_read(address, checked), data, response);
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] value, string name);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response, 0);
    if (response !== RESP_OKAY || data !== value)
      model.error($sformatf("%s read %h resp %0d, expected %h", name, data, response, value));
  endtask

  task automatic expect_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                              logic [1:0] expected, string name);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== expected)
      model.error($sformatf("%s write %h strobe %h: resp %0d, expected %0d",
                            name, data, strobe, response, expected));
  endtask

  // Reads every counter after the traffic has settled and compares it with the model.
  task automatic check_counters(string where);
    logic [31:0] data;
    logic [1:0]  response;
    wait_cycles(40);
    for (int a = 4; a <= 7; a++) begin
      axi_read(12'(a * 4), data, response, 0);
      if (response !== RESP_OKAY || data !== model.expected_counter(12'(a * 4)))
        model.error($sformatf("%s: counter %03h read %0d, model %0d",
                              where, a * 4, data, model.expected_counter(12'(a * 4))));
    end
  endtask

  task automatic read_status(output int count, output bit backlog, output bit pending, output bit init_done);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(12'h00C, data, response);
    count     = int'(data[15:8]);
    backlog   = data[2];
    pending   = data[1];
    init_done = data[0];
  endtask

  task automatic expect_idle_status(string where);
    int count;
    bit backlog;
    bit pending;
    bit init_done;
    wait_cycles(40);
    read_status(count, backlog, pending, init_done);
    if (count != 0 || backlog || pending || !init_done)
      model.error($sformatf("%s: STATUS count %0d backlog %0b pending %0b init %0b, expected idle",
                            where, count, backlog, pending, init_done));
  endtask

  // The read is left out of the model's check, so a wrong bit is reported once.
  task automatic expect_grant_held(bit value, string where);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(12'h00C, data, response, 0);
    if (response !== RESP_OKAY || data[3] !== value)
      model.error($sformatf("%s: STATUS read %h, expected grant_held %0b", where, data, value));
  endtask

  task automatic read_register(logic [11:0] address, output longint value);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    value = longint'(data);
  endtask

  task automatic set_max_chunk(int value);
    expect_write(12'h008, value, 4'hF, RESP_OKAY, "MAX_CHUNK");
  endtask

  // Waits for the written MAX_CHUNK to be taken up by an empty list.
  task automatic settle_max_chunk();
    int count;
    bit backlog;
    bit pending;
    bit init_done;
    for (int attempt = 0; attempt < 20; attempt++) begin
      read_status(count, backlog, pending, init_done);
      if (!pending)
        break;
      wait_cycles(20);
    end
    if (pending)
      model.error("STATUS chunk_pending stays set with an idle list");
    model.settle_chunk();
  endtask

  // Both lanes send grants to the drop ID back to back. Its bank takes one
  // operation in two cycles, so the bank's grant credits run out and the
  // readies fall while the lanes are valid.
  task automatic hold_grant_lanes(string where);
    for (int i = 0; i < 40; i++)
      for (int lane = 0; lane < 2; lane++)
        push_grant(lane, drop_id, urand(1 << 24), urand(8), urand(256));
    wait_lanes_idle(1000);
    if (!model.grant_held())
      model.error($sformatf("%s: no grant lane held by ready under a grant flood", where));
    expect_grant_held(1'b1, where);
  endtask

  // ==========================================================================
  // Start-up
  // ==========================================================================
  task automatic initial_reset();
    core_rst_n <= 1'b0;
    axi_rst_n  <= 1'b0;
    wait_cycles(16);
    wait_axi_edge();
    core_rst_n <= 1'b1;
    axi_rst_n  <= 1'b1;
    // after the sweep the lanes must stay quiet: no descriptor, no completion
    wait_ready(400);
    wait_cycles(32);
    if (desc_transfers != 0 || cmpl_transfers != 0)
      model.error("descriptor or completion after reset without any setup");
  endtask

  task automatic core_reset(int length);
    core_rst_n <= 1'b0;
    wait_cycles(length);
    core_rst_n <= 1'b1;
  endtask

  task automatic axi_reset(int axi_cycles);
    wait_axi_edge();
    axi_rst_n <= 1'b0;
    repeat (axi_cycles) wait_axi_edge();
    axi_rst_n <= 1'b1;
  endtask

  task automatic finish_test();
    logic [1:0] response;
    wait_cycles(20);
    $display("FIGURE cycles %0d", cycle);
    $display("bench: %0d grants, %0d setups, %0d descriptors, %0d completions, %0d reads, %0d writes",
             grant_transfers, setup_transfers, desc_transfers, cmpl_transfers, axi_reads, axi_writes);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", model.errors);
    end
    $finish(0);
  endtask

  `include "tx_sched_tests.svh"

  initial begin
    model = new();
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ 32'h1;
    for (int i = 0; i < 8; i++)
      void'(rand32());
    cycle_limit = 40000;

    // idle inputs from time zero
    core_rst_n        = 1'b0;
    axi_rst_n         = 1'b0;
    scan_en           = 1'b0;
    scan_in           = '0;
    desc_ready_mode   = READY_ON;
    cmpl_ready_mode   = READY_ON;
    bready_mode       = READY_ON;
    rready_mode       = READY_ON;
    desc_ready_pct    = 100;
    cmpl_ready_pct    = 100;
    bready_pct        = 100;
    rready_pct        = 100;
    axi_gap_pct       = 0;
    grant_auto_pct    = 100;
    setup_auto_pct    = 100;
    live_target       = 0;
    grantable_target  = 0;
    shape_mode        = SHAPE_LIGHT;
    drop_id           = 12'hFFF;
    trace_id          = -1;
    grant_delay       = 64;
    void'($value$plusargs("grant_delay=%d", grant_delay));
    full_grant_gap    = 100;
    verbose           = $test$plusargs("verbose");
    trace_axi         = $test$plusargs("trace_axi");
    grant_step        = 6000;
    void'($value$plusargs("full_grant_gap=%d", full_grant_gap));
    void'($value$plusargs("trace_id=%h", trace_id));
    id_claimed[drop_id] = 1;

    case (test_name)
      "latency":      test_latency();
      "workload":     test_workload();
      "full_list":    test_full_list();
      "backpressure": test_backpressure();
      "errors":       test_errors();
      "registers":    test_registers();
      "core_reset":   test_core_reset();
      "axi_reset":    test_axi_reset();
      "both_resets":  test_both_resets();
      "sort":         test_sort();
      "contention":   test_contention();
      default: begin
        $display("BENCH ERROR: unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish(0);
      end
    endcase
    finish_test();
  end

endmodule

// ============================================================================
// tx_sched.sv -- transmit scheduler top level
// ============================================================================

module tx_sched
  import tx_sched_pkg::*;
#(
  parameter int RANK_ENTRIES = 32
) (
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,

  // grant lanes, west
  input  logic         grant0_valid,
  output logic         grant0_ready,
  input  logic [63:0]  grant0_data,
  input  logic         grant1_valid,
  output logic         grant1_ready,
  input  logic [63:0]  grant1_data,

  // setup and completion, north
  input  logic         setup_valid,
  output logic         setup_ready,
  input  logic [127:0] setup_data,
  output logic         cmpl_valid,
  input  logic         cmpl_ready,
  output logic [31:0]  cmpl_data,

  // descriptors, east
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [95:0]  desc_data,

  // registers
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int ROW_BANKS = NUM_BANKS / 2;
  localparam int NORTH     = 0;
  localparam int SOUTH     = 1;

  // ---------------------------------------------------------------- resets
  logic core_port_rst;
  logic core_rst;
  logic axi_port_rst;
  logic axi_rst;

  reset_pipe u_reset_core (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .port_rst  (core_port_rst),
    .logic_rst (core_rst)
  );

  reset_pipe u_reset_axi (
    .clk       (axi_clk),
    .rst_n     (axi_rst_n),
    .port_rst  (axi_port_rst),
    .logic_rst (axi_rst)
  );

  // ---------------------------------------------------------------- bank-side wiring
  logic                 init_done;
  logic [NUM_BANKS-1:0] bank_init_done;
  logic [NUM_BANKS-1:0] grant_credit_return;
  logic [NUM_BANKS-1:0] setup_credit_return;
  logic [NUM_BANKS-1:0] setup_pool_return;
  logic [NUM_BANKS-1:0] wb_credit_return;
  logic [NUM_BANKS-1:0] backlog_any;
  logic [NUM_BANKS-1:0] probe_req;
  logic [NUM_BANKS-1:0] probe_done;
  logic [NUM_BANKS-1:0] bank_grant_drop;
  logic [NUM_BANKS-1:0] bank_setup_reject;
  logic                 bank_cmpl_valid [NUM_BANKS];
  completion_t          bank_cmpl [NUM_BANKS];
  logic [NUM_BANKS-1:0] bank_cmpl_pop;

  logic                 row_grant_valid [2][2];
  grant_req_t           row_grant [2][2];
  logic                 row_setup_valid [2];
  setup_req_t           row_setup [2];
  logic                 row_wb_valid [2][3];
  writeback_t           row_wb [2][3];
  logic                 row_cand_valid [2][ROW_BANKS];
  candidate_t           row_cand [2][ROW_BANKS];
  logic                 row_cand_pop [2][ROW_BANKS];

  // ---------------------------------------------------------------- grant intake (S1)
  logic       setup_wait_valid [2];
  logic [ID_W-1:0] setup_wait_id [2];
  logic       intake_north_valid [2];
  logic       intake_south_valid [2];
  grant_req_t intake_grant [2];

  grant_intake u_grant_intake (
    .clk           (core_clk),
    .rst           (core_rst),
    .port_rst      (core_port_rst),
    .init_done     (init_done),
    .grant0_valid  (grant0_valid),
    .grant0_ready  (grant0_ready),
    .grant0_data   (grant0_data),
    .grant1_valid  (grant1_valid),
    .grant1_ready  (grant1_ready),
    .grant1_data   (grant1_data),
    .credit_return (grant_credit_return),
    .setup_wait_valid (setup_wait_valid),
    .setup_wait_id    (setup_wait_id),
    .north_valid   (intake_north_valid),
    .south_valid   (intake_south_valid),
    .lane_grant    (intake_grant)
  );

  // ---------------------------------------------------------------- grant row stations (S2)
  pipe_station #(.WIDTH($bits(grant_req_t))) u_grant_station_north_0 (
    .clk       (core_clk),
    .rst       (core_rst),
    .in_valid  (intake_north_valid[0]),
    .in_data   (intake_grant[0]),
    .out_valid (row_grant_valid[NORTH][0]),
    .out_data  (row_grant[NORTH][0])
  );

  pipe_station #(.WIDTH($bits(grant_req_t))) u_grant_station_north_1 (
    .clk       (core_clk),
    .rst       (core_rst),
    .in_valid  (intake_north_valid[1]),
    .in_data   (intake_grant[1]),
    .out_valid (row_grant_valid[NORTH][1]),
    .out_data  (row_grant[NORTH][1])
  );

  pipe_station #(.WIDTH($bits(grant_req_t))) u_grant_station_south_0 (
    .clk       (core_clk),
    .rst       (core_rst),
    .in_valid  (intake_south_valid[0]),
    .in_data   (intake_grant[0]),
    .out_valid (row_grant_valid[SOUTH][0]),
    .out_data  (row_grant[SOUTH][0])
  );

  pipe_station #(.WIDTH($bits(grant_req_t))) u_grant_station_south_1 (
    .clk       (core_clk),
    .rst       (core_rst),
    .in_valid  (intake_south_valid[1]),
    .in_data   (intake_grant[1]),
    .out_valid (row_grant_valid[SOUTH][1]),
    .out_data  (row_grant[SOUTH][1])
  );

  // ---------------------------------------------------------------- setup and completion
  logic        setup_bus_valid;
  setup_req_t  setup_bus;
  logic        sent_cmpl_valid;
  completion_t sent_cmpl;
  logic        cmpl_credit_return;
  logic        cmpl_transfer_pulse;

  setup_cmpl u_setup_cmpl (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .port_rst            (core_port_rst),
    .scan_en             (scan_en),
    .init_done           (init_done),
    .setup_valid         (setup_valid),
    .setup_ready         (setup_ready),
    .setup_data          (setup_data),
    .cmpl_valid          (cmpl_valid),
    .cmpl_ready          (cmpl_ready),
    .cmpl_data           (cmpl_data),
    .bus_valid           (setup_bus_valid),
    .bus_setup           (setup_bus),
    .setup_credit_return (setup_credit_return),
    .setup_pool_return   (setup_pool_return),
    .setup_wait_valid    (setup_wait_valid),
    .setup_wait_id       (setup_wait_id),
    .bank_cmpl_valid     (bank_cmpl_valid),
    .bank_cmpl           (bank_cmpl),
    .bank_cmpl_pop       (bank_cmpl_pop),
    .sent_cmpl_valid     (sent_cmpl_valid),
    .sent_cmpl           (sent_cmpl),
    .cmpl_credit_return  (cmpl_credit_return),
    .cmpl_transfer_pulse (cmpl_transfer_pulse)
  );

  // The setup bus spans both macro rows, so each row gets its own station.
  pipe_station #(.WIDTH($bits(setup_req_t))) u_setup_station_north (
    .clk       (core_clk),
    .rst       (core_rst),
    .in_valid  (setup_bus_valid && !setup_bus.bank[BANK_W-1]),
    .in_data   (setup_bus),
    .out_valid (row_setup_valid[NORTH]),
    .out_data  (row_setup[NORTH])
  );

  pipe_station #(.WIDTH($bits(setup_req_t))) u_setup_station_south (
    .clk       (core_clk),
    .rst       (core_rst),
    .in_valid  (setup_bus_valid && setup_bus.bank[BANK_W-1]),
    .in_data   (setup_bus),
    .out_valid (row_setup_valid[SOUTH]),
    .out_data  (row_setup[SOUTH])
  );

  // ---------------------------------------------------------------- write-back row stations
  // Slots 0 and 1 come from the ranked list, slot 2 is the completion
  // write-back from transmit.
  logic       list_wb_valid [2];
  writeback_t list_wb [2];
  logic       cwb_valid;
  writeback_t cwb;
  logic       slot_wb_valid [3];
  writeback_t slot_wb [3];

  always_comb begin
    slot_wb_valid[0] = list_wb_valid[0];
    slot_wb_valid[1] = list_wb_valid[1];
    slot_wb_valid[2] = cwb_valid;
    slot_wb[0]       = list_wb[0];
    slot_wb[1]       = list_wb[1];
    slot_wb[2]       = cwb;
  end

  // Slot 2 carries only COMPLETE write-backs, so its stations hold the ID.
  for (genvar slot = 0; slot < 3; slot++) begin : wb_slot
    localparam int STATION_W = (slot == 2) ? ID_W : $bits(writeback_t);

    logic [STATION_W-1:0] station_in;
    logic [STATION_W-1:0] north_out;
    logic [STATION_W-1:0] south_out;

    if (slot == 2) begin : complete_slot
      assign station_in          = slot_wb[slot].id;
      assign row_wb[NORTH][slot] = '{id: north_out, sent: '0, kind: WB_COMPLETE};
      assign row_wb[SOUTH][slot] = '{id: south_out, sent: '0, kind: WB_COMPLETE};
    end else begin : list_slot
      assign station_in          = slot_wb[slot];
      assign row_wb[NORTH][slot] = north_out;
      assign row_wb[SOUTH][slot] = south_out;
    end

    pipe_station #(.WIDTH(STATION_W)) u_wb_station_north (
      .clk       (core_clk),
      .rst       (core_rst),
      .in_valid  (slot_wb_valid[slot] && !slot_wb[slot].id[BANK_W-1]),
      .in_data   (station_in),
      .out_valid (row_wb_valid[NORTH][slot]),
      .out_data  (north_out)
    );

    pipe_station #(.WIDTH(STATION_W)) u_wb_station_south (
      .clk       (core_clk),
      .rst       (core_rst),
      .in_valid  (slot_wb_valid[slot] && slot_wb[slot].id[BANK_W-1]),
      .in_data   (station_in),
      .out_valid (row_wb_valid[SOUTH][slot]),
      .out_data  (south_out)
    );
  end

  // ---------------------------------------------------------------- banks
  for (genvar bank_index = 0; bank_index < NUM_BANKS; bank_index++) begin : bank_row
    localparam int ROW    = bank_index / ROW_BANKS;
    localparam int COLUMN = bank_index % ROW_BANKS;

    bank #(.BANK_ID(bank_index)) u_bank (
      .clk                 (core_clk),
      .rst                 (core_rst),
      .scan_en             (scan_en),
      .grant_valid         (row_grant_valid[ROW]),
      .grant               (row_grant[ROW]),
      .setup_valid         (row_setup_valid[ROW]),
      .setup               (row_setup[ROW]),
      .wb_valid            (row_wb_valid[ROW]),
      .wb                  (row_wb[ROW]),
      .cand_valid          (row_cand_valid[ROW][COLUMN]),
      .cand                (row_cand[ROW][COLUMN]),
      .cand_pop            (row_cand_pop[ROW][COLUMN]),
      .cmpl_valid          (bank_cmpl_valid[bank_index]),
      .cmpl                (bank_cmpl[bank_index]),
      .cmpl_pop            (bank_cmpl_pop[bank_index]),
      .grant_credit_return (grant_credit_return[bank_index]),
      .setup_credit_return (setup_credit_return[bank_index]),
      .setup_pool_return   (setup_pool_return[bank_index]),
      .wb_credit_return    (wb_credit_return[bank_index]),
      .backlog_any         (backlog_any[bank_index]),
      .probe_req           (probe_req[bank_index]),
      .probe_done          (probe_done[bank_index]),
      .grant_drop          (bank_grant_drop[bank_index]),
      .setup_reject        (bank_setup_reject[bank_index]),
      .init_done           (bank_init_done[bank_index])
    );
  end

  // ---------------------------------------------------------------- row merges (S6)
  logic       merge_valid [2];
  candidate_t merge_cand [2];
  logic       merge_take [2];

  row_merge u_row_merge_north (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .bank_cand_valid (row_cand_valid[NORTH]),
    .bank_cand       (row_cand[NORTH]),
    .bank_cand_pop   (row_cand_pop[NORTH]),
    .out_valid       (merge_valid[NORTH]),
    .out_cand        (merge_cand[NORTH]),
    .out_take        (merge_take[NORTH])
  );

  row_merge u_row_merge_south (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .bank_cand_valid (row_cand_valid[SOUTH]),
    .bank_cand       (row_cand[SOUTH]),
    .bank_cand_pop   (row_cand_pop[SOUTH]),
    .out_valid       (merge_valid[SOUTH]),
    .out_cand        (merge_cand[SOUTH]),
    .out_take        (merge_take[SOUTH])
  );

  // ---------------------------------------------------------------- ranked list
  logic               chunk_valid;
  chunk_t             chunk;
  logic               desc_credit_return;
  logic               desc_transfer_pulse;
  logic [CHUNK_W-1:0] max_chunk_written;
  logic               chunk_pending;
  logic [7:0]         list_count;
  logic               evict_pulse;
  logic               bounce_pulse;

  rank_list #(.RANK_ENTRIES(RANK_ENTRIES)) u_rank_list (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .row_valid          (merge_valid),
    .row_cand           (merge_cand),
    .row_take           (merge_take),
    .wb_valid           (list_wb_valid),
    .wb                 (list_wb),
    .wb_credit_return   (wb_credit_return),
    .cmpl_credit_return (cmpl_credit_return),
    .chunk_valid        (chunk_valid),
    .chunk              (chunk),
    .desc_credit_return (desc_credit_return),
    .max_chunk_written  (max_chunk_written),
    .chunk_pending      (chunk_pending),
    .count              (list_count),
    .evict_pulse        (evict_pulse),
    .bounce_pulse       (bounce_pulse)
  );

  // ---------------------------------------------------------------- transmit
  transmit u_transmit (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .port_rst            (core_port_rst),
    .scan_en             (scan_en),
    .chunk_valid         (chunk_valid),
    .chunk               (chunk),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .desc_data           (desc_data),
    .desc_credit_return  (desc_credit_return),
    .desc_transfer_pulse (desc_transfer_pulse),
    .cwb_valid           (cwb_valid),
    .cwb                 (cwb),
    .cmpl_valid          (sent_cmpl_valid),
    .cmpl                (sent_cmpl)
  );

  // ---------------------------------------------------------------- backlog refill
  logic backlog_present;

  backlog_refill #(.RANK_ENTRIES(RANK_ENTRIES)) u_backlog_refill (
    .clk             (core_clk),
    .rst             (core_rst),
    .backlog_any     (backlog_any),
    .list_count      (list_count),
    .probe_req       (probe_req),
    .probe_done      (probe_done),
    .backlog_present (backlog_present)
  );

  // ---------------------------------------------------------------- status and registers
  logic [31:0] status_word;
  logic [31:0] grant_drops;
  logic [31:0] setup_rejects;
  logic [31:0] descriptors;
  logic [31:0] completions;
  logic [31:0] evictions;
  logic [31:0] bounces;

  core_status u_core_status (
    .clk               (core_clk),
    .rst               (core_rst),
    .bank_grant_drop   (bank_grant_drop),
    .bank_setup_reject (bank_setup_reject),
    .desc_transfer     (desc_transfer_pulse),
    .cmpl_transfer     (cmpl_transfer_pulse),
    .evict_pulse       (evict_pulse),
    .bounce_pulse      (bounce_pulse),
    .bank_init_done    (bank_init_done),
    .chunk_pending     (chunk_pending),
    .backlog_present   (backlog_present),
    .list_count        (list_count),
    .grant_valid       ({grant1_valid, grant0_valid}),
    .grant_ready       ({grant1_ready, grant0_ready}),
    .init_done         (init_done),
    .status_word       (status_word),
    .grant_drops       (grant_drops),
    .setup_rejects     (setup_rejects),
    .descriptors       (descriptors),
    .completions       (completions),
    .evictions         (evictions),
    .bounces           (bounces)
  );

  axi_regs #(.RANK_ENTRIES(RANK_ENTRIES)) u_axi_regs (
    .clk               (axi_clk),
    .rst               (axi_rst),
    .port_rst          (axi_port_rst),
    .scan_en           (scan_en),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .status_word       (status_word),
    .grant_drops       (grant_drops),
    .setup_rejects     (setup_rejects),
    .descriptors       (descriptors),
    .completions       (completions),
    .evictions         (evictions),
    .bounces           (bounces),
    .max_chunk_written (max_chunk_written)
  );

  // ---------------------------------------------------------------- scan
  // The layout flow stitches the chains and drives scan_out.
  assign scan_out = '0;

endmodule

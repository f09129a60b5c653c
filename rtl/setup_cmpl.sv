// ============================================================================
// setup_cmpl.sv -- setup intake, completion merge and completion queue
// ============================================================================

module setup_cmpl
  import tx_sched_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         scan_en,
  input  logic         init_done,

  // north pins
  input  logic         setup_valid,
  output logic         setup_ready,
  input  logic [127:0] setup_data,
  output logic         cmpl_valid,
  input  logic         cmpl_ready,
  output logic [31:0]  cmpl_data,

  // setup bus to the banks
  output logic         bus_valid,
  output setup_req_t   bus_setup,
  input  logic [NUM_BANKS-1:0] setup_credit_return,
  input  logic [NUM_BANKS-1:0] setup_pool_return,

  // setups held since an earlier edge, for the grant intake
  output logic         setup_wait_valid [2],
  output logic [ID_W-1:0] setup_wait_id [2],

  // bank completions
  input  logic         bank_cmpl_valid [NUM_BANKS],
  input  completion_t  bank_cmpl [NUM_BANKS],
  output logic [NUM_BANKS-1:0] bank_cmpl_pop,

  // sent completions from transmit
  input  logic         sent_cmpl_valid,
  input  completion_t  sent_cmpl,

  // list pool and counter
  output logic         cmpl_credit_return,
  output logic         cmpl_transfer_pulse
);

  localparam int SETUP_CREDIT_W = $clog2(SQ_DEPTH + 1);
  localparam int POOL_W         = $clog2(CMPL_POOL + 1);
  localparam int STORE_DEPTH    = CMPL_QUEUE;
  localparam int STORE_PTR_W    = $clog2(STORE_DEPTH);

  // ---------------------------------------------------------------- setup skid buffer
  setup_word_t setup_word;
  setup_req_t  setup_in;
  logic        setup_transfer;
  setup_req_t  skid [2];
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        setup_go;

  always_comb begin
    setup_word            = setup_data;
    setup_in.index        = setup_word.id[ID_W-1:BANK_W];
    setup_in.bank         = setup_word.id[BANK_W-1:0];
    setup_in.length       = setup_word.length;
    setup_in.first_window = setup_word.first_window;
    setup_in.flow         = setup_word.flow;
    setup_in.handle       = setup_word.handle;
    setup_transfer        = setup_valid && setup_ready;
    skid_count_next       = skid_count + 2'(setup_transfer) - 2'(setup_go);
  end

  // The slots load from registered state alone, so setup_valid drives no
  // data-register enable. A slot that is free at the edge takes setup_data
  // whether or not a setup is transferred; skid_count decides what is held.
  // With two held and none sent, setup_ready was low and slot 1 must keep.
  always_ff @(posedge clk) begin
    if (setup_go && skid_count == 2'd2) begin
      skid[0] <= skid[1];
    end else if (setup_go || skid_count == 2'd0) begin
      skid[0] <= setup_in;
    end
    if (setup_go || skid_count != 2'd2) begin
      skid[1] <= setup_in;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= '0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  // ---------------------------------------------------------------- held setups
  // The setups that stay in the skid buffer across an edge, without the one
  // taken at that edge. Grants that transferred later wait for them.
  always_ff @(posedge clk) begin
    if (rst) begin
      setup_wait_valid[0] <= 1'b0;
      setup_wait_valid[1] <= 1'b0;
    end else begin
      setup_wait_valid[0] <= skid_count == 2'd2 || (skid_count == 2'd1 && !setup_go);
      setup_wait_valid[1] <= skid_count == 2'd2 && !setup_go;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_count == 2'd2 && setup_go) begin
      setup_wait_id[0] <= {skid[1].index, skid[1].bank};
    end else begin
      setup_wait_id[0] <= {skid[0].index, skid[0].bank};
    end
    setup_wait_id[1] <= {skid[1].index, skid[1].bank};
  end

  // ---------------------------------------------------------------- setup credits
  // A setup needs a place in its bank's setup queue and a setup-pool
  // completion credit, which the bank hands back when no completion is made.
  logic [SETUP_CREDIT_W-1:0] setup_credit [NUM_BANKS];
  logic [POOL_W-1:0]         pool_credit;
  logic [4:0]                pool_returns;
  logic                      pool_transfer_return;
  logic [BANK_W-1:0]         head_bank;

  always_comb begin
    head_bank = skid[0].bank;
    setup_go  = skid_count != 2'd0 && setup_credit[head_bank] != '0 && pool_credit != '0;
    pool_returns = '0;
    for (int bank_index = 0; bank_index < NUM_BANKS; bank_index++) begin
      pool_returns = pool_returns + 5'(setup_pool_return[bank_index]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pool_credit <= POOL_W'(CMPL_POOL);
    end else begin
      pool_credit <= pool_credit + POOL_W'(pool_returns) + POOL_W'(pool_transfer_return) - POOL_W'(setup_go);
    end
  end

  // ---------------------------------------------------------------- setup ready
  // A setup is taken only with a pool credit left for it and for every setup
  // already held, so a transferred setup never waits on cmpl_ready.
  logic pool_room;

  assign pool_room = int'(pool_credit) > int'(skid_count_next) + int'(setup_go);

  always_ff @(posedge clk) begin
    if (port_rst || rst) begin
      setup_ready <= 1'b0;
    end else begin
      setup_ready <= init_done && skid_count_next <= 2'd1 && pool_room;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank_index = 0; bank_index < NUM_BANKS; bank_index++) begin
      if (rst) begin
        setup_credit[bank_index] <= SETUP_CREDIT_W'(SQ_DEPTH);
      end else begin
        setup_credit[bank_index] <= setup_credit[bank_index]
                                    + SETUP_CREDIT_W'(setup_credit_return[bank_index])
                                    - SETUP_CREDIT_W'(setup_go && head_bank == BANK_W'(bank_index));
      end
    end
  end

  // ---------------------------------------------------------------- setup bus register
  logic bus_enable;
  logic bus_clk;

  assign bus_enable = setup_go || rst;

  clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (bus_enable),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_setup <= skid[0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= setup_go;
    end
  end

  // ---------------------------------------------------------------- completion merge
  // Round robin over the banks. The pop to the bank is registered, so the
  // bank picked last cycle is masked while its valid is still high.
  logic [NUM_BANKS-1:0] merge_request;
  logic [NUM_BANKS-1:0] merge_above;
  logic [BANK_W-1:0]    merge_next;
  logic                 merge_valid;
  logic [BANK_W-1:0]    merge_bank;
  completion_t          merge_cmpl;

  function automatic logic [BANK_W:0] lowest_of_16 (input logic [NUM_BANKS-1:0] bits);
    logic [BANK_W-1:0] position;
    position = '0;
    for (int bit_index = NUM_BANKS - 1; bit_index >= 0; bit_index--) begin
      if (bits[bit_index]) begin
        position = BANK_W'(bit_index);
      end
    end
    return {|bits, position};
  endfunction

  always_comb begin
    for (int bank_index = 0; bank_index < NUM_BANKS; bank_index++) begin
      merge_request[bank_index] = bank_cmpl_valid[bank_index] && !bank_cmpl_pop[bank_index];
      merge_above[bank_index]   = merge_request[bank_index] && BANK_W'(bank_index) >= merge_next;
    end
    if (|merge_above) begin
      {merge_valid, merge_bank} = lowest_of_16(merge_above);
    end else begin
      {merge_valid, merge_bank} = lowest_of_16(merge_request);
    end
    merge_cmpl = bank_cmpl[merge_bank];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_cmpl_pop <= '0;
      merge_next    <= '0;
    end else begin
      for (int bank_index = 0; bank_index < NUM_BANKS; bank_index++) begin
        bank_cmpl_pop[bank_index] <= merge_valid && merge_bank == BANK_W'(bank_index);
      end
      if (merge_valid) begin
        merge_next <= merge_bank + BANK_W'(1);
      end
    end
  end

  // ---------------------------------------------------------------- completion queue
  // The output register is the queue head. cmpl_ready only loads it and
  // advances the read pointer. Every completion goes through the store, whose
  // write side and fill state take no ready, so the pin reaches no more than
  // one register stage. The store takes the merge's completion and a sent
  // completion from transmit at one edge, the merge's first.
  completion_t              store [STORE_DEPTH];
  logic [STORE_PTR_W:0]     store_write_pointer;
  logic [STORE_PTR_W:0]     store_read_pointer;
  logic [STORE_PTR_W:0]     sent_write_pointer;
  logic                     store_empty;
  logic                     merge_push;
  logic                     sent_push;
  logic                     store_pop;
  logic                     head_load;
  completion_t              head;
  logic                     head_valid;
  logic                     cmpl_transfer;
  logic                     store_enable;
  logic                     store_clk;

  always_comb begin
    store_empty        = store_write_pointer == store_read_pointer;
    head_load          = !head_valid || cmpl_ready;
    store_pop          = head_load && !store_empty;
    merge_push         = merge_valid;
    sent_push          = sent_cmpl_valid;
    sent_write_pointer = store_write_pointer + (STORE_PTR_W + 1)'(merge_push);
    cmpl_transfer      = head_valid && cmpl_ready;
    store_enable       = merge_push || sent_push || rst;
  end

  clock_gate u_store_gate (
    .clk         (clk),
    .enable      (store_enable),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    for (int slot = 0; slot < STORE_DEPTH; slot++) begin
      if (merge_push && store_write_pointer[STORE_PTR_W-1:0] == STORE_PTR_W'(slot)) begin
        store[slot] <= merge_cmpl;
      end else if (sent_push && sent_write_pointer[STORE_PTR_W-1:0] == STORE_PTR_W'(slot)) begin
        store[slot] <= sent_cmpl;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      store_write_pointer <= '0;
      store_read_pointer  <= '0;
    end else begin
      store_write_pointer <= sent_write_pointer + (STORE_PTR_W + 1)'(sent_push);
      store_read_pointer  <= store_read_pointer + (STORE_PTR_W + 1)'(store_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (store_pop) begin
      head <= store[store_read_pointer[STORE_PTR_W-1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst || rst) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= !store_empty;
    end
  end

  assign cmpl_valid = head_valid;
  assign cmpl_data  = {2'b00, head.handle, head.status, head.id};

  // ---------------------------------------------------------------- credit returns
  always_ff @(posedge clk) begin
    if (rst) begin
      cmpl_credit_return   <= 1'b0;
      pool_transfer_return <= 1'b0;
      cmpl_transfer_pulse  <= 1'b0;
    end else begin
      cmpl_credit_return   <= cmpl_transfer && !head.setup_pool;
      pool_transfer_return <= cmpl_transfer && head.setup_pool;
      cmpl_transfer_pulse  <= cmpl_transfer;
    end
  end

endmodule

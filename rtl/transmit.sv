// ============================================================================
// transmit.sv -- descriptor stages and output queue at east pins
// ============================================================================

module transmit
  import tx_sched_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,
  input  logic        scan_en,

  input  logic        chunk_valid,
  input  chunk_t      chunk,

  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [95:0] desc_data,

  output logic        desc_credit_return,
  output logic        desc_transfer_pulse,

  output logic        cwb_valid,
  output writeback_t  cwb,

  output logic        cmpl_valid,
  output completion_t cmpl
);

  localparam int DESC_W   = 96;
  localparam int INDEX_B  = $clog2(DESC_QUEUE);
  localparam int HANDLE_B = $clog2(CMPL_POOL);

  // ---------------------------------------------------------------- transmit register
  logic        transmit_valid;
  chunk_t      transmit_chunk;

  pipe_station #(
    .WIDTH ($bits(chunk_t))
  ) u_transmit (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (chunk_valid),
    .in_data   (chunk),
    .out_valid (transmit_valid),
    .out_data  (transmit_chunk)
  );

  // ---------------------------------------------------------------- sequence and format
  logic [SEQ_W-1:0] sequence_count;
  desc_word_t       transmit_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_count <= '0;
    end else if (transmit_valid) begin
      sequence_count <= sequence_count + SEQ_W'(1);
    end
  end

  always_comb begin
    transmit_word.sequence_number = sequence_count;
    transmit_word.remaining = transmit_chunk.remaining;
    transmit_word.last = transmit_chunk.last;
    transmit_word.flow = transmit_chunk.flow;
    transmit_word.priority_level = transmit_chunk.priority_level;
    transmit_word.bytes = transmit_chunk.bytes;
    transmit_word.offset = transmit_chunk.offset;
    transmit_word.id = transmit_chunk.id;
  end

  // ---------------------------------------------------------------- output station
  logic              station_valid;
  logic [DESC_W-1:0] station_data;

  pipe_station #(
    .WIDTH (DESC_W)
  ) u_station (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (transmit_valid),
    .in_data   (transmit_word),
    .out_valid (station_valid),
    .out_data  (station_data)
  );

  // ---------------------------------------------------------------- output queue
  // Every descriptor is written into the queue memory, and the pin register holds a copy
  // of the oldest one. desc_ready then drives only the pin register's load enable, its
  // valid and the read pointer. The list's credits bound the queue to DESC_QUEUE.
  logic [DESC_W-1:0]  queue [DESC_QUEUE];
  logic [INDEX_B:0]   write_pointer;
  logic [INDEX_B:0]   read_pointer;
  logic [INDEX_B:0]   queue_count;
  logic [INDEX_B-1:0] next_index;
  logic               queue_deep;
  logic [DESC_W-1:0]  head_source;
  logic               head_source_valid;
  logic               transfer;
  logic               head_load;
  logic               head_clk;

  assign queue_count = write_pointer - read_pointer;
  assign queue_deep = queue_count > (INDEX_B + 1)'(1);
  assign next_index = read_pointer[INDEX_B-1:0] + INDEX_B'(1);
  assign head_source = queue_deep ? queue[next_index] : station_data;
  assign head_source_valid = queue_deep | station_valid;

  assign transfer = desc_valid & desc_ready;
  assign head_load = head_source_valid & (~desc_valid | desc_ready);

  for (genvar k = 0; k < DESC_QUEUE; k++) begin : g_queue
    logic              slot_clk;
    logic              slot_write;
    logic [DESC_W-1:0] slot_data;

    assign slot_write = station_valid & (write_pointer[INDEX_B-1:0] == INDEX_B'(k));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write | rst),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= station_data;
    end

    assign queue[k] = slot_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (station_valid) begin
        write_pointer <= write_pointer + (INDEX_B + 1)'(1);
      end
      if (transfer) begin
        read_pointer <= read_pointer + (INDEX_B + 1)'(1);
      end
    end
  end

  // ---------------------------------------------------------------- pin register
  always_ff @(posedge clk) begin
    if (port_rst || rst) begin
      desc_valid <= 1'b0;
    end else if (~desc_valid | desc_ready) begin
      desc_valid <= head_source_valid;
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    desc_data <= head_source;
  end

  // ---------------------------------------------------------------- transfer copies
  desc_word_t head_word;

  assign head_word = desc_word_t'(desc_data);

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_credit_return <= 1'b0;
      cwb_valid <= 1'b0;
    end else begin
      desc_credit_return <= transfer;
      cwb_valid <= transfer & head_word.last;
    end
  end

  assign desc_transfer_pulse = desc_credit_return;

  // The completion write-back follows the last descriptor once it has left the
  // pins. The bank reads no sent offset from a COMPLETE, so it carries none.
  always_ff @(posedge clk) begin
    if (desc_valid && head_word.last) begin
      cwb.id <= head_word.id;
    end
  end

  assign cwb.sent = '0;
  assign cwb.kind = WB_COMPLETE;

  // ---------------------------------------------------------------- handle queue
  // Only last chunks need their handle, so the handles wait here instead of in
  // the descriptor queue. The list's completion credits bound the last chunks
  // between the transmit register and the pins to CMPL_POOL, and the pointers
  // need no fill count.
  logic [HANDLE_W-1:0] handle_queue [CMPL_POOL];
  logic [HANDLE_B-1:0] handle_write_pointer;
  logic [HANDLE_B-1:0] handle_read_pointer;
  logic                handle_push;
  logic                handle_pop;

  assign handle_push = transmit_valid & transmit_chunk.last;
  assign handle_pop = transfer & head_word.last;

  for (genvar k = 0; k < CMPL_POOL; k++) begin : g_handle
    logic                slot_clk;
    logic                slot_write;
    logic [HANDLE_W-1:0] slot_handle;

    assign slot_write = handle_push & (handle_write_pointer == HANDLE_B'(k));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write | rst),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_handle <= transmit_chunk.handle;
    end

    assign handle_queue[k] = slot_handle;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      handle_write_pointer <= '0;
      handle_read_pointer <= '0;
    end else begin
      handle_write_pointer <= handle_write_pointer + HANDLE_B'(handle_push);
      handle_read_pointer <= handle_read_pointer + HANDLE_B'(handle_pop);
    end
  end

  // ---------------------------------------------------------------- sent completion
  // Presented for one cycle after the last descriptor's transfer, with the
  // write-back's valid and ID registers, which load at the same edge.
  logic [HANDLE_W-1:0] cmpl_handle;

  always_ff @(posedge clk) begin
    if (handle_pop) begin
      cmpl_handle <= handle_queue[handle_read_pointer];
    end
  end

  assign cmpl_valid = cwb_valid;
  assign cmpl.id = cwb.id;
  assign cmpl.status = CMPL_SENT;
  assign cmpl.handle = cmpl_handle;
  assign cmpl.setup_pool = 1'b0;

endmodule

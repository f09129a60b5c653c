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
  output writeback_t  cwb
);

  localparam int DESC_W  = 96;
  localparam int INDEX_B = $clog2(DESC_QUEUE);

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

  // The completion write-back follows the last descriptor once it has left the pins.
  always_ff @(posedge clk) begin
    if (desc_valid && head_word.last) begin
      cwb.id <= head_word.id;
      cwb.sent <= head_word.offset + BYTES_W'(head_word.bytes);
      cwb.kind <= WB_COMPLETE;
    end
  end

endmodule

// ============================================================================
// axi_regs.sv -- AXI4-Lite register slave
// ============================================================================

module axi_regs
  import tx_sched_pkg::*;
#(
  parameter int RANK_ENTRIES = 128
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,
  input  logic        scan_en,

  // AXI4-Lite slave
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // core-domain values, sampled directly
  input  logic [31:0] status_word,
  input  logic [31:0] grant_drops,
  input  logic [31:0] setup_rejects,
  input  logic [31:0] descriptors,
  input  logic [31:0] completions,
  input  logic [31:0] evictions,
  input  logic [31:0] bounces,

  // configuration
  output logic [CHUNK_W-1:0] max_chunk_written
);

  localparam logic [31:0] CAPABILITY_VALUE = {16'(BANK_WORDS), 8'(NUM_BANKS), 8'(RANK_ENTRIES)};
  localparam logic [31:0] MAX_CHUNK_LIMIT  = 32'(MAX_CHUNK_MAX);

  // ---------------------------------------------------------------- request holding registers
  logic        aw_held;
  logic [9:0]  aw_word;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic        ar_held;
  logic [9:0]  ar_word;
  logic        aw_transfer;
  logic        w_transfer;
  logic        ar_transfer;
  logic        write_perform;
  logic        read_perform;
  logic        b_room;
  logic        r_room;

  always_comb begin
    aw_transfer   = s_axi_awvalid && s_axi_awready;
    w_transfer    = s_axi_wvalid && s_axi_wready;
    ar_transfer   = s_axi_arvalid && s_axi_arready;
    write_perform = aw_held && w_held && b_room;
    read_perform  = ar_held && r_room;
  end

  always_ff @(posedge clk) begin
    if (aw_transfer) begin
      aw_word <= s_axi_awaddr[11:2];
    end
    if (w_transfer) begin
      w_data   <= s_axi_wdata;
      w_strobe <= s_axi_wstrb;
    end
    if (ar_transfer) begin
      ar_word <= s_axi_araddr[11:2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_held <= 1'b0;
      w_held  <= 1'b0;
      ar_held <= 1'b0;
    end else begin
      aw_held <= aw_transfer || (aw_held && !write_perform);
      w_held  <= w_transfer || (w_held && !write_perform);
      ar_held <= ar_transfer || (ar_held && !read_perform);
    end
  end

  // Readies rise only after the logic reset has ended.
  always_ff @(posedge clk) begin
    if (port_rst || rst) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= !(aw_transfer || (aw_held && !write_perform));
      s_axi_wready  <= !(w_transfer || (w_held && !write_perform));
      s_axi_arready <= !(ar_transfer || (ar_held && !read_perform));
    end
  end

  // ---------------------------------------------------------------- write decode
  logic [31:0]        strobe_mask;
  logic [31:0]        chunk_merged;
  logic [31:0]        scratch_merged;
  logic [CHUNK_W-1:0] max_chunk_next;
  logic [31:0]        scratch;
  logic [31:0]        scratch_next;
  logic [1:0]         write_response;
  logic               chunk_write;
  logic               scratch_write;

  always_comb begin
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      strobe_mask[byte_index * 8 +: 8] = {8{w_strobe[byte_index]}};
    end
    chunk_merged   = (w_data & strobe_mask) | (32'(max_chunk_written) & ~strobe_mask);
    scratch_merged = (w_data & strobe_mask) | (scratch & ~strobe_mask);
    chunk_write    = 1'b0;
    scratch_write  = 1'b0;

    case ({aw_word, 2'b00})
      ADDR_MAX_CHUNK: begin
        if (chunk_merged == '0 || chunk_merged > MAX_CHUNK_LIMIT) begin
          write_response = RESP_SLVERR;
        end else begin
          write_response = RESP_OKAY;
          chunk_write    = 1'b1;
        end
      end
      ADDR_SCRATCH: begin
        write_response = RESP_OKAY;
        scratch_write  = 1'b1;
      end
      ADDR_VERSION,
      ADDR_CAPABILITY,
      ADDR_STATUS,
      ADDR_GRANT_DROPS,
      ADDR_SETUP_REJECTS,
      ADDR_DESCRIPTORS,
      ADDR_COMPLETIONS,
      ADDR_EVICTIONS,
      ADDR_BOUNCES: begin
        write_response = RESP_SLVERR;
      end
      default: begin
        write_response = RESP_DECERR;
      end
    endcase

    max_chunk_next = (write_perform && chunk_write) ? chunk_merged[CHUNK_W-1:0] : max_chunk_written;
    scratch_next   = (write_perform && scratch_write) ? scratch_merged : scratch;
  end

  // ---------------------------------------------------------------- configuration
  logic config_enable;
  logic config_clk;

  assign config_enable = write_perform || rst;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      max_chunk_written <= CHUNK_W'(MAX_CHUNK_MAX);
      scratch           <= '0;
    end else begin
      max_chunk_written <= max_chunk_next;
      scratch           <= scratch_next;
    end
  end

  // ---------------------------------------------------------------- read decode
  // A write performed in the same cycle takes effect first, so the read sees
  // the next values of the axi-domain registers.
  logic [31:0] read_data;
  logic [1:0]  read_response;

  always_comb begin
    read_response = RESP_OKAY;
    case ({ar_word, 2'b00})
      ADDR_VERSION:       read_data = VERSION_VALUE;
      ADDR_CAPABILITY:    read_data = CAPABILITY_VALUE;
      ADDR_MAX_CHUNK:     read_data = 32'(max_chunk_next);
      ADDR_STATUS:        read_data = status_word;
      ADDR_GRANT_DROPS:   read_data = grant_drops;
      ADDR_SETUP_REJECTS: read_data = setup_rejects;
      ADDR_DESCRIPTORS:   read_data = descriptors;
      ADDR_COMPLETIONS:   read_data = completions;
      ADDR_EVICTIONS:     read_data = evictions;
      ADDR_BOUNCES:       read_data = bounces;
      ADDR_SCRATCH:       read_data = scratch_next;
      default: begin
        read_data     = '0;
        read_response = RESP_DECERR;
      end
    endcase
  end

  // ---------------------------------------------------------------- B queue
  // Two entries: the output register and one behind it. bready only loads
  // the output register and moves the spare entry up.
  logic       b_spare_valid;
  logic [1:0] b_spare;
  logic       b_load;

  assign b_room = !b_spare_valid;
  assign b_load = !s_axi_bvalid || s_axi_bready;

  always_ff @(posedge clk) begin
    if (b_load) begin
      s_axi_bresp <= b_spare_valid ? b_spare : write_response;
    end
    if (write_perform && (b_spare_valid || !b_load)) begin
      b_spare <= write_response;
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst || rst) begin
      s_axi_bvalid  <= 1'b0;
      b_spare_valid <= 1'b0;
    end else begin
      if (b_load) begin
        s_axi_bvalid <= b_spare_valid || write_perform;
      end
      b_spare_valid <= (write_perform && (b_spare_valid || !b_load)) || (b_spare_valid && !b_load);
    end
  end

  // ---------------------------------------------------------------- R queue
  logic        r_spare_valid;
  logic [31:0] r_spare_data;
  logic [1:0]  r_spare_response;
  logic        r_load;

  assign r_room = !r_spare_valid;
  assign r_load = !s_axi_rvalid || s_axi_rready;

  always_ff @(posedge clk) begin
    if (r_load) begin
      s_axi_rdata <= r_spare_valid ? r_spare_data : read_data;
      s_axi_rresp <= r_spare_valid ? r_spare_response : read_response;
    end
    if (read_perform && (r_spare_valid || !r_load)) begin
      r_spare_data     <= read_data;
      r_spare_response <= read_response;
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst || rst) begin
      s_axi_rvalid  <= 1'b0;
      r_spare_valid <= 1'b0;
    end else begin
      if (r_load) begin
        s_axi_rvalid <= r_spare_valid || read_perform;
      end
      r_spare_valid <= (read_perform && (r_spare_valid || !r_load)) || (r_spare_valid && !r_load);
    end
  end

endmodule

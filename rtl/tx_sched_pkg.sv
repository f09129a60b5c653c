// ============================================================================
// tx_sched_pkg.sv -- shared sizes and bus types
// ============================================================================

package tx_sched_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int NUM_BANKS     = 16;
  localparam int BANK_WORDS    = 256;
  localparam int ID_W          = 12;
  localparam int BANK_W        = 4;
  localparam int INDEX_W       = 8;
  localparam int BYTES_W       = 24;
  localparam int WINDOW_W      = 16;
  localparam int PRIO_W        = 3;
  localparam int FLOW_W        = 8;
  localparam int HANDLE_W      = 16;
  localparam int CHUNK_W       = 13;
  localparam int SEQ_W         = 11;
  localparam int MAX_CHUNK_MAX = 4096;

  // ---------------------------------------------------------------- queue depths
  localparam int GQ_DEPTH      = 16;
  localparam int SQ_DEPTH      = 2;
  localparam int WBQ_DEPTH     = 8;
  localparam int CQ_DEPTH      = 2;
  localparam int DQ_DEPTH      = 8;
  localparam int DESC_QUEUE    = 8;
  localparam int CMPL_POOL     = 8;
  localparam int CMPL_QUEUE    = 2 * CMPL_POOL;
  localparam int REFILL_PERIOD = 16;

  // ---------------------------------------------------------------- register map
  localparam logic [11:0] ADDR_VERSION       = 12'h000;
  localparam logic [11:0] ADDR_CAPABILITY    = 12'h004;
  localparam logic [11:0] ADDR_MAX_CHUNK     = 12'h008;
  localparam logic [11:0] ADDR_STATUS        = 12'h00C;
  localparam logic [11:0] ADDR_GRANT_DROPS   = 12'h010;
  localparam logic [11:0] ADDR_SETUP_REJECTS = 12'h014;
  localparam logic [11:0] ADDR_DESCRIPTORS   = 12'h018;
  localparam logic [11:0] ADDR_COMPLETIONS   = 12'h01C;
  localparam logic [11:0] ADDR_EVICTIONS     = 12'h020;
  localparam logic [11:0] ADDR_BOUNCES       = 12'h024;
  localparam logic [11:0] ADDR_SCRATCH       = 12'h028;
  localparam logic [31:0] VERSION_VALUE      = 32'h5458_0101;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  // ---------------------------------------------------------------- completion status
  localparam logic [1:0] CMPL_SENT  = 2'd0;
  localparam logic [1:0] CMPL_EMPTY = 2'd1;
  localparam logic [1:0] CMPL_BUSY  = 2'd2;

  // ---------------------------------------------------------------- write-back kinds
  localparam logic [1:0] WB_POP      = 2'd0;
  localparam logic [1:0] WB_EVICT    = 2'd1;
  localparam logic [1:0] WB_BOUNCE   = 2'd2;
  localparam logic [1:0] WB_COMPLETE = 2'd3;

  // ---------------------------------------------------------------- port fields
  typedef struct packed {
    logic [16:0]         reserved;
    logic [FLOW_W-1:0]   flow;
    logic [PRIO_W-1:0]   priority_level;
    logic [BYTES_W-1:0]  offset;
    logic [ID_W-1:0]     id;
  } grant_word_t;

  typedef struct packed {
    logic [51:0]         reserved;
    logic [HANDLE_W-1:0] handle;
    logic [FLOW_W-1:0]   flow;
    logic [WINDOW_W-1:0] first_window;
    logic [BYTES_W-1:0]  length;
    logic [ID_W-1:0]     id;
  } setup_word_t;

  typedef struct packed {
    logic [1:0]          reserved;
    logic [HANDLE_W-1:0] handle;
    logic [1:0]          status;
    logic [ID_W-1:0]     id;
  } cmpl_word_t;

  typedef struct packed {
    logic [SEQ_W-1:0]    sequence_number;
    logic [BYTES_W-1:0]  remaining;
    logic                last;
    logic [FLOW_W-1:0]   flow;
    logic [PRIO_W-1:0]   priority_level;
    logic [CHUNK_W-1:0]  bytes;
    logic [BYTES_W-1:0]  offset;
    logic [ID_W-1:0]     id;
  } desc_word_t;

  // ---------------------------------------------------------------- SRAM words
  typedef struct packed {
    logic                unused;
    logic                link_valid;
    logic [INDEX_W-1:0]  link;
    logic                backlog;
    logic                listed;
    logic                valid;
    logic [PRIO_W-1:0]   priority_level;
    logic [BYTES_W-1:0]  granted;
    logic [BYTES_W-1:0]  sent;
  } state_word_t;

  typedef struct packed {
    logic [HANDLE_W-1:0] handle;
    logic [FLOW_W-1:0]   flow;
    logic [WINDOW_W-1:0] first_window;
    logic [BYTES_W-1:0]  length;
  } static_word_t;

  // ---------------------------------------------------------------- internal buses
  // Grant from the intake to a bank (row bus, one per lane).
  typedef struct packed {
    logic [INDEX_W-1:0]  index;
    logic [BANK_W-1:0]   bank;
    logic [BYTES_W-1:0]  offset;
    logic [PRIO_W-1:0]   priority_level;
    logic [FLOW_W-1:0]   flow;
  } grant_req_t;

  // Setup from the intake to a bank.
  typedef struct packed {
    logic [INDEX_W-1:0]  index;
    logic [BANK_W-1:0]   bank;
    logic [BYTES_W-1:0]  length;
    logic [WINDOW_W-1:0] first_window;
    logic [FLOW_W-1:0]   flow;
    logic [HANDLE_W-1:0] handle;
  } setup_req_t;

  // Candidate from a bank to the ranked list.
  typedef struct packed {
    logic [ID_W-1:0]     id;
    logic [BYTES_W-1:0]  key;
    logic [BYTES_W-1:0]  credit;
    logic [BYTES_W-1:0]  sent;
    logic [PRIO_W-1:0]   priority_level;
    logic [FLOW_W-1:0]   flow;
    logic [HANDLE_W-1:0] handle;
  } candidate_t;

  // Write-back from the list or transmit to a bank.
  typedef struct packed {
    logic [ID_W-1:0]     id;
    logic [BYTES_W-1:0]  sent;
    logic [1:0]          kind;
  } writeback_t;

  // Completion from a bank to the completion queue.
  typedef struct packed {
    logic [ID_W-1:0]     id;
    logic [1:0]          status;
    logic [HANDLE_W-1:0] handle;
    logic                setup_pool;
  } completion_t;

  // Head chunk from the list to transmit.
  typedef struct packed {
    logic [ID_W-1:0]     id;
    logic [BYTES_W-1:0]  offset;
    logic [CHUNK_W-1:0]  bytes;
    logic [PRIO_W-1:0]   priority_level;
    logic [FLOW_W-1:0]   flow;
    logic                last;
    logic [BYTES_W-1:0]  remaining;
    logic [HANDLE_W-1:0] handle;
  } chunk_t;

endpackage

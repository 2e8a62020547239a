// ----------------------------------------------------------------------------
// rpb_pkg.sv  Shared sizes, record layouts and helpers
// ----------------------------------------------------------------------------

package rpb_pkg;

  // Sizes
  localparam int DESCS       = 1024;
  localparam int DESC_BITS   = 10;
  localparam int QPS         = 256;
  localparam int QP_BITS     = 8;
  localparam int PSN_BITS    = 24;
  localparam int PAGE_BITS   = 8;
  localparam int PAIR_BITS   = 3;
  localparam int ROW_BITS    = 8;
  localparam int BEAT_BITS   = 256;
  localparam int KEEP_BITS   = 32;
  localparam int LEN_BITS    = 13;
  localparam int HADDR_BITS  = 64;
  localparam int REWINDS     = 8;

  typedef logic [DESC_BITS-1:0] desc_t;
  typedef logic [QP_BITS-1:0]   qp_t;
  typedef logic [PSN_BITS-1:0]  psn_t;
  typedef logic [PAGE_BITS-1:0] page_t;
  typedef logic [LEN_BITS-1:0]  len_t;

  // Descriptor record
  typedef struct packed {
    logic [7:0]            zero;
    qp_t                   qp;
    page_t                 page;
    logic [PAIR_BITS-1:0]  start;
    len_t                  len;
    logic [HADDR_BITS-1:0] haddr;
    psn_t                  psn;
  } record_t;

  // QP table record, one writer per field
  typedef struct packed {
    logic [1:0]  zero;
    logic [10:0] next_low;
    logic        cursor_valid;
    desc_t       cursor;
    logic [1:0]  state;
    logic [2:0]  retry;
    psn_t        una;
    logic        head_valid;
    desc_t       head;
  } qp_record_t;

  localparam logic [63:0] QP_MASK_ACK    = 64'h0000_00FF_FFFF_FFFF;
  localparam logic [63:0] QP_MASK_REPLAY = 64'h3FFF_FF00_0000_0000;

  localparam logic [1:0] QP_STATE_NORMAL = 2'd0;
  localparam logic [1:0] QP_STATE_REWIND = 2'd1;

  // Refetch request
  typedef struct packed {
    logic [HADDR_BITS-1:0] haddr;
    logic [15:0]           length;
    psn_t                  psn;
    qp_t                   qp;
  } refetch_t;

  // ACK record types
  localparam logic [1:0] ACK_TYPE_ACK = 2'd0;
  localparam logic [1:0] ACK_TYPE_NAK = 2'd1;

  // Configuration
  localparam logic [31:0] BLOCK_ID = 32'h5250_4201;

  localparam logic [7:0] OPCODE_WRITE = 8'h01;
  localparam logic [7:0] OPCODE_READ  = 8'h02;
  localparam logic [7:0] OPCODE_FLUSH = 8'hE1;

  localparam logic [7:0] STATUS_DONE      = 8'd0;
  localparam logic [7:0] STATUS_ADDRESS   = 8'd1;
  localparam logic [7:0] STATUS_OPCODE    = 8'd2;
  localparam logic [7:0] STATUS_READ_ONLY = 8'd3;

  localparam logic [7:0] REG_ID                = 8'h00;
  localparam logic [7:0] REG_BACKLOG_LIMIT     = 8'h01;
  localparam logic [7:0] REG_ROUND_CYCLES      = 8'h02;
  localparam logic [7:0] REG_TIMEOUT_ROUNDS    = 8'h03;
  localparam logic [7:0] REG_RETRY_LIMIT       = 8'h04;
  localparam logic [7:0] REG_DROPPED_ACKS      = 8'h05;
  localparam logic [7:0] REG_DISCARDED_PACKETS = 8'h06;
  localparam logic [7:0] REG_EVICTIONS         = 8'h07;
  localparam logic [7:0] REG_REFETCHES         = 8'h08;
  localparam logic [7:0] REG_FLUSHES           = 8'h09;
  localparam logic [7:0] REG_FREE_PAGES        = 8'h0A;
  localparam logic [7:0] REG_LIVE_DESCRIPTORS  = 8'h0B;

  localparam logic [31:0] MGMT_KEEP = 32'h0000_FFFF;

  // Beats of a packet, 1 to 128
  function automatic logic [7:0] beats_of(input len_t len);
    return 8'((14'(len) + 14'd31) >> 5);
  endfunction

  // Pages of a packet, 1 to 16
  function automatic logic [4:0] pages_of(input len_t len);
    return 5'((14'(len) + 14'd255) >> 8);
  endfunction

  // Byte enables of a packet's last beat, low bytes set
  function automatic logic [KEEP_BITS-1:0] last_keep(input logic [4:0] bytes);
    if (bytes == 5'd0) begin
      return '1;
    end
    return ~({KEEP_BITS{1'b1}} << bytes);
  endfunction

endpackage

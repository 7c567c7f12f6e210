// Sizes, header layouts and helper functions shared by every Gloxinia-HT unit.
package ght_pkg;

  // SIZES
  localparam int TRACKED_LINES = 38;        // tag table entries per slice
  localparam int SLOTS = 64;                // reorder slots per slice
  localparam int PENDING = 128;             // pending entries per slice
  localparam int RESERVED_ENTRIES = 4;      // kept for in-order token 0
  localparam int SLICES = 4;
  localparam int MACROS = 22;

  // SCAN
  localparam int SLICE_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 10;
  localparam int SCAN_CHAINS = SLICES * SLICE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // WIDTHS
  localparam int DATA_W = 128;
  localparam int REQ_HDR_W = 64;
  localparam int RSP_HDR_W = 48;
  localparam int LINE_W = 34;
  localparam int TOKEN_W = 8;
  localparam int SOURCE_W = 4;
  localparam int TAG_W = 12;
  localparam int OPCODE_W = 4;
  localparam int INDEX_W = 7;
  localparam int SLICE_W = 2;
  localparam int SLOT_W = 6;

  // STATUS CODES
  localparam logic [1:0] STATUS_OKAY = 2'd0;
  localparam logic [1:0] STATUS_RETRY = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  // HEADERS
  typedef struct packed {
    logic [SLICE_W-1:0] slice;
    logic [INDEX_W-1:0] index;
  } ptag_t;

  typedef struct packed {
    logic reserved;
    logic last;
    logic [TOKEN_W-1:0] token;
    logic [LINE_W-1:0] line;
    logic [TAG_W-1:0] tag;
    logic [SOURCE_W-1:0] source;
    logic [OPCODE_W-1:0] opcode;
  } req_hdr_t;

  typedef struct packed {
    logic [16:0] reserved;
    logic last;
    logic [TOKEN_W-1:0] token;
    logic [TAG_W-1:0] tag;
    logic [SOURCE_W-1:0] source;
    logic [OPCODE_W-1:0] opcode;
    logic [1:0] status;
  } rsp_hdr_t;

  typedef struct packed {
    logic [16:0] reserved;
    logic [LINE_W-1:0] line;
    ptag_t ptag;
    logic [OPCODE_W-1:0] opcode;
  } mem_hdr_t;

  typedef struct packed {
    logic [36:0] reserved;
    logic [1:0] status;
    ptag_t ptag;
  } cpl_hdr_t;

  // SLICE HASH
  // The line address is shifted right by the HASH register and folded into two bits by XOR.
  function automatic logic [SLICE_W-1:0] slice_of(input logic [LINE_W-1:0] line, input logic [4:0] shift);
    logic [LINE_W-1:0] shifted;
    logic [SLICE_W-1:0] folded;
    shifted = line >> shift;
    folded = '0;
    for (int pair = 0; pair < LINE_W / 2; pair++) begin
      folded = folded ^ shifted[2*pair +: 2];
    end
    return folded;
  endfunction

endpackage

// Padauk-RXE package

package rxe_pkg;

  // Sizing
  localparam int SKID_DEPTH = 2;
  localparam int SLICES = 4;
  localparam int CONNECTIONS = 256;
  localparam int COMMANDS = 512;
  localparam int PAGE_FRAMES = 2048;

  // Context requests that a slice may have open, issued and not yet joined by their headers, and the width of
  // a count of them
  localparam int CTX_OPEN = 3;
  localparam int CTX_COUNT_BITS = $clog2(CTX_OPEN + 1);

  // Words that can still reach the merge after it registers its level:
  // level flop at the slice edge, hold flop, compact stage, output flop
  // and the merge's input flop.
  localparam int HW_IN_FLIGHT = 5;

  // Hold level and merge room per slice, in 16-byte words
  // The merge keeps SKID_DEPTH + 1 beat slots and HW_IN_FLIGHT waiting words for a slice, and each word
  // in flight can take one of them. A level of at most 4 * (SKID_DEPTH + 1) means that at most SKID_DEPTH + 1
  // are taken, so every word still in flight finds its own.
  localparam int HW_HOLD_LEVEL = 4 * (SKID_DEPTH + 1);
  localparam int HW_ROOM = HW_HOLD_LEVEL + HW_IN_FLIGHT;

  // Status codes
  localparam logic [3:0] ST_OK = 4'd0;
  localparam logic [3:0] ST_GUARD = 4'd1;
  localparam logic [3:0] ST_APPTAG = 4'd2;
  localparam logic [3:0] ST_REFTAG = 4'd3;
  localparam logic [3:0] ST_INVALID_PI = 4'd4;
  localparam logic [3:0] ST_INVALID_CTX = 4'd5;
  localparam logic [3:0] ST_OFFSET = 4'd6;
  localparam logic [3:0] ST_WRITE = 4'd7;
  localparam logic [3:0] ST_LOST = 4'd8;
  localparam logic [3:0] ST_OTHER = 4'd15;

  // Block formats
  localparam logic [1:0] FMT_512_8 = 2'd0;
  localparam logic [1:0] FMT_4096_8 = 2'd1;
  localparam logic [1:0] FMT_4096_64 = 2'd2;

  // PDU types
  localparam logic [7:0] PDU_C2H_DATA = 8'h07;

  // Context entry fields, bits 127:0 as the slices see them
  typedef struct packed {
    logic [19:0] reserved_127;
    logic [11:0] page_offset;
    logic [4:0] reserved_95;
    logic [10:0] page_ptr;
    logic [31:0] ilbrt;
    logic [15:0] lbatm;
    logic [15:0] lbat;
    logic [5:0] reserved_15;
    logic [2:0] prchk;
    logic [1:0] pi_type;
    logic pi_last;
    logic [1:0] format;
    logic strip;
    logic valid;
  } ctx_entry_t;

endpackage

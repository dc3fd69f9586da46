// Slice types

package rxe_slice_pkg;

  // PDU ends kept by the aligner, guard and connection table
  localparam int HISTORY = 4;

  typedef logic [1:0] slot_t;

  // Words ahead of the aligner
  typedef struct packed {
    logic valid;
    logic first;
    logic last;
    logic c2h;
    logic second;
    logic [7:0] conn;
    logic [4:0] count;
    logic [6:0] after;
    logic [127:0] data;
  } front_word_t;

  // Header after the connection lookup
  typedef struct packed {
    logic [8:0] tag;
    logic last_pdu;
    logic success;
    logic [3:0] lane;
    slot_t slot;
    logic hit;
    slot_t source;
    logic [8:0] source_tag;
    logic [31:0] source_datao;
    logic [31:0] datao;
  } head_lookup_t;

  // Header fields that travel to the aligner
  typedef struct packed {
    logic [8:0] tag;
    logic last_pdu;
    logic success;
    logic [3:0] lane;
    slot_t slot;
    logic hit;
    slot_t source;
    logic tag_match;
    logic datao_match;
  } head_fields_t;

  typedef struct packed {
    head_fields_t fields;
    logic [31:0] datao;
  } head_parsed_t;

  // DATAO digit sums for the divisors 65 and 513, and DATAO times the
  // first factor of each inverse
  typedef struct packed {
    head_fields_t fields;
    logic [5:0] low;
    logic [8:0] sum_x65;
    logic [10:0] sum_x513;
    logic [8:0] sum_z65;
    logic [22:0] scaled_x65;
    logic [19:0] scaled_x513;
    logic [19:0] scaled_z65;
  } head_sums_t;

  // Residues, and the quotients less their second factor
  typedef struct packed {
    head_fields_t fields;
    logic [5:0] low;
    logic [6:0] residue_x65;
    logic [9:0] residue_x513;
    logic [6:0] residue_z65;
    logic [2:0] extra_x65;
    logic [1:0] extra_x513;
    logic [1:0] extra_z65;
    logic [22:0] partial_x65;
    logic [19:0] partial_x513;
    logic [19:0] partial_z65;
  } head_reduced_t;

  // Block number and byte within the block, for every format
  typedef struct packed {
    head_fields_t fields;
    logic [9:0] offset_520;
    logic [12:0] offset_4104;
    logic [12:0] offset_4160;
    logic [22:0] block_520;
    logic [19:0] block_4104;
    logic [19:0] block_4160;
  } head_position_t;

  // Beats behind the aligner
  typedef struct packed {
    logic valid;
    logic head;
    logic other;
    logic tail;
    logic chunk;
    logic host;
    logic half;
    logic host_last;
    logic crc_full;
    logic crc_half;
    logic pi;
    logic pi_high;
    logic block_end;
    logic [3:0] status;
    slot_t slot;
    logic [127:0] data;
  } beat_t;

  // Context fields and position in the data of a head beat
  typedef struct packed {
    logic [15:0] lbat;
    logic [15:0] lbatm;
    logic [31:0] ilbrt;
    logic [22:0] block;
    logic [12:0] offset;
    logic [10:0] page_ptr;
    logic [11:0] page_offset;
  } head_data_t;

  // Control of a head beat
  typedef struct packed {
    logic [1:0] format;
    logic strip;
    logic [1:0] pi_type;
    logic [2:0] prchk;
    logic [8:0] tag;
    logic last_pdu;
    logic success;
    logic lost;
    logic [8:0] lost_tag;
    logic held;
    logic hit;
    slot_t source;
    logic pi_passed;
    logic [2:0] result;
    logic [15:0] crc;
  } head_control_t;

  // Partial block of a connection, as the aligner keeps it
  typedef struct packed {
    logic valid;
    logic [8:0] tag;
    logic [31:0] datao;
    logic [7:0] conn;
    logic [3:0] count;
    logic [119:0] bytes;
  } held_t;

  // SRAM words
  typedef struct packed {
    logic [3:0] spare;
    logic [3:0] count;
    logic [119:0] bytes;
  } carry_word_t;

  // A PI that was checked ahead of its block end leaves its result
  typedef struct packed {
    logic [2:0] spare;
    logic [2:0] result;
    logic [31:0] datao;
    logic valid;
    logic [8:0] tag;
    logic [15:0] crc;
  } state_word_t;

  // Done event
  typedef struct packed {
    logic [8:0] tag;
    logic [3:0] status;
    logic last;
    logic success;
  } done_t;

  // Rotate byte lanes up: lane k takes lane k - amount
  function automatic logic [127:0] rotate_lanes(input logic [127:0] value, input logic [3:0] amount);
    logic [127:0] result;
    result = value;
    if (amount[0])
      result = {result[119:0], result[127:120]};
    if (amount[1])
      result = {result[111:0], result[127:112]};
    if (amount[2])
      result = {result[95:0], result[127:96]};
    if (amount[3])
      result = {result[63:0], result[127:64]};
    return result;
  endfunction

  // Rotate a lane mask the same way
  function automatic logic [15:0] rotate_mask(input logic [15:0] value, input logic [3:0] amount);
    logic [15:0] result;
    result = value;
    if (amount[0])
      result = {result[14:0], result[15]};
    if (amount[1])
      result = {result[13:0], result[15:14]};
    if (amount[2])
      result = {result[11:0], result[15:12]};
    if (amount[3])
      result = {result[7:0], result[15:8]};
    return result;
  endfunction

  // Lanes below a count
  function automatic logic [15:0] lanes_below(input logic [3:0] count);
    logic [15:0] result;
    for (int lane = 0; lane < 16; lane++)
      result[lane] = lane < count;
    return result;
  endfunction

  // Expand a lane mask to bits
  function automatic logic [127:0] lane_bits(input logic [15:0] mask);
    logic [127:0] result;
    for (int lane = 0; lane < 16; lane++)
      result[8*lane +: 8] = {8{mask[lane]}};
    return result;
  endfunction

endpackage

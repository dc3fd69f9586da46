// Slice aligner

module rxe_aligner
  import rxe_pkg::*;
  import rxe_slice_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          hold_back,
  input  logic          hold_front,

  // Last front stage, and whether the stage ahead of it holds a word
  input  front_word_t   word,
  input  logic          next_valid,

  // Context of the oldest header that has not joined
  input  logic          ctx_avail,
  input  ctx_entry_t    ctx,

  // SRAM copy of the header's connection
  input  carry_word_t   stored_carry,
  input  state_word_t   stored_state,
  input  logic          stored_tag_match,
  input  logic          stored_datao_match,

  // Connection table entry of the current PDU
  output slot_t         table_slot,
  input  logic [31:0]   table_datao,
  input  logic [2:0]    table_divisible,

  // Write-back read of a PDU end
  input  slot_t         end_slot,
  output held_t         end_held,

  output beat_t         beat,
  output head_control_t control,

  output logic          input_hold_next,
  output logic          ends_block,
  output logic          join_now,
  output logic          park_now,
  output logic          park_join
);

  // PDU state
  logic park_valid;
  front_word_t park;
  logic pdu_active;
  logic drop;
  logic [3:0] status;
  logic second_seen;
  logic tail_pending;
  logic [1:0] format;
  logic strip;
  logic pi_last;
  logic last_pdu;
  logic [8:0] tag;
  slot_t slot;
  logic [7:0] conn;
  logic [3:0] lane;

  // Block state
  logic [3:0] fill;
  logic [15:0] fill_mask;
  logic [3:0] rotation;
  logic first_pending;
  logic [127:0] carry;
  logic [8:0] position;
  logic at_pi;
  logic [6:0] after;

  held_t history [HISTORY];

  assign table_slot = slot;
  assign end_held = history[end_slot];

  // Block geometry of a format
  function automatic logic [8:0] data_words(input logic [1:0] block_format);
    return block_format == FMT_512_8 ? 9'd32 : 9'd256;
  endfunction

  function automatic logic [8:0] last_word(input logic [1:0] block_format);
    if (block_format == FMT_512_8)
      return 9'd32;
    else if (block_format == FMT_4096_8)
      return 9'd256;
    else
      return 9'd259;
  endfunction

  // Select the work of this cycle. The next state assumes no output hold,
  // which only gates the registers, because the input hold covers it.

  logic active;
  logic park_take;
  logic meta8;
  logic stall;
  logic take_word;
  logic head_now;
  logic data_now;
  logic other_now;
  front_word_t head_word;

  assign active = !hold_back;
  assign meta8 = format != FMT_4096_64;
  assign stall = pdu_active && !drop && at_pi && fill[3];
  assign take_word = !hold_front && word.valid;
  assign park_take = park_valid && ctx_avail;
  assign park_now = take_word && word.first && word.c2h && !ctx_avail;
  assign head_now = park_take || (take_word && word.first && word.c2h && ctx_avail);
  assign data_now = take_word && !word.first && word.c2h;
  assign other_now = take_word && !word.c2h && word.last;
  assign head_word = park_valid ? park : word;
  assign join_now = active && head_now;
  assign park_join = active && park_take;

  // Start of a PDU: ownership, OFFSET and the held block

  head_position_t head;
  held_t source_held;
  logic source_valid;
  logic source_match;
  logic source_at_datao;
  logic [8:0] source_tag;
  logic [3:0] source_count;
  logic [119:0] source_bytes;
  logic held;
  logic lost;
  logic usable;
  logic invalid_pi;
  logic [12:0] start_offset;
  logic [22:0] start_block;
  logic misplaced;
  logic [3:0] start_status;
  logic admit;
  logic [3:0] start_fill;
  logic [8:0] start_position;

  assign head = head_position_t'(head_word.data[$bits(head_position_t)-1:0]);
  assign source_held = history[head.fields.source];
  assign source_valid = head.fields.hit ? source_held.valid : stored_state.valid;
  assign source_match = head.fields.hit ? head.fields.tag_match : stored_tag_match;
  assign source_at_datao = head.fields.hit ? head.fields.datao_match : stored_datao_match;
  assign source_tag = head.fields.hit ? source_held.tag : stored_state.tag;
  assign source_count = head.fields.hit ? source_held.count : stored_carry.count;
  assign source_bytes = head.fields.hit ? source_held.bytes : stored_carry.bytes;
  assign held = source_valid && source_match;
  assign lost = source_valid && !source_match;
  assign usable = ctx.valid && ctx.format != 2'd3;
  assign invalid_pi = ctx.pi_type == 2'd3 && ctx.prchk[0];

  always_comb begin
    if (ctx.format == FMT_512_8) begin
      start_offset = {3'b0, head.offset_520};
      start_block = head.block_520;
    end else if (ctx.format == FMT_4096_8) begin
      start_offset = head.offset_4104;
      start_block = {3'b0, head.block_4104};
    end else begin
      start_offset = head.offset_4160;
      start_block = {3'b0, head.block_4160};
    end
  end

  assign misplaced = held ? !source_at_datao : start_offset != 13'd0;

  always_comb begin
    if (!usable)
      start_status = ST_INVALID_CTX;
    else if (invalid_pi)
      start_status = ST_INVALID_PI;
    else if (misplaced)
      start_status = ST_OFFSET;
    else
      start_status = ST_OK;
  end

  assign admit = start_status == ST_OK;
  assign start_fill = (held && admit) ? source_count : 4'd0;
  assign start_position = start_offset[12:4];

  // Rotation of the first data word, chosen with the ownership decision
  logic [3:0] start_rotation;

  assign start_rotation = (held && admit) ? source_count - head.fields.lane : 4'd0 - head.fields.lane;

  // Data words: rotate onto the carry and emit aligned chunks

  logic [4:0] count;
  logic [127:0] rotated;
  logic [127:0] merged;
  logic [4:0] sum;
  logic emit;
  logic late_offset;
  logic divisible;

  assign count = drop ? 5'd0 : word.count;
  assign rotated = rotate_lanes(word.data, rotation);
  assign merged = (carry & lane_bits(fill_mask)) | (rotated & ~lane_bits(fill_mask));
  assign sum = {1'b0, fill} + count;
  assign emit = at_pi ? sum >= 5'd8 : sum >= 5'd16;

  always_comb begin
    if (format == FMT_512_8)
      divisible = table_divisible[0];
    else if (format == FMT_4096_8)
      divisible = table_divisible[1];
    else
      divisible = table_divisible[2];
  end

  // LAST_PDU must end on a block boundary
  assign late_offset = word.second && last_pdu && !divisible && status == ST_OK;

  // Next state

  logic chunk_now;
  logic [127:0] chunk_data;
  logic [3:0] fill_next;
  logic [127:0] carry_next;
  logic [8:0] position_next;
  logic at_pi_next;
  logic first_pending_next;
  logic pdu_active_next;
  logic drop_next;
  logic [3:0] status_next;
  logic second_seen_next;
  logic [6:0] after_next;
  logic tail_word;
  logic stall_next;
  logic tail_now;
  logic tail_pending_next;
  logic park_valid_next;

  always_comb begin
    chunk_now = 1'b0;
    chunk_data = merged;
    fill_next = fill;
    carry_next = carry;
    position_next = position;
    at_pi_next = at_pi;
    first_pending_next = first_pending;
    pdu_active_next = pdu_active;
    drop_next = drop;
    status_next = status;
    second_seen_next = second_seen;
    after_next = after;
    tail_word = 1'b0;

    if (head_now) begin
      fill_next = start_fill;
      carry_next = {8'b0, source_bytes};
      position_next = start_position;
      at_pi_next = ctx.format != FMT_4096_64 && start_position == data_words(ctx.format);
      first_pending_next = 1'b1;
      pdu_active_next = 1'b1;
      drop_next = !admit;
      status_next = start_status;
      second_seen_next = 1'b0;
      after_next = 7'd0;
    end else if (stall) begin
      chunk_now = 1'b1;
      chunk_data = carry;
      fill_next = fill - 4'd8;
      carry_next = {carry[63:0], carry[127:64]};
      position_next = 9'd0;
      at_pi_next = 1'b0;
    end else if (data_now) begin
      second_seen_next = second_seen || word.second;
      after_next = word.after;
      tail_word = word.last;
      if (late_offset) begin
        drop_next = 1'b1;
        status_next = ST_OFFSET;
      end
      if (count != 5'd0)
        first_pending_next = 1'b0;
      if (emit) begin
        chunk_now = !drop_next;
        fill_next = at_pi ? sum[3:0] - 4'd8 : sum[3:0];
        carry_next = at_pi ? {rotated[63:0], rotated[127:64]} : rotated;
        position_next = position == last_word(format) ? 9'd0 : position + 9'd1;
        at_pi_next = meta8 && position == data_words(format) - 9'd1;
      end else begin
        fill_next = sum[3:0];
        carry_next = merged;
      end
    end

    // A tail waits for the chunk that the carry still completes. A PDU end
    // at the PI word always leaves fewer than 8 carry bytes, so a PDU never
    // starts in a stall, and a join needs no prediction.
    if (data_now)
      stall_next = !drop_next && at_pi_next && fill_next[3];
    else if (head_now || stall)
      stall_next = 1'b0;
    else
      stall_next = stall;
    tail_now = (tail_word && !stall_next) || (stall && tail_pending);
    tail_pending_next = (tail_word && stall_next) || (tail_pending && !stall);
    if (tail_now)
      pdu_active_next = 1'b0;

    park_valid_next = (park_valid && !park_take) || park_now;
  end

  // Hold the input for a stall only when a word would reach the aligner during it. A gap that the input
  // leaves behind a PDU's long last data word then takes the stall at its last PI.
  assign input_hold_next = active ? (stall_next && next_valid) || park_valid_next : stall || park_valid;

  // Chunk flags from the block position

  logic at_data;
  logic at_meta_first;
  logic at_meta_last;
  logic at_meta_covered;
  logic chunk_host;
  logic [7:0] remaining;
  logic at_data_next;
  logic [6:0] need;
  logic host_last;

  assign at_data = position < data_words(format);
  assign at_meta_first = format == FMT_4096_64 && position == 9'd256;
  assign at_meta_last = format == FMT_4096_64 && position == 9'd259;
  assign at_meta_covered = format == FMT_4096_64 && pi_last && position >= 9'd256 && position <= 9'd258;
  assign chunk_host = !strip || at_data;
  assign at_data_next = position_next < data_words(format);
  assign remaining = {4'b0, fill_next} + {1'b0, stall ? after : word.after};

  // Bytes that must still arrive for another host chunk
  always_comb begin
    if (strip)
      need = at_data_next ? 7'd16 : (meta8 ? 7'd24 : 7'd80);
    else
      need = at_pi_next ? 7'd8 : 7'd16;
  end

  assign host_last = chunk_host && remaining < {1'b0, need};

  // Beat for the guard

  beat_t beat_next;
  head_control_t control_next;
  head_data_t head_data;

  always_comb begin
    head_data.lbat = ctx.lbat;
    head_data.lbatm = ctx.lbatm;
    head_data.ilbrt = ctx.ilbrt;
    head_data.block = start_block;
    head_data.offset = start_offset;
    head_data.page_ptr = ctx.page_ptr;
    head_data.page_offset = ctx.page_offset;
  end

  always_comb begin
    beat_next = '0;
    beat_next.slot = slot;
    beat_next.status = status_next;
    beat_next.data = chunk_data;
    if (head_now) begin
      beat_next.valid = 1'b1;
      beat_next.head = 1'b1;
      beat_next.slot = head.fields.slot;
      beat_next.data = {{(128-$bits(head_data_t)){1'b0}}, head_data};
    end else if (other_now) begin
      beat_next.valid = 1'b1;
      beat_next.other = 1'b1;
    end else begin
      beat_next.valid = chunk_now || tail_now;
      beat_next.tail = tail_now;
      beat_next.chunk = chunk_now;
      beat_next.host = chunk_host;
      beat_next.half = at_pi;
      beat_next.host_last = host_last;
      beat_next.crc_full = at_data || at_meta_covered;
      beat_next.crc_half = pi_last && at_meta_last;
      beat_next.pi = at_pi || (pi_last ? at_meta_last : at_meta_first);
      beat_next.pi_high = pi_last && at_meta_last;
      beat_next.block_end = position == last_word(format);
    end
  end

  always_comb begin
    control_next.format = ctx.format;
    control_next.strip = ctx.strip;
    control_next.pi_type = ctx.pi_type;
    control_next.prchk = ctx.prchk;
    control_next.tag = head.fields.tag;
    control_next.last_pdu = head.fields.last_pdu;
    control_next.success = head.fields.success;
    control_next.lost = lost;
    control_next.lost_tag = source_tag;
    control_next.held = held && admit;
    control_next.hit = head.fields.hit;
    control_next.source = head.fields.source;
    control_next.pi_passed = ctx.format == FMT_4096_64 && !ctx.pi_last && start_position > 9'd256;
    control_next.result = stored_state.result;
    control_next.crc = stored_state.crc;
  end

  // Registers

  always_ff @(posedge clk) begin
    if (reset) begin
      park_valid <= 1'b0;
      pdu_active <= 1'b0;
      drop <= 1'b0;
      status <= ST_OK;
      second_seen <= 1'b0;
      tail_pending <= 1'b0;
      fill <= '0;
      fill_mask <= '0;
      rotation <= '0;
      first_pending <= 1'b0;
      position <= '0;
      at_pi <= 1'b0;
      after <= '0;
      beat.valid <= 1'b0;
    end else if (active) begin
      park_valid <= park_valid_next;
      pdu_active <= pdu_active_next;
      drop <= drop_next;
      status <= status_next;
      second_seen <= second_seen_next;
      tail_pending <= tail_pending_next;
      fill <= fill_next;
      fill_mask <= lanes_below(fill_next);
      rotation <= head_now ? start_rotation : fill_next - (first_pending_next ? lane : 4'd0);
      first_pending <= first_pending_next;
      position <= position_next;
      at_pi <= at_pi_next;
      after <= after_next;
      beat.valid <= beat_next.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      carry <= carry_next;
      if (park_now)
        park <= word;
      if (head_now) begin
        format <= ctx.format;
        strip <= ctx.strip;
        pi_last <= ctx.pi_last;
        last_pdu <= head.fields.last_pdu;
        tag <= head.fields.tag;
        slot <= head.fields.slot;
        conn <= head_word.conn;
        lane <= head.fields.lane;
      end
      beat.head <= beat_next.head;
      beat.other <= beat_next.other;
      beat.tail <= beat_next.tail;
      beat.chunk <= beat_next.chunk;
      beat.host <= beat_next.host;
      beat.half <= beat_next.half;
      beat.host_last <= beat_next.host_last;
      beat.crc_full <= beat_next.crc_full;
      beat.crc_half <= beat_next.crc_half;
      beat.pi <= beat_next.pi;
      beat.pi_high <= beat_next.pi_high;
      beat.block_end <= beat_next.block_end;
      beat.status <= beat_next.status;
      beat.slot <= beat_next.slot;
      beat.data <= beat_next.data;
      control <= control_next;
    end
  end

  // Flag a PDU whose data ends on a block boundary in a format with a PI stall
  always_ff @(posedge clk) begin
    if (reset)
      ends_block <= 1'b0;
    else if (active)
      ends_block <= pdu_active && !drop && meta8 && divisible;
  end

  // Record the PDU end for later PDUs of the connection and the write-back
  held_t ending;

  always_comb begin
    ending.valid = !drop_next && second_seen_next && !divisible;
    ending.tag = tag;
    ending.datao = table_datao;
    ending.conn = conn;
    ending.count = fill_next;
    ending.bytes = carry_next[119:0];
  end

  // Write at the PDU's last word, and again at a stall beat that ends it,
  // so the write enable does not wait for the stall prediction
  always_ff @(posedge clk) begin
    if (active && (tail_word || (stall && tail_pending)))
      history[slot] <= ending;
  end

  // Arm the checks after a full reset
  // The reset flop itself powers up unknown, so the checks wait until it has been high for eight cycles, the
  // shortest reset that the interface allows.
  bit [3:0] reset_cycles = '0;

  always_ff @(posedge clk)
    if (reset && reset_cycles != 4'd8)
      reset_cycles <= reset_cycles + 4'd1;

  // The input hold covers every cycle in which a word waits and the aligner takes none
  always_ff @(posedge clk) begin
    if (!reset && reset_cycles == 4'd8) begin
      assert (!(stall && !hold_front && word.valid));
      assert (!(park_valid && !hold_front));
      assert (!(join_now && pdu_active));
      assert (!(join_now && at_pi_next && fill_next[3]));
    end
  end

endmodule

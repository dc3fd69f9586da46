// Slice guard

module rxe_guard
  import rxe_slice_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          hold,

  // Beat leaving the aligner
  input  beat_t         in_beat,
  input  head_control_t in_control,

  output beat_t         beat,

  // Guard result of a PI, one stage on
  output logic          guard_ok,

  // CRC state of a PDU end for the write-back, one stage on
  output logic          end_valid,
  output slot_t         end_slot,
  output logic [15:0]   end_crc
);

  logic active;

  assign active = !hold;

  // First stage: CRC of the chunk alone, and the guard field

  logic [15:0] full_crc;
  logic [15:0] half_crc;
  logic [15:0] guard_field;

  rxe_crc16 #(.BYTES(16)) u_full (
    .crc_in  (16'h0000),
    .data    (in_beat.data),
    .crc_out (full_crc)
  );

  rxe_crc16 #(.BYTES(8)) u_half (
    .crc_in  (16'h0000),
    .data    (in_beat.data[63:0]),
    .crc_out (half_crc)
  );

  assign guard_field = in_beat.pi_high ? {in_beat.data[71:64], in_beat.data[79:72]} : {in_beat.data[7:0], in_beat.data[15:8]};

  logic [15:0] chunk_crc;
  logic [15:0] compare;
  logic head_held;
  logic head_hit;
  slot_t head_source;
  logic [15:0] head_crc;

  always_ff @(posedge clk) begin
    if (active) begin
      beat <= in_beat;
      chunk_crc <= in_beat.crc_half ? half_crc : full_crc;
      compare <= in_beat.crc_half ? half_crc ^ guard_field : guard_field;
      if (in_beat.valid && in_beat.head) begin
        head_held <= in_control.held;
        head_hit <= in_control.hit;
        head_source <= in_control.source;
        head_crc <= in_control.crc;
      end
    end
  end

  // Second stage: advance the block CRC and check it at the PI

  logic [15:0] crc;
  logic [15:0] shifted_full;
  logic [15:0] shifted_half;
  logic [15:0] crc_step;
  logic [15:0] crc_next;
  logic [15:0] history [HISTORY];

  rxe_crc16 #(.BYTES(16)) u_shift_full (
    .crc_in  (crc),
    .data    (128'h0),
    .crc_out (shifted_full)
  );

  rxe_crc16 #(.BYTES(8)) u_shift_half (
    .crc_in  (crc),
    .data    (64'h0),
    .crc_out (shifted_half)
  );

  always_comb begin
    if (beat.crc_full)
      crc_step = shifted_full ^ chunk_crc;
    else if (beat.crc_half)
      crc_step = shifted_half ^ chunk_crc;
    else
      crc_step = crc;
  end

  // The guard covers metadata up to the PI when the PI sits last
  logic crc_match;

  assign crc_match = (beat.crc_half ? shifted_half : crc) == compare;

  always_comb begin
    if (beat.head)
      crc_next = head_held ? (head_hit ? history[head_source] : head_crc) : 16'h0000;
    else if (beat.chunk && beat.pi)
      crc_next = 16'h0000;
    else if (beat.chunk)
      crc_next = crc_step;
    else
      crc_next = crc;
  end

  always_ff @(posedge clk) begin
    if (active && beat.valid)
      crc <= crc_next;
  end

  always_ff @(posedge clk) begin
    if (active && beat.valid && beat.tail)
      history[beat.slot] <= crc_next;
  end

  always_ff @(posedge clk) begin
    if (reset)
      end_valid <= 1'b0;
    else if (active)
      end_valid <= beat.valid && beat.tail;
  end

  always_ff @(posedge clk) begin
    if (active) begin
      guard_ok <= crc_match;
      end_slot <= beat.slot;
      end_crc <= crc_next;
    end
  end

endmodule

// Slice compactor

module rxe_compactor
  import rxe_pkg::*;
  import rxe_slice_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          hold,

  // Head beat leaving the aligner
  input  beat_t         head_beat,
  input  head_control_t head_control,

  // Beat leaving the guard
  input  beat_t         beat,

  // Status of a PDU end, one stage on
  input  logic [3:0]    tail_status,

  output logic          hw_valid,
  output logic [127:0]  hw_data,
  output logic [15:0]   hw_strb,
  output logic [10:0]   hw_page,
  output logic [7:0]    hw_word,
  output logic          hw_end,

  output logic          done_valid,
  output logic [8:0]    done_tag,
  output logic [3:0]    done_status,
  output logic          done_last,
  output logic          done_success,

  output logic          page_edge
);

  logic active;

  assign active = !hold;

  // Host offset of the head's first aligned word

  head_data_t head_data;
  logic [22:0] block_shifted;
  logic [22:0] block_meta;
  logic [22:0] inside_block;
  logic beyond;
  logic [22:0] host_base;

  assign head_data = head_data_t'(head_beat.data[$bits(head_data_t)-1:0]);
  assign block_shifted = head_control.format == FMT_512_8 ? {head_data.block[13:0], 9'b0} : {head_data.block[10:0], 12'b0};
  assign beyond = head_control.format == FMT_512_8 ? head_data.offset[12:9] != 4'b0 : head_data.offset[12];

  always_comb begin
    if (head_control.strip)
      block_meta = '0;
    else if (head_control.format == FMT_4096_64)
      block_meta = {head_data.block[16:0], 6'b0};
    else
      block_meta = {head_data.block[19:0], 3'b0};
  end

  always_comb begin
    if (head_control.strip && beyond)
      inside_block = head_control.format == FMT_512_8 ? 23'd512 : 23'd4096;
    else
      inside_block = {10'b0, head_data.offset[12:4], 4'b0};
  end

  assign host_base = block_shifted + block_meta + inside_block;

  // Keep the head's position and done fields until it reaches the first stage

  logic [22:0] head_base;
  logic [10:0] head_page_ptr;
  logic [11:0] head_page_offset;
  done_t head_done;
  logic head_lost;
  logic [8:0] head_lost_tag;

  always_ff @(posedge clk) begin
    if (active && head_beat.valid && head_beat.head) begin
      head_base <= host_base;
      head_page_ptr <= head_data.page_ptr;
      head_page_offset <= head_data.page_offset;
      head_done.tag <= head_control.tag;
      head_done.status <= ST_OK;
      head_done.last <= head_control.last_pdu;
      head_done.success <= head_control.success;
      head_lost <= head_control.lost;
      head_lost_tag <= head_control.lost_tag;
    end
  end

  // First stage: page, word and lane of each chunk, rotated into place

  logic [12:0] start_sum;
  logic [10:0] page_plain;
  logic [10:0] page_carry;
  logic [10:0] start_page;

  // Select the page on the carry out of the offset, so the adds run side by side
  assign start_sum = {1'b0, head_page_offset} + {1'b0, head_base[11:0]};
  assign page_plain = head_page_ptr + head_base[22:12];
  assign page_carry = head_page_ptr + head_base[22:12] + 11'd1;
  assign start_page = start_sum[12] ? page_carry : page_plain;

  logic [10:0] page;
  logic [7:0] word;
  logic [3:0] align;
  done_t pdu_done;
  logic flush_pending;

  logic host_chunk;
  logic emit;
  logic [3:0] align_next;
  logic residual;
  logic [127:0] rotated;
  logic [15:0] rotated_lanes;

  assign host_chunk = beat.valid && beat.chunk && beat.host;
  assign emit = !beat.half || align[3];
  assign align_next = beat.half ? align ^ 4'd8 : align;
  assign residual = align_next != 4'd0;
  assign rotated = rotate_lanes(beat.data, align);
  assign rotated_lanes = rotate_mask(beat.half ? 16'h00FF : 16'hFFFF, align);

  // Name the page edge, which the respin's ready rule uses
  assign page_edge = host_chunk && emit && word == 8'hFF;

  // Operations for the second stage
  logic op_write;
  logic op_spill;
  logic op_take;
  logic op_keep;
  logic op_clear;
  logic op_end;
  logic flush_next;

  always_comb begin
    op_write = 1'b0;
    op_spill = 1'b0;
    op_take = 1'b0;
    op_keep = 1'b0;
    op_clear = 1'b0;
    op_end = 1'b0;
    flush_next = 1'b0;
    if (flush_pending) begin
      op_write = 1'b1;
      op_spill = 1'b1;
      op_clear = 1'b1;
      op_end = 1'b1;
    end else if (host_chunk && emit) begin
      op_write = 1'b1;
      op_take = 1'b1;
      op_end = page_edge || (beat.host_last && !residual);
      flush_next = beat.host_last && residual;
    end else if (host_chunk && beat.host_last) begin
      op_write = 1'b1;
      op_clear = 1'b1;
      op_end = 1'b1;
    end else if (host_chunk) begin
      op_keep = 1'b1;
    end else if (beat.valid && beat.head) begin
      op_clear = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_pending <= 1'b0;
    end else if (active) begin
      flush_pending <= flush_next;
    end
  end

  // Track the host word that the next chunk fills
  always_ff @(posedge clk) begin
    if (active) begin
      if (beat.valid && beat.head) begin
        page <= start_page;
        word <= start_sum[11:4];
        align <= start_sum[3:0];
        pdu_done <= head_done;
      end else if (host_chunk) begin
        align <= align_next;
        if (emit) begin
          word <= word + 8'd1;
          if (word == 8'hFF)
            page <= page + 11'd1;
        end
      end
    end
  end

  // Done events of the beat; a tail takes its status in the second stage

  logic event_valid;
  logic event_tail;
  done_t event_done;

  always_comb begin
    event_valid = 1'b0;
    event_tail = 1'b0;
    event_done = pdu_done;
    if (beat.valid && beat.head && head_lost) begin
      event_valid = 1'b1;
      event_done.tag = head_lost_tag;
      event_done.status = ST_LOST;
      event_done.last = 1'b0;
      event_done.success = 1'b0;
    end else if (beat.valid && beat.other) begin
      event_valid = 1'b1;
      event_done.tag = 9'd0;
      event_done.status = ST_OTHER;
      event_done.last = 1'b0;
      event_done.success = 1'b0;
    end else if (beat.valid && beat.tail) begin
      event_valid = 1'b1;
      event_tail = 1'b1;
    end
  end

  // Second stage registers

  logic stage_write;
  logic stage_spill;
  logic stage_take;
  logic stage_keep;
  logic stage_clear;
  logic stage_end;
  logic stage_chunk;
  logic [127:0] stage_rotated;
  logic [15:0] stage_lanes;
  logic [15:0] stage_low;
  logic [10:0] stage_page;
  logic [7:0] stage_word;
  logic stage_event;
  logic stage_event_tail;
  logic stage_defer;
  done_t stage_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_write <= 1'b0;
      stage_spill <= 1'b0;
      stage_take <= 1'b0;
      stage_keep <= 1'b0;
      stage_clear <= 1'b0;
      stage_chunk <= 1'b0;
      stage_event <= 1'b0;
      stage_defer <= 1'b0;
    end else if (active) begin
      stage_write <= op_write;
      stage_spill <= op_spill;
      stage_take <= op_take;
      stage_keep <= op_keep;
      stage_clear <= op_clear;
      stage_chunk <= host_chunk;
      stage_event <= event_valid;
      stage_defer <= event_tail && flush_next;
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      stage_end <= op_end;
      stage_rotated <= rotated;
      stage_lanes <= rotated_lanes;
      stage_low <= lanes_below(align);
      stage_page <= page;
      stage_word <= word;
      stage_event_tail <= event_tail;
      stage_done <= event_done;
    end
  end

  // Queue the done events and hand on one a cycle. A tail whose last host
  // word is a flush waits for the flush, one cycle later.

  done_t current;
  logic current_valid;
  logic deferred_valid;
  done_t deferred;
  done_t queue_first;
  done_t queue_second;
  logic [1:0] queued;
  done_t new_first;
  done_t new_second;
  logic [1:0] arrived;
  logic send;
  done_t sent;

  always_comb begin
    current = stage_done;
    if (stage_event_tail)
      current.status = tail_status;
  end

  assign current_valid = stage_event && !stage_defer;

  always_ff @(posedge clk) begin
    if (reset)
      deferred_valid <= 1'b0;
    else if (active)
      deferred_valid <= stage_event && stage_defer;
  end

  always_ff @(posedge clk) begin
    if (active && stage_defer)
      deferred <= current;
  end

  // Events of this cycle in order
  assign new_first = deferred_valid ? deferred : current;
  assign new_second = current;
  assign arrived = {1'b0, deferred_valid} + {1'b0, current_valid};

  assign send = queued != 2'd0 || arrived != 2'd0;
  assign sent = queued != 2'd0 ? queue_first : new_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      queued <= 2'd0;
    end else if (active) begin
      if (queued == 2'd0)
        queued <= arrived == 2'd0 ? 2'd0 : arrived - 2'd1;
      else
        queued <= queued - 2'd1 + arrived;
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      if (queued == 2'd0) begin
        queue_first <= new_second;
      end else if (queued == 2'd1) begin
        queue_first <= new_first;
        queue_second <= new_second;
      end else begin
        queue_first <= queue_second;
        queue_second <= new_first;
      end
    end
  end

  // Second stage: merge with the spill of the previous chunk

  logic [127:0] spill;
  logic [15:0] spill_strb;
  logic [127:0] low_bits;
  logic [127:0] merged;
  logic [15:0] merged_strb;
  logic [15:0] out_strb;
  logic [127:0] out_data;

  assign low_bits = lane_bits(stage_low);
  assign merged = (spill & low_bits) | (stage_rotated & ~low_bits);
  assign merged_strb = (spill_strb & stage_low) | (stage_lanes & ~stage_low);
  assign out_strb = stage_spill ? spill_strb : merged_strb;
  assign out_data = (stage_spill ? spill : merged) & lane_bits(out_strb);

  always_ff @(posedge clk) begin
    if (active) begin
      if (stage_take)
        spill <= stage_rotated;
      else if (stage_keep)
        spill <= merged;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      spill_strb <= '0;
    end else if (active) begin
      if (stage_clear)
        spill_strb <= '0;
      else if (stage_take)
        spill_strb <= stage_lanes & stage_low;
      else if (stage_keep)
        spill_strb <= merged_strb;
    end
  end

  // Output registers

  always_ff @(posedge clk) begin
    if (reset) begin
      hw_valid <= 1'b0;
      hw_strb <= '0;
      hw_page <= '0;
      hw_word <= '0;
      hw_end <= 1'b0;
    end else begin
      hw_valid <= active && stage_write;
      if (active && stage_write) begin
        hw_strb <= out_strb;
        hw_page <= stage_page;
        hw_word <= stage_word;
        hw_end <= stage_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (active && stage_write)
      hw_data <= out_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done_valid <= 1'b0;
      done_tag <= '0;
      done_status <= '0;
      done_last <= 1'b0;
      done_success <= 1'b0;
    end else begin
      done_valid <= active && send;
      if (active && send) begin
        done_tag <= sent.tag;
        done_status <= sent.status;
        done_last <= sent.last;
        done_success <= sent.success;
      end
    end
  end

  // Arm the checks after a full reset
  // The reset flop itself powers up unknown, so the checks wait until it has been high for eight cycles, the
  // shortest reset that the interface allows.
  bit [3:0] reset_cycles = '0;

  always_ff @(posedge clk)
    if (reset && reset_cycles != 4'd8)
      reset_cycles <= reset_cycles + 4'd1;

  // A flush has no chunk beside it, the queue never overflows, and every
  // event is out before the next PDU's first chunk
  always_ff @(posedge clk) begin
    if (!reset && reset_cycles == 4'd8 && active) begin
      assert (!(flush_pending && host_chunk));
      assert ({1'b0, queued} + {1'b0, arrived} <= 3'd3);
      assert (!(stage_chunk && (queued != 2'd0 || deferred_valid)));
    end
  end

endmodule

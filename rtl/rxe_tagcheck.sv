// Slice tag check

module rxe_tagcheck
  import rxe_pkg::*;
  import rxe_slice_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          hold,

  // Beat leaving the aligner
  input  beat_t         in_beat,
  input  head_control_t in_control,

  // Same beat one stage on
  input  beat_t         beat,

  // Guard result, two stages on
  input  logic          guard_ok,

  output logic [3:0]    tail_status,
  output logic          escape,

  // Result of a PI checked ahead of its block end, at a PDU end
  output logic [2:0]    end_result
);

  logic active;

  assign active = !hold;

  // First stage: command fields at a head, then the PI of each block

  head_data_t head_data;
  logic [15:0] lbat;
  logic [15:0] lbatm;
  logic [1:0] pi_type;
  logic [2:0] prchk;
  logic [31:0] head_reference;
  logic head_passed;
  logic [6:0] head_source;

  assign head_data = head_data_t'(in_beat.data[$bits(head_data_t)-1:0]);

  always_ff @(posedge clk) begin
    if (active && in_beat.valid && in_beat.head) begin
      lbat <= head_data.lbat;
      lbatm <= head_data.lbatm;
      pi_type <= in_control.pi_type;
      prchk <= in_control.prchk;
      head_reference <= head_data.ilbrt + {9'b0, head_data.block};
      head_passed <= in_control.pi_passed;
      head_source <= {in_control.held, in_control.hit, in_control.source, in_control.result};
    end
  end

  logic [63:0] pi;
  logic [15:0] apptag;
  logic [31:0] reftag;
  logic escaped;

  assign pi = in_beat.pi_high ? in_beat.data[127:64] : in_beat.data[63:0];
  assign apptag = {pi[23:16], pi[31:24]};
  assign reftag = {pi[39:32], pi[47:40], pi[55:48], pi[63:56]};

  always_comb begin
    if (pi_type == 2'd1 || pi_type == 2'd2)
      escaped = apptag == 16'hFFFF;
    else if (pi_type == 2'd3)
      escaped = apptag == 16'hFFFF && reftag == 32'hFFFFFFFF;
    else
      escaped = 1'b0;
  end

  logic checked;
  logic escape_flag;
  logic guard_enable;
  logic apptag_bad;
  logic reftag_enable;
  logic [31:0] reftag_found;

  always_ff @(posedge clk) begin
    if (active) begin
      checked <= pi_type != 2'd0 && !escaped;
      escape_flag <= escaped;
      guard_enable <= prchk[2];
      apptag_bad <= prchk[1] && ((apptag ^ lbat) & lbatm) != 16'h0000;
      reftag_enable <= prchk[0] && (pi_type == 2'd1 || pi_type == 2'd2);
      reftag_found <= reftag;
    end
  end

  // Second stage: reference tag of each block

  logic [31:0] reference;
  logic pi_beat;
  logic [31:0] reference_base;
  logic reference_step;

  assign pi_beat = beat.valid && beat.chunk && beat.pi;

  // A PDU that starts after its block's PI expects the next block's tag first
  assign reference_base = (beat.valid && beat.head) ? head_reference : reference;
  assign reference_step = (beat.valid && beat.head) ? head_passed : pi_beat;

  always_ff @(posedge clk) begin
    if (active)
      reference <= reference_base + {31'b0, reference_step};
  end

  logic check_valid;
  logic check_head;
  logic check_tail;
  logic check_pi;
  logic check_end;
  logic [3:0] check_status;
  slot_t check_slot;
  logic [6:0] check_source;
  logic check_checked;
  logic check_escape;
  logic check_guard;
  logic check_apptag;
  logic check_reftag;

  always_ff @(posedge clk) begin
    if (reset)
      check_valid <= 1'b0;
    else if (active)
      check_valid <= beat.valid;
  end

  always_ff @(posedge clk) begin
    if (active) begin
      check_head <= beat.head;
      check_tail <= beat.tail;
      check_pi <= beat.chunk && beat.pi;
      check_end <= beat.chunk && beat.block_end;
      check_status <= beat.status;
      check_slot <= beat.slot;
      check_source <= head_source;
      check_checked <= checked;
      check_escape <= escape_flag;
      check_guard <= guard_enable;
      check_apptag <= apptag_bad;
      check_reftag <= reftag_enable && reftag_found != reference;
    end
  end

  // Third stage: the result of each block at its end. With 64-byte
  // metadata and the PI first, the PI comes three words ahead of the block
  // end, and a PDU can end between them. The result then waits, with the
  // connection's state if need be, for the PDU that completes the block,
  // because that PDU reports it.

  logic [3:0] pdu_status;
  logic [1:0] block_code;
  logic [2:0] result;
  logic [2:0] result_next;
  logic [2:0] reported;
  logic [2:0] history [HISTORY];
  logic source_held;
  logic source_hit;
  slot_t source_slot;
  logic [2:0] source_result;

  assign {source_held, source_hit, source_slot, source_result} = check_source;

  always_comb begin
    if (!check_checked)
      block_code = 2'd0;
    else if (check_guard && !guard_ok)
      block_code = ST_GUARD[1:0];
    else if (check_apptag)
      block_code = ST_APPTAG[1:0];
    else if (check_reftag)
      block_code = ST_REFTAG[1:0];
    else
      block_code = 2'd0;
  end

  always_comb begin
    reported = 3'd0;
    result_next = result;
    if (check_valid && check_head)
      result_next = source_held ? (source_hit ? history[source_slot] : source_result) : 3'd0;
    else if (check_valid && check_pi && check_end)
      reported = {check_escape, block_code};
    else if (check_valid && check_pi)
      result_next = {check_escape, block_code};
    else if (check_valid && check_end) begin
      reported = result;
      result_next = 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      result <= result_next;
      if (check_valid && check_tail)
        history[check_slot] <= result_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pdu_status <= ST_OK;
    end else if (active) begin
      if (check_valid && check_head)
        pdu_status <= ST_OK;
      else if (pdu_status == ST_OK)
        pdu_status <= {2'b0, reported[1:0]};
    end
  end

  always_comb begin
    if (check_status != ST_OK)
      tail_status = check_status;
    else if (pdu_status != ST_OK)
      tail_status = pdu_status;
    else
      tail_status = {2'b0, reported[1:0]};
  end

  assign escape = active && reported[2];
  assign end_result = result_next;

endmodule

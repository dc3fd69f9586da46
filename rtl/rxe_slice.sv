// Receive slice

module rxe_slice
  import rxe_pkg::*;
  import rxe_slice_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic         pay_valid,
  output logic         pay_ready,
  input  logic [127:0] pay_data,
  input  logic [7:0]   pay_conn,
  input  logic         pay_first,
  input  logic         pay_last,
  input  logic [4:0]   pay_bytes,

  output logic         ctx_req_valid,
  output logic [8:0]   ctx_req_tag,
  input  logic         ctx_rsp_valid,
  input  logic [127:0] ctx_rsp_data,

  output logic         hw_valid,
  output logic [127:0] hw_data,
  output logic [15:0]  hw_strb,
  output logic [10:0]  hw_page,
  output logic [7:0]   hw_word,
  output logic         hw_end,
  input  logic [4:0]   hw_skid_level,

  output logic         done_valid,
  output logic [8:0]   done_tag,
  output logic [3:0]   done_status,
  output logic         done_last,
  output logic         done_success,

  output logic         esc_valid,

  input  logic         cfg_enable,

  input  logic         scan_in,
  input  logic         scan_en,
  input  logic         test_mode,
  output logic         scan_out
);

  // Scan chains are stitched after placement
  assign scan_out = 1'b0;

  // Edge registers

  logic reset_n;
  logic reset;
  logic enable;

  // Keep every level bit as a flop. The respin's ready rule reads bits 4 to 2 and must find them in the
  // routed database.
  (* keep *) logic [4:0] level;

  always_ff @(posedge clk_core) begin
    reset_n <= rst_core_n;
  end

  assign reset = !reset_n;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      level <= '0;
      enable <= 1'b0;
    end else begin
      level <= hw_skid_level;
      enable <= cfg_enable;
    end
  end

  // Holds: the output hold stops every stage, the input hold the stages ahead of the aligner

  logic hold_back;
  logic hold_front;
  logic hold_back_next;
  logic hold_front_next;
  logic input_hold_next;
  logic swept;

  assign hold_back_next = level > 5'(HW_HOLD_LEVEL);
  assign hold_front_next = hold_back_next || input_hold_next;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      hold_back <= 1'b0;
      hold_front <= 1'b0;
    end else begin
      hold_back <= hold_back_next;
      hold_front <= hold_front_next;
    end
  end

  // Input register

  front_word_t in_word;
  logic in_valid;
  logic in_first;
  logic in_last;
  logic [7:0] in_conn;
  logic [127:0] in_data;

  always_ff @(posedge clk_core) begin
    if (reset)
      in_valid <= 1'b0;
    else if (pay_ready)
      in_valid <= pay_valid;
    else if (!hold_front)
      in_valid <= 1'b0;
  end

  always_ff @(posedge clk_core) begin
    if (pay_ready) begin
      in_first <= pay_first;
      in_last <= pay_last;
      in_conn <= pay_conn;
      in_data <= pay_data;
    end
  end

  always_comb begin
    in_word = '0;
    in_word.valid = in_valid;
    in_word.first = in_first;
    in_word.last = in_last;
    in_word.conn = in_conn;
    in_word.data = in_data;
  end

  // Ready: a disabled slice takes words only inside a PDU, one every other
  // cycle, so that it learns of the PDU's last word before taking another.

  logic fresh;
  logic pdu_open;
  logic pdu_open_now;
  logic page_edge;
  logic tail_long;
  logic ends_block;
  logic ends_unknown;
  logic tail_gap;
  logic ready_next;
  logic ready_gated;

  // Register the page edge of the word that leaves the first compact stage. Nothing reads it here, and
  // it is kept for the respin's ready rule, which stops the input at a page edge.
  (* keep *) logic edge_seen;

  always_ff @(posedge clk_core) begin
    if (reset)
      edge_seen <= 1'b0;
    else
      edge_seen <= !hold_back && page_edge;
  end

  // Leave a gap behind a PDU's last data word when its last PI will stall the aligner, so that the
  // stall's input hold falls before the next PDU rather than inside it. A front hold in the gap's cycle
  // would close it, so the input stays stopped until the input register has taken the gap.
  logic gap_owed;

  assign tail_gap = (pay_valid && pay_ready && tail_long && (ends_block || ends_unknown)) || (gap_owed && hold_front);

  always_ff @(posedge clk_core) begin
    if (reset)
      gap_owed <= 1'b0;
    else
      gap_owed <= tail_gap;
  end

  assign pdu_open_now = (fresh && in_word.valid) ? !in_word.last : pdu_open;
  assign ready_next = rst_core_n && swept && !hold_front_next && !tail_gap && (enable || (pdu_open_now && !pay_ready));

  always_ff @(posedge clk_core) begin
    if (reset) begin
      fresh <= 1'b0;
      pdu_open <= 1'b0;
    end else begin
      fresh <= pay_ready;
      pdu_open <= pdu_open_now;
    end
  end

  // Reset the ready flop through a gate of its own
  // The respin's ECO rewires the reset input of the last AND ahead of the flop, so synthesis
  // must not fold the reset into the ready terms.
  rxe_ready_gate u_ready_gate (
    .reset_n (reset_n),
    .ready   (ready_next),
    .gated   (ready_gated)
  );

  always_ff @(posedge clk_core)
    pay_ready <= ready_gated;

  // Parser and connection table

  logic table_push;
  logic [7:0] table_conn;
  logic [8:0] table_tag;
  slot_t table_next;
  logic lookup_hit;
  slot_t lookup_source;
  logic [8:0] lookup_tag;
  logic [31:0] lookup_datao;
  logic end_valid;
  slot_t end_slot;
  logic [32:0] end_datao;
  front_word_t parsed_word;

  rxe_parser u_parser (
    .clk           (clk_core),
    .reset         (reset),
    .hold          (hold_front),
    .in_word       (in_word),
    .table_push    (table_push),
    .table_conn    (table_conn),
    .table_tag     (table_tag),
    .table_next    (table_next),
    .lookup_hit    (lookup_hit),
    .lookup_source (lookup_source),
    .lookup_tag    (lookup_tag),
    .lookup_datao  (lookup_datao),
    .end_valid     (end_valid),
    .end_slot      (end_slot),
    .end_datao     (end_datao),
    .tail_long     (tail_long),
    .out_word      (parsed_word)
  );

  // Position

  front_word_t sum_word;
  front_word_t base_word;
  front_word_t aligner_word;
  logic divisible_valid;
  slot_t divisible_slot;
  logic [2:0] divisible;

  rxe_position u_position (
    .clk             (clk_core),
    .reset           (reset),
    .hold            (hold_front),
    .in_word         (parsed_word),
    .sum_word        (sum_word),
    .base_word       (base_word),
    .out_word        (aligner_word),
    .end_valid       (end_valid),
    .end_slot        (end_slot),
    .end_datao       (end_datao),
    .divisible_valid (divisible_valid),
    .divisible_slot  (divisible_slot),
    .divisible       (divisible)
  );

  // Context requests, in header order
  // A header is counted as it is taken from the payload port, a cycle before the parser sees it, so that the
  // context can arrive before the header reaches the aligner even when the bank serves three other slices first.
  // A request stays open until its header joins, and CTX_OPEN may be open, so that the header behind a PDU of two
  // words does not wait for the join ahead. With the header at the port, the six front registers and the park
  // register hold at most four headers, because a C2HData PDU has at least two words, so at most one waits.

  logic arrive;
  logic request_issue;
  logic [8:0] request_tag;
  logic [CTX_COUNT_BITS-1:0] request_open;
  logic waiting;
  logic [8:0] waiting_tag;
  logic join_now;
  logic ctx_avail;

  assign arrive = pay_valid && pay_ready && pay_first && pay_data[7:0] == PDU_C2H_DATA && !pay_last;
  assign request_issue = (waiting || arrive) && request_open != CTX_COUNT_BITS'(CTX_OPEN);
  assign request_tag = waiting ? waiting_tag : pay_data[72:64];

  always_ff @(posedge clk_core) begin
    if (reset) begin
      request_open <= '0;
      waiting <= 1'b0;
      ctx_req_valid <= 1'b0;
      ctx_req_tag <= '0;
    end else begin
      request_open <= request_open + CTX_COUNT_BITS'(request_issue) - CTX_COUNT_BITS'(join_now);
      waiting <= (waiting && !request_issue) || (arrive && (waiting || !request_issue));
      ctx_req_valid <= request_issue;
      if (request_issue)
        ctx_req_tag <= request_tag;
    end
  end

  always_ff @(posedge clk_core) begin
    if (arrive)
      waiting_tag <= pay_data[72:64];
  end

  // Keep the responses in request order until their headers join
  // Each response is written straight into its place, and a join moves the others up, so the aligner always
  // reads the oldest from a register of its own. The reserved bits are dropped, because the aligner's port would
  // keep their flops.
  ctx_entry_t response [CTX_OPEN];
  ctx_entry_t arriving;
  logic [CTX_COUNT_BITS-1:0] response_count;
  logic [CTX_COUNT_BITS-1:0] response_place;

  always_comb begin
    arriving = ctx_entry_t'(ctx_rsp_data);
    arriving.reserved_127 = '0;
    arriving.reserved_95 = '0;
    arriving.reserved_15 = '0;
  end

  assign response_place = response_count - CTX_COUNT_BITS'(join_now);

  always_ff @(posedge clk_core) begin
    if (reset)
      response_count <= '0;
    else
      response_count <= response_place + CTX_COUNT_BITS'(ctx_rsp_valid);
  end

  always_ff @(posedge clk_core) begin
    for (int place = 0; place < CTX_OPEN - 1; place++)
      if (ctx_rsp_valid && response_place == CTX_COUNT_BITS'(place))
        response[place] <= arriving;
      else if (join_now)
        response[place] <= response[place + 1];
    if (ctx_rsp_valid && response_place == CTX_COUNT_BITS'(CTX_OPEN - 1))
      response[CTX_OPEN - 1] <= arriving;
  end

  assign ctx_avail = response_count != '0;

  // Leave the gap while the aligner has not yet flagged the PDU of the word at the port
  // A PDU of a few words reaches its last data word before its header joins, and ends_block describes the
  // PDU ahead until the aligner has run one cycle after the join.
  logic join_seen;

  always_ff @(posedge clk_core) begin
    if (reset)
      join_seen <= 1'b0;
    else
      join_seen <= join_now || (join_seen && hold_back);
  end

  // Leave the waiting header out, since one waits only while requests are open
  assign ends_unknown = request_open != '0 || join_seen;

  // Connection state

  slot_t table_slot;
  logic [31:0] table_datao;
  logic [2:0] table_divisible;
  logic park_now;
  logic park_join;
  carry_word_t stored_carry;
  state_word_t stored_state;
  logic stored_tag_match;
  logic stored_datao_match;
  logic end_load;
  logic end_valid_guard;
  slot_t end_load_slot;
  logic [15:0] end_crc;
  logic [2:0] end_result;
  held_t end_held;

  rxe_connstate u_connstate (
    .clk                (clk_core),
    .reset              (reset),
    .hold               (hold_front),
    .push               (table_push),
    .push_conn          (table_conn),
    .push_tag           (table_tag),
    .next_slot          (table_next),
    .lookup_hit         (lookup_hit),
    .lookup_source      (lookup_source),
    .lookup_tag         (lookup_tag),
    .lookup_datao       (lookup_datao),
    .end_valid          (end_valid),
    .end_slot           (end_slot),
    .end_datao          (end_datao),
    .divisible_valid    (divisible_valid),
    .divisible_slot     (divisible_slot),
    .divisible          (divisible),
    .entry_slot         (table_slot),
    .entry_datao        (table_datao),
    .entry_divisible    (table_divisible),
    .key_word           (parsed_word),
    .read_word          (sum_word),
    .wait_word          (base_word),
    .park_now           (park_now),
    .park_join          (park_join),
    .stored_carry       (stored_carry),
    .stored_state       (stored_state),
    .stored_tag_match   (stored_tag_match),
    .stored_datao_match (stored_datao_match),
    .end_load           (end_load),
    .end_held           (end_held),
    .end_crc            (end_crc),
    .end_result         (end_result),
    .swept              (swept)
  );

  // Aligner

  beat_t aligned;
  head_control_t aligned_control;

  rxe_aligner u_aligner (
    .clk                (clk_core),
    .reset              (reset),
    .hold_back          (hold_back),
    .hold_front         (hold_front),
    .word               (aligner_word),
    .next_valid         (base_word.valid),
    .ctx_avail          (ctx_avail),
    .ctx                (response[0]),
    .stored_carry       (stored_carry),
    .stored_state       (stored_state),
    .stored_tag_match   (stored_tag_match),
    .stored_datao_match (stored_datao_match),
    .table_slot         (table_slot),
    .table_datao        (table_datao),
    .table_divisible    (table_divisible),
    .end_slot           (end_load_slot),
    .end_held           (end_held),
    .beat               (aligned),
    .control            (aligned_control),
    .input_hold_next    (input_hold_next),
    .ends_block         (ends_block),
    .join_now           (join_now),
    .park_now           (park_now),
    .park_join          (park_join)
  );

  // Guard and tag check

  beat_t guarded;
  logic guard_ok;
  logic [3:0] tail_status;
  logic escape;

  rxe_guard u_guard (
    .clk        (clk_core),
    .reset      (reset),
    .hold       (hold_back),
    .in_beat    (aligned),
    .in_control (aligned_control),
    .beat       (guarded),
    .guard_ok   (guard_ok),
    .end_valid  (end_valid_guard),
    .end_slot   (end_load_slot),
    .end_crc    (end_crc)
  );

  assign end_load = !hold_back && end_valid_guard;

  rxe_tagcheck u_tagcheck (
    .clk         (clk_core),
    .reset       (reset),
    .hold        (hold_back),
    .in_beat     (aligned),
    .in_control  (aligned_control),
    .beat        (guarded),
    .guard_ok    (guard_ok),
    .tail_status (tail_status),
    .escape      (escape),
    .end_result  (end_result)
  );

  always_ff @(posedge clk_core) begin
    if (reset)
      esc_valid <= 1'b0;
    else
      esc_valid <= escape;
  end

  // Compactor and output registers

  rxe_compactor u_compactor (
    .clk          (clk_core),
    .reset        (reset),
    .hold         (hold_back),
    .head_beat    (aligned),
    .head_control (aligned_control),
    .beat         (guarded),
    .tail_status  (tail_status),
    .hw_valid     (hw_valid),
    .hw_data      (hw_data),
    .hw_strb      (hw_strb),
    .hw_page      (hw_page),
    .hw_word      (hw_word),
    .hw_end       (hw_end),
    .done_valid   (done_valid),
    .done_tag     (done_tag),
    .done_status  (done_status),
    .done_last    (done_last),
    .done_success (done_success),
    .page_edge    (page_edge)
  );

  // Arm the checks after a full reset
  // The reset flop itself powers up unknown, so the checks wait until it has been high for eight cycles, the
  // shortest reset that the interface allows.
  bit [3:0] reset_cycles = '0;

  always_ff @(posedge clk_core)
    if (reset && reset_cycles != 4'd8)
      reset_cycles <= reset_cycles + 4'd1;

  // At most one header waits for its request, only while requests are open, and no response finds its places taken
  always_ff @(posedge clk_core) begin
    if (!reset && reset_cycles == 4'd8) begin
      assert (!(arrive && waiting && !request_issue));
      assert (!(waiting && request_open == '0));
      assert (!(join_now && !ctx_avail));
      assert (!(ctx_rsp_valid && response_place == CTX_COUNT_BITS'(CTX_OPEN)));
    end
  end

endmodule

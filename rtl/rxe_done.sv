// Done events of a slice

module rxe_done
  import rxe_pkg::*;
(
  input  logic       clk_core,
  input  logic       core_reset,

  // Done events of the slice
  input  logic       done_valid,
  input  logic [8:0] done_tag,
  input  logic [3:0] done_status,
  input  logic       done_last,
  input  logic       done_success,
  input  logic       beat_opened,
  output logic       done_hold,
  output logic       pdu_event,
  output logic       other_event,
  output logic       error_event,

  // Bursts and write responses of the slice
  input  logic       issue_valid,
  input  logic [1:0] issue_length,
  output logic       issue_room,
  input  logic       response_valid,
  input  logic       response_error,

  // Oldest event
  output logic       head_ready,
  output logic [8:0] head_tag,
  output logic [2:0] head_code,
  output logic       head_last,
  output logic       head_success,
  input  logic       head_pop
);

  localparam int EVENTS = 8;
  localparam int EVENT_BITS = $clog2(EVENTS);
  localparam int BURSTS = 32;
  localparam int BURST_BITS = $clog2(BURSTS);

  // An event owns the beats that arrived after the previous event, up to its finish.
  typedef struct packed {
    logic [8:0] tag;
    logic [2:0] status;
    logic       last;
    logic       success;
    logic [7:0] finish;
    logic       failed_first;
  } event_t;

  // Beat counts wrap and are compared within half their range.
  function automatic logic earlier(input logic [7:0] first, input logic [7:0] second);
    logic [7:0] difference;
    difference = second - first;
    return difference != '0 && !difference[7];
  endfunction

  logic event_valid;
  logic [8:0] event_tag;
  logic [3:0] event_status;
  logic event_last;
  logic event_success;
  logic event_push;
  logic [7:0] received;
  logic [7:0] event_finish;
  logic [7:0] queued_finish;
  logic event_failed_first;

  logic [1:0] burst_length [BURSTS];
  logic [BURST_BITS-1:0] burst_head;
  logic [BURST_BITS:0] burst_count;
  logic [7:0] acked;
  logic [7:0] response_finish;

  event_t entry [EVENTS];
  event_t head;
  logic [EVENT_BITS-1:0] entry_head;
  logic [EVENT_BITS:0] entry_count;
  logic [EVENT_BITS:0] entry_count_next;
  logic [EVENT_BITS-1:0] entry_tail;

  logic failed_valid;
  logic [7:0] failed_from;
  logic [7:0] failed_to;
  logic head_failed;
  logic kept_valid;
  logic [7:0] kept_from;

  // Register the done events
  always_ff @(posedge clk_core)
    if (core_reset)
      event_valid <= 1'b0;
    else
      event_valid <= done_valid;

  always_ff @(posedge clk_core) begin
    event_tag <= done_tag;
    event_status <= done_status;
    event_last <= done_last;
    event_success <= done_success;
  end

  assign pdu_event = event_valid && event_status != ST_OTHER;
  assign other_event = event_valid && event_status == ST_OTHER;
  assign error_event = pdu_event && event_status != ST_OK;
  assign event_push = pdu_event;

  // Count beats as their first words arrive
  assign event_finish = received + 8'(beat_opened);

  always_ff @(posedge clk_core)
    if (core_reset) begin
      received <= '0;
      queued_finish <= '0;
    end else begin
      received <= event_finish;
      if (event_push)
        queued_finish <= event_finish;
    end

  // Keep the length of every burst until its response
  // Room is kept for the two bursts that the merge can start before a new one reaches the count.
  assign issue_room = int'(burst_count) < BURSTS - 2;
  assign response_finish = acked + 8'(burst_length[burst_head]) + 8'd1;

  always_ff @(posedge clk_core)
    if (issue_valid)
      burst_length[BURST_BITS'(burst_head + BURST_BITS'(burst_count))] <= issue_length;

  always_ff @(posedge clk_core)
    if (core_reset) begin
      burst_head <= '0;
      burst_count <= '0;
      acked <= '0;
    end else begin
      burst_count <= burst_count + (BURST_BITS + 1)'(issue_valid) - (BURST_BITS + 1)'(response_valid);
      if (response_valid) begin
        burst_head <= burst_head + BURST_BITS'(1);
        acked <= response_finish;
      end
    end

  // Keep the span of beats whose writes failed and that no released event has claimed yet
  assign head_failed = failed_valid && !earlier(head.finish, failed_from);
  assign kept_valid = failed_valid && !(head_pop && head_failed && !earlier(head.finish, failed_to));
  assign kept_from = head_pop && head_failed ? head.finish + 8'd1 : failed_from;

  always_ff @(posedge clk_core)
    if (core_reset) begin
      failed_valid <= 1'b0;
    end else if (response_valid && response_error) begin
      failed_valid <= 1'b1;
      failed_from <= kept_valid ? kept_from : acked + 8'd1;
      failed_to <= response_finish;
    end else begin
      failed_valid <= kept_valid;
      failed_from <= kept_from;
    end

  // A failed write whose response came before the event counts ahead of the event's own status.
  assign event_failed_first = failed_valid && earlier(queued_finish, failed_to)
                              && !earlier(event_finish, failed_from);

  // Queue the events
  assign entry_tail = EVENT_BITS'(entry_head + EVENT_BITS'(entry_count));
  assign entry_count_next = entry_count + (EVENT_BITS + 1)'(event_push) - (EVENT_BITS + 1)'(head_pop);

  always_ff @(posedge clk_core)
    if (event_push)
      entry[entry_tail] <= '{tag: event_tag, status: event_status[2:0], last: event_last, success: event_success,
                             finish: event_finish, failed_first: event_failed_first};

  always_ff @(posedge clk_core)
    if (core_reset) begin
      entry_head <= '0;
      entry_count <= '0;
    end else begin
      entry_count <= entry_count_next;
      if (head_pop)
        entry_head <= entry_head + EVENT_BITS'(1);
    end

  // Hold the slice while the done events that can still arrive would not fit
  assign done_hold = int'(entry_count_next) > EVENTS - HW_IN_FLIGHT;

  // Release the oldest event once all its beats have their responses
  assign head = entry[entry_head];
  assign head_ready = entry_count != '0 && !earlier(acked, head.finish);
  assign head_tag = head.tag;
  assign head_last = head.last;
  assign head_success = head.success;

  always_comb
    if (head.failed_first)
      head_code = ST_WRITE[2:0];
    else if (head.status != '0)
      head_code = head.status;
    else if (head_failed)
      head_code = ST_WRITE[2:0];
    else
      head_code = '0;

endmodule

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
  logic [7:0] received_next;
  logic [7:0] event_finish;
  logic [7:0] queued_finish;
  logic failed_before;
  logic failed_reached;
  logic event_failed_first;

  logic issued;
  logic [1:0] issued_length;
  logic [1:0] burst_length [BURSTS];
  logic [BURST_BITS-1:0] burst_head;
  logic [BURST_BITS:0] burst_count;
  logic [7:0] acked;
  logic [7:0] response_finish;

  event_t entry [EVENTS];
  event_t oldest;
  logic oldest_ready;
  logic oldest_failed;
  logic [2:0] oldest_code;
  logic queue_pop;
  logic [EVENT_BITS-1:0] entry_head;
  logic [EVENTS-1:0] head_onehot;
  logic [EVENT_BITS:0] entry_count;
  logic [EVENT_BITS:0] entry_count_next;
  logic [EVENT_BITS-1:0] entry_tail;

  logic failed_valid;
  logic [7:0] failed_from;
  logic [7:0] failed_to;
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
  // The count with the new beat is formed beside the old one, so that beat_opened, which comes from the
  // merge's input flops, only selects between them.
  assign received_next = received + 8'd1;
  assign event_finish = beat_opened ? received_next : received;

  always_ff @(posedge clk_core)
    if (core_reset) begin
      received <= '0;
      queued_finish <= '0;
    end else begin
      received <= event_finish;
      if (event_push)
        queued_finish <= event_finish;
    end

  // Take the bursts of the slice into a register beside the queue
  // The merge's issue report reaches all four queues, so each takes its own copy before writing its 32 entries.
  // A response still comes at least a cycle after the burst is counted.
  always_ff @(posedge clk_core)
    if (core_reset)
      issued <= 1'b0;
    else
      issued <= issue_valid;

  always_ff @(posedge clk_core)
    issued_length <= issue_length;

  // Keep the length of every burst until its response
  // Room is kept for the three bursts that the merge can start before a new one reaches the count.
  assign issue_room = int'(burst_count) < BURSTS - 3;
  assign response_finish = acked + 8'(burst_length[burst_head]) + 8'd1;

  always_ff @(posedge clk_core)
    if (issued)
      burst_length[BURST_BITS'(burst_head + BURST_BITS'(burst_count))] <= issued_length;

  always_ff @(posedge clk_core)
    if (core_reset) begin
      burst_head <= '0;
      burst_count <= '0;
      acked <= '0;
    end else begin
      burst_count <= burst_count + (BURST_BITS + 1)'(issued) - (BURST_BITS + 1)'(response_valid);
      if (response_valid) begin
        burst_head <= burst_head + BURST_BITS'(1);
        acked <= response_finish;
      end
    end

  // Keep the span of beats whose writes failed and that no offered event has claimed yet
  assign oldest_failed = failed_valid && !earlier(oldest.finish, failed_from);
  assign kept_valid = failed_valid && !(queue_pop && oldest_failed && !earlier(oldest.finish, failed_to));
  assign kept_from = queue_pop && oldest_failed ? oldest.finish + 8'd1 : failed_from;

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
  assign failed_before = failed_valid && earlier(queued_finish, failed_to);
  assign failed_reached = beat_opened ? !earlier(received_next, failed_from) : !earlier(received, failed_from);
  assign event_failed_first = failed_before && failed_reached;

  // Queue the events
  assign entry_tail = EVENT_BITS'(entry_head + EVENT_BITS'(entry_count));
  assign entry_count_next = entry_count + (EVENT_BITS + 1)'(event_push) - (EVENT_BITS + 1)'(queue_pop);

  always_ff @(posedge clk_core)
    if (event_push)
      entry[entry_tail] <= '{tag: event_tag, status: event_status[2:0], last: event_last, success: event_success,
                             finish: event_finish, failed_first: event_failed_first};

  always_ff @(posedge clk_core)
    if (core_reset) begin
      entry_head <= '0;
      head_onehot <= EVENTS'(1);
      entry_count <= '0;
    end else begin
      entry_count <= entry_count_next;
      if (queue_pop) begin
        entry_head <= entry_head + EVENT_BITS'(1);
        head_onehot <= {head_onehot[EVENTS-2:0], head_onehot[EVENTS-1]};
      end
    end

  // Hold the slice while the done events that can still arrive would not fit
  // The count leaves this cycle's pop out, so the hold can start a cycle early but never late.
  assign done_hold = int'(entry_count) + int'(event_push) > EVENTS - HW_IN_FLIGHT;

  // Decide the oldest event once all its beats have their responses
  // The head is kept one-hot beside its count, so that the oldest entry is read by an AND-OR.
  always_comb begin
    oldest = '0;
    for (int index = 0; index < EVENTS; index++)
      oldest = oldest | ({$bits(event_t){head_onehot[index]}} & entry[index]);
  end
  assign oldest_ready = entry_count != '0 && !earlier(acked, oldest.finish);

  always_comb
    if (oldest.failed_first)
      oldest_code = ST_WRITE[2:0];
    else if (oldest.status != '0)
      oldest_code = oldest.status;
    else if (oldest_failed)
      oldest_code = ST_WRITE[2:0];
    else
      oldest_code = '0;

  // Offer it to the completion unit from a register
  // The register keeps the queue's compare out of the release arbitration. Every response of the
  // event's beats is in by now, so its code is final.
  assign queue_pop = oldest_ready && (!head_ready || head_pop);

  always_ff @(posedge clk_core)
    if (core_reset)
      head_ready <= 1'b0;
    else if (queue_pop)
      head_ready <= 1'b1;
    else if (head_pop)
      head_ready <= 1'b0;

  always_ff @(posedge clk_core)
    if (queue_pop) begin
      head_tag <= oldest.tag;
      head_code <= oldest_code;
      head_last <= oldest.last;
      head_success <= oldest.success;
    end

endmodule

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
  output logic       head_stale,
  input  logic       head_pop,

  // Context write of a tag
  input  logic       clear_valid,
  input  logic [8:0] clear_tag
);

  localparam int EVENTS = 8;
  localparam int EVENT_BITS = $clog2(EVENTS);
  localparam int BURSTS = 32;
  localparam int BURST_BITS = $clog2(BURSTS);
  localparam int LENGTH_BITS = $clog2(SKID_DEPTH);

  // An event owns the beats that arrived after the previous event, up to its finish.
  typedef struct packed {
    logic [8:0] tag;
    logic [2:0] status;
    logic       last;
    logic       success;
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
  logic opened;
  logic event_empty;
  logic event_settled;
  logic event_failed;

  logic issued;
  logic [LENGTH_BITS-1:0] issued_length;
  logic [LENGTH_BITS-1:0] burst_length [BURSTS];
  logic [BURST_BITS-1:0] burst_head;
  logic [BURST_BITS:0] burst_count;
  logic [7:0] acked;
  logic [LENGTH_BITS-1:0] response_length;
  logic [7:0] acked_next;
  logic [7:0] response_finish;
  logic response_failed;

  event_t entry [EVENTS];
  logic [7:0] entry_finish [EVENTS];
  logic [EVENTS-1:0] entry_empty;
  logic [EVENTS-1:0] entry_settled;
  logic [EVENTS-1:0] entry_failed;
  logic [7:0] burst_beat [SKID_DEPTH];
  logic [EVENTS-1:0] response_reaches;
  logic [EVENTS-1:0] response_beyond;
  logic [EVENTS-1:0] response_hits;
  logic [EVENTS-1:0] entry_write;
  logic [EVENTS-1:0] entry_stale;
  logic [EVENTS-1:0] entry_cleared;
  logic event_cleared;
  logic oldest_stale;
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
  logic [EVENT_BITS-1:0] entry_newest;
  logic failed_ahead;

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
    if (core_reset)
      received <= '0;
    else
      received <= event_finish;

  // Note whether any beat arrived since the last event
  always_ff @(posedge clk_core)
    if (core_reset)
      opened <= 1'b0;
    else
      opened <= !event_push && (opened || beat_opened);

  assign event_empty = !(opened || beat_opened);

  // Take the bursts of the slice into a register beside the queue
  // The merge's issue report reaches all four queues, so each takes its own copy before writing its 32 entries.
  // A response still comes at least a cycle after the burst is counted.
  always_ff @(posedge clk_core)
    if (core_reset)
      issued <= 1'b0;
    else
      issued <= issue_valid;

  // A burst holds at most SKID_DEPTH beats, so only the low bits of its length are kept.
  always_ff @(posedge clk_core)
    issued_length <= issue_length[LENGTH_BITS-1:0];

  // Keep the length of every burst until its response
  // Room is kept for the three bursts that the merge can start before a new one reaches the count.
  assign issue_room = int'(burst_count) < BURSTS - 3;
  assign response_length = burst_length[burst_head];
  assign response_finish = acked + 8'(response_length) + 8'd1;
  assign response_failed = response_valid && response_error;
  assign acked_next = response_valid ? response_finish : acked;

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

  // Queue the events
  // An entry keeps the low three bits of the status. Those of LOST are 0, so a lost block counts as an error
  // event but leaves the first error of its tag as it is.
  assign entry_tail = EVENT_BITS'(entry_head + EVENT_BITS'(entry_count));
  assign entry_count_next = entry_count + (EVENT_BITS + 1)'(event_push) - (EVENT_BITS + 1)'(queue_pop);

  always_ff @(posedge clk_core)
    if (event_push)
      entry[entry_tail] <= '{tag: event_tag, status: event_status[2:0], last: event_last, success: event_success,
                             failed_first: failed_ahead};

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

  // Find where each response ends against the queued events
  // A settled entry has every beat answered, and its finish may lie any distance behind, so its compare is
  // not used. An unsettled entry finishes on one of the head burst's beats or after them.
  for (genvar step = 0; step < SKID_DEPTH; step++) begin : g_step
    assign burst_beat[step] = acked + 8'(step + 1);
  end

  always_comb
    for (int index = 0; index < EVENTS; index++) begin
      response_reaches[index] = 1'b0;
      response_beyond[index] = entry_settled[index];
      for (int step = 0; step < SKID_DEPTH; step++)
        if (entry_finish[index] == burst_beat[step]) begin
          response_reaches[index] = response_valid && step <= int'(response_length);
          response_beyond[index] = entry_settled[index] || (response_valid && step < int'(response_length));
        end
    end

  // Fail an entry when the response holds one of its own beats
  // The oldest entry's predecessor has left the queue, so its beats have all been answered.
  always_comb
    for (int index = 0; index < EVENTS; index++)
      response_hits[index] = response_failed && !entry_settled[index] && !entry_empty[index]
                             && (head_onehot[index] || response_beyond[(index + EVENTS - 1) % EVENTS]);

  // Keep one flag for failed beats after the newest queued event
  // A response answers only beats that have been counted, and the next event takes every counted beat, so all
  // these beats belong to that one event. The assertion below holds the merge to this order.
  assign entry_newest = entry_tail - EVENT_BITS'(1);
  assign event_failed = response_failed && response_beyond[entry_newest];
  assign event_settled = acked_next == event_finish;

  always_ff @(posedge clk_core)
    if (core_reset)
      failed_ahead <= 1'b0;
    else
      failed_ahead <= !event_push && (failed_ahead || event_failed);

  // Arm the checks after a full reset
  // The reset flop itself powers up unknown, so the checks wait until it has been high for eight cycles, the
  // shortest reset that the interface allows.
  bit [3:0] reset_cycles = '0;

  always_ff @(posedge clk_core)
    if (core_reset && reset_cycles != 4'd8)
      reset_cycles <= reset_cycles + 4'd1;

  always_ff @(posedge clk_core)
    if (!core_reset && reset_cycles == 4'd8 && response_valid)
      assert (!earlier(received, response_finish));

  // Settle and fail the entries as the responses come
  always_comb
    for (int index = 0; index < EVENTS; index++)
      entry_write[index] = event_push && entry_tail == EVENT_BITS'(index);

  always_ff @(posedge clk_core)
    if (core_reset)
      entry_settled <= '1;
    else
      for (int index = 0; index < EVENTS; index++)
        entry_settled[index] <= entry_write[index] ? event_settled
                                : entry_settled[index] || response_reaches[index];

  always_ff @(posedge clk_core)
    for (int index = 0; index < EVENTS; index++)
      if (entry_write[index]) begin
        entry_finish[index] <= event_finish;
        entry_empty[index] <= event_empty;
        entry_failed[index] <= event_failed;
      end else if (response_hits[index]) begin
        entry_failed[index] <= 1'b1;
      end

  // Mark the events of a tag whose context entry is written
  // An event of the tag that is already here belongs to a command that is over, so it must leave the tag's
  // first error to the next command. The mark is taken at the event register, in the queue and at the head.
  assign event_cleared = clear_valid && event_tag == clear_tag;

  always_comb
    for (int index = 0; index < EVENTS; index++)
      entry_cleared[index] = clear_valid && entry[index].tag == clear_tag;

  always_ff @(posedge clk_core)
    for (int index = 0; index < EVENTS; index++)
      entry_stale[index] <= entry_write[index] ? event_cleared : entry_stale[index] || entry_cleared[index];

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
  assign oldest_ready = entry_count != '0 && (head_onehot & entry_settled) != '0;
  assign oldest_failed = (head_onehot & entry_failed) != '0;
  assign oldest_stale = (head_onehot & (entry_stale | entry_cleared)) != '0;

  // A failed write whose response came before the event counts ahead of the event's own status.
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

  always_ff @(posedge clk_core)
    if (queue_pop)
      head_stale <= oldest_stale;
    else if (clear_valid && head_tag == clear_tag)
      head_stale <= 1'b1;

endmodule

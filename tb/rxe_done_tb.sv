// Done queue unit testbench

module rxe_done_tb;

  import rxe_pkg::*;

  localparam int QUEUE_DEPTH = 8;
  localparam int BURST_SLOTS = 32;
  localparam int BEATS_MAX = 1 << 20;
  localparam int STUCK_LIMIT = 4;
  localparam int DRAIN_LIMIT = 20000;
  localparam int STALL_LIMIT = 20000;
  localparam longint WATCHDOG_CYCLES = 5000000;
  localparam int ERRORS_SHOWN = 20;

  // The merge samples the room two cycles before it reports a burst
  localparam int ROOM_LAG = 2;

  // Beats that the merge holds for a slice before it stops the slice
  localparam int SKID_BEATS = SKID_DEPTH + 1;

  // Clock and reset
  logic clk_core = 0;
  logic core_reset = 1;
  longint cycle = 0;

  initial forever #5 clk_core = ~clk_core;

  // Design ports
  logic       done_valid = 0;
  logic [8:0] done_tag = 0;
  logic [3:0] done_status = 0;
  logic       done_last = 0;
  logic       done_success = 0;
  logic       beat_opened = 0;
  logic       done_hold;
  logic       pdu_event;
  logic       other_event;
  logic       error_event;
  logic       issue_valid = 0;
  logic [1:0] issue_length = 0;
  logic       issue_room;
  logic       response_valid = 0;
  logic       response_error = 0;
  logic       head_ready;
  logic [8:0] head_tag;
  logic [2:0] head_code;
  logic       head_last;
  logic       head_success;
  logic       head_stale;
  logic       head_pop = 0;
  logic       clear_valid = 0;
  logic [8:0] clear_tag = 0;

  rxe_done dut (.*);

  // Inputs of one cycle
  typedef struct {
    bit       beat;
    bit       done;
    bit [8:0] tag;
    bit [3:0] status;
    bit       last;
    bit       success;
    bit       issue;
    int       length;
    bit       response;
    bit       error;
    bit       clear;
    bit [8:0] clear_tag;
  } stimulus_t;

  // A done event and the beats that it owns
  typedef struct {
    int       tag;
    int       status;
    bit       last;
    bit       success;
    int       first_beat;
    int       finish;
    longint   push_cycle;
    bit       stale;
  } event_t;

  stimulus_t next;
  stimulus_t script [$];

  // Reference model
  event_t queued [$];
  event_t registered;
  bit registered_valid = 0;
  int opened = 0;
  int issued = 0;
  int acked = 0;
  int owned = 0;
  int burst_beats [$];
  longint burst_cycle [$];
  longint answer_cycle [BEATS_MAX];
  bit answer_failed [BEATS_MAX];

  // Observed head register
  bit head_seen = 0;
  bit popped = 0;
  logic [8:0] held_tag;
  logic [2:0] held_code;
  logic held_last;
  logic held_success;
  bit held_stale = 0;
  int stuck = 0;

  // Controls and history
  bit pops_enabled = 1;
  int pop_percent = 100;
  bit hold_history [64];
  bit room_history [64];
  int expected_code [int];
  int hold_counts [7] = '{129, 200, 255, 256, 257, 300, 600};

  // Results
  int errors = 0;
  string first_error = "";
  int released = 0;
  int released_write = 0;
  int pushes_with_error_response = 0;
  int long_holds = 0;
  int released_stale = 0;
  int cases = 0;

  // Random numbers, the same in every simulator
  longint unsigned random_state = 64'h9e3779b97f4a7c15;

  function automatic int random_below(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'((random_state >> 11) % longint'(limit));
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  function automatic void error(input string text);
    errors++;
    if (first_error == "")
      first_error = text;
    if (errors <= ERRORS_SHOWN)
      $display("ERROR at cycle %0d: %s", cycle, text);
  endfunction

  // Work out the code that an event must be released with
  // A write error answered before the event's push counts ahead of the event's own status.
  function automatic int expected_for(input event_t item);
    bit failed_ahead = 0;
    bit failed = 0;
    for (int beat = item.first_beat; beat <= item.finish; beat++)
      if (answer_failed[beat % BEATS_MAX]) begin
        failed = 1;
        if (answer_cycle[beat % BEATS_MAX] < item.push_cycle)
          failed_ahead = 1;
      end
    if (failed_ahead)
      return int'(ST_WRITE);
    if ((item.status & 7) != 0)
      return item.status & 7;
    return failed ? int'(ST_WRITE) : 0;
  endfunction

  function automatic bit held(input int lag);
    return hold_history[(cycle - lag) % 64];
  endfunction

  function automatic bit room(input int lag);
    return cycle >= lag && room_history[(cycle - lag) % 64];
  endfunction

  function automatic bit releasable(input event_t item);
    return acked >= item.finish;
  endfunction

  // Check the outputs after each clock edge
  task automatic check_outputs();
    bit new_head;
    bit registered_pdu;
    int occupancy;
    int outstanding;

    // Event flags, a cycle after the done event
    registered_pdu = registered_valid && registered.status != int'(ST_OTHER);
    if (pdu_event !== registered_pdu)
      error($sformatf("pdu_event is %b, expected %b", pdu_event, registered_pdu));
    if (other_event !== (registered_valid && !registered_pdu))
      error($sformatf("other_event is %b, expected %b", other_event, registered_valid && !registered_pdu));
    if (error_event !== (registered_pdu && registered.status != 0))
      error($sformatf("error_event is %b, expected %b", error_event, registered_pdu && registered.status != 0));

    // Head register
    if (core_reset) begin
      head_seen = 0;
      popped = 0;
      return;
    end
    if (head_ready === 1'bx)
      error("head_ready unknown");
    new_head = head_ready && (!head_seen || popped);
    if (head_seen && !popped && !head_ready)
      error("head_ready fell without a pop");
    if (head_seen && !popped && head_ready
        && {head_tag, head_code, head_last, head_success} !== {held_tag, held_code, held_last, held_success})
      error("head changed while it was offered");

    if (new_head) begin
      if (queued.size() == 0) begin
        error($sformatf("tag %0d released with no event queued", head_tag));
      end else begin
        event_t item = queued.pop_front();
        int code = expected_for(item);
        if (acked < item.finish)
          error($sformatf("tag %h released with beats %0d to %0d answered only to %0d", 9'(item.tag), item.first_beat,
                          item.finish, acked));
        if (head_tag !== 9'(item.tag) || head_code !== 3'(code) || head_last !== item.last
            || head_success !== item.success)
          error($sformatf("released tag %h code %0d last %b success %b, expected tag %h code %0d last %b success %b",
                          head_tag, head_code, head_last, head_success, 9'(item.tag), code, item.last, item.success));
        held_stale = item.stale;
        if (expected_code.exists(item.tag)) begin
          if (code != expected_code[item.tag])
            error($sformatf("model gives tag %h code %0d, the case expects %0d", 9'(item.tag), code,
                            expected_code[item.tag]));
          expected_code.delete(item.tag);
        end
        if (acked - item.finish > 128)
          long_holds++;
        released++;
        if (head_code == 3'(ST_WRITE))
          released_write++;
      end
    end
    if (head_ready && head_stale !== held_stale)
      error($sformatf("head_stale is %b for tag %h, expected %b", head_stale, head_tag, held_stale));
    head_seen = head_ready;
    {held_tag, held_code, held_last, held_success} = {head_tag, head_code, head_last, head_success};

    // An answered event must reach the head register within a few cycles
    if (!new_head && !head_ready && queued.size() > 0 && releasable(queued[0]))
      stuck++;
    else
      stuck = 0;
    if (stuck == STUCK_LIMIT)
      error($sformatf("tag %h, beats %0d to %0d, answered but not released after %0d cycles", 9'(queued[0].tag),
                      queued[0].first_beat, queued[0].finish, STUCK_LIMIT));

    // Hold the slice while the queue cannot take the events still on their way
    occupancy = queued.size() + int'(registered_pdu);
    if (done_hold !== (occupancy > QUEUE_DEPTH - HW_IN_FLIGHT))
      error($sformatf("done_hold is %b with %0d events queued", done_hold, occupancy));
    if (occupancy > QUEUE_DEPTH)
      error($sformatf("%0d events queued, more than the queue holds", occupancy));

    // Keep room for the bursts that the merge can still start
    outstanding = burst_beats.size();
    if (outstanding < BURST_SLOTS - 3 && issue_room !== 1'b1)
      error($sformatf("issue_room is %b with %0d bursts outstanding", issue_room, outstanding));
    if (outstanding > BURST_SLOTS)
      error($sformatf("%0d bursts outstanding, more than the queue keeps", outstanding));
  endtask

  // Apply the inputs of one cycle to the model
  task automatic model_cycle();
    if (next.beat)
      opened++;

    // Push the registered event with every beat counted so far
    if (registered_valid && registered.status != int'(ST_OTHER)) begin
      registered.first_beat = owned + 1;
      registered.finish = opened;
      registered.push_cycle = cycle;
      owned = opened;
      queued.push_back(registered);
      if (next.response && next.error && queued.size() > 1 && acked < queued[queued.size() - 2].finish)
        pushes_with_error_response++;
    end

    // Answer the beats of the oldest burst
    if (next.response) begin
      int length = burst_beats.pop_front();
      void'(burst_cycle.pop_front());
      for (int beat = acked + 1; beat <= acked + length; beat++) begin
        answer_cycle[beat % BEATS_MAX] = cycle;
        answer_failed[beat % BEATS_MAX] = next.error;
      end
      acked += length;
    end

    if (next.issue) begin
      burst_beats.push_back(next.length);
      burst_cycle.push_back(cycle);
      issued += next.length;
    end

    // Mark the events of a tag whose context is written, the one pushed in this cycle too
    if (next.clear) begin
      foreach (queued[index])
        if (queued[index].tag == int'(next.clear_tag))
          queued[index].stale = 1;
      if (head_seen && !head_pop && held_tag == next.clear_tag)
        held_stale = 1;
    end

    registered_valid = next.done;
    registered = '{tag: int'(next.tag), status: int'(next.status), last: next.last, success: next.success,
                   first_beat: 0, finish: 0, push_cycle: 0, stale: 0};
    popped = head_pop;
  endtask

  // Run one cycle: drive, model, clock, check
  task automatic tick();
    if (next.issue && (next.length < 1 || next.length > SKID_DEPTH || issued + next.length > opened))
      error($sformatf("bench: burst of %0d beats with %0d beats waiting", next.length, opened - issued));
    if (next.response && (burst_cycle.size() == 0 || burst_cycle[0] > cycle - 2))
      error("bench: response without a burst issued two cycles before");
    if (opened >= BEATS_MAX - 1)
      error("bench: beat count beyond the model's table");

    done_valid = next.done;
    done_tag = next.tag;
    done_status = next.status;
    done_last = next.last;
    done_success = next.success;
    beat_opened = next.beat;
    issue_valid = next.issue;
    issue_length = 2'(next.length - 1);
    response_valid = next.response;
    response_error = next.error;
    clear_valid = next.clear;
    clear_tag = next.clear_tag;
    head_pop = pops_enabled && head_ready && chance(pop_percent);
    if (head_pop && held_stale)
      released_stale++;
    model_cycle();

    @(negedge clk_core);
    cycle++;
    hold_history[cycle % 64] = done_hold;
    room_history[cycle % 64] = issue_room;
    check_outputs();
    next = '{default: 0};
    if (cycle > WATCHDOG_CYCLES) begin
      error($sformatf("time-out after %0d cycles", cycle));
      $display("ERROR at cycle %0d: time-out", cycle);
      finish_run();
    end
  endtask

  // Reset the design and the model
  task automatic reset_all();
    next = '{default: 0};
    script.delete();
    core_reset = 1;
    for (int step = 0; step < 4; step++) begin
      if (step == 3)
        core_reset = 0;
      tick();
    end
    queued.delete();
    burst_beats.delete();
    burst_cycle.delete();
    registered_valid = 0;
    opened = 0;
    issued = 0;
    acked = 0;
    owned = 0;
    head_seen = 0;
    popped = 0;
    stuck = 0;
    pops_enabled = 1;
    pop_percent = 100;
    expected_code.delete();
  endtask

  // Directed steps, one script line a cycle
  function automatic void idle(input int cycles);
    stimulus_t blank = '{default: 0};
    repeat (cycles) script.push_back(blank);
  endfunction

  function automatic void open_beats(input int count);
    stimulus_t line = '{default: 0};
    line.beat = 1;
    repeat (count) script.push_back(line);
  endfunction

  function automatic void send_done(input int tag, input int status, input int code);
    stimulus_t line = '{default: 0};
    line.done = 1;
    line.tag = 9'(tag);
    line.status = 4'(status);
    line.last = tag[0];
    line.success = tag[1];
    if (status != int'(ST_OTHER))
      expected_code[tag] = code;
    script.push_back(line);
  endfunction

  function automatic void issue_burst(input int length);
    stimulus_t line = '{default: 0};
    line.issue = 1;
    line.length = length;
    script.push_back(line);
  endfunction

  function automatic void respond(input bit failed);
    stimulus_t line = '{default: 0};
    line.response = 1;
    line.error = failed;
    script.push_back(line);
  endfunction

  // Add a context write of a tag to the last line
  function automatic void with_clear(input int tag);
    script[script.size() - 1].clear = 1;
    script[script.size() - 1].clear_tag = 9'(tag);
  endfunction

  // Add a response to the last line
  function automatic void with_response(input bit failed);
    script[script.size() - 1].response = 1;
    script[script.size() - 1].error = failed;
  endfunction

  task automatic play();
    while (script.size() > 0) begin
      next = script.pop_front();
      tick();
    end
  endtask

  // Answer every burst, release every event and check that each case expectation was met
  task automatic drain(input string name);
    int waited = 0;
    pops_enabled = 1;
    $display("cycle %0d: %s: draining %0d events and %0d bursts", cycle, name, queued.size(), burst_beats.size());
    pop_percent = 100;
    while ((queued.size() > 0 || registered_valid || head_ready || burst_beats.size() > 0 || issued < opened)
           && waited < DRAIN_LIMIT) begin
      if (burst_cycle.size() > 0 && burst_cycle[0] <= cycle - 2) begin
        next.response = 1;
      end else if (issued < opened && room(ROOM_LAG)) begin
        next.issue = 1;
        next.length = opened - issued >= SKID_DEPTH ? SKID_DEPTH : opened - issued;
      end
      tick();
      waited++;
    end
    if (expected_code.num() > 0) begin
      int tag;
      void'(expected_code.first(tag));
      error($sformatf("%s: %0d events never released, the first with tag %h", name, expected_code.num(), 9'(tag)));
      expected_code.delete();
    end else if (waited >= DRAIN_LIMIT) begin
      error($sformatf("%s: %0d events never released", name, queued.size()));
    end
  endtask

  // Move the queue's ring position with empty events
  task automatic shift_ring(input int count);
    for (int index = 0; index < count; index++) begin
      send_done(32'h1f0 + index, 0, 0);
      idle(1);
    end
    play();
    drain("ring shift");
  endtask

  // Push in the cycle of an error response for an earlier entry
  task automatic push_beside_response(input int variant, input int shift);
    string name = $sformatf("push_beside_response %0d, ring shift %0d", variant, shift);
    int errors_before = errors;
    reset_all();
    shift_ring(shift);
    pops_enabled = 0;
    case (variant)

      // Error for the newest entry's beats, clean beats after it
      0, 1, 10: begin
        open_beats(2);
        send_done(9'h0a0, 0, variant == 10 ? 0 : 7);
        issue_burst(2);
        open_beats(1);
        send_done(9'h0b0, variant == 1 ? 1 : 0, variant == 1 ? 1 : 0);
        respond(variant != 10);
        issue_burst(1);
        idle(1);
        respond(0);
      end

      // One burst over the last beat of the older entry and the first of the new one
      2, 3: begin
        open_beats(1);
        send_done(9'h0a1, 0, 7);
        idle(1);
        open_beats(1);
        issue_burst(2);
        send_done(9'h0b1, variant == 3 ? 3 : 0, variant == 3 ? 3 : 7);
        respond(1);
      end

      // Error for the event's own beats in its done cycle, so it counts ahead
      4: begin
        open_beats(1);
        issue_burst(1);
        send_done(9'h0a4, 0, 0);
        idle(1);
        respond(0);
        open_beats(1);
        issue_burst(1);
        idle(1);
        send_done(9'h0b4, 2, 7);
        with_response(1);
      end

      // An older entry that is not the oldest, behind a settled one and a held head
      5, 6: begin
        send_done(9'h0c5, 0, 0);
        idle(1);
        open_beats(1);
        issue_burst(1);
        send_done(9'h0d5, 0, 0);
        respond(0);
        if (variant == 5) begin
          open_beats(2);
          send_done(9'h0a5, 0, 7);
          issue_burst(2);
          open_beats(1);
          send_done(9'h0b5, 0, 0);
          respond(1);
          issue_burst(1);
          idle(1);
          respond(0);
        end else begin
          open_beats(1);
          send_done(9'h0a6, 0, 7);
          idle(1);
          open_beats(1);
          issue_burst(2);
          send_done(9'h0b6, 0, 7);
          respond(1);
        end
      end

      // An empty event pushed beside the error, then a clean event
      7: begin
        open_beats(2);
        send_done(9'h0a7, 0, 7);
        issue_burst(2);
        idle(1);
        send_done(9'h0b7, 0, 0);
        respond(1);
        open_beats(1);
        send_done(9'h0e7, 0, 0);
        issue_burst(1);
        idle(1);
        respond(0);
      end

      // The new event's last beat opens in its push cycle, beside the error
      8: begin
        open_beats(1);
        send_done(9'h0a8, 0, 7);
        idle(1);
        open_beats(1);
        issue_burst(2);
        send_done(9'h0b8, 0, 7);
        open_beats(1);
        with_response(1);
        issue_burst(1);
        idle(1);
        respond(0);
      end

      // Two queued entries failed by one response in the push cycle of a third
      9: begin
        open_beats(1);
        send_done(9'h0a9, 0, 7);
        idle(1);
        open_beats(1);
        send_done(9'h0c9, 0, 7);
        issue_burst(2);
        open_beats(1);
        send_done(9'h0b9, 6, 6);
        respond(1);
        issue_burst(1);
        idle(1);
        respond(1);
      end

      // A clean entry between two failed ones, the second error beside a push
      11: begin
        send_done(9'h0fb, 0, 0);
        idle(1);
        open_beats(1);
        send_done(9'h0ab, 0, 7);
        idle(1);
        open_beats(1);
        send_done(9'h0cb, 0, 0);
        idle(1);
        open_beats(1);
        send_done(9'h0db, 0, 7);
        issue_burst(1);
        issue_burst(1);
        issue_burst(1);
        respond(1);
        respond(0);
        open_beats(1);
        send_done(9'h0bb, 0, 0);
        respond(1);
        issue_burst(1);
        idle(1);
        respond(0);
      end

      default: error($sformatf("no variant %0d", variant));
    endcase
    idle(3);
    play();
    drain(name);
    cases++;
    $display("cycle %0d: case %s %s", cycle, name, errors == errors_before ? "passed" : "FAILED");
  endtask

  // Write the context of a tag while its event waits for its responses
  task automatic cleared_while_waiting(input int variant);
    string name = $sformatf("cleared_while_waiting %0d", variant);
    int errors_before = errors;
    int stale_before;
    int stale_expected;
    reset_all();
    stale_before = released_stale;
    pops_enabled = variant != 3;
    open_beats(2);
    send_done(9'h1a0, 1, 1);
    case (variant)

      // In the queue, with a clean event of another tag behind it
      0: begin
        issue_burst(2);
        idle(2);
        with_clear(9'h1a0);
        open_beats(1);
        send_done(9'h1b0, 0, 0);
        idle(1);
        respond(0);
        stale_expected = 1;
      end

      // In the event register, as it is pushed
      1: begin
        issue_burst(2);
        with_clear(9'h1a0);
        idle(2);
        respond(0);
        stale_expected = 1;
      end

      // On the slice port, a cycle before its push, so it is the next command's
      2: begin
        with_clear(9'h1a0);
        issue_burst(2);
        idle(2);
        respond(0);
        stale_expected = 0;
      end

      // In the head register, and a write of another tag's context
      3: begin
        issue_burst(2);
        idle(2);
        respond(0);
        idle(3);
        with_clear(9'h1a1);
        idle(1);
        with_clear(9'h1a0);
        stale_expected = 1;
      end

      default: error($sformatf("no variant %0d", variant));
    endcase
    idle(3);
    play();
    drain(name);
    if (released_stale - stale_before != stale_expected)
      error($sformatf("%s: %0d stale events released, expected %0d", name, released_stale - stale_before,
                      stale_expected));
    cases++;
    $display("cycle %0d: case %s %s", cycle, name, errors == errors_before ? "passed" : "FAILED");
  endtask

  // Stream beats of one PDU through bursts and responses
  task automatic stream_beats(input int count, input int error_every);
    int left = count;
    int bursts = 0;
    while (left > 0 || issued < opened || burst_beats.size() > 0) begin
      if (left > 0 && opened - issued < SKID_BEATS) begin
        next.beat = 1;
        left--;
      end
      if (issued < opened && room(ROOM_LAG)) begin
        next.issue = 1;
        next.length = (opened - issued >= 2 && random_below(2) == 1) ? 2 : 1;
      end
      if (burst_cycle.size() > 0 && burst_cycle[0] <= cycle - 2) begin
        next.response = 1;
        next.error = error_every > 0 && bursts % error_every == 0;
        bursts++;
      end
      tick();
    end
  endtask

  // An event held while more than 128 beats pass
  task automatic held_over_beats(input int variant, input int count);
    string name = $sformatf("held_over_beats %0d, %0d beats", variant, count);
    int errors_before = errors;
    reset_all();
    pops_enabled = 0;

    // Hold an empty event in the head register
    send_done(9'h100, 0, 0);
    idle(2);

    // A settled event and an empty one behind it
    open_beats(2);
    send_done(9'h101, variant == 0 ? 0 : 4, variant == 0 ? 7 : 4);
    issue_burst(2);
    idle(1);
    respond(variant == 0);
    send_done(9'h102, 0, 0);
    idle(2);
    play();

    case (variant)

      // Clean beats pass, then the long event
      0: begin
        stream_beats(count, 0);
        send_done(9'h103, 0, 0);
      end

      // Every burst of the long PDU fails, also those that wrap onto the settled entries' beat numbers
      1: begin
        stream_beats(count, 1);
        send_done(9'h103, 0, 7);
      end

      // Release while the long PDU is still flowing
      2: begin
        stream_beats(count, 0);
        pops_enabled = 1;
        stream_beats(40, 3);
        send_done(9'h103, 0, 7);
      end

      default: error($sformatf("no variant %0d", variant));
    endcase
    idle(3);
    play();
    drain(name);
    cases++;
    $display("cycle %0d: case %s %s", cycle, name, errors == errors_before ? "passed" : "FAILED");
  endtask

  // Constrained-random traffic
  task automatic random_run(input int seed, input int events);
    int sent = 0;
    int pdu_left = 0;
    bit pdu_open = 0;
    bit forced_beat = 0;
    bit quiet = 0;
    int gap = 0;
    int hold_lag;
    int report_at = 500;
    int response_percent = 50;
    int error_percent = 10;
    int beat_percent = 70;
    int issue_percent = 70;
    int response_stall = 0;
    int pop_stall = 0;
    int errors_before = errors;
    int released_before;
    int released_last = released;
    longint started;
    longint moved_at;
    bit [8:0] tag;
    bit [3:0] status;

    random_state = 64'h9e3779b97f4a7c15 ^ (longint'(seed) * 64'h2545f4914f6cdd1d);
    void'(random_below(2));
    hold_lag = random_below(5);
    reset_all();
    released_before = released;
    started = cycle;
    moved_at = cycle;
    $display("cycle %0d: random seed %0d, %0d events, hold lag %0d", cycle, seed, events, hold_lag);

    while (sent < events || pdu_open) begin

      // Give up on a queue that no longer moves
      if (released != released_last) begin
        released_last = released;
        moved_at = cycle;
      end else if (cycle - moved_at > STALL_LIMIT) begin
        error($sformatf("random seed %0d: no release for %0d cycles with %0d events queued", seed, STALL_LIMIT,
                        queued.size()));
        break;
      end

      // Change the pace now and then
      if (random_below(400) == 0) begin
        response_percent = 5 + random_below(96);
        error_percent = random_below(4) == 0 ? 60 : random_below(15);
        beat_percent = 20 + random_below(81);
        issue_percent = 20 + random_below(81);
        pop_percent = random_below(101);
      end
      if (response_stall == 0 && random_below(1500) == 0)
        response_stall = random_below(300);
      if (pop_stall == 0 && random_below(1500) == 0)
        pop_stall = random_below(3000);
      pops_enabled = pop_stall == 0;
      if (response_stall > 0)
        response_stall--;
      if (pop_stall > 0)
        pop_stall--;

      // Beats and done events of the slice
      if (forced_beat) begin
        next.beat = 1;
        forced_beat = 0;
      end else if (quiet) begin
        quiet = 0;
      end else if (!pdu_open) begin
        if (sent < events) begin
          int shape = random_below(100);
          pdu_open = 1;
          pdu_left = shape < 12 ? 0 : shape < 17 ? 129 + random_below(300) : 1 + random_below(24);
          gap = random_below(8) == 0 ? random_below(200) : random_below(3);
          tag = 9'(random_below(512));
          status = random_below(100) < 5 ? ST_OTHER : random_below(100) < 75 ? ST_OK : random_below(7) == 0 ? ST_LOST
                   : 4'(1 + random_below(6));
          if (status == ST_OTHER)
            pdu_left = 0;
        end
      end else if (pdu_left > 0) begin
        if (opened - issued < SKID_BEATS && chance(beat_percent)) begin
          next.beat = 1;
          pdu_left--;
        end else if (pdu_left == 1 && random_below(4) == 0 && !held(hold_lag)) begin
          next.done = 1;
          forced_beat = 1;
          pdu_left = 0;
        end
      end else if (gap > 0) begin
        gap--;
      end
      if (pdu_open && pdu_left == 0 && gap == 0 && !next.done && !forced_beat
          && !held(hold_lag))
        next.done = 1;
      if (next.done) begin
        next.tag = tag;
        next.status = status;
        next.last = random_below(2) == 1;
        next.success = random_below(2) == 1;
        pdu_open = 0;
        sent++;
        if (!forced_beat)
          quiet = 1;
      end

      // Bursts and write responses of the merge
      if (issued < opened && room(ROOM_LAG) && chance(issue_percent)) begin
        next.issue = 1;
        next.length = opened - issued >= 2 && random_below(2) == 1 ? 2 : 1;
      end
      if (burst_cycle.size() > 0 && burst_cycle[0] <= cycle - 2 && response_stall == 0
          && chance(response_percent)) begin
        next.response = 1;
        next.error = chance(error_percent);
      end

      // Write a context now and then, mostly of a tag that waits
      if (random_below(150) == 0) begin
        next.clear = 1;
        next.clear_tag = queued.size() > 0 && random_below(4) != 0 ? 9'(queued[random_below(queued.size())].tag)
                         : head_ready && random_below(2) == 0 ? head_tag : 9'(random_below(512));
      end

      tick();
      if (sent == report_at) begin
        $display("cycle %0d: seed %0d, %0d events sent, %0d released, %0d beats answered", cycle, seed, sent,
                 released - released_before, acked);
        report_at += 500;
      end
    end
    idle(3);
    drain($sformatf("random seed %0d", seed));
    cases++;
    $display("cycle %0d: random seed %0d %s, %0d events released in %0d cycles", cycle, seed,
             errors == errors_before ? "passed" : "FAILED", released - released_before, cycle - started);
  endtask

  task automatic finish_run();
    if (errors == 0 && cases > 0)
      $display("PASS rxe_done: %0d cases, %0d events released (%0d WRITE, %0d stale), %0d pushes beside an error response, %0d releases after more than 128 beats, %0d cycles",
               cases, released, released_write, released_stale, pushes_with_error_response, long_holds, cycle);
    else
      $display("FAIL rxe_done: %0d errors, first at %s", errors, first_error);
    $finish;
  endtask

  initial begin
    string test = "all";
    int seed = 1;
    int seeds = 4;
    int events = 3000;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("seeds=%d", seeds));
    void'($value$plusargs("events=%d", events));
    foreach (expected_code[tag])
      expected_code[tag] = -1;
    @(negedge clk_core);

    if (test == "all" || test == "directed") begin
      $display("cycle %0d: pushes beside an error response", cycle);
      for (int variant = 0; variant <= 11; variant++)
        for (int shift = 0; shift < QUEUE_DEPTH; shift++)
          push_beside_response(variant, shift);
      $display("cycle %0d: context writes while an event waits", cycle);
      for (int variant = 0; variant <= 3; variant++)
        cleared_while_waiting(variant);
      $display("cycle %0d: events held while more than 128 beats pass", cycle);
      for (int variant = 0; variant <= 2; variant++)
        foreach (hold_counts[index])
          held_over_beats(variant, hold_counts[index]);
    end

    if (test == "all" || test == "random")
      for (int run = 0; run < seeds; run++)
        random_run(seed + run, events);

    finish_run();
  end

endmodule

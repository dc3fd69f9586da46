// Beat assembler and skid

module rxe_skid
  import rxe_pkg::*;
(
  input  logic         clk_core,
  input  logic         core_reset,

  // Host-write words of the slice
  input  logic         hw_valid,
  input  logic [127:0] hw_data,
  input  logic [15:0]  hw_strb,
  input  logic [10:0]  hw_page,
  input  logic [7:0]   hw_word,
  input  logic         hw_end,
  input  logic         done_hold,
  output logic [4:0]   hw_skid_level,
  output logic         beat_opened,

  // Page-frame lookup
  output logic         lookup_valid,
  output logic [10:0]  lookup_page,
  input  logic         lookup_grant,
  input  logic         lookup_response,
  input  logic [38:0]  lookup_frame,
  input  logic         frames_changed,

  // Oldest beats
  output logic                          head_ready_next,
  output logic [1:0]                    head_length,
  output logic [38:0]                   head_frame,
  output logic [5:0]                    head_beat,
  output logic [SKID_DEPTH:0]           head_select,
  output logic [SKID_DEPTH:0][511:0]    slot_data,
  output logic [SKID_DEPTH:0][63:0]     slot_strb,
  output logic [SKID_DEPTH:0][3:0]      slot_lanes,
  input  logic                          head_pop,
  input  logic                          pop_assumed
);

  // A beat is assembled in place, so the slots serve as both the skid entries and the assembler.
  localparam int SLOTS = SKID_DEPTH + 1;
  localparam int SLOT_BITS = $clog2(SLOTS);

  // Words that find no free slot wait here. Every word still in flight after a level report can open a
  // beat of its own while every slot is taken. The newest entry serves as the merge's input register.
  localparam int WAITING = HW_IN_FLIGHT + 1;
  localparam int WAIT_BITS = $clog2(WAITING);

  localparam logic [2 * SLOT_BITS + 6:0] RING_RESET = {(2 * SLOT_BITS + 1)'(0), 1'b1, 5'd0};

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  strb;
    logic [10:0]  page;
    logic [7:0]   word;
    logic         last;
  } word_t;

  function automatic logic [SLOT_BITS-1:0] slot_step(input logic [SLOT_BITS-1:0] index, input int step);
    int sum;
    sum = int'(index) + step;
    if (sum >= SLOTS)
      sum = sum - SLOTS;
    return SLOT_BITS'(sum);
  endfunction

  function automatic logic [SLOT_BITS:0] slot_offset(input logic [SLOT_BITS-1:0] index,
                                                     input logic [SLOT_BITS-1:0] base);
    int difference;
    difference = int'(index) - int'(base);
    if (difference < 0)
      difference = difference + SLOTS;
    return (SLOT_BITS + 1)'(difference);
  endfunction

  logic received_open;
  logic [10:0] received_page;
  logic [5:0] received_beat;

  word_t waiting [WAITING];
  logic [WAITING-1:0] wait_select;
  logic [WAITING-1:0] wait_write;
  logic [WAIT_BITS:0] wait_count;
  logic [WAIT_BITS:0] wait_count_next;
  logic [WAIT_BITS:0] wait_count_left;
  logic wait_any;

  word_t candidate;
  logic candidate_valid;
  logic [1:0] candidate_lane;
  logic candidate_closes;

  logic [SLOT_BITS-1:0] slot_head;
  logic [SLOT_BITS:0] slot_count;
  logic [SLOT_BITS:0] slot_count_stay;
  logic [SLOT_BITS:0] slot_count_next;
  logic [SLOT_BITS:0] slot_count_assumed;
  logic [SLOT_BITS-1:0] head_assumed;
  logic [SLOTS-1:0] free_select;
  logic [SLOTS-1:0] newest_select;
  logic [10:0] newest_page;
  logic [5:0] newest_beat;
  logic open_valid;
  logic open_valid_next;
  logic [2:0] open_words;
  logic [2:0] open_words_next;
  logic same_beat;
  logic has_room;
  logic has_room_next;
  logic place_same;
  logic place_new;
  logic placed;
  logic [SLOT_BITS:0] closed_count;
  logic [SLOT_BITS:0] closed_stay;
  logic [SLOT_BITS:0] closed_assumed;
  logic [5:0] level_stay;
  logic [5:0] level_popped;
  logic closing;
  logic [5:0] shown_stay;
  logic [5:0] shown_popped;
  logic [4:0] report_stay;
  logic [4:0] report_popped;
  logic [4:0] report_next;
  logic [SLOT_BITS-1:0] head_next;
  logic [2 * SLOT_BITS + 6:0] ring_stay;
  logic [2 * SLOT_BITS + 6:0] ring_popped;

  logic [SLOTS-1:0] opening;
  logic [SLOTS-1:0][3:0] lane_write;
  logic [SLOTS-1:0] slot_used;
  logic [10:0] slot_page [SLOTS];
  logic [5:0] slot_beat [SLOTS];
  logic [38:0] slot_frame [SLOTS];
  logic [SLOTS-1:0] slot_frame_ok;
  logic [SLOTS-1:0] frame_ok_next;
  logic [SLOTS-1:0] slot_missing;
  logic [SLOTS-1:0] slot_filled;

  logic cache_valid;
  logic [10:0] cache_page;
  logic [38:0] cache_frame;
  logic cache_hit;
  logic lookup_flight;
  logic lookup_busy;
  logic response_match;
  logic missing_any;
  logic [10:0] missing_page;
  logic [SKID_DEPTH-1:0] joined;

  // Count beats in arrival order for the completion unit
  // Each word is compared as it arrives, so that the count's select comes straight from a flop.
  always_ff @(posedge clk_core)
    if (core_reset) begin
      beat_opened <= 1'b0;
      received_open <= 1'b0;
    end else begin
      beat_opened <= hw_valid && !(received_open && hw_page == received_page && hw_word[7:2] == received_beat);
      if (hw_valid)
        received_open <= hw_word[1:0] != 2'd3 && !hw_end;
    end

  always_ff @(posedge clk_core)
    if (hw_valid) begin
      received_page <= hw_page;
      received_beat <= hw_word[7:2];
    end

  // Take the oldest word
  // The head and tail are one-hot registers, so that the select is an AND-OR of flops.
  assign candidate_valid = wait_any;

  always_comb begin
    candidate = '0;
    for (int entry = 0; entry < WAITING; entry++)
      candidate = candidate | ({$bits(word_t){wait_select[entry]}} & waiting[entry]);
  end
  assign candidate_lane = candidate.word[1:0];
  assign candidate_closes = candidate_lane == 2'd3 || candidate.last;

  // Place it in the open beat or in a free slot
  always_comb begin
    newest_page = '0;
    newest_beat = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      newest_select[slot] = free_select[slot_step(SLOT_BITS'(slot), 1)];
      newest_page = newest_page | ({11{newest_select[slot]}} & slot_page[slot]);
      newest_beat = newest_beat | ({6{newest_select[slot]}} & slot_beat[slot]);
    end
  end

  assign same_beat = open_valid && candidate.page == newest_page && candidate.word[7:2] == newest_beat;
  assign place_same = candidate_valid && same_beat;
  assign place_new = candidate_valid && !same_beat && has_room;
  assign placed = place_same || place_new;

  // Queue every word as it arrives and remove it when it is placed
  // The count left after the placement leaves out the word arriving now, as the level counts it.
  assign wait_count_left = wait_count - (WAIT_BITS + 1)'(placed);
  assign wait_count_next = wait_count_left + (WAIT_BITS + 1)'(hw_valid);

  for (genvar entry = 0; entry < WAITING; entry++) begin : g_wait
    always_ff @(posedge clk_core)
      if (hw_valid && wait_write[entry])
        waiting[entry] <= {hw_data, hw_strb, hw_page, hw_word, hw_end};
  end

  always_ff @(posedge clk_core)
    if (core_reset) begin
      wait_select <= WAITING'(1);
      wait_write <= WAITING'(1);
      wait_count <= '0;
      wait_any <= 1'b0;
    end else begin
      wait_count <= wait_count_next;
      wait_any <= wait_count_next != '0;
      if (placed)
        wait_select <= {wait_select[WAITING-2:0], wait_select[WAITING-1]};
      if (hw_valid)
        wait_write <= {wait_write[WAITING-2:0], wait_write[WAITING-1]};
    end

  // Track the ring of slots and its open beat
  // The free slot and the room are kept as registers for the lane enables. The free slot moves only when a
  // beat opens, because a pop moves the head and the count together.
  assign slot_count_stay = slot_count + (SLOT_BITS + 1)'(place_new);

  always_comb begin
    open_valid_next = open_valid;
    open_words_next = open_words;
    if (placed)
      open_valid_next = !candidate_closes;
    else if (candidate_valid)
      open_valid_next = 1'b0;
    if (place_new)
      open_words_next = 3'd1;
    else if (place_same)
      open_words_next = open_words + 3'd1;
  end

  always_ff @(posedge clk_core)
    if (core_reset) begin
      free_select <= SLOTS'(1);
      open_valid <= 1'b0;
      open_words <= '0;
    end else begin
      if (place_new)
        free_select <= {free_select[SLOTS-2:0], free_select[SLOTS-1]};
      open_valid <= open_valid_next;
      open_words <= open_words_next;
    end

  // Report four words a closed beat or a waiting word, and the words of the open beat
  // The head pop follows wready, so it selects between two levels at the end.
  assign closed_stay = slot_count_stay - (SLOT_BITS + 1)'(open_valid_next);
  assign level_stay = 6'(4 * int'(closed_stay)) + 6'(4 * int'(wait_count_left))
                      + (open_valid_next ? 6'(open_words_next) : 6'd0);
  assign level_popped = level_stay - 6'd4;

  // Show a beat that closes in this cycle as assembler words while the level stays at or below
  // 4 * SKID_DEPTH. The beat can leave in the next cycle, so it is a skid entry only from then on, and the
  // respin's ready rule sees no entry at the page edges of a steady stream. The hold itself reads the same,
  // since the bound lies below the hold level.
  assign closing = placed && candidate_closes;
  assign shown_stay = closing && level_stay >= 6'd4 && level_stay <= 6'(4 * SKID_DEPTH) ? level_stay - 6'd4
                      : level_stay;
  assign shown_popped = closing && level_popped >= 6'd4 && level_popped <= 6'(4 * SKID_DEPTH) ? level_popped - 6'd4
                        : level_popped;
  assign report_stay = done_hold || shown_stay > 6'd31 ? 5'd31 : shown_stay[4:0];
  assign report_popped = done_hold || shown_popped > 6'd31 ? 5'd31 : shown_popped[4:0];

  // Select the head, count, room and level by the head pop in a module of their own
  // The pop follows m_axi_wready, which arrives late in the cycle. Synthesis keeps the module, so the
  // pop stays at the last gate instead of being merged into the count and level arithmetic. The reset
  // values enter both inputs, so that no reset gate follows the select.
  assign ring_stay = core_reset ? RING_RESET
                     : {slot_head, slot_count_stay, slot_count_stay != (SLOT_BITS + 1)'(SLOTS), report_stay};
  assign ring_popped = core_reset ? RING_RESET
                       : {slot_step(slot_head, 1), slot_count_stay - (SLOT_BITS + 1)'(1),
                          slot_count_stay != (SLOT_BITS + 1)'(SLOTS + 1), report_popped};

  rxe_late_select #(
    .WIDTH (2 * SLOT_BITS + 7)
  ) u_pop_select (
    .select     (head_pop),
    .when_set   (ring_popped),
    .when_clear (ring_stay),
    .result     ({head_next, slot_count_next, has_room_next, report_next})
  );

  always_ff @(posedge clk_core) begin
    slot_head <= head_next;
    slot_count <= slot_count_next;
    has_room <= has_room_next;
    hw_skid_level <= report_next;
  end

  // Write the word into its lane
  // The word goes to the free slot and to its empty lane of the open beat before the page compare decides.
  // A free slot is not read, and a lane that the compare does not give to the open beat stays unmarked,
  // so the enables of these clock gates come from registers and the lane select alone.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    assign opening[slot] = candidate_valid && has_room && free_select[slot];

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic [127:0] stored_data;
      logic [15:0] stored_strb;

      assign lane_write[slot][lane] = candidate_lane == 2'(lane)
                                      && (opening[slot] || candidate_valid && open_valid && newest_select[slot]
                                          && !slot_lanes[slot][lane]);

      always_ff @(posedge clk_core)
        if (lane_write[slot][lane]) begin
          stored_data <= candidate.data;
          stored_strb <= candidate.strb;
        end

      assign slot_data[slot][128 * lane +: 128] = stored_data;
      assign slot_strb[slot][16 * lane +: 16] = stored_strb;
    end

    assign slot_used[slot] = slot_offset(SLOT_BITS'(slot), slot_head) < slot_count;
    assign slot_missing[slot] = slot_used[slot] && !slot_frame_ok[slot];
    assign slot_filled[slot] = response_match && slot_missing[slot] && slot_page[slot] == lookup_page;

    // Open a beat, add lanes to it, and fill in its frame
    // A lane of the open beat is marked only when the page compare places the word there.
    always_ff @(posedge clk_core)
      if (opening[slot]) begin
        slot_page[slot] <= candidate.page;
        slot_beat[slot] <= candidate.word[7:2];
      end

    for (genvar lane = 0; lane < 4; lane++) begin : g_mark
      always_ff @(posedge clk_core)
        if (lane_write[slot][lane] || opening[slot])
          slot_lanes[slot][lane] <= opening[slot] ? candidate_lane == 2'(lane) : same_beat;
    end

    always_comb
      if (place_new && free_select[slot])
        frame_ok_next[slot] = cache_hit || (response_match && lookup_page == candidate.page);
      else
        frame_ok_next[slot] = slot_frame_ok[slot] || slot_filled[slot];

    always_ff @(posedge clk_core)
      slot_frame_ok[slot] <= frame_ok_next[slot];

    always_ff @(posedge clk_core)
      if (opening[slot])
        slot_frame[slot] <= cache_hit ? cache_frame : lookup_frame;
      else if (slot_filled[slot])
        slot_frame[slot] <= lookup_frame;
  end

  // Keep the last frame looked up
  assign cache_hit = cache_valid && cache_page == candidate.page;
  assign response_match = lookup_response && lookup_flight;

  always_ff @(posedge clk_core)
    if (core_reset || frames_changed)
      cache_valid <= 1'b0;
    else if (response_match)
      cache_valid <= 1'b1;

  always_ff @(posedge clk_core)
    if (response_match) begin
      cache_page <= lookup_page;
      cache_frame <= lookup_frame;
    end

  // Look up the oldest missing frame, or a new page at its first word
  always_comb begin
    missing_any = 1'b0;
    missing_page = slot_page[slot_head];
    for (int step = 0; step < SLOTS; step++)
      if (slot_missing[slot_step(slot_head, step)] && !missing_any) begin
        missing_any = 1'b1;
        missing_page = slot_page[slot_step(slot_head, step)];
      end
  end

  assign lookup_busy = lookup_valid || lookup_flight;

  always_ff @(posedge clk_core)
    if (core_reset) begin
      lookup_valid <= 1'b0;
      lookup_flight <= 1'b0;
    end else begin
      if (!lookup_busy && (missing_any || (place_new && !cache_hit)))
        lookup_valid <= 1'b1;
      else if (lookup_grant)
        lookup_valid <= 1'b0;
      if (lookup_grant)
        lookup_flight <= 1'b1;
      else if (lookup_response)
        lookup_flight <= 1'b0;
    end

  // Load the page whenever no lookup is open
  // The page is only read with a request, and a request is raised in the same cycle as the load that it needs.
  always_ff @(posedge clk_core)
    if (!lookup_busy && missing_any)
      lookup_page <= missing_page;
    else if (!lookup_busy && candidate_valid)
      lookup_page <= candidate.page;

  // Tell the merge whether a closed beat with its frame will be at the head, the on-deck one popped
  assign slot_count_assumed = slot_count_stay - (SLOT_BITS + 1)'(pop_assumed);
  assign closed_assumed = slot_count_assumed - (SLOT_BITS + 1)'(open_valid_next);
  assign head_assumed = pop_assumed ? slot_step(slot_head, 1) : slot_head;
  assign head_ready_next = closed_assumed != '0 && frame_ok_next[head_assumed];

  // Gather the closed beats at the head that continue it in its page
  assign closed_count = slot_count - (SLOT_BITS + 1)'(open_valid);

  always_comb begin
    joined = '0;
    joined[0] = 1'b1;
    for (int step = 1; step < SKID_DEPTH; step++) begin
      logic [SLOT_BITS-1:0] index;
      index = slot_step(slot_head, step);
      joined[step] = joined[step - 1] && step < int'(closed_count) && slot_frame_ok[index]
                     && slot_page[index] == slot_page[slot_head]
                     && {1'b0, slot_beat[index]} == {1'b0, slot_beat[slot_head]} + 7'(step);
    end
  end

  always_comb begin
    head_length = '0;
    for (int step = 1; step < SKID_DEPTH; step++)
      if (joined[step])
        head_length = 2'(step);
  end

  assign head_frame = slot_frame[slot_head];
  assign head_beat = slot_beat[slot_head];

  always_comb
    for (int slot = 0; slot < SLOTS; slot++)
      head_select[slot] = slot_head == SLOT_BITS'(slot);

  // Arm the check after a full reset
  // The reset flop itself powers up unknown, so the check waits until it has been high for eight cycles, the
  // shortest reset that the interface allows.
  bit [3:0] reset_cycles = '0;

  always_ff @(posedge clk_core)
    if (core_reset && reset_cycles != 4'd8)
      reset_cycles <= reset_cycles + 4'd1;

  // The hold level leaves a slot or a waiting entry for every word that the slice still sends
  // A full queue must place its oldest word, since the newest one can be followed by another.
  always_ff @(posedge clk_core)
    if (!core_reset && reset_cycles == 4'd8)
      assert (!(wait_count == (WAIT_BITS + 1)'(WAITING) && !placed));

endmodule

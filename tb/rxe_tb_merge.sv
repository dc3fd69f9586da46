// Merge model for the slice

module rxe_tb_merge
  import rxe_pkg::*;
(
  input  logic        clk,
  input  longint      cycle,
  input  logic        rst_n,
  input  logic        hw_valid,
  input  logic [10:0] hw_page,
  input  logic [7:0]  hw_word,
  input  logic        hw_end,
  output logic [4:0]  level
);

  // Settings, changed by the bench between clock edges
  bit free = 1;
  int drain_percent = 100;
  int stall_per_mille = 0;
  int stall_max = 100;
  int raise_per_mille = 0;
  int raise_max = 40;

  // Held words, as beats of one 64-byte line each
  int beats [$];
  bit closed [$];
  logic [18:0] line_of_last;
  int stored = 0;
  bit input_valid = 0;
  logic [10:0] input_page;
  logic [7:0] input_word;
  bit input_end;
  int stall_left = 0;
  int raise_left = 0;
  int above_words = 0;
  int above_cycles = 0;
  int stored_max = 0;
  int held_cycles = 0;
  int errors = 0;

  initial
    level = '0;

  function automatic void error(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR merge at cycle %0d: %s", cycle, text);
  endfunction

  always @(posedge clk) begin
    automatic int shown;

    // Words given while the level shown is above the hold level
    if (level > 5'(HW_HOLD_LEVEL)) begin
      above_cycles++;
      held_cycles++;
      if (hw_valid)
        above_words++;
      if (above_words > HW_IN_FLIGHT - 1)
        error($sformatf("%0d host-write words given while hw_skid_level stayed above %0d for %0d cycles", above_words,
                        HW_HOLD_LEVEL, above_cycles));
    end else begin
      above_cycles = 0;
      above_words = 0;
    end

    // Store the word taken at the last edge
    if (input_valid) begin
      automatic logic [18:0] line = {input_page, input_word[7:2]};
      if (beats.size() > 0 && !closed[$] && line == line_of_last) begin
        beats[$]++;
      end else begin
        if (closed.size() > 0)
          closed[$] = 1;
        beats.push_back(1);
        closed.push_back(0);
      end
      if (input_end || input_word[1:0] == 2'd3)
        closed[$] = 1;
      line_of_last = line;
      stored++;
      if (stored > HW_ROOM)
        error($sformatf("merge holds %0d words, room is %0d: a word is lost", stored, HW_ROOM));
      if (stored > stored_max)
        stored_max = stored;
    end
    input_valid = hw_valid && rst_n;
    input_page = hw_page;
    input_word = hw_word;
    input_end = hw_end;

    // Send a beat to the write channel
    if (stall_left > 0)
      stall_left--;
    else if (stall_per_mille > 0 && $urandom_range(999) < stall_per_mille)
      stall_left = $urandom_range(stall_max, 10);
    if (free || (stall_left == 0 && $urandom_range(99) < drain_percent)) begin
      while (beats.size() > 0 && closed[0]) begin
        stored -= beats.pop_front();
        void'(closed.pop_front());
        if (!free)
          break;
      end
    end
    if (!rst_n) begin
      beats.delete();
      closed.delete();
      stored = 0;
      input_valid = 0;
    end

    // Report the level, now and then above what is held
    if (raise_left > 0)
      raise_left--;
    else if (raise_per_mille > 0 && $urandom_range(999) < raise_per_mille)
      raise_left = $urandom_range(raise_max, 3);
    shown = free ? 0 : stored + (raise_left > 0 ? HW_ROOM : 0);
    level <= 5'(shown > 31 ? 31 : shown);
  end

endmodule

// White-box checkers

// Aligner flag of a PDU's second word
// The flag is read only at a PDU's last word, where every C2HData PDU has
// passed its second word, so no port shows a wrong value of it.
module rxe_tb_second_check (
  input logic clk,
  input logic reset,
  input logic active,
  input logic head_now,
  input logic data_now,
  input logic word_second,
  input logic second_seen
);

  logic armed = 1'b0;
  logic expected;

  always @(posedge clk) begin
    if (armed && !reset && second_seen !== expected)
      $error("second_seen is %b, expected %b", second_seen, expected);

    // Clear at a head, set by the word marked second
    if (reset) begin
      armed <= 1'b1;
      expected <= 1'b0;
    end else if (active && head_now) begin
      expected <= 1'b0;
    end else if (active && data_now && word_second) begin
      expected <= 1'b1;
    end
  end

endmodule

// Tag check result history
// An entry changes only at a PDU's tail while the stage runs. A later PDU
// reads it only at its head, and then finds the value that the owner's tail
// left even when other beats wrote it, so the ports do not show such writes.
// The tail is staged here from the incoming beat, apart from the stage's own
// registers.
module rxe_tb_history_check
  import rxe_slice_pkg::*;
(
  input logic       clk,
  input logic       reset,
  input logic       active,
  input logic       beat_valid,
  input logic       beat_tail,
  input slot_t      beat_slot,
  input logic [2:0] history [HISTORY]
);

  logic reset_seen = 1'b0;
  logic armed = 1'b0;
  logic staged_valid;
  logic staged_tail;
  slot_t staged_slot;
  logic written;
  slot_t written_slot;
  logic [2:0] previous [HISTORY];

  always @(posedge clk) begin
    if (armed)
      for (int entry = 0; entry < HISTORY; entry++)
        if (history[entry] !== previous[entry] && !(written && written_slot == slot_t'(entry)))
          $error("result history entry %0d changed from %b to %b outside an active tail", entry, previous[entry],
                 history[entry]);

    // Start one cycle after the reset, once the staged beat is known
    reset_seen <= reset_seen || reset;
    armed <= reset_seen;

    // Keep this cycle's entries and write
    previous <= history;
    written <= active && staged_valid && staged_tail;
    written_slot <= staged_slot;

    // Stage the beat as the check stage does
    if (reset)
      staged_valid <= 1'b0;
    else if (active)
      staged_valid <= beat_valid;
    if (active) begin
      staged_tail <= beat_tail;
      staged_slot <= beat_slot;
    end
  end

endmodule

// End flag at a page edge
// hw_end marks the last word before a page edge as well as a PDU's last word.
// The merge closes a beat at lane 3 anyway, so the top's ports do not show it.
module rxe_tb_page_end_check (
  input logic       clk,
  input logic       rst_n,
  input logic       hw_valid,
  input logic [7:0] hw_word,
  input logic       hw_end
);

  logic low_before = 1'b0;
  logic armed = 1'b0;

  always @(posedge clk) begin
    if (armed && hw_valid && hw_word == 8'hFF && !hw_end)
      $error("host-write word 255 of a page without hw_end");

    // Start once the registered reset has cleared the outputs
    low_before <= !rst_n;
    if (!rst_n && low_before)
      armed <= 1'b1;
  end

endmodule

// Skid level reported to a slice
// The slice reads only bits 4 and 3 of the level, so the top's ports do not
// show the lower bits.
module rxe_tb_level_check
  import rxe_pkg::*;
(
  input logic       clk,
  input logic       core_reset,
  input logic       done_hold,
  input logic       closing,
  input logic [7:0] slot_count,
  input logic       open_valid,
  input logic [7:0] open_words,
  input logic       hw_valid,
  input logic [7:0] wait_count,
  input logic [4:0] hw_skid_level
);

  logic armed = 1'b0;
  logic reset_q;
  logic arrived_q;
  logic hold_q;
  logic closing_q;
  int words;

  always @(posedge clk) begin
    // Count four words a closed beat or a waiting word, and the words of the open beat
    // The queue also holds the word that arrived in the last cycle, which the level leaves out.
    words = 4 * (int'(slot_count) - int'(open_valid)) + 4 * (int'(wait_count) - int'(arrived_q))
            + (open_valid ? int'(open_words) : 0);

    // Show a beat that closed in the last cycle as assembler words, up to 4 * SKID_DEPTH
    if (closing_q && words >= 4 && words <= 4 * SKID_DEPTH)
      words = words - 4;
    if (reset_q)
      words = 0;
    else if (hold_q || words > 31)
      words = 31;
    if (armed && hw_skid_level !== 5'(words))
      $error("hw_skid_level is %0d, expected %0d", hw_skid_level, words);

    // Keep the reset and the completion hold that the level registered
    armed <= armed || core_reset;
    reset_q <= core_reset;
    arrived_q <= hw_valid && !core_reset;
    hold_q <= done_hold;
    closing_q <= closing;
  end

endmodule

// Binds
// They reach inside the design, which a sign-off bench must not do, so this
// file is left out of the benches' file lists and built by tb/run_checkers.sh.
bind rxe_aligner rxe_tb_second_check u_second_check (
  .clk         (clk),
  .reset       (reset),
  .active      (active),
  .head_now    (head_now),
  .data_now    (data_now),
  .word_second (word.second),
  .second_seen (second_seen)
);

bind rxe_tagcheck rxe_tb_history_check u_history_check (
  .clk        (clk),
  .reset      (reset),
  .active     (active),
  .beat_valid (beat.valid),
  .beat_tail  (beat.tail),
  .beat_slot  (beat.slot),
  .history    (history)
);

bind rxe_slice rxe_tb_page_end_check u_page_end_check (
  .clk      (clk_core),
  .rst_n    (rst_core_n),
  .hw_valid (hw_valid),
  .hw_word  (hw_word),
  .hw_end   (hw_end)
);

bind rxe_skid rxe_tb_level_check u_level_check (
  .clk           (clk_core),
  .core_reset    (core_reset),
  .done_hold     (done_hold),
  .closing       (placed && candidate_closes),
  .slot_count    (slot_count),
  .open_valid    (open_valid),
  .open_words    (open_words),
  .hw_valid      (hw_valid),
  .wait_count    (wait_count),
  .hw_skid_level (hw_skid_level)
);

// Completion unit

module rxe_cpl
  import rxe_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   core_reset,

  // Done events of the slices
  input  logic [SLICES-1:0]      done_valid,
  input  logic [SLICES-1:0][8:0] done_tag,
  input  logic [SLICES-1:0][3:0] done_status,
  input  logic [SLICES-1:0]      done_last,
  input  logic [SLICES-1:0]      done_success,
  input  logic [SLICES-1:0]      beat_opened,
  output logic [SLICES-1:0]      done_hold,
  output logic [SLICES-1:0]      pdu_event,
  output logic [SLICES-1:0]      other_event,
  output logic [SLICES-1:0]      error_event,

  // Bursts and write responses
  input  logic                   issue_valid,
  input  logic [1:0]             issue_slice,
  input  logic [1:0]             issue_length,
  output logic [SLICES-1:0]      issue_room,
  input  logic                   response_valid,
  input  logic [1:0]             response_slice,
  input  logic                   response_error,

  // First-error clear from the context window
  input  logic                   clear_valid,
  input  logic [8:0]             clear_tag,

  // Completion stream
  output logic                   cpl_valid,
  input  logic                   cpl_ready,
  output logic [63:0]            cpl_data
);

  typedef struct packed {
    logic [3:0] status;
    logic       success;
    logic [1:0] slice;
    logic [8:0] tag;
  } completion_t;

  // An update of the first-error table: a released event or the clear of a tag
  typedef struct packed {
    logic       valid;
    logic       clear;
    logic       stale;
    logic       last;
    logic       success;
    logic [1:0] slice;
    logic [8:0] tag;
    logic [2:0] code;
  } update_t;

  localparam int ROW_ENTRIES = 8;
  localparam int ROWS = COMMANDS / ROW_ENTRIES;

  logic [SLICES-1:0] head_ready;
  logic [SLICES-1:0][8:0] head_tag;
  logic [SLICES-1:0][2:0] head_code;
  logic [SLICES-1:0] head_last;
  logic [SLICES-1:0] head_success;
  logic [SLICES-1:0] head_stale;
  logic [SLICES-1:0] head_pop;

  logic [SLICES-1:0] release_requests;
  logic [SLICES-1:0] release_grant;
  logic [1:0] release_slice;
  logic release_valid;
  logic completion_pending;

  logic [8:0] update_tag;
  update_t update_read;
  update_t update_write;
  logic [ROWS-1:0] read_row;
  logic [3 * ROW_ENTRIES-1:0] row_value [ROWS];
  logic [3 * ROW_ENTRIES-1:0] row_selected;
  logic [3 * ROW_ENTRIES-1:0] row_read;
  logic [3 * ROW_ENTRIES-1:0] row_held;
  logic [3 * ROW_ENTRIES-1:0] row_write;
  logic [2:0] stored_code;
  logic [2:0] first_code;
  logic table_write;
  logic [5:0] table_row;
  logic sweeping;
  logic [5:0] sweep_row;

  completion_t completion_new;
  completion_t completion_spare;
  completion_t completion_offered;
  logic completion_write;
  logic spare_valid;
  logic offer_free;
  logic offer_load;
  logic spare_load;

  // Track each slice's events against its writes
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    rxe_done u_done (
      .clk_core       (clk_core),
      .core_reset     (core_reset),
      .done_valid     (done_valid[slice]),
      .done_tag       (done_tag[slice]),
      .done_status    (done_status[slice]),
      .done_last      (done_last[slice]),
      .done_success   (done_success[slice]),
      .beat_opened    (beat_opened[slice]),
      .done_hold      (done_hold[slice]),
      .pdu_event      (pdu_event[slice]),
      .other_event    (other_event[slice]),
      .error_event    (error_event[slice]),
      .issue_valid    (issue_valid && issue_slice == 2'(slice)),
      .issue_length   (issue_length),
      .issue_room     (issue_room[slice]),
      .response_valid (response_valid && response_slice == 2'(slice)),
      .response_error (response_error),
      .head_ready     (head_ready[slice]),
      .head_tag       (head_tag[slice]),
      .head_code      (head_code[slice]),
      .head_last      (head_last[slice]),
      .head_success   (head_success[slice]),
      .head_stale     (head_stale[slice]),
      .head_pop       (head_pop[slice]),
      .clear_valid    (clear_valid),
      .clear_tag      (clear_tag)
    );
  end

  // Release one event a cycle; a command's end waits until no other completion is on its way
  assign completion_pending = spare_valid || (update_read.valid && update_read.last)
                              || (update_write.valid && update_write.last);

  always_comb
    for (int slice = 0; slice < SLICES; slice++)
      release_requests[slice] = head_ready[slice] && !sweeping && !clear_valid
                                && !(head_last[slice] && completion_pending);

  rxe_arbiter u_arbiter (
    .clk         (clk_core),
    .reset       (core_reset),
    .requests    (release_requests),
    .advance     (release_valid),
    .grant       (release_grant),
    .grant_index (release_slice),
    .grant_valid (release_valid)
  );

  assign head_pop = release_grant;

  // Update the first-error table in three steps: release, read the row, write it back
  assign update_tag = clear_valid ? clear_tag : head_tag[release_slice];

  always_ff @(posedge clk_core)
    if (core_reset) begin
      update_read <= '0;
      update_write <= '0;
    end else begin
      update_read <= '{valid: release_valid || clear_valid, clear: clear_valid,
                       stale: release_valid && head_stale[release_slice],
                       last: release_valid && head_last[release_slice], success: head_success[release_slice],
                       slice: release_slice, tag: update_tag, code: head_code[release_slice]};
      update_write <= update_read;
    end

  // Decode the row with the update, so that the read is a one-hot AND-OR
  always_ff @(posedge clk_core)
    for (int row = 0; row < ROWS; row++)
      read_row[row] <= update_tag[8:3] == 6'(row);

  always_comb begin
    row_selected = '0;
    for (int row = 0; row < ROWS; row++)
      row_selected = row_selected | ({3 * ROW_ENTRIES{read_row[row]}} & row_value[row]);
  end

  // Take the row being written when the next update reads the same row
  assign row_read = update_write.valid && update_write.tag[8:3] == update_read.tag[8:3] ? row_write
                    : row_selected;

  always_ff @(posedge clk_core)
    row_held <= row_read;

  // Keep the first error of every command
  // A stale event, one of a command whose context entry has been written since, neither reads nor changes its
  // tag's entry, which now belongs to the next command. Its completion, if any, carries its own code.
  assign stored_code = row_held[3 * update_write.tag[2:0] +: 3];
  assign first_code = stored_code != '0 && !update_write.stale ? stored_code : update_write.code;

  always_comb
    for (int entry = 0; entry < ROW_ENTRIES; entry++)
      if (sweeping || (update_write.tag[2:0] == 3'(entry)
                       && (update_write.clear || (update_write.last && !update_write.stale))))
        row_write[3 * entry +: 3] = '0;
      else if (update_write.tag[2:0] == 3'(entry) && !update_write.stale)
        row_write[3 * entry +: 3] = first_code;
      else
        row_write[3 * entry +: 3] = row_held[3 * entry +: 3];

  assign table_write = sweeping || update_write.valid;
  assign table_row = sweeping ? sweep_row : update_write.tag[8:3];

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic [3 * ROW_ENTRIES-1:0] stored;

    always_ff @(posedge clk_core)
      if (table_write && table_row == 6'(row))
        stored <= row_write;

    assign row_value[row] = stored;
  end

  // Clear the table a row a cycle after a core reset
  always_ff @(posedge clk_core)
    if (core_reset) begin
      sweeping <= 1'b1;
      sweep_row <= '0;
    end else if (sweeping) begin
      sweep_row <= sweep_row + 6'd1;
      if (sweep_row == 6'(ROWS - 1))
        sweeping <= 1'b0;
    end

  // Offer completions from a register with one spare behind it
  assign completion_write = update_write.valid && update_write.last && !update_write.clear;
  assign completion_new = '{status: {1'b0, first_code}, success: update_write.success, slice: update_write.slice,
                            tag: update_write.tag};
  assign offer_free = !cpl_valid || cpl_ready;
  assign offer_load = offer_free && (spare_valid || completion_write);
  assign spare_load = completion_write && !offer_free;

  always_ff @(posedge clk_core)
    if (core_reset) begin
      cpl_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      cpl_valid <= offer_load || (cpl_valid && !cpl_ready);
      spare_valid <= spare_load || (spare_valid && !offer_free);
    end

  always_ff @(posedge clk_core)
    if (core_reset)
      completion_offered <= '0;
    else if (offer_load)
      completion_offered <= spare_valid ? completion_spare : completion_new;

  always_ff @(posedge clk_core)
    if (spare_load)
      completion_spare <= completion_new;

  assign cpl_data = {48'd0, completion_offered};

endmodule

// Completion unit

module rxe_cpl
  import rxe_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   core_reset,
  input  logic                   test_mode,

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

  logic [SLICES-1:0] head_ready;
  logic [SLICES-1:0][8:0] head_tag;
  logic [SLICES-1:0][2:0] head_code;
  logic [SLICES-1:0] head_last;
  logic [SLICES-1:0] head_success;
  logic [SLICES-1:0] head_pop;

  logic [SLICES-1:0] release_requests;
  logic [SLICES-1:0] release_grant;
  logic [1:0] release_slice;
  logic release_valid;
  logic [8:0] release_tag;
  logic [2:0] stored_code;
  logic [2:0] first_code;
  logic release_last;

  localparam int ROW_ENTRIES = 8;
  localparam int ROWS = COMMANDS / ROW_ENTRIES;

  logic [3 * ROW_ENTRIES-1:0] row_value [ROWS];
  logic [3 * ROW_ENTRIES-1:0] row_read;
  logic [3 * ROW_ENTRIES-1:0] row_write;
  logic sweeping;
  logic [5:0] sweep_row;
  logic table_write;
  logic [8:0] table_index;
  logic [2:0] table_value;

  completion_t completion_new;
  completion_t completion_spare;
  completion_t completion_offered;
  logic spare_valid;
  logic offer_free;
  logic offer_load;
  logic spare_load;

  // Track each slice's events against its writes
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    rxe_done u_done (
      .clk_core       (clk_core),
      .core_reset     (core_reset),
      .test_mode      (test_mode),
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
      .head_pop       (head_pop[slice])
    );
  end

  // Release one event a cycle while the table port and a completion slot are free
  assign release_requests = head_ready & {SLICES{!sweeping && !clear_valid && !spare_valid}};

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

  // Keep the first error of every command
  assign release_tag = head_tag[release_slice];
  assign release_last = release_valid && head_last[release_slice];
  assign table_index = clear_valid ? clear_tag : release_tag;
  assign row_read = row_value[table_index[8:3]];
  assign stored_code = row_read[3 * table_index[2:0] +: 3];
  assign first_code = stored_code != '0 ? stored_code : head_code[release_slice];

  // Rewrite one row of eight entries a cycle
  assign table_write = sweeping || clear_valid || release_valid;
  assign table_value = clear_valid || release_last ? '0 : first_code;

  always_comb begin
    row_write = row_read;
    row_write[3 * table_index[2:0] +: 3] = table_value;
    if (sweeping)
      row_write = '0;
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic row_clock;
    logic [3 * ROW_ENTRIES-1:0] stored;

    rxe_clock_gate u_row_gate (
      .clk         (clk_core),
      .enable      (table_write && (sweeping ? sweep_row : table_index[8:3]) == 6'(row)),
      .test_enable (test_mode),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock)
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
  assign completion_new = '{status: {1'b0, first_code}, success: head_success[release_slice],
                            slice: release_slice, tag: release_tag};
  assign offer_free = !cpl_valid || cpl_ready;
  assign offer_load = offer_free && (spare_valid || release_last);
  assign spare_load = release_last && !offer_free;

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

// Page-frame list

module rxe_pfl
  import rxe_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    core_reset,
  input  logic                    cfg_reset,
  input  logic                    cfg_phase,
  input  logic                    core_restarted,

  // Lookups of the merge
  input  logic [SLICES-1:0]       lookup_valid,
  input  logic [SLICES-1:0][10:0] lookup_page,
  output logic [SLICES-1:0]       lookup_grant,
  output logic [SLICES-1:0]       lookup_response,
  output logic [38:0]             lookup_frame,
  output logic                    frames_changed,

  // Register window
  input  logic                    command_valid,
  input  logic                    command_write,
  input  logic [10:0]             window_index,
  input  logic [38:0]             window_write_data,
  output logic                    window_done,
  output logic                    window_load,
  output logic [38:0]             window_read_data
);

  logic window_pending;
  logic window_write;
  logic window_take;
  logic window_go;
  logic window_again;
  logic window_access;
  logic [10:0] window_address;
  logic [SLICES-1:0] window_blockers;
  logic [SLICES-1:0] requests;
  logic [1:0] grant_slice;
  logic grant_valid;
  logic [38:0] read_data;

  // Take a window command once in its clk_cfg cycle
  // It is taken in the first core cycle, which ends on an edge that clk_cfg does not pass, so that the command
  // and the register it comes from never change on the same edge.
  assign window_take = command_valid && !cfg_phase && !core_restarted && !window_pending;

  // Order the window access
  // A window access waits for the lookups that were pending when it came, and starts only in a cycle whose
  // successor ends on a clk_cfg edge, where the registers take its data.
  assign window_go = window_pending && window_blockers == '0 && !cfg_phase;
  assign window_access = window_go || window_again;
  assign requests = lookup_valid & {SLICES{!window_access}};

  rxe_arbiter u_arbiter (
    .clk         (clk_core),
    .reset       (core_reset),
    .requests    (requests),
    .advance     (grant_valid),
    .grant       (lookup_grant),
    .grant_index (grant_slice),
    .grant_valid (grant_valid)
  );

  rxe_sram_frames u_frames (
    .clk        (clk_core),
    .enable     (window_access || grant_valid),
    .write      (window_go && window_write),
    .address    (window_go ? window_index : window_again ? window_address : lookup_page[grant_slice]),
    .write_data (window_write_data),
    .read_data  (read_data)
  );

  assign lookup_frame = read_data;
  assign window_read_data = read_data;

  always_ff @(posedge clk_core)
    if (core_reset)
      lookup_response <= '0;
    else
      lookup_response <= lookup_grant;

  // Note the lookups that are pending when the window command comes
  // A register reset drops the access, since it reads its index and data live from the registers being cleared.
  always_ff @(posedge clk_core)
    if (core_reset || cfg_reset) begin
      window_pending <= 1'b0;
      window_blockers <= '0;
    end else if (window_take) begin
      window_pending <= 1'b1;
      window_blockers <= lookup_valid & ~lookup_grant;
    end else begin
      if (window_go)
        window_pending <= 1'b0;
      window_blockers <= window_blockers & ~lookup_grant;
    end

  always_ff @(posedge clk_core)
    if (window_take)
      window_write <= command_write;

  // Report the window access on the next cycle, which ends on a clk_cfg edge
  // The report and the read word stay until the core edge after that clk_cfg edge: the memory reads the same
  // entry again in place of a lookup. In a zero-delay simulation the gated clock may rise after the core flops
  // and the memory have updated, so the registers would otherwise see the next value.
  always_ff @(posedge clk_core)
    if (core_reset)
      frames_changed <= 1'b0;
    else
      frames_changed <= window_go && window_write;

  always_ff @(posedge clk_core)
    if (!cfg_phase) begin
      if (core_reset) begin
        window_done <= 1'b0;
        window_load <= 1'b0;
      end else begin
        window_done <= window_go;
        window_load <= window_go && !window_write;
      end
    end

  always_ff @(posedge clk_core)
    if (core_reset)
      window_again <= 1'b0;
    else
      window_again <= window_go && !window_write;

  always_ff @(posedge clk_core)
    if (window_go)
      window_address <= window_index;

endmodule

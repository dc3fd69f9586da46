// Clocks and resets

module rxe_clkrst
  import rxe_pkg::*;
(
  input  logic              clk_core,
  input  logic              rst_core_n,
  input  logic              rst_cfg_n,
  input  logic              rst_dma_n,
  input  logic              test_mode,
  input  logic              drain_busy,
  output logic              clk_cfg,
  output logic              cfg_phase,
  output logic              core_reset,
  output logic              core_restarted,
  output logic              cfg_reset,
  output logic              dma_reset,
  output logic [SLICES-1:0] slice_reset_n
);

  logic core_input_n;
  logic cfg_input_n;
  logic dma_input_n;
  logic core_reset_next;
  logic core_reset_last;
  logic cfg_phase_last;
  logic [1:0] cfg_edges;

  // Synchronize the reset inputs
  rxe_sync u_core_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_input_n)
  );

  rxe_sync u_cfg_sync (
    .clk (clk_core),
    .d   (rst_cfg_n),
    .q   (cfg_input_n)
  );

  rxe_sync u_dma_sync (
    .clk (clk_core),
    .d   (rst_dma_n),
    .q   (dma_input_n)
  );

  // Keep the core in reset until the write port has drained
  assign core_reset_next = !core_input_n || !dma_input_n || (core_reset && drain_busy);

  always_ff @(posedge clk_core) begin
    core_reset <= core_reset_next;
    slice_reset_n <= {SLICES{!core_reset_next}};
    dma_reset <= !dma_input_n;
  end

  // Divide by two while the core runs
  always_ff @(posedge clk_core)
    if (core_reset)
      cfg_phase <= 1'b0;
    else
      cfg_phase <= !cfg_phase;

  rxe_clock_gate u_cfg_gate (
    .clk         (clk_core),
    .enable      (cfg_phase),
    .test_enable (test_mode),
    .gated_clk   (clk_cfg)
  );

  // Keep clk_cfg inputs steady
  // Change the flops below only on core edges that clk_cfg does not pass. A simulation without delays may
  // raise the gated clock after the core flops have updated, and a clk_cfg flop would then take the new value.
  always_ff @(posedge clk_core) begin
    core_reset_last <= core_reset;
    cfg_phase_last <= cfg_phase;
  end

  // Flag a core reset until a clk_cfg edge has seen it
  always_ff @(posedge clk_core)
    if (!cfg_phase)
      core_restarted <= core_reset || core_reset_last || (core_restarted && !cfg_phase_last);

  // Hold the register reset for two clk_cfg edges after its release
  always_ff @(posedge clk_core)
    if (!cfg_input_n)
      cfg_edges <= 2'd0;
    else if (cfg_phase && cfg_edges != 2'd2)
      cfg_edges <= cfg_edges + 2'd1;

  always_ff @(posedge clk_core)
    if (!cfg_phase)
      cfg_reset <= !cfg_input_n || cfg_edges != 2'd2;

endmodule

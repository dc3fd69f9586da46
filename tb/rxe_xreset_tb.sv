// Four-state reset bench

module rxe_xreset_tb;

  localparam int RESET_CYCLES = 16;
  localparam int SWEEP_CYCLES = 256;

  // Check window, counted from the release: past the synchronizers, the drain and the sweep
  localparam int SETTLE_CYCLES = SWEEP_CYCLES + 144;
  localparam int CHECK_CYCLES = 100;
  localparam int CONTROLS = 18;

  // Clock and resets
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic rst_dma_n = 1'b0;
  int cycle = 0;

  always #1 clk_core = !clk_core;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // Idle inputs
  // Every ready is held low, so that no handshake can clear an unknown valid.
  logic         pay_valid = 1'b0;
  logic [127:0] pay_data = '0;
  logic [7:0]   pay_conn = '0;
  logic         pay_first = 1'b0;
  logic         pay_last = 1'b0;
  logic [4:0]   pay_bytes = 5'd16;
  logic         m_axi_awready = 1'b0;
  logic         m_axi_wready = 1'b0;
  logic         m_axi_bvalid = 1'b0;
  logic [1:0]   m_axi_bid = '0;
  logic [1:0]   m_axi_bresp = '0;
  logic         cpl_ready = 1'b0;
  logic         s_axil_valid = 1'b0;
  logic [11:0]  s_axil_addr = '0;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = 4'hF;
  logic         s_axil_ready = 1'b0;
  logic         scan_in = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

  // Outputs
  logic         cfg_phase;
  logic [3:0]   pay_ready;
  logic         m_axi_awvalid;
  logic [1:0]   m_axi_awid;
  logic [63:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_wvalid;
  logic [511:0] m_axi_wdata;
  logic [63:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bready;
  logic         cpl_valid;
  logic [63:0]  cpl_data;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic         s_axil_bvalid;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arready;
  logic         s_axil_rvalid;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         scan_out;

  rxe_top u_dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .rst_dma_n      (rst_dma_n),
    .cfg_phase      (cfg_phase),
    .pay0_valid     (pay_valid),
    .pay0_ready     (pay_ready[0]),
    .pay0_data      (pay_data),
    .pay0_conn      (pay_conn),
    .pay0_first     (pay_first),
    .pay0_last      (pay_last),
    .pay0_bytes     (pay_bytes),
    .pay1_valid     (pay_valid),
    .pay1_ready     (pay_ready[1]),
    .pay1_data      (pay_data),
    .pay1_conn      (pay_conn),
    .pay1_first     (pay_first),
    .pay1_last      (pay_last),
    .pay1_bytes     (pay_bytes),
    .pay2_valid     (pay_valid),
    .pay2_ready     (pay_ready[2]),
    .pay2_data      (pay_data),
    .pay2_conn      (pay_conn),
    .pay2_first     (pay_first),
    .pay2_last      (pay_last),
    .pay2_bytes     (pay_bytes),
    .pay3_valid     (pay_valid),
    .pay3_ready     (pay_ready[3]),
    .pay3_data      (pay_data),
    .pay3_conn      (pay_conn),
    .pay3_first     (pay_first),
    .pay3_last      (pay_last),
    .pay3_bytes     (pay_bytes),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data),
    .s_axil_awvalid (s_axil_valid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_addr),
    .s_axil_wvalid  (s_axil_valid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_ready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_valid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_addr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_ready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_in        (scan_in),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_out       (scan_out)
  );

  // Control outputs under check, each at most two bits wide
  wire [1:0] controls [CONTROLS];
  int widths [CONTROLS] = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 2, 1, 1, 2, 1, 1};
  string names [CONTROLS] = '{
    "pay0_ready", "pay1_ready", "pay2_ready", "pay3_ready",
    "m_axi_awvalid", "m_axi_wvalid", "m_axi_wlast", "m_axi_bready",
    "cpl_valid",
    "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp",
    "s_axil_arready", "s_axil_rvalid", "s_axil_rresp",
    "cfg_phase", "scan_out"
  };

  assign controls[0] = {1'b0, pay_ready[0]};
  assign controls[1] = {1'b0, pay_ready[1]};
  assign controls[2] = {1'b0, pay_ready[2]};
  assign controls[3] = {1'b0, pay_ready[3]};
  assign controls[4] = {1'b0, m_axi_awvalid};
  assign controls[5] = {1'b0, m_axi_wvalid};
  assign controls[6] = {1'b0, m_axi_wlast};
  assign controls[7] = {1'b0, m_axi_bready};
  assign controls[8] = {1'b0, cpl_valid};
  assign controls[9] = {1'b0, s_axil_awready};
  assign controls[10] = {1'b0, s_axil_wready};
  assign controls[11] = {1'b0, s_axil_bvalid};
  assign controls[12] = s_axil_bresp;
  assign controls[13] = {1'b0, s_axil_arready};
  assign controls[14] = {1'b0, s_axil_rvalid};
  assign controls[15] = s_axil_rresp;
  assign controls[16] = {1'b0, cfg_phase};
  assign controls[17] = {1'b0, scan_out};

  // Outputs judged at the end of the reset hold
  // The response codes are left out, because AXI4-Lite reads them only with their valid, and the specification
  // gives them no value while a core reset stops clk_cfg.
  bit held_known [CONTROLS] = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 0, 1, 1, 0, 1, 1};

  function automatic bit unknown(input logic [1:0] value, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++)
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string show(input logic [1:0] value, input int width);
    if (width == 1)
      return $sformatf("%b", value[0]);
    return $sformatf("%b", value);
  endfunction

  // Record the first unknown cycle of each output in the window
  int first_unknown [CONTROLS];
  bit unknown_in_reset [CONTROLS];
  int held_checks = 0;
  int held_unknown = 0;
  int released_at = -1;
  int phase_seen = -1;
  int ready_seen [4];
  bit checking = 1'b0;

  initial begin
    foreach (first_unknown[i])
      first_unknown[i] = -1;
    foreach (ready_seen[i])
      ready_seen[i] = -1;
  end

  always @(posedge clk_core) begin
    if (released_at >= 0 && phase_seen < 0 && cfg_phase === 1'b1)
      phase_seen = cycle - released_at;
    for (int i = 0; i < 4; i++)
      if (released_at >= 0 && ready_seen[i] < 0 && pay_ready[i] === 1'b1)
        ready_seen[i] = cycle - released_at;
    if (checking)
      for (int i = 0; i < CONTROLS; i++)
        if (first_unknown[i] < 0 && unknown(controls[i], widths[i]))
          first_unknown[i] = cycle - released_at;
  end

  // Report the outputs as they stand
  task automatic print_controls(input string when);
    $display("Outputs %s (cycle %0d):", when, cycle);
    for (int i = 0; i < CONTROLS; i++)
      $display("  %-15s %s", names[i], show(controls[i], widths[i]));
  endtask

  initial begin
    int failures;

    // Start from unknown state and hold every reset for RESET_CYCLES
    $display("Holding rst_core_n, rst_cfg_n and rst_dma_n low for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES)
      @(negedge clk_core);
    print_controls("at the end of the reset");

    // Judge the outputs that the reset must define
    for (int i = 0; i < CONTROLS; i++)
      if (held_known[i]) begin
        unknown_in_reset[i] = unknown(controls[i], widths[i]);
        held_checks++;
        held_unknown += unknown_in_reset[i];
      end
    $display("Checked %0d outputs at the end of the reset, %0d unknown", held_checks, held_unknown);

    // Release the resets together
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_dma_n = 1'b1;
    released_at = cycle;
    $display("Released the resets together at cycle %0d", cycle);

    // Let the core leave reset and finish its sweep
    repeat (SETTLE_CYCLES)
      @(negedge clk_core);
    $display("cfg_phase first high %0d cycles after the release", phase_seen);
    for (int i = 0; i < 4; i++)
      $display("pay%0d_ready first high %0d cycles after the release", i, ready_seen[i]);

    // Watch the outputs for CHECK_CYCLES
    $display("Checking the outputs from cycle %0d to %0d after the release", SETTLE_CYCLES, SETTLE_CYCLES + CHECK_CYCLES);
    checking = 1'b1;
    repeat (CHECK_CYCLES)
      @(negedge clk_core);
    checking = 1'b0;
    print_controls("after the sweep");

    failures = 0;
    for (int i = 0; i < CONTROLS; i++)
      if (unknown_in_reset[i]) begin
        $display("FAIL %s unknown at the end of the reset", names[i]);
        failures++;
      end
    for (int i = 0; i < CONTROLS; i++)
      if (first_unknown[i] >= 0) begin
        $display("FAIL %s unknown %0d cycles after the release", names[i], first_unknown[i]);
        failures++;
      end

    // The window counts only if the core has left reset and the sweep has ended
    if (phase_seen < 0) begin
      $display("FAIL the core never left reset: cfg_phase stayed low");
      failures++;
    end
    for (int i = 0; i < 4; i++)
      if (ready_seen[i] < 0) begin
        $display("FAIL pay%0d_ready never rose: the sweep did not end", i);
        failures++;
      end

    $display("%s: %0d passed, %0d failed", failures == 0 ? "PASS" : "FAIL", held_checks + CONTROLS + 5 - failures,
             failures);
    $finish(0);
  end

endmodule

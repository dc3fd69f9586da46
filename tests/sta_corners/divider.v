// Divided register clock behind a clock gate
module divider (clk_core, test_mode, din, dout, cfg_out);
  input clk_core, test_mode, din;
  output dout, cfg_out;
  wire clk_a, clk_b, clk_c, phase_qn, phase_d, clk_cfg_gated;
  wire core0_qn, core1_qn, core1_d, cfg_qn, cfg_d;

  // Clock buffers ahead of the gate
  BUFx2_ASAP7_75t_L buf_a (.A(clk_core), .Y(clk_a));
  BUFx2_ASAP7_75t_L buf_b (.A(clk_a), .Y(clk_b));
  BUFx2_ASAP7_75t_L buf_c (.A(clk_b), .Y(clk_c));

  // Phase toggle
  DFFHQNx1_ASAP7_75t_L phase_reg (.CLK(clk_c), .D(phase_d), .QN(phase_qn));
  INVx1_ASAP7_75t_L phase_inv (.A(phase_qn), .Y(phase_d));

  // Gate that passes every other core edge
  ICGx1_ASAP7_75t_L u_cfg_gate (.CLK(clk_c), .ENA(phase_d), .SE(test_mode), .GCLK(clk_cfg_gated));

  // Core flops
  DFFHQNx1_ASAP7_75t_L core0_reg (.CLK(clk_core), .D(din), .QN(core0_qn));
  DFFHQNx1_ASAP7_75t_L core1_reg (.CLK(clk_c), .D(cfg_qn), .QN(core1_d));
  INVx1_ASAP7_75t_L core1_inv (.A(core1_d), .Y(dout));

  // Register flop on the divided clock
  INVx1_ASAP7_75t_L cfg_inv (.A(core0_qn), .Y(cfg_d));
  DFFHQNx1_ASAP7_75t_L cfg_reg (.CLK(clk_cfg_gated), .D(cfg_d), .QN(cfg_qn));
  assign cfg_out = cfg_qn;
endmodule

// Scan flop behind a clock gate
module gated_pair (clk, scan_en, enable, scan_in, scan_out);
  input clk, scan_en, enable, scan_in;
  output scan_out;
  wire gated_clk, first_qn, second_qn;

  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R first_reg (.CLK(clk), .D(first_qn), .SI(scan_in), .SE(scan_en), .QN(first_qn));
  SDFHx1_ASAP7_75t_R second_reg (.CLK(gated_clk), .D(first_qn), .SI(first_qn), .SE(scan_en), .QN(second_qn));
  BUFx2_ASAP7_75t_R out_buf (.A(second_qn), .Y(scan_out));
endmodule

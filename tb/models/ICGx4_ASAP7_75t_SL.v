// Clock gate model ICGx4_ASAP7_75t_SL

module ICGx4_ASAP7_75t_SL (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  // Behave as the ICGx1, which differs only in drive and threshold
  ICGx1_ASAP7_75t_R u_gate (
    .GCLK (GCLK),
    .ENA  (ENA),
    .SE   (SE),
    .CLK  (CLK)
  );

endmodule

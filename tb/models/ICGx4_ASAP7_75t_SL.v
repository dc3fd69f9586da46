// Clock gate model ICGx4_ASAP7_75t_SL

module ICGx4_ASAP7_75t_SL (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_low;

  // Latch the enable while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_low = ENA | SE;

  assign GCLK = CLK & enable_low;

endmodule

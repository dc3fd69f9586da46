// Carry SRAM wrapper

module rxe_sram_carry (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  fakeram_256x128 u_ram (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

endmodule

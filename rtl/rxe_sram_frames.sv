// Page-frame memory

module rxe_sram_frames (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [10:0] address,
  input  logic [38:0] write_data,
  output logic [38:0] read_data
);

  fakeram7_2048x39 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule

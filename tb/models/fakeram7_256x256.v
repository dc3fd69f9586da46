// Single-port SRAM model fakeram7_256x256

module fakeram7_256x256 (
  output reg  [255:0] rd_out,
  input  wire [7:0] addr_in,
  input  wire        we_in,
  input  wire [255:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [255:0] mem [0:255];

  // Read the old word and replace it
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      // Drive an unknown word while disabled, as the macro does
      rd_out <= {256{1'bx}};
    end
  end

endmodule

// Two-flop synchronizer

module rxe_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first;
  logic second;

  always_ff @(posedge clk) begin
    first <= d;
    second <= first;
  end

  assign q = second;

endmodule

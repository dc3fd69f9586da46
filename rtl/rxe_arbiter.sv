// Round-robin arbiter

module rxe_arbiter
  import rxe_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic [SLICES-1:0] requests,
  input  logic              advance,
  output logic [SLICES-1:0] grant,
  output logic [1:0]        grant_index,
  output logic              grant_valid
);

  logic [1:0] pointer;

  // Pick the first request at or after the pointer
  always_comb begin
    grant = '0;
    grant_index = pointer;
    grant_valid = 1'b0;
    for (int offset = 0; offset < SLICES; offset++) begin
      logic [1:0] candidate;
      candidate = pointer + 2'(offset);
      if (requests[candidate] && !grant_valid) begin
        grant[candidate] = 1'b1;
        grant_index = candidate;
        grant_valid = 1'b1;
      end
    end
  end

  // Move past the requester that was served
  always_ff @(posedge clk)
    if (reset)
      pointer <= '0;
    else if (advance)
      pointer <= grant_index + 2'd1;

endmodule

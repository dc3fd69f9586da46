// Late select

module rxe_late_select #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] when_set,
  input  logic [WIDTH-1:0] when_clear,
  output logic [WIDTH-1:0] result
);

  assign result = select ? when_set : when_clear;

endmodule

// Ready gate

module rxe_ready_gate (
  input  logic reset_n,
  input  logic ready,
  output logic gated
);

  assign gated = reset_n && ready;

endmodule

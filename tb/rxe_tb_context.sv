// Context responder for the slice

module rxe_tb_context (
  input  logic         clk,
  input  longint       cycle,
  input  logic         rst_n,
  input  logic         req_valid,
  input  logic [8:0]   req_tag,
  output logic         rsp_valid,
  output logic [127:0] rsp_data
);

  logic [255:0] entries [512];

  // Settings, changed by the bench between clock edges
  int delay_min = 3;
  int delay_max = 3;

  bit pending = 0;
  longint due = 0;
  logic [8:0] tag;
  int requests = 0;
  int errors = 0;

  initial begin
    rsp_valid = 0;
    rsp_data = '0;
  end

  function automatic void error(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR context at cycle %0d: %s", cycle, text);
  endfunction

  // Answer a request in the cycle that lies the drawn delay after it
  always @(posedge clk) begin
    rsp_valid <= 0;
    if (!rst_n)
      pending = 0;
    if (req_valid && rst_n) begin
      if (pending)
        error($sformatf("request for tag %0d before the response for tag %0d", req_tag, tag));
      pending = 1;
      tag = req_tag;
      due = cycle + longint'($urandom_range(delay_max, delay_min)) - 1;
      requests++;
    end
    if (pending && cycle >= due) begin
      rsp_valid <= 1;
      rsp_data <= entries[tag][127:0];
      pending = 0;
    end
  end

endmodule

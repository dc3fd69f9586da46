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

  // Requests without a response, in request order
  localparam int OPEN_MAX = rxe_pkg::CTX_OPEN;
  logic [8:0] open_tag [$];
  longint open_due [$];
  int requests = 0;
  int open_most = 0;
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

  // Answer each request in the cycle that lies the drawn delay after it, and never ahead of an older one
  always @(posedge clk) begin
    rsp_valid <= 0;
    if (!rst_n) begin
      open_tag.delete();
      open_due.delete();
    end
    if (req_valid && rst_n) begin
      automatic longint due = cycle + longint'($urandom_range(delay_max, delay_min)) - 1;
      if (open_due.size() > 0 && due <= open_due[$])
        due = open_due[$] + 1;
      open_tag.push_back(req_tag);
      open_due.push_back(due);
      requests++;
      if (open_tag.size() > open_most)
        open_most = open_tag.size();
      if (open_tag.size() > OPEN_MAX)
        error($sformatf("request for tag %0d with %0d requests open, at most %0d", req_tag, open_tag.size() - 1,
                        OPEN_MAX));
    end
    if (open_due.size() > 0 && cycle >= open_due[0]) begin
      rsp_valid <= 1;
      rsp_data <= entries[open_tag[0]][127:0];
      void'(open_tag.pop_front());
      void'(open_due.pop_front());
    end
  end

endmodule

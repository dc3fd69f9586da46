// AXI4-Lite master on cfg_phase

module rxe_tb_lite (
  input  logic        clk,
  input  longint      cycle,
  input  logic        cfg_phase,
  input  logic        rst_cfg_n,
  input  logic        rst_core_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  localparam int WAIT_MAX = 20000;
  localparam int RESET_REACH = 6;

  int errors = 0;
  bit abort = 0;
  bit hold_b = 0;
  int edges_since_reset = 1000;
  longint first_accept_after_reset = -1;

  initial begin
    awvalid = 0;
    awaddr = '0;
    wvalid = 0;
    wdata = '0;
    wstrb = '0;
    bready = 0;
    arvalid = 0;
    araddr = '0;
    rready = 0;
  end

  function automatic void error(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR lite at cycle %0d: %s", cycle, text);
  endfunction

  // Wait for the next clk_cfg rising edge, seen as a clk_core edge that ends a cycle with cfg_phase high
  task automatic cfg_edge(output bit timed_out);
    automatic int waited = 0;
    timed_out = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_MAX) begin
        timed_out = 1;
        return;
      end
    end while (!cfg_phase);
  endtask

  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobes;
    int          ticket;
  } request_t;

  typedef struct {
    logic [31:0] data;
    logic [1:0]  resp;
    bit          aborted;
  } result_t;

  request_t write_queue [$];
  request_t read_queue [$];
  result_t write_results [int];
  result_t read_results [int];
  int write_tickets = 0;
  int read_tickets = 0;

  // Write one register, wait for its response
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                       output logic [1:0] resp, output bit aborted);
    automatic int ticket = write_tickets++;
    write_queue.push_back('{address, data, strobes, ticket});
    while (!write_results.exists(ticket))
      @(negedge clk);
    resp = write_results[ticket].resp;
    aborted = write_results[ticket].aborted;
    write_results.delete(ticket);
  endtask

  // Read one register, wait for its data
  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp,
                      output bit aborted);
    automatic int ticket = read_tickets++;
    read_queue.push_back('{address, 32'd0, 4'h0, ticket});
    while (!read_results.exists(ticket))
      @(negedge clk);
    data = read_results[ticket].data;
    resp = read_results[ticket].resp;
    aborted = read_results[ticket].aborted;
    read_results.delete(ticket);
  endtask

  // Serve writes one at a time, driving at the falling clk_core edge after a clk_cfg edge
  initial forever begin
    automatic request_t request;
    automatic result_t result;
    automatic bit address_done;
    automatic bit data_done;
    automatic bit timed_out;
    while (write_queue.size() == 0)
      @(negedge clk);
    request = write_queue.pop_front();
    result = '{32'd0, 2'b00, 0};
    address_done = 0;
    data_done = 0;
    cfg_edge(timed_out);
    @(negedge clk);
    awvalid = 1;
    awaddr = request.address;
    wvalid = 1;
    wdata = request.data;
    wstrb = request.strobes;
    bready = !hold_b;
    forever begin
      cfg_edge(timed_out);
      if (timed_out || abort) begin
        if (timed_out)
          error($sformatf("write to %h got no response", request.address));
        result.aborted = 1;
        break;
      end
      if (awvalid && awready)
        address_done = 1;
      if (wvalid && wready)
        data_done = 1;
      if (bvalid && bready) begin
        result.resp = bresp;
        break;
      end
      @(negedge clk);
      if (address_done)
        awvalid = 0;
      if (data_done)
        wvalid = 0;
      bready = !hold_b;
    end
    @(negedge clk);
    awvalid = 0;
    wvalid = 0;
    bready = 0;
    write_results[request.ticket] = result;
  end

  // Serve reads one at a time
  initial forever begin
    automatic request_t request;
    automatic result_t result;
    automatic bit address_done;
    automatic bit timed_out;
    while (read_queue.size() == 0)
      @(negedge clk);
    request = read_queue.pop_front();
    result = '{32'd0, 2'b00, 0};
    address_done = 0;
    cfg_edge(timed_out);
    @(negedge clk);
    arvalid = 1;
    araddr = request.address;
    rready = 1;
    forever begin
      cfg_edge(timed_out);
      if (timed_out || abort) begin
        if (timed_out)
          error($sformatf("read of %h got no response", request.address));
        result.aborted = 1;
        break;
      end
      if (arvalid && arready)
        address_done = 1;
      if (rvalid && rready) begin
        result.data = rdata;
        result.resp = rresp;
        break;
      end
      @(negedge clk);
      if (address_done)
        arvalid = 0;
    end
    @(negedge clk);
    arvalid = 0;
    rready = 0;
    read_results[request.ticket] = result;
  end

  // Slave rules, checked at every clk_core edge
  bit phase_q = 0;
  bit running_q = 0;
  logic [37:0] outputs_q;
  int writes_open = 0;
  int reads_open = 0;
  int address_first = 0;
  int data_first = 0;
  bit b_waiting_q = 0;
  bit r_waiting_q = 0;
  logic [1:0] bresp_q;
  logic [33:0] read_q;
  int cfg_reset_edges = 0;

  // Check the handshake outputs through a register reset, also with clk_cfg stopped
  always @(posedge clk) begin
    cfg_reset_edges = rst_cfg_n ? 0 : cfg_reset_edges + 1;
    if (cfg_reset_edges > RESET_REACH && {awready, wready, bvalid, arready, rvalid} != '0)
      error($sformatf("handshake outputs %b (awready wready bvalid arready rvalid) %0d cycles into the register reset",
                      {awready, wready, bvalid, arready, rvalid}, cfg_reset_edges));
  end

  always @(posedge clk) begin
    automatic logic [37:0] outputs = {awready, wready, bvalid, bresp, arready, rvalid, rdata};
    automatic bit running = rst_cfg_n && rst_core_n;
    automatic bit accepts = (awvalid && awready) || (wvalid && wready) || (arvalid && arready);

    // Slave outputs change only on clk_cfg edges
    if (running && running_q && !phase_q && outputs != outputs_q)
      error($sformatf("slave outputs changed on a clk_core edge with cfg_phase low (%h to %h)", outputs_q, outputs));
    phase_q <= cfg_phase;
    running_q <= running;
    outputs_q <= outputs;

    // Count clk_cfg edges after a register reset
    if (!rst_cfg_n) begin
      edges_since_reset = 0;
      writes_open = 0;
      reads_open = 0;
      address_first = 0;
      data_first = 0;
      b_waiting_q <= 0;
      r_waiting_q <= 0;
    end else if (cfg_phase) begin
      edges_since_reset++;
      if (accepts && edges_since_reset <= 2)
        error($sformatf("transfer accepted %0d clk_cfg edges after the register reset", edges_since_reset));
      if (accepts && first_accept_after_reset < 0)
        first_accept_after_reset = cycle;

      // Check responses against the requests accepted before this edge
      if (bvalid && !b_waiting_q && writes_open == 0)
        error("bvalid without an accepted write");
      if (rvalid && !r_waiting_q && reads_open == 0)
        error("rvalid without an accepted read");
      if (b_waiting_q && (!bvalid || bresp != bresp_q))
        error("write response withdrawn or changed before bready");
      if (r_waiting_q && (!rvalid || {rresp, rdata} != read_q))
        error("read response withdrawn or changed before rready");
      if (bvalid && bready && writes_open > 0)
        writes_open--;
      if (rvalid && rready && reads_open > 0)
        reads_open--;

      // Count the requests accepted at this edge
      if (awvalid && awready)
        address_first++;
      if (wvalid && wready)
        data_first++;
      while (address_first > 0 && data_first > 0) begin
        address_first--;
        data_first--;
        writes_open++;
      end
      if (arvalid && arready)
        reads_open++;
      b_waiting_q <= bvalid && !bready;
      r_waiting_q <= rvalid && !rready;
      bresp_q <= bresp;
      read_q <= {rresp, rdata};
    end
  end

endmodule

// AXI4 write slave and host memory

module rxe_tb_host
  import rxe_pkg::*;
(
  input  logic         clk,
  input  longint       cycle,
  input  logic         rst_core_n,
  input  logic         rst_dma_n,
  input  logic         awvalid,
  output logic         awready,
  input  logic [1:0]   awid,
  input  logic [63:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         wvalid,
  output logic         wready,
  input  logic [511:0] wdata,
  input  logic [63:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bid,
  output logic [1:0]   bresp
);

  typedef struct {
    logic [1:0]  id;
    logic [63:0] addr;
    int          beats;
    int          received;
  } burst_t;

  typedef struct {
    logic [1:0] resp;
    longint     due;
  } response_t;

  // Host memory by 16-byte word
  logic [127:0] memory_data [longint];
  logic [15:0]  memory_strb [longint];

  // Settings, changed by the bench between clock edges
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int stall_per_mille = 0;
  int stall_max = 300;
  int b_delay_min = 1;
  int b_delay_max = 1;
  bit hold_aw = 0;
  bit hold_w = 0;
  bit hold_b = 0;
  bit mask_high = 0;
  logic [12:0] addr_hi = '0;
  bit trap_armed = 0;
  bit last_trap_armed = 0;
  bit trapped = 0;
  bit armed = 0;
  bit error_frames [logic [38:0]];
  logic [3:0] error_ids = '0;
  int errors_answered = 0;

  // Channel state
  burst_t bursts [$];
  logic [576:0] beats_waiting [$];
  response_t responses [4][$];
  int outstanding = 0;
  int stall_left = 0;
  int errors = 0;
  longint bursts_taken = 0;
  longint beats_taken = 0;
  longint w_offered_cycles = 0;
  longint partial_beats = 0;
  longint aw_offered_cycles = 0;
  longint last_activity = 0;

  // Offers seen at the previous edge
  bit aw_waiting_q = 0;
  bit w_waiting_q = 0;
  logic [78:0] aw_offer_q;
  logic [576:0] w_offer_q;

  // Core reset drain, checked from the cycle that a reset must have reached the ports
  localparam int RESET_REACH = 6;
  bit draining = 0;
  int reset_edges = 0;
  int drain_zero_beats = 0;

  // DMA reset, which resets this host's own write channel as well
  int dma_reset_edges = 0;
  int dma_resets = 0;
  int dropped_at_reset = 0;

  initial begin
    awready = 0;
    wready = 0;
    bvalid = 0;
    bid = '0;
    bresp = '0;
  end

  function automatic void error(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR host at cycle %0d: %s", cycle, text);
  endfunction

  function automatic bit idle();
    return bursts.size() == 0 && beats_waiting.size() == 0 && outstanding == 0 && !awvalid && !wvalid;
  endfunction

  function automatic void clear();
    memory_data.delete();
    memory_strb.delete();
  endfunction

  // Merge one beat into the host memory
  function automatic void store(input logic [63:0] address, input logic [511:0] data, input logic [63:0] strobes);
    for (int quarter = 0; quarter < 4; quarter++) begin
      logic [63:0] word_address;
      logic [15:0] strobe;
      longint key;
      word_address = address + 64'(quarter * 16);
      strobe = strobes[16 * quarter +: 16];
      if (strobe == '0)
        continue;
      if (mask_high && word_address[63:51] != '0 && word_address[63:51] != addr_hi)
        error($sformatf("write to %h: address bits 63:51 are neither 0 nor ADDR_HI %h", word_address, addr_hi));
      key = mask_high ? longint'(word_address[50:4]) : longint'(word_address[63:4]);
      if (!memory_strb.exists(key)) begin
        memory_strb[key] = '0;
        memory_data[key] = '0;
      end
      for (int lane = 0; lane < 16; lane++)
        if (strobe[lane])
          memory_data[key][8 * lane +: 8] = data[128 * quarter + 8 * lane +: 8];
      memory_strb[key] |= strobe;
    end
  endfunction

  function automatic int responses_queued();
    int count = 0;
    for (int id = 0; id < 4; id++)
      count += responses[id].size();
    return count;
  endfunction

  always @(posedge clk) begin
    automatic bit aw_take = awvalid && awready;
    automatic bit w_take = wvalid && wready;
    automatic bit b_take = bvalid && bready;
    automatic logic [78:0] aw_offer = {awid, awaddr, awlen, awsize, awburst};
    automatic logic [576:0] w_offer = {wlast, wstrb, wdata};

    if (awvalid || wvalid || bvalid)
      last_activity <= cycle;
    if (wvalid)
      w_offered_cycles++;
    if (awvalid)
      aw_offered_cycles++;

    // Check that offers are held until taken, once the power-up reset has acted
    if (armed) begin
      if (aw_waiting_q && !awvalid)
        error("AW withdrawn before it was taken");
      else if (aw_waiting_q && aw_offer != aw_offer_q)
        error("AW changed while waiting for awready");
      if (w_waiting_q && !wvalid)
        error("W beat withdrawn before it was taken");
      else if (w_waiting_q && w_offer != w_offer_q)
        error("W beat changed while waiting for wready");
    end
    aw_waiting_q <= armed && awvalid && !awready;
    w_waiting_q <= armed && wvalid && !wready;
    aw_offer_q <= aw_offer;
    w_offer_q <= w_offer;

    // Check the drain rules of a core reset
    if (armed && draining && awvalid && !aw_waiting_q)
      error($sformatf("new AW to %h issued during the core reset drain", awaddr));
    if (armed && draining && wvalid && !w_waiting_q && wstrb != '0)
      error($sformatf("beat offered during the core reset drain has strobes %h", wstrb));
    if (armed && draining && wvalid && !w_waiting_q)
      drain_zero_beats++;
    reset_edges = rst_core_n ? 0 : reset_edges + 1;
    if (reset_edges == RESET_REACH) begin
      draining = 1;
      drain_zero_beats = 0;
    end

    // Check and queue an address
    if (aw_take && armed) begin
      if (awsize != 3'd6)
        error($sformatf("awsize %0d, not 6", awsize));
      if (awburst != 2'd1)
        error($sformatf("awburst %0d, not INCR", awburst));
      if (awaddr[5:0] != '0)
        error($sformatf("awaddr %h is not 64-byte aligned", awaddr));
      if (int'(awlen) + 1 > SKID_DEPTH)
        error($sformatf("burst of %0d beats at %h exceeds SKID_DEPTH %0d", int'(awlen) + 1, awaddr, SKID_DEPTH));
      if (int'(awaddr[11:0]) + (int'(awlen) + 1) * 64 > 4096)
        error($sformatf("burst of %0d beats at %h crosses a 4 KiB boundary", int'(awlen) + 1, awaddr));
      bursts.push_back('{awid, awaddr, int'(awlen) + 1, 0});
      outstanding++;
      bursts_taken++;
    end

    // Write the beats in address order
    if (w_take && armed) begin
      beats_waiting.push_back(w_offer);
      beats_taken++;
      if (wstrb != '1)
        partial_beats++;
    end
    while (beats_waiting.size() > 0 && bursts.size() > 0) begin
      automatic logic [576:0] beat = beats_waiting.pop_front();
      automatic bit final_beat = bursts[0].received == bursts[0].beats - 1;
      if (beat[576] != final_beat)
        error($sformatf("wlast %0d on beat %0d of a %0d-beat burst at %h", beat[576], bursts[0].received,
                        bursts[0].beats, bursts[0].addr));
      store(bursts[0].addr + 64'(64 * bursts[0].received), beat[511:0], beat[575:512]);
      if (trap_armed && w_take && bursts[0].received == 0 && bursts[0].beats > 1) begin
        trap_armed = 0;
        trapped = 1;
        hold_w = 1;
      end
      bursts[0].received++;
      if (last_trap_armed && w_take && final_beat) begin
        last_trap_armed = 0;
        trapped = 1;
        hold_w = 1;
        hold_aw = 1;
      end
      if (final_beat) begin
        automatic bit failing = error_frames.exists(bursts[0].addr[50:12]) || error_ids[bursts[0].id];
        errors_answered += failing;
        responses[bursts[0].id].push_back('{failing ? 2'd2 : 2'd0,
                                            cycle + longint'($urandom_range(b_delay_max, b_delay_min))});
        void'(bursts.pop_front());
      end
    end

    // Give write responses, in order within an ID
    if (b_take)
      outstanding--;
    if (!bvalid || b_take) begin
      automatic int choices [$];
      for (int id = 0; id < 4; id++)
        if (responses[id].size() > 0 && responses[id][0].due <= cycle)
          choices.push_back(id);
      if (!hold_b && choices.size() > 0) begin
        automatic int id = choices[$urandom_range(choices.size() - 1)];
        bvalid <= 1;
        bid <= 2'(id);
        bresp <= responses[id][0].resp;
        void'(responses[id].pop_front());
      end else begin
        bvalid <= 0;
      end
    end

    // Draw the ready signals
    if (stall_left > 0)
      stall_left--;
    else if (stall_per_mille > 0 && $urandom_range(999) < stall_per_mille)
      stall_left = $urandom_range(stall_max, 20);
    awready <= !hold_aw && stall_left == 0 && $urandom_range(99) < aw_ready_percent;
    wready <= !hold_w && stall_left == 0 && $urandom_range(99) < w_ready_percent;

    // Check that the DMA reset has cleared the port
    dma_reset_edges = rst_dma_n ? 0 : dma_reset_edges + 1;
    if (armed && dma_reset_edges > RESET_REACH && (awvalid || wvalid || bready))
      error($sformatf("awvalid %0d, wvalid %0d, bready %0d, %0d cycles into the DMA reset", awvalid, wvalid, bready,
                      dma_reset_edges));

    // Drop every open burst and unanswered write in the DMA reset, and take nothing
    if (!rst_dma_n) begin
      if (dma_reset_edges == 1) begin
        dma_resets++;
        dropped_at_reset = outstanding;
      end
      bursts.delete();
      beats_waiting.delete();
      for (int id = 0; id < 4; id++)
        responses[id].delete();
      outstanding = 0;
      bvalid <= 0;
      awready <= 0;
      wready <= 0;
      aw_waiting_q <= 0;
      w_waiting_q <= 0;
    end
  end

endmodule

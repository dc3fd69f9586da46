// Write merge

module rxe_merge
  import rxe_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     core_reset,
  input  logic                     dma_reset,
  input  logic [12:0]              addr_hi,

  // Host-write words of the slices
  input  logic [SLICES-1:0]        hw_valid,
  input  logic [SLICES-1:0][127:0] hw_data,
  input  logic [SLICES-1:0][15:0]  hw_strb,
  input  logic [SLICES-1:0][10:0]  hw_page,
  input  logic [SLICES-1:0][7:0]   hw_word,
  input  logic [SLICES-1:0]        hw_end,
  output logic [SLICES-1:0][4:0]   hw_skid_level,
  input  logic [SLICES-1:0]        done_hold,
  output logic [SLICES-1:0]        beat_opened,

  // Page-frame lookups
  output logic [SLICES-1:0]        lookup_valid,
  output logic [SLICES-1:0][10:0]  lookup_page,
  input  logic [SLICES-1:0]        lookup_grant,
  input  logic [SLICES-1:0]        lookup_response,
  input  logic [38:0]              lookup_frame,
  input  logic                     frames_changed,

  // Bursts and write responses for the completion unit
  output logic                     issue_valid,
  output logic [1:0]               issue_slice,
  output logic [1:0]               issue_length,
  input  logic [SLICES-1:0]        issue_room,
  output logic                     response_valid,
  output logic [1:0]               response_slice,
  output logic                     response_error,
  output logic                     drain_busy,

  // AXI4 write master
  output logic                     m_axi_awvalid,
  input  logic                     m_axi_awready,
  output logic [1:0]               m_axi_awid,
  output logic [63:0]              m_axi_awaddr,
  output logic [7:0]               m_axi_awlen,
  output logic [2:0]               m_axi_awsize,
  output logic [1:0]               m_axi_awburst,
  output logic                     m_axi_wvalid,
  input  logic                     m_axi_wready,
  output logic [511:0]             m_axi_wdata,
  output logic [63:0]              m_axi_wstrb,
  output logic                     m_axi_wlast,
  input  logic                     m_axi_bvalid,
  output logic                     m_axi_bready,
  input  logic [1:0]               m_axi_bid,
  input  logic [1:0]               m_axi_bresp
);

  localparam int OUTSTANDING_BITS = 8;

  typedef struct packed {
    logic [57:0] address;
    logic [1:0]  length;
    logic [1:0]  id;
  } burst_t;

  logic [SLICES-1:0] head_ready_next;
  logic [SLICES-1:0][1:0] head_length;
  logic [SLICES-1:0][38:0] head_frame;
  logic [SLICES-1:0][5:0] head_beat;
  logic [SLICES-1:0][SKID_DEPTH:0] head_select;
  logic [SLICES-1:0][SKID_DEPTH:0][511:0] slot_data;
  logic [SLICES-1:0][SKID_DEPTH:0][63:0] slot_strb;
  logic [SLICES-1:0][SKID_DEPTH:0][3:0] slot_lanes;
  logic [SLICES-1:0] head_pop;
  logic [SLICES-1:0] pop_assumed;
  logic [SLICES-1:0][SKID_DEPTH:0] beat_select;
  logic [511:0] beat_data;
  logic [511:0] wdata_inverted;
  logic [63:0] wstrb_inverted;
  logic [63:0] beat_strb;
  logic [3:0] beat_lanes;

  logic [SLICES-1:0] burst_requests;
  logic [1:0] grant_slice;
  logic grant_valid;
  logic select_valid;
  logic [1:0] select_slice;
  logic select_idle;
  logic select_advance;
  logic continuing;
  logic beat_wanted;
  logic start_wanted;
  logic [SLICES-1:0] pop_wanted;
  logic beat_last;
  logic [3:0] lane_wanted;
  logic [3:0] lane_load;
  logic strobe_load;
  logic [SLICES+7:0] ready_terms;
  logic [SLICES+7:0] stall_terms;
  logic beat_load;
  logic burst_start;
  logic [1:0] beats_left;
  logic [1:0] beats_left_after;

  burst_t burst_new;
  burst_t burst_spare;
  burst_t burst_offered;
  logic spare_valid;
  logic address_free;
  logic offer_load;
  logic spare_load;

  logic response_take;
  logic started;
  logic answered;
  logic [OUTSTANDING_BITS-1:0] outstanding;

  // Assemble and hold the beats of each slice
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    rxe_skid u_skid (
      .clk_core        (clk_core),
      .core_reset      (core_reset),
      .hw_valid        (hw_valid[slice]),
      .hw_data         (hw_data[slice]),
      .hw_strb         (hw_strb[slice]),
      .hw_page         (hw_page[slice]),
      .hw_word         (hw_word[slice]),
      .hw_end          (hw_end[slice]),
      .done_hold       (done_hold[slice]),
      .hw_skid_level   (hw_skid_level[slice]),
      .beat_opened     (beat_opened[slice]),
      .lookup_valid    (lookup_valid[slice]),
      .lookup_page     (lookup_page[slice]),
      .lookup_grant    (lookup_grant[slice]),
      .lookup_response (lookup_response[slice]),
      .lookup_frame    (lookup_frame),
      .frames_changed  (frames_changed),
      .head_ready_next (head_ready_next[slice]),
      .head_length     (head_length[slice]),
      .head_frame      (head_frame[slice]),
      .head_beat       (head_beat[slice]),
      .head_select     (head_select[slice]),
      .slot_data       (slot_data[slice]),
      .slot_strb       (slot_strb[slice]),
      .slot_lanes      (slot_lanes[slice]),
      .head_pop        (head_pop[slice]),
      .pop_assumed     (pop_assumed[slice])
    );
  end

  // Load the on-deck beat when the W register is free, and a first beat only while the address spare is free
  assign continuing = beats_left != '0;
  assign beat_wanted = continuing || (select_valid && !spare_valid);
  assign start_wanted = !continuing && select_valid && !spare_valid;

  always_comb
    for (int slice = 0; slice < SLICES; slice++) begin
      pop_assumed[slice] = select_valid && select_slice == 2'(slice);
      pop_wanted[slice] = pop_assumed[slice] && (continuing || !spare_valid) && !core_reset;
    end

  // Move to the next choice after the last beat of a burst, or while nothing is on deck
  assign beat_last = continuing ? beats_left == 2'd1 : head_length[select_slice] == '0;
  assign select_idle = !select_valid && !continuing;

  // Select the pops, loads and the next choice by m_axi_wready in a module of their own
  // The ready arrives late in the cycle. Each term is formed from registers twice, for the ready high and
  // for the ready low, when only an empty W register takes a beat. Synthesis keeps the module, so the
  // ready stays at the last gate.
  // The W data lanes and strobes load under clock gates, whose enables come from the same select.
  assign lane_wanted = {4{beat_wanted}} & beat_lanes;
  assign ready_terms = {pop_wanted, beat_wanted, start_wanted, beat_wanted ? beat_last : select_idle,
                        lane_wanted, beat_wanted || dma_reset};
  assign stall_terms = {pop_wanted & {SLICES{!m_axi_wvalid}}, beat_wanted && !m_axi_wvalid,
                        start_wanted && !m_axi_wvalid, beat_wanted && !m_axi_wvalid ? beat_last : select_idle,
                        lane_wanted & {4{!m_axi_wvalid}}, beat_wanted && !m_axi_wvalid || dma_reset};

  rxe_late_select #(
    .WIDTH (SLICES + 8)
  ) u_ready_select (
    .select     (m_axi_wready),
    .when_set   (ready_terms),
    .when_clear (stall_terms),
    .result     ({head_pop, beat_load, burst_start, select_advance, lane_load, strobe_load})
  );

  // Choose the next beat a cycle ahead
  // The on-deck slice is a register, so the beat select that fans out to the W register needs no arbitration.
  assign burst_requests = head_ready_next & issue_room & {SLICES{!core_reset}};
  assign beats_left_after = !beat_load ? beats_left : continuing ? beats_left - 2'd1 : head_length[select_slice];

  rxe_arbiter u_arbiter (
    .clk         (clk_core),
    .reset       (core_reset),
    .requests    (burst_requests),
    .advance     (select_advance && grant_valid),
    .grant       (),
    .grant_index (grant_slice),
    .grant_valid (grant_valid)
  );

  always_ff @(posedge clk_core)
    if (core_reset) begin
      select_valid <= 1'b0;
      select_slice <= '0;
    end else if (select_advance) begin
      select_valid <= grant_valid;
      select_slice <= grant_slice;
    end

  // Select the head beat of the source slice by one-hot AND-OR
  always_comb begin
    beat_data = '0;
    beat_strb = '0;
    beat_lanes = '0;
    for (int slice = 0; slice < SLICES; slice++)
      for (int slot = 0; slot <= SKID_DEPTH; slot++) begin
        beat_select[slice][slot] = select_slice == 2'(slice) && head_select[slice][slot];
        beat_data = beat_data | ({512{beat_select[slice][slot]}} & slot_data[slice][slot]);
        beat_strb = beat_strb | ({64{beat_select[slice][slot]}} & slot_strb[slice][slot]);
        beat_lanes = beat_lanes | ({4{beat_select[slice][slot]}} & slot_lanes[slice][slot]);
      end
  end

  // Register the beat
  // An accepted burst whose beats a core reset has cleared is finished with empty strobes.
  // The W data and strobes are held inverted, so that the flops' inverted outputs drive the ports directly.
  // The strobes take their reset inside the load, so that synthesis can gate their clock with it.
  // The data loads only in the lanes that the beat holds, each lane under a gate of its own. A lane
  // without strobes keeps its previous data.
  for (genvar lane = 0; lane < 4; lane++) begin : g_wlane
    always_ff @(posedge clk_core)
      if (lane_load[lane])
        wdata_inverted[128 * lane +: 128] <= ~beat_data[128 * lane +: 128];
  end

  always_ff @(posedge clk_core)
    if (strobe_load)
      for (int lane = 0; lane < 4; lane++)
        wstrb_inverted[16 * lane +: 16] <= dma_reset ? '1
                                           : ~(beat_strb[16 * lane +: 16] & {16{beat_lanes[lane] && !core_reset}});

  always_ff @(posedge clk_core)
    if (dma_reset)
      m_axi_wlast <= 1'b0;
    else if (beat_load)
      m_axi_wlast <= beat_last;

  assign m_axi_wdata = ~wdata_inverted;
  assign m_axi_wstrb = ~wstrb_inverted;

  always_ff @(posedge clk_core)
    if (dma_reset) begin
      m_axi_wvalid <= 1'b0;
      beats_left <= '0;
    end else begin
      m_axi_wvalid <= beat_load || (m_axi_wvalid && !m_axi_wready);
      beats_left <= beats_left_after;
    end

  // Offer the address from a register with one spare behind it
  assign burst_new = {addr_hi, head_frame[select_slice], head_beat[select_slice], head_length[select_slice],
                      select_slice};
  assign address_free = !m_axi_awvalid || m_axi_awready;
  assign offer_load = address_free && (spare_valid || burst_start);
  assign spare_load = burst_start && !address_free;

  always_ff @(posedge clk_core)
    if (dma_reset) begin
      m_axi_awvalid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      m_axi_awvalid <= offer_load || (m_axi_awvalid && !m_axi_awready);
      spare_valid <= spare_load || (spare_valid && !address_free);
    end

  always_ff @(posedge clk_core)
    if (dma_reset || offer_load)
      burst_offered <= dma_reset ? '0 : spare_valid ? burst_spare : burst_new;

  always_ff @(posedge clk_core)
    if (spare_load)
      burst_spare <= burst_new;

  assign m_axi_awaddr = {burst_offered.address, 6'd0};
  assign m_axi_awlen = {6'd0, burst_offered.length};
  assign m_axi_awid = burst_offered.id;
  assign m_axi_awsize = 3'd6;
  assign m_axi_awburst = 2'd1;

  // Take every write response and count the writes still open, a cycle late to keep the handshakes off the adder
  assign response_take = m_axi_bvalid && m_axi_bready;

  always_ff @(posedge clk_core)
    if (dma_reset) begin
      m_axi_bready <= 1'b0;
      started <= 1'b0;
      answered <= 1'b0;
      outstanding <= '0;
    end else begin
      m_axi_bready <= 1'b1;
      started <= burst_start;
      answered <= response_take;
      outstanding <= outstanding + OUTSTANDING_BITS'(started) - OUTSTANDING_BITS'(answered);
    end

  assign drain_busy = outstanding != '0 || started || m_axi_wvalid || continuing;

  // Tell the completion unit of bursts and responses a cycle later
  always_ff @(posedge clk_core)
    if (core_reset) begin
      issue_valid <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      issue_valid <= burst_start;
      response_valid <= response_take;
    end

  always_ff @(posedge clk_core) begin
    issue_slice <= select_slice;
    issue_length <= head_length[select_slice];
    response_slice <= m_axi_bid;
    response_error <= m_axi_bresp[1];
  end

endmodule

// Padauk-RXE top

module rxe_top
  import rxe_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic         rst_dma_n,
  output logic         cfg_phase,

  // Payload streams
  input  logic         pay0_valid,
  output logic         pay0_ready,
  input  logic [127:0] pay0_data,
  input  logic [7:0]   pay0_conn,
  input  logic         pay0_first,
  input  logic         pay0_last,
  input  logic [4:0]   pay0_bytes,
  input  logic         pay1_valid,
  output logic         pay1_ready,
  input  logic [127:0] pay1_data,
  input  logic [7:0]   pay1_conn,
  input  logic         pay1_first,
  input  logic         pay1_last,
  input  logic [4:0]   pay1_bytes,
  input  logic         pay2_valid,
  output logic         pay2_ready,
  input  logic [127:0] pay2_data,
  input  logic [7:0]   pay2_conn,
  input  logic         pay2_first,
  input  logic         pay2_last,
  input  logic [4:0]   pay2_bytes,
  input  logic         pay3_valid,
  output logic         pay3_ready,
  input  logic [127:0] pay3_data,
  input  logic [7:0]   pay3_conn,
  input  logic         pay3_first,
  input  logic         pay3_last,
  input  logic [4:0]   pay3_bytes,

  // AXI4 write master
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [1:0]   m_axi_awid,
  output logic [63:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [511:0] m_axi_wdata,
  output logic [63:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [1:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,

  // Completion stream
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [63:0]  cpl_data,

  // AXI4-Lite slave
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  // Scan
  input  logic         scan_in,
  input  logic         scan_en,
  input  logic         test_mode,
  output logic         scan_out
);

  logic clk_cfg;
  logic core_reset;
  logic core_restarted;
  logic cfg_reset;
  logic dma_reset;
  logic drain_busy;
  logic [SLICES-1:0] slice_reset_n;

  logic [SLICES-1:0] slice_enable;
  logic [12:0] addr_hi;

  logic [SLICES-1:0] pay_valid;
  logic [SLICES-1:0] pay_ready;
  logic [SLICES-1:0][127:0] pay_data;
  logic [SLICES-1:0][7:0] pay_conn;
  logic [SLICES-1:0] pay_first;
  logic [SLICES-1:0] pay_last;
  logic [SLICES-1:0][4:0] pay_bytes;

  logic [SLICES-1:0] ctx_req_valid;
  logic [SLICES-1:0][8:0] ctx_req_tag;
  logic [SLICES-1:0] ctx_rsp_valid;
  logic [SLICES-1:0][127:0] ctx_rsp_data;

  logic [SLICES-1:0] hw_valid;
  logic [SLICES-1:0][127:0] hw_data;
  logic [SLICES-1:0][15:0] hw_strb;
  logic [SLICES-1:0][10:0] hw_page;
  logic [SLICES-1:0][7:0] hw_word;
  logic [SLICES-1:0] hw_end;
  logic [SLICES-1:0][4:0] hw_skid_level;

  logic [SLICES-1:0] done_valid;
  logic [SLICES-1:0][8:0] done_tag;
  logic [SLICES-1:0][3:0] done_status;
  logic [SLICES-1:0] done_last;
  logic [SLICES-1:0] done_success;
  logic [SLICES-1:0] esc_valid;
  logic [SLICES:0] scan_chain;

  logic [SLICES-1:0] done_hold;
  logic [SLICES-1:0] beat_opened;
  logic [SLICES-1:0] pdu_event;
  logic [SLICES-1:0] other_event;
  logic [SLICES-1:0] error_event;

  logic ctx_command_valid;
  logic ctx_command_write;
  logic [8:0] ctx_index;
  logic [255:0] ctx_data;
  logic ctx_window_done;
  logic ctx_window_load;
  logic [255:0] ctx_window_data;
  logic clear_valid;
  logic [8:0] clear_tag;

  logic pfl_command_valid;
  logic pfl_command_write;
  logic [10:0] pfl_index;
  logic [38:0] pfl_data;
  logic pfl_window_done;
  logic pfl_window_load;
  logic [38:0] pfl_window_data;

  logic [SLICES-1:0] lookup_valid;
  logic [SLICES-1:0][10:0] lookup_page;
  logic [SLICES-1:0] lookup_grant;
  logic [SLICES-1:0] lookup_response;
  logic [38:0] lookup_frame;
  logic frames_changed;

  logic issue_valid;
  logic [1:0] issue_slice;
  logic [1:0] issue_length;
  logic [SLICES-1:0] issue_room;
  logic response_valid;
  logic [1:0] response_slice;
  logic response_error;

  // Clocks and resets
  rxe_clkrst u_clkrst (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .rst_dma_n      (rst_dma_n),
    .test_mode      (test_mode),
    .drain_busy     (drain_busy),
    .clk_cfg        (clk_cfg),
    .cfg_phase      (cfg_phase),
    .core_reset     (core_reset),
    .core_restarted (core_restarted),
    .cfg_reset      (cfg_reset),
    .dma_reset      (dma_reset),
    .slice_reset_n  (slice_reset_n)
  );

  // Gather the payload streams
  assign pay_valid = {pay3_valid, pay2_valid, pay1_valid, pay0_valid};
  assign pay_data = {pay3_data, pay2_data, pay1_data, pay0_data};
  assign pay_conn = {pay3_conn, pay2_conn, pay1_conn, pay0_conn};
  assign pay_first = {pay3_first, pay2_first, pay1_first, pay0_first};
  assign pay_last = {pay3_last, pay2_last, pay1_last, pay0_last};
  assign pay_bytes = {pay3_bytes, pay2_bytes, pay1_bytes, pay0_bytes};
  assign pay0_ready = pay_ready[0];
  assign pay1_ready = pay_ready[1];
  assign pay2_ready = pay_ready[2];
  assign pay3_ready = pay_ready[3];

  // Chain the slices' scan paths
  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[SLICES];

  // Slices
  rxe_slice u_slice0 (
    .clk_core      (clk_core),
    .rst_core_n    (slice_reset_n[0]),
    .pay_valid     (pay_valid[0]),
    .pay_ready     (pay_ready[0]),
    .pay_data      (pay_data[0]),
    .pay_conn      (pay_conn[0]),
    .pay_first     (pay_first[0]),
    .pay_last      (pay_last[0]),
    .pay_bytes     (pay_bytes[0]),
    .ctx_req_valid (ctx_req_valid[0]),
    .ctx_req_tag   (ctx_req_tag[0]),
    .ctx_rsp_valid (ctx_rsp_valid[0]),
    .ctx_rsp_data  (ctx_rsp_data[0]),
    .hw_valid      (hw_valid[0]),
    .hw_data       (hw_data[0]),
    .hw_strb       (hw_strb[0]),
    .hw_page       (hw_page[0]),
    .hw_word       (hw_word[0]),
    .hw_end        (hw_end[0]),
    .hw_skid_level (hw_skid_level[0]),
    .done_valid    (done_valid[0]),
    .done_tag      (done_tag[0]),
    .done_status   (done_status[0]),
    .done_last     (done_last[0]),
    .done_success  (done_success[0]),
    .esc_valid     (esc_valid[0]),
    .cfg_enable    (slice_enable[0]),
    .scan_in       (scan_chain[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_out      (scan_chain[1])
  );

  rxe_slice u_slice1 (
    .clk_core      (clk_core),
    .rst_core_n    (slice_reset_n[1]),
    .pay_valid     (pay_valid[1]),
    .pay_ready     (pay_ready[1]),
    .pay_data      (pay_data[1]),
    .pay_conn      (pay_conn[1]),
    .pay_first     (pay_first[1]),
    .pay_last      (pay_last[1]),
    .pay_bytes     (pay_bytes[1]),
    .ctx_req_valid (ctx_req_valid[1]),
    .ctx_req_tag   (ctx_req_tag[1]),
    .ctx_rsp_valid (ctx_rsp_valid[1]),
    .ctx_rsp_data  (ctx_rsp_data[1]),
    .hw_valid      (hw_valid[1]),
    .hw_data       (hw_data[1]),
    .hw_strb       (hw_strb[1]),
    .hw_page       (hw_page[1]),
    .hw_word       (hw_word[1]),
    .hw_end        (hw_end[1]),
    .hw_skid_level (hw_skid_level[1]),
    .done_valid    (done_valid[1]),
    .done_tag      (done_tag[1]),
    .done_status   (done_status[1]),
    .done_last     (done_last[1]),
    .done_success  (done_success[1]),
    .esc_valid     (esc_valid[1]),
    .cfg_enable    (slice_enable[1]),
    .scan_in       (scan_chain[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_out      (scan_chain[2])
  );

  rxe_slice u_slice2 (
    .clk_core      (clk_core),
    .rst_core_n    (slice_reset_n[2]),
    .pay_valid     (pay_valid[2]),
    .pay_ready     (pay_ready[2]),
    .pay_data      (pay_data[2]),
    .pay_conn      (pay_conn[2]),
    .pay_first     (pay_first[2]),
    .pay_last      (pay_last[2]),
    .pay_bytes     (pay_bytes[2]),
    .ctx_req_valid (ctx_req_valid[2]),
    .ctx_req_tag   (ctx_req_tag[2]),
    .ctx_rsp_valid (ctx_rsp_valid[2]),
    .ctx_rsp_data  (ctx_rsp_data[2]),
    .hw_valid      (hw_valid[2]),
    .hw_data       (hw_data[2]),
    .hw_strb       (hw_strb[2]),
    .hw_page       (hw_page[2]),
    .hw_word       (hw_word[2]),
    .hw_end        (hw_end[2]),
    .hw_skid_level (hw_skid_level[2]),
    .done_valid    (done_valid[2]),
    .done_tag      (done_tag[2]),
    .done_status   (done_status[2]),
    .done_last     (done_last[2]),
    .done_success  (done_success[2]),
    .esc_valid     (esc_valid[2]),
    .cfg_enable    (slice_enable[2]),
    .scan_in       (scan_chain[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_out      (scan_chain[3])
  );

  rxe_slice u_slice3 (
    .clk_core      (clk_core),
    .rst_core_n    (slice_reset_n[3]),
    .pay_valid     (pay_valid[3]),
    .pay_ready     (pay_ready[3]),
    .pay_data      (pay_data[3]),
    .pay_conn      (pay_conn[3]),
    .pay_first     (pay_first[3]),
    .pay_last      (pay_last[3]),
    .pay_bytes     (pay_bytes[3]),
    .ctx_req_valid (ctx_req_valid[3]),
    .ctx_req_tag   (ctx_req_tag[3]),
    .ctx_rsp_valid (ctx_rsp_valid[3]),
    .ctx_rsp_data  (ctx_rsp_data[3]),
    .hw_valid      (hw_valid[3]),
    .hw_data       (hw_data[3]),
    .hw_strb       (hw_strb[3]),
    .hw_page       (hw_page[3]),
    .hw_word       (hw_word[3]),
    .hw_end        (hw_end[3]),
    .hw_skid_level (hw_skid_level[3]),
    .done_valid    (done_valid[3]),
    .done_tag      (done_tag[3]),
    .done_status   (done_status[3]),
    .done_last     (done_last[3]),
    .done_success  (done_success[3]),
    .esc_valid     (esc_valid[3]),
    .cfg_enable    (slice_enable[3]),
    .scan_in       (scan_chain[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_out      (scan_chain[4])
  );

  // Registers
  rxe_regs u_regs (
    .clk_cfg           (clk_cfg),
    .clk_core          (clk_core),
    .cfg_reset         (cfg_reset),
    .core_reset        (core_reset),
    .cfg_phase         (cfg_phase),
    .core_restarted    (core_restarted),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .slice_enable      (slice_enable),
    .addr_hi           (addr_hi),
    .ctx_command_valid (ctx_command_valid),
    .ctx_command_write (ctx_command_write),
    .ctx_index         (ctx_index),
    .ctx_data          (ctx_data),
    .ctx_window_done   (ctx_window_done),
    .ctx_window_load   (ctx_window_load),
    .ctx_window_data   (ctx_window_data),
    .pfl_command_valid (pfl_command_valid),
    .pfl_command_write (pfl_command_write),
    .pfl_index         (pfl_index),
    .pfl_data          (pfl_data),
    .pfl_window_done   (pfl_window_done),
    .pfl_window_load   (pfl_window_load),
    .pfl_window_data   (pfl_window_data),
    .esc_valid         (esc_valid),
    .pdu_event         (pdu_event),
    .other_event       (other_event),
    .error_event       (error_event)
  );

  // Command context
  rxe_ctx u_ctx (
    .clk_core          (clk_core),
    .core_reset        (core_reset),
    .cfg_reset         (cfg_reset),
    .cfg_phase         (cfg_phase),
    .core_restarted    (core_restarted),
    .request_valid     (ctx_req_valid),
    .request_tag       (ctx_req_tag),
    .response_valid    (ctx_rsp_valid),
    .response_data     (ctx_rsp_data),
    .command_valid     (ctx_command_valid),
    .command_write     (ctx_command_write),
    .window_index      (ctx_index),
    .window_write_data (ctx_data),
    .window_done       (ctx_window_done),
    .window_load       (ctx_window_load),
    .window_read_data  (ctx_window_data),
    .clear_valid       (clear_valid),
    .clear_tag         (clear_tag)
  );

  // Page-frame list
  rxe_pfl u_pfl (
    .clk_core          (clk_core),
    .core_reset        (core_reset),
    .cfg_reset         (cfg_reset),
    .cfg_phase         (cfg_phase),
    .core_restarted    (core_restarted),
    .lookup_valid      (lookup_valid),
    .lookup_page       (lookup_page),
    .lookup_grant      (lookup_grant),
    .lookup_response   (lookup_response),
    .lookup_frame      (lookup_frame),
    .frames_changed    (frames_changed),
    .command_valid     (pfl_command_valid),
    .command_write     (pfl_command_write),
    .window_index      (pfl_index),
    .window_write_data (pfl_data),
    .window_done       (pfl_window_done),
    .window_load       (pfl_window_load),
    .window_read_data  (pfl_window_data)
  );

  // Write merge
  rxe_merge u_merge (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .dma_reset       (dma_reset),
    .addr_hi         (addr_hi),
    .hw_valid        (hw_valid),
    .hw_data         (hw_data),
    .hw_strb         (hw_strb),
    .hw_page         (hw_page),
    .hw_word         (hw_word),
    .hw_end          (hw_end),
    .hw_skid_level   (hw_skid_level),
    .done_hold       (done_hold),
    .beat_opened     (beat_opened),
    .lookup_valid    (lookup_valid),
    .lookup_page     (lookup_page),
    .lookup_grant    (lookup_grant),
    .lookup_response (lookup_response),
    .lookup_frame    (lookup_frame),
    .frames_changed  (frames_changed),
    .issue_valid     (issue_valid),
    .issue_slice     (issue_slice),
    .issue_length    (issue_length),
    .issue_room      (issue_room),
    .response_valid  (response_valid),
    .response_slice  (response_slice),
    .response_error  (response_error),
    .drain_busy      (drain_busy),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_awid      (m_axi_awid),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awsize    (m_axi_awsize),
    .m_axi_awburst   (m_axi_awburst),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready),
    .m_axi_bid       (m_axi_bid),
    .m_axi_bresp     (m_axi_bresp)
  );

  // Completion unit
  rxe_cpl u_cpl (
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .done_valid     (done_valid),
    .done_tag       (done_tag),
    .done_status    (done_status),
    .done_last      (done_last),
    .done_success   (done_success),
    .beat_opened    (beat_opened),
    .done_hold      (done_hold),
    .pdu_event      (pdu_event),
    .other_event    (other_event),
    .error_event    (error_event),
    .issue_valid    (issue_valid),
    .issue_slice    (issue_slice),
    .issue_length   (issue_length),
    .issue_room     (issue_room),
    .response_valid (response_valid),
    .response_slice (response_slice),
    .response_error (response_error),
    .clear_valid    (clear_valid),
    .clear_tag      (clear_tag),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data)
  );

endmodule

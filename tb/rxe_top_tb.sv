// Padauk-RXE top testbench

module rxe_top_tb;

  import rxe_pkg::*;

  localparam int CPL_MAX = 4096;
  localparam int HOST_MAX = 1 << 18;
  localparam int BLOCKS_MAX = 4096;
  localparam int ROUNDS_MAX = 16;
  localparam int SWEEP_CYCLES = 256;
  localparam int RESET_REACH = 6;

  // Sweep end is measured from the first cfg_phase after the release, which can lag the release by two cycles
  localparam int SWEEP_SEEN = SWEEP_CYCLES - 4;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ADDR_HI = 12'h00C;
  localparam logic [11:0] REG_COUNTERS = 12'h010;
  localparam logic [11:0] REG_CTX_INDEX = 12'h100;
  localparam logic [11:0] REG_CTX_COMMAND = 12'h104;
  localparam logic [11:0] REG_CTX_DATA = 12'h120;
  localparam logic [11:0] REG_PFL_INDEX = 12'h200;
  localparam logic [11:0] REG_PFL_COMMAND = 12'h204;
  localparam logic [11:0] REG_PFL_DATA_LO = 12'h208;
  localparam logic [11:0] REG_PFL_DATA_HI = 12'h20C;
  localparam logic [31:0] ID_A0 = 32'h52584500;

  // Clock and resets
  logic clk_core = 0;
  logic rst_core_n = 0;
  logic rst_cfg_n = 0;
  logic rst_dma_n = 0;
  real period_ns = 1.0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // Design ports
  logic         cfg_phase;
  logic         pay_valid [4];
  logic         pay_ready [4];
  logic [127:0] pay_data [4];
  logic [7:0]   pay_conn [4];
  logic         pay_first [4];
  logic         pay_last [4];
  logic [4:0]   pay_bytes [4];
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [1:0]   m_axi_awid;
  logic [63:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [511:0] m_axi_wdata;
  logic [63:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [1:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         cpl_valid;
  logic         cpl_ready = 0;
  logic [63:0]  cpl_data;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         scan_out;

  rxe_top dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .rst_dma_n      (rst_dma_n),
    .cfg_phase      (cfg_phase),
    .pay0_valid     (pay_valid[0]),
    .pay0_ready     (pay_ready[0]),
    .pay0_data      (pay_data[0]),
    .pay0_conn      (pay_conn[0]),
    .pay0_first     (pay_first[0]),
    .pay0_last      (pay_last[0]),
    .pay0_bytes     (pay_bytes[0]),
    .pay1_valid     (pay_valid[1]),
    .pay1_ready     (pay_ready[1]),
    .pay1_data      (pay_data[1]),
    .pay1_conn      (pay_conn[1]),
    .pay1_first     (pay_first[1]),
    .pay1_last      (pay_last[1]),
    .pay1_bytes     (pay_bytes[1]),
    .pay2_valid     (pay_valid[2]),
    .pay2_ready     (pay_ready[2]),
    .pay2_data      (pay_data[2]),
    .pay2_conn      (pay_conn[2]),
    .pay2_first     (pay_first[2]),
    .pay2_last      (pay_last[2]),
    .pay2_bytes     (pay_bytes[2]),
    .pay3_valid     (pay_valid[3]),
    .pay3_ready     (pay_ready[3]),
    .pay3_data      (pay_data[3]),
    .pay3_conn      (pay_conn[3]),
    .pay3_first     (pay_first[3]),
    .pay3_last      (pay_last[3]),
    .pay3_bytes     (pay_bytes[3]),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_in        (1'b0),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_out       (scan_out)
  );

  // Payload drivers
  rxe_tb_payload u_pay0 (
    .clk(clk_core), .cycle(cycle), .valid(pay_valid[0]), .ready(pay_ready[0]), .data(pay_data[0]),
    .conn(pay_conn[0]), .first(pay_first[0]), .last(pay_last[0]), .bytes(pay_bytes[0]));
  rxe_tb_payload u_pay1 (
    .clk(clk_core), .cycle(cycle), .valid(pay_valid[1]), .ready(pay_ready[1]), .data(pay_data[1]),
    .conn(pay_conn[1]), .first(pay_first[1]), .last(pay_last[1]), .bytes(pay_bytes[1]));
  rxe_tb_payload u_pay2 (
    .clk(clk_core), .cycle(cycle), .valid(pay_valid[2]), .ready(pay_ready[2]), .data(pay_data[2]),
    .conn(pay_conn[2]), .first(pay_first[2]), .last(pay_last[2]), .bytes(pay_bytes[2]));
  rxe_tb_payload u_pay3 (
    .clk(clk_core), .cycle(cycle), .valid(pay_valid[3]), .ready(pay_ready[3]), .data(pay_data[3]),
    .conn(pay_conn[3]), .first(pay_first[3]), .last(pay_last[3]), .bytes(pay_bytes[3]));

  // Host memory on the AXI4 write master
  rxe_tb_host u_host (
    .clk(clk_core), .cycle(cycle), .rst_core_n(rst_core_n), .rst_dma_n(rst_dma_n),
    .awvalid(m_axi_awvalid), .awready(m_axi_awready), .awid(m_axi_awid), .awaddr(m_axi_awaddr),
    .awlen(m_axi_awlen), .awsize(m_axi_awsize), .awburst(m_axi_awburst),
    .wvalid(m_axi_wvalid), .wready(m_axi_wready), .wdata(m_axi_wdata), .wstrb(m_axi_wstrb), .wlast(m_axi_wlast),
    .bvalid(m_axi_bvalid), .bready(m_axi_bready), .bid(m_axi_bid), .bresp(m_axi_bresp));

  // Register master
  rxe_tb_lite u_lite (
    .clk(clk_core), .cycle(cycle), .cfg_phase(cfg_phase), .rst_cfg_n(rst_cfg_n), .rst_core_n(rst_core_n),
    .awvalid(s_axil_awvalid), .awready(s_axil_awready), .awaddr(s_axil_awaddr),
    .wvalid(s_axil_wvalid), .wready(s_axil_wready), .wdata(s_axil_wdata), .wstrb(s_axil_wstrb),
    .bvalid(s_axil_bvalid), .bready(s_axil_bready), .bresp(s_axil_bresp),
    .arvalid(s_axil_arvalid), .arready(s_axil_arready), .araddr(s_axil_araddr),
    .rvalid(s_axil_rvalid), .rready(s_axil_rready), .rdata(s_axil_rdata), .rresp(s_axil_rresp));

  // Run settings
  string test = "workload";
  int seed = 1;
  int errors = 0;
  longint watchdog_cycles = 1000000;

  // Case contents
  string case_name;
  logic [31:0] meta [64];
  logic [63:0] cpl_expected [4 * CPL_MAX];
  logic [207:0] host_expected [HOST_MAX];
  logic [255:0] ctx_image [512];
  bit ctx_listed [512];
  logic [38:0] pfl_image [2048];
  bit pfl_listed [2048];
  logic [31:0] blocks [BLOCKS_MAX];
  logic [47:0] starts [1 + 4 * ROUNDS_MAX];
  int rounds = 0;
  logic [31:0] counter_base [16];
  int pay_lines [4];
  logic [31:0] stop_lines [4];
  int cpl_lines [4];
  int host_lines = 0;
  string case_folder;

  // Completion and reset state
  int cpl_seen [4] = '{0, 0, 0, 0};
  int cpl_ready_percent = 100;
  bit cpl_checking = 0;
  bit cpl_hold = 0;
  bit core_held = 1;
  longint core_out_at = 0;
  int reset_edges = 0;
  bit write_pending = 0;
  bit cpl_waiting_q = 0;
  logic [63:0] cpl_data_q;

  function automatic void error(input string text);
    errors++;
    if (errors <= 30)
      $display("ERROR at cycle %0d: %s", cycle, text);
  endfunction

  function automatic int total_errors();
    return errors + u_host.errors + u_lite.errors;
  endfunction

  // Completions, checked in order per slice
  always @(posedge clk_core) begin
    if (cpl_valid && cpl_ready && cpl_checking) begin
      automatic int slice = int'(cpl_data[10:9]);
      if (cpl_seen[slice] >= cpl_lines[slice])
        error($sformatf("unexpected completion %h from slice %0d", cpl_data, slice));
      else if (cpl_data !== cpl_expected[slice * CPL_MAX + cpl_seen[slice]])
        error($sformatf("completion %0d of slice %0d is %h, expected %h", cpl_seen[slice], slice, cpl_data,
                        cpl_expected[slice * CPL_MAX + cpl_seen[slice]]));
      cpl_seen[slice] <= cpl_seen[slice] + 1;
      $display("cycle %0d: completion of tag %0d from slice %0d, status %0d, success %0d", cycle, cpl_data[8:0],
               slice, cpl_data[15:12], cpl_data[11]);
    end
    cpl_ready <= !cpl_hold && $urandom_range(99) < cpl_ready_percent;
  end

  // Core reset, drain and sweep
  // The DMA reset holds the core in reset as well, so both inputs count.
  always @(posedge clk_core) begin
    automatic bit in_reset = !rst_core_n || !rst_dma_n;
    automatic bit quiet;
    reset_edges = in_reset ? reset_edges + 1 : 0;
    if (in_reset)
      core_held = 1;
    if (core_held && !in_reset && cfg_phase) begin
      core_held = 0;
      core_out_at = cycle;
      if (!u_host.idle())
        error($sformatf("core left reset with %0d writes outstanding and %0d bursts open", u_host.outstanding,
                        u_host.bursts.size()));
      u_host.draining = 0;
      $display("cycle %0d: core out of reset", cycle);
    end

    // A reset reaches the ports within RESET_REACH cycles of its input falling
    quiet = reset_edges > RESET_REACH || (core_held && !in_reset) || (!core_held && cycle < core_out_at + SWEEP_SEEN);
    if (quiet) begin
      for (int slice = 0; slice < 4; slice++)
        if (pay_ready[slice])
          error($sformatf("pay%0d_ready high during core reset or sweep", slice));
      if (cpl_valid)
        error("cpl_valid high during core reset or sweep");
    end

    // A completion is held until taken
    if (cpl_waiting_q && reset_edges == 0 && (!cpl_valid || cpl_data != cpl_data_q))
      error("completion withdrawn or changed before cpl_ready");
    cpl_waiting_q <= cpl_valid && !cpl_ready;
    cpl_data_q <= cpl_data;
  end

  // Watchdog and progress
  always @(posedge clk_core) begin
    if (cycle > watchdog_cycles) begin
      error($sformatf("watchdog: no verdict after %0d cycles", watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end
    if (cycle % 10000 == 0 && cycle > 0)
      $display("cycle %0d: words %0d %0d %0d %0d, completions %0d %0d %0d %0d, bursts %0d", cycle, u_pay0.next,
               u_pay1.next, u_pay2.next, u_pay3.next, cpl_seen[0], cpl_seen[1], cpl_seen[2], cpl_seen[3],
               u_host.bursts_taken);
  end

  // Register operations
  typedef enum int {OP_WRITE, OP_EXPECT, OP_READ, OP_WAIT_IDLE} operation_kind_t;

  typedef struct {
    operation_kind_t kind;
    logic [11:0]     address;
    logic [31:0]     value;
    string           what;
  } operation_t;

  operation_t operations [$];
  logic [31:0] readings [$];
  bit operating = 0;

  function automatic void reg_write(input logic [11:0] address, input logic [31:0] data);
    operations.push_back('{OP_WRITE, address, data, ""});
  endfunction

  function automatic void reg_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    operations.push_back('{OP_EXPECT, address, value, what});
  endfunction

  function automatic void reg_read(input logic [11:0] address);
    operations.push_back('{OP_READ, address, 32'd0, ""});
  endfunction

  function automatic void wait_window(input logic [11:0] command);
    operations.push_back('{OP_WAIT_IDLE, command, 32'd0, ""});
  endfunction

  task automatic registers_done();
    while (operations.size() > 0 || operating)
      @(negedge clk_core);
  endtask

  initial forever begin
    automatic operation_t operation;
    automatic logic [31:0] data;
    automatic logic [1:0] resp;
    automatic bit aborted;
    while (operations.size() == 0)
      @(negedge clk_core);
    operating = 1;
    operation = operations.pop_front();

    // Run one access or poll
    if (operation.kind == OP_WRITE) begin
      u_lite.write(operation.address, operation.value, 4'hF, resp, aborted);
    end else begin
      for (int tries = 0; tries < 64; tries++) begin
        u_lite.read(operation.address, data, resp, aborted);
        if (aborted || resp != 2'b00 || operation.kind != OP_WAIT_IDLE || !data[31])
          break;
      end
    end

    // Check the answer
    if (aborted)
      error($sformatf("register access to %h abandoned", operation.address));
    else if (resp != 2'b00)
      error($sformatf("register access to %h answered %0d", operation.address, resp));
    else if (operation.kind == OP_WAIT_IDLE && data[31])
      error($sformatf("window command register %h stays busy", operation.address));
    else if (operation.kind == OP_EXPECT && data !== operation.value)
      error($sformatf("%s: register %h reads %h, expected %h", operation.what, operation.address, data,
                      operation.value));
    if (operation.kind == OP_READ)
      readings.push_back(data);
    operating = 0;
  end

  function automatic void ctx_write(input int tag, input logic [255:0] entry);
    wait_window(REG_CTX_COMMAND);
    for (int part = 0; part < 8; part++)
      reg_write(REG_CTX_DATA + 12'(4 * part), entry[32 * part +: 32]);
    reg_write(REG_CTX_INDEX, 32'(tag));
    reg_write(REG_CTX_COMMAND, 32'd2);
  endfunction

  function automatic void ctx_read(input int tag);
    wait_window(REG_CTX_COMMAND);
    reg_write(REG_CTX_INDEX, 32'(tag));
    reg_write(REG_CTX_COMMAND, 32'd1);
    wait_window(REG_CTX_COMMAND);
    for (int part = 0; part < 8; part++)
      reg_read(REG_CTX_DATA + 12'(4 * part));
  endfunction

  function automatic void pfl_write(input int index, input logic [38:0] frame);
    wait_window(REG_PFL_COMMAND);
    reg_write(REG_PFL_DATA_LO, frame[31:0]);
    reg_write(REG_PFL_DATA_HI, {25'd0, frame[38:32]});
    reg_write(REG_PFL_INDEX, 32'(index));
    reg_write(REG_PFL_COMMAND, 32'd2);
  endfunction

  function automatic void pfl_read(input int index);
    wait_window(REG_PFL_COMMAND);
    reg_write(REG_PFL_INDEX, 32'(index));
    reg_write(REG_PFL_COMMAND, 32'd1);
    wait_window(REG_PFL_COMMAND);
    reg_read(REG_PFL_DATA_LO);
    reg_read(REG_PFL_DATA_HI);
  endfunction

  // Read a case from tests/cases
  function automatic bit readable(input string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case(input string name);
    string folder = {"tests/cases/", name, "/"};
    logic [255:0] ctx_other [512];
    logic [38:0] pfl_other [2048];
    case_name = name;
    if (!readable({folder, "meta.hex"})) begin
      error($sformatf("case %s not found under tests/cases", name));
      return;
    end
    $readmemh({folder, "meta.hex"}, meta, 0, 38);

    // Payload streams
    for (int slice = 0; slice < 4; slice++) begin
      string path = $sformatf("%spay%0d.hex", folder, slice);
      pay_lines[slice] = int'(meta[slice]);
      if (pay_lines[slice] > 0 && !readable(path))
        error($sformatf("%s missing", path));
    end
    u_pay0.load({folder, "pay0.hex"}, pay_lines[0]);
    u_pay1.load({folder, "pay1.hex"}, pay_lines[1]);
    u_pay2.load({folder, "pay2.hex"}, pay_lines[2]);
    u_pay3.load({folder, "pay3.hex"}, pay_lines[3]);
    case_folder = folder;

    // Rounds of the workload
    rounds = 0;
    if (readable({folder, "starts.hex"})) begin
      $readmemh({folder, "starts.hex"}, starts, 0, 0);
      rounds = int'(starts[0]);
      if (rounds < 1 || rounds > ROUNDS_MAX)
        error($sformatf("%sstarts.hex lists %0d rounds, the bench takes 1 to %0d", folder, rounds, ROUNDS_MAX));
      else
        $readmemh({folder, "starts.hex"}, starts, 0, 4 * rounds);
    end

    // Lines where the streams wait for the entries to be written again
    stop_lines = '{0, 0, 0, 0};
    if (readable({folder, "stops.hex"}))
      $readmemh({folder, "stops.hex"}, stop_lines);

    // Completions per slice
    for (int slice = 0; slice < 4; slice++) begin
      cpl_lines[slice] = int'(meta[12 + slice]);
      if (cpl_lines[slice] > CPL_MAX)
        error($sformatf("slice %0d has %0d completions, the bench holds %0d", slice, cpl_lines[slice], CPL_MAX));
      if (cpl_lines[slice] > 0)
        $readmemh($sformatf("%scpl%0d.hex", folder, slice), cpl_expected, slice * CPL_MAX,
                  slice * CPL_MAX + cpl_lines[slice] - 1);
    end

    // Host image
    host_lines = int'(meta[16]);
    if (host_lines > HOST_MAX)
      error($sformatf("host image has %0d lines, the bench holds %0d", host_lines, HOST_MAX));
    if (host_lines > 0)
      $readmemh({folder, "host.hex"}, host_expected, 0, host_lines - 1);

    // Find listed entries by reading over two fills
    for (int tag = 0; tag < 512; tag++) begin
      ctx_image[tag] = '0;
      ctx_other[tag] = '1;
    end
    for (int index = 0; index < 2048; index++) begin
      pfl_image[index] = '0;
      pfl_other[index] = '1;
    end
    if (readable({folder, "ctx.hex"})) begin
      $readmemh({folder, "ctx.hex"}, ctx_image);
      $readmemh({folder, "ctx.hex"}, ctx_other);
    end
    if (readable({folder, "pfl.hex"})) begin
      $readmemh({folder, "pfl.hex"}, pfl_image);
      $readmemh({folder, "pfl.hex"}, pfl_other);
    end
    for (int tag = 0; tag < 512; tag++)
      ctx_listed[tag] = ctx_image[tag] == ctx_other[tag];
    for (int index = 0; index < 2048; index++)
      pfl_listed[index] = pfl_image[index] == pfl_other[index];
    $display("case %s: payload words %0d %0d %0d %0d, completions %0d %0d %0d %0d, host words %0d", name,
             pay_lines[0], pay_lines[1], pay_lines[2], pay_lines[3], cpl_lines[0], cpl_lines[1], cpl_lines[2],
             cpl_lines[3], host_lines);
  endtask

  function automatic logic [142:0] pay_word(input int slice, input int line);
    case (slice)
      0: return u_pay0.words[line];
      1: return u_pay1.words[line];
      2: return u_pay2.words[line];
      default: return u_pay3.words[line];
    endcase
  endfunction

  function automatic int pay_next(input int slice);
    case (slice)
      0: return u_pay0.next;
      1: return u_pay1.next;
      2: return u_pay2.next;
      default: return u_pay3.next;
    endcase
  endfunction

  function automatic longint pay_accepted(input int slice, input int line);
    case (slice)
      0: return u_pay0.accepted_at[line];
      1: return u_pay1.accepted_at[line];
      2: return u_pay2.accepted_at[line];
      default: return u_pay3.accepted_at[line];
    endcase
  endfunction

  // Note the tags that the loaded case's PDUs name
  bit pdu_tag [512];

  function automatic void find_pdu_tags();
    for (int tag = 0; tag < 512; tag++)
      pdu_tag[tag] = 0;
    for (int slice = 0; slice < 4; slice++)
      for (int line = 0; line < pay_lines[slice]; line++) begin
        logic [142:0] word = pay_word(slice, line);
        if (word[142] && word[7:0] == PDU_C2H_DATA)
          pdu_tag[int'(word[72:64])] = 1;
      end
  endfunction

  // Program registers, context entries and page frames of the case
  task automatic program_case(input bit read_back);
    int entries = 0;
    reg_write(REG_ADDR_HI, meta[17]);
    reg_write(REG_CONTROL, meta[18]);

    // Clear the entries that PDUs name and the case leaves out, since the memory starts unknown
    find_pdu_tags();
    for (int tag = 0; tag < 512; tag++)
      if (ctx_listed[tag] || pdu_tag[tag]) begin
        ctx_write(tag, ctx_listed[tag] ? ctx_image[tag] : '0);
        entries++;
      end
    for (int index = 0; index < 2048; index++)
      if (pfl_listed[index]) begin
        pfl_write(index, pfl_image[index]);
        entries++;
      end
    registers_done();
    $display("cycle %0d: %0d context and page-frame entries written", cycle, entries);

    // Read the windows back
    if (read_back) begin
      readings.delete();
      for (int tag = 0; tag < 512; tag++)
        if (ctx_listed[tag])
          ctx_read(tag);
      for (int index = 0; index < 2048; index++)
        if (pfl_listed[index])
          pfl_read(index);
      registers_done();
      for (int tag = 0; tag < 512; tag++)
        if (ctx_listed[tag]) begin
          logic [255:0] entry;
          for (int part = 0; part < 8; part++)
            entry[32 * part +: 32] = readings.pop_front();
          if (entry !== ctx_image[tag])
            error($sformatf("context entry %0d reads back %h, written %h", tag, entry, ctx_image[tag]));
        end
      for (int index = 0; index < 2048; index++)
        if (pfl_listed[index]) begin
          logic [38:0] frame;
          frame[31:0] = readings.pop_front();
          frame[38:32] = readings.pop_front()[6:0];
          if (frame !== pfl_image[index])
            error($sformatf("page frame %0d reads back %h, written %h", index, frame, pfl_image[index]));
        end
      $display("cycle %0d: windows read back", cycle);
    end
  endtask

  task automatic read_counters(output logic [31:0] values [16]);
    readings.delete();
    for (int index = 0; index < 16; index++)
      reg_read(REG_COUNTERS + 12'(4 * index));
    registers_done();
    for (int index = 0; index < 16; index++)
      values[index] = readings.pop_front();
  endtask

  // Compare counters with the case, counted from a base
  task automatic check_counters(input bit exact);
    logic [31:0] values [16];
    string names [4] = '{"ESC_COUNT", "PDU_COUNT", "OTHER_COUNT", "ERROR_COUNT"};
    read_counters(values);
    for (int index = 0; index < 16; index++) begin
      logic [31:0] counted = values[index] - counter_base[index];
      if (exact ? counted != meta[19 + index] : counted > meta[19 + index])
        error($sformatf("%s[%0d] counted %0d, expected %s%0d", names[index / 4], index % 4, counted,
                        exact ? "" : "at most ", meta[19 + index]));
    end
  endtask

  // Compare the host memory with the case's image
  task automatic check_host();
    bit expected_keys [longint];
    int matched = 0;
    int extra = 0;
    for (int line = 0; line < host_lines; line++) begin
      logic [63:0] address = host_expected[line][207:144];
      logic [15:0] strobe = host_expected[line][143:128];
      logic [127:0] data = host_expected[line][127:0];
      longint key = u_host.mask_high ? longint'(address[50:4]) : longint'(address[63:4]);
      expected_keys[key] = 1;
      if (!u_host.memory_strb.exists(key)) begin
        error($sformatf("host word %h was never written", address));
        continue;
      end
      if (u_host.memory_strb[key] != strobe) begin
        error($sformatf("host word %h written under strobes %h, expected %h", address, u_host.memory_strb[key],
                        strobe));
        continue;
      end
      for (int lane = 0; lane < 16; lane++)
        if (strobe[lane] && u_host.memory_data[key][8 * lane +: 8] != data[8 * lane +: 8]) begin
          error($sformatf("host word %h holds %h, expected %h (strobes %h)", address, u_host.memory_data[key],
                          data, strobe));
          break;
        end
      matched++;
    end
    foreach (u_host.memory_strb[key])
      if (!expected_keys.exists(key)) begin
        extra++;
        if (extra <= 5)
          error($sformatf("host word %h written outside the expected image", key << 4));
      end
    $display("cycle %0d: host image %0d of %0d words match, %0d written outside", cycle, matched, host_lines, extra);
  endtask

  // Traffic settings
  task automatic set_payload(input int gap_percent, input int long_gap_per_mille);
    u_pay0.gap_percent = gap_percent;
    u_pay1.gap_percent = gap_percent;
    u_pay2.gap_percent = gap_percent;
    u_pay3.gap_percent = gap_percent;
    u_pay0.long_gap_per_mille = long_gap_per_mille;
    u_pay1.long_gap_per_mille = long_gap_per_mille;
    u_pay2.long_gap_per_mille = long_gap_per_mille;
    u_pay3.long_gap_per_mille = long_gap_per_mille;
  endtask

  task automatic set_axi(input int ready_percent, input int stall_per_mille, input int stall_max, input int b_delay_max,
                         input int cpl_percent);
    u_host.aw_ready_percent = ready_percent;
    u_host.w_ready_percent = ready_percent;
    u_host.stall_per_mille = stall_per_mille;
    u_host.stall_max = stall_max;
    u_host.b_delay_min = 1;
    u_host.b_delay_max = b_delay_max;
    cpl_ready_percent = cpl_percent;
  endtask

  task automatic enable_payload(input bit on);
    @(negedge clk_core);
    u_pay0.enabled = on;
    u_pay1.enabled = on;
    u_pay2.enabled = on;
    u_pay3.enabled = on;
  endtask

  function automatic bit payload_done();
    return u_pay0.finished() && u_pay1.finished() && u_pay2.finished() && u_pay3.finished();
  endfunction

  function automatic bit completions_done();
    for (int slice = 0; slice < 4; slice++)
      if (cpl_seen[slice] < cpl_lines[slice])
        return 0;
    return 1;
  endfunction

  function automatic int words_total();
    return pay_lines[0] + pay_lines[1] + pay_lines[2] + pay_lines[3];
  endfunction

  function automatic int words_taken();
    return u_pay0.next + u_pay1.next + u_pay2.next + u_pay3.next;
  endfunction

  // Wait until every word is taken, every completion given and the write channel idle
  task automatic wait_case_done(input longint budget);
    longint start = cycle;
    longint moved = cycle;
    int progress = 0;
    while (!(payload_done() && completions_done() && u_host.idle() && cycle - u_host.last_activity > 200)) begin
      @(negedge clk_core);

      // Give up after the budget, or after 20000 cycles without a word, a beat or a completion
      if (words_taken() + int'(u_host.beats_taken) + cpl_seen[0] + cpl_seen[1] + cpl_seen[2] + cpl_seen[3] != progress) begin
        progress = words_taken() + int'(u_host.beats_taken) + cpl_seen[0] + cpl_seen[1] + cpl_seen[2] + cpl_seen[3];
        moved = cycle;
      end
      if (cycle - start > budget || cycle - moved > 20000) begin
        error($sformatf("case %s not finished after %0d cycles: words %0d of %0d, completions %0d %0d %0d %0d",
                        case_name, cycle - start, words_taken(), words_total(), cpl_seen[0], cpl_seen[1], cpl_seen[2],
                        cpl_seen[3]));
        for (int slice = 0; slice < 4; slice++)
          if (cpl_seen[slice] < cpl_lines[slice])
            $display("slice %0d waits for completion %h, ready %0d", slice,
                     cpl_expected[slice * CPL_MAX + cpl_seen[slice]], pay_ready[slice]);
        $display("write channel: %0d outstanding, %0d bursts open, %0d responses queued, cpl_valid %0d, last activity at cycle %0d",
                 u_host.outstanding, u_host.bursts.size(), u_host.responses_queued(), cpl_valid, u_host.last_activity);
        return;
      end
    end
    $display("cycle %0d: case %s finished in %0d cycles", cycle, case_name, cycle - start);
  endtask

  // Start checking a case from a clean host memory and counter base
  task automatic arm_case();
    u_host.clear();
    for (int slice = 0; slice < 4; slice++)
      cpl_seen[slice] = 0;
    cpl_checking = 1;
    reg_write(REG_STATUS, 32'hF);
    read_counters(counter_base);
  endtask

  // Check STATUS after a case
  // No escape sets a STATUS bit in this stepping, and writing 1 to the reserved bits changes nothing.
  task automatic check_status(input bit exact);
    reg_expect(REG_STATUS, 32'h0, "STATUS after the case's escapes");
    reg_write(REG_STATUS, 32'hF);
    reg_expect(REG_STATUS, 32'h0, "STATUS after writing 1 to its bits");
    registers_done();
  endtask

  task automatic check_case(input bit exact_counters);
    check_counters(exact_counters);
    check_status(exact_counters);
    check_host();
  endtask

  // Run a whole case with the current settings
  task automatic run_case(input string name, input bit read_back);
    load_case(name);
    if (total_errors() > 0)
      return;

    // Leave a case with stop lines to its own task, since its expected results need the writes at the stops
    if (stop_lines.or() != 0) begin
      $display("case %s has stop lines and is not played whole", name);
      return;
    end
    if (test == "write_error")
      fail_first_frames();
    program_case(read_back);
    arm_case();
    if (test == "workload" || test == "bank_rate")
      set_stops(0, 0, 0, 0);
    enable_payload(1);
    if (test == "b2b")
      for (int slice = 0; slice < 4; slice++)
        pause_slices(slice);
    if (test == "workload" || test == "bank_rate")
      play_rounds();
    wait_case_done(case_budget());
    enable_payload(0);
    check_case(1);
  endtask

  // Slice enables in mid-traffic
  localparam int ENABLE_REACH = 16;
  localparam int PAUSE_CYCLES = 4000;
  bit pausing = 0;
  longint pause_from = 0;

  // Refuse new PDUs while disabled
  always @(posedge clk_core)
    if (pausing && cycle > pause_from)
      for (int slice = 0; slice < 4; slice++)
        if (pay_valid[slice] && pay_ready[slice] && pay_first[slice])
          error($sformatf("slice %0d took the first word of a PDU while disabled", slice));

  // Words left in the PDU that the slice is inside, 0 between PDUs
  function automatic int words_left(input int slice);
    int next = pay_next(slice);
    int left = 0;
    if (next == 0 || next >= pay_lines[slice] || pay_word(slice, next - 1)[141])
      return 0;
    for (int line = next; line < pay_lines[slice]; line++) begin
      left++;
      if (pay_word(slice, line)[141])
        break;
    end
    return left;
  endfunction

  // Disable every slice while one of them is inside a long PDU, then enable them again
  task automatic pause_slices(input int target);
    int start_at = words_total() * (target + 1) / 5;
    bit found = 0;
    while (words_taken() < start_at && !payload_done())
      @(negedge clk_core);

    // Wait for the target slice to be well inside a PDU
    for (int wait_cycles = 0; wait_cycles < 5000 && !found; wait_cycles++) begin
      found = words_left(target) >= 40;
      if (!found)
        @(negedge clk_core);
    end
    if (!found)
      $display("note: slice %0d was never found inside a PDU of 40 words or more", target);

    // Disable and let every PDU in progress end
    reg_write(REG_CONTROL, 32'h0);
    registers_done();
    pause_from = cycle + ENABLE_REACH;
    pausing = 1;
    $display("cycle %0d: slices disabled, slice %0d at word %0d with %0d words of its PDU left", cycle, target,
             pay_next(target), words_left(target));
    repeat (PAUSE_CYCLES) @(negedge clk_core);
    for (int slice = 0; slice < 4; slice++)
      if (words_left(slice) != 0)
        error($sformatf("disabled slice %0d stopped inside a PDU, %0d words before its end", slice,
                        words_left(slice)));
    pausing = 0;
    reg_write(REG_CONTROL, meta[18]);
    registers_done();
    $display("cycle %0d: slices enabled again at words %0d %0d %0d %0d", cycle, pay_next(0), pay_next(1), pay_next(2),
             pay_next(3));
  endtask

  // First line and start delay of a slice in a round
  function automatic int round_line(input int round, input int slice);
    return round < rounds ? int'(starts[1 + 4 * round + slice][47:16]) : pay_lines[slice];
  endfunction

  function automatic int round_delay(input int round, input int slice);
    return int'(starts[1 + 4 * round + slice][15:0]);
  endfunction

  // Round of the PDU that starts at a line
  function automatic int round_of(input int slice, input int line);
    int round = 0;
    while (round + 1 < rounds && line >= round_line(round + 1, slice))
      round++;
    return round;
  endfunction
  // Stop each stream before the given line
  task automatic set_stops(input int line0, input int line1, input int line2, input int line3);
    u_pay0.stop_at = line0;
    u_pay1.stop_at = line1;
    u_pay2.stop_at = line2;
    u_pay3.stop_at = line3;
  endtask

  // Wait until every stream stands at its stop line and the write port has been idle for a while
  task automatic wait_streams_stopped(input int quiet_cycles, input int budget, input string what);
    longint quiet_from = cycle;
    for (int wait_cycles = 0; wait_cycles < budget && cycle - quiet_from < quiet_cycles; wait_cycles++) begin
      @(negedge clk_core);
      if (!(u_pay0.next == u_pay0.stop_at && u_pay1.next == u_pay1.stop_at && u_pay2.next == u_pay2.stop_at
            && u_pay3.next == u_pay3.stop_at && u_host.idle() && !m_axi_wvalid))
        quiet_from = cycle;
    end
    if (cycle - quiet_from < quiet_cycles)
      error(what);
  endtask

  // Start each round once the previous one is written, every stream after its own delay
  task automatic play_rounds();
    if (rounds == 0)
      error("the workload lists no rounds");
    for (int round = 0; round < rounds; round++) begin
      int latest = 0;
      wait_streams_stopped(100, 40000, $sformatf("workload not taken, written and quiet before round %0d", round));
      for (int slice = 0; slice < 4; slice++) begin
        if (!pay_ready[slice])
          error($sformatf("slice %0d not ready for round %0d", slice, round));
        if (round_delay(round, slice) > latest)
          latest = round_delay(round, slice);
      end
      $display("cycle %0d: round %0d starts at words %0d %0d %0d %0d after %0d %0d %0d %0d cycles", cycle, round,
               round_line(round, 0), round_line(round, 1), round_line(round, 2), round_line(round, 3),
               round_delay(round, 0), round_delay(round, 1), round_delay(round, 2), round_delay(round, 3));
      for (int elapsed = 0; elapsed <= latest; elapsed++) begin
        if (round_delay(round, 0) == elapsed)
          u_pay0.stop_at = round_line(round + 1, 0);
        if (round_delay(round, 1) == elapsed)
          u_pay1.stop_at = round_line(round + 1, 1);
        if (round_delay(round, 2) == elapsed)
          u_pay2.stop_at = round_line(round + 1, 2);
        if (round_delay(round, 3) == elapsed)
          u_pay3.stop_at = round_line(round + 1, 3);
        if (elapsed < latest)
          @(negedge clk_core);
      end
    end
  endtask

  // Answer SLVERR for every write into a page frame of a command, which then completes with WRITE
  function automatic void fail_frames(input int tag, input bit every_page);
    int index = int'(ctx_image[tag][90:80]);
    int pages = 0;
    do begin
      u_host.error_frames[pfl_image[index]] = 1;
      index = (index + 1) % 2048;
      pages++;
    end while (every_page && pfl_listed[index]);

    for (int slice = 0; slice < 4; slice++)
      for (int line = 0; line < cpl_lines[slice]; line++)
        if (cpl_expected[slice * CPL_MAX + line][8:0] == 9'(tag)
            && cpl_expected[slice * CPL_MAX + line][15:12] == ST_OK)
          cpl_expected[slice * CPL_MAX + line][15:12] = ST_WRITE;
    $display("write responses to %0d page frames of tag %0d answer SLVERR", pages, tag);
  endfunction

  // Fail the first page frame of each slice's first command
  function automatic void fail_first_frames();
    u_host.error_frames.delete();
    for (int slice = 0; slice < 4; slice++)
      if (cpl_lines[slice] > 0)
        fail_frames(int'(cpl_expected[slice * CPL_MAX][8:0]), 0);
  endfunction

  // Commands of b2b whose PDUs alternate with the short PDUs of another command on the same slice
  localparam int FAILING_TAGS = 3;
  localparam int FAILING_TAG [FAILING_TAGS] = '{'h090, 'h091, 'h092};

  // Fail every write of the alternating commands while completions are held back
  // The slices then queue done events of failing and clean commands together, and every response comes
  // in before the first of them is released.
  task automatic test_held_errors();
    longint still_from;
    int progress = -1;
    load_case("b2b");
    if (total_errors() > 0)
      return;
    u_host.error_frames.delete();
    foreach (FAILING_TAG[index])
      fail_frames(FAILING_TAG[index], 1);
    program_case(0);
    arm_case();
    cpl_hold = 1;
    enable_payload(1);

    // Wait until words, beats and responses have stopped for 500 cycles
    still_from = cycle;
    for (int wait_cycles = 0; wait_cycles < 40000 && cycle - still_from < 500; wait_cycles++) begin
      @(negedge clk_core);
      if (words_taken() + int'(u_host.beats_taken) + u_host.outstanding != progress || !u_host.idle()) begin
        progress = words_taken() + int'(u_host.beats_taken) + u_host.outstanding;
        still_from = cycle;
      end
    end
    $display("cycle %0d: completions released with words %0d %0d %0d %0d taken, cpl_valid %0d", cycle,
             u_pay0.next, u_pay1.next, u_pay2.next, u_pay3.next, cpl_valid);
    cpl_hold = 0;

    wait_case_done(case_budget());
    enable_payload(0);
    check_case(1);
    $display("cycle %0d: %0d bursts answered SLVERR in both cases", cycle, u_host.errors_answered);
  endtask

  // Line after the first PDU of a slice's stream
  function automatic int first_pdu_end(input int slice);
    for (int line = 0; line < pay_lines[slice]; line++)
      if (pay_word(slice, line)[141])
        return line + 1;
    return pay_lines[slice];
  endfunction

  // Give up a command on each slice with a partial block held, write its context entry again, then run the
  // next command of the tag
  task automatic test_given_up();
    load_case("given_up");
    if (total_errors() > 0)
      return;
    program_case(0);
    arm_case();
    set_stops(first_pdu_end(0), first_pdu_end(1), first_pdu_end(2), first_pdu_end(3));
    enable_payload(1);

    // Wait for the given-up PDUs and their writes
    wait_streams_stopped(400, 20000, "given-up PDUs not taken and written");

    // Write the entries again for the next commands, then send the rest
    for (int slice = 0; slice < 4; slice++) begin
      int tag = int'(pay_word(slice, 0)[72:64]);
      ctx_write(tag, ctx_image[tag]);
    end
    registers_done();
    $display("cycle %0d: given-up PDUs written, context entries written again", cycle);
    set_stops(pay_lines[0], pay_lines[1], pay_lines[2], pay_lines[3]);
    wait_case_done(case_budget());
    enable_payload(0);
    check_case(1);
  endtask

  // Give up a command on each of slices 0 to 2 with its writes unanswered, write the page frames and context
  // entries again for the next commands of the tags, and only then answer the writes
  // The writes of slices 1 and 2 fail, and the given-up blocks of slices 0 and 2 fail their guards. Neither
  // error may reach the completion of the next command of the tag.
  localparam logic [3:0] LATE_FAILING_IDS = 4'b0110;

  task automatic test_given_up_late();
    longint quiet_from;
    int held;
    int answered_before = u_host.errors_answered;
    load_case("given_up_late");
    if (total_errors() > 0)
      return;
    u_host.error_frames.delete();
    program_case(0);
    arm_case();
    u_host.hold_b = 1;
    u_host.error_ids = LATE_FAILING_IDS;
    set_stops(int'(stop_lines[0]), int'(stop_lines[1]), int'(stop_lines[2]), int'(stop_lines[3]));
    enable_payload(1);

    // Wait until every given-up word is taken and every beat written
    quiet_from = cycle;
    for (int wait_cycles = 0; wait_cycles < 20000 && cycle - quiet_from < 300; wait_cycles++) begin
      @(negedge clk_core);
      if (!(u_pay0.next == u_pay0.stop_at && u_pay1.next == u_pay1.stop_at && u_pay2.next == u_pay2.stop_at
            && u_pay3.next == u_pay3.stop_at && u_host.bursts.size() == 0 && !m_axi_awvalid && !m_axi_wvalid))
        quiet_from = cycle;
    end
    if (cycle - quiet_from < 300)
      error("given-up PDUs not taken and written");
    held = u_host.outstanding;
    if (held == 0 || u_host.responses_queued() != held)
      error($sformatf("%0d writes outstanding, %0d responses held back", held, u_host.responses_queued()));
    $display("cycle %0d: given-up PDUs written, %0d write responses held back", cycle, held);

    // Write the page frames, then the context entries
    for (int index = 0; index < 2048; index++)
      if (pfl_listed[index])
        pfl_write(index, pfl_image[index]);
    for (int tag = 0; tag < 512; tag++)
      if (ctx_listed[tag])
        ctx_write(tag, ctx_image[tag]);
    registers_done();
    if (u_host.outstanding != held)
      error($sformatf("%0d of %0d held writes answered before the context writes ended", held - u_host.outstanding,
                      held));
    $display("cycle %0d: page frames and context entries written again", cycle);

    // Answer the held writes and run the next commands
    u_host.error_ids = '0;
    u_host.hold_b = 0;
    set_stops(pay_lines[0], pay_lines[1], pay_lines[2], pay_lines[3]);
    wait_case_done(case_budget());
    enable_payload(0);
    check_case(1);
    if (u_host.errors_answered == answered_before)
      error("no given-up write was answered SLVERR");
    $display("cycle %0d: %0d given-up bursts answered SLVERR", cycle, u_host.errors_answered - answered_before);
  endtask

  // Allow six cycles a word
  function automatic longint case_budget();
    return longint'(words_total()) * 6 + 30000;
  endfunction

  // Power-up with every reset released together
  task automatic power_up();
    rst_core_n = 0;
    rst_cfg_n = 0;
    rst_dma_n = 0;
    repeat (16) @(negedge clk_core);
    rst_dma_n = 1;
    rst_core_n = 1;
    rst_cfg_n = 1;
    wait_core_out();
    u_host.armed = 1;
    $display("cycle %0d: resets released", cycle);
  endtask

  task automatic wait_core_out();
    longint start = cycle;
    while (core_held) begin
      @(negedge clk_core);
      if (cycle - start > 5000) begin
        error("core did not leave reset within 5000 cycles");
        return;
      end
    end
  endtask

  task automatic assert_core_reset();
    @(negedge clk_core);
    rst_core_n = 0;
    u_pay0.enabled = 0;
    u_pay1.enabled = 0;
    u_pay2.enabled = 0;
    u_pay3.enabled = 0;
    cpl_checking = 0;
    $display("cycle %0d: core reset asserted, %0d writes outstanding, %0d bursts open, AW %s, W %s", cycle,
             u_host.outstanding, u_host.bursts.size(), m_axi_awvalid ? "offered" : "idle",
             m_axi_wvalid ? "offered" : "idle");
  endtask

  // Finish the drain checks once the core is out of reset
  task automatic end_drain();
    wait_core_out();
    $display("cycle %0d: drain sent %0d beats with zero strobes", cycle, u_host.drain_zero_beats);
  endtask

  // Registers that a register reset returns to their defaults
  localparam int RESET_REGS = 18;
  localparam logic [11:0] RESET_ADDRESS [RESET_REGS] = '{
    REG_ID, REG_CONTROL, REG_STATUS, REG_ADDR_HI, REG_CTX_INDEX, REG_CTX_COMMAND,
    12'h120, 12'h124, 12'h128, 12'h12C, 12'h130, 12'h134, 12'h138, 12'h13C,
    REG_PFL_INDEX, REG_PFL_COMMAND, REG_PFL_DATA_LO, REG_PFL_DATA_HI};
  localparam logic [31:0] RESET_VALUE [RESET_REGS] = '{
    ID_A0, 32'hF, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
    32'h0, 32'h0, 32'h0, 32'h0};

  task automatic check_defaults(input string what);
    for (int index = 0; index < RESET_REGS; index++)
      reg_expect(RESET_ADDRESS[index], RESET_VALUE[index], what);
    registers_done();
  endtask

  // Write other values into the registers that hold data, CONTROL and ADDR_HI only when asked
  task automatic write_nondefault(input bit control);
    for (int index = 1; index < RESET_REGS; index++) begin
      logic [11:0] address = RESET_ADDRESS[index];
      if (address == REG_STATUS || address == REG_CTX_COMMAND || address == REG_PFL_COMMAND)
        continue;
      if (!control && (address == REG_CONTROL || address == REG_ADDR_HI))
        continue;
      reg_write(address, address == REG_CONTROL ? 32'h5 : 32'h5A5A0000 | 32'(address));
    end
    registers_done();
  endtask

  // Read a register from the first clk_cfg edge after a reset
  task automatic first_access(input string what);
    u_lite.first_accept_after_reset = -1;
    reg_expect(REG_ID, ID_A0, {what, ", first read"});
    registers_done();
    $display("cycle %0d: %s, first register read accepted at cycle %0d", cycle, what,
             u_lite.first_accept_after_reset);
  endtask

  // Sustained throughput with the write channel always ready
  task automatic report_block_cycles(input string name, output real worst);
    worst = 0;

    // Mean cycles between first words of blocks, per slice and round over its long PDUs
    for (int slice = 0; slice < 4; slice++) begin
      int count = int'(meta[35 + slice]);
      longint span [ROUNDS_MAX] = '{default: 0};
      longint steps [ROUNDS_MAX] = '{default: 0};
      int group_start = 0;
      int pdu_of_previous = -1;
      if (count < 2)
        continue;
      $readmemh($sformatf("tests/cases/%s/blocks%0d.hex", name, slice), blocks, 0, count - 1);
      for (int index = 0; index <= count; index++) begin
        int pdu = -1;
        if (index < count)
          for (int line = int'(blocks[index]); line >= 0; line--)
            if (pay_word(slice, line)[142]) begin
              pdu = line;
              break;
            end
        if (index == count || (index > 0 && pdu != pdu_of_previous)) begin
          int last = index - 1;
          int round = round_of(slice, pdu_of_previous);
          if (last > group_start) begin
            longint group_span = pay_accepted(slice, int'(blocks[last])) - pay_accepted(slice, int'(blocks[group_start]));
            $display("slice %0d PDU at word %0d: %0d blocks, %.3f cycles a block", slice, pdu_of_previous,
                     last - group_start + 1, real'(group_span) / real'(last - group_start));
            span[round] += group_span;
            steps[round] += last - group_start;
          end
          group_start = index;
        end
        pdu_of_previous = pdu;
      end
      for (int round = 0; round < rounds; round++)
        if (steps[round] == 0) begin
          error($sformatf("slice %0d has no long PDU in round %0d", slice, round));
        end else begin
          $display("slice %0d, round %0d: %0d block intervals, %.3f cycles a block", slice, round, steps[round],
                   real'(span[round]) / real'(steps[round]));
          if (real'(span[round]) / real'(steps[round]) > worst)
            worst = real'(span[round]) / real'(steps[round]);
        end
    end
    for (int slice = 0; slice < 4; slice++)
      if (meta[35 + slice] < 2)
        error($sformatf("slice %0d has no block starts to measure", slice));
    if (worst == 0)
      error("no block spans to measure");
    $display("FIGURE block_cycles %.3f", worst);
  endtask

  // Core reset with a burst open, writes outstanding and offers waiting
  task automatic test_reset_core();
    logic [1:0] write_resp;
    bit write_aborted;
    string name = "formats";
    load_case(name);
    program_case(0);

    // Round 0 stops W inside a burst; round 1 resets with a whole burst offered and not taken;
    // round 2 stops W inside a burst and adds a register reset during the drain
    for (int round = 0; round < 3; round++) begin
      longint bursts_before;
      set_payload(0, 0);
      set_axi(100, 0, 0, 20, 100);
      if (round != 0) begin
        u_pay0.load({"tests/cases/", name, "/pay0.hex"}, pay_lines[0]);
        u_pay1.load({"tests/cases/", name, "/pay1.hex"}, pay_lines[1]);
        u_pay2.load({"tests/cases/", name, "/pay2.hex"}, pay_lines[2]);
        u_pay3.load({"tests/cases/", name, "/pay3.hex"}, pay_lines[3]);
      end
      arm_case();
      enable_payload(1);
      bursts_before = u_host.bursts_taken;
      for (int wait_cycles = 0; wait_cycles < 20000 && u_host.bursts_taken < bursts_before + 8; wait_cycles++)
        @(negedge clk_core);
      u_host.hold_b = 1;
      repeat (20) @(negedge clk_core);

      // Stop W inside a two-beat burst
      if (round != 1) begin
        u_host.w_ready_percent = 40;
        u_host.trapped = 0;
        u_host.trap_armed = 1;
        for (int wait_cycles = 0; !u_host.trapped && wait_cycles < 20000; wait_cycles++)
          @(negedge clk_core);
        if (!u_host.trapped)
          error("no burst of two or more beats to stop in the middle");

        // Take addresses ahead, then hold one
        u_host.aw_ready_percent = 100;
        for (int wait_cycles = 0; wait_cycles < 300 && u_host.bursts.size() < 2; wait_cycles++)
          @(negedge clk_core);
        u_host.hold_aw = 1;
        for (int wait_cycles = 0; wait_cycles < 300 && !m_axi_awvalid; wait_cycles++)
          @(negedge clk_core);
        if (!m_axi_wvalid)
          error("second beat of the stopped burst not offered");
        if (u_host.bursts.size() < 2)
          $display("note: no address taken ahead of its data, so no beat is left unoffered at the reset");
        if (!m_axi_awvalid)
          $display("note: no AW offered while W was stopped");
      end

      // Slow W so that beats pile up, then hold both channels as a burst ends
      if (round == 1) begin
        bit found = 0;
        u_host.w_ready_percent = 20;
        for (int tries = 0; tries < 50 && !found; tries++) begin
          u_host.trapped = 0;
          u_host.last_trap_armed = 1;
          for (int wait_cycles = 0; wait_cycles < 2000 && !(u_host.trapped && m_axi_awvalid); wait_cycles++)
            @(negedge clk_core);
          found = m_axi_awvalid && m_axi_awlen != 0;
          u_host.last_trap_armed = 0;
          u_host.hold_aw = found;
          u_host.hold_w = found;
        end
        if (!found)
          error("no burst of two or more beats offered while the channel was held");
      end
      if (u_host.outstanding < 2)
        error($sformatf("only %0d writes outstanding at the reset", u_host.outstanding));

      // Reset with offers waiting and a register write in flight
      write_resp = 2'b11;
      if (round != 2)
        fork
          u_lite.write(REG_ADDR_HI, meta[17], 4'hF, write_resp, write_aborted);
        join_none
      else
        write_resp = 2'b00;
      repeat (2) @(negedge clk_core);
      assert_core_reset();
      repeat (12) @(negedge clk_core);

      // Assert the register reset while the drain still owes beats and responses
      if (round == 2) begin
        rst_cfg_n = 0;
        repeat (10) @(negedge clk_core);
        rst_cfg_n = 1;
        $display("cycle %0d: register reset during the drain", cycle);
      end

      // Release the channel, then the reset, then the responses
      u_host.aw_ready_percent = 50;
      u_host.w_ready_percent = 50;
      u_host.hold_aw = 0;
      u_host.hold_w = 0;
      repeat (8) @(negedge clk_core);
      rst_core_n = 1;
      $display("cycle %0d: core reset released with write responses held", cycle);
      u_pay0.load({"tests/cases/", name, "/pay0.hex"}, pay_lines[0]);
      u_pay1.load({"tests/cases/", name, "/pay1.hex"}, pay_lines[1]);
      u_pay2.load({"tests/cases/", name, "/pay2.hex"}, pay_lines[2]);
      u_pay3.load({"tests/cases/", name, "/pay3.hex"}, pay_lines[3]);
      u_pay0.enabled = round != 2;
      u_pay1.enabled = round != 2;
      u_pay2.enabled = round != 2;
      u_pay3.enabled = round != 2;
      repeat (60) @(negedge clk_core);
      if (!core_held)
        error("core left reset with write responses still held");
      u_host.hold_b = 0;
      u_host.b_delay_max = 10;

      // Read from the first clk_cfg edge
      first_access("after core reset");
      end_drain();
      if (round == 1 && u_host.drain_zero_beats == 0)
        error("the drain sent no beat with zero strobes for the burst left unoffered");
      u_host.clear();
      for (int slice = 0; slice < 4; slice++)
        cpl_seen[slice] = 0;
      cpl_checking = 1;
      // Program the registers again before the traffic, since the register reset cleared them
      if (round == 2) begin
        check_defaults("after a register reset during the drain");
        program_case(0);
      end
      reg_expect(REG_ADDR_HI, meta[17], "after core reset");
      reg_expect(REG_CONTROL, meta[18], "after core reset");
      read_counters(counter_base);
      u_pay0.enabled = 1;
      u_pay1.enabled = 1;
      u_pay2.enabled = 1;
      u_pay3.enabled = 1;
      if (write_resp != 2'b00)
        error($sformatf("register write in flight at the core reset answered %0d", write_resp));

      // Run the case on the kept memories
      set_payload(10, 1);
      set_axi(70, 2, 100, 40, 70);
      wait_case_done(case_budget());
      enable_payload(0);
      check_case(1);
    end
    if (total_errors() == 0)
      sweep_errors();
  endtask

  // Line of the first PDU with LAST_PDU, where the errors case starts to end its commands
  function automatic int closing_line(input int slice);
    for (int line = 0; line < pay_lines[slice]; line++) begin
      logic [142:0] word = pay_word(slice, line);
      if (word[142] && word[7:0] == PDU_C2H_DATA && word[10])
        return line;
    end
    return pay_lines[slice];
  endfunction

  // Store a first error in every row, reset the core, then end the commands with their clean PDUs
  task automatic sweep_errors();
    load_case("errors");
    program_case(0);
    arm_case();
    set_stops(closing_line(0), closing_line(1), closing_line(2), closing_line(3));
    set_payload(10, 1);
    set_axi(70, 2, 100, 40, 70);
    enable_payload(1);

    // Wait for the opening PDUs and their write responses
    wait_streams_stopped(400, 60000, "opening PDUs of the errors case not taken and written");
    if (cpl_seen[0] + cpl_seen[1] + cpl_seen[2] + cpl_seen[3] != 0)
      error("completion given before any PDU with LAST_PDU");
    $display("cycle %0d: first errors stored, words %0d %0d %0d %0d", cycle, u_pay0.next, u_pay1.next, u_pay2.next,
             u_pay3.next);

    // Reset the core and leave the contexts alone, since a window write clears the stored error of its tag
    assert_core_reset();
    repeat (12) @(negedge clk_core);
    rst_core_n = 1;
    end_drain();
    load_case("errors_end");
    arm_case();
    enable_payload(1);
    wait_case_done(case_budget());
    enable_payload(0);
    check_case(1);
  endtask

  // Register reset alone in mid-traffic
  task automatic test_reset_cfg();
    logic [1:0] resp;
    bit aborted;
    logic [12:0] high;
    string name = "formats";
    set_payload(15, 1);
    set_axi(70, 2, 60, 30, 70);
    load_case(name);
    high = meta[17] != 0 ? 13'(meta[17]) : 13'h0ABC;
    program_case(0);
    reg_write(REG_ADDR_HI, 32'(high));
    u_host.mask_high = 1;
    u_host.addr_hi = high;
    write_nondefault(0);
    arm_case();
    enable_payload(1);
    while (words_taken() < words_total() / 3)
      @(negedge clk_core);

    // Cut a write, hold a read
    fork
      u_lite.write(REG_CTX_DATA, 32'hFEEDF00D, 4'hF, resp, aborted);
    join_none
    repeat (3) @(negedge clk_core);
    rst_cfg_n = 0;
    u_lite.abort = 1;
    $display("cycle %0d: register reset asserted at word %0d of %0d", cycle, words_taken(), words_total());
    repeat (4) @(negedge clk_core);
    u_lite.abort = 0;
    u_lite.first_accept_after_reset = -1;
    reg_expect(REG_CONTROL, 32'hF, "read held through the register reset");
    repeat (10) @(negedge clk_core);
    rst_cfg_n = 1;
    $display("cycle %0d: register reset released", cycle);
    registers_done();
    $display("cycle %0d: first read accepted at cycle %0d", cycle, u_lite.first_accept_after_reset);

    // Check defaults, program again
    check_defaults("after register reset");
    reg_write(REG_ADDR_HI, 32'(high));
    reg_write(REG_CONTROL, meta[18]);
    registers_done();
    for (int index = 0; index < 16; index++)
      counter_base[index] = '0;
    wait_case_done(case_budget());
    enable_payload(0);
    check_case(0);

    // Run the case again to count exactly
    $display("cycle %0d: second pass", cycle);
    arm_case();
    u_pay0.load({"tests/cases/", name, "/pay0.hex"}, pay_lines[0]);
    u_pay1.load({"tests/cases/", name, "/pay1.hex"}, pay_lines[1]);
    u_pay2.load({"tests/cases/", name, "/pay2.hex"}, pay_lines[2]);
    u_pay3.load({"tests/cases/", name, "/pay3.hex"}, pay_lines[3]);
    enable_payload(1);
    wait_case_done(case_budget());
    enable_payload(0);
    check_case(1);
  endtask

  // Data registers with their writable bits
  localparam int DATA_REGS = 13;
  localparam logic [11:0] DATA_ADDRESS [DATA_REGS] = '{
    12'h120, 12'h124, 12'h128, 12'h12C, 12'h130, 12'h134, 12'h138, 12'h13C,
    REG_PFL_DATA_LO, REG_PFL_DATA_HI, REG_CTX_INDEX, REG_PFL_INDEX, REG_ADDR_HI};
  localparam logic [31:0] DATA_MASK [DATA_REGS] = '{
    '1, '1, '1, '1, '1, '1, '1, '1, '1, 32'h7F, 32'h1FF, 32'h7FF, 32'h1FFF};

  // Write the data registers in both orders and with partial strobes, reading all of them after each pass
  task automatic check_register_writes();
    logic [31:0] expected [DATA_REGS];
    logic [1:0] resp;
    bit aborted;
    for (int pass = 0; pass < 3; pass++) begin
      for (int step = 0; step < DATA_REGS; step++) begin
        int index;
        logic [31:0] value;
        logic [3:0] strobes;
        index = pass == 1 ? DATA_REGS - 1 - step : step;
        value = $urandom();
        strobes = pass == 2 ? 4'(index % 15 + 1) : 4'hF;
        u_lite.write(DATA_ADDRESS[index], value, strobes, resp, aborted);
        if (aborted || resp != 2'b00)
          error($sformatf("write to register %h failed", DATA_ADDRESS[index]));
        for (int lane = 0; lane < 4; lane++)
          if (strobes[lane])
            expected[index][8 * lane +: 8] = value[8 * lane +: 8];
      end
      for (int index = 0; index < DATA_REGS; index++)
        reg_expect(DATA_ADDRESS[index], expected[index] & DATA_MASK[index],
                   $sformatf("register writes, pass %0d", pass));
      registers_done();
    end
    $display("cycle %0d: data registers written and read back in three passes", cycle);
  endtask

  // Both resets in three orders, then with a write response pending
  task automatic test_reset_both();
    logic [31:0] values [16];
    logic [1:0] pending_resp;
    bit pending_aborted;
    first_access("after power-up");
    check_defaults("after power-up");
    check_register_writes();

    // Register reset inside a core reset, released ahead of it, and released with it
    for (int order = 0; order < 3; order++) begin
      string what = order == 0 ? "a register reset inside a core reset"
                  : order == 1 ? "a register reset released ahead of the core reset"
                  : "both resets released together";
      write_nondefault(1);
      assert_core_reset();
      if (order == 0)
        repeat (6) @(negedge clk_core);
      rst_cfg_n = 0;
      repeat (order == 2 ? 12 : 10) @(negedge clk_core);
      if (order != 2) begin
        rst_cfg_n = 1;
        repeat (order == 0 ? 10 : 20) @(negedge clk_core);
      end
      rst_cfg_n = 1;
      rst_core_n = 1;
      $display("cycle %0d: %s", cycle, what);
      first_access({"after ", what});
      end_drain();
      check_defaults({"after ", what});
    end

    // Hold a write response, stop clk_cfg with a core reset, then add the register reset
    write_nondefault(1);
    u_lite.hold_b = 1;
    write_pending = 1;
    fork
      begin
        u_lite.write(REG_ADDR_HI, 32'h0000_1234, 4'hF, pending_resp, pending_aborted);
        write_pending = 0;
      end
    join_none
    for (int wait_cycles = 0; wait_cycles < 200 && !s_axil_bvalid; wait_cycles++)
      @(negedge clk_core);
    if (!s_axil_bvalid)
      error("no write response offered while bready was held");
    assert_core_reset();
    repeat (8) @(negedge clk_core);
    if (!s_axil_bvalid)
      error("write response withdrawn by a core reset alone");
    rst_cfg_n = 0;
    u_lite.abort = 1;
    repeat (12) @(negedge clk_core);
    rst_cfg_n = 1;
    rst_core_n = 1;
    $display("cycle %0d: both resets with a write response pending", cycle);
    for (int wait_cycles = 0; wait_cycles < 200 && write_pending; wait_cycles++)
      @(negedge clk_core);
    if (write_pending || !pending_aborted)
      error("write response pending at the register reset was given after it");
    u_lite.abort = 0;
    u_lite.hold_b = 0;
    first_access("after both resets with a write response pending");
    end_drain();
    check_defaults("after both resets with a write response pending");
    read_counters(values);
    foreach (values[index])
      if (values[index] != 0)
        error($sformatf("counter %0d reads %0d after the register reset", index, values[index]));
  endtask

  // Restart the loaded case's payload streams
  task automatic reload_payload();
    u_pay0.load({case_folder, "pay0.hex"}, pay_lines[0]);
    u_pay1.load({case_folder, "pay1.hex"}, pay_lines[1]);
    u_pay2.load({case_folder, "pay2.hex"}, pay_lines[2]);
    u_pay3.load({case_folder, "pay3.hex"}, pay_lines[3]);
  endtask

  // Tag and page-frame index that the loaded case leaves unused
  function automatic int free_tag();
    find_pdu_tags();
    for (int tag = 511; tag >= 0; tag--)
      if (!ctx_listed[tag] && !pdu_tag[tag])
        return tag;
    error("the case leaves no context entry unused");
    return 0;
  endfunction

  function automatic int free_frame();
    for (int index = 2047; index >= 0; index--)
      if (!pfl_listed[index])
        return index;
    error("the case leaves no page frame unused");
    return 0;
  endfunction

  function automatic string window_name(input bit pfl);
    return pfl ? "page frame" : "context entry";
  endfunction

  function automatic logic [255:0] window_value(input bit pfl);
    logic [255:0] value;
    for (int part = 0; part < 8; part++)
      value[32 * part +: 32] = $urandom();
    return pfl ? 256'(value[38:0]) : value;
  endfunction

  // Write one entry through its window and wait for the command to end
  task automatic window_write(input bit pfl, input int index, input logic [255:0] value);
    if (pfl)
      pfl_write(index, value[38:0]);
    else
      ctx_write(index, value);
    wait_window(pfl ? REG_PFL_COMMAND : REG_CTX_COMMAND);
    registers_done();
  endtask

  // Read the window's data registers
  task automatic window_data(input bit pfl, output logic [255:0] value);
    readings.delete();
    if (pfl) begin
      reg_read(REG_PFL_DATA_LO);
      reg_read(REG_PFL_DATA_HI);
    end else begin
      for (int part = 0; part < 8; part++)
        reg_read(REG_CTX_DATA + 12'(4 * part));
    end
    registers_done();
    value = '0;
    if (pfl) begin
      value[31:0] = readings.pop_front();
      value[38:32] = readings.pop_front()[6:0];
    end else begin
      for (int part = 0; part < 8; part++)
        value[32 * part +: 32] = readings.pop_front();
    end
  endtask

  // Read one entry through its window
  task automatic window_read(input bit pfl, input int index, output logic [255:0] value);
    if (pfl)
      pfl_read(index);
    else
      ctx_read(index);
    registers_done();
    window_data(pfl, value);
  endtask

  // Load the data registers and the index of a window write, without its command
  task automatic window_stage(input bit pfl, input int index, input logic [255:0] value);
    if (pfl) begin
      reg_write(REG_PFL_DATA_LO, value[31:0]);
      reg_write(REG_PFL_DATA_HI, {25'd0, value[38:32]});
      reg_write(REG_PFL_INDEX, 32'(index));
    end else begin
      for (int part = 0; part < 8; part++)
        reg_write(REG_CTX_DATA + 12'(4 * part), value[32 * part +: 32]);
      reg_write(REG_CTX_INDEX, 32'(index));
    end
    registers_done();
  endtask

  // Window command offered on its own, with its answer kept for later
  logic [1:0] command_resp;
  bit command_aborted;
  bit command_answered = 1;

  typedef enum int {RESET_CORE, RESET_DMA, RESET_CFG} reset_kind_t;

  task automatic drop_reset(input reset_kind_t kind);
    case (kind)
      RESET_CORE: rst_core_n = 0;
      RESET_DMA: rst_dma_n = 0;
      default: begin
        rst_cfg_n = 0;
        u_lite.abort = 1;
      end
    endcase
  endtask

  // Offer a window command with a reset falling 3 cycles before the offer or later
  // The command is queued just after a clk_cfg edge, so that the master offers it at the next edge, two cycles
  // later.
  task automatic offer_command(input bit pfl, input logic [31:0] command, input reset_kind_t kind, input int fall);
    registers_done();
    do
      @(posedge clk_core);
    while (!cfg_phase);
    repeat (2)
      @(negedge clk_core);
    if (fall < -2)
      drop_reset(kind);
    @(negedge clk_core);
    command_answered = 0;
    fork
      begin
        u_lite.write(pfl ? REG_PFL_COMMAND : REG_CTX_COMMAND, command, 4'hF, command_resp, command_aborted);
        command_answered = 1;
      end
    join_none
    if (fall >= -2) begin
      repeat (fall + 2)
        @(negedge clk_core);
      drop_reset(kind);
    end
  endtask

  // Record where the master raised awvalid
  longint awvalid_rose_at = 0;

  always @(posedge s_axil_awvalid)
    awvalid_rose_at = cycle;

  task automatic wait_command(input string what);
    for (int wait_cycles = 0; wait_cycles < 400 && !command_answered; wait_cycles++)
      @(negedge clk_core);
    if (!command_answered)
      error($sformatf("%s: window command not answered", what));
    else if (command_aborted || command_resp != 2'b00)
      error($sformatf("%s: window command answered %0d, aborted %0d", what, command_resp, command_aborted));
  endtask

  // Busy of both windows, clear 40 cycles after the core left reset
  task automatic check_not_busy(input string what);
    while (cycle < core_out_at + 40)
      @(negedge clk_core);
    readings.delete();
    reg_read(REG_CTX_COMMAND);
    reg_read(REG_PFL_COMMAND);
    registers_done();
    if (readings[0][31])
      error($sformatf("%s: CTX_COMMAND reads %h, busy 40 cycles after the core left reset", what, readings[0]));
    if (readings[1][31])
      error($sformatf("%s: PFL_COMMAND reads %h, busy 40 cycles after the core left reset", what, readings[1]));
  endtask

  // Entry old or new after a cut write, then a later write read back through the window
  // An old value that an earlier failure left unknown lets the entry read anything.
  task automatic check_cut_entry(input bit pfl, input int index, input logic [255:0] old_value, input bit old_known,
                                 input logic [255:0] new_value, input string what, output logic [255:0] later);
    logic [255:0] value;
    later = window_value(pfl);
    window_read(pfl, index, value);
    if (old_known && value !== old_value && value !== new_value)
      error($sformatf("%s: %s %0d reads %h, neither old %h nor new %h", what, window_name(pfl), index, value,
                      old_value, new_value));
    window_write(pfl, index, later);
    window_read(pfl, index, value);
    if (value !== later)
      error($sformatf("%s: %s %0d reads %h after a later window write of %h", what, window_name(pfl), index, value,
                      later));
    later = value;
  endtask

  // Read from the first clk_cfg edge after the core leaves reset, accepted at the end of that clk_cfg cycle
  task automatic first_access_at_once(input string what);
    first_access(what);
    if (u_lite.first_accept_after_reset < 0 || u_lite.first_accept_after_reset > core_out_at + 2)
      error($sformatf("%s: first register read accepted at cycle %0d, core out of reset at cycle %0d", what,
                      u_lite.first_accept_after_reset, core_out_at));
  endtask

  // Window command around the fall of a core or DMA reset, from 3 cycles before its offer to 2 cycles after
  task automatic test_window_resets();
    int index [2] = '{198, 1252};
    logic [255:0] held [2];
    bit known [2] = '{1, 1};
    for (int pfl = 0; pfl < 2; pfl++) begin
      held[pfl] = window_value(pfl);
      window_write(pfl, index[pfl], held[pfl]);
    end
    for (int round = 0; round < 48; round++) begin
      bit dma = round >= 24;
      bit pfl = round % 24 >= 12;
      logic [31:0] command = round % 12 < 6 ? 32'd2 : 32'd1;
      int fall = round % 6 - 3;
      logic [255:0] new_value = window_value(pfl);
      logic [255:0] value;
      string what = $sformatf("%s_COMMAND %0d, %s falling %0d cycles after the offer", pfl ? "PFL" : "CTX", command,
                              dma ? "rst_dma_n" : "rst_core_n", fall);
      int errors_before = errors;
      window_stage(pfl, index[pfl], new_value);
      offer_command(pfl, command, dma ? RESET_DMA : RESET_CORE, fall);
      repeat (10)
        @(negedge clk_core);
      rst_dma_n = 1;
      rst_core_n = 1;
      wait_core_out();
      $display("cycle %0d: %s, offered at cycle %0d, core out of reset at cycle %0d", cycle, what, awvalid_rose_at,
               core_out_at);
      check_not_busy(what);
      wait_command(what);

      // A read leaves the entry and fills the data registers, or is dropped
      window_data(pfl, value);
      if (command == 2 && value !== new_value)
        error($sformatf("%s: data registers read %h, written %h", what, value, new_value));
      if (command == 1 && known[pfl] && value !== new_value && value !== held[pfl])
        error($sformatf("%s: data registers read %h, neither written %h nor entry %h", what, value, new_value,
                        held[pfl]));
      check_cut_entry(pfl, index[pfl], held[pfl], known[pfl], command == 2 ? new_value : held[pfl], what, held[pfl]);
      known[pfl] = errors == errors_before;
    end
    $display("cycle %0d: window commands at 48 core and DMA resets", cycle);
  endtask

  // Register reset from 3 cycles before a window write is offered to 5 cycles after
  task automatic test_cfg_window();
    int index [2] = '{198, 1252};
    logic [255:0] first [2];
    logic [255:0] held [2];
    bit known [2] = '{1, 1};
    for (int pfl = 0; pfl < 2; pfl++) begin
      first[pfl] = window_value(pfl);
      held[pfl] = window_value(pfl);
      window_write(pfl, 0, first[pfl]);
      window_write(pfl, index[pfl], held[pfl]);
    end
    for (int round = 0; round < 18; round++) begin
      bit pfl = round >= 9;
      int fall = round % 9 - 3;
      logic [255:0] new_value = window_value(pfl);
      logic [255:0] value;
      string what = $sformatf("%s_COMMAND 2, rst_cfg_n falling %0d cycles after the offer", pfl ? "PFL" : "CTX",
                              fall);
      int errors_before = errors;
      window_stage(pfl, index[pfl], new_value);
      offer_command(pfl, 2, RESET_CFG, fall);
      repeat (10)
        @(negedge clk_core);
      rst_cfg_n = 1;
      for (int wait_cycles = 0; wait_cycles < 400 && !command_answered; wait_cycles++)
        @(negedge clk_core);
      u_lite.abort = 0;
      if (!command_answered)
        error($sformatf("%s: window command still waiting after the register reset", what));
      $display("cycle %0d: %s, command %s", cycle, what, command_aborted ? "abandoned" : "answered");

      // Entry 0 kept, the written entry old or new
      repeat (40)
        @(negedge clk_core);
      window_read(pfl, 0, value);
      if (value !== first[pfl]) begin
        error($sformatf("%s: %s 0 reads %h, held %h", what, window_name(pfl), value, first[pfl]));
        window_write(pfl, 0, first[pfl]);
      end
      check_cut_entry(pfl, index[pfl], held[pfl], known[pfl], new_value, what, held[pfl]);
      known[pfl] = errors == errors_before;
    end
    $display("cycle %0d: window writes at 18 register resets", cycle);
  endtask

  // DMA reset in mid-traffic with a burst open, responses held and a window write offered
  // Rounds 0 and 3 hold rst_dma_n alone; 1 and 4 add a core reset released after it, 2 and 5 one released
  // ahead of it. Rounds 0 to 2 cut a context write, 3 to 5 a page-frame write. Even rounds stop W after the
  // first beat of a burst, odd rounds before it.
  task automatic test_reset_dma();
    int index [2];
    logic [31:0] kept [RESET_REGS];
    logic [31:0] values [16];
    load_case("formats");
    program_case(0);
    index[0] = free_tag();
    index[1] = free_frame();
    $display("cycle %0d: window writes at the DMA resets go to context entry %0d and page frame %0d", cycle,
             index[0], index[1]);

    for (int round = 0; round < 6; round++) begin
      int order = round % 3;
      bit pfl = round >= 3;
      longint released_at;
      logic [255:0] old_value = window_value(pfl);
      logic [255:0] new_value = window_value(pfl);
      string what = order == 0 ? "DMA reset alone"
                  : order == 1 ? "DMA reset released ahead of a core reset"
                  : "DMA reset released after a core reset";

      // Known entry, staged write, registers to keep
      // STATUS is left out, since escapes of the traffic before the reset can set its flags. Busy is checked
      // on its own.
      int errors_before = errors;
      int errors_written;
      window_write(pfl, index[pfl], old_value);
      errors_written = errors;
      window_stage(pfl, index[pfl], new_value);
      reg_write(REG_ADDR_HI, meta[17]);
      reg_write(REG_CONTROL, meta[18]);
      registers_done();
      for (int reg_index = 0; reg_index < RESET_REGS; reg_index++)
        reg_read(RESET_ADDRESS[reg_index]);
      registers_done();
      for (int reg_index = 0; reg_index < RESET_REGS; reg_index++)
        kept[reg_index] = readings.pop_front();

      // Traffic with responses held
      set_payload(0, 0);
      set_axi(100, 0, 0, 20, 100);
      reload_payload();
      arm_case();
      enable_payload(1);
      for (int wait_cycles = 0; wait_cycles < 20000 && u_host.bursts_taken < 8; wait_cycles++)
        @(negedge clk_core);
      u_host.hold_b = 1;
      repeat (20)
        @(negedge clk_core);
      u_host.w_ready_percent = 40;

      // Stop W after the first beat of a burst of two or more beats
      if (round % 2 == 0) begin
        u_host.trapped = 0;
        u_host.trap_armed = 1;
        for (int wait_cycles = 0; !u_host.trapped && wait_cycles < 20000; wait_cycles++)
          @(negedge clk_core);
        if (!u_host.trapped)
          error($sformatf("%s: no burst of two or more beats to stop in the middle", what));
      end

      // Stop W before the first beat of such a burst whose address has been taken
      if (round % 2 == 1) begin
        bit found = 0;
        for (int tries = 0; tries < 100 && !found; tries++) begin
          u_host.hold_w = 0;
          for (int wait_cycles = 0; wait_cycles < 2000 && !(u_host.bursts.size() > 0 && u_host.bursts[0].beats > 1
               && u_host.bursts[0].received == 0 && m_axi_wvalid); wait_cycles++)
            @(negedge clk_core);
          u_host.hold_w = 1;
          repeat (2)
            @(negedge clk_core);
          found = u_host.bursts.size() > 0 && u_host.bursts[0].beats > 1 && u_host.bursts[0].received == 0;
        end
        if (!found)
          error($sformatf("%s: no burst of two or more beats stopped before its first beat", what));
      end
      repeat (4)
        @(negedge clk_core);
      if (u_host.bursts.size() == 0)
        error($sformatf("%s: no burst open at the reset", what));
      if (u_host.outstanding < 2)
        error($sformatf("%s: only %0d writes outstanding at the reset", what, u_host.outstanding));

      // Assert the DMA reset two cycles before the master offers a window write
      // The slave then takes the write on the last clk_cfg edge before the reset stops clk_cfg.
      offer_command(pfl, 2, RESET_DMA, -2);
      u_pay0.enabled = 0;
      u_pay1.enabled = 0;
      u_pay2.enabled = 0;
      u_pay3.enabled = 0;
      cpl_checking = 0;
      $display("cycle %0d: %s asserted with a write to %s_COMMAND queued, %0d writes outstanding, beat %0d of %0d of a burst sent",
               cycle, what, pfl ? "PFL" : "CTX", u_host.outstanding, u_host.bursts[0].received,
               u_host.bursts[0].beats);

      // Release in the round's order
      repeat (4)
        @(negedge clk_core);
      if (order != 0)
        rst_core_n = 0;
      repeat (10)
        @(negedge clk_core);
      if (order == 2)
        rst_core_n = 1;
      else
        rst_dma_n = 1;
      if (order != 0) begin
        repeat (10)
          @(negedge clk_core);
        rst_dma_n = 1;
        rst_core_n = 1;
      end
      released_at = cycle;
      u_host.trap_armed = 0;
      u_host.hold_aw = 0;
      u_host.hold_w = 0;
      u_host.hold_b = 0;
      u_host.w_ready_percent = 100;

      // Access from the first clk_cfg edge, no drain, busy clear, registers kept
      first_access_at_once({"after the ", what});
      end_drain();
      if (core_out_at > released_at + 16)
        error($sformatf("%s: core out of reset %0d cycles after the release", what, core_out_at - released_at));
      check_not_busy(what);
      wait_command(what);
      for (int reg_index = 0; reg_index < RESET_REGS; reg_index++)
        if (!(RESET_ADDRESS[reg_index] inside {REG_STATUS, REG_CTX_COMMAND, REG_PFL_COMMAND}))
          reg_expect(RESET_ADDRESS[reg_index], kept[reg_index], {"after the ", what});
      registers_done();
      read_counters(values);
      foreach (values[counter])
        if (values[counter] < counter_base[counter])
          error($sformatf("%s: counter %0d reads %0d, %0d before the reset", what, counter, values[counter],
                          counter_base[counter]));
      check_cut_entry(pfl, index[pfl], old_value, errors_before == errors_written, new_value, what, old_value);
      $display("cycle %0d: %s, %0d writes dropped, core out %0d cycles after the release", cycle, what,
               u_host.dropped_at_reset, core_out_at - released_at);

      // Run the case again on the kept memories
      reload_payload();
      set_payload(10, 1);
      set_axi(70, 2, 100, 40, 70);
      arm_case();
      enable_payload(1);
      wait_case_done(case_budget());
      enable_payload(0);
      check_case(1);
    end
    $display("cycle %0d: DMA reset rounds done, %0d DMA resets with the power-up", cycle, u_host.dma_resets);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s, seed %0d, SKID_DEPTH %0d", test, seed, SKID_DEPTH);
    power_up();

    // Set each run's traffic
    case (test)
      "workload", "bank_rate": begin
        set_payload(0, 0);
        set_axi(100, 0, 0, 16, 100);
      end
      "formats", "invalid", "b2b", "pages", "write_error": begin
        set_payload(20, 2);
        set_axi(70, 2, 100, 40, 70);
      end

      // Stall the write channel in checks too, so that the merge holds the slices at PDU ends with a block
      // result pending
      "checks", "stalls": begin
        set_payload(5, 0);
        set_axi(60, 6, 400, 120, 50);
      end
      "random": begin
        set_payload(15, 2);
        set_axi(60, 4, 200, 60, 60);
      end
      "reset_core": begin
        test_reset_core();
        test_reset_dma();
        test_window_resets();
      end
      "reset_cfg": begin
        test_reset_cfg();
        test_cfg_window();
      end
      "given_up", "given_up_late": begin
        set_payload(20, 2);
        set_axi(70, 2, 100, 40, 70);
      end
      "reset_both": begin
        test_reset_both();
        set_payload(10, 1);
        set_axi(80, 1, 60, 20, 80);
      end
      default: error($sformatf("unknown test %s", test));
    endcase

    // Whole case with every check
    if (test != "reset_core" && test != "reset_cfg" && total_errors() == 0)
      run_case(test == "stalls" ? "workload" : test == "reset_both" || test == "write_error" ? "formats" : test,
               test == "formats" || test == "pages");
    if (test == "checks" && total_errors() == 0)
      run_case("errors", 1);
    if (test == "invalid" && total_errors() == 0)
      run_case("connections", 0);
    if (test == "write_error") begin
      $display("cycle %0d: %0d bursts answered SLVERR", cycle, u_host.errors_answered);
      if (total_errors() == 0)
        test_held_errors();
    end
    if ((test == "write_error" || test == "given_up_late") && total_errors() == 0)
      test_given_up_late();
    if ((test == "invalid" || test == "given_up") && total_errors() == 0)
      test_given_up();
    if (test == "workload" || test == "bank_rate") begin
      real worst;
      $display("write channel: %0d beats (%0d partial) in %0d bursts, W offered in %0d cycles, AW in %0d",
               u_host.beats_taken, u_host.partial_beats, u_host.bursts_taken, u_host.w_offered_cycles,
               u_host.aw_offered_cycles);
      report_block_cycles(test, worst);

      // Hold every round of the shared-bank starts to the 4096+8 block interval at full rate
      if (test == "bank_rate" && worst > 257.0)
        error($sformatf("a PDU of the shared-bank starts takes %.3f cycles a block, more than 257", worst));
    end
    if (test == "stalls")
      $display("cycle %0d: %0d bursts, %0d beats", cycle, u_host.bursts_taken, u_host.beats_taken);

    $display("cycle %0d: %0d errors (bench %0d, host %0d, registers %0d), %0d bursts", cycle, total_errors(), errors,
             u_host.errors, u_lite.errors, u_host.bursts_taken);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule

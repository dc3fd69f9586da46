// Registers

module rxe_regs
  import rxe_pkg::*;
(
  input  logic              clk_cfg,
  input  logic              clk_core,
  input  logic              cfg_reset,
  input  logic              core_reset,
  input  logic              cfg_phase,
  input  logic              core_restarted,

  // AXI4-Lite slave
  input  logic              s_axil_awvalid,
  output logic              s_axil_awready,
  input  logic [11:0]       s_axil_awaddr,
  input  logic              s_axil_wvalid,
  output logic              s_axil_wready,
  input  logic [31:0]       s_axil_wdata,
  input  logic [3:0]        s_axil_wstrb,
  output logic              s_axil_bvalid,
  input  logic              s_axil_bready,
  output logic [1:0]        s_axil_bresp,
  input  logic              s_axil_arvalid,
  output logic              s_axil_arready,
  input  logic [11:0]       s_axil_araddr,
  output logic              s_axil_rvalid,
  input  logic              s_axil_rready,
  output logic [31:0]       s_axil_rdata,
  output logic [1:0]        s_axil_rresp,

  // Settings
  output logic [SLICES-1:0] slice_enable,
  output logic [12:0]       addr_hi,

  // Context window
  output logic              ctx_command_valid,
  output logic              ctx_command_write,
  output logic [8:0]        ctx_index,
  output logic [255:0]      ctx_data,
  input  logic              ctx_window_done,
  input  logic              ctx_window_load,
  input  logic [255:0]      ctx_window_data,

  // Page-frame window
  output logic              pfl_command_valid,
  output logic              pfl_command_write,
  output logic [10:0]       pfl_index,
  output logic [38:0]       pfl_data,
  input  logic              pfl_window_done,
  input  logic              pfl_window_load,
  input  logic [38:0]       pfl_window_data,

  // Events
  input  logic [SLICES-1:0] esc_valid,
  input  logic [SLICES-1:0] pdu_event,
  input  logic [SLICES-1:0] other_event,
  input  logic [SLICES-1:0] error_event
);

  // Word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_ADDR_HI = 10'h003;
  localparam logic [9:0] ADDRESS_COUNTERS = 10'h004;
  localparam logic [9:0] ADDRESS_CTX_INDEX = 10'h040;
  localparam logic [9:0] ADDRESS_CTX_COMMAND = 10'h041;
  localparam logic [9:0] ADDRESS_CTX_DATA = 10'h048;
  localparam logic [9:0] ADDRESS_PFL_INDEX = 10'h080;
  localparam logic [9:0] ADDRESS_PFL_COMMAND = 10'h081;
  localparam logic [9:0] ADDRESS_PFL_DATA_LO = 10'h082;
  localparam logic [9:0] ADDRESS_PFL_DATA_HI = 10'h083;

  localparam logic [31:0] IDENTITY = 32'h52584500;
  localparam int COUNTERS = 4 * SLICES;

  // Registers that a read selects, one bit each
  localparam int READ_ID = 0;
  localparam int READ_CONTROL = 1;
  localparam int READ_ADDR_HI = 2;
  localparam int READ_CTX_INDEX = 3;
  localparam int READ_CTX_COMMAND = 4;
  localparam int READ_PFL_INDEX = 5;
  localparam int READ_PFL_COMMAND = 6;
  localparam int READ_PFL_DATA_LO = 7;
  localparam int READ_PFL_DATA_HI = 8;
  localparam int READ_STATUS = 9;
  localparam int READ_COUNTER = 10;
  localparam int READ_CTX_DATA = READ_COUNTER + COUNTERS;
  localparam int READ_SOURCES = READ_CTX_DATA + 8;

  logic alive;
  logic handshake_off;
  logic address_ready;
  logic data_ready;
  logic write_valid;
  logic read_ready;
  logic read_valid;
  logic [SLICES-1:0] enable_setting;
  logic [12:0] addr_hi_setting;
  logic address_held;
  logic data_held;
  logic [9:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic address_take;
  logic data_take;
  logic write_now;
  logic address_held_next;
  logic data_held_next;
  logic read_held;
  logic [READ_SOURCES-1:0] read_select;
  logic [READ_SOURCES-1:0] read_decoded;
  logic read_take;
  logic read_now;
  logic read_held_next;
  logic read_valid_next;
  logic [31:0] read_value;
  logic ctx_busy;
  logic pfl_busy;
  logic ctx_start;
  logic pfl_start;
  logic [7:0] command_code;
  logic [31:0] ctx_byte_write;
  logic [4:0] pfl_byte_write;
  logic [SLICES-1:0] esc_seen;
  logic status_write;
  logic [SLICES-1:0] status_clear;
  logic [SLICES-1:0] escape_flag;
  logic [COUNTERS-1:0] counter_event;
  logic [COUNTERS-1:0] counter_parked;
  logic [31:0] counter [COUNTERS];

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // Hold the handshake outputs low through a register reset
  // clk_cfg is stopped while the core is in reset, so the clk_cfg flops below would keep their power-up values
  // until after the release. This core flop masks the ports instead. It changes only on clk_cfg edges or in a
  // core reset, so the ports still hold for a whole clk_cfg cycle, which the two-cycle path in the constraints
  // relies on.
  always_ff @(posedge clk_core)
    if (cfg_phase || core_reset)
      handshake_off <= cfg_reset;

  // Check the mask's two-cycle path
  // Every change of handshake_off must be followed by a core edge without a clk_cfg edge, that is with
  // cfg_phase low. The first edge is skipped because the copy starts unknown.
  bit handshake_armed = 1'b0;
  logic handshake_last;

  always_ff @(posedge clk_core) begin
    handshake_armed <= 1'b1;
    handshake_last <= handshake_off;
  end

  always_ff @(posedge clk_core)
    if (handshake_armed)
      assert (handshake_off == handshake_last || !cfg_phase);

  assign s_axil_awready = address_ready && !handshake_off;
  assign s_axil_wready = data_ready && !handshake_off;
  assign s_axil_bvalid = write_valid && !handshake_off;
  assign s_axil_arready = read_ready && !handshake_off;
  assign s_axil_rvalid = read_valid && !handshake_off;

  // Accept transfers two clk_cfg edges after the register reset
  always_ff @(posedge clk_cfg)
    if (cfg_reset)
      alive <= 1'b0;
    else
      alive <= 1'b1;

  // Hold a write's address and data until both are in
  assign address_take = s_axil_awvalid && address_ready;
  assign data_take = s_axil_wvalid && data_ready;
  assign write_now = address_held && data_held && !write_valid;
  assign address_held_next = (address_held && !write_now) || address_take;
  assign data_held_next = (data_held && !write_now) || data_take;

  always_ff @(posedge clk_cfg)
    if (cfg_reset) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      address_ready <= 1'b0;
      data_ready <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      address_ready <= alive && !address_held_next;
      data_ready <= alive && !data_held_next;
      write_valid <= write_now || (write_valid && !s_axil_bready);
    end

  always_ff @(posedge clk_cfg) begin
    if (address_take)
      write_address <= s_axil_awaddr[11:2];
    if (data_take) begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  // Write the strobed bytes
  always_ff @(posedge clk_cfg)
    if (cfg_reset) begin
      enable_setting <= '1;
      addr_hi_setting <= '0;
      ctx_index <= '0;
      pfl_index <= '0;
    end else if (write_now) begin
      if (write_address == ADDRESS_CONTROL && write_strobe[0])
        enable_setting <= write_data[SLICES-1:0];
      if (write_address == ADDRESS_ADDR_HI && write_strobe[0])
        addr_hi_setting[7:0] <= write_data[7:0];
      if (write_address == ADDRESS_ADDR_HI && write_strobe[1])
        addr_hi_setting[12:8] <= write_data[12:8];
      if (write_address == ADDRESS_CTX_INDEX && write_strobe[0])
        ctx_index[7:0] <= write_data[7:0];
      if (write_address == ADDRESS_CTX_INDEX && write_strobe[1])
        ctx_index[8] <= write_data[8];
      if (write_address == ADDRESS_PFL_INDEX && write_strobe[0])
        pfl_index[7:0] <= write_data[7:0];
      if (write_address == ADDRESS_PFL_INDEX && write_strobe[1])
        pfl_index[10:8] <= write_data[10:8];
    end

  // Hand the settings to the core on edges that clk_cfg does not pass
  always_ff @(posedge clk_core)
    if (!cfg_phase) begin
      slice_enable <= enable_setting;
      addr_hi <= addr_hi_setting;
    end

  // Fill the data registers from the bus or from a window read
  // Each byte takes its reset inside its load, so that synthesis can gate the byte's clock with it.
  always_comb
    for (int word = 0; word < 8; word++)
      for (int lane = 0; lane < 4; lane++)
        ctx_byte_write[4 * word + lane] = write_now && write_address == ADDRESS_CTX_DATA + 10'(word)
                                          && write_strobe[lane];

  always_ff @(posedge clk_cfg)
    for (int index = 0; index < 32; index++)
      if (cfg_reset || ctx_window_load || ctx_byte_write[index])
        ctx_data[8 * index +: 8] <= cfg_reset ? '0
                                    : ctx_window_load ? ctx_window_data[8 * index +: 8]
                                    : write_data[8 * (index % 4) +: 8];

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      pfl_byte_write[lane] = write_now && write_address == ADDRESS_PFL_DATA_LO && write_strobe[lane];
    pfl_byte_write[4] = write_now && write_address == ADDRESS_PFL_DATA_HI && write_strobe[0];
  end

  always_ff @(posedge clk_cfg) begin
    for (int lane = 0; lane < 4; lane++)
      if (cfg_reset || pfl_window_load || pfl_byte_write[lane])
        pfl_data[8 * lane +: 8] <= cfg_reset ? '0
                                   : pfl_window_load ? pfl_window_data[8 * lane +: 8]
                                   : write_data[8 * lane +: 8];
    if (cfg_reset || pfl_window_load || pfl_byte_write[4])
      pfl_data[38:32] <= cfg_reset ? '0 : pfl_window_load ? pfl_window_data[38:32] : write_data[6:0];
  end

  // Start window commands
  // A write held while clk_cfg was stopped by a core reset completes on the first clk_cfg edge after it. The window
  // units ignore commands on that edge, so such a command is dropped here, or busy would never clear.
  assign command_code = write_data[7:0];
  assign ctx_start = write_now && write_address == ADDRESS_CTX_COMMAND && write_strobe[0] && !ctx_busy
                     && !core_restarted && (command_code == 8'd1 || command_code == 8'd2);
  assign pfl_start = write_now && write_address == ADDRESS_PFL_COMMAND && write_strobe[0] && !pfl_busy
                     && !core_restarted && (command_code == 8'd1 || command_code == 8'd2);

  always_ff @(posedge clk_cfg)
    if (cfg_reset) begin
      ctx_command_valid <= 1'b0;
      pfl_command_valid <= 1'b0;
    end else begin
      ctx_command_valid <= ctx_start;
      pfl_command_valid <= pfl_start;
    end

  always_ff @(posedge clk_cfg) begin
    if (ctx_start)
      ctx_command_write <= command_code[1];
    if (pfl_start)
      pfl_command_write <= command_code[1];
  end

  // Clear busy when the command is done or the core has been reset
  always_ff @(posedge clk_cfg)
    if (cfg_reset)
      ctx_busy <= 1'b0;
    else if (ctx_start)
      ctx_busy <= 1'b1;
    else if (ctx_window_done || core_restarted)
      ctx_busy <= 1'b0;

  always_ff @(posedge clk_cfg)
    if (cfg_reset)
      pfl_busy <= 1'b0;
    else if (pfl_start)
      pfl_busy <= 1'b1;
    else if (pfl_window_done || core_restarted)
      pfl_busy <= 1'b0;

  // Hold a read until its data has been taken
  assign read_take = s_axil_arvalid && read_ready;
  assign read_now = read_held && !read_valid;
  assign read_held_next = (read_held && !read_now) || read_take;
  assign read_valid_next = read_now || (read_valid && !s_axil_rready);

  always_ff @(posedge clk_cfg)
    if (cfg_reset) begin
      read_held <= 1'b0;
      read_ready <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_held <= read_held_next;
      read_ready <= alive && !read_held_next && !read_valid_next;
      read_valid <= read_valid_next;
    end

  // Decode the read address as it is taken, so that the data is chosen by a one-hot AND-OR
  always_comb begin
    logic [9:0] word;
    word = s_axil_araddr[11:2];
    read_decoded = '0;
    read_decoded[READ_ID] = word == ADDRESS_ID;
    read_decoded[READ_CONTROL] = word == ADDRESS_CONTROL;
    read_decoded[READ_STATUS] = word == ADDRESS_STATUS;
    read_decoded[READ_ADDR_HI] = word == ADDRESS_ADDR_HI;
    read_decoded[READ_CTX_INDEX] = word == ADDRESS_CTX_INDEX;
    read_decoded[READ_CTX_COMMAND] = word == ADDRESS_CTX_COMMAND;
    read_decoded[READ_PFL_INDEX] = word == ADDRESS_PFL_INDEX;
    read_decoded[READ_PFL_COMMAND] = word == ADDRESS_PFL_COMMAND;
    read_decoded[READ_PFL_DATA_LO] = word == ADDRESS_PFL_DATA_LO;
    read_decoded[READ_PFL_DATA_HI] = word == ADDRESS_PFL_DATA_HI;
    for (int index = 0; index < COUNTERS; index++)
      read_decoded[READ_COUNTER + index] = word == ADDRESS_COUNTERS + 10'(index);
    for (int index = 0; index < 8; index++)
      read_decoded[READ_CTX_DATA + index] = word == ADDRESS_CTX_DATA + 10'(index);
  end

  always_ff @(posedge clk_cfg) begin
    if (read_take)
      read_select <= read_decoded;
    if (read_now)
      s_axil_rdata <= read_value;
  end

  // Select the read data
  always_comb begin
    read_value = '0;
    read_value |= {32{read_select[READ_ID]}} & IDENTITY;
    read_value[SLICES-1:0] |= {SLICES{read_select[READ_CONTROL]}} & enable_setting;
    read_value[SLICES-1:0] |= {SLICES{read_select[READ_STATUS]}} & escape_flag;
    read_value[12:0] |= {13{read_select[READ_ADDR_HI]}} & addr_hi_setting;
    read_value[8:0] |= {9{read_select[READ_CTX_INDEX]}} & ctx_index;
    read_value[31] |= read_select[READ_CTX_COMMAND] & ctx_busy;
    read_value[10:0] |= {11{read_select[READ_PFL_INDEX]}} & pfl_index;
    read_value[31] |= read_select[READ_PFL_COMMAND] & pfl_busy;
    read_value |= {32{read_select[READ_PFL_DATA_LO]}} & pfl_data[31:0];
    read_value[6:0] |= {7{read_select[READ_PFL_DATA_HI]}} & pfl_data[38:32];
    for (int index = 0; index < COUNTERS; index++)
      read_value |= {32{read_select[READ_COUNTER + index]}} & counter[index];
    for (int index = 0; index < 8; index++)
      read_value |= {32{read_select[READ_CTX_DATA + index]}} & ctx_data[32 * index +: 32];
  end

  // Count events on clk_core so that no pulse is missed
  always_ff @(posedge clk_core)
    esc_seen <= esc_valid;

  assign counter_event = {error_event, other_event, pdu_event, esc_seen};

  // Add the events of a clk_cfg cycle on the core edge after it
  // The counters then change only on core edges that clk_cfg does not pass, so a read on clk_cfg takes a
  // settled value in any simulator.
  always_ff @(posedge clk_core)
    counter_parked <= counter_event & {COUNTERS{cfg_phase}};

  always_ff @(posedge clk_core)
    for (int index = 0; index < COUNTERS; index++)
      if (!cfg_phase) begin
        if (cfg_reset)
          counter[index] <= '0;
        else
          counter[index] <= counter[index] + 32'(counter_event[index]) + 32'(counter_parked[index]);
      end

  // Keep the escape flags of STATUS, cleared by writing 1
  // They change on the counters' edges. Nothing sets them in this stepping, so they read 0 from the register
  // reset on. The flags, their clear and their read select are built now so that a metal change can add the
  // set term with a few spare gates.
  assign status_write = write_now && write_address == ADDRESS_STATUS && write_strobe[0];
  assign status_clear = {SLICES{status_write}} & write_data[SLICES-1:0];

  always_ff @(posedge clk_core)
    if (!cfg_phase) begin
      if (cfg_reset)
        escape_flag <= '0;
      else
        escape_flag <= escape_flag & ~status_clear;
    end

endmodule

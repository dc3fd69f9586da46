// Command context

module rxe_ctx
  import rxe_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     core_reset,
  input  logic                     cfg_reset,
  input  logic                     cfg_phase,
  input  logic                     core_restarted,

  // Lookups of the slices
  input  logic [SLICES-1:0]        request_valid,
  input  logic [SLICES-1:0][8:0]   request_tag,
  output logic [SLICES-1:0]        response_valid,
  output logic [SLICES-1:0][127:0] response_data,

  // Register window
  input  logic                     command_valid,
  input  logic                     command_write,
  input  logic [8:0]               window_index,
  input  logic [255:0]             window_write_data,
  output logic                     window_done,
  output logic                     window_load,
  output logic [255:0]             window_read_data,
  output logic                     clear_valid,
  output logic [8:0]               clear_tag
);

  localparam int BANKS = 2;

  logic [SLICES-1:0] pending;
  logic [SLICES-1:0][8:0] pending_tag;
  logic [SLICES-1:0] lookup;
  logic [SLICES-1:0][8:0] lookup_tag;
  logic [SLICES-1:0] pending_next;
  logic [SLICES-1:0][8:0] pending_tag_next;
  logic [SLICES-1:0] granted;
  logic window_pending;
  logic window_write;
  logic window_take;
  logic window_bank;
  logic [SLICES-1:0] window_blockers;
  logic [BANKS-1:0] window_go;
  logic [BANKS-1:0] window_again;
  logic [BANKS-1:0] window_access;
  logic [BANKS-1:0][SLICES-1:0] bank_requests;
  logic [BANKS-1:0][SLICES-1:0] bank_grant;
  logic [BANKS-1:0][1:0] bank_slice;
  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0][7:0] bank_address;
  logic [BANKS-1:0][255:0] bank_data;
  logic [SLICES-1:0][BANKS-1:0] answer_from;
  logic window_read_bank;

  // Take a window command once in its clk_cfg cycle
  // It is taken in the first core cycle, which ends on an edge that clk_cfg does not pass, so that the command
  // and the register it comes from never change on the same edge.
  assign window_take = command_valid && !cfg_phase && !core_restarted && !window_pending;
  assign window_bank = window_index[0];

  // Order the window access
  // A window access waits for the lookups that were pending when it came, so that a slice reading the entry
  // in the same cycle sees the old value. It starts only in a cycle whose successor ends on a clk_cfg edge,
  // where the registers take its data.
  always_comb
    for (int bank = 0; bank < BANKS; bank++)
      window_go[bank] = window_pending && window_bank == 1'(bank) && window_blockers == '0 && !cfg_phase;

  // Offer a lookup to its bank in the cycle it arrives, and keep it pending until granted
  // A slice has at most one lookup open, so a new request never meets a pending one of the same slice.
  always_comb
    for (int slice = 0; slice < SLICES; slice++) begin
      lookup[slice] = pending[slice] || request_valid[slice];
      lookup_tag[slice] = pending[slice] ? pending_tag[slice] : request_tag[slice];
    end

  // Arbitrate each bank among the slices
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    always_comb
      for (int slice = 0; slice < SLICES; slice++)
        bank_requests[bank][slice] = lookup[slice] && lookup_tag[slice][0] == 1'(bank) && !window_access[bank];

    rxe_arbiter u_arbiter (
      .clk         (clk_core),
      .reset       (core_reset),
      .requests    (bank_requests[bank]),
      .advance     (bank_read[bank]),
      .grant       (bank_grant[bank]),
      .grant_index (bank_slice[bank]),
      .grant_valid (bank_read[bank])
    );

    assign window_access[bank] = window_go[bank] || window_again[bank];
    assign bank_enable[bank] = window_access[bank] || bank_read[bank];
    assign bank_address[bank] = window_go[bank] ? window_index[8:1]
                                : window_again[bank] ? clear_tag[8:1] : lookup_tag[bank_slice[bank]][8:1];

    rxe_sram_context u_bank (
      .clk        (clk_core),
      .enable     (bank_enable[bank]),
      .write      (window_go[bank] && window_write),
      .address    (bank_address[bank]),
      .write_data (window_write_data),
      .read_data  (bank_data[bank])
    );
  end

  // Keep one request per slice
  assign granted = bank_grant[0] | bank_grant[1];

  always_comb
    for (int slice = 0; slice < SLICES; slice++) begin
      pending_next[slice] = lookup[slice] && !granted[slice];
      pending_tag_next[slice] = lookup_tag[slice];
    end

  always_ff @(posedge clk_core)
    if (core_reset)
      pending <= '0;
    else
      pending <= pending_next;

  always_ff @(posedge clk_core)
    pending_tag <= pending_tag_next;

  // Note the lookups of the window's bank that are pending or arrive with it
  // A register reset drops the access, since it reads its index and data live from the registers being cleared.
  always_ff @(posedge clk_core)
    if (core_reset || cfg_reset) begin
      window_pending <= 1'b0;
      window_blockers <= '0;
    end else if (window_take) begin
      window_pending <= 1'b1;
      for (int slice = 0; slice < SLICES; slice++)
        window_blockers[slice] <= pending_next[slice] && pending_tag_next[slice][0] == window_bank;
    end else begin
      if (window_go != '0)
        window_pending <= 1'b0;
      window_blockers <= window_blockers & ~granted;
    end

  always_ff @(posedge clk_core)
    if (window_take)
      window_write <= command_write;

  // Report the window access on the next cycle, which ends on a clk_cfg edge
  // The report and the read word stay until the core edge after that clk_cfg edge: the bank reads the same
  // entry again in place of a lookup. In a zero-delay simulation the gated clock may rise after the core flops
  // and the bank have updated, so the registers would otherwise see the next value.
  always_ff @(posedge clk_core)
    if (core_reset)
      clear_valid <= 1'b0;
    else
      clear_valid <= window_go != '0 && window_write;

  always_ff @(posedge clk_core)
    if (!cfg_phase) begin
      if (core_reset) begin
        window_done <= 1'b0;
        window_load <= 1'b0;
      end else begin
        window_done <= window_go != '0;
        window_load <= window_go != '0 && !window_write;
      end
    end

  always_ff @(posedge clk_core)
    if (core_reset)
      window_again <= '0;
    else
      window_again <= window_go & {BANKS{!window_write}};

  always_ff @(posedge clk_core)
    if (window_go != '0) begin
      window_read_bank <= window_bank;
      clear_tag <= window_index;
    end

  assign window_read_data = bank_data[window_read_bank];

  // Hand each slice its bank's word straight from the memory
  // A slice without an answer in this cycle sees zeros, which it does not take because its valid is low.
  always_ff @(posedge clk_core)
    for (int slice = 0; slice < SLICES; slice++)
      for (int bank = 0; bank < BANKS; bank++)
        answer_from[slice][bank] <= !core_reset && bank_read[bank] && bank_slice[bank] == 2'(slice);

  always_comb
    for (int slice = 0; slice < SLICES; slice++) begin
      response_valid[slice] = answer_from[slice] != '0;
      response_data[slice] = ({128{answer_from[slice][0]}} & bank_data[0][127:0])
                             | ({128{answer_from[slice][1]}} & bank_data[1][127:0]);
    end

endmodule

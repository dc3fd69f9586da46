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
  logic [SLICES-1:0][CTX_COUNT_BITS-1:0] waiting;
  logic [SLICES-1:0][CTX_OPEN-1:1][8:0] waiting_tag;
  logic [SLICES-1:0] lookup;
  logic [SLICES-1:0][8:0] lookup_tag;
  logic [SLICES-1:0] store;
  logic [SLICES-1:0] advance;
  logic [SLICES-1:0][CTX_COUNT_BITS-1:0] place;
  logic [SLICES-1:0][CTX_COUNT_BITS-1:0] waiting_next;
  logic [SLICES-1:0] granted;
  logic window_pending;
  logic window_write;
  logic window_take;
  logic window_bank;
  logic [SLICES-1:0][CTX_COUNT_BITS-1:0] window_blockers;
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

  // Offer a slice's oldest lookup to its bank, a new one in the cycle it arrives
  // A slice has up to CTX_OPEN lookups open, and those not granted wait in request order. Only the oldest is
  // offered, so that each slice gets its answers in the order of its requests, also across the banks.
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

  // Queue the lookups that are not granted, the oldest in the pending register
  assign granted = bank_grant[0] | bank_grant[1];

  always_comb
    for (int slice = 0; slice < SLICES; slice++) begin
      store[slice] = request_valid[slice] && (pending[slice] || !granted[slice]);
      advance[slice] = pending[slice] && granted[slice];
      place[slice] = waiting[slice] - CTX_COUNT_BITS'(advance[slice]);
      waiting_next[slice] = place[slice] + CTX_COUNT_BITS'(store[slice]);
    end

  always_ff @(posedge clk_core)
    if (core_reset) begin
      pending <= '0;
      waiting <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        pending[slice] <= waiting_next[slice] != '0;
        waiting[slice] <= waiting_next[slice];
      end
    end

  // Move the queue up at a grant, and put a new lookup behind the waiting ones
  always_ff @(posedge clk_core)
    for (int slice = 0; slice < SLICES; slice++) begin
      if (store[slice] && place[slice] == '0)
        pending_tag[slice] <= request_tag[slice];
      else if (advance[slice])
        pending_tag[slice] <= waiting_tag[slice][1];
      for (int entry = 1; entry < CTX_OPEN - 1; entry++)
        if (store[slice] && place[slice] == CTX_COUNT_BITS'(entry))
          waiting_tag[slice][entry] <= request_tag[slice];
        else if (advance[slice])
          waiting_tag[slice][entry] <= waiting_tag[slice][entry + 1];
      if (store[slice] && place[slice] == CTX_COUNT_BITS'(CTX_OPEN - 1))
        waiting_tag[slice][CTX_OPEN - 1] <= request_tag[slice];
    end

  // Count the lookups of each slice that wait or arrive with a window command
  // The window goes once they are all granted. Lookups of the other bank are counted too, because a slice's
  // lookups are granted in order. A register reset drops the access, since it reads its index and data live from
  // the registers being cleared.
  always_ff @(posedge clk_core)
    if (core_reset || cfg_reset) begin
      window_pending <= 1'b0;
      window_blockers <= '0;
    end else if (window_take) begin
      window_pending <= 1'b1;
      window_blockers <= waiting_next;
    end else begin
      if (window_go != '0)
        window_pending <= 1'b0;
      for (int slice = 0; slice < SLICES; slice++)
        if (granted[slice] && window_blockers[slice] != '0)
          window_blockers[slice] <= window_blockers[slice] - 1'b1;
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

  // Arm the check after a full reset
  // The reset flop itself powers up unknown, so the check waits until it has been high for eight cycles, the
  // shortest reset that the interface allows.
  bit [3:0] reset_cycles = '0;

  always_ff @(posedge clk_core)
    if (core_reset && reset_cycles != 4'd8)
      reset_cycles <= reset_cycles + 4'd1;

  // No slice has more lookups open than its queue holds
  always_ff @(posedge clk_core)
    if (!core_reset && reset_cycles == 4'd8)
      for (int slice = 0; slice < SLICES; slice++)
        assert (!(store[slice] && place[slice] == CTX_COUNT_BITS'(CTX_OPEN)));

endmodule

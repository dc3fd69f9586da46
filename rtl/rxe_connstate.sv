// Slice connection state

module rxe_connstate
  import rxe_slice_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          hold,

  // Connection table: one entry for each of the last PDUs
  input  logic          push,
  input  logic [7:0]    push_conn,
  input  logic [8:0]    push_tag,
  output slot_t         next_slot,
  output logic          lookup_hit,
  output slot_t         lookup_source,
  output logic [8:0]    lookup_tag,
  output logic [31:0]   lookup_datao,
  input  logic          end_valid,
  input  slot_t         end_slot,
  input  logic [32:0]   end_datao,
  input  logic          divisible_valid,
  input  slot_t         divisible_slot,
  input  logic [2:0]    divisible,
  input  slot_t         entry_slot,
  output logic [31:0]   entry_datao,
  output logic [2:0]    entry_divisible,

  // Headers on their way to the aligner
  input  front_word_t   key_word,
  input  front_word_t   read_word,
  input  front_word_t   wait_word,
  input  logic          park_now,
  input  logic          park_join,

  // SRAM copy of the header's connection
  output carry_word_t   stored_carry,
  output state_word_t   stored_state,
  output logic          stored_tag_match,
  output logic          stored_datao_match,

  // PDU end, two stages behind the aligner
  input  logic          end_load,
  input  held_t         end_held,
  input  logic [15:0]   end_crc,
  input  logic [2:0]    end_result,

  output logic          swept
);

  // Connection table

  logic [HISTORY-1:0] entry_valid;
  logic [7:0] entry_conn [HISTORY];
  logic [8:0] entry_tag [HISTORY];
  logic [31:0] entry_next [HISTORY];
  logic [2:0] entry_divides [HISTORY];
  slot_t write_slot;

  assign next_slot = write_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      write_slot <= '0;
    end else if (push) begin
      entry_valid[write_slot] <= 1'b1;
      write_slot <= write_slot + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_conn[write_slot] <= push_conn;
      entry_tag[write_slot] <= push_tag;
    end
    if (end_valid)
      entry_next[end_slot] <= end_datao[31:0];
    if (divisible_valid)
      entry_divides[divisible_slot] <= divisible;
  end

  assign entry_datao = entry_next[entry_slot];
  assign entry_divisible = entry_divides[entry_slot];

  // Take the newest entry of the connection. The order of the entries by
  // age follows from the write slot alone, apart from the compares.
  logic [HISTORY-1:0] match;
  logic [HISTORY-1:0] select;

  // Entries written after a slot
  function automatic logic [HISTORY-1:0] newer_than(input slot_t base, input int slot_index);
    logic [HISTORY-1:0] mask;
    mask = '0;
    for (int j = 0; j < HISTORY; j++)
      if (slot_t'(base - slot_t'(j) - 2'd1) < slot_t'(base - slot_t'(slot_index) - 2'd1))
        mask = mask | (HISTORY'(1) << j);
    return mask;
  endfunction

  always_comb begin
    for (int i = 0; i < HISTORY; i++)
      match[i] = entry_valid[i] && entry_conn[i] == push_conn;
    for (int i = 0; i < HISTORY; i++)
      select[i] = match[i] && (match & newer_than(write_slot, i)) == '0;
  end

  always_comb begin
    lookup_hit = match != '0;
    lookup_source = '0;
    lookup_tag = '0;
    lookup_datao = '0;
    for (int i = 0; i < HISTORY; i++) begin
      if (select[i]) begin
        lookup_source = lookup_source | slot_t'(i);
        lookup_tag = lookup_tag | entry_tag[i];
        lookup_datao = lookup_datao | entry_next[i];
      end
    end
  end

  // Reads: a header moving from the read stage, or one that waited

  head_parsed_t key;
  logic [8:0] key_tag;
  logic [31:0] key_datao;
  logic read_header;
  logic read_now;
  logic read_wait;
  logic read_pending;
  logic [7:0] read_conn;

  assign key = head_parsed_t'(key_word.data[$bits(head_parsed_t)-1:0]);

  always_ff @(posedge clk) begin
    if (!hold && key_word.valid && key_word.first && key_word.c2h) begin
      key_tag <= key.fields.tag;
      key_datao <= key.datao;
    end
  end

  // A header that parks keeps its SRAM copy, so the one behind it reads later
  assign read_header = !hold && read_word.valid && read_word.first && read_word.c2h;
  assign read_wait = read_pending && park_join;
  assign read_now = (read_header && !park_now) || read_wait;
  assign read_conn = read_wait ? wait_word.conn : read_word.conn;

  always_ff @(posedge clk) begin
    if (reset)
      read_pending <= 1'b0;
    else if (read_header && park_now)
      read_pending <= 1'b1;
    else if (read_wait)
      read_pending <= 1'b0;
  end

  // Write-back buffer and the sweep after reset

  logic buffer_valid;
  logic [7:0] buffer_conn;
  carry_word_t buffer_carry;
  state_word_t buffer_state;
  logic write_now;
  logic sweeping;
  logic [7:0] sweep_conn;

  assign write_now = buffer_valid && !read_now;

  always_ff @(posedge clk) begin
    if (reset)
      buffer_valid <= 1'b0;
    else if (end_load)
      buffer_valid <= 1'b1;
    else if (write_now)
      buffer_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (end_load) begin
      buffer_conn <= end_held.conn;
      buffer_carry.spare <= '0;
      buffer_carry.count <= end_held.count;
      buffer_carry.bytes <= end_held.bytes;
      buffer_state.spare <= '0;
      buffer_state.result <= end_result;
      buffer_state.datao <= end_held.datao;
      buffer_state.valid <= end_held.valid;
      buffer_state.tag <= end_held.tag;
      buffer_state.crc <= end_crc;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sweeping <= 1'b1;
      sweep_conn <= '0;
      swept <= 1'b0;
    end else if (sweeping) begin
      sweep_conn <= sweep_conn + 8'd1;
      if (sweep_conn == 8'hFF) begin
        sweeping <= 1'b0;
        swept <= 1'b1;
      end
    end
  end

  // SRAMs

  logic ram_enable;
  logic ram_write;
  logic [7:0] ram_address;
  logic [127:0] carry_write;
  logic [63:0] state_write;
  logic [127:0] carry_read;
  logic [63:0] state_read;

  assign ram_enable = read_now || write_now || sweeping;
  assign ram_write = !read_now && (write_now || sweeping);
  assign carry_write = sweeping ? 128'h0 : buffer_carry;
  assign state_write = sweeping ? 64'h0 : buffer_state;

  always_comb begin
    if (read_now)
      ram_address = read_conn;
    else if (sweeping)
      ram_address = sweep_conn;
    else
      ram_address = buffer_conn;
  end

  rxe_sram_carry u_carry (
    .clk     (clk),
    .ce_in   (ram_enable),
    .we_in   (ram_write),
    .addr_in (ram_address),
    .wd_in   (carry_write),
    .rd_out  (carry_read)
  );

  rxe_sram_state u_state (
    .clk     (clk),
    .ce_in   (ram_enable),
    .we_in   (ram_write),
    .addr_in (ram_address),
    .wd_in   (state_write),
    .rd_out  (state_read)
  );

  // Capture the read data in the cycle after the read, whatever the holds
  logic read_done;
  state_word_t state_found;

  assign state_found = state_word_t'(state_read);

  always_ff @(posedge clk) begin
    if (reset)
      read_done <= 1'b0;
    else
      read_done <= read_now;
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      stored_carry <= carry_word_t'(carry_read);
      stored_state <= state_found;
      stored_tag_match <= state_found.tag == key_tag && key_datao != '0;
      stored_datao_match <= state_found.datao == key_datao;
    end
  end

  // Arm the checks after a full reset
  // The reset flop itself powers up unknown, so the checks wait until it has been high for eight cycles, the
  // shortest reset that the interface allows.
  bit [3:0] reset_cycles = '0;

  always_ff @(posedge clk)
    if (reset && reset_cycles != 4'd8)
      reset_cycles <= reset_cycles + 4'd1;

  // Reads, writes and the sweep never meet, and the buffer never overflows
  always_ff @(posedge clk) begin
    if (!reset && reset_cycles == 4'd8) begin
      assert (!(read_now && sweeping));
      assert (!(end_load && buffer_valid && !write_now));
      assert (!(read_pending && !hold));
    end
  end

  // A history miss must find every earlier PDU of its connection written.
  // The PDUs read but not yet written are the newest ones, so it is enough
  // that they never outnumber the history entries.
  logic [7:0] reads_seen;
  logic [7:0] writes_seen;
  logic read_hit;

  head_sums_t read_record;
  head_reduced_t wait_record;

  assign read_record = head_sums_t'(read_word.data[$bits(head_sums_t)-1:0]);
  assign wait_record = head_reduced_t'(wait_word.data[$bits(head_reduced_t)-1:0]);
  assign read_hit = read_wait ? wait_record.fields.hit : read_record.fields.hit;

  always_ff @(posedge clk) begin
    if (reset) begin
      reads_seen <= '0;
      writes_seen <= '0;
    end else begin
      if (read_now)
        reads_seen <= reads_seen + 8'd1;
      if (write_now && !sweeping)
        writes_seen <= writes_seen + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && reset_cycles == 4'd8 && read_now) begin
      assert (8'(reads_seen - writes_seen) <= 8'(HISTORY));
      assert (read_hit || !buffer_valid || buffer_conn != read_conn);
    end
  end

endmodule

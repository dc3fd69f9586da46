// Slice parser

module rxe_parser
  import rxe_pkg::*;
  import rxe_slice_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          hold,

  // Input register
  input  front_word_t   in_word,

  // Connection table: push of a C2HData header, lookup of its connection
  output logic          table_push,
  output logic [7:0]    table_conn,
  output logic [8:0]    table_tag,
  input  slot_t         table_next,
  input  logic          lookup_hit,
  input  slot_t         lookup_source,
  input  logic [8:0]    lookup_tag,
  input  logic [31:0]   lookup_datao,

  // DATAO that follows the PDU, from its second word
  output logic          end_valid,
  output slot_t         end_slot,
  output logic [32:0]   end_datao,

  // The word at the port is the PDU's last data word, with more than 8 data bytes
  output logic          tail_long,

  output front_word_t   out_word
);

  logic move;

  assign move = !hold;

  // Header fields of the input word

  logic header;
  logic type_c2h;
  logic [7:0] flags;
  logic [7:0] pdo;
  logic [8:0] tag;
  logic [31:0] datao;
  logic [31:0] datal;

  assign header = in_word.valid && in_word.first;
  assign flags = in_word.data[15:8];
  assign pdo = in_word.data[31:24];
  assign tag = in_word.data[72:64];
  assign datao = in_word.data[127:96];
  assign datal = in_word.data[31:0];

  // A one-word PDU is too short for a C2HData header and passes as another type
  assign type_c2h = in_word.data[7:0] == PDU_C2H_DATA && !in_word.last;

  // PDU registers, with PDO counted from the second word (at least 8 for a
  // well-formed header)

  logic pdu_c2h;
  logic next_second;
  logic [7:0] pdo_rest;
  logic [31:0] pdu_datao;
  slot_t pdu_slot;
  logic second;
  logic c2h;

  assign c2h = in_word.first ? type_c2h : pdu_c2h;
  assign second = !in_word.first && next_second && pdu_c2h;

  always_ff @(posedge clk) begin
    if (reset) begin
      pdu_c2h <= 1'b0;
      next_second <= 1'b0;
    end else if (move && in_word.valid) begin
      pdu_c2h <= c2h;
      next_second <= in_word.first;
    end
  end

  always_ff @(posedge clk) begin
    if (move && header) begin
      pdo_rest <= pdo - 8'd16;
      pdu_datao <= datao;
      pdu_slot <= table_next;
    end
  end

  assign table_push = move && header && type_c2h;
  assign table_conn = in_word.conn;
  assign table_tag = tag;

  assign end_valid = move && in_word.valid && second;
  assign end_slot = pdu_slot;
  assign end_datao = {1'b0, pdu_datao} + {1'b0, datal};

  // Data range of the word, as distances from its first byte

  logic [8:0] start_next;
  logic [34:0] end_next;
  logic [8:0] start_distance;
  logic [34:0] end_distance;

  always_comb begin
    if (second) begin
      start_next = {1'b0, pdo_rest};
      end_next = {27'b0, pdo_rest} + {3'b0, datal};
    end else begin
      start_next = start_distance[8] ? start_distance : start_distance - 9'd16;
      end_next = end_distance[34] ? end_distance : end_distance - 35'd16;
    end
  end

  always_ff @(posedge clk) begin
    if (move && in_word.valid && !in_word.first && pdu_c2h) begin
      start_distance <= start_next;
      end_distance <= end_next;
    end
  end

  // Find a long last data word at the port from the distance two words back, or for the third word from
  // the second word's own distance. That distance is formed from the low DATAL bits alone to keep the
  // adder off the path to the ready flop.
  logic [8:0] third_end;

  assign third_end = {1'b0, pdo_rest} + {3'b0, datal[5:0]};
  assign tail_long = in_word.valid && !in_word.first && pdu_c2h
                     && (second ? datal[31:6] == '0 && third_end > 9'd24 && third_end <= 9'd32
                                : end_distance > 35'd40 && end_distance <= 35'd48);

  // First stage register

  front_word_t lookup_word;
  head_lookup_t record;

  always_comb begin
    record.tag = tag;
    record.last_pdu = flags[2];
    record.success = flags[3];
    record.lane = pdo[3:0];
    record.slot = table_next;
    record.hit = lookup_hit;
    record.source = lookup_source;
    record.source_tag = lookup_tag;
    record.source_datao = lookup_datao;
    record.datao = datao;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_word.valid <= 1'b0;
    end else if (move) begin
      lookup_word.valid <= in_word.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      lookup_word.first <= in_word.first;
      lookup_word.last <= in_word.last;
      lookup_word.c2h <= c2h;
      lookup_word.second <= second;
      lookup_word.conn <= in_word.conn;
      lookup_word.count <= '0;
      lookup_word.after <= '0;
      lookup_word.data <= in_word.first ? {{(128-$bits(head_lookup_t)){1'b0}}, record} : in_word.data;
    end
  end

  // Second stage: owner comparison and the byte lanes that hold data

  head_lookup_t found;
  head_parsed_t parsed;
  logic [4:0] low;
  logic [4:0] high;
  logic [4:0] count;
  logic [6:0] after;

  assign found = head_lookup_t'(lookup_word.data[$bits(head_lookup_t)-1:0]);

  always_comb begin
    parsed.fields.tag = found.tag;
    parsed.fields.last_pdu = found.last_pdu;
    parsed.fields.success = found.success;
    parsed.fields.lane = found.lane;
    parsed.fields.slot = found.slot;
    parsed.fields.hit = found.hit;
    parsed.fields.source = found.source;

    // Take a block of the PDU's own tag as lost at DATAO 0, where a command starts. An earlier command of the
    // tag, given up, left it.
    parsed.fields.tag_match = found.tag == found.source_tag && found.datao != '0;
    parsed.fields.datao_match = found.datao == found.source_datao;
    parsed.datao = found.datao;
  end

  always_comb begin
    if (start_distance[8] || start_distance == 9'd0)
      low = 5'd0;
    else if (start_distance >= 9'd16)
      low = 5'd16;
    else
      low = {1'b0, start_distance[3:0]};
  end

  always_comb begin
    if (end_distance[34] || end_distance == 35'd0)
      high = 5'd0;
    else if (end_distance >= 35'd16)
      high = 5'd16;
    else
      high = {1'b0, end_distance[3:0]};
  end

  // Data bytes after the word, saturated
  always_comb begin
    if (end_distance[34] || end_distance <= 35'd16)
      after = 7'd0;
    else if (end_distance >= 35'd143)
      after = 7'd127;
    else
      after = end_distance[6:0] - 7'd16;
  end

  assign count = (lookup_word.c2h && !lookup_word.first && high > low) ? high - low : 5'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_word.valid <= 1'b0;
    end else if (move) begin
      out_word.valid <= lookup_word.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      out_word.first <= lookup_word.first;
      out_word.last <= lookup_word.last;
      out_word.c2h <= lookup_word.c2h;
      out_word.second <= lookup_word.second;
      out_word.conn <= lookup_word.conn;
      out_word.count <= count;
      out_word.after <= after;
      out_word.data <= lookup_word.first ? {{(128-$bits(head_parsed_t)){1'b0}}, parsed} : lookup_word.data;
    end
  end

endmodule

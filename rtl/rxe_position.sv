// PDU position by constant division

module rxe_position
  import rxe_slice_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          hold,

  input  front_word_t   in_word,
  output front_word_t   sum_word,
  output front_word_t   base_word,
  output front_word_t   out_word,

  // DATAO that follows a PDU, tested against each block size
  input  logic          end_valid,
  input  slot_t         end_slot,
  input  logic [32:0]   end_datao,
  output logic          divisible_valid,
  output slot_t         divisible_slot,
  output logic [2:0]    divisible
);

  // DATAO is taken as 8x (520, 4104) or 64z (4160). With 64 = -1 mod 65 and
  // 512 = -1 mod 513, the alternating digit sum s of x or z is congruent to
  // it, so (x - s) is an exact multiple of the divisor. Its quotient is
  // (x - s) times the inverse modulo 2^k, taken as two factors:
  // 1/65 = (1 - 2^6)(1 + 2^12) mod 2^23 and 1/513 = (1 - 2^9)(1 + 2^18) mod 2^20.
  // The whole divisors inside s are added back at the end.

  logic move;

  assign move = !hold;

  // First stage: digit sums, and x times the first factor

  head_parsed_t parsed;
  head_sums_t sums;
  logic [28:0] x;
  logic [25:0] z;

  assign parsed = head_parsed_t'(in_word.data[$bits(head_parsed_t)-1:0]);
  assign x = parsed.datao[31:3];
  assign z = parsed.datao[31:6];

  always_comb begin
    sums.fields = parsed.fields;
    sums.low = parsed.datao[5:0];
    sums.sum_x65 = {3'b0, x[5:0]} - {3'b0, x[11:6]} + {3'b0, x[17:12]} - {3'b0, x[23:18]} + {4'b0, x[28:24]};
    sums.sum_x513 = {2'b0, x[8:0]} - {2'b0, x[17:9]} + {2'b0, x[26:18]} - {9'b0, x[28:27]};
    sums.sum_z65 = {3'b0, z[5:0]} - {3'b0, z[11:6]} + {3'b0, z[17:12]} - {3'b0, z[23:18]} + {7'b0, z[25:24]};
    sums.scaled_x65 = x[22:0] - {x[16:0], 6'b0};
    sums.scaled_x513 = x[19:0] - {x[10:0], 9'b0};
    sums.scaled_z65 = z[19:0] - {z[13:0], 6'b0};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_word.valid <= 1'b0;
    end else if (move) begin
      sum_word.valid <= in_word.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      sum_word.first <= in_word.first;
      sum_word.last <= in_word.last;
      sum_word.c2h <= in_word.c2h;
      sum_word.second <= in_word.second;
      sum_word.conn <= in_word.conn;
      sum_word.count <= in_word.count;
      sum_word.after <= in_word.after;
      sum_word.data <= in_word.first ? {{(128-$bits(head_sums_t)){1'b0}}, sums} : in_word.data;
    end
  end

  // Second stage: residues, and the product less the digit sum's share

  head_sums_t summed;
  head_reduced_t reduced;
  logic signed [8:0] sum_x65;
  logic signed [10:0] sum_x513;
  logic signed [8:0] sum_z65;
  logic signed [2:0] extra_x65;
  logic signed [1:0] extra_x513;
  logic signed [1:0] extra_z65;
  logic [22:0] wide_x65;
  logic [19:0] wide_x513;
  logic [19:0] wide_z65;

  assign summed = head_sums_t'(sum_word.data[$bits(head_sums_t)-1:0]);
  assign sum_x65 = summed.sum_x65;
  assign sum_x513 = summed.sum_x513;
  assign sum_z65 = summed.sum_z65;

  // Whole divisors inside each digit sum
  always_comb begin
    if (sum_x65 >= 9'sd130)
      extra_x65 = 3'sd2;
    else if (sum_x65 >= 9'sd65)
      extra_x65 = 3'sd1;
    else if (sum_x65 >= 9'sd0)
      extra_x65 = 3'sd0;
    else if (sum_x65 >= -9'sd65)
      extra_x65 = -3'sd1;
    else
      extra_x65 = -3'sd2;
  end

  always_comb begin
    if (sum_x513 >= 11'sd513)
      extra_x513 = 2'sd1;
    else if (sum_x513 >= 11'sd0)
      extra_x513 = 2'sd0;
    else if (sum_x513 >= -11'sd513)
      extra_x513 = -2'sd1;
    else
      extra_x513 = -2'sd2;
  end

  always_comb begin
    if (sum_z65 >= 9'sd65)
      extra_z65 = 2'sd1;
    else if (sum_z65 >= 9'sd0)
      extra_z65 = 2'sd0;
    else if (sum_z65 >= -9'sd65)
      extra_z65 = -2'sd1;
    else
      extra_z65 = -2'sd2;
  end

  assign wide_x65 = {{14{summed.sum_x65[8]}}, summed.sum_x65};
  assign wide_x513 = {{9{summed.sum_x513[10]}}, summed.sum_x513};
  assign wide_z65 = {{11{summed.sum_z65[8]}}, summed.sum_z65};

  always_comb begin
    reduced.fields = summed.fields;
    reduced.low = summed.low;
    reduced.residue_x65 = 7'(summed.sum_x65 - 9'd65 * {{6{extra_x65[2]}}, extra_x65});
    reduced.residue_x513 = 10'(summed.sum_x513 - 11'd513 * {{9{extra_x513[1]}}, extra_x513});
    reduced.residue_z65 = 7'(summed.sum_z65 - 9'd65 * {{7{extra_z65[1]}}, extra_z65});
    reduced.extra_x65 = extra_x65;
    reduced.extra_x513 = extra_x513;
    reduced.extra_z65 = extra_z65;
    reduced.partial_x65 = summed.scaled_x65 - wide_x65 + {wide_x65[16:0], 6'b0};
    reduced.partial_x513 = summed.scaled_x513 - wide_x513 + {wide_x513[10:0], 9'b0};
    reduced.partial_z65 = summed.scaled_z65 - wide_z65 + {wide_z65[13:0], 6'b0};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      base_word.valid <= 1'b0;
    end else if (move) begin
      base_word.valid <= sum_word.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      base_word.first <= sum_word.first;
      base_word.last <= sum_word.last;
      base_word.c2h <= sum_word.c2h;
      base_word.second <= sum_word.second;
      base_word.conn <= sum_word.conn;
      base_word.count <= sum_word.count;
      base_word.after <= sum_word.after;
      base_word.data <= sum_word.first ? {{(128-$bits(head_reduced_t)){1'b0}}, reduced} : sum_word.data;
    end
  end

  // Third stage: second factor, whole divisors added back

  head_reduced_t based;
  head_position_t position;

  assign based = head_reduced_t'(base_word.data[$bits(head_reduced_t)-1:0]);

  always_comb begin
    position.fields = based.fields;
    position.offset_520 = {based.residue_x65, based.low[2:0]};
    position.offset_4104 = {based.residue_x513, based.low[2:0]};
    position.offset_4160 = {based.residue_z65, based.low[5:0]};
    position.block_520 = based.partial_x65 + {based.partial_x65[10:0], 12'b0} + {{20{based.extra_x65[2]}}, based.extra_x65};
    position.block_4104 = based.partial_x513 + {based.partial_x513[1:0], 18'b0} + {{18{based.extra_x513[1]}}, based.extra_x513};
    position.block_4160 = based.partial_z65 + {based.partial_z65[7:0], 12'b0} + {{18{based.extra_z65[1]}}, based.extra_z65};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_word.valid <= 1'b0;
    end else if (move) begin
      out_word.valid <= base_word.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      out_word.first <= base_word.first;
      out_word.last <= base_word.last;
      out_word.c2h <= base_word.c2h;
      out_word.second <= base_word.second;
      out_word.conn <= base_word.conn;
      out_word.count <= base_word.count;
      out_word.after <= base_word.after;
      out_word.data <= base_word.first ? {{(128-$bits(head_position_t)){1'b0}}, position} : base_word.data;
    end
  end

  // DATAO after the PDU: a multiple of the block size, or a partial block

  logic end_stage;
  slot_t end_stage_slot;
  logic [32:0] end_stage_datao;

  always_ff @(posedge clk) begin
    if (reset)
      end_stage <= 1'b0;
    else
      end_stage <= end_valid;
  end

  always_ff @(posedge clk) begin
    if (end_valid) begin
      end_stage_slot <= end_slot;
      end_stage_datao <= end_datao;
    end
  end

  // Sum the even and odd digits apart, then compare their difference
  logic [29:0] end_x;
  logic [26:0] end_z;
  logic sum_stage;
  slot_t sum_stage_slot;
  logic [5:0] sum_stage_low;
  logic [7:0] even_x65;
  logic [6:0] odd_x65;
  logic [9:0] even_x513;
  logic [9:0] odd_x513;
  logic [7:0] even_z65;
  logic [6:0] odd_z65;
  logic [8:0] end_sum_x65;
  logic [10:0] end_sum_x513;
  logic [8:0] end_sum_z65;

  assign end_x = end_stage_datao[32:3];
  assign end_z = end_stage_datao[32:6];

  always_ff @(posedge clk) begin
    if (reset)
      sum_stage <= 1'b0;
    else
      sum_stage <= end_stage;
  end

  always_ff @(posedge clk) begin
    if (end_stage) begin
      sum_stage_slot <= end_stage_slot;
      sum_stage_low <= end_stage_datao[5:0];
      even_x65 <= {2'b0, end_x[5:0]} + {2'b0, end_x[17:12]} + {2'b0, end_x[29:24]};
      odd_x65 <= {1'b0, end_x[11:6]} + {1'b0, end_x[23:18]};
      even_x513 <= {1'b0, end_x[8:0]} + {1'b0, end_x[26:18]};
      odd_x513 <= {1'b0, end_x[17:9]} + {7'b0, end_x[29:27]};
      even_z65 <= {2'b0, end_z[5:0]} + {2'b0, end_z[17:12]} + {5'b0, end_z[26:24]};
      odd_z65 <= {1'b0, end_z[11:6]} + {1'b0, end_z[23:18]};
    end
  end

  assign end_sum_x65 = {1'b0, even_x65} - {2'b0, odd_x65};
  assign end_sum_x513 = {1'b0, even_x513} - {1'b0, odd_x513};
  assign end_sum_z65 = {1'b0, even_z65} - {2'b0, odd_z65};

  assign divisible_valid = sum_stage;
  assign divisible_slot = sum_stage_slot;
  assign divisible[0] = sum_stage_low[2:0] == 3'd0 && (end_sum_x65 == 9'd0 || end_sum_x65 == 9'd65 || end_sum_x65 == 9'd130 || end_sum_x65 == 9'h1BF);
  assign divisible[1] = sum_stage_low[2:0] == 3'd0 && (end_sum_x513 == 11'd0 || end_sum_x513 == 11'd513 || end_sum_x513 == 11'h5FF);
  assign divisible[2] = sum_stage_low == 6'd0 && (end_sum_z65 == 9'd0 || end_sum_z65 == 9'd65 || end_sum_z65 == 9'd130 || end_sum_z65 == 9'h1BF);

endmodule

// CRC-16 T10-DIF step

module rxe_crc16 #(
  parameter int BYTES = 16
) (
  input  logic [15:0] crc_in,
  input  logic [8*BYTES-1:0] data,
  output logic [15:0] crc_out
);

  localparam int WIDTH = 16 + 8 * BYTES;
  localparam logic [15:0] POLY = 16'h8BB7;

  // Serial CRC of {data, crc_in}, byte 0 first and each byte MSB first
  function automatic logic [15:0] serial(input logic [WIDTH-1:0] value);
    logic [15:0] crc;
    logic feedback;
    crc = value[15:0];
    for (int position = 0; position < 8 * BYTES; position++) begin
      feedback = crc[15] ^ value[16 + 8 * (position / 8) + 7 - position % 8];
      crc = {crc[14:0], 1'b0} ^ (feedback ? POLY : 16'h0000);
    end
    return crc;
  endfunction

  // Response of the step to each input bit, 16 bits an input
  function automatic logic [16*WIDTH-1:0] responses();
    logic [16*WIDTH-1:0] result;
    result = '0;
    for (int position = 0; position < WIDTH; position++)
      result = result | ({{(16*WIDTH-16){1'b0}}, serial({{(WIDTH-1){1'b0}}, 1'b1} << position)} << (16 * position));
    return result;
  endfunction

  localparam logic [16*WIDTH-1:0] RESPONSES = responses();

  logic [WIDTH-1:0] inputs;
  logic [15:0][WIDTH-1:0] terms;

  assign inputs = {data, crc_in};

  // XOR each output bit over the inputs it depends on
  for (genvar i = 0; i < 16; i++) begin : g_bit
    for (genvar position = 0; position < WIDTH; position++) begin : g_term
      assign terms[i][position] = inputs[position] & RESPONSES[16 * position + i];
    end
    assign crc_out[i] = ^terms[i];
  end

endmodule

// Hsiao (39,32) single-error correction and double-error detection
module secded_decode (
  input  logic [38:0] word,
  output logic [31:0] data,
  output logic        corrected,
  output logic        fatal
);

  logic [6:0]  expected;
  logic [6:0]  syndrome;
  logic [31:0] flip;
  logic        check_bit_error;

  // Syndrome of each data bit, the transpose of the encoder rows
  localparam logic [6:0] COLUMN [32] = '{
    7'h0B, 7'h13, 7'h23, 7'h43, 7'h0D, 7'h15, 7'h25, 7'h45,
    7'h19, 7'h29, 7'h49, 7'h31, 7'h51, 7'h0E, 7'h16, 7'h26,
    7'h46, 7'h1A, 7'h2A, 7'h4A, 7'h32, 7'h52, 7'h62, 7'h1C,
    7'h2C, 7'h4C, 7'h34, 7'h54, 7'h64, 7'h58, 7'h68, 7'h70
  };

  secded_encode u_encode (
    .data  (word[31:0]),
    .check (expected)
  );

  assign syndrome = expected ^ word[38:32];

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      flip[bit_index] = (syndrome == COLUMN[bit_index]);
    end
  end

  // A one-hot syndrome is a flipped check bit, and the data is good
  always_comb begin
    check_bit_error = 1'b0;
    for (int row = 0; row < 7; row++) begin
      check_bit_error |= (syndrome == 7'(1 << row));
    end
  end

  assign data = word[31:0] ^ flip;

  // Every other nonzero syndrome is fatal: even ones are double errors, and
  // odd ones outside the columns need three or more flips
  assign corrected = (|flip) | check_bit_error;
  assign fatal = (syndrome != 7'd0) & ~corrected;

endmodule

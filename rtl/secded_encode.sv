// Hsiao (39,32) check bits of a shadow dword
module secded_encode (
  input  logic [31:0] data,
  output logic [6:0]  check
);

  // Each data bit is in exactly three rows, so every column has odd weight
  localparam logic [31:0] ROW [7] = '{
    32'h0000_1FFF,
    32'h007F_E00F,
    32'h1F81_E0F0,
    32'h638E_2711,
    32'hACB2_5922,
    32'hD554_8A44,
    32'hFA69_1488
  };

  always_comb begin
    for (int row = 0; row < 7; row++) begin
      check[row] = ^(data & ROW[row]);
    end
  end

endmodule

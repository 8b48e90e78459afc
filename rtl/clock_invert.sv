// Clock inverter, kept as one named cell so the forwarded clock can be balanced
module clock_invert (
  input  logic clk,
  output logic inverted_clk
);

  INVx2_ASAP7_75t_R u_inv (
    .A (clk),
    .Y (inverted_clk)
  );

endmodule

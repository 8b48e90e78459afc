// Reset synchronizer: raw active-low pin in, synchronous active-high reset out
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic reset
);

  logic released;
  logic reset_q;

  // The pin itself is the only asynchronous input, so the synchronizer has no reset
  sync_cell u_sync_reset (
    .clk   (clk),
    .reset (1'b0),
    .d     (rst_n_in),
    .q     (released)
  );

  always_ff @(posedge clk) begin
    reset_q <= ~released;
  end

  assign reset = reset_q;

endmodule

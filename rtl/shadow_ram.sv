// Configuration shadow macro, 2048 words of 32 data and 7 check bits
module shadow_ram (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [10:0] addr_in,
  input  logic [38:0] wd_in,
  output logic [38:0] rd_out
);

  // Macro clock, running only when the macro is enabled
  logic gated_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (ce_in),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  fakeram7_2048x39 u_ram (
    .clk     (gated_clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule

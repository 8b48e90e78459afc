// Reassembly bank, 256 rows of 256 bits in two macros
module reassembly_bank (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // Macro clocks, each running only when the bank is enabled
  logic clk_lo;
  logic clk_hi;

  clock_gate u_gate_lo (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (clk_lo)
  );

  clock_gate u_gate_hi (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (clk_hi)
  );

  fakeram_256x128 u_ram_lo (
    .clk     (clk_lo),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata[127:0]),
    .rd_out  (rdata[127:0])
  );

  fakeram_256x128 u_ram_hi (
    .clk     (clk_hi),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata[255:128]),
    .rd_out  (rdata[255:128])
  );

endmodule

// Reassembly bank, 256 rows of 256 bits in two macros
module reassembly_bank (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  fakeram_256x128 u_ram_lo (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata[127:0]),
    .rd_out  (rdata[127:0])
  );

  fakeram_256x128 u_ram_hi (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata[255:128]),
    .rd_out  (rdata[255:128])
  );

endmodule

// Macro models and the staging wrapper: ones then zeros to one address must read back exactly
module macro_models_tb;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  int errors = 0;

  // fakeram_256x128
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wd;
  logic [127:0] ram_rd;

  fakeram_256x128 u_ram (
    .clk(clk), .ce_in(ram_ce), .we_in(ram_we), .addr_in(ram_addr), .wd_in(ram_wd), .rd_out(ram_rd)
  );

  // fakeram7_2048x39
  logic        shadow_ce;
  logic        shadow_we;
  logic [10:0] shadow_addr;
  logic [38:0] shadow_wd;
  logic [38:0] shadow_rd;

  fakeram7_2048x39 u_shadow (
    .clk(clk), .ce_in(shadow_ce), .we_in(shadow_we), .addr_in(shadow_addr), .wd_in(shadow_wd), .rd_out(shadow_rd)
  );

  // fakeregfile_64x64
  logic        reg_wen;
  logic [5:0]  reg_waddr;
  logic [63:0] reg_wdata;
  logic [63:0] reg_wmask;
  logic        reg_ren;
  logic [5:0]  reg_raddr;
  logic [63:0] reg_rdata;

  fakeregfile_64x64 u_regfile (
    .wclk(clk), .wen_in(reg_wen), .waddr_in(reg_waddr), .wdata_in(reg_wdata), .wmask_in(reg_wmask),
    .rclk(clk), .ren_in(reg_ren), .raddr_in(reg_raddr), .rdata_out(reg_rdata)
  );

  // staging_ram wrapper
  logic         stage_enable;
  logic         stage_write;
  logic [7:0]   stage_addr;
  logic [255:0] stage_wdata;
  logic [255:0] stage_rdata;

  staging_ram u_staging (
    .clk(clk), .test_enable(1'b0), .enable(stage_enable), .write(stage_write), .addr(stage_addr), .wdata(stage_wdata), .rdata(stage_rdata)
  );

  task automatic check(input string name, input logic [255:0] got, input logic [255:0] want);
    if (got !== want) begin
      $error("%s: read %h, expected %h", name, got, want);
      errors++;
    end
  endtask

  task automatic write_all(input logic value);
    ram_ce = 1; ram_we = 1; ram_addr = 8'h5A; ram_wd = {128{value}};
    shadow_ce = 1; shadow_we = 1; shadow_addr = 11'h3C5; shadow_wd = {39{value}};
    reg_wen = 1; reg_waddr = 6'h2B; reg_wdata = {64{value}}; reg_wmask = '1;
    stage_enable = 1; stage_write = 1; stage_addr = 8'hA5; stage_wdata = {256{value}};
    @(posedge clk);
    @(negedge clk);
    ram_we = 0; shadow_we = 0; reg_wen = 0; stage_write = 0;
    reg_ren = 1; reg_raddr = 6'h2B;
    @(posedge clk);
    @(negedge clk);
    check("fakeram_256x128", 256'(ram_rd), 256'({128{value}}));
    check("fakeram7_2048x39", 256'(shadow_rd), 256'({39{value}}));
    check("fakeregfile_64x64", 256'(reg_rdata), 256'({64{value}}));
    check("staging_ram", stage_rdata, {256{value}});
  endtask

  initial begin
    ram_ce = 0; ram_we = 0; ram_addr = '0; ram_wd = '0;
    shadow_ce = 0; shadow_we = 0; shadow_addr = '0; shadow_wd = '0;
    reg_wen = 0; reg_waddr = '0; reg_wdata = '0; reg_wmask = '0; reg_ren = 0; reg_raddr = '0;
    stage_enable = 0; stage_write = 0; stage_addr = '0; stage_wdata = '0;
    repeat (2) @(posedge clk);
    @(negedge clk);

    // Ones, then zeros: an OR-ing model would keep the ones
    write_all(1'b1);
    write_all(1'b0);

    // Masked write changes only the masked bits
    reg_wen = 1; reg_waddr = 6'h2B; reg_wdata = '1; reg_wmask = 64'h0000_FFFF_0000_00F0;
    @(posedge clk);
    @(negedge clk);
    reg_wen = 0;
    @(posedge clk);
    @(negedge clk);
    check("fakeregfile_64x64 mask", 256'(reg_rdata), 256'(64'h0000_FFFF_0000_00F0));

    if (errors == 0) begin
      $display("PASS macro_models_tb");
    end
    $finish;
  end

endmodule

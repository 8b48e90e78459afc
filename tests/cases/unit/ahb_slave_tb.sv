`timescale 1ns / 1ps
// Unit test of ahb_slave: registers, counters, shadow accesses, ERROR cases
module ahb_slave_tb;
  import psa_pkg::*;

  logic        hclk = 1'b0;
  logic        hreset = 1'b1;
  logic        core_reset_hclk = 1'b1;
  logic        clk_core = 1'b0;
  logic        core_reset = 1'b1;
  logic        hreset_core = 1'b1;
  logic        test_enable = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [13:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  ctrl_regs_t  regs;
  mask_entry_t [MASK_COUNT-1:0] masks;
  logic        shadow_req;
  logic        shadow_write;
  logic [10:0] shadow_addr;
  logic [31:0] shadow_wdata;
  logic [38:0] shadow_flip;
  logic        shadow_ack = 1'b0;
  logic [31:0] shadow_rdata = '0;
  logic        link_up = 1'b1;
  logic        cpl_drop_inc = 1'b0;
  logic        dev_cpl_drop_inc = 1'b0;
  logic        ecc_corr_inc = 1'b0;
  logic        ecc_uncorr_inc = 1'b0;
  logic        unsupported_inc = 1'b0;
  logic        unsupported_inc_cfg = 1'b0;
  logic        lane_drop_inc = 1'b0;
  logic [4:0]  lane_reset_drops = '0;
  logic        np_refused_inc = 1'b0;

  logic [31:0] shadow_memory [2048];
  logic [38:0] last_flip;
  int          errors = 0;

  always #1.25 hclk = ~hclk;
  always #0.47 clk_core = ~clk_core;

  assign ahb_hready = ahb_hreadyout;

  ahb_slave dut (.*);

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("FAIL: %s", what);
      errors++;
    end
  endtask

  // Shadow model answering a few core cycles after the request
  always @(posedge clk_core) begin
    shadow_ack <= 1'b0;
    if (shadow_req && !shadow_ack) begin
      repeat (3) @(posedge clk_core);
      if (shadow_write) begin
        shadow_memory[shadow_addr] <= shadow_wdata;
        last_flip <= shadow_flip;
      end
      shadow_rdata <= shadow_memory[shadow_addr];
      shadow_ack   <= 1'b1;
    end
  end

  // One AHB-Lite transfer; returns the read data and whether it ended in ERROR
  task automatic transfer(input bit write, input logic [13:0] addr, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    int wait_states = 0;
    bit first_resp = 1'b0;
    @(posedge hclk);
    #0.1;
    ahb_hsel   = 1'b1;
    ahb_haddr  = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize  = size;
    @(posedge hclk);
    #0.1;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    forever begin
      @(posedge hclk);
      if (ahb_hreadyout) begin
        break;
      end
      if (wait_states == 0) begin
        first_resp = ahb_hresp;
      end
      wait_states++;
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    // ERROR takes two cycles: hreadyout low, then high, with hresp in both
    if (error) begin
      check(wait_states == 1 && first_resp, $sformatf("ERROR response took %0d wait states", wait_states));
    end
  endtask

  task automatic write_register(input logic [13:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    transfer(1'b1, addr, 3'd2, data, rdata, error);
    check(!error, $sformatf("write to %h answered ERROR", addr));
  endtask

  task automatic read_register(input logic [13:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    bit error;
    transfer(1'b0, addr, 3'd2, 32'd0, rdata, error);
    check(!error && rdata == expected,
          $sformatf("read of %h gave %h%s, expected %h", addr, rdata, error ? " ERROR" : "", expected));
  endtask

  task automatic expect_error(input bit write, input logic [13:0] addr, input logic [2:0] size);
    logic [31:0] rdata;
    bit error;
    transfer(write, addr, size, 32'hFFFF_FFFF, rdata, error);
    check(error, $sformatf("no ERROR for address %h size %0d", addr, size));
  endtask

  task automatic pulse(ref logic signal, input int count);
    repeat (count) begin
      @(negedge clk_core);
      signal = 1'b1;
      @(negedge clk_core);
      signal = 1'b0;
    end
  endtask

  // Lane words in reset, several in one cycle, with or without a hunting drop
  task automatic pulse_reset_drops(input logic [4:0] words, input bit hunting, input int count);
    repeat (count) begin
      @(negedge clk_core);
      lane_reset_drops = words;
      lane_drop_inc    = hunting;
      @(negedge clk_core);
      lane_reset_drops = '0;
      lane_drop_inc    = 1'b0;
    end
  endtask

  // Both UNSUPPORTED sources in the same cycle
  task automatic pulse_unsupported_pair(input int count);
    repeat (count) begin
      @(negedge clk_core);
      unsupported_inc     = 1'b1;
      unsupported_inc_cfg = 1'b1;
      @(negedge clk_core);
      unsupported_inc     = 1'b0;
      unsupported_inc_cfg = 1'b0;
    end
  endtask

  initial begin
    repeat (6) @(posedge hclk);
    hreset = 1'b0;
    hreset_core = 1'b0;
    core_reset = 1'b0;
    core_reset_hclk = 1'b0;
    repeat (4) @(posedge hclk);
    check(!$isunknown({ahb_hreadyout, ahb_hresp, shadow_req, regs, masks}), "control output unknown after reset");

    // Reset values
    read_register(14'h2000, 32'h0000_0000);
    read_register(14'h2004, 32'h0000_0002);
    read_register(14'h2008, 32'h0000_0100);
    read_register(14'h200C, 32'h0001_0000);
    read_register(14'h2010, 32'h0000_4000);
    read_register(14'h2014, 32'h0000_0001);
    read_register(14'h2018, 32'h0070_0070);
    read_register(14'h2038, 32'h0000_0000);
    read_register(14'h203C, 32'h0000_0000);
    read_register(14'h20F4, 32'h0000_0000);

    // Read and write
    write_register(14'h2008, 32'hFFFF_1234);
    read_register(14'h2008, 32'h0000_1234);
    check(regs.req_id == 16'h1234, "REQ_ID output");
    write_register(14'h2018, 32'h0090_00A0);
    check(regs.pcie_cap_dw0 == 8'h28 && regs.pcie_cap_dw1 == 8'h24, "PCIE_CAP_OFFSET output");
    write_register(14'h2098, 32'h8000_0455);
    write_register(14'h209C, 32'h00FF_00FF);
    read_register(14'h2098, 32'h8000_0455);
    read_register(14'h209C, 32'h00FF_00FF);
    check(masks[3].valid && masks[3].func && masks[3].reg_num == 10'h055 && masks[3].bits == 32'h00FF_00FF,
          "mask entry output");
    write_register(14'h2000, 32'h1);
    read_register(14'h2004, 32'h0000_0006);
    check(regs.shadow_loaded, "SHADOW_LOADED output");

    // Counters count, saturate and clear
    pulse(cpl_drop_inc, 3);
    read_register(14'h2020, 32'd3);
    write_register(14'h2020, 32'd0);
    read_register(14'h2020, 32'd0);
    pulse(lane_drop_inc, 65537);
    read_register(14'h2034, 32'h0000_FFFF);

    // LANE_DROP adds the lanes' words in reset, many in one cycle, to its own
    // drop, and saturates from 0xFFFE
    write_register(14'h2034, 32'd0);
    pulse_reset_drops(5'd1, 1'b0, 2);
    pulse_reset_drops(5'd28, 1'b1, 1);
    read_register(14'h2034, 32'd31);
    write_register(14'h2034, 32'd0);
    pulse_reset_drops(5'd28, 1'b1, 2259);
    pulse_reset_drops(5'd23, 1'b0, 1);
    read_register(14'h2034, 32'h0000_FFFE);
    pulse_reset_drops(5'd28, 1'b1, 1);
    read_register(14'h2034, 32'h0000_FFFF);

    // NP_REFUSED at 0x203C, next to ECC_INJECT
    pulse(np_refused_inc, 4);
    read_register(14'h203C, 32'd4);
    read_register(14'h2038, 32'h0000_0000);
    write_register(14'h203C, 32'h0003_2105);
    read_register(14'h203C, 32'd0);
    read_register(14'h2038, 32'h0000_0000);
    pulse(np_refused_inc, 65537);
    read_register(14'h203C, 32'h0000_FFFF);
    write_register(14'h203C, 32'd0);

    // UNSUPPORTED adds both sources, and saturates from 0xFFFE
    pulse(unsupported_inc, 1);
    pulse(unsupported_inc_cfg, 2);
    pulse_unsupported_pair(3);
    read_register(14'h2030, 32'd9);
    write_register(14'h2030, 32'd0);
    pulse_unsupported_pair(32767);
    read_register(14'h2030, 32'h0000_FFFE);
    pulse_unsupported_pair(1);
    read_register(14'h2030, 32'h0000_FFFF);
    pulse(unsupported_inc_cfg, 1);
    read_register(14'h2030, 32'h0000_FFFF);

    // Sticky double-bit error, write 1 to clear
    pulse(ecc_uncorr_inc, 1);
    read_register(14'h2004, 32'h0000_0007);
    read_register(14'h202C, 32'd1);
    write_register(14'h2004, 32'h1);
    read_register(14'h2004, 32'h0000_0006);

    // Shadow accesses, with an injected error spent by one write
    write_register(14'h2038, 32'h0003_2105);
    read_register(14'h2038, 32'h0003_2105);
    write_register(14'h1004, 32'hABCD_0001);
    check(last_flip == ((39'h1 << 5) | (39'h1 << 33)), $sformatf("injected flip %h", last_flip));
    read_register(14'h2038, 32'h0000_0000);
    write_register(14'h0008, 32'h5555_AAAA);
    check(last_flip == 39'd0, "injection spent by the first write");
    read_register(14'h1004, 32'hABCD_0001);
    read_register(14'h0008, 32'h5555_AAAA);

    // ERROR cases
    expect_error(1'b0, 14'h2000, 3'd1);
    expect_error(1'b1, 14'h2002, 3'd2);
    expect_error(1'b0, 14'h2100, 3'd2);
    expect_error(1'b1, 14'h3FFC, 3'd2);
    @(negedge hclk);
    core_reset_hclk = 1'b1;
    expect_error(1'b0, 14'h2008, 3'd2);
    @(negedge hclk);
    core_reset_hclk = 1'b0;
    read_register(14'h2008, 32'h0000_1234);

    // The core side leaves reset before this side, and a transfer while
    // hreset still holds gets ERROR and writes nothing
    @(negedge hclk);
    hreset = 1'b1;
    hreset_core = 1'b1;
    repeat (2) @(negedge hclk);
    hreset_core = 1'b0;
    expect_error(1'b1, 14'h2008, 3'd2);
    @(negedge hclk);
    hreset = 1'b0;
    read_register(14'h2008, 32'h0000_1234);

    // hreset in the data phase of a shadow read ends it with hreadyout high
    fork
      begin
        logic [31:0] rdata;
        bit error;
        transfer(1'b0, 14'h0008, 3'd2, 32'd0, rdata, error);
      end
      begin
        repeat (3) @(posedge hclk);
        #0.1;
        hreset = 1'b1;
        hreset_core = 1'b1;
        @(posedge hclk);
        #0.1;
        check(ahb_hreadyout && !ahb_hresp, "hreset leaves a data phase with hreadyout low");
      end
    join
    repeat (8) @(posedge hclk);
    hreset_core = 1'b0;
    repeat (2) @(posedge hclk);
    hreset = 1'b0;
    read_register(14'h0008, 32'h5555_AAAA);

    if (errors == 0) begin
      $display("ahb_slave_tb: 1 passed, 0 failed");
    end else begin
      $display("ahb_slave_tb: 0 passed, 1 failed");
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("FAIL: watchdog");
    $display("ahb_slave_tb: 0 passed, 1 failed");
    $finish;
  end

endmodule

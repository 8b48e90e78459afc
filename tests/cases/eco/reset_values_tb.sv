// Reset values of CPL_TIMEOUT and CRS_THRESHOLD in release 2.1 of the 1.1875 GHz grade
module reset_values_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Release 2.1, 1.1875 GHz grade (Perentie-PSA specification, Registers and times)
  localparam int  CPL_TIMEOUT_RESET   = 73248;
  localparam int  CRS_THRESHOLD_RESET = 18312;
  localparam int  TAG_WAIT            = 5 * (CPL_TIMEOUT_RESET / 4);

  // The first MRd is sampled 8 edges after the five ticks: two for the reset
  // synchronizer, one for tag_tracker's announcement, two for tag_alloc, two for
  // host_tx_mux's registers and the sampling edge. The pin is released between
  // edges, so the count has no spread.
  localparam int  TAG_WAIT_OFFSET     = 8;

  // The CRS beat is sampled threshold + 6 edges after allocation, and the write's
  // first word reaches tx_fclk one core cycle plus 2.5 to 3.5 link cycles after it
  // (4.7 to 6.2 core cycles), so the CRS comes 0 to 2 cycles after the threshold
  // counted from that word. A sweep of the core period from 0.80 to 0.94 ns gave
  // 0, 1 and 2, and the test allows one more on each side.
  localparam int  CRS_OFFSET_MIN      = -1;
  localparam int  CRS_OFFSET_MAX      = 3;

  localparam int  REG_CTRL          = 'h2000;
  localparam int  REG_STATUS        = 'h2004;
  localparam int  REG_CPL_TIMEOUT   = 'h200C;
  localparam int  REG_CRS_THRESHOLD = 'h2010;
  localparam int  RESET_CYCLES      = 16;

  localparam real LINK_PERIOD = 1.25;
  localparam real AHB_PERIOD  = 2.5;

  real core_period = 0.8421;
  bit  verbose = 1'b0;

  // Clocks; the device's four lanes share one clock, in step
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic clk_link = 1'b0;
  logic rx_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    verbose = $test$plusargs("verbose");
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial forever begin
    #(AHB_PERIOD / 2.0);
    hclk = ~hclk;
  end

  initial forever begin
    #(LINK_PERIOD / 2.0);
    clk_link = ~clk_link;
  end

  initial begin
    #0.3125;
    forever begin
      #(LINK_PERIOD / 2.0);
      rx_clk = ~rx_clk;
    end
  end

  // Ports
  logic         core_rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         link_rst_n = 1'b0;
  logic         host_rx_valid = 1'b0;
  logic         host_rx_ready;
  logic [255:0] host_rx_data = '0;
  logic         host_rx_sop = 1'b0;
  logic         host_rx_eop = 1'b0;
  logic [7:0]   host_rx_keep = '0;
  logic         host_tx_valid;
  logic [255:0] host_tx_data;
  logic         host_tx_sop;
  logic         host_tx_eop;
  logic [7:0]   host_tx_keep;
  logic         ahb_hsel = 1'b0;
  logic [13:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [63:0]  rx_data = '0;
  logic [3:0]   rx_frame = '0;
  logic [3:0]   tx_fclk;
  logic [63:0]  tx_data;
  logic [3:0]   tx_frame;
  logic [15:0]  scan_out;

  perentie_psa dut (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .clk_link      (clk_link),
    .link_rst_n    (link_rst_n),
    .host_rx_valid (host_rx_valid),
    .host_rx_ready (host_rx_ready),
    .host_rx_data  (host_rx_data),
    .host_rx_sop   (host_rx_sop),
    .host_rx_eop   (host_rx_eop),
    .host_rx_keep  (host_rx_keep),
    .host_tx_valid (host_tx_valid),
    .host_tx_ready (1'b1),
    .host_tx_data  (host_tx_data),
    .host_tx_sop   (host_tx_sop),
    .host_tx_eop   (host_tx_eop),
    .host_tx_keep  (host_tx_keep),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .rx_fclk       ({4{rx_clk}}),
    .rx_data       (rx_data),
    .rx_frame      (rx_frame),
    .tx_fclk       (tx_fclk),
    .tx_data       (tx_data),
    .tx_frame      (tx_frame),
    .scan_en       (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  // Results
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("reset values: FAIL %s", text);
  endfunction

  // Core cycles, and the first edge that samples core_rst_n high after the core reset
  longint core_cycle = 0;
  longint release_cycle = -1;
  bit     timing_armed = 1'b0;

  // host_tx: the first MRd, and the CRS for the configuration write with tag CFG_TAG
  localparam logic [7:0]  CFG_TAG     = 8'h5A;
  localparam logic [15:0] HOST_ID     = 16'h0008;
  longint mrd_cycle = -1;
  longint crs_cycle = -1;
  int     other_tlps = 0;

  always @(posedge clk_core) begin
    core_cycle++;
    if (timing_armed && release_cycle < 0 && core_rst_n === 1'b1)
      release_cycle = core_cycle;
    if (host_tx_valid === 1'b1 && host_tx_sop === 1'b1) begin
      logic [31:0] dw0;
      logic [31:0] dw1;
      logic [31:0] dw2;
      dw0 = host_tx_data[31:0];
      dw1 = host_tx_data[63:32];
      dw2 = host_tx_data[95:64];
      if (dw0[31:30] == 2'b00 && dw0[28:24] == 5'b00000) begin
        if (mrd_cycle < 0 && release_cycle >= 0)
          mrd_cycle = core_cycle;
      end else if (dw0[31:29] == 3'b000 && dw0[28:24] == 5'b01010 && dw1[15:13] == 3'b010
                   && dw2[31:16] == HOST_ID && dw2[15:8] == CFG_TAG) begin
        if (crs_cycle < 0)
          crs_cycle = core_cycle;
      end else begin
        other_tlps++;
        $display("reset values: host_tx %08h %08h %08h at core cycle %0d", dw0, dw1, dw2, core_cycle);
      end
    end
  end

  // Device at the far end of the lanes: it answers the adapter's alignment rounds
  // (Perentie-PSA specification, section Alignment), sends one device read once armed and
  // linked, and never answers a forwarded configuration write
  logic [67:0] dev_words[$];
  int          last_seen = -1;
  logic [1:0]  round_number = 2'd0;
  bit          in_round = 1'b0;
  bit          round_sent = 1'b0;
  bit          echoed = 1'b0;
  bit          word_owed = 1'b0;
  bit          linked = 1'b0;
  bit          read_armed = 1'b0;
  bit          read_sent = 1'b0;
  longint      forward_cycle = -1;
  int          forwards = 0;

  function automatic void device_start_round();
    round_number = round_number + 2'd1;
    in_round = 1'b1;
    round_sent = 1'b0;
    echoed = 1'b0;
    linked = 1'b0;
    word_owed = 1'b1;
  endfunction

  function automatic void device_round_check();
    if (in_round && round_sent && echoed) begin
      in_round = 1'b0;
      linked = 1'b1;
    end
  endfunction

  function automatic void device_receive(logic [3:0] frame, logic [63:0] data);
    int number;
    number = int'(data[31:30]);
    if (verbose && frame != 4'b0000)
      $display("%0.3f ns device: received %04b %016h (round %0d, last seen %0d, in round %0d, linked %0d)",
               $realtime, frame, data, round_number, last_seen, in_round, linked);
    if (frame == 4'b0011 && data[63:48] == 16'hA11C) begin
      // Alignment request; one with the number last received is a repeat
      if (number != last_seen) begin
        last_seen = number;
        device_start_round();
      end
    end else if (frame == 4'b1111 && data[63:48] == 16'hA11C && data[47:32] == 16'h0) begin
      // Alignment word: a new number owes the adapter a word with its echo
      if (number != last_seen) begin
        last_seen = number;
        word_owed = 1'b1;
      end
      if (in_round && data[15] && data[29:28] == round_number) begin
        echoed = 1'b1;
        device_round_check();
      end
    end else if (frame == 4'b0010 && linked) begin
      // First word of a forwarded request
      forwards++;
      if (data[1:0] == 2'd2 && forward_cycle < 0)
        forward_cycle = core_cycle;
    end
  endfunction

  function automatic void device_plan();
    if (word_owed) begin
      for (int k = 0; k < 8; k++)
        dev_words.push_back('0);
      dev_words.push_back({4'b1111, 16'hA11C, 16'h0000, round_number,
                           (last_seen >= 0) ? 2'(last_seen) : 2'b00, 12'h000,
                           1'(last_seen >= 0), 7'h00, 8'd8});
      word_owed = 1'b0;
      if (verbose)
        $display("%0.3f ns device: sends alignment word %016h", $realtime, dev_words[$][63:0]);
      if (in_round) begin
        round_sent = 1'b1;
        device_round_check();
      end
    end else if (linked && read_armed && !read_sent) begin
      // Device read of one dword at 0x00F0_0000: length 1, first BE 1111, last BE 0000
      dev_words.push_back({4'b0110, 46'd0, 4'h0, 4'hF, 10'd1});
      dev_words.push_back({4'b0000, 64'h0000_0000_00F0_0000});
      read_sent = 1'b1;
    end
  endfunction

  // Lane words change half a period before the lane clock rises
  always @(negedge rx_clk) begin
    logic [67:0] word;
    if (dev_words.size() == 0)
      device_plan();
    // pop_front stands alone: inside a conditional operator Verilator 5.046 gave only zeros
    word = '0;
    if (dev_words.size() > 0)
      word = dev_words.pop_front();
    rx_frame <= word[67:64];
    rx_data <= word[63:0];
  end

  always @(posedge tx_fclk[0])
    if ($realtime > 0.0 && !$isunknown(tx_frame))
      device_receive(tx_frame, tx_data);

  // AHB-Lite master, one transfer at a time
  task automatic ahb_transfer(input bit write, input logic [13:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    int waited;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < 1000);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : 32'h0;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < 1000);
    error = (ahb_hresp !== 1'b0) || (waited >= 1000);
    rdata = ahb_hrdata;
  endtask

  // A transfer retried while the core side still answers ERROR after its reset
  task automatic ahb_retry(input bit write, input logic [13:0] addr, input logic [31:0] wdata,
                           output logic [31:0] rdata);
    bit error;
    for (int attempt = 0; attempt < 100; attempt++) begin
      ahb_transfer(write, addr, wdata, rdata, error);
      if (!error)
        return;
    end
    fail($sformatf("AHB %s of %04h answered ERROR 100 times", write ? "write" : "read", addr));
  endtask

  task automatic check_register(input string name, input int offset, input int expected);
    logic [31:0] value;
    ahb_retry(1'b0, 14'(offset), 32'h0, value);
    $display("reset values: %s reads %0d (0x%06h), expected %0d (0x%06h)", name, value, value,
             expected, expected);
    if (value !== 32'(expected))
      fail($sformatf("%s reset value %0d, expected %0d", name, value, expected));
  endtask

  // One host CfgWr0 to function 0, register 2, with tag CFG_TAG
  task automatic host_cfg_write();
    int waited;
    @(posedge clk_core);
    #0.1;
    host_rx_data = '0;
    host_rx_data[31:0] = {3'b010, 5'b00100, 14'h0, 10'd1};
    host_rx_data[63:32] = {HOST_ID, CFG_TAG, 4'h0, 4'hF};
    host_rx_data[95:64] = {16'h0100, 4'h0, 4'h0, 6'd2, 2'b00};
    host_rx_data[127:96] = 32'hC0DE_0002;
    host_rx_sop = 1'b1;
    host_rx_eop = 1'b1;
    host_rx_keep = 8'b0000_1111;
    host_rx_valid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (host_rx_ready !== 1'b1 && waited < 1000);
    #0.1;
    host_rx_valid = 1'b0;
    if (waited >= 1000)
      fail("host_rx never took the configuration write");
  endtask

  // Watchdog: the tag wait with a tenth to spare
  initial begin
    #(core_period * real'(TAG_WAIT) * 1.1 + 20000.0);
    fail($sformatf("still running at %0.0f ns: MRd seen %0d, CRS seen %0d, link %0d, forwards %0d",
                   $realtime, mrd_cycle >= 0, crs_cycle >= 0, linked, forwards));
    $fatal(1, "reset values: FAIL");
  end

  initial begin
    logic [31:0] data;
    longint wait_cycles;
    longint crs_cycles;

    // Power-on, then other values in both registers, which the core reset must replace
    #(AHB_PERIOD * (RESET_CYCLES + 2));
    hresetn = 1'b1;
    link_rst_n = 1'b1;
    #(core_period * 4 + 0.173);
    core_rst_n = 1'b1;
    ahb_retry(1'b1, 14'(REG_CPL_TIMEOUT), 32'h0000_2000, data);
    ahb_retry(1'b1, 14'(REG_CRS_THRESHOLD), 32'h0000_0300, data);
    ahb_retry(1'b0, 14'(REG_CPL_TIMEOUT), 32'h0, data);
    if (data !== 32'h0000_2000)
      fail($sformatf("CPL_TIMEOUT reads %0d after a write of %0d", data, 32'h2000));

    // Core reset alone, every clock running
    #(core_period * 50);
    @(posedge clk_core);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    #(core_period * RESET_CYCLES + 0.173);
    timing_armed = 1'b1;
    core_rst_n = 1'b1;

    // Reset values through the AHB port
    check_register("CPL_TIMEOUT", REG_CPL_TIMEOUT, CPL_TIMEOUT_RESET);
    check_register("CRS_THRESHOLD", REG_CRS_THRESHOLD, CRS_THRESHOLD_RESET);

    // The device offers a read as soon as the link is up
    read_armed = 1'b1;
    for (int attempt = 0; attempt < 2000; attempt++) begin
      ahb_retry(1'b0, 14'(REG_STATUS), 32'h0, data);
      if (data[1] === 1'b1)
        break;
    end
    if (data[1] !== 1'b1)
      fail("STATUS.LINK_UP stays 0 after the core reset");

    // Configuration write held by the device: CRS at CRS_THRESHOLD
    ahb_retry(1'b1, 14'(2 * 4), 32'h1234_5678, data);
    ahb_retry(1'b1, 14'(REG_CTRL), 32'h1, data);
    host_cfg_write();
    wait (crs_cycle >= 0);
    if (forward_cycle < 0) begin
      fail("CRS for the configuration write, which never reached the device");
    end else begin
      crs_cycles = crs_cycle - forward_cycle;
      $display("reset values: CRS %0d cycles after the write reached the device, CRS_THRESHOLD %0d, offset %0d (allowed %0d to %0d)",
               crs_cycles, CRS_THRESHOLD_RESET, crs_cycles - CRS_THRESHOLD_RESET, CRS_OFFSET_MIN, CRS_OFFSET_MAX);
      if (crs_cycles < CRS_THRESHOLD_RESET + CRS_OFFSET_MIN || crs_cycles > CRS_THRESHOLD_RESET + CRS_OFFSET_MAX)
        fail($sformatf("CRS after %0d cycles, expected %0d plus %0d to %0d", crs_cycles, CRS_THRESHOLD_RESET,
                       CRS_OFFSET_MIN, CRS_OFFSET_MAX));
    end

    // First tag allocation after the core reset
    wait (mrd_cycle >= 0);
    wait_cycles = mrd_cycle - release_cycle;
    $display("reset values: first MRd %0d cycles (%0.1f us) after core_rst_n, tag wait %0d plus offset %0d",
             wait_cycles, real'(wait_cycles) * core_period / 1000.0, TAG_WAIT, TAG_WAIT_OFFSET);
    if (wait_cycles != TAG_WAIT + TAG_WAIT_OFFSET)
      fail($sformatf("tag wait %0d cycles after core_rst_n, expected %0d plus %0d", wait_cycles, TAG_WAIT,
                     TAG_WAIT_OFFSET));
    if (other_tlps != 0)
      fail($sformatf("%0d unexpected TLPs on host_tx", other_tlps));

    if (errors == 0) begin
      $display("reset values: PASS");
      $finish;
    end else begin
      $display("reset values: %0d errors, FAIL", errors);
      $fatal(1, "reset values: FAIL");
    end
  end

endmodule

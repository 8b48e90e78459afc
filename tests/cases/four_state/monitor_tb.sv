// Control outputs of perentie_psa after reset, checked from an all-X start
`timescale 1ns/1ps
module four_state_monitor_tb;

  localparam int HOLD_CYCLES = 20;
  localparam int SETTLE_CYCLES = 20;
  localparam int CHECK_CYCLES = 2000;

  // Clocks at their periods
  logic       clk_core = 1'b0;
  logic       hclk = 1'b0;
  logic       clk_link = 1'b0;
  logic [3:0] rx_fclk = 4'h0;

  always #0.4706 clk_core = ~clk_core;
  always #1.25   hclk = ~hclk;
  always #0.625  clk_link = ~clk_link;
  always #0.625  rx_fclk = ~rx_fclk;

  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic link_rst_n = 1'b0;

  logic         host_rx_ready;
  logic         host_tx_valid;
  logic [255:0] host_tx_data;
  logic         host_tx_sop;
  logic         host_tx_eop;
  logic [7:0]   host_tx_keep;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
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
    .host_rx_valid (1'b0),
    .host_rx_ready (host_rx_ready),
    .host_rx_data  (256'h0),
    .host_rx_sop   (1'b0),
    .host_rx_eop   (1'b0),
    .host_rx_keep  (8'h0),
`ifdef UNDRIVEN_TX_VALID
    .host_tx_valid (),
`else
    .host_tx_valid (host_tx_valid),
`endif
    .host_tx_ready (1'b1),
    .host_tx_data  (host_tx_data),
    .host_tx_sop   (host_tx_sop),
    .host_tx_eop   (host_tx_eop),
    .host_tx_keep  (host_tx_keep),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (14'h0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .rx_fclk       (rx_fclk),
    .rx_data       (64'h0),
    .rx_frame      (4'h0),
    .tx_fclk       (tx_fclk),
    .tx_data       (tx_data),
    .tx_frame      (tx_frame),
    .scan_en       (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  // Reset release, each in its own domain
  initial begin
    repeat (HOLD_CYCLES) @(posedge clk_core);
    core_rst_n = 1'b1;
  end

  initial begin
    repeat (HOLD_CYCLES) @(posedge hclk);
    hresetn = 1'b1;
  end

  initial begin
    repeat (HOLD_CYCLES) @(posedge clk_link);
    link_rst_n = 1'b1;
  end

  // Unknown outputs, counted per signal
  localparam int SIGNALS = 9;
  string names [SIGNALS] = '{"host_rx_ready", "host_tx_valid", "host_tx_sop", "host_tx_eop", "host_tx_keep",
                             "ahb_hreadyout", "ahb_hresp", "tx_frame", "tx_fclk"};
  int unknown [SIGNALS];
  int first_cycle [SIGNALS];

  function automatic logic [SIGNALS-1:0] unknown_now();
    unknown_now = {$isunknown(tx_fclk), $isunknown(tx_frame), $isunknown(ahb_hresp), $isunknown(ahb_hreadyout),
                   $isunknown(host_tx_keep), $isunknown(host_tx_eop), $isunknown(host_tx_sop),
                   $isunknown(host_tx_valid), $isunknown(host_rx_ready)};
  endfunction

  initial begin
    int passed;
    int failed;
    logic [SIGNALS-1:0] seen;

    foreach (unknown[signal]) unknown[signal] = 0;
    wait (core_rst_n && hresetn && link_rst_n);
    repeat (SETTLE_CYCLES) @(posedge hclk);

    // Sample mid-cycle, away from every clock edge of the core
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk_core);
      seen = unknown_now();
      for (int signal = 0; signal < SIGNALS; signal++) begin
        if (seen[signal]) begin
          if (unknown[signal] == 0) first_cycle[signal] = cycle;
          unknown[signal]++;
        end
      end
    end

    passed = 0;
    failed = 0;
    for (int signal = 0; signal < SIGNALS; signal++) begin
      if (unknown[signal] == 0) begin
        passed++;
      end else begin
        failed++;
        $display("FAIL %s unknown in %0d of %0d cycles, first at cycle %0d",
                 names[signal], unknown[signal], CHECK_CYCLES, first_cycle[signal]);
      end
    end
    $display("four-state: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("unknown control outputs after reset");
    $finish;
  end

endmodule

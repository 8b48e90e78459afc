// Unit test of config_shadow: loading, reads, masked writes, ECC and latency,
// and the answers for a full non-posted queue
module config_shadow_tb;
  import psa_pkg::*;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        test_enable = 1'b0;
  ctrl_regs_t  regs;
  mask_entry_t [MASK_COUNT-1:0] masks;
  logic        cfg_req_valid = 1'b0;
  logic        cfg_req_ready;
  cfg_req_t    cfg_req;
  logic        cfg_cpl_valid;
  logic        cfg_cpl_ready = 1'b1;
  tlp_beat_t   cfg_cpl_beat;
  logic        cfg_fwd_valid;
  logic        cfg_fwd_ready = 1'b1;
  logic        cfg_fwd_refuse = 1'b0;
  cfg_fwd_t    cfg_fwd;
  logic        ahb_req = 1'b0;
  logic        ahb_write = 1'b0;
  logic [10:0] ahb_addr = '0;
  logic [31:0] ahb_wdata = '0;
  logic [38:0] ahb_flip = '0;
  logic        ahb_ack;
  logic [31:0] ahb_rdata;
  logic        ecc_corr_inc;
  logic        ecc_uncorr_inc;
  logic        unsupported_inc;
  logic        np_refused_inc;

  int errors = 0;
  int corr_count = 0;
  int uncorr_count = 0;
  int unsupported_count = 0;
  int fwd_count = 0;
  int refused_count = 0;
  logic        read_refused = 1'b0;
  logic [11:0] cpl_byte_count;
  logic [6:0]  cpl_lower_addr;

  always #1 clk = ~clk;

  config_shadow dut (.*);

  always @(posedge clk) begin
    corr_count        <= corr_count + int'(ecc_corr_inc);
    uncorr_count      <= uncorr_count + int'(ecc_uncorr_inc);
    unsupported_count <= unsupported_count + int'(unsupported_inc);
    fwd_count         <= fwd_count + int'(cfg_fwd_valid & cfg_fwd_ready);
    refused_count     <= refused_count + int'(np_refused_inc);
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("FAIL: %s", what);
      errors++;
    end
  endtask

  task automatic ahb_access(input bit write, input logic [10:0] addr, input logic [31:0] data,
                            input logic [38:0] flip, output logic [31:0] rdata);
    @(negedge clk);
    ahb_req   = 1'b1;
    ahb_write = write;
    ahb_addr  = addr;
    ahb_wdata = data;
    ahb_flip  = flip;
    do @(negedge clk); while (!ahb_ack);
    rdata    = ahb_rdata;
    ahb_req  = 1'b0;
    ahb_flip = '0;
  endtask

  // Host request, returning the completion or status 7 when the write was
  // forwarded. The latency counts edges from the accept to the edge at which
  // host_tx_mux takes the completion.
  task automatic host_access(input bit write, input bit unsupported, input logic [9:0] reg_num,
                             input logic [3:0] be, input logic [31:0] data,
                             output logic [2:0] status, output logic [31:0] rdata,
                             output int latency);
    int cycles;
    @(negedge clk);
    cfg_req.write        = write;
    cfg_req.unsupported  = unsupported;
    cfg_req.read_refused = read_refused;
    cfg_req.func         = 1'b0;
    cfg_req.reg_num      = reg_num;
    cfg_req.first_be     = be;
    cfg_req.data         = data;
    cfg_req.requester_id = 16'h0200;
    cfg_req.tag          = 10'h2A5;
    cfg_req.tc           = 3'd0;
    cfg_req.attr         = 3'd0;
    cfg_req_valid        = 1'b1;
    while (!cfg_req_ready) @(negedge clk);
    @(negedge clk);
    cfg_req_valid = 1'b0;
    cycles = 1;
    forever begin
      @(negedge clk);
      cycles++;
      if (cfg_cpl_valid) begin
        status  = cfg_cpl_beat.data[47:45];
        rdata   = cfg_cpl_beat.data[127:96];
        cpl_byte_count = cfg_cpl_beat.data[43:32];
        cpl_lower_addr = cfg_cpl_beat.data[70:64];
        latency = cycles;
        repeat (2) @(negedge clk);
        check(cfg_cpl_beat.data[95:80] == 16'h0200, "requester ID");
        check(cfg_cpl_beat.data[79:72] == 8'hA5 && cfg_cpl_beat.data[23] == 1'b1, "tag");
        check(cfg_cpl_beat.data[63:48] == 16'h0100, "completer ID");
        break;
      end
      if (cfg_fwd_valid && !cfg_fwd_refuse) begin
        status  = 3'd7;
        latency = cycles;
        repeat (2) @(negedge clk);
        break;
      end
    end
  endtask

  logic [2:0]  status;
  logic [31:0] rdata;
  int          latency;

  initial begin
    regs          = '0;
    regs.req_id   = 16'h0100;
    regs.pcie_cap_dw0 = 8'h1C;
    regs.pcie_cap_dw1 = 8'h1C;
    masks         = '0;
    cfg_req       = '0;
    repeat (4) @(posedge clk);
    reset = 1'b0;
    @(negedge clk);
    check(!$isunknown({cfg_req_ready, cfg_cpl_valid, cfg_fwd_valid, ahb_ack, ecc_corr_inc,
                       ecc_uncorr_inc, unsupported_inc}), "control output unknown after reset");

    // Retry status until the shadow is loaded
    host_access(1'b0, 1'b0, 10'd0, 4'hF, 32'd0, status, rdata, latency);
    check(status == CPL_CRS && cpl_byte_count == 12'd4 && cpl_lower_addr == 7'd0, "CRS before SHADOW_LOADED");

    // An MRd refused by the full non-posted queue gets CA with its own byte
    // count and lower address, whether or not the shadow is loaded
    read_refused = 1'b1;
    host_access(1'b0, 1'b0, 10'd0, 4'hF, {13'd0, 7'h2D, 12'd0}, status, rdata, latency);
    check(status == CPL_CA && cpl_byte_count == 12'd0 && cpl_lower_addr == 7'h2D,
          $sformatf("refused 4 KB read: status %b, byte count %0d, lower address %h", status,
                    cpl_byte_count, cpl_lower_addr));
    check(refused_count == 1 && unsupported_count == 0, "refused read counted");
    read_refused = 1'b0;

    // Load through AHB and read back
    ahb_access(1'b1, 11'd0, 32'h1234_5678, '0, rdata);
    ahb_access(1'b1, 11'h25, 32'h0000_0000, '0, rdata);
    ahb_access(1'b1, 11'd5, 32'hCAFE_F00D, '0, rdata);
    ahb_access(1'b0, 11'd0, 32'd0, '0, rdata);
    check(rdata == 32'h1234_5678, "AHB read back");
    regs.shadow_loaded = 1'b1;

    // Read: four cycles from cfg_req to cfg_cpl, which is 8 with host_rx and host_tx
    host_access(1'b0, 1'b0, 10'd0, 4'hF, 32'd0, status, rdata, latency);
    check(status == CPL_SC && rdata == 32'h1234_5678, "read data");
    check(latency == 4, $sformatf("read took %0d cycles in the shadow", latency));

    // Device Capabilities 2 advertises every timeout range
    host_access(1'b0, 1'b0, 10'h25, 4'hF, 32'd0, status, rdata, latency);
    check(status == CPL_SC && rdata == 32'h0000_001F, "Device Capabilities 2 override");

    // Masked write under byte enables, forwarded
    masks[3].valid   = 1'b1;
    masks[3].reg_num = 10'd0;
    masks[3].bits    = 32'h00FF_FFFF;
    host_access(1'b1, 1'b0, 10'd0, 4'b1110, 32'hAAAA_BBBB, status, rdata, latency);
    check(status == 3'd7 && cfg_fwd.data == 32'hAAAA_BBBB && cfg_fwd.first_be == 4'b1110, "write forwarded");
    host_access(1'b0, 1'b0, 10'd0, 4'hF, 32'd0, status, rdata, latency);
    check(rdata == 32'h12AA_BB78, $sformatf("masked write gave %h", rdata));

    // No mask entry, no change
    host_access(1'b1, 1'b0, 10'd5, 4'hF, 32'h0, status, rdata, latency);
    host_access(1'b0, 1'b0, 10'd5, 4'hF, 32'd0, status, rdata, latency);
    check(rdata == 32'hCAFE_F00D, "unmasked word changed");

    // Single-bit error corrected
    ahb_access(1'b1, 11'd7, 32'h0F0F_0F0F, 39'h1 << 9, rdata);
    host_access(1'b0, 1'b0, 10'd7, 4'hF, 32'd0, status, rdata, latency);
    check(status == CPL_SC && rdata == 32'h0F0F_0F0F && corr_count == 1, "single-bit error");
    ahb_access(1'b1, 11'd8, 32'h0F0F_0F0F, 39'h1 << 35, rdata);
    host_access(1'b0, 1'b0, 10'd8, 4'hF, 32'd0, status, rdata, latency);
    check(status == CPL_SC && rdata == 32'h0F0F_0F0F && corr_count == 2, "check bit error");

    // Double-bit error: read and partial write abort, nothing forwarded
    ahb_access(1'b1, 11'd9, 32'h5555_5555, (39'h1 << 3) | (39'h1 << 33), rdata);
    host_access(1'b0, 1'b0, 10'd9, 4'hF, 32'd0, status, rdata, latency);
    check(status == CPL_CA && uncorr_count == 1, "double-bit read");
    masks[4].valid   = 1'b1;
    masks[4].reg_num = 10'd9;
    masks[4].bits    = 32'hFFFF_FFFF;
    host_access(1'b1, 1'b0, 10'd9, 4'b0011, 32'h0, status, rdata, latency);
    check(status == CPL_CA && fwd_count == 2, "partial write to a double-bit word");

    // A full write replaces the word
    host_access(1'b1, 1'b0, 10'd9, 4'b1111, 32'h7777_0000, status, rdata, latency);
    check(status == 3'd7, "full write forwarded");
    host_access(1'b0, 1'b0, 10'd9, 4'hF, 32'd0, status, rdata, latency);
    check(status == CPL_SC && rdata == 32'h7777_0000, "full write replaced the word");

    // Unsupported Request
    host_access(1'b0, 1'b1, 10'd0, 4'hF, 32'd0, status, rdata, latency);
    check(status == CPL_UR && unsupported_count == 1, "unsupported request");

    // A refused read after loading, with a write forward waiting behind nothing
    read_refused = 1'b1;
    host_access(1'b0, 1'b0, 10'h3FF, 4'hF, {13'd0, 7'h05, 12'd27}, status, rdata, latency);
    check(status == CPL_CA && cpl_byte_count == 12'd27 && cpl_lower_addr == 7'h05 && refused_count == 2
          && unsupported_count == 1, "refused read after loading");
    read_refused = 1'b0;

    // A write that the full queue refuses is written to the shadow, gets CRS
    // and is not forwarded
    cfg_fwd_refuse = 1'b1;
    cfg_fwd_ready  = 1'b0;
    host_access(1'b1, 1'b0, 10'd0, 4'hF, 32'h0101_0202, status, rdata, latency);
    repeat (4) @(posedge clk);
    check(status == CPL_CRS && cpl_byte_count == 12'd4 && cpl_lower_addr == 7'd0 && refused_count == 3,
          $sformatf("refused write: status %b, %0d refused", status, refused_count));
    check(fwd_count == 3, $sformatf("%0d writes forwarded, expected 3", fwd_count));
    cfg_fwd_refuse = 1'b0;
    cfg_fwd_ready  = 1'b1;
    host_access(1'b0, 1'b0, 10'd0, 4'hF, 32'd0, status, rdata, latency);
    check(status == CPL_SC && rdata == 32'h1201_0202, $sformatf("refused write left %h in the shadow", rdata));

    repeat (4) @(posedge clk);
    if (errors == 0) begin
      $display("config_shadow_tb: 1 passed, 0 failed");
    end else begin
      $display("config_shadow_tb: 0 passed, 1 failed");
    end
    $finish;
  end

  initial begin
    #20000;
    $error("watchdog");
    $finish;
  end

endmodule

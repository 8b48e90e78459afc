// Unit test of host_rx_decode: routing, ready after reset, configuration latency, and MRd
// sent to config_shadow while the non-posted queue is full
module host_rx_decode_tb;
  import psa_pkg::*;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #1 clk = ~clk;

  logic         host_rx_valid = 1'b0;
  logic         host_rx_ready;
  tlp_beat_t    host_beat;
  logic         cfg_req_valid;
  logic         cfg_req_ready = 1'b1;
  cfg_req_t     cfg_req;
  logic         down_valid;
  logic         down_ready = 1'b1;
  down_beat_t   down_beat;
  logic         np_full = 1'b0;
  logic         cpl_valid;
  logic         cpl_ready = 1'b1;
  tlp_beat_t    cpl_beat;
  logic [5:0]   posted_accepted;
  logic         unsupported_inc;

  host_rx_decode u_dut (
    .clk             (clk),
    .reset           (reset),
    .host_rx_valid   (host_rx_valid),
    .host_rx_ready   (host_rx_ready),
    .host_rx_data    (host_beat.data),
    .host_rx_sop     (host_beat.sop),
    .host_rx_eop     (host_beat.eop),
    .host_rx_keep    (host_beat.keep),
    .cfg_req_valid   (cfg_req_valid),
    .cfg_req_ready   (cfg_req_ready),
    .cfg_req         (cfg_req),
    .down_valid      (down_valid),
    .down_ready      (down_ready),
    .down_beat       (down_beat),
    .np_full         (np_full),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_beat        (cpl_beat),
    .posted_accepted (posted_accepted),
    .unsupported_inc (unsupported_inc)
  );

  localparam int KIND_CFG  = 0;
  localparam int KIND_DOWN = 1;
  localparam int KIND_CPL  = 2;
  localparam int KIND_DROP = 3;

  tlp_beat_t  expect_down[$];
  down_hdr_t  expect_hdr[$];
  tlp_beat_t  expect_cpl[$];
  cfg_req_t   expect_cfg[$];
  tlp_beat_t  send_queue[$];
  bit         send_cfg[$];
  int         cfg_accepts[$];
  int         expect_drops = 0;
  int         expect_posted = 0;
  int         drops = 0;
  int         errors = 0;
  int         cycle = 0;
  int         cfg_accept_cycle = -1;
  int         worst_cfg_latency = 0;
  bit         random_ready = 1'b0;
  bit         random_valid = 1'b0;
  int         refused_reads = 0;

  // Byte count and lower address of an MRd's completion, from the PCIe rules
  function automatic logic [11:0] byte_count_of(input int length, input logic [3:0] first_be,
                                                input logic [3:0] last_be);
    int first_byte;
    int last_byte;
    if (length == 0) length = 1024;
    first_byte = 0;
    while (first_byte < 3 && !first_be[first_byte]) first_byte++;
    if (length == 1) begin
      last_byte = 3;
      while (last_byte > first_byte && !first_be[last_byte]) last_byte--;
      return 12'(last_byte - first_byte + 1);
    end
    last_byte = 3;
    while (last_byte > 0 && !last_be[last_byte]) last_byte--;
    return 12'(4 * length - first_byte - (3 - last_byte));
  endfunction

  function automatic logic [6:0] lower_addr_of(input logic [31:0] addr_dword, input logic [3:0] first_be);
    int first_byte;
    first_byte = 0;
    while (first_byte < 3 && !first_be[first_byte]) first_byte++;
    if (first_be == 4'b0000) first_byte = 0;
    return {addr_dword[6:2], 2'(first_byte)};
  endfunction

  // Build one TLP, queue its beats and what each output should see
  task automatic make_tlp(input int kind, input logic [2:0] fmt, input logic [4:0] tlp_type, input int payload);
    logic [31:0] dwords[$];
    logic [31:0] dw0;
    logic [31:0] dw1;
    logic [31:0] dw2;
    logic [31:0] dw3;
    int          header;
    int          data_dwords;
    tlp_beat_t   beat;
    tlp_beat_t   first_beat;
    bit          first;
    bit          refused;
    refused = kind == KIND_DOWN && !fmt[1] && np_full;
    if (refused) begin
      kind = KIND_CFG;
      refused_reads++;
    end
    dw0 = {fmt, tlp_type, 1'b0, 3'($urandom), 4'b0, 1'b0, 1'b0, 2'($urandom), 2'b0, 10'(payload)};
    dw1 = $urandom;
    dw2 = $urandom;
    dw3 = $urandom;
    header = fmt[0] ? 4 : 3;
    if (kind == KIND_CFG && tlp_type == 5'b00100) begin
      dw2[18:17] = $urandom_range(3) == 0 ? 2'b01 : 2'b00;
    end
    dwords = {dw0, dw1, dw2};
    if (header == 4) dwords.push_back(dw3);
    data_dwords = fmt[1] ? payload : 0;
    for (int k = 0; k < data_dwords; k++) dwords.push_back($urandom);
    first = 1'b1;
    while (dwords.size() != 0) begin
      int count;
      beat.data = 256'($urandom) << 200;
      count = dwords.size() > 8 ? 8 : dwords.size();
      for (int k = 0; k < count; k++) beat.data[32*k +: 32] = dwords.pop_front();
      beat.sop  = first;
      beat.eop  = dwords.size() == 0;
      beat.keep = 8'(~(8'hFF << count));
      send_queue.push_back(beat);
      send_cfg.push_back(first && kind == KIND_CFG);
      if (first) first_beat = beat;
      if (kind == KIND_DOWN) expect_down.push_back(beat);
      if (kind == KIND_CPL) expect_cpl.push_back(beat);
      first = 1'b0;
    end
    case (kind)
      KIND_CFG: begin
        cfg_req_t req;
        req.write        = fmt[1];
        req.unsupported  = !(tlp_type == 5'b00100 && !fmt[0] && dw2[18:17] == 2'b00);
        req.func         = (tlp_type[4:1] == 4'b0010) ? dw2[18:16] : 3'd0;
        req.reg_num      = {dw2[11:8], dw2[7:2]};
        req.first_be     = dw1[3:0];
        req.data         = first_beat.data[127:96];
        req.requester_id = dw1[31:16];
        req.tag          = {dw0[23], dw0[19], dw1[15:8]};
        req.tc           = dw0[22:20];
        req.attr         = {dw0[18], dw0[13:12]};
        req.read_refused = refused;
        if (refused) begin
          req.unsupported = 1'b0;
          req.func        = '0;
          req.data        = {13'd0, lower_addr_of(fmt[0] ? dw3 : dw2, dw1[3:0]),
                             byte_count_of(int'(dw0[9:0]), dw1[3:0], dw1[7:4])};
        end
        expect_cfg.push_back(req);
      end
      KIND_DOWN: begin
        down_hdr_t hdr;
        hdr.write        = fmt[1];
        hdr.four_dw      = fmt[0];
        hdr.addr         = fmt[0] ? {dw2, dw3[31:2], 2'b00} : {32'd0, dw2[31:2], 2'b00};
        hdr.length       = dw0[9:0];
        hdr.first_be     = dw1[3:0];
        hdr.last_be      = dw1[7:4];
        hdr.requester_id = dw1[31:16];
        hdr.tag          = {dw0[23], dw0[19], dw1[15:8]};
        hdr.tc           = dw0[22:20];
        hdr.attr         = {dw0[18], dw0[13:12]};
        expect_hdr.push_back(hdr);
        if (fmt[1]) expect_posted++;
      end
      KIND_DROP: expect_drops++;
      default: ;
    endcase
  endtask

  task automatic random_tlp();
    case ($urandom_range(9))
      0: make_tlp(KIND_CFG, 3'b000, 5'b00100, 1);
      1: make_tlp(KIND_CFG, 3'b010, 5'b00100, 1);
      2: make_tlp(KIND_DOWN, 3'b000, 5'b00000, $urandom_range(1, 64));
      3: make_tlp(KIND_DOWN, 3'b001, 5'b00000, 128);
      4: make_tlp(KIND_DOWN, 3'b010, 5'b00000, $urandom_range(1, 40));
      5: make_tlp(KIND_DOWN, 3'b011, 5'b00000, $urandom_range(1, 40));
      6: make_tlp(KIND_CPL, 3'b010, 5'b01010, $urandom_range(1, 40));
      7: make_tlp(KIND_CPL, 3'b000, 5'b01010, 0);
      8: make_tlp(KIND_DROP, 3'b011, 5'b10000, $urandom_range(0, 12));
      default: begin
        case ($urandom_range(3))
          0: make_tlp(KIND_CFG, 3'b000, 5'b00010, 1);
          1: make_tlp(KIND_CFG, 3'b011, 5'b01100, 4);
          2: make_tlp(KIND_CFG, 3'b010, 5'b00101, 1);
          default: make_tlp(KIND_DROP, 3'b000, 5'b01011, 0);
        endcase
      end
    endcase
  endtask

  function automatic bit same_beat(input tlp_beat_t a, input tlp_beat_t b);
    return a.data == b.data && a.sop == b.sop && a.eop == b.eop && a.keep == b.keep;
  endfunction

  // Driver
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (host_rx_valid && host_rx_ready) begin
      if (send_cfg.pop_front()) cfg_accepts.push_back(cycle);
      void'(send_queue.pop_front());
    end
    if (!host_rx_valid || host_rx_ready) begin
      if (send_queue.size() != 0 && (!random_valid || $urandom_range(3) != 0)) begin
        host_beat     <= send_queue[0];
        host_rx_valid <= 1'b1;
      end else begin
        host_rx_valid <= 1'b0;
      end
    end
  end

  // Monitors
  int low_after_reset = 0;
  bit seen_ready = 1'b0;

  always @(posedge clk) begin
    if (!reset && !host_rx_ready && !seen_ready) low_after_reset++;
    if (host_rx_ready) seen_ready = 1'b1;
    if (unsupported_inc) drops++;
    if (seen_ready && !random_ready && host_rx_valid && !host_rx_ready) begin
      $error("ready fell while every destination was ready");
      errors++;
    end
    if (random_ready) begin
      cfg_req_ready <= 1'($urandom_range(1));
      down_ready    <= 1'($urandom_range(1));
      cpl_ready     <= 1'($urandom_range(1));
    end else begin
      cfg_req_ready <= 1'b1;
      down_ready    <= 1'b1;
      cpl_ready     <= 1'b1;
    end
    if (cfg_req_valid && cfg_req_ready) begin
      cfg_req_t expected;
      expected = expect_cfg.pop_front();
      if (cfg_req != expected) begin
        $error("cfg_req %p, expected %p", cfg_req, expected);
        errors++;
      end
      cfg_accept_cycle = cfg_accepts.pop_front();
      if (!random_ready && cycle - cfg_accept_cycle > worst_cfg_latency) begin
        worst_cfg_latency = cycle - cfg_accept_cycle;
      end
    end
    if (down_valid && down_ready) begin
      tlp_beat_t expected;
      expected = expect_down.pop_front();
      if (!same_beat(down_beat.beat, expected)) begin
        $error("down beat differs");
        errors++;
      end
      if (down_beat.beat.sop) begin
        down_hdr_t hdr;
        hdr = expect_hdr.pop_front();
        if (down_beat.hdr != hdr) begin
          $error("down header %p, expected %p", down_beat.hdr, hdr);
          errors++;
        end
      end
    end
    if (cpl_valid && cpl_ready) begin
      tlp_beat_t expected;
      expected = expect_cpl.pop_front();
      if (!same_beat(cpl_beat, expected)) begin
        $error("completion beat differs");
        errors++;
      end
    end
  end

  initial begin
    host_beat = '0;
    repeat (20) @(posedge clk);
    if (host_rx_ready) begin
      $error("ready during reset");
      errors++;
    end
    reset <= 1'b0;
    repeat (10) @(posedge clk);
    if (low_after_reset != 4) begin
      $error("ready low for %0d cycles after reset", low_after_reset);
      errors++;
    end

    // Back to back, every destination ready
    for (int n = 0; n < 300; n++) random_tlp();
    while (send_queue.size() != 0) @(posedge clk);
    repeat (10) @(posedge clk);
    if (worst_cfg_latency != 2) begin
      $error("cfg_req %0d cycles after the input edge", worst_cfg_latency);
      errors++;
    end

    // Random gaps and random ready on every destination
    random_ready = 1'b1;
    random_valid = 1'b1;
    for (int n = 0; n < 400; n++) random_tlp();
    while (send_queue.size() != 0) @(posedge clk);
    random_ready = 1'b0;
    repeat (20) @(posedge clk);

    // A full non-posted queue: every MRd goes to config_shadow, and writes and
    // completions flow on. Reads of every length and byte enables, both address sizes.
    np_full = 1'b1;
    random_ready = 1'b1;
    for (int n = 0; n < 300; n++) begin
      if (n % 3 == 0) make_tlp(KIND_DOWN, 3'($urandom_range(1)), 5'b00000, $urandom_range(0, 3) == 0 ? $urandom_range(1, 2) : $urandom_range(0, 1023));
      else random_tlp();
    end
    while (send_queue.size() != 0) @(posedge clk);
    random_ready = 1'b0;
    random_valid = 1'b0;
    repeat (20) @(posedge clk);
    np_full = 1'b0;
    if (refused_reads < 100) begin
      $error("only %0d MRd sent to config_shadow", refused_reads);
      errors++;
    end

    if (expect_cfg.size() != 0 || expect_down.size() != 0 || expect_cpl.size() != 0) begin
      $error("beats left: cfg %0d down %0d cpl %0d", expect_cfg.size(), expect_down.size(), expect_cpl.size());
      errors++;
    end
    if (drops != expect_drops || int'(posted_accepted) != expect_posted % 64) begin
      $error("drops %0d of %0d, posted %0d of %0d", drops, expect_drops, posted_accepted, expect_posted % 64);
      errors++;
    end
    if (errors == 0) begin
      $display("host_rx_decode_tb: PASS");
    end else begin
      $display("host_rx_decode_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("host_rx_decode_tb: FAIL, timeout");
    $finish;
  end

endmodule

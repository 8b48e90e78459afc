`timescale 1ps/1ps
// device_path unit test: alignment, a device completion and write cut into host TLPs, read
// ordering behind the write, and read data and a forwarded request on the transmit lanes
module device_path_tb;
  import psa_pkg::*;

  // Clocks in ps; the lanes run at the link rate with their own phases
  logic clk_core = 1'b0;
  logic clk_link = 1'b0;
  logic [3:0] rx_fclk = '0;
  always #470 clk_core = ~clk_core;
  always #625 clk_link = ~clk_link;
  initial begin
    fork
      forever #625 rx_fclk[0] = ~rx_fclk[0];
      begin #170; forever #625 rx_fclk[1] = ~rx_fclk[1]; end
      begin #410; forever #625 rx_fclk[2] = ~rx_fclk[2]; end
      begin #530; forever #625 rx_fclk[3] = ~rx_fclk[3]; end
    join
  end

  // Resets through the same synchronizers as the top
  logic core_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic core_reset;
  logic link_reset_core;
  logic link_reset;
  logic core_reset_link;
  logic [3:0] link_reset_lane;
  logic [3:0] core_reset_lane;

  reset_sync u_rst_core      (.clk(clk_core), .rst_n_in(core_rst_n), .reset(core_reset));
  reset_sync u_rst_link_core (.clk(clk_core), .rst_n_in(link_rst_n), .reset(link_reset_core));
  reset_sync u_rst_link      (.clk(clk_link), .rst_n_in(link_rst_n), .reset(link_reset));
  reset_sync u_rst_core_link (.clk(clk_link), .rst_n_in(core_rst_n), .reset(core_reset_link));
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_reset
    reset_sync u_rst_core_lane (.clk(rx_fclk[lane]), .rst_n_in(core_rst_n), .reset(core_reset_lane[lane]));
    reset_sync u_rst_link_lane (.clk(rx_fclk[lane]), .rst_n_in(link_rst_n), .reset(link_reset_lane[lane]));
  end

  ctrl_regs_t regs;
  logic [63:0] rx_data;
  logic [3:0]  rx_frame;
  logic [3:0]  tx_fclk;
  logic [63:0] tx_data;
  logic [3:0]  tx_frame;
  logic        split_valid;
  logic        split_ready;
  tlp_beat_t   split_beat;
  logic        claim_valid;
  logic [5:0]  claim_entry;
  logic        claim_gen;
  logic        claim_ok;
  timer_info_t claim_info;
  logic        answer_done;
  logic [5:0]  answer_entry;
  logic        dev_read_valid;
  logic        dev_read_ready;
  dev_read_t   dev_read;
  logic        read_row_valid = 1'b0;
  logic        read_row_ready;
  read_row_t   read_row;
  logic        fwd_valid = 1'b0;
  logic        fwd_ready;
  fwd_word_t   fwd_word;
  logic        posted_credit_add;
  logic        posted_credit_set;
  logic [7:0]  posted_credit_count;
  logic        link_up;
  logic        link_cancel;
  logic        lane_drop_inc;

  device_path u_dut (
    .clk_core, .core_reset, .link_reset_core, .clk_link, .link_reset, .core_reset_link,
    .rx_fclk, .link_reset_lane, .core_reset_lane, .test_enable(1'b0), .regs,
    .rx_data, .rx_frame, .tx_fclk, .tx_data, .tx_frame,
    .split_valid, .split_ready, .split_beat,
    .claim_valid, .claim_entry, .claim_gen, .claim_ok, .claim_info, .answer_done, .answer_entry,
    .dev_read_valid, .dev_read_ready, .dev_read,
    .read_row_valid, .read_row_ready, .read_row,
    .fwd_valid, .fwd_ready, .fwd_word,
    .posted_credit_add, .posted_credit_set, .posted_credit_count, .link_up, .link_cancel,
    .cancel_done_timers(1'b1), .cancel_done_tags(1'b1), .lane_drop_inc
  );

  int errors = 0;

  task automatic fail(input string message);
    $error("%s", message);
    errors++;
  endtask

  // Timer stub: entry 3 generation 1 is live
  always_comb begin
    claim_ok = claim_valid & (claim_entry == 6'd3) & claim_gen;
    claim_info = '0;
    claim_info.requester_id = 16'h1234;
    claim_info.tag = 10'h125;
    claim_info.tc = 3'd2;
    claim_info.lower_addr = 7'h44;
    claim_info.byte_count = 13'd80;
  end

  // Device transmitter: one word per link cycle, copied into every lane
  typedef struct packed {
    logic [3:0]  frame;
    logic [63:0] word;
  } link_word_t;

  link_word_t device_queue [$];
  logic [16:0] lane_queue [4][$];
  logic device_clk;
  assign device_clk = rx_fclk[0];

  // +lag<lane>=n delays one lane by n words, as a skew between the lanes
  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      int lag;
      lag = 0;
      void'($value$plusargs($sformatf("lag%0d=%%d", lane), lag));
      repeat (lag) lane_queue[lane].push_back('0);
    end
  end

  always @(posedge device_clk) begin
    link_word_t next;
    next = '0;
    if (device_queue.size() != 0) begin
      next = device_queue.pop_front();
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_queue[lane].push_back({next.frame[lane], next.word[16*lane +: 16]});
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_drive
    always @(negedge rx_fclk[lane]) begin
      logic [16:0] value;
      value = '0;
      if (lane_queue[lane].size() != 0) begin
        value = lane_queue[lane].pop_front();
      end
      rx_frame[lane] <= value[16];
      rx_data[16*lane +: 16] <= value[15:0];
    end
  end

  task automatic send(input logic [3:0] frame, input logic [63:0] word);
    device_queue.push_back({frame, word});
  endtask

  task automatic send_dwords(input int count, input logic [31:0] base);
    for (int index = 0; index < count; index += 2) begin
      send(4'b0000, {base + 32'(index + 1), base + 32'(index)});
    end
  endtask

  // The device answers every alignment request with a gap of idles and its alignment word
  always @(negedge clk_link) begin
    if (tx_frame == FRAME_ALIGN_REQ) begin
      repeat (12) send(4'b0000, '0);
      send(FRAME_ALIGN, {ALIGN_MARK, 32'h0000_0004});
    end
  end

  // Transmit monitor
  link_word_t tx_log [$];
  int align_requests = 0;
  int align_words = 0;
  logic [63:0] our_align_word;

  logic logging = 1'b0;
  logic [255:0] row_data [2];

  always @(negedge clk_link) begin
    if (logging) begin
      tx_log.push_back({tx_frame, tx_data});
    end
    if (tx_frame != 4'b0000) begin
      if (tx_frame == FRAME_ALIGN_REQ) begin
        align_requests++;
      end
      if (tx_frame == FRAME_ALIGN) begin
        align_words++;
        our_align_word = tx_data;
      end
    end
  end

  // Host sink: collect TLPs as dword lists
  typedef logic [31:0] dword_list_t [$];
  dword_list_t tlps [$];
  dword_list_t current;
  int answers = 0;
  int reads_before_write = 0;
  int writes_done = 0;

  logic split_hold = 1'b0;

  assign split_ready = ~split_hold;

  always @(posedge clk_core) begin
    if (split_valid & split_ready) begin
      if (split_beat.sop) begin
        current = {};
      end
      for (int index = 0; index < 8; index++) begin
        if (split_beat.keep[index]) begin
          current.push_back(split_beat.data[32*index +: 32]);
        end
      end
      if (split_beat.eop) begin
        tlps.push_back(current);
        if (current[0][28:24] == 5'b00000) begin
          writes_done++;
        end
      end
    end
    if (answer_done) begin
      answers++;
      if (answer_entry != 6'd3) begin
        fail("answer_done for the wrong entry");
      end
    end
    if (dev_read_valid & (writes_done < 2)) begin
      reads_before_write++;
    end
  end

  task automatic check_tlp(input int index, input logic [31:0] header [4], input int header_dwords,
                           input int payload_dwords, input logic [31:0] base);
    if (index >= tlps.size()) begin
      fail($sformatf("TLP %0d missing", index));
      return;
    end
    if (tlps[index].size() != header_dwords + payload_dwords) begin
      fail($sformatf("TLP %0d has %0d dwords, expected %0d", index, tlps[index].size(), header_dwords + payload_dwords));
      return;
    end
    for (int dword = 0; dword < header_dwords; dword++) begin
      if (tlps[index][dword] !== header[dword]) begin
        fail($sformatf("TLP %0d header dword %0d is %h, expected %h", index, dword, tlps[index][dword], header[dword]));
      end
    end
    for (int dword = 0; dword < payload_dwords; dword++) begin
      if (tlps[index][header_dwords + dword] !== base + 32'(dword)) begin
        fail($sformatf("TLP %0d payload dword %0d is %h, expected %h", index, dword, tlps[index][header_dwords + dword], base + 32'(dword)));
      end
    end
  endtask

  initial begin
    logic [31:0] header [4];
    regs = '0;
    regs.req_id = 16'h0100;
    regs.max_payload = 2'd0;
    dev_read_ready = 1'b0;
    read_row = '0;
    fwd_word = '0;

    repeat (20) @(posedge clk_link);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;

    // The adapter asks for alignment; the device answers after a gap of idle words
    wait (align_requests != 0);
    wait (link_up);
    if (our_align_word !== {ALIGN_MARK, 32'h0810_0100}) begin
      fail($sformatf("alignment word %h carries the wrong free credits", our_align_word));
    end

    // Completion of 20 dwords for entry 3, a 40-dword write, then a read
    send(FRAME_DEV_CPL, {44'h0, 10'd20, 2'b00, 1'b0, 1'b1, 6'd3});
    send_dwords(20, 32'hC000_0000);
    send(FRAME_DEV_WRITE, {46'h0, 4'h3, 4'hF, 10'd40});
    send(4'b0000, 64'h0000_0001_0000_0F80);
    send_dwords(40, 32'hD000_0000);
    send(FRAME_DEV_READ, {46'h0, 4'hF, 4'hF, 10'd128});
    send(4'b0000, 64'h0000_0000_0000_2000);

    wait (dev_read_valid);
    @(negedge clk_core);
    if (dev_read.addr !== 64'h2000 || dev_read.length !== 10'd128) begin
      fail("device read fields");
    end
    dev_read_ready = 1'b1;
    @(negedge clk_core);
    dev_read_ready = 1'b0;

    // Host TLPs: two completions cut at the 128-byte boundary, two writes cut at 128 bytes
    header[0] = {3'b010, 5'b01010, 1'b0, 3'd2, 1'b1, 1'b0, 8'h0, 10'd15};
    header[1] = {16'h0100, 3'b000, 1'b0, 12'd80};
    header[2] = {16'h1234, 8'h25, 1'b0, 7'h44};
    header[3] = '0;
    check_tlp(0, header, 3, 15, 32'hC000_0000);
    header[0][9:0] = 10'd5;
    header[1][11:0] = 12'd20;
    header[2][6:0] = 7'h00;
    check_tlp(1, header, 3, 5, 32'hC000_000F);
    header[0] = {3'b011, 5'b00000, 14'h0, 10'd32};
    header[1] = {16'h0100, 8'h00, 4'hF, 4'hF};
    header[2] = 32'h0000_0001;
    header[3] = 32'h0000_0F80;
    check_tlp(2, header, 4, 32, 32'hD000_0000);
    header[0][9:0] = 10'd8;
    header[1][7:4] = 4'h3;
    header[3] = 32'h0000_1000;
    check_tlp(3, header, 4, 8, 32'hD000_0020);
    if (answers != 1) begin
      fail($sformatf("%0d answers, expected 1", answers));
    end
    if (reads_before_write != 0) begin
      fail("device read released before the earlier write was sent");
    end

    // Read data of two rows, then a forwarded request of three words
    logging = 1'b1;
    row_data[0] = {8{32'hA5A5_0000}} ^ 256'h0123_4567_89AB_CDEF;
    row_data[1] = ~row_data[0];
    for (int row = 0; row < 2; row++) begin
      @(negedge clk_core);
      read_row_valid = 1'b1;
      read_row.data = row_data[row];
      read_row.first = row == 0;
      read_row.last = row == 1;
      read_row.status = READ_GOOD;
      #10;
      while (!read_row_ready) @(negedge clk_core);
      @(posedge clk_core);
    end
    @(negedge clk_core);
    read_row_valid = 1'b0;
    for (int index = 0; index < 3; index++) begin
      fwd_valid = 1'b1;
      fwd_word.word = 64'hF00D_0000 + 64'(index);
      fwd_word.first = index == 0;
      fwd_word.last = index == 2;
      fwd_word.posted = 1'b1;
      #10;
      while (!fwd_ready) @(negedge clk_core);
      @(posedge clk_core);
      @(negedge clk_core);
    end
    fwd_valid = 1'b0;
    repeat (40) @(posedge clk_link);

    // Skip idles and credit words, then expect 8 read data words (fillers aside) and the request
    begin
      int index;
      int data_words;
      index = 0;
      while (index < tx_log.size() && tx_log[index].frame != 4'b0100) index++;
      if (index == tx_log.size()) begin
        fail("no read data on the transmit lanes");
      end else begin
        data_words = 0;
        while (index < tx_log.size() && data_words < 8) begin
          if (data_words != 0 && tx_log[index].frame[3]) begin
            index++;
            continue;
          end
          if (tx_log[index].word !== row_data[data_words / 4][64*(data_words % 4) +: 64]) begin
            fail($sformatf("read data word %0d is %h", data_words, tx_log[index].word));
          end
          data_words++;
          index++;
        end
        while (index < tx_log.size() && tx_log[index].frame != FRAME_FORWARD) index++;
        if (index + 2 >= tx_log.size()) begin
          fail("forwarded request missing");
        end else begin
          for (int word = 0; word < 3; word++) begin
            if (tx_log[index + word].word !== 64'hF00D_0000 + 64'(word)) begin
              fail($sformatf("forwarded word %0d is %h", word, tx_log[index + word].word));
            end
          end
        end
      end
    end

    // A completion whose entry is no longer live is dropped, and its space comes back
    begin
      int tlp_count;
      tlp_count = tlps.size();
      send(FRAME_DEV_CPL, {44'h0, 10'd10, 2'b00, 1'b1, 1'b1, 6'd7});
      send_dwords(10, 32'hE000_0000);
      repeat (60) @(posedge clk_link);
      if (tlps.size() != tlp_count) fail("a completion without a live entry reached the host");
      if (u_dut.free_rows != 9'd256 || u_dut.free_headers != 5'd16) begin
        fail($sformatf("staging not empty after the drop: %0d rows, %0d headers free", u_dut.free_rows, u_dut.free_headers));
      end
    end

    // Sixteen rows back to back leave as 64 words with no filler
    tx_log = {};
    for (int row = 0; row < 16; row++) begin
      @(negedge clk_core);
      read_row_valid = 1'b1;
      read_row.data = {8{32'(row)}};
      read_row.first = row == 0;
      read_row.last = row == 15;
      read_row.status = READ_TIMEOUT;
      #10;
      while (!read_row_ready) @(negedge clk_core);
      @(posedge clk_core);
    end
    @(negedge clk_core);
    read_row_valid = 1'b0;
    repeat (20) @(posedge clk_link);
    begin
      int index;
      index = 0;
      while (index < tx_log.size() && tx_log[index].frame != 4'b0111) index++;
      if (index + 64 > tx_log.size()) begin
        fail("sustained read data incomplete");
      end else begin
        for (int word = 0; word < 64; word++) begin
          if ((word != 0 && tx_log[index + word].frame[3]) || tx_log[index + word].word !== {2{32'(word / 4)}}) begin
            fail($sformatf("sustained read data word %0d: frame %b data %h", word, tx_log[index + word].frame, tx_log[index + word].word));
            break;
          end
        end
      end
    end

    // link_rst_n alone: a new round, and the staged write's header is not offered as a credit
    @(negedge clk_core);
    split_hold = 1'b1;
    send(FRAME_DEV_WRITE, {46'h0, 4'hF, 4'hF, 10'd16});
    send(4'b0000, 64'h0000_0000_0000_4000);
    send_dwords(16, 32'hB000_0000);
    repeat (40) @(posedge clk_link);
    link_rst_n = 1'b0;
    repeat (16) @(posedge clk_link);
    link_rst_n = 1'b1;
    wait (!link_up);
    wait (link_up);
    if (our_align_word[8:0] < 9'd254 || our_align_word[20:16] !== 5'd15 || our_align_word[27:24] !== 4'd8) begin
      fail($sformatf("alignment word after link reset %h, expected 15 headers and 8 requests free", our_align_word));
    end
    split_hold = 1'b0;
    repeat (40) @(posedge clk_core);
    if (tlps[tlps.size() - 1].size() != 3 + 16 || tlps[tlps.size() - 1][3] !== 32'hB000_0000) begin
      fail("staged write lost across the link reset");
    end

    if (errors == 0) begin
      $display("PASS device_path_tb");
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("timeout");
    $finish;
  end

endmodule

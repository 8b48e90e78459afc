// Unit test of request_path with its timers: posted pieces and credits,
// ordering, forwarded reads and configuration writes, CRS and retries,
// claims and cancellation, pieces cut by a round, and a full non-posted queue
module request_path_tb;
  import psa_pkg::*;

  logic                   clk = 1'b0;
  logic                   reset = 1'b1;
  ctrl_regs_t             regs;
  logic                   down_valid = 1'b0;
  logic                   down_ready;
  down_beat_t             down_beat;
  logic [5:0]             posted_accepted = '0;
  logic                   np_full;
  logic                   cfg_fwd_valid = 1'b0;
  logic                   cfg_fwd_ready;
  logic                   cfg_fwd_refuse;
  cfg_fwd_t               cfg_fwd;
  logic                   fwd_valid;
  logic                   fwd_ready = 1'b1;
  fwd_word_t              fwd_word;
  logic                   piece_left = 1'b0;
  logic [5:0]             posted_sent;
  logic                   timer_cpl_valid;
  logic                   timer_cpl_ready = 1'b1;
  tlp_beat_t              timer_cpl_beat;
  logic                   claim_valid = 1'b0;
  logic [ENTRY_WIDTH-1:0] claim_entry = '0;
  logic                   claim_gen = 1'b0;
  logic [1:0]             claim_status = 2'b00;
  logic                   claim_ok;
  timer_info_t            claim_info;
  logic                   answer_done = 1'b0;
  logic [ENTRY_WIDTH-1:0] answer_entry = '0;
  logic                   posted_credit_add = 1'b0;
  logic                   posted_credit_set = 1'b0;
  logic [7:0]             posted_credit_count = '0;
  logic                   link_up = 1'b0;
  logic                   link_cancel = 1'b0;
  logic                   cancel_done;
  logic                   dev_cpl_drop_inc;
  logic                   test_enable = 1'b0;

  typedef struct {
    logic [1:0]  kind;
    logic [5:0]  entry;
    logic        gen;
    logic [9:0]  length;
    logic [3:0]  first_be;
    logic [3:0]  last_be;
    logic [63:0] second;
    logic        posted;
    logic [31:0] payload [$];
  } message_t;

  typedef struct {
    logic [2:0]  status;
    logic [15:0] requester_id;
    logic [7:0]  tag;
    logic [11:0] byte_count;
    logic [6:0]  lower_addr;
  } completion_t;

  // A posted piece in the transmit FIFO, reported out after retire_delay cycles
  typedef struct {
    longint   due;
    message_t message;
  } flight_t;

  message_t    messages [$];
  message_t    building;
  int          building_words = 0;
  int          message_words = 0;
  bit          building_cut = 1'b0;
  flight_t     in_flight [$];
  message_t    delivered [$];
  int          retire_delay = 6;
  int          posted_starts = 0;
  int          posted_ends = 0;
  longint      cycle = 0;
  completion_t completions [$];
  int          errors = 0;
  int          drops = 0;
  bit          random_ready = 1'b0;

  always #2 clk = ~clk;

  request_path #(.TIMER_COUNT(32)) dut (.*);

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("FAIL: %s", what);
      errors++;
    end
  endtask

  // Link transmit and host transmit models. Words taken while link_cancel is
  // high are dropped, as link_tx drops them, and a posted piece that arrived
  // whole is reported out of the FIFO some cycles later.
  always @(posedge clk) begin
    cycle++;
    if (fwd_valid && fwd_ready) begin
      message_words++;
      if (fwd_word.first) begin
        building_cut  = link_cancel;
        message_words = 1;
        if (fwd_word.posted) begin
          posted_starts++;
        end
      end else begin
        building_cut |= link_cancel;
      end
      if (fwd_word.first) begin
        building.kind     = fwd_word.word[1:0];
        building.entry    = fwd_word.word[7:2];
        building.gen      = fwd_word.word[8];
        building.length   = fwd_word.word[18:9];
        building.first_be = fwd_word.word[22:19];
        building.last_be  = fwd_word.word[26:23];
        building.posted   = fwd_word.posted;
        building.payload.delete();
        building_words    = 1;
      end else if (building_words == 1) begin
        building.second = fwd_word.word;
        building_words  = 2;
      end else begin
        building.payload.push_back(fwd_word.word[31:0]);
        building.payload.push_back(fwd_word.word[63:32]);
      end
      if (fwd_word.last) begin
        messages.push_back(building);
        if (building.posted) begin
          posted_ends++;
          if (!building_cut) begin
            in_flight.push_back('{due: cycle + longint'(retire_delay), message: building});
          end
        end
      end
    end
    piece_left <= 1'b0;
    if (in_flight.size() != 0 && in_flight[0].due <= cycle) begin
      delivered.push_back(in_flight[0].message);
      void'(in_flight.pop_front());
      piece_left <= 1'b1;
    end
    if (timer_cpl_valid && timer_cpl_ready) begin
      completions.push_back('{timer_cpl_beat.data[47:45], timer_cpl_beat.data[95:80],
                              timer_cpl_beat.data[79:72], timer_cpl_beat.data[43:32],
                              timer_cpl_beat.data[70:64]});
    end
    drops <= drops + int'(dev_cpl_drop_inc);
    if (random_ready) begin
      fwd_ready       <= ($urandom_range(2) != 0);
      timer_cpl_ready <= ($urandom_range(2) != 0);
    end
  end

  // Host TLPs into the request path. host_rx_decode sends a read here only
  // while np_full is low, so the driver holds a read until then.
  task automatic send_beat(input down_beat_t item);
    @(negedge clk);
    while (item.beat.sop && !item.hdr.write && np_full) @(negedge clk);
    down_beat  = item;
    down_valid = 1'b1;
    while (!down_ready) @(negedge clk);
    @(negedge clk);
    down_valid = 1'b0;
  endtask

  function automatic logic [31:0] pattern(input int write, input int index);
    return {8'hD0, 8'(write), 16'(index)};
  endfunction

  task automatic host_write(input int write, input logic [63:0] addr, input int length,
                            input bit four_dw, input logic [3:0] first_be, input logic [3:0] last_be);
    down_beat_t item;
    int header = four_dw ? 4 : 3;
    int total = header + length;
    item = '0;
    item.hdr.write    = 1'b1;
    item.hdr.four_dw  = four_dw;
    item.hdr.addr     = addr;
    item.hdr.length   = 10'(length);
    item.hdr.first_be = first_be;
    item.hdr.last_be  = last_be;
    posted_accepted   = posted_accepted + 6'd1;
    for (int beat_index = 0; beat_index * 8 < total; beat_index++) begin
      item.beat.sop = (beat_index == 0);
      item.beat.eop = ((beat_index + 1) * 8 >= total);
      for (int dword = 0; dword < 8; dword++) begin
        automatic int position = beat_index * 8 + dword - header;
        item.beat.data[32*dword +: 32] = (position >= 0) ? pattern(write, position) : 32'hEEEE_EEEE;
      end
      send_beat(item);
    end
  endtask

  task automatic host_read(input logic [63:0] addr, input int length, input logic [3:0] first_be,
                           input logic [3:0] last_be, input logic [9:0] tag);
    down_beat_t item;
    item = '0;
    item.hdr.addr         = addr;
    item.hdr.length       = 10'(length);
    item.hdr.first_be     = first_be;
    item.hdr.last_be      = last_be;
    item.hdr.requester_id = 16'h0300;
    item.hdr.tag          = tag;
    item.beat.sop         = 1'b1;
    item.beat.eop         = 1'b1;
    send_beat(item);
  endtask

  task automatic config_write(input logic [9:0] reg_num, input logic [31:0] data, input logic [9:0] tag);
    @(negedge clk);
    cfg_fwd              = '0;
    cfg_fwd.func         = 1'b1;
    cfg_fwd.reg_num      = reg_num;
    cfg_fwd.first_be     = 4'b1111;
    cfg_fwd.data         = data;
    cfg_fwd.requester_id = 16'h0400;
    cfg_fwd.tag          = tag;
    cfg_fwd_valid        = 1'b1;
    while (!cfg_fwd_ready) @(negedge clk);
    @(negedge clk);
    cfg_fwd_valid = 1'b0;
  endtask

  task automatic claim(input logic [5:0] entry, input logic gen, output logic ok, output timer_info_t info,
                       input logic [1:0] status = 2'b00);
    @(negedge clk);
    claim_valid  = 1'b1;
    claim_entry  = entry;
    claim_gen    = gen;
    claim_status = status;
    #1;
    ok   = claim_ok;
    info = claim_info;
    @(negedge clk);
    claim_valid  = 1'b0;
    claim_status = 2'b00;
  endtask

  task automatic answer(input logic [5:0] entry);
    @(negedge clk);
    answer_done  = 1'b1;
    answer_entry = entry;
    @(negedge clk);
    answer_done = 1'b0;
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic round_start();
    @(negedge clk);
    link_cancel = 1'b1;
    link_up     = 1'b0;
  endtask

  task automatic round_end(input logic [7:0] credit);
    @(negedge clk);
    link_cancel         = 1'b0;
    link_up             = 1'b1;
    posted_credit_set   = 1'b1;
    posted_credit_count = credit;
    @(negedge clk);
    posted_credit_set = 1'b0;
  endtask

  task automatic check_write(input message_t message, input int write, input int first_index,
                             input int length, input logic [63:0] addr,
                             input logic [3:0] first_be, input logic [3:0] last_be);
    check(message.kind == 2'd1 && message.posted, "posted message kind");
    check(message.length == 10'(length), $sformatf("piece length %0d, expected %0d", message.length, length));
    check(message.second == addr, $sformatf("piece address %h, expected %h", message.second, addr));
    check(message.first_be == first_be && message.last_be == last_be,
          $sformatf("piece byte enables %b %b", message.first_be, message.last_be));
    check(message.payload.size() == 2 * ((length + 1) / 2), "piece payload size");
    for (int index = 0; index < length; index++) begin
      if (message.payload[index] != pattern(write, first_index + index)) begin
        check(0, $sformatf("write %0d dword %0d is %h", write, first_index + index, message.payload[index]));
        break;
      end
    end
  endtask

  logic        ok;
  timer_info_t info;
  message_t    message;
  completion_t completion;
  logic [5:0]  read_entry;
  logic        read_gen;
  logic [5:0]  config_entry;
  logic        config_gen;
  int          starts;
  int          ends;

  initial begin
    regs               = '0;
    regs.req_id        = 16'h0100;
    regs.crs_threshold = 24'd40;
    regs.cpl_timeout   = 24'd400;
    down_beat          = '0;
    cfg_fwd            = '0;
    repeat (4) @(posedge clk);
    reset = 1'b0;
    settle(4);
    check(!$isunknown({down_ready, cfg_fwd_ready, fwd_valid, posted_sent, timer_cpl_valid, claim_ok,
                       cancel_done, dev_cpl_drop_inc}), "control output unknown after reset");

    // Nothing leaves while the link is down or without credits, and a
    // configuration write is told to retry
    config_write(10'h010, 32'h0000_0001, 10'h005);
    host_write(1, 64'h0000_0000_1000_0004, 13, 1'b0, 4'b1110, 4'b0011);
    host_read(64'h0000_0000_2000_0008, 4, 4'b1100, 4'b0001, 10'h011);
    settle(10);
    check(messages.size() == 0, "forwarded while the link is down");
    check(completions.size() == 1, "configuration write with the link down");
    completion = completions.pop_front();
    check(completion.status == CPL_CRS && completion.tag == 8'h05, "CRS while the link is down");
    link_up = 1'b1;
    settle(10);
    check(messages.size() == 0, "forwarded without a posted credit");

    // Credit arrives: the write leaves first, then the read behind it
    @(negedge clk);
    posted_credit_set   = 1'b1;
    posted_credit_count = 8'd8;
    @(negedge clk);
    posted_credit_set = 1'b0;
    settle(20);
    check(messages.size() == 2, $sformatf("%0d messages after the credit", messages.size()));
    message = messages.pop_front();
    check_write(message, 1, 0, 13, 64'h0000_0000_1000_0004, 4'b1110, 4'b0011);
    check(posted_sent == 6'd1, "posted_sent after one write");
    message = messages.pop_front();
    check(message.kind == 2'd0 && !message.posted && message.length == 10'd4, "read message");
    check(message.second == 64'h0000_0000_2000_0008, "read address");
    read_entry = message.entry;
    read_gen   = message.gen;

    // An 800-byte write with a 4-dword header leaves as four pieces
    random_ready = 1'b1;
    host_write(2, 64'h0000_0001_0000_0010, 200, 1'b1, 4'b1000, 4'b0111);
    settle(200);
    check(messages.size() == 4, $sformatf("%0d pieces of the long write", messages.size()));
    message = messages.pop_front();
    check_write(message, 2, 0, 64, 64'h0000_0001_0000_0010, 4'b1000, 4'b1111);
    message = messages.pop_front();
    check_write(message, 2, 64, 64, 64'h0000_0001_0000_0110, 4'b1111, 4'b1111);
    message = messages.pop_front();
    check_write(message, 2, 128, 64, 64'h0000_0001_0000_0210, 4'b1111, 4'b1111);
    message = messages.pop_front();
    check_write(message, 2, 192, 8, 64'h0000_0001_0000_0310, 4'b1111, 4'b0111);
    check(posted_sent == 6'd2, "posted_sent counts host writes, not pieces");

    // A piece of one dword takes the last byte enables as its first
    host_write(3, 64'h0000_0000_5000_0000, 65, 1'b0, 4'b0011, 4'b1100);
    settle(100);
    check(messages.size() == 2, $sformatf("%0d pieces of the 65-dword write", messages.size()));
    message = messages.pop_front();
    check_write(message, 3, 0, 64, 64'h0000_0000_5000_0000, 4'b0011, 4'b1111);
    message = messages.pop_front();
    check_write(message, 3, 64, 1, 64'h0000_0000_5000_0100, 4'b1100, 4'b0000);
    // Claim of the read: its completion fields come back
    claim(read_entry, read_gen, ok, info);
    check(ok && !info.cfg_write && info.byte_count == 13'd11 && info.lower_addr == 7'h0A
          && info.tag == 10'h011 && info.requester_id == 16'h0300, "read claim info");
    claim(read_entry, read_gen, ok, info);
    check(!ok, "second claim of one answer");
    answer(read_entry);
    claim(read_entry, read_gen, ok, info);
    check(!ok, "claim after the answer");
    settle(2);
    check(drops == 2, $sformatf("%0d device completions dropped, expected 2", drops));

    // A slow configuration write gets CRS, its retry CRS, and after the
    // device answers, the next retry Successful Completion
    config_write(10'h044, 32'h1234_5678, 10'h020);
    settle(10);
    message = messages.pop_front();
    check(message.kind == 2'd2 && message.second == 64'h110 && message.payload[0] == 32'h1234_5678,
          "configuration write message");
    config_entry = message.entry;
    config_gen   = message.gen;
    settle(60);
    check(completions.size() == 1, "CRS after the threshold");
    completion = completions.pop_front();
    check(completion.status == CPL_CRS && completion.tag == 8'h20 && completion.byte_count == 12'd4,
          "CRS completion fields");
    config_write(10'h044, 32'h1234_5678, 10'h021);
    settle(10);
    check(messages.size() == 0, "retry forwarded while the write is pending");
    completion = completions.pop_front();
    check(completion.status == CPL_CRS && completion.tag == 8'h21, "retry while pending gets CRS");
    claim(config_entry, config_gen, ok, info);
    check(!ok, "answer after CRS is not sent");
    config_write(10'h044, 32'h1234_5678, 10'h022);
    settle(10);
    check(messages.size() == 0, "retry forwarded after the answer");
    completion = completions.pop_front();
    check(completion.status == CPL_SC && completion.tag == 8'h22, "retry after the answer gets SC");
    check(drops == 2, "absorbed answer counted as a drop");

    // The retry takes the device's status: UR, CA, and the undefined 11 as CA
    for (int index = 0; index < 3; index++) begin
      logic [9:0]  reg_num;
      logic [1:0]  device_status;
      logic [2:0]  expected;
      logic [7:0]  tag;
      reg_num       = 10'h050 + 10'(index);
      device_status = 2'(index + 1);
      expected      = (index == 0) ? CPL_UR : CPL_CA;
      tag           = 8'h40 + 8'(4 * index);
      config_write(reg_num, 32'hCAFE_0000 + 32'(index), 10'(tag));
      settle(10);
      message = messages.pop_front();
      check(message.kind == 2'd2 && message.second == {52'd0, reg_num, 2'b00}, "configuration write to answer");
      settle(60);
      completion = completions.pop_front();
      check(completion.status == CPL_CRS && completion.tag == tag, "CRS before the device answers");
      claim(message.entry, message.gen, ok, info, device_status);
      check(!ok, "answer after CRS is kept for the retry");
      config_write(reg_num, 32'hCAFE_0000 + 32'(index), 10'(tag + 8'd1));
      settle(10);
      check(messages.size() == 0, "retry after an error answer forwarded");
      check(completions.size() == 1, "retry after an error answer not completed");
      completion = completions.pop_front();
      check(completion.status == expected && completion.tag == tag + 8'd1 && completion.byte_count == 12'd4,
            $sformatf("retry after device status %b completed with %b", device_status, completion.status));
      config_write(reg_num, 32'hCAFE_0000 + 32'(index), 10'(tag + 8'd2));
      settle(10);
      check(messages.size() == 1, "write after the retry completed not forwarded");
      message = messages.pop_front();
      claim(message.entry, message.gen, ok, info);
      check(ok && info.cfg_write && info.tag == 10'(tag + 8'd2), "answer of the forwarded write");
      answer(message.entry);
    end
    check(completions.size() == 0, "completion left over after the status retries");
    check(drops == 2, "status retries counted as drops");

    // The entry is free again, so the same write now goes to the device
    config_write(10'h044, 32'h1234_5678, 10'h023);
    settle(10);
    check(messages.size() == 1, "new write after the retry completed");
    message = messages.pop_front();
    config_entry = message.entry;
    config_gen   = message.gen;

    // Alignment: live entries complete to the host and their generation flips
    host_read(64'h0000_0000_3000_0000, 16, 4'b1111, 4'b1111, 10'h030);
    settle(10);
    message = messages.pop_front();
    read_entry = message.entry;
    read_gen   = message.gen;
    @(negedge clk);
    link_cancel = 1'b1;
    link_up     = 1'b0;
    settle(20);
    check(cancel_done, "cancel_done after alignment");
    check(completions.size() == 2, $sformatf("%0d completions at alignment", completions.size()));
    while (completions.size() > 0) begin
      completion = completions.pop_front();
      if (completion.tag == 8'h30) begin
        check(completion.status == CPL_CA && completion.byte_count == 12'd64, "cancelled read gets CA");
      end else begin
        check(completion.status == CPL_CRS && completion.tag == 8'h23, "cancelled write gets CRS");
      end
    end
    @(negedge clk);
    link_cancel = 1'b0;
    claim(read_entry, read_gen, ok, info);
    check(!ok, "answer from before alignment");

    // Write queue fills without credits, and the pieces leave in order
    @(negedge clk);
    posted_credit_set   = 1'b1;
    posted_credit_count = 8'd0;
    link_up             = 1'b1;
    @(negedge clk);
    posted_credit_set = 1'b0;
    fork
      for (int write = 10; write < 14; write++) begin
        host_write(write, 64'h4000_0000 + 64'(write) * 64'h1000, 60, 1'b0, 4'b1111, 4'b1111);
      end
    join_none
    settle(100);
    check(messages.size() == 0, "write sent without credit");
    check(!down_ready, "queue full and host_rx still ready");
    @(negedge clk);
    posted_credit_add   = 1'b1;
    posted_credit_count = 8'd8;
    @(negedge clk);
    posted_credit_add = 1'b0;
    settle(600);
    check(messages.size() == 4, $sformatf("%0d queued writes sent", messages.size()));
    for (int write = 10; write < 14 && messages.size() > 0; write++) begin
      message = messages.pop_front();
      check_write(message, write, 0, 60, 64'h4000_0000 + 64'(write) * 64'h1000, 4'b1111, 4'b1111);
    end
    check(posted_sent == 6'd7, $sformatf("posted_sent %0d after seven writes", posted_sent));

    // A read that waits for a timer entry while 40 later writes pass it goes
    // when an entry frees, without waiting for another write
    for (int index = 0; index < 32; index++) begin
      host_read(64'h0000_0000_6000_0000 + 64'(64 * index), 1, 4'b1111, 4'b0000, 10'(10'h100 + index));
    end
    settle(60);
    check(messages.size() == 32, $sformatf("%0d of 32 reads forwarded", messages.size()));
    message = messages.pop_front();
    read_entry = message.entry;
    read_gen   = message.gen;
    messages.delete();
    host_read(64'h0000_0000_7000_0000, 1, 4'b1111, 4'b0000, 10'h180);
    @(negedge clk);
    posted_credit_add   = 1'b1;
    posted_credit_count = 8'd40;
    @(negedge clk);
    posted_credit_add = 1'b0;
    for (int write = 20; write < 60; write++) begin
      host_write(write, 64'h0000_0000_8000_0000 + 64'(256 * write), 2, 1'b0, 4'b1111, 4'b1111);
    end
    settle(100);
    check(messages.size() == 40, $sformatf("%0d messages while the read waits for an entry", messages.size()));
    for (int write = 20; write < 60 && messages.size() > 0; write++) begin
      message = messages.pop_front();
      check_write(message, write, 0, 2, 64'h0000_0000_8000_0000 + 64'(256 * write), 4'b1111, 4'b1111);
    end
    check(posted_sent == 6'd47, $sformatf("posted_sent %0d after 47 writes", posted_sent));
    claim(read_entry, read_gen, ok, info);
    check(ok, "claim of the first read");
    answer(read_entry);
    settle(20);
    check(messages.size() == 1, "read behind 40 writes not forwarded when an entry freed");
    if (messages.size() > 0) begin
      message = messages.pop_front();
      check(message.kind == 2'd0 && message.second == 64'h0000_0000_7000_0000, "read behind 40 writes");
    end

    // A round cuts the last piece of a write while it is being sent. The piece
    // goes again whole after the round, ahead of the next write, and
    // posted_sent counts the write once.
    round_end(8'd8);
    settle(4);
    completions.delete();
    messages.delete();
    delivered.delete();
    starts = posted_starts;
    fork
      begin
        host_write(70, 64'h0000_0000_9000_0000, 100, 1'b0, 4'b1111, 4'b0011);
        host_write(71, 64'h0000_0000_9100_0000, 10, 1'b0, 4'b0111, 4'b1111);
      end
    join_none
    wait (posted_starts == starts + 2 && message_words >= 12);
    round_start();
    settle(150);
    check(posted_sent == 6'd47, $sformatf("posted_sent %0d in the round, expected 47", posted_sent));
    check(delivered.size() == 1, $sformatf("%0d pieces out before the round ends, expected 1", delivered.size()));
    round_end(8'd8);
    settle(200);
    check(delivered.size() == 3, $sformatf("%0d pieces delivered around the cut, expected 3", delivered.size()));
    if (delivered.size() == 3) begin
      check_write(delivered[0], 70, 0, 64, 64'h0000_0000_9000_0000, 4'b1111, 4'b1111);
      check_write(delivered[1], 70, 64, 36, 64'h0000_0000_9000_0100, 4'b1111, 4'b0011);
      check_write(delivered[2], 71, 0, 10, 64'h0000_0000_9100_0000, 4'b0111, 4'b1111);
    end
    check(posted_sent == 6'd49, $sformatf("posted_sent %0d after the cut write, expected 49", posted_sent));

    // A piece whole in the FIFO when the round starts gets out during the
    // round and is not sent again
    retire_delay = 30;
    messages.delete();
    delivered.delete();
    ends = posted_ends;
    fork
      host_write(72, 64'h0000_0000_9200_0000, 100, 1'b0, 4'b1111, 4'b1111);
    join_none
    wait (posted_ends == ends + 1);
    round_start();
    settle(150);
    check(delivered.size() == 1 && in_flight.size() == 0, "piece whole in the FIFO at the round");
    round_end(8'd8);
    settle(200);
    check(delivered.size() == 2, $sformatf("%0d pieces delivered, expected 2", delivered.size()));
    if (delivered.size() == 2) begin
      check_write(delivered[0], 72, 0, 64, 64'h0000_0000_9200_0000, 4'b1111, 4'b1111);
      check_write(delivered[1], 72, 64, 36, 64'h0000_0000_9200_0100, 4'b1111, 4'b1111);
    end
    check(posted_sent == 6'd50, $sformatf("posted_sent %0d, expected 50", posted_sent));

    // link_rst_n empties the FIFO while a whole piece waits in it, so the
    // piece goes again after the round
    messages.delete();
    delivered.delete();
    ends = posted_ends;
    fork
      host_write(73, 64'h0000_0000_9300_0000, 100, 1'b0, 4'b1111, 4'b1111);
    join_none
    wait (posted_ends == ends + 1);
    round_start();
    in_flight.delete();
    settle(150);
    check(delivered.size() == 0, "piece reported out of an emptied FIFO");
    check(posted_sent == 6'd50, $sformatf("posted_sent %0d in the round, expected 50", posted_sent));
    round_end(8'd8);
    settle(200);
    check(delivered.size() == 2, $sformatf("%0d pieces delivered after the reset, expected 2", delivered.size()));
    if (delivered.size() == 2) begin
      check_write(delivered[0], 73, 0, 64, 64'h0000_0000_9300_0000, 4'b1111, 4'b1111);
      check_write(delivered[1], 73, 64, 36, 64'h0000_0000_9300_0100, 4'b1111, 4'b1111);
    end
    check(posted_sent == 6'd51, $sformatf("posted_sent %0d, expected 51", posted_sent));
    retire_delay = 6;

    // A full non-posted queue refuses instead of holding host_rx. With the
    // link down nothing leaves, so seven reads stay queued.
    link_up = 1'b0;
    messages.delete();
    completions.delete();
    for (int index = 0; index < 7; index++) begin
      host_read(64'h0000_0000_A000_0000 + 64'(64 * index), 1, 4'b1111, 4'b0000, 10'(10'h200 + index));
    end
    settle(2);
    check(!np_full && !cfg_fwd_refuse, "seven queued requests reported full");
    @(negedge clk);
    cfg_fwd              = '0;
    cfg_fwd.reg_num      = 10'h077;
    cfg_fwd.first_be     = 4'b1111;
    cfg_fwd.requester_id = 16'h0400;
    cfg_fwd.tag          = 10'h077;
    cfg_fwd_valid        = 1'b1;
    #1;
    check(np_full && cfg_fwd_ready && !cfg_fwd_refuse, "np_full leaves out the configuration write entering");
    @(negedge clk);
    cfg_fwd_valid = 1'b0;
    #1;
    check(np_full && cfg_fwd_refuse && !cfg_fwd_ready, "eight queued requests not reported full");
    link_up = 1'b1;
    settle(100);
    check(messages.size() == 8 && !np_full && !cfg_fwd_refuse, $sformatf("%0d of 8 queued requests sent",
                                                                         messages.size()));
    link_up = 1'b0;
    for (int index = 0; index < 7; index++) begin
      host_read(64'h0000_0000_A100_0000 + 64'(64 * index), 1, 4'b1111, 4'b0000, 10'(10'h210 + index));
    end
    @(negedge clk);
    down_beat              = '0;
    down_beat.hdr.addr     = 64'h0000_0000_A200_0000;
    down_beat.hdr.length   = 10'd1;
    down_beat.hdr.first_be = 4'b1111;
    down_beat.beat.sop     = 1'b1;
    down_beat.beat.eop     = 1'b1;
    down_valid             = 1'b1;
    #1;
    check(np_full && down_ready, "np_full leaves out the read entering");
    @(negedge clk);
    down_valid = 1'b0;
    #1;
    check(np_full && cfg_fwd_refuse, "queue of eight reads not reported full");
    link_up = 1'b1;
    settle(40);

    if (errors == 0) begin
      $display("request_path_tb: 1 passed, 0 failed");
    end else begin
      $display("request_path_tb: 0 passed, 1 failed");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL: watchdog");
    $display("request_path_tb: 0 passed, 1 failed");
    $finish;
  end

endmodule

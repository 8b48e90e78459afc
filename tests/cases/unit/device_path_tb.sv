`timescale 1ps/1ps
// device_path unit test against a device model that keeps the same alignment round rules:
// rounds after power-up and after link_rst_n, device completions and writes cut into host TLPs,
// read ordering, the transmit lanes, and the reset cases of the link message model. It also
// checks the report of posted pieces out of the transmit FIFO and the count of lane words that
// arrive in link reset.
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
  logic [1:0]  claim_status;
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
  logic        piece_left;
  logic        posted_credit_add;
  logic        posted_credit_set;
  logic [7:0]  posted_credit_count;
  logic        link_up;
  logic        link_cancel;
  logic        lane_drop_inc;
  logic [4:0]  lane_reset_drops;

  device_path u_dut (
    .clk_core, .core_reset, .link_reset_core, .clk_link, .link_reset, .core_reset_link,
    .rx_fclk, .link_reset_lane, .core_reset_lane, .test_enable(1'b0), .regs,
    .rx_data, .rx_frame, .tx_fclk, .tx_data, .tx_frame,
    .split_valid, .split_ready, .split_beat,
    .claim_valid, .claim_entry, .claim_gen, .claim_status, .claim_ok, .claim_info,
    .answer_done, .answer_entry,
    .dev_read_valid, .dev_read_ready, .dev_read,
    .read_row_valid, .read_row_ready, .read_row,
    .fwd_valid, .fwd_ready, .fwd_word, .piece_left,
    .posted_credit_add, .posted_credit_set, .posted_credit_count, .link_up, .link_cancel,
    .cancel_done_timers(1'b1), .cancel_done_tags(1'b1), .lane_drop_inc, .lane_reset_drops
  );

  int errors = 0;

  function automatic void fail(input string message);
    $error("%s", message);
    errors++;
  endfunction

  // Timer stub: live entries and their generation. A round frees every entry whose answer has
  // not been claimed, as the timers do.
  logic live [64] = '{default: 1'b0};
  logic live_gen [64] = '{default: 1'b0};
  logic live_cfg [64] = '{default: 1'b0};
  logic claimed [64] = '{default: 1'b0};
  int   answers [64] = '{default: 0};
  logic [1:0] claim_statuses [64] = '{default: 2'b00};
  logic cancel_seen = 1'b0;

  function automatic void make_live(input int entry, input logic gen, input logic cfg);
    live[entry] = 1'b1;
    live_gen[entry] = gen;
    live_cfg[entry] = cfg;
    claimed[entry] = 1'b0;
  endfunction

  always_comb begin
    claim_ok = claim_valid & live[claim_entry] & (live_gen[claim_entry] == claim_gen) & ~claimed[claim_entry];
    claim_info = '0;
    claim_info.cfg_write = live_cfg[claim_entry];
    claim_info.requester_id = 16'h1234;
    claim_info.tag = 10'h125;
    claim_info.tc = 3'd2;
    claim_info.lower_addr = 7'h44;
    claim_info.byte_count = 13'd80;
  end

  always @(posedge clk_core) begin
    if (claim_valid & claim_ok) begin
      claimed[claim_entry] <= 1'b1;
      claim_statuses[claim_entry] = claim_status;
    end
    if (answer_done) begin
      if (!claimed[answer_entry]) begin
        fail($sformatf("answer_done for entry %0d, which was not claimed", answer_entry));
      end
      answers[answer_entry]++;
      live[answer_entry] <= 1'b0;
      claimed[answer_entry] <= 1'b0;
    end
    if (link_cancel & ~cancel_seen) begin
      for (int entry = 0; entry < 64; entry++) begin
        if (live[entry] & ~claimed[entry]) begin
          live[entry] <= 1'b0;
        end
      end
    end
    cancel_seen <= link_cancel;
  end

  // Device model
  typedef struct packed {
    logic [3:0]  frame;
    logic [63:0] word;
  } link_word_t;

  localparam logic [15:0] MARK = ALIGN_MARK[31:16];

  // Each word the device sends is tagged with the adapter reset epoch that it had last heard
  // from, so that a round ended by a word from before our last reset can be caught
  typedef struct {
    link_word_t item;
    int         epoch;
  } tagged_word_t;

  tagged_word_t device_queue [$];
  tagged_word_t up_line [$];
  tagged_word_t sent_words [$];
  link_word_t down_line [$];
  int down_epochs [$];
  bit down_resets [$];
  int adapter_epoch = 0;
  int dev_heard_epoch = 0;
  logic [16:0] lane_queue [4][$];
  int up_latency = 0;
  int down_latency = 0;

  // Round state, of which only the round number survives a device reset
  logic [1:0] dev_round = 2'd0;
  int dev_seen = -1;
  bit dev_in_round = 1'b0;
  bit dev_sent = 1'b0;
  bit dev_echoed = 1'b0;
  bit dev_owed = 1'b0;
  bit dev_asking = 1'b0;
  int dev_request_timer = 0;
  int dev_cancel_timer = 0;
  int dev_cancel_delay = 16;
  int dev_words_on_wire = 0;
  int dev_rounds = 0;

  // Credits for the adapter's staging, and the posted-write buffer
  int dev_rows = 0;
  int dev_headers = 0;
  int dev_requests = 0;
  int dev_posted_size = 1;
  int dev_posted = 0;
  int dev_posted_return = 0;
  int dev_drain_time = 300;
  int dev_drain_timer = 0;

  // Receiver, and what the device acted on
  int rx_left = 0;
  int rx_kind = 0;
  int rx_index = 0;
  bit rx_dropped = 1'b0;
  logic [63:0] rx_header0;
  logic [63:0] rx_header1;
  int read_rows_expected [$];
  int pieces_on_wire = 0;
  int pieces_padded = 0;
  bit rx_padded = 1'b0;
  logic [31:0] writes_taken [$];
  int configs_taken [64] = '{default: 0};
  int read_messages = 0;
  bit dev_answer_config = 1'b0;
  logic [1:0] dev_answer_status = 2'b00;
  int answer_entries [$];
  longint answer_times [$];
  int answer_delay = 40;
  longint link_cycle = 0;

  function automatic bit device_up();
    return !dev_in_round && !dev_owed;
  endfunction

  function automatic void device_check_end();
    if (dev_in_round && dev_sent && dev_echoed) begin
      dev_in_round = 1'b0;
      dev_asking = 1'b0;
    end
  endfunction

  // Cancel everything held from the adapter and every message not yet sent
  function automatic void device_start_round();
    device_queue.delete();
    answer_entries.delete();
    answer_times.delete();
    rx_left = 0;
    rx_kind = 0;
    dev_round = dev_round + 2'd1;
    dev_rounds++;
    dev_in_round = 1'b1;
    dev_sent = 1'b0;
    dev_echoed = 1'b0;
    dev_owed = 1'b1;
    dev_cancel_timer = dev_cancel_delay;
  endfunction

  function automatic void device_reset();
    dev_posted = 0;
    dev_posted_return = 0;
    dev_rows = 0;
    dev_headers = 0;
    dev_requests = 0;
    dev_seen = -1;
    dev_asking = 1'b1;
    dev_request_timer = 0;
    device_start_round();
  endfunction

  function automatic void device_align_word(input logic [63:0] word);
    if (int'(word[31:30]) != dev_seen) begin
      dev_seen = int'(word[31:30]);
      dev_owed = 1'b1;
    end
    if (dev_in_round && word[15] && word[29:28] == dev_round) begin
      dev_echoed = 1'b1;
      dev_rows = int'(word[8:0]);
      dev_headers = int'(word[20:16]);
      dev_requests = int'(word[27:24]);
    end
    device_check_end();
  endfunction

  function automatic void device_message_done();
    if (rx_dropped || dev_in_round) begin
      return;
    end
    if (rx_kind == 2) begin
      read_messages++;
    end else if (rx_header0[1:0] == 2'd1) begin
      if (dev_posted >= dev_posted_size) begin
        fail("device posted buffer overflow");
      end else begin
        dev_posted++;
      end
      writes_taken.push_back(rx_header1[31:0]);
    end else if (rx_header0[1:0] == 2'd2) begin
      configs_taken[rx_header0[7:2]]++;
      if (dev_answer_config) begin
        answer_entries.push_back(int'(rx_header0[8:2]));
        answer_times.push_back(link_cycle + longint'(answer_delay));
      end
    end
  endfunction

  function automatic void device_push(input logic [3:0] frame, input logic [63:0] word);
    device_queue.push_back('{item: {frame, word}, epoch: dev_heard_epoch});
  endfunction

  function automatic void device_receive(input link_word_t item, input int epoch, input bit link_side_in_reset);
    bit is_request;
    bit is_word;
    // Inside read data a frame of 0011 is a data word with two credits, so only an alignment
    // word ends an unfinished read data message
    is_request = (item.frame == FRAME_ALIGN_REQ) && !(rx_left > 0 && rx_kind == 2);
    is_word = (item.frame == FRAME_ALIGN) && (item.word[63:32] == ALIGN_MARK);

    // An alignment request or word ends any message that was cut short
    if (is_request || is_word) begin
      rx_left = 0;
      rx_kind = 0;
      dev_heard_epoch = epoch;
      if (is_word) begin
        device_align_word(item.word);
      end else if (int'(item.word[31:30]) != dev_seen) begin
        dev_seen = int'(item.word[31:30]);
        device_start_round();
      end
      return;
    end

    if (rx_left > 0) begin
      if ((rx_kind == 1 && item.frame == 4'b1000) || (rx_kind == 2 && item.frame[3])) begin
        return;
      end
      rx_index++;
      if (rx_index == 1) begin
        rx_header1 = item.word;
      end
      rx_padded |= link_side_in_reset;
      rx_left--;
      if (rx_left == 0) begin
        if (rx_kind == 1 && rx_header0[1:0] == 2'd1) begin
          pieces_on_wire++;
          pieces_padded += int'(rx_padded);
        end
        device_message_done();
        rx_kind = 0;
      end
      return;
    end

    case (item.frame)
      FRAME_CREDIT: begin
        if (!dev_in_round) begin
          dev_requests += int'(item.word[7:0]);
          dev_headers += int'(item.word[15:8]);
          dev_rows += int'(item.word[24:16]);
        end
      end
      FRAME_FORWARD: begin
        int length;
        length = int'(item.word[18:9]);
        rx_padded = 1'b0;
        rx_kind = 1;
        rx_index = 0;
        rx_header0 = item.word;
        rx_dropped = dev_in_round;
        case (item.word[1:0])
          2'd1: rx_left = 1 + (length + 1) / 2;
          2'd2: rx_left = 2;
          default: rx_left = 1;
        endcase
      end
      4'b0100, 4'b0101, 4'b0110, 4'b0111: begin
        int rows;
        rows = (read_rows_expected.size() != 0) ? read_rows_expected.pop_front() : 1;
        rx_kind = 2;
        rx_index = 0;
        rx_dropped = dev_in_round;
        rx_left = 4 * rows - 1;
      end
      default: begin
      end
    endcase
  endfunction

  // One link cycle of the device: answers, buffer drain, requests, its word and credit returns
  function automatic void device_step();
    link_cycle++;

    if (answer_entries.size() != 0 && answer_times[0] <= link_cycle && device_up()) begin
      int entry;
      entry = answer_entries.pop_front();
      void'(answer_times.pop_front());
      device_push(FRAME_DEV_CPL, {43'h0, 11'd0, dev_answer_status, 1'b0, 1'(entry >> 6), 6'(entry)});
    end

    if (dev_posted > 0) begin
      dev_drain_timer++;
      if (dev_drain_timer >= dev_drain_time) begin
        dev_drain_timer = 0;
        dev_posted--;
        dev_posted_return++;
      end
    end else begin
      dev_drain_timer = 0;
    end

    if (dev_in_round && dev_asking) begin
      if (dev_request_timer == 0) begin
        device_push(FRAME_ALIGN_REQ, {MARK, 16'h0, dev_round, 30'h0});
        dev_request_timer = 256;
      end else begin
        dev_request_timer--;
      end
    end

    if (dev_cancel_timer > 0) begin
      dev_cancel_timer--;
    end

    if (dev_owed && (!dev_in_round || dev_cancel_timer == 0)) begin
      logic [1:0] echo;
      echo = (dev_seen < 0) ? 2'd0 : 2'(dev_seen);
      repeat (12) device_push(4'b0000, '0);
      device_push(FRAME_ALIGN, {ALIGN_MARK, dev_round, echo, 12'h0, dev_seen >= 0, 7'h0,
                                8'(dev_posted_size - dev_posted)});
      dev_owed = 1'b0;
      dev_posted_return = 0;
      if (dev_in_round) begin
        dev_sent = 1'b1;
      end
      device_check_end();
    end

    if (device_up() && dev_posted_return > 0) begin
      device_push(FRAME_CREDIT, {56'h0, 8'(dev_posted_return)});
      dev_posted_return = 0;
    end
  endfunction

  always @(negedge clk_link) begin
    down_line.push_back({tx_frame, tx_data});
    down_epochs.push_back(adapter_epoch);
    down_resets.push_back(link_reset === 1'b1);
    while (down_line.size() > down_latency) begin
      device_receive(down_line.pop_front(), down_epochs.pop_front(), down_resets.pop_front());
    end
    device_step();
  end

  // Device transmitter: one word per link cycle through the up-link delay, copied into every lane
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
    tagged_word_t next;
    link_word_t out;
    next = '{item: '0, epoch: 0};
    if (device_queue.size() != 0) begin
      next = device_queue.pop_front();
    end
    if (next.item.frame == FRAME_ALIGN) begin
      dev_words_on_wire++;
    end
    up_line.push_back(next);
    out = '0;
    if (up_line.size() > up_latency) begin
      tagged_word_t head;
      head = up_line.pop_front();
      out = head.item;
      if (out.frame == FRAME_ALIGN) begin
        sent_words.push_back(head);
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_queue[lane].push_back({out.frame[lane], out.word[16*lane +: 16]});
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
    device_push(frame, word);
  endtask

  task automatic send_dwords(input int count, input logic [31:0] base);
    for (int index = 0; index < count; index += 2) begin
      send(4'b0000, {base + 32'(index + 1), base + 32'(index)});
    end
  endtask

  task automatic wait_both_up();
    wait (link_up && !dev_in_round && !dev_owed);
    repeat (4) @(posedge clk_link);
  endtask

  // Posted credits as the request path keeps them. They may never exceed the device's free space.
  int adapter_credits = 0;
  int link_up_rises = 0;
  logic link_up_seen = 1'b0;
  logic started = 1'b0;
  logic link_core_reset_seen = 1'b0;
  int last_word_epoch = 0;

  always @(posedge clk_core) begin
    if ((core_reset | link_reset_core) & ~link_core_reset_seen) begin
      adapter_epoch++;
    end
    link_core_reset_seen <= core_reset | link_reset_core;

    // Which device word the adapter has just taken, and the epoch it was sent in
    if (u_dut.align_word_seen) begin
      while (sent_words.size() != 0 && sent_words[0].item.word != u_dut.msg_word) begin
        void'(sent_words.pop_front());
      end
      if (sent_words.size() != 0) begin
        last_word_epoch = sent_words[0].epoch;
        void'(sent_words.pop_front());
      end else begin
        fail("adapter took an alignment word that the device never sent");
      end
    end

    if (core_reset) begin
      adapter_credits = 0;
    end else if (posted_credit_set) begin
      if (last_word_epoch != adapter_epoch) begin
        fail("posted credits set from a device word sent before the adapter's last reset");
      end
      adapter_credits = int'(posted_credit_count);
    end else if (posted_credit_add) begin
      adapter_credits += int'(posted_credit_count);
    end
    if (!core_reset && adapter_credits + dev_posted > dev_posted_size) begin
      fail($sformatf("adapter holds %0d posted credits with %0d of %0d device entries full",
                     adapter_credits, dev_posted, dev_posted_size));
    end

    // A round ends only on a word that answers our own round number
    if (started & link_up & ~link_up_seen) begin
      link_up_rises++;
      if (dev_seen != int'(u_dut.u_link_align.round_q)) begin
        fail($sformatf("round %0d ended, but the device last saw round %0d", u_dut.u_link_align.round_q, dev_seen));
      end
    end
    link_up_seen <= link_up;
  end

  // Forwarded requests as the request path sends them
  task automatic forward(input logic [63:0] header0, input logic [63:0] header1, input int payload_words,
                         input logic [31:0] base);
    int total;
    total = 2 + payload_words;
    for (int index = 0; index < total; index++) begin
      @(negedge clk_core);
      fwd_valid = 1'b1;
      fwd_word.word = (index == 0) ? header0 : (index == 1) ? header1 : {base + 32'(2 * index - 3), base + 32'(2 * index - 4)};
      fwd_word.first = index == 0;
      fwd_word.last = index == total - 1;
      fwd_word.posted = header0[1:0] == 2'd1;
      #10;
      while (!fwd_ready) @(negedge clk_core);
      @(posedge clk_core);
    end
    @(negedge clk_core);
    fwd_valid = 1'b0;
  endtask

  // A two-dword host write, sent once a posted credit is held
  task automatic forward_write(input logic [31:0] addr);
    wait (adapter_credits > 0 && link_up);
    adapter_credits--;
    forward({37'h0, 4'hF, 4'hF, 10'd2, 7'h0, 2'd1}, {32'h0, addr}, 1, 32'h7000_0000);
  endtask

  task automatic forward_config(input int entry, input logic gen, input logic [9:0] reg_num);
    make_live(entry, gen, 1'b1);
    forward({36'h0, 1'b0, 4'h0, 4'hF, 10'd1, gen, 6'(entry), 2'd2}, {52'h0, reg_num, 2'b00}, 1, 32'h6000_0000);
  endtask

  // Transmit monitor
  link_word_t tx_log [$];
  int align_requests = 0;
  int request_numbers [$];
  int align_words = 0;
  int word_numbers [$];
  int word_echoes [$];
  logic [63:0] our_align_word;

  logic logging = 1'b0;
  logic [255:0] row_data [2];

  // Pieces that link_tx reports out of its FIFO, and pieces that the device took whole with words
  // sent while our lanes were in reset, of which there must be none: our lanes send filler then.
  int pieces_left = 0;

  always @(posedge clk_core) begin
    if (piece_left) begin
      pieces_left++;
    end
  end

  // Lane words with any bit set that the lanes capture in link reset, each lane on its own clock,
  // and the counts that link_rx hands to LANE_DROP
  int reset_words [4] = '{default: 0};
  int reset_words_taken [4] = '{default: 0};
  int reset_drops_total = 0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_reset_words
    logic [16:0] captured = '0;

    always @(posedge rx_fclk[lane]) begin
      if (link_reset_lane[lane] === 1'b1 && core_reset_lane[lane] === 1'b0 && captured != '0) begin
        reset_words[lane]++;
      end
      captured <= {rx_frame[lane], rx_data[16*lane +: 16]};
    end

    always @(posedge clk_core) begin
      if (core_reset === 1'b0) begin
        reset_words_taken[lane] += int'(u_dut.u_link_rx.reset_drops[lane]);
      end
    end
  end

  always @(posedge clk_core) begin
    if (core_reset === 1'b0) begin
      reset_drops_total += int'(lane_reset_drops);
    end
  end

  always @(negedge clk_link) begin
    if (logging) begin
      tx_log.push_back({tx_frame, tx_data});
    end
    if (tx_frame == FRAME_ALIGN_REQ) begin
      align_requests++;
      request_numbers.push_back(int'(tx_data[31:30]));
      if (tx_data[63:32] !== ALIGN_MARK || tx_data[29:0] !== '0) begin
        fail($sformatf("alignment request %h", tx_data));
      end
    end
    if (tx_frame == FRAME_ALIGN) begin
      align_words++;
      our_align_word = tx_data;
      word_numbers.push_back(int'(tx_data[31:30]));
      word_echoes.push_back(tx_data[15] ? int'(tx_data[29:28]) : -1);
      if (tx_data[63:32] !== ALIGN_MARK || tx_data[23:21] !== '0 || tx_data[14:9] !== '0) begin
        fail($sformatf("alignment word %h", tx_data));
      end
    end
  end

  // Host sink: collect TLPs as dword lists
  typedef logic [31:0] dword_list_t [$];
  dword_list_t tlps [$];
  dword_list_t current;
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

  task automatic check_credits(input string when);
    if (adapter_credits != dev_posted_size - dev_posted) begin
      fail($sformatf("%s: adapter holds %0d posted credits, device has %0d free", when, adapter_credits,
                     dev_posted_size - dev_posted));
    end
    if (dev_rows != int'(u_dut.free_rows) || dev_headers != int'(u_dut.free_headers) || dev_requests != 8) begin
      fail($sformatf("%s: device holds %0d rows, %0d headers, %0d requests", when, dev_rows, dev_headers, dev_requests));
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

    // Power-up: both sides start a round. core_rst_n leaves us without a round number, so the
    // adapter opens with a flush word of number 0, asks with 1, and takes its number from the
    // device's first word.
    device_reset();
    repeat (20) @(posedge clk_link);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    started = 1'b1;
    wait_both_up();
    if (request_numbers.size() == 0 || request_numbers[0] != 1 || word_numbers[0] != 0 || word_echoes[0] != -1) begin
      fail("the round after core_rst_n does not open with a flush word of number 0 and a request of 1");
    end
    if (our_align_word[27:24] !== 4'd8 || our_align_word[20:16] !== 5'd16 || our_align_word[8:0] !== 9'd256) begin
      fail($sformatf("alignment word %h carries the wrong free credits", our_align_word));
    end
    check_credits("after power-up");
    make_live(3, 1'b1, 1'b0);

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
    if (answers[3] != 1) begin
      fail($sformatf("%0d answers for entry 3, expected 1", answers[3]));
    end
    if (reads_before_write != 0) begin
      fail("device read released before the earlier write was sent");
    end

    // Read data of two rows, then a forwarded configuration write of three words
    logging = 1'b1;
    row_data[0] = {8{32'hA5A5_0000}} ^ 256'h0123_4567_89AB_CDEF;
    row_data[1] = ~row_data[0];
    read_rows_expected.push_back(2);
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
    forward_config(9, 1'b1, 10'h010);
    repeat (40) @(posedge clk_link);
    if (read_messages != 1 || configs_taken[9] != 1) begin
      fail($sformatf("device took %0d read messages and %0d writes for entry 9", read_messages, configs_taken[9]));
    end
    live[9] = 1'b0;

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
        end else if (tx_log[index].word[1:0] !== 2'd2 || tx_log[index].word[7:2] !== 6'd9
                     || tx_log[index + 1].word !== 64'h40 || tx_log[index + 2].word !== 64'h6000_0001_6000_0000) begin
          fail($sformatf("forwarded words %h %h %h", tx_log[index].word, tx_log[index + 1].word, tx_log[index + 2].word));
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

    // A completion without data right behind a device write is not taken for
    // a write, so a read after both leaves as soon as the write is sent
    make_live(40, 1'b0, 1'b1);
    send(FRAME_DEV_WRITE, {46'h0, 4'hF, 4'hF, 10'd2});
    send(4'b0000, 64'h0000_0000_0000_3000);
    send_dwords(2, 32'hF000_0000);
    send(FRAME_DEV_CPL, {44'h0, 10'd0, 2'b00, 1'b0, 1'b0, 6'd40});
    send(FRAME_DEV_READ, {46'h0, 4'hF, 4'hF, 10'd4});
    send(4'b0000, 64'h0000_0000_0000_3100);
    fork
      wait (dev_read_valid);
      repeat (300) @(posedge clk_link);
    join_any
    disable fork;
    if (!dev_read_valid || dev_read.addr !== 64'h3100) begin
      fail("device read held behind a completion taken for a write");
    end else begin
      @(negedge clk_core);
      dev_read_ready = 1'b1;
      @(negedge clk_core);
      dev_read_ready = 1'b0;
    end

    // Sixteen rows back to back leave as 64 words with no filler
    tx_log = {};
    read_rows_expected.push_back(16);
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
    logging = 1'b0;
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
    if (read_messages != 2) begin
      fail($sformatf("device took %0d read messages, expected 2", read_messages));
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
    wait_both_up();
    if (our_align_word[8:0] < 9'd254 || our_align_word[20:16] !== 5'd15 || our_align_word[27:24] !== 4'd8) begin
      fail($sformatf("alignment word after link reset %h, expected 15 headers and 8 requests free", our_align_word));
    end
    split_hold = 1'b0;
    repeat (40) @(posedge clk_core);
    if (tlps[tlps.size() - 1].size() != 3 + 16 || tlps[tlps.size() - 1][3] !== 32'hB000_0000) begin
      fail("staged write lost across the link reset");
    end
    check_credits("after link_rst_n");

    // link_rst_n in the middle of read data: the device is left counting an unfinished message,
    // and our request must still reach it as a request
    begin
      int rounds;
      int reads;
      rounds = dev_rounds;
      reads = read_messages;
      read_rows_expected.push_back(16);
      fork
        for (int row = 0; row < 16; row++) begin
          @(negedge clk_core);
          read_row_valid = 1'b1;
          read_row.data = {8{32'h0033_0000 + 32'(row)}};
          read_row.first = row == 0;
          read_row.last = row == 15;
          read_row.status = READ_GOOD;
          #10;
          while (!read_row_ready) @(negedge clk_core);
          @(posedge clk_core);
        end
      join_none
      wait (tx_frame == 4'b0100);
      repeat (20) @(posedge clk_link);
      link_rst_n = 1'b0;
      repeat (16) @(posedge clk_link);
      link_rst_n = 1'b1;
      wait fork;
      @(negedge clk_core);
      read_row_valid = 1'b0;
      wait (!link_up);
      wait_both_up();
      if (dev_rounds == rounds || read_messages != reads) begin
        fail("device took no round or took the unfinished read data after link_rst_n");
      end
    end
    check_credits("after link_rst_n in read data");

    // link_rst_n in the middle of a posted piece: the FIFO is emptied and link_tx reports no
    // piece out, while a whole piece before it is reported once. Our lanes send filler words in
    // reset, so the cut piece stays unfinished until the flush word.
    wait (adapter_credits > 0 && link_up);
    adapter_credits--;
    forward({37'h0, 4'hF, 4'hF, 10'd2, 7'h0, 2'd1}, {32'h0, 32'h0000_5000}, 1, 32'h7100_0000);
    repeat (40) @(posedge clk_core);
    if (pieces_left != pieces_on_wire || pieces_on_wire == 0) begin
      fail($sformatf("%0d pieces reported out, %0d whole on the lanes", pieces_left, pieces_on_wire));
    end
    begin
      int reported;
      int words [4];
      reported = pieces_left;
      words = reset_words;
      wait (adapter_credits > 0 && link_up);
      adapter_credits--;
      fork
        forward({37'h0, 4'hF, 4'hF, 10'd64, 7'h0, 2'd1}, {32'h0, 32'h0000_6000}, 32, 32'h7200_0000);
      join_none
      wait (tx_frame == FRAME_FORWARD);
      repeat (6) @(posedge clk_link);
      // The device keeps sending words with bits set while our link side is in reset
      for (int index = 0; index < 24; index++) begin
        send(4'b0000, {16'(index + 1), 16'h8000, 16'h0100, 16'(index)});
      end
      link_rst_n = 1'b0;
      repeat (16) @(posedge clk_link);
      link_rst_n = 1'b1;
      wait fork;
      wait (!link_up);
      wait_both_up();
      repeat (40) @(posedge clk_core);
      if (pieces_left != reported) begin
        fail($sformatf("%0d pieces reported out across a link reset that cut the piece", pieces_left - reported));
      end
      if (pieces_padded != 0) begin
        fail($sformatf("%0d pieces finished with words of the link reset, expected none", pieces_padded));
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (reset_words[lane] == words[lane]) begin
          fail($sformatf("lane %0d captured no word with a bit set in link reset", lane));
        end
        if (reset_words_taken[lane] != reset_words[lane]) begin
          fail($sformatf("lane %0d: %0d words in link reset, %0d taken for LANE_DROP", lane,
                         reset_words[lane], reset_words_taken[lane]));
        end
      end
    end
    wait (dev_posted == 0);
    repeat (400) @(posedge clk_link);
    check_credits("after link_rst_n in a posted piece");
    writes_taken.delete();

    // Two device resets in quick succession with a host write waiting for a posted credit. The
    // second reset comes after the device's word and before ours reaches it, so a word from the
    // device's first round must not end our round nor give a credit.
    dev_drain_time = 100000;
    forward_write(32'h0000_1000);
    wait (dev_posted == 1);
    fork
      forward_write(32'h0000_2000);
    join_none
    down_latency = 150;
    begin
      int words;
      int rises;
      rises = link_up_rises;
      words = dev_words_on_wire;
      device_reset();
      wait (dev_words_on_wire != words);
      repeat (20) @(posedge clk_link);
      device_reset();
      wait (writes_taken.size() == 2);
      if (writes_taken[1] != 32'h2000 || dev_posted != 1) begin
        fail("waiting host write not delivered once after the double device reset");
      end
      if (link_up_rises != rises + 1) begin
        fail($sformatf("link came up %0d times over the double device reset", link_up_rises - rises));
      end
    end
    down_latency = 0;
    dev_drain_time = 300;
    wait (dev_posted == 0);
    repeat (400) @(posedge clk_link);
    check_credits("after the double device reset");

    // Device reset while a forwarded configuration write is on the link: the device drops it,
    // and the retry in a new entry is answered once, here with Unsupported Request
    dev_answer_config = 1'b1;
    dev_answer_status = 2'b01;
    down_latency = 100;
    forward_config(5, 1'b0, 10'h020);
    device_reset();
    wait (!link_up);
    wait_both_up();
    down_latency = 0;
    repeat (120) @(posedge clk_link);
    forward_config(6, 1'b0, 10'h020);
    wait (answers[6] == 1);
    repeat (100) @(posedge clk_link);
    if (configs_taken[5] != 0 || configs_taken[6] != 1 || answers[5] != 0 || answers[6] != 1) begin
      fail($sformatf("stale write taken %0d times, retry %0d times, answers %0d and %0d",
                     configs_taken[5], configs_taken[6], answers[5], answers[6]));
    end
    if (claim_statuses[6] != 2'b01 || tlps[tlps.size() - 1].size() != 3 || tlps[tlps.size() - 1][1][15:13] != CPL_UR) begin
      fail($sformatf("answer with Unsupported Request: claim status %b, last TLP %0d dwords, dw1 %h", claim_statuses[6], tlps[tlps.size() - 1].size(), tlps[tlps.size() - 1][1]));
    end
    dev_answer_config = 1'b0;
    dev_answer_status = 2'b00;

    // link_rst_n and a device reset overlapping, with a forwarded write and read data on the link
    down_latency = 60;
    read_rows_expected.push_back(1);
    forward_config(12, 1'b0, 10'h030);
    @(negedge clk_core);
    read_row_valid = 1'b1;
    read_row.data = '1;
    read_row.first = 1'b1;
    read_row.last = 1'b1;
    read_row.status = READ_GOOD;
    #10;
    while (!read_row_ready) @(negedge clk_core);
    @(posedge clk_core);
    @(negedge clk_core);
    read_row_valid = 1'b0;
    repeat (10) @(posedge clk_link);
    link_rst_n = 1'b0;
    repeat (4) @(posedge clk_link);
    device_reset();
    repeat (12) @(posedge clk_link);
    link_rst_n = 1'b1;
    wait_both_up();
    down_latency = 0;
    repeat (400) @(posedge clk_link);
    if (configs_taken[12] != 0 || read_messages != 2) begin
      fail("device acted on a request sent before the overlapping resets");
    end
    check_credits("after overlapping resets");

    // Two core resets close together: a device word from the first round arrives after the
    // second reset and echoes the number that the second one also asks with
    up_latency = 200;
    live[12] = 1'b0;
    core_rst_n = 1'b0;
    repeat (20) @(posedge clk_link);
    core_rst_n = 1'b1;
    begin
      int words;
      words = dev_words_on_wire;
      wait (dev_words_on_wire != words);
      core_rst_n = 1'b0;
      repeat (20) @(posedge clk_link);
      core_rst_n = 1'b1;
    end
    wait (!link_up);
    wait_both_up();
    repeat (600) @(posedge clk_link);
    up_latency = 0;
    repeat (600) @(posedge clk_link);
    if (!link_up) begin
      fail("link down after the double core reset");
    end
    check_credits("after the double core reset");

    if (pieces_left != pieces_on_wire - pieces_padded) begin
      fail($sformatf("%0d pieces reported out of the FIFO, %0d whole on the lanes", pieces_left,
                     pieces_on_wire - pieces_padded));
    end
    begin
      int words;
      int taken;
      words = 0;
      taken = 0;
      for (int lane = 0; lane < 4; lane++) begin
        words += reset_words[lane];
        taken += reset_words_taken[lane];
      end
      if (taken != words || reset_drops_total != words) begin
        fail($sformatf("%0d lane words in link reset, %0d taken, %0d handed to LANE_DROP", words, taken,
                       reset_drops_total));
      end
    end

    if (errors == 0) begin
      $display("PASS device_path_tb");
    end
    $finish;
  end

  initial begin
    #60000000;
    $error("timeout");
    $finish;
  end

endmodule

// Unit test of link_rx lane start-up after a lane clock stops across a reset
module link_rx_lane_start_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 0.9412;
  localparam real LANE_PERIOD = 1.25;
  localparam int  RESET_CYCLES = 16;

  // Clocks
  real        lane_phase [4] = '{0.3125, 0.625, 0.9375, 1.25};
  logic       clk = 1'b0;
  logic [3:0] rx_fclk = 4'b0;
  bit   [3:0] lane_running = 4'b1111;
  int         lane_ticks [4] = '{0, 0, 0, 0};

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  // A stopped lane clock finishes its high phase and then stays low
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(lane_phase[lane]);
      forever begin
        #(LANE_PERIOD / 2.0);
        lane_ticks[lane]++;
        if (lane_running[lane] || rx_fclk[lane])
          rx_fclk[lane] = ~rx_fclk[lane];
      end
    end
  end

  // Resets as the top builds them
  logic       core_rst_n = 1'b0;
  logic       link_rst_n = 1'b0;
  logic       core_reset;
  logic       link_reset_core;
  logic [3:0] core_reset_lane;
  logic [3:0] link_reset_lane;
  logic [3:0] lane_reset;

  reset_sync u_rst_core      (.clk(clk), .rst_n_in(core_rst_n), .reset(core_reset));
  reset_sync u_rst_link_core (.clk(clk), .rst_n_in(link_rst_n), .reset(link_reset_core));

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_reset
    reset_sync u_rst_core_lane (.clk(rx_fclk[lane]), .rst_n_in(core_rst_n), .reset(core_reset_lane[lane]));
    reset_sync u_rst_link_lane (.clk(rx_fclk[lane]), .rst_n_in(link_rst_n), .reset(link_reset_lane[lane]));
  end

  assign lane_reset = core_reset_lane | link_reset_lane;

  // Device under test
  logic [63:0] rx_data;
  logic [3:0]  rx_frame = 4'b0;
  logic        lost;
  logic        msg_cpl;
  logic        msg_write;
  logic        msg_read;
  logic        msg_data;
  logic        msg_last;
  logic        msg_abort;
  logic [63:0] msg_word;
  logic [10:0] msg_length;
  logic [3:0]  msg_first_be;
  logic [3:0]  msg_last_be;
  logic        align_req_seen;
  logic        align_word_seen;
  logic        posted_credit_add;
  logic [7:0]  posted_credit_count;
  logic        lane_drop_inc;
  logic [4:0]  lane_reset_drops;

  link_rx dut (
    .clk                 (clk),
    .reset               (core_reset | link_reset_core),
    .core_reset          (core_reset),
    .test_enable         (1'b0),
    .rx_fclk             (rx_fclk),
    .lane_reset          (lane_reset),
    .lane_core_reset     (core_reset_lane),
    .rx_data             (rx_data),
    .rx_frame            (rx_frame),
    .drop                (1'b0),
    .lost                (lost),
    .msg_cpl             (msg_cpl),
    .msg_write           (msg_write),
    .msg_read            (msg_read),
    .msg_data            (msg_data),
    .msg_last            (msg_last),
    .msg_abort           (msg_abort),
    .msg_word            (msg_word),
    .msg_length          (msg_length),
    .msg_first_be        (msg_first_be),
    .msg_last_be         (msg_last_be),
    .align_req_seen      (align_req_seen),
    .align_word_seen     (align_word_seen),
    .posted_credit_add   (posted_credit_add),
    .posted_credit_count (posted_credit_count),
    .lane_drop_inc       (lane_drop_inc),
    .lane_reset_drops    (lane_reset_drops)
  );

  // Lane words: lane number in bits 15:14, edge count in bits 13:0. With every frame bit
  // clear no lane is an alignment candidate, so the hunting core pops every word it is given.
  int unsigned sent [4] = '{0, 0, 0, 0};
  int unsigned fresh_from [4] = '{0, 0, 0, 0};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_words
    initial rx_data[16*lane +: 16] = {2'(lane), 14'd0};

    // A reset edge blocks the push of the word in capture, so the first word written
    // after it is the one sampled at that edge
    always @(posedge rx_fclk[lane]) begin
      if (lane_reset[lane])
        fresh_from[lane] = sent[lane];
      #0.05;
      sent[lane]++;
      rx_data[16*lane +: 16] = {2'(lane), 14'(sent[lane])};
    end
  end

  // Checks
  int    errors = 0;
  int    cases = 0;
  string case_name = "power-on";
  bit    last_valid [4] = '{0, 0, 0, 0};
  int unsigned last_word [4];
  int    fresh_pops [4] = '{0, 0, 0, 0};
  int    stopped_pops = 0;
  bit    lane0_quiet = 1'b0;
  int    case_errors = 0;

  function automatic void fail(string text);
    errors++;
    case_errors++;
    if (case_errors <= 4)
      $display("FAIL %s at %0.3f ns: %s", case_name, $realtime, text);
  endfunction

  function automatic void end_case();
    if (case_errors > 0)
      $display("FAIL %s: %0d errors", case_name, case_errors);
    case_errors = 0;
  endfunction

  // Words popped while a reset pin is low are not checked
  always @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!core_rst_n || !link_rst_n) begin
        last_valid[lane] = 1'b0;
      end else if (dut.pop[lane]) begin
        logic [15:0] head;
        logic [13:0] behind;
        int unsigned word;
        head = dut.head[lane][15:0];
        behind = 14'(sent[lane]) - head[13:0];
        word = sent[lane] - behind;
        if (lane == 0 && lane0_quiet)
          stopped_pops++;
        if (head[15:14] != 2'(lane))
          fail($sformatf("lane %0d gives %04h, a word of lane %0d", lane, head, head[15:14]));
        else if (word < fresh_from[lane])
          fail($sformatf("lane %0d gives stale word %0d, written before its reset at word %0d",
                         lane, word, fresh_from[lane]));
        else if (last_valid[lane] && word != last_word[lane] + 1)
          fail($sformatf("lane %0d gives word %0d after %0d", lane, word, last_word[lane]));
        else
          fresh_pops[lane]++;
        last_valid[lane] = 1'b1;
        last_word[lane] = word;
      end
    end
  end

  // Stimulus
  task automatic core_reset_pulse();
    core_rst_n = 1'b0;
    #(CORE_PERIOD * RESET_CYCLES + 0.173);
    core_rst_n = 1'b1;
  endtask

  // Lane 0 stops with alive_q at the given level. With at_edge, core_rst_n falls just before
  // the last edge so the lane's synchronizer holds the fall while the clock is stopped.
  task automatic stop_lane0(bit alive_level, bit at_edge);
    @(posedge rx_fclk[0]);
    #0.01;
    if (dut.g_lane[0].alive_q == alive_level) begin
      @(posedge rx_fclk[0]);
      #0.01;
    end
    #(LANE_PERIOD - 0.11);
    if (at_edge) begin
      fork
        core_reset_pulse();
        begin
          @(posedge rx_fclk[0]);
          lane_running[0] = 1'b0;
        end
      join
    end else begin
      @(posedge rx_fclk[0]);
      lane_running[0] = 1'b0;
    end
  endtask

  // Lane 0's first edge comes half a period less 10 ps after this returns
  task automatic start_lane0();
    @(lane_ticks[0]);
    #0.01;
    lane_running[0] = 1'b1;
  endtask

  task automatic begin_case(string name);
    end_case();
    case_name = name;
    cases++;
  endtask

  // Lane 0 gives nothing from the core's release until its clock returns
  task automatic quiet_until_start(real stopped_ns);
    wait (!dut.reset);
    lane0_quiet = 1'b1;
    stopped_pops = 0;
    #(stopped_ns);
    lane0_quiet = 1'b0;
    if (stopped_pops != 0)
      fail($sformatf("lane 0 gives %0d words while its clock is stopped", stopped_pops));
  endtask

  // Every lane delivers its new words in order, and lane 0 keeps up with its clock
  task automatic check_running(real window_ns = 400.0);
    for (int lane = 0; lane < 4; lane++)
      fresh_pops[lane] = 0;
    #(window_ns);
    for (int lane = 0; lane < 4; lane++) begin
      int expected;
      expected = int'(window_ns / LANE_PERIOD) - 40;
      if (fresh_pops[lane] < expected)
        fail($sformatf("lane %0d gives %0d new words in %0.0f ns, expected at least %0d",
                       lane, fresh_pops[lane], window_ns, expected));
    end
    if (!last_valid[0] || sent[0] - last_word[0] > 16)
      fail($sformatf("lane 0 is behind: last word read %0d, %0d sent", last_word[0], sent[0]));
  endtask

  // Stop at the last edge across a short core reset, both alive levels, two stop lengths
  task automatic case_last_edge();
    for (int variant = 0; variant < 4; variant++) begin
      bit  alive_level;
      real stopped_ns;
      alive_level = variant[0];
      stopped_ns = variant[1] ? 150.0 : 40.0;
      begin_case($sformatf("(a) last edge, alive_q left at %0d, stopped %0.0f ns", alive_level, stopped_ns));
      stop_lane0(alive_level, 1'b1);
      quiet_until_start(stopped_ns);
      start_lane0();
      check_running();
    end
  endtask

  // Core reset falls just before or just after the first edge once the clock returns
  task automatic case_first_edge();
    for (int variant = 0; variant < 4; variant++) begin
      bit  alive_level;
      real offset;
      alive_level = variant[0];
      offset = variant[1] ? 0.05 : -0.05;
      if (variant[1])
        begin_case($sformatf("(b) core reset 50 ps after the first edge back, alive_q left at %0d", alive_level));
      else
        begin_case($sformatf("(b) core reset 50 ps before the first edge back, alive_q left at %0d", alive_level));
      stop_lane0(alive_level, 1'b0);
      #200.0;
      start_lane0();
      #(LANE_PERIOD / 2.0 - 0.01 + offset);
      core_reset_pulse();
      check_running();
    end
  endtask

  // Clock stopped for microseconds across the reset, held and missed fall
  task automatic case_long_stop();
    for (int at_edge = 1; at_edge >= 0; at_edge--) begin
      if (at_edge)
        begin_case("(c) stopped 6 us, fall held");
      else
        begin_case("(c) stopped 6 us, fall missed");
      stop_lane0(1'b1, 1'(at_edge));
      if (!at_edge) begin
        #(2.0 * LANE_PERIOD);
        core_reset_pulse();
      end
      quiet_until_start(6000.0);
      start_lane0();
      check_running();
    end
  endtask

  // Clock back only inside a link reset given with every clock running
  task automatic case_link_reset();
    begin_case("(d) back in link reset");
    stop_lane0(1'b1, 1'b1);
    quiet_until_start(1500.0);
    link_rst_n = 1'b0;
    #(4.0 * CORE_PERIOD);
    start_lane0();
    #(LANE_PERIOD * RESET_CYCLES + 0.291);
    link_rst_n = 1'b1;
    check_running();
  endtask

  // Watchdog
  initial begin
    #100000.0;
    fail("still running");
    $fatal(1, "lane start: %0d cases, FAIL", cases);
  end

  initial begin
    #(LANE_PERIOD * (RESET_CYCLES + 4));
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    begin_case("power-on");
    check_running();

    case_last_edge();
    case_first_edge();
    case_long_stop();
    case_link_reset();
    end_case();

    if (errors == 0) begin
      $display("lane start: %0d cases, PASS", cases);
      $finish;
    end else begin
      $display("lane start: %0d cases, FAIL", cases);
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule

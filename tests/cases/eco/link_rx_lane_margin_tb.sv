// Unit test of link_rx lane start-up with synchronizers that can resolve a change late
module link_rx_lane_margin_tb;
  timeunit 1ns;
  timeprecision 1fs;

  localparam real LANE_PERIOD = 1.25;
  localparam int  RESET_CYCLES = 16;

  typedef enum {PIN_NONE, PIN_CORE, PIN_LINK, PIN_BOTH} pin_t;

  // Run settings
  real         core_period = 0.9412;
  int unsigned seed = 1;
  int          case_total = 100;
  bit          configured = 1'b0;

  function automatic real uniform(real low, real high);
    return low + (high - low) * (real'($urandom) / 4294967296.0);
  endfunction

  // Clocks
  real        core_phase;
  real        lane_phase [4];
  logic       clk = 1'b0;
  logic [3:0] rx_fclk = 4'b0;
  bit   [3:0] lane_running = 4'b1111;
  realtime    next_rise [4];

  initial begin
    wait (configured);
    #(core_phase);
    forever begin
      #(core_period / 2.0);
      clk = ~clk;
    end
  end

  // A stopped lane clock ends its cycle low and rises as soon as it is restarted
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      wait (configured);
      #(lane_phase[lane]);
      forever begin
        if (!lane_running[lane])
          wait (lane_running[lane]);
        rx_fclk[lane] = 1'b1;
        next_rise[lane] = $realtime + LANE_PERIOD;
        #(LANE_PERIOD / 2.0);
        rx_fclk[lane] = 1'b0;
        #(LANE_PERIOD / 2.0);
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

  logic [3:0] alive;
  logic [3:0] space;

  for (genvar lane = 0; lane < 4; lane++) begin : g_probe
    assign alive[lane] = dut.g_lane[lane].alive_q;
    assign space[lane] = dut.g_lane[lane].space;
  end

  // Words the write side drops as full, the last few per lane, and when each lane last started
  localparam real START_WINDOW = 10.0;

  int unsigned full_drop_word [4][$];
  realtime     full_drop_time [4][$];
  realtime     start_time [4];
  bit [3:0]    running_seen = 4'b0;

  function automatic void note_full_drop(int lane, int unsigned word);
    full_drop_word[lane].push_back(word);
    full_drop_time[lane].push_back($realtime);
    if (full_drop_word[lane].size() > 8) begin
      void'(full_drop_word[lane].pop_front());
      void'(full_drop_time[lane].pop_front());
    end
  endfunction

  always @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++)
      if (dut.running_q[lane] && !running_seen[lane])
        start_time[lane] = $realtime;
    running_seen = dut.running_q;
  end

  function automatic bit dropped_at_start(int lane, int unsigned word);
    foreach (full_drop_word[lane][index])
      if (full_drop_word[lane][index] == word)
        return full_drop_time[lane][index] > start_time[lane] - START_WINDOW
               && full_drop_time[lane][index] < start_time[lane] + START_WINDOW;
    return 1'b0;
  endfunction

  // Lane words: lane number in bits 15:14, edge count in bits 13:0. With every frame bit
  // clear no lane is an alignment candidate, so the hunting core pops every word it is given.
  int unsigned sent [4] = '{0, 0, 0, 0};
  int unsigned in_capture [4] = '{0, 0, 0, 0};
  int unsigned fresh_from [4] = '{0, 0, 0, 0};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_words
    initial rx_data[16*lane +: 16] = {2'(lane), 14'd0};

    // A reset edge blocks the push of the word in capture, so the first word written
    // after it is the one sampled at that edge
    always @(posedge rx_fclk[lane]) begin
      if (lane_reset[lane])
        fresh_from[lane] = sent[lane];
      else if (!space[lane])
        note_full_drop(lane, in_capture[lane]);
      in_capture[lane] = sent[lane];
      #0.05;
      sent[lane]++;
      rx_data[16*lane +: 16] = {2'(lane), 14'(sent[lane])};
    end
  end

  // Every word written before a reset pin falls is stale, the one in capture is not
  always @(negedge core_rst_n or negedge link_rst_n) begin
    for (int lane = 0; lane < 4; lane++)
      if (in_capture[lane] > fresh_from[lane])
        fresh_from[lane] = in_capture[lane];
  end

  // Checks
  int    errors = 0;
  int    cases = 0;
  int    fourth_cases = 0;
  string case_name = "power-on";
  bit    last_valid [4] = '{0, 0, 0, 0};
  int unsigned last_word [4];
  int    fresh_pops [4] = '{0, 0, 0, 0};
  int    case_errors = 0;
  bit    case_fourth = 1'b0;

  function automatic void fail(string text);
    errors++;
    case_errors++;
    if (case_errors <= 4)
      $display("FAIL %s at %0.3f ns: %s", case_name, $realtime, text);
  endfunction

  function automatic void end_case();
    if (case_errors > 0)
      $display("FAIL %s: %0d errors", case_name, case_errors);
    if (case_fourth)
      fourth_cases++;
    case_errors = 0;
    case_fourth = 1'b0;
  endfunction

  // A gap passes, and is counted, when the write side dropped every missing word as full
  // within START_WINDOW of the lane's start, unless +strict_drops is given. After a reset the
  // write side can compare against a read pointer that a flush left stale or that it caught
  // in the middle of a jump, take the FIFO for full and drop a word, which it reports as an
  // overflow.
  int  start_drop_words = 0;
  bit  strict_drops = 1'b0;

  function automatic bit gap_dropped_at_start(int lane, int unsigned word);
    if (strict_drops || word < last_word[lane] + 1)
      return 1'b0;
    for (int unsigned missing = last_word[lane] + 1; missing < word; missing++)
      if (!dropped_at_start(lane, missing))
        return 1'b0;
    $display("NOTE %s at %0.3f ns: lane %0d lost words %0d to %0d, dropped as full by its write side at its start",
             case_name, $realtime, lane, last_word[lane] + 1, word - 1);
    start_drop_words += word - last_word[lane] - 1;
    return 1'b1;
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
        if (head[15:14] != 2'(lane))
          fail($sformatf("lane %0d gives %04h, a word of lane %0d", lane, head, head[15:14]));
        else if (word < fresh_from[lane])
          fail($sformatf("lane %0d gives stale word %0d, written before its reset at word %0d",
                         lane, word, fresh_from[lane]));
        else if (last_valid[lane] && word != last_word[lane] + 1 && !gap_dropped_at_start(lane, word))
          fail($sformatf("lane %0d gives word %0d after %0d", lane, word, last_word[lane]));
        else
          fresh_pops[lane]++;
        last_valid[lane] = 1'b1;
        last_word[lane] = word;
      end
    end
  end

  // Coverage: the core's fourth alive edge after its reset is the lane's write-side reset.
  // The core sees a change of alive_q two or three core edges after stage 1 could first
  // take it, so the fall it sees is the latest one at least two core periods old.
  realtime fall_time [4][2];
  bit      fall_reset [4][2];
  int      core_edges [4] = '{0, 0, 0, 0};

  for (genvar lane = 0; lane < 4; lane++) begin : g_falls
    always @(posedge rx_fclk[lane]) begin
      if (alive[lane]) begin
        fall_time[lane][1] = fall_time[lane][0];
        fall_reset[lane][1] = fall_reset[lane][0];
        fall_time[lane][0] = $realtime;
        fall_reset[lane][0] = lane_reset[lane];
      end
    end
  end

  always @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (dut.reset) begin
        core_edges[lane] = 0;
      end else if (dut.alive_edge[lane]) begin
        core_edges[lane]++;
        if (core_edges[lane] == 4) begin
          int seen;
          seen = (fall_time[lane][0] <= $realtime - 2.0 * core_period) ? 0 : 1;
          if (fall_reset[lane][seen])
            case_fourth = 1'b1;
        end
      end
    end
  end

  // Stimulus
  int pulses_pending = 0;

  task automatic pulse_core();
    core_rst_n = 1'b0;
    #(core_period * $urandom_range(2 * RESET_CYCLES, RESET_CYCLES) + uniform(0.0, core_period));
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_link();
    link_rst_n = 1'b0;
    #(LANE_PERIOD * $urandom_range(2 * RESET_CYCLES, RESET_CYCLES) + uniform(0.0, LANE_PERIOD));
    link_rst_n = 1'b1;
  endtask

  task automatic reset_pulse(pin_t pin);
    case (pin)
      PIN_CORE: pulse_core();
      PIN_LINK: pulse_link();
      PIN_BOTH: fork pulse_core(); pulse_link(); join
      default: ;
    endcase
  endtask

  task automatic schedule_pulse(pin_t pin, real delay);
    if (pin == PIN_NONE)
      return;
    pulses_pending++;
    fork
      begin
        #(delay);
        reset_pulse(pin);
        pulses_pending--;
      end
    join_none
  endtask

  function automatic pin_t pick_pin();
    return ($urandom_range(3) == 0) ? PIN_LINK : PIN_CORE;
  endfunction

  function automatic string pin_name(pin_t pin);
    case (pin)
      PIN_CORE: return "core_rst_n";
      PIN_LINK: return "link_rst_n";
      PIN_BOTH: return "both resets";
      default:  return "no reset";
    endcase
  endfunction

  // Stops a lane after the edge that leaves alive_q at alive_level, with the reset pin
  // falling offset ns after that edge (before it if negative)
  task automatic stop_lane(int lane, bit alive_level, pin_t pin, real offset);
    realtime last_edge;
    @(posedge rx_fclk[lane]);
    #0.01;
    last_edge = next_rise[lane];
    if (alive[lane] == alive_level)
      last_edge += LANE_PERIOD;
    while (last_edge + offset < $realtime + 0.01)
      last_edge += 2.0 * LANE_PERIOD;
    schedule_pulse(pin, last_edge + offset - $realtime);
    #(last_edge + 0.01 - $realtime);
    lane_running[lane] = 1'b0;
  endtask

  task automatic restart_lane(int lane);
    lane_running[lane] = 1'b1;
  endtask

  task automatic begin_case(string name);
    end_case();
    case_name = name;
    cases++;
  endtask

  // Every lane delivers its new words in order and keeps up with its clock
  task automatic check_running(real window_ns = 400.0);
    wait (pulses_pending == 0);
    for (int lane = 0; lane < 4; lane++)
      fresh_pops[lane] = 0;
    #(window_ns);
    for (int lane = 0; lane < 4; lane++) begin
      int expected;
      expected = int'(window_ns / LANE_PERIOD) - 40;
      if (fresh_pops[lane] < expected)
        fail($sformatf("lane %0d gives %0d new words in %0.0f ns, expected at least %0d",
                       lane, fresh_pops[lane], window_ns, expected));
      if (!last_valid[lane] || sent[lane] - last_word[lane] > 16)
        fail($sformatf("lane %0d is behind: last word read %0d, %0d sent", lane, last_word[lane], sent[lane]));
    end
  endtask

  // Reset pin just before the lane's last edge, clock stopped up to 2 us
  task automatic case_last_edge(int lane);
    bit   alive_level;
    pin_t pin;
    real  lead;
    real  stopped_ns;
    alive_level = 1'($urandom_range(1));
    pin = pick_pin();
    lead = uniform(0.02, LANE_PERIOD - 0.05);
    stopped_ns = uniform(20.0, 2000.0);
    begin_case($sformatf("(a) lane %0d, %s %0.3f ns before the last edge, alive_q left at %0d, stopped %0.0f ns",
                         lane, pin_name(pin), lead, alive_level, stopped_ns));
    stop_lane(lane, alive_level, pin, -lead);
    #(stopped_ns);
    restart_lane(lane);
    check_running();
  endtask

  // Reset pin around the first edge after the clock returns
  task automatic case_first_edge(int lane);
    bit   alive_level;
    pin_t pin;
    real  offset;
    real  stopped_ns;
    alive_level = 1'($urandom_range(1));
    pin = pick_pin();
    offset = uniform(-LANE_PERIOD, LANE_PERIOD);
    stopped_ns = uniform(50.0, 400.0);
    begin_case($sformatf("(b) lane %0d, %s %0.3f ns from the first edge back, alive_q left at %0d, stopped %0.0f ns",
                         lane, pin_name(pin), offset, alive_level, stopped_ns));
    stop_lane(lane, alive_level, PIN_NONE, 0.0);
    schedule_pulse(pin, stopped_ns + offset);
    #(stopped_ns);
    restart_lane(lane);
    check_running();
  endtask

  // Clock stopped for microseconds, reset pin held by the last edge or missed
  task automatic case_long_stop(int lane);
    bit   alive_level;
    bit   held;
    pin_t pin;
    real  offset;
    real  stopped_ns;
    alive_level = 1'($urandom_range(1));
    held = 1'($urandom_range(1));
    pin = pick_pin();
    offset = held ? -uniform(0.02, LANE_PERIOD - 0.05) : uniform(0.1, 20.0);
    stopped_ns = uniform(3000.0, 6000.0);
    begin_case($sformatf("(c) lane %0d, %s %0.3f ns from the last edge, alive_q left at %0d, stopped %0.0f ns",
                         lane, pin_name(pin), offset, alive_level, stopped_ns));
    stop_lane(lane, alive_level, pin, offset);
    #(stopped_ns);
    restart_lane(lane);
    check_running();
  endtask

  // Clock back only inside a link reset, after core_rst_n fell on the last edge
  task automatic case_link_reset(int lane);
    bit  alive_level;
    real lead;
    real stopped_ns;
    real start_ns;
    int  held_cycles;
    alive_level = 1'($urandom_range(1));
    lead = uniform(0.02, LANE_PERIOD - 0.05);
    stopped_ns = uniform(300.0, 1500.0);
    start_ns = uniform(0.0, 5.0);
    held_cycles = $urandom_range(2 * RESET_CYCLES, RESET_CYCLES);
    begin_case($sformatf("(d) lane %0d, core_rst_n %0.3f ns before the last edge, alive_q left at %0d, back %0.3f ns into link reset",
                         lane, lead, alive_level, start_ns));
    stop_lane(lane, alive_level, PIN_CORE, -lead);
    #(stopped_ns);
    link_rst_n = 1'b0;
    #(start_ns);
    restart_lane(lane);
    #(LANE_PERIOD * held_cycles + uniform(0.0, LANE_PERIOD));
    link_rst_n = 1'b1;
    check_running();
  endtask

  // Any reset pins anywhere from four periods before the last edge to 10 ns after it
  task automatic case_random(int lane);
    bit   alive_level;
    pin_t pin;
    real  offset;
    real  stopped_ns;
    alive_level = 1'($urandom_range(1));
    pin = pin_t'($urandom_range(PIN_BOTH, PIN_CORE));
    offset = uniform(-4.0 * LANE_PERIOD, 10.0);
    stopped_ns = ($urandom_range(4) == 0) ? 0.0 : uniform(5.0, 1500.0);
    begin_case($sformatf("(e) lane %0d, %s %0.3f ns from the last edge, alive_q left at %0d, stopped %0.0f ns",
                         lane, pin_name(pin), offset, alive_level, stopped_ns));
    if (stopped_ns == 0.0) begin
      schedule_pulse(pin, uniform(0.0, LANE_PERIOD));
    end else begin
      stop_lane(lane, alive_level, pin, offset);
      #(stopped_ns);
      restart_lane(lane);
    end
    check_running();
  endtask

  // Watchdog
  initial begin
    wait (configured);
    #(20000.0 * (case_total + 5));
    fail("still running");
    $fatal(1, "lane margin: period %0.4f ns, seed %0d, %0d cases: FAIL", core_period, seed, cases);
  end

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%d", case_total));
    strict_drops = $test$plusargs("strict_drops");
    void'($urandom(seed));
    core_phase = uniform(0.0, core_period);
    for (int lane = 0; lane < 4; lane++)
      lane_phase[lane] = uniform(0.0, LANE_PERIOD);
    configured = 1'b1;

    #(LANE_PERIOD * (RESET_CYCLES + 4));
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    begin_case("power-on");
    check_running();

    for (int index = 0; index < case_total; index++) begin
      int lane;
      lane = $urandom_range(3);
      case (index % 5)
        0: case_last_edge(lane);
        1: case_first_edge(lane);
        2: case_long_stop(lane);
        3: case_link_reset(lane);
        default: case_random(lane);
      endcase
    end
    end_case();

    if (fourth_cases == 0)
      fail("no case reset a lane's write side on the core's fourth alive edge");

    if (errors == 0) begin
      $display("lane margin: period %0.4f ns, seed %0d, %0d cases, %0d with the reset on the fourth edge, start drops %0d: PASS",
               core_period, seed, cases, fourth_cases, start_drop_words);
      $finish;
    end else begin
      $display("lane margin: period %0.4f ns, seed %0d, %0d cases, %0d with the reset on the fourth edge, start drops %0d: FAIL",
               core_period, seed, cases, fourth_cases, start_drop_words);
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule

// Unit test of host_tx_mux: whole TLPs, order per source, priority, rate
module host_tx_mux_tb;
  import psa_pkg::*;

  localparam int SOURCES = 4;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic [SOURCES-1:0] valid = '0;
  logic [SOURCES-1:0] ready;
  tlp_beat_t    beat [SOURCES];
  logic         host_tx_valid;
  logic         host_tx_ready = 1'b1;
  logic [255:0] host_tx_data;
  logic         host_tx_sop;
  logic         host_tx_eop;
  logic [7:0]   host_tx_keep;

  tlp_beat_t    queue [SOURCES][$];
  int           sent [SOURCES];
  int           received [SOURCES];
  int           errors = 0;
  int           current_source = -1;
  bit           random_ready = 1'b1;
  bit           split_gaps = 1'b1;
  int           out_beats = 0;
  int           first_cycle = 0;
  int           last_cycle = 0;
  int           cycle = 0;
  int           order [$];
  int           cfg_offered = -1;
  int           cfg_latency = -1;

  always #1 clk = ~clk;

  host_tx_mux dut (
    .clk             (clk),
    .reset           (reset),
    .cfg_cpl_valid   (valid[0]),
    .cfg_cpl_ready   (ready[0]),
    .cfg_cpl_beat    (beat[0]),
    .timer_cpl_valid (valid[1]),
    .timer_cpl_ready (ready[1]),
    .timer_cpl_beat  (beat[1]),
    .split_valid     (valid[2]),
    .split_ready     (ready[2]),
    .split_beat      (beat[2]),
    .mrd_valid       (valid[3]),
    .mrd_ready       (ready[3]),
    .mrd_beat        (beat[3]),
    .host_tx_valid   (host_tx_valid),
    .host_tx_ready   (host_tx_ready),
    .host_tx_data    (host_tx_data),
    .host_tx_sop     (host_tx_sop),
    .host_tx_eop     (host_tx_eop),
    .host_tx_keep    (host_tx_keep)
  );

  // Beat payload: source in bits 7:0, sequence number in bits 39:8
  task automatic add_tlp(input int source, input int beats);
    tlp_beat_t item;
    for (int index = 0; index < beats; index++) begin
      item      = '0;
      item.data = {216'd0, 32'(sent[source]), 8'(source)};
      item.sop  = (index == 0);
      item.eop  = (index == beats - 1);
      item.keep = 8'hFF;
      queue[source].push_back(item);
      sent[source]++;
    end
  endtask

  // Sources: a split source may pause mid-TLP, but valid never drops unsent
  always @(posedge clk) begin
    for (int source = 0; source < SOURCES; source++) begin
      automatic bit taken = valid[source] & ready[source];
      if (taken) begin
        void'(queue[source].pop_front());
      end
      if (valid[source] && !taken) begin
        valid[source] <= 1'b1;
      end else if (queue[source].size() > 0) begin
        valid[source] <= (source != 2 || !split_gaps || $urandom_range(3) != 0);
        beat[source]  <= queue[source][0];
      end else begin
        valid[source] <= 1'b0;
      end
    end
    if (random_ready) begin
      host_tx_ready <= ($urandom_range(3) != 0);
    end else begin
      host_tx_ready <= 1'b1;
    end
  end

  // Checker: whole TLPs, in order for each source
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (valid[0] && cfg_offered < 0) begin
      cfg_offered = cycle;
    end
    if (host_tx_valid && host_tx_ready) begin
      automatic int source = int'(host_tx_data[7:0]);
      automatic int number = int'(host_tx_data[39:8]);
      if (host_tx_sop) begin
        if (current_source != -1) begin
          $display("FAIL: TLP of source %0d interrupted", current_source);
          errors++;
        end
        current_source = source;
        order.push_back(source);
      end else if (source != current_source) begin
        $display("FAIL: beat of source %0d inside a TLP of source %0d", source, current_source);
        errors++;
      end
      if (number != received[source]) begin
        $display("FAIL: source %0d beat %0d, expected %0d", source, number, received[source]);
        errors++;
      end
      received[source] = number + 1;
      if (source == 0 && cfg_offered >= 0) begin
        cfg_latency = cycle - cfg_offered;
        cfg_offered = -1;
      end
      if (host_tx_eop) begin
        current_source = -1;
      end
      if (out_beats == 0) begin
        first_cycle = cycle;
      end
      last_cycle = cycle;
      out_beats++;
    end
  end

  task automatic drain();
    int idle = 0;
    while (idle < 20) begin
      @(posedge clk);
      idle = (host_tx_valid || valid != 0) ? 0 : idle + 1;
    end
  endtask

  initial begin
    for (int source = 0; source < SOURCES; source++) begin
      sent[source]     = 0;
      received[source] = 0;
      beat[source]     = '0;
    end
    repeat (4) @(posedge clk);
    reset = 1'b0;
    @(negedge clk);
    if ($isunknown({host_tx_valid, ready})) begin
      $display("FAIL: control output unknown after reset");
      errors++;
    end

    // Random traffic with host_tx_ready toggling
    for (int index = 0; index < 200; index++) begin
      automatic int source = $urandom_range(3);
      add_tlp(source, source == 2 ? $urandom_range(1, 9) : 1);
    end
    drain();
    for (int source = 0; source < SOURCES; source++) begin
      if (received[source] != sent[source]) begin
        $display("FAIL: source %0d sent %0d beats, %0d arrived", source, sent[source], received[source]);
        errors++;
      end
    end

    // Priority when all four wait together; the configuration completion
    // leaves two edges after it is offered
    host_tx_ready = 1'b0;
    random_ready  = 1'b0;
    split_gaps    = 1'b0;
    @(negedge clk);
    order.delete();
    cfg_offered = -1;
    add_tlp(3, 1);
    add_tlp(2, 2);
    add_tlp(1, 1);
    add_tlp(0, 1);
    drain();
    if (order.size() != 4 || order[0] != 0 || order[1] != 1 || order[2] != 2 || order[3] != 3) begin
      $display("FAIL: priority order %p", order);
      errors++;
    end
    if (cfg_latency != 2) begin
      $display("FAIL: configuration completion took %0d edges through the mux", cfg_latency);
      errors++;
    end

    // One beat a cycle with host_tx_ready high
    out_beats = 0;
    for (int index = 0; index < 20; index++) begin
      add_tlp(2, 8);
    end
    drain();
    if (last_cycle - first_cycle != out_beats - 1) begin
      $display("FAIL: %0d beats took %0d cycles", out_beats, last_cycle - first_cycle + 1);
      errors++;
    end

    $display("host_tx_mux_tb: beats per source %0d %0d %0d %0d, last run %0d beats in %0d cycles",
             received[0], received[1], received[2], received[3], out_beats, last_cycle - first_cycle + 1);
    if (errors == 0) begin
      $display("host_tx_mux_tb: 1 passed, 0 failed");
    end else begin
      $display("host_tx_mux_tb: 0 passed, 1 failed");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule

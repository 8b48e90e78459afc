// Alignment rounds of the link. A round starts after our own reset, on an alignment request
// with a new round number, or when the receiver loses lane alignment. It keeps link_cancel high
// until we have sent an alignment word in the round and received one that echoes our round
// number, and only such a word sets the posted credits. core_rst_n clears the round number, so
// after it we take our number from the first alignment word that the device sends us. An answer
// that does not arrive in time is treated as a loss of the lanes and starts a round of ours.
module link_align (
  input  logic       clk,
  input  logic       reset,
  input  logic       core_reset,

  input  logic       rx_align_req,
  input  logic       rx_align_word,
  input  logic [1:0] rx_number,
  input  logic [1:0] rx_echo,
  input  logic       rx_echo_valid,
  input  logic       rx_lost,
  output logic       rx_drop,

  input  logic       cancel_done_timers,
  input  logic       cancel_done_tags,

  output logic       tx_align_req,
  input  logic       tx_align_req_taken,
  output logic       tx_align_word,
  input  logic       tx_align_word_taken,
  output logic [1:0] tx_number,
  output logic [1:0] tx_echo,
  output logic       tx_echo_valid,

  output logic       posted_credit_set,
  output logic       link_cancel,
  output logic       link_up
);

  // 256 link cycles of 1.25 ns in core cycles of 0.9412 ns
  localparam logic [8:0] REQUEST_INTERVAL = 9'd339;

  // Four request intervals for the device's answer
  localparam logic [10:0] ANSWER_WAIT = 11'd1359;

  logic [1:0] round_q;
  logic       fresh_q;
  logic       begin_q;
  logic       flush_q;
  logic [1:0] seen_q;
  logic       seen_valid_q;
  logic       in_round_q;
  logic       ours_q;
  logic       sent_q;
  logic       echoed_q;
  logic       owed_q;
  logic [2:0] settle_q;
  logic [8:0] interval_q;
  logic       request_q;

  logic        waiting_q;
  logic [10:0] wait_q;
  logic        answer_late_q;

  logic       lost;
  logic       new_number;
  logic       start_round;
  logic       restart_fresh;
  logic       learn;
  logic [1:0] learned;
  logic       match;
  logic       ending;
  logic       restart;
  logic       word_taken;
  logic       asking;
  logic       request_pending;
  logic       cancelled;

  // Received numbers
  assign lost = rx_lost | answer_late_q;
  assign new_number = ~seen_valid_q | (rx_number != seen_q);
  assign start_round = ~begin_q & ((rx_align_req & new_number) | lost);
  assign restart_fresh = fresh_q & lost & ~begin_q;
  assign learn = rx_align_word & fresh_q & ~begin_q & ~flush_q & ~lost;
  assign match = rx_align_word & ~fresh_q & in_round_q & rx_echo_valid & (rx_echo == round_q) & ~lost;
  assign ending = in_round_q & sent_q & (echoed_q | match) & ~start_round;
  assign restart = start_round | learn;
  assign word_taken = tx_align_word_taken & ~flush_q;

  // Number taken after core_rst_n from the echo of the first word we receive. It is neither 0,
  // which our flush word carries, nor that echo, nor the number that followed the echo in our
  // rounds before the reset, so words that the device sent before the reset cannot end the round.
  always_comb begin
    if (!rx_echo_valid) begin
      learned = 2'd3;
    end else begin
      case (rx_echo)
        2'd0: learned = 2'd2;
        2'd1: learned = 2'd3;
        default: learned = 2'd1;
      endcase
    end
  end

  // Round number, cleared only by core_rst_n. A link reset or a loss of the lanes before the
  // number is learned starts the procedure of core_rst_n again.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      round_q <= '0;
      fresh_q <= 1'b1;
    end else if (reset) begin
      if (fresh_q) begin
        round_q <= '0;
      end
    end else begin
      if (learn) begin
        round_q <= learned;
        fresh_q <= 1'b0;
      end else if (restart_fresh) begin
        round_q <= 2'd1;
      end else if (begin_q | (start_round & ~fresh_q)) begin
        round_q <= round_q + 2'd1;
      end
    end
  end

  // Round state
  always_ff @(posedge clk) begin
    if (reset) begin
      begin_q <= 1'b1;
      flush_q <= 1'b1;
      seen_q <= '0;
      seen_valid_q <= 1'b0;
      in_round_q <= 1'b1;
      ours_q <= 1'b1;
      sent_q <= 1'b0;
      echoed_q <= 1'b0;
      owed_q <= 1'b1;
      settle_q <= '0;
    end else begin
      begin_q <= 1'b0;

      if (start_round & lost) begin
        flush_q <= 1'b1;
      end else if (tx_align_word_taken) begin
        flush_q <= 1'b0;
      end

      if ((rx_align_req | rx_align_word) & new_number) begin
        seen_q <= rx_number;
        seen_valid_q <= 1'b1;
      end

      if (start_round) begin
        in_round_q <= 1'b1;
        ours_q <= lost | fresh_q;
      end else if (ending) begin
        in_round_q <= 1'b0;
      end

      if (restart) begin
        sent_q <= 1'b0;
      end else if (word_taken) begin
        sent_q <= 1'b1;
      end

      if (restart) begin
        echoed_q <= 1'b0;
      end else if (match) begin
        echoed_q <= 1'b1;
      end

      // A new number from the far end is owed a word of ours that echoes it
      if (restart | (rx_align_word & new_number)) begin
        owed_q <= 1'b1;
      end else if (word_taken) begin
        owed_q <= 1'b0;
      end

      if (start_round) begin
        settle_q <= '0;
      end else if (in_round_q & ~(&settle_q)) begin
        settle_q <= settle_q + 3'd1;
      end
    end
  end

  // Alignment requests every 256 link cycles while a round of ours lasts
  assign asking = in_round_q & ours_q & ~begin_q;

  always_ff @(posedge clk) begin
    if (reset | ~asking | lost) begin
      interval_q <= '0;
      request_q <= 1'b0;
    end else begin
      if (interval_q == '0) begin
        interval_q <= REQUEST_INTERVAL;
      end else begin
        interval_q <= interval_q - 9'd1;
      end

      if (interval_q == '0) begin
        request_q <= 1'b1;
      end else if (tx_align_req_taken) begin
        request_q <= 1'b0;
      end
    end
  end

  // Answer timer, from our first request of a round of ours, or from our word in a round that
  // the device started, to the word that echoes our number (any word before the number is
  // learned after core_rst_n). A device that lost our request or whose answer we lost ignores
  // every repeat, so only a new round gets an answer.
  always_ff @(posedge clk) begin
    if (reset | restart | match | echoed_q | ~in_round_q) begin
      waiting_q <= 1'b0;
      wait_q <= '0;
      answer_late_q <= 1'b0;
    end else begin
      if (tx_align_req_taken | word_taken) begin
        waiting_q <= 1'b1;
      end
      if (waiting_q) begin
        wait_q <= wait_q + 11'd1;
      end
      answer_late_q <= waiting_q & (wait_q == ANSWER_WAIT);
    end
  end

  // A round of ours opens with a flush word, which ends any read data message that the device
  // is still counting, so that it cannot take our request for a data word. The flush word has
  // no echo and the number before the new one, so the request behind it stays new to the device.
  assign request_pending = request_q & asking & ~flush_q;
  assign cancelled = (&settle_q) & cancel_done_timers & cancel_done_tags;

  assign tx_align_req = request_pending;
  assign tx_align_word = ~begin_q & (flush_q | (owed_q & ~request_pending & (~in_round_q | cancelled)));
  assign tx_number = flush_q ? round_q - 2'd1 : round_q;
  assign tx_echo = flush_q ? 2'd0 : seen_q;
  assign tx_echo_valid = seen_valid_q & ~flush_q;

  assign posted_credit_set = match;
  assign rx_drop = start_round | (in_round_q & ~ending);
  assign link_cancel = in_round_q;
  assign link_up = ~in_round_q;

  // No word ends the round that core_rst_n starts before the number is learned
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(fresh_q && ending));

endmodule

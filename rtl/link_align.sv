// Alignment rounds of the link: cancel, alignment request and alignment word exchange.
// A round starts after our own reset, when the far end asks for one, or when the receiver
// loses lane alignment. It raises link_cancel until both our alignment word has been sent
// and the far end's has been received; our word goes out only after every unit has cancelled.
module link_align (
  input  logic clk,
  input  logic reset,

  input  logic rx_align_req,
  input  logic rx_align_word,
  input  logic rx_lost,
  output logic rx_hunt,

  input  logic cancel_done_timers,
  input  logic cancel_done_tags,

  output logic tx_align_req,
  input  logic tx_align_req_taken,
  output logic tx_align_word,
  input  logic tx_align_word_taken,

  output logic link_cancel,
  output logic link_up
);

  // 256 link cycles of 1.25 ns in core cycles of 0.9412 ns
  localparam logic [8:0] REQUEST_INTERVAL = 9'd339;

  logic       round_q;
  logic       ours_q;
  logic       sent_q;
  logic       got_q;
  logic [2:0] settle_q;
  logic [8:0] interval_q;
  logic       request_q;
  logic       start_round;
  logic       cancelled;
  logic       asking;

  assign start_round = (rx_align_req | rx_lost) & (~round_q | sent_q);
  assign cancelled = round_q & ~sent_q & (&settle_q) & cancel_done_timers & cancel_done_tags;
  assign asking = round_q & ours_q & ~got_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      round_q <= 1'b1;
      ours_q <= 1'b1;
      sent_q <= 1'b0;
      got_q <= 1'b0;
      settle_q <= '0;
    end else begin
      if (start_round) begin
        round_q <= 1'b1;
        sent_q <= 1'b0;
        settle_q <= '0;
      end else if (round_q & sent_q & got_q) begin
        round_q <= 1'b0;
      end else if (tx_align_word & tx_align_word_taken) begin
        sent_q <= 1'b1;
      end else if (round_q & ~sent_q & ~(&settle_q)) begin
        settle_q <= settle_q + 3'd1;
      end

      // Who asks for the far end's word
      if (start_round) begin
        ours_q <= rx_lost;
      end else if (rx_lost) begin
        ours_q <= 1'b1;
      end

      // A request or a lost alignment means a new word from the far end is needed
      if (rx_align_req | rx_lost) begin
        got_q <= 1'b0;
      end else if (rx_align_word & round_q) begin
        got_q <= 1'b1;
      end
    end
  end

  // Alignment requests every 256 link cycles while we wait
  always_ff @(posedge clk) begin
    if (reset | ~asking) begin
      interval_q <= '0;
      request_q <= 1'b0;
    end else if (interval_q == '0) begin
      interval_q <= REQUEST_INTERVAL;
      request_q <= 1'b1;
    end else begin
      interval_q <= interval_q - 9'd1;
      if (tx_align_req_taken) begin
        request_q <= 1'b0;
      end
    end
  end

  assign tx_align_req = request_q;
  assign tx_align_word = cancelled;
  assign rx_hunt = rx_align_req | start_round;
  assign link_cancel = round_q;
  assign link_up = ~round_q;

endmodule

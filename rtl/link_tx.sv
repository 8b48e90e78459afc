// Transmit side of the link: message build on clk_core, one FIFO into clk_link, lane flops.
// At each message boundary the builder takes, in priority, the alignment word or request, a
// forwarded host request, read data or a credit-return word, and stays with that message to its
// last word. Continuation words of read data carry one credit of each kind. We never send an
// idle word: the lanes carry filler words between messages, ahead of each alignment word, in
// reset and wherever a row or request word is late, so that the device cannot complete a message
// that we cut. The request path is told when the last word of a posted piece has left the FIFO.
module link_tx
  import psa_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         clk_link,
  input  logic         link_side_reset,
  input  logic         test_enable,

  output logic [3:0]   tx_fclk,
  output logic [63:0]  tx_data,
  output logic [3:0]   tx_frame,

  input  logic         link_cancel,
  input  logic         align_req,
  output logic         align_req_taken,
  input  logic         align_word,
  output logic         align_word_taken,
  input  logic [1:0]   align_number,
  input  logic [1:0]   align_echo,
  input  logic         align_echo_valid,

  input  logic [8:0]   free_rows,
  input  logic [4:0]   free_headers,
  input  logic [3:0]   free_requests,
  input  logic         row_free,
  input  logic         header_free,
  input  logic         request_free,

  input  logic         fwd_valid,
  output logic         fwd_ready,
  input  fwd_word_t    fwd_word,
  output logic         piece_left,

  input  logic         read_row_valid,
  output logic         read_row_ready,
  input  read_row_t    read_row
);

  // Filler words ahead of an alignment word, so that the far end's lanes cannot lock early
  localparam logic [3:0] ALIGN_GAP = 4'd8;
  localparam logic [3:0] FRAME_FILLER = 4'b1000;

  typedef enum logic [1:0] {
    BUILD_IDLE,
    BUILD_GAP,
    BUILD_FORWARD,
    BUILD_READ
  } build_state_t;

  build_state_t state_q;
  logic [3:0]   gap_q;
  logic [1:0]   row_word_q;
  logic [8:0]   row_credits_q;
  logic [4:0]   header_credits_q;
  logic [3:0]   request_credits_q;

  logic         space;
  logic         push;
  logic [63:0]  push_data;
  logic [3:0]   push_frame;
  logic [2:0]   credit_bits;
  logic         use_credits;
  logic         send_credit_word;
  logic         send_align_word;
  logic [63:0]  row_word;
  logic         row_done;

  assign credit_bits = {row_credits_q != '0, header_credits_q != '0, request_credits_q != '0};
  assign row_word = read_row.data[64*row_word_q +: 64];
  assign row_done = row_word_q == 2'd3;

  // Message build
  build_state_t state_next;

  always_comb begin
    state_next = state_q;
    push = 1'b0;
    push_data = '0;
    push_frame = FRAME_IDLE;
    use_credits = 1'b0;
    send_credit_word = 1'b0;
    send_align_word = 1'b0;
    align_req_taken = 1'b0;
    fwd_ready = 1'b0;
    read_row_ready = 1'b0;

    case (state_q)
      BUILD_IDLE: begin
        if (align_word) begin
          state_next = BUILD_GAP;
        end else if (align_req) begin
          push = space;
          push_data = {ALIGN_MARK, align_number, 30'h0};
          push_frame = FRAME_ALIGN_REQ;
          align_req_taken = space;
        end else if (fwd_valid & (link_cancel | ~fwd_word.first)) begin
          // Rest of a message abandoned at the start of a round
          fwd_ready = 1'b1;
        end else if (fwd_valid) begin
          push = space;
          push_data = fwd_word.word;
          push_frame = FRAME_FORWARD;
          fwd_ready = space;
          if (space & ~fwd_word.last) begin
            state_next = BUILD_FORWARD;
          end
        end else if (read_row_valid & (link_cancel | ~read_row.first)) begin
          read_row_ready = 1'b1;
        end else if (read_row_valid) begin
          push = space;
          push_data = row_word;
          push_frame = {2'b01, read_row.status};
          if (space) begin
            state_next = BUILD_READ;
          end
        end else if ((credit_bits != '0) & ~link_cancel) begin
          push = space;
          push_data = {39'h0, row_credits_q, 3'h0, header_credits_q, 4'h0, request_credits_q};
          push_frame = FRAME_CREDIT;
          send_credit_word = space;
        end
      end

      // The word waits again if a new round or a request comes first
      BUILD_GAP: begin
        push = space & align_word;
        push_frame = FRAME_FILLER;
        if (~align_word) begin
          state_next = BUILD_IDLE;
        end else if (gap_q == '0) begin
          push_data = {ALIGN_MARK, align_number, align_echo, free_requests, 3'h0, free_headers,
                       align_echo_valid, 6'h0, free_rows};
          push_frame = FRAME_ALIGN;
          send_align_word = space;
          if (space) begin
            state_next = BUILD_IDLE;
          end
        end
      end

      BUILD_FORWARD: begin
        if (link_cancel) begin
          state_next = BUILD_IDLE;
        end else if (fwd_valid) begin
          push = space;
          push_data = fwd_word.word;
          fwd_ready = space;
          if (space & fwd_word.last) begin
            state_next = BUILD_IDLE;
          end
        end else begin
          push = space;
          push_frame = FRAME_FILLER;
        end
      end

      BUILD_READ: begin
        if (link_cancel) begin
          state_next = BUILD_IDLE;
        end else if (read_row_valid) begin
          push = space;
          push_data = row_word;
          push_frame = {1'b0, credit_bits};
          use_credits = space;
          read_row_ready = space & row_done;
          if (space & row_done & read_row.last) begin
            state_next = BUILD_IDLE;
          end
        end else begin
          push = space;
          push_frame = {1'b1, credit_bits};
          use_credits = space;
        end
      end

      default: begin
        state_next = BUILD_IDLE;
      end
    endcase
  end

  assign align_word_taken = send_align_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= BUILD_IDLE;
      gap_q <= ALIGN_GAP;
      row_word_q <= '0;
    end else begin
      state_q <= state_next;

      if (state_q != BUILD_GAP) begin
        gap_q <= ALIGN_GAP;
      end else if (space) begin
        gap_q <= gap_q - 4'd1;
      end

      // Word of the current row, where word 0 of a new message goes out from the idle state
      if (state_next == BUILD_IDLE) begin
        row_word_q <= '0;
      end else if (push & read_row_valid & ((state_q == BUILD_READ) | (state_next == BUILD_READ))) begin
        row_word_q <= row_word_q + 2'd1;
      end
    end
  end

  // Credits owed to the device. The alignment word gives the free space, which already counts
  // the row, header or request whose free pulse arrives with the word, so the counts restart
  // from zero there.
  logic [2:0] credits_used;

  assign credits_used = use_credits ? credit_bits : 3'b000;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_credits_q <= '0;
      header_credits_q <= '0;
      request_credits_q <= '0;
    end else if (send_align_word) begin
      row_credits_q <= '0;
      header_credits_q <= '0;
      request_credits_q <= '0;
    end else if (send_credit_word) begin
      row_credits_q <= {8'h0, row_free};
      header_credits_q <= {4'h0, header_free};
      request_credits_q <= {3'h0, request_free};
    end else begin
      row_credits_q <= row_credits_q + {8'h0, row_free} - {8'h0, credits_used[2]};
      header_credits_q <= header_credits_q + {4'h0, header_free} - {4'h0, credits_used[1]};
      request_credits_q <= request_credits_q + {3'h0, request_free} - {3'h0, credits_used[0]};
    end
  end

  // Crossing into clk_link
  logic        link_valid;
  logic [67:0] link_entry;
  logic [3:0]  wr_pointer;
  logic [3:0]  wr_read_pointer;

  async_fifo #(
    .WIDTH (68)
  ) u_fifo (
    .test_enable     (test_enable),
    .wr_clk          (clk),
    .wr_reset        (reset),
    .wr_valid        (push),
    .wr_ready        (space),
    .wr_data         ({push_frame, push_data}),
    .wr_pointer      (wr_pointer),
    .wr_read_pointer (wr_read_pointer),
    .rd_clk          (clk_link),
    .rd_reset        (link_side_reset),
    .rd_flush        (1'b0),
    .rd_valid        (link_valid),
    .rd_ready        (1'b1),
    .rd_data         (link_entry)
  );

  // Posted pieces out of the FIFO. Each place of the write pointer, over both of
  // its laps, notes whether its word ends a posted piece, and the read pointer
  // that the write side sees is followed one place per cycle. The read side
  // takes at most one word per link cycle, so the follower never falls a lap
  // behind.
  logic [15:0] piece_end_q;
  logic [3:0]  passed_q;
  logic        passing;

  assign passing = passed_q != wr_read_pointer;

  always_ff @(posedge clk) begin
    if (push) begin
      piece_end_q[wr_pointer] <= fwd_ready & fwd_word.last & fwd_word.posted;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      passed_q   <= '0;
      piece_left <= 1'b0;
    end else begin
      piece_left <= passing & piece_end_q[passed_q];
      if (passing) begin
        passed_q <= passed_q + 4'd1;
      end
    end
  end

  // Lane output flops, with filler while in reset or while the FIFO is empty
  always_ff @(posedge clk_link) begin
    if (link_side_reset | ~link_valid) begin
      tx_frame <= FRAME_FILLER;
      tx_data <= '0;
    end else begin
      tx_frame <= link_entry[67:64];
      tx_data <= link_entry[63:0];
    end
  end

  // Forwarded clocks, clk_link inverted in each lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    clock_invert u_tx_fclk (
      .clk          (clk_link),
      .inverted_clk (tx_fclk[lane])
    );
  end

  // Credit counters never wrap
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(row_free && row_credits_q == 9'd256));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(header_free && header_credits_q == 5'd16));

endmodule

// Receive side of the link: four lane FIFOs into clk_core, lane alignment and message decode.
// Each lane writes every word it captures into its own FIFO, and the core reads a lane only
// after its clock has been seen running for five edges. While hunting, every lane drops words
// until it shows its part of the alignment word, and the lanes lock once all four do. After
// that the lanes are read together, packed into link words and decoded into messages for the
// splitter.
module link_rx
  import psa_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         core_reset,
  input  logic         test_enable,

  input  logic [3:0]   rx_fclk,
  input  logic [3:0]   lane_reset,
  input  logic [3:0]   lane_core_reset,
  input  logic [63:0]  rx_data,
  input  logic [3:0]   rx_frame,

  input  logic         drop,
  output logic         lost,

  output logic         msg_cpl,
  output logic         msg_write,
  output logic         msg_read,
  output logic         msg_data,
  output logic         msg_last,
  output logic         msg_abort,
  output logic [63:0]  msg_word,
  output logic [10:0]  msg_length,
  output logic [3:0]   msg_first_be,
  output logic [3:0]   msg_last_be,

  output logic         align_req_seen,
  output logic         align_word_seen,
  output logic         posted_credit_add,
  output logic [7:0]   posted_credit_count,

  output logic         lane_drop_inc,
  output logic [4:0]   lane_reset_drops
);

  // Lane 3 pops a stopped lane may wait for, and core cycles lane 3 may wait at its mark
  localparam logic [1:0] LANE_WAIT = 2'd3;
  localparam logic [2:0] MARK_WAIT = 3'd7;

  // A lane's alive edges before the core reads it. A reset caught in the lane's synchronizer
  // while its clock is stopped clears the write side on the third edge after the clock
  // returns, and a stale alive level can add a fourth edge, so the fifth edge comes after
  // the write side has been reset and run again.
  localparam logic [2:0] LANE_EDGES = 3'd4;

  logic [3:0]  avail;
  logic [3:0]  pop;
  logic [3:0]  flush;
  logic [3:0]  running_q;
  logic [3:0]  alive_edge;
  logic [3:0]  overflow;
  logic [16:0] head [4];
  logic [2:0]  reset_drops [4];

  // Lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [16:0] capture_q;
    logic        space;
    logic        alive_q;
    logic        drop_toggle_q;
    logic        valid;
    logic        alive_sync;
    logic        alive_prev_q;
    logic        drop_sync;
    logic        drop_prev_q;
    logic [2:0]  edges_q;

    // Capture register, nothing in front of it
    always_ff @(posedge rx_fclk[lane]) begin
      capture_q <= {rx_frame[lane], rx_data[16*lane +: 16]};
    end

    always_ff @(posedge rx_fclk[lane]) begin
      if (lane_reset[lane]) begin
        alive_q <= 1'b0;
        drop_toggle_q <= 1'b0;
      end else begin
        alive_q <= ~alive_q;
        drop_toggle_q <= drop_toggle_q ^ ~space;
      end
    end

    async_fifo #(
      .WIDTH (17)
    ) u_fifo (
      .test_enable     (test_enable),
      .wr_clk          (rx_fclk[lane]),
      .wr_reset        (lane_reset[lane]),
      .wr_valid        (1'b1),
      .wr_ready        (space),
      .wr_data         (capture_q),
      // verilator lint_off PINCONNECTEMPTY
      .wr_pointer      (),
      .wr_read_pointer (),
      // verilator lint_on PINCONNECTEMPTY
      .rd_clk          (clk),
      .rd_reset        (reset),
      .rd_flush        (flush[lane]),
      .rd_valid        (valid),
      .rd_ready        (pop[lane]),
      .rd_data         (head[lane])
    );

    sync_cell u_sync_alive (
      .clk   (clk),
      .reset (reset),
      .d     (alive_q),
      .q     (alive_sync)
    );

    sync_cell u_sync_drop (
      .clk   (clk),
      .reset (reset),
      .d     (drop_toggle_q),
      .q     (drop_sync)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        alive_prev_q <= 1'b0;
        drop_prev_q <= 1'b0;
        running_q[lane] <= 1'b0;
        edges_q <= '0;
      end else begin
        alive_prev_q <= alive_sync;
        drop_prev_q <= drop_sync;
        if (alive_edge[lane] & ~running_q[lane]) begin
          edges_q <= edges_q + 3'd1;
        end
        if (alive_edge[lane] & (edges_q == LANE_EDGES)) begin
          running_q[lane] <= 1'b1;
        end
      end
    end

    assign alive_edge[lane] = alive_sync ^ alive_prev_q;
    assign overflow[lane] = drop_sync ^ drop_prev_q;

    // Every edge before the lane runs takes up its write pointer again
    assign flush[lane] = alive_edge[lane] & ~running_q[lane];
    assign avail[lane] = valid & running_q[lane];

    // Words with any bit set that arrive in link reset, counted in Gray on the
    // lane clock. Only core_rst_n clears the count on either side, so the core
    // can go on taking the difference to what it last saw through a link reset
    // of any length.
    logic [2:0] reset_drop_q;
    logic [2:0] reset_drop_gray_q;
    logic [2:0] reset_drop_next;
    logic [2:0] reset_drop_sync;
    logic [2:0] reset_drop_seen;
    logic [2:0] reset_drop_taken_q;

    assign reset_drop_next = reset_drop_q + 3'd1;

    always_ff @(posedge rx_fclk[lane]) begin
      if (lane_core_reset[lane]) begin
        reset_drop_q      <= '0;
        reset_drop_gray_q <= '0;
      end else if (lane_reset[lane] & (|capture_q)) begin
        reset_drop_q      <= reset_drop_next;
        reset_drop_gray_q <= reset_drop_next ^ (reset_drop_next >> 1);
      end
    end

    for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_reset_drop_sync
      sync_cell u_sync_reset_drop_gray (
        .clk   (clk),
        .reset (core_reset),
        .d     (reset_drop_gray_q[bit_index]),
        .q     (reset_drop_sync[bit_index])
      );
    end

    assign reset_drop_seen = {reset_drop_sync[2],
                              reset_drop_sync[2] ^ reset_drop_sync[1],
                              reset_drop_sync[2] ^ reset_drop_sync[1] ^ reset_drop_sync[0]};

    always_ff @(posedge clk) begin
      if (core_reset) begin
        reset_drop_taken_q <= '0;
      end else begin
        reset_drop_taken_q <= reset_drop_seen;
      end
    end

    assign reset_drops[lane] = reset_drop_seen - reset_drop_taken_q;
  end

  // Lane alignment
  logic       hunting_q;
  logic [1:0] wait_q [3];
  logic [2:0] mark_wait_q;
  logic [3:0] candidate;
  logic [2:0] release_lane;
  logic       lock;
  logic       all_avail;
  logic       misaligned;
  logic       mark_timeout;
  logic       enter_hunt;
  logic       word_taken;
  logic [3:0] nonidle;

  assign candidate[3] = avail[3] & head[3][16] & (head[3][15:0] == ALIGN_MARK[31:16]);
  assign candidate[2] = avail[2] & head[2][16] & (head[2][15:0] == ALIGN_MARK[15:0]);
  assign candidate[1] = avail[1] & head[1][16];
  assign candidate[0] = avail[0] & head[0][16];

  assign all_avail = &avail;
  assign lock = hunting_q & (&candidate);
  assign misaligned = ~hunting_q & all_avail & candidate[3] & ~(&candidate);
  assign mark_timeout = hunting_q & candidate[3] & ~lock & (mark_wait_q == MARK_WAIT);
  assign enter_hunt = misaligned | (|overflow);
  assign word_taken = hunting_q ? lock : (all_avail & ~misaligned);

  // A stopped lane lets its word go only when lane 3 drops a fourth word, because lane 3 may
  // show its mark just as the third is dropped
  for (genvar lane = 0; lane < 3; lane++) begin : g_release
    assign release_lane[lane] = candidate[lane] & (wait_q[lane] == LANE_WAIT) & pop[3];
  end

  always_comb begin
    if (hunting_q) begin
      pop[3] = lock | (avail[3] & (~candidate[3] | mark_timeout));
      for (int lane = 0; lane < 3; lane++) begin
        pop[lane] = lock | (avail[lane] & (~candidate[lane] | release_lane[lane]));
      end
    end else begin
      pop = {4{word_taken}};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hunting_q <= 1'b1;
      mark_wait_q <= '0;
      for (int lane = 0; lane < 3; lane++) begin
        wait_q[lane] <= '0;
      end
    end else begin
      if (enter_hunt) begin
        hunting_q <= 1'b1;
      end else if (lock) begin
        hunting_q <= 1'b0;
      end

      if (~hunting_q | ~candidate[3] | pop[3]) begin
        mark_wait_q <= '0;
      end else begin
        mark_wait_q <= mark_wait_q + 3'd1;
      end

      for (int lane = 0; lane < 3; lane++) begin
        if (~hunting_q | ~candidate[lane] | pop[lane]) begin
          wait_q[lane] <= '0;
        end else if (pop[3]) begin
          wait_q[lane] <= wait_q[lane] + 2'd1;
        end
      end
    end
  end

  // Packed link word
  logic        in_valid_q;
  logic [3:0]  in_frame_q;
  logic [63:0] in_word_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= word_taken & ~enter_hunt;
    end
  end

  always_ff @(posedge clk) begin
    if (word_taken) begin
      for (int lane = 0; lane < 4; lane++) begin
        in_frame_q[lane] <= head[lane][16];
        in_word_q[16*lane +: 16] <= head[lane][15:0];
      end
    end
  end

  // Loss of alignment and dropped words. An overflow while hunting is a loss too, because the
  // word that it dropped may be the device's answer, and a word that locks in that cycle is
  // discarded. A lane that waits on its part overflows on every word of a busy stream, so only
  // the first overflow of a hunt is reported, to keep each burst to one new round number. A
  // later answer lost in the same hunt is left to the answer timer of link_align.
  logic loss;
  logic loss_reported_q;

  for (genvar lane = 0; lane < 4; lane++) begin : g_nonidle
    assign nonidle[lane] = |head[lane];
  end

  assign loss = misaligned | mark_timeout | ((|overflow) & ~loss_reported_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      lost <= 1'b0;
      loss_reported_q <= 1'b0;
      lane_drop_inc <= 1'b0;
    end else begin
      lost <= loss;
      if (loss) begin
        loss_reported_q <= 1'b1;
      end else if (lock & ~enter_hunt) begin
        loss_reported_q <= 1'b0;
      end
      lane_drop_inc <= (hunting_q & ~lock & (|(pop & nonidle))) | (|overflow);
    end
  end

  // Words that the lanes counted in reset since the last cycle
  always_ff @(posedge clk) begin
    if (core_reset) begin
      lane_reset_drops <= '0;
    end else begin
      lane_reset_drops <= 5'(reset_drops[0]) + 5'(reset_drops[1]) + 5'(reset_drops[2]) + 5'(reset_drops[3]);
    end
  end

  // Message decode. A word with frame bits set always starts a message, because later words of
  // a message carry none, so it also ends a message that was cut short. During an alignment
  // round only alignment requests and words are taken, and the rest of a dropped message
  // passes as idle words.
  typedef enum logic [1:0] {
    DECODE_IDLE,
    DECODE_WRITE_ADDR,
    DECODE_READ_ADDR,
    DECODE_PAYLOAD
  } decode_state_t;

  decode_state_t decode_q;
  logic [9:0]    words_left_q;
  logic          first_word;
  logic          is_align;
  logic [10:0]   request_length;
  logic [10:0]   cpl_length;

  assign first_word = in_frame_q != FRAME_IDLE;
  assign is_align = (in_frame_q == FRAME_ALIGN) & (in_word_q[63:32] == ALIGN_MARK);
  assign request_length = {in_word_q[9:0] == '0, in_word_q[9:0]};
  assign cpl_length = in_word_q[20:10];

  always_ff @(posedge clk) begin
    if (reset) begin
      decode_q <= DECODE_IDLE;
      words_left_q <= '0;
      msg_cpl <= 1'b0;
      msg_write <= 1'b0;
      msg_read <= 1'b0;
      msg_data <= 1'b0;
      msg_last <= 1'b0;
      msg_abort <= 1'b0;
      align_req_seen <= 1'b0;
      align_word_seen <= 1'b0;
      posted_credit_add <= 1'b0;
    end else begin
      msg_cpl <= 1'b0;
      msg_write <= 1'b0;
      msg_read <= 1'b0;
      msg_data <= 1'b0;
      msg_last <= 1'b0;
      msg_abort <= 1'b0;
      align_req_seen <= 1'b0;
      align_word_seen <= 1'b0;
      posted_credit_add <= 1'b0;

      if (enter_hunt) begin
        msg_abort <= decode_q != DECODE_IDLE;
        decode_q <= DECODE_IDLE;
      end else if (in_valid_q & first_word) begin
        msg_abort <= decode_q != DECODE_IDLE;
        decode_q <= DECODE_IDLE;
        if (is_align) begin
          align_word_seen <= 1'b1;
        end else begin
          case (in_frame_q)
            FRAME_ALIGN_REQ: begin
              align_req_seen <= 1'b1;
            end
            FRAME_CREDIT: begin
              posted_credit_add <= ~drop;
            end
            FRAME_DEV_CPL: begin
              msg_cpl <= ~drop;
              msg_last <= ~drop & (cpl_length == '0);
              words_left_q <= 10'((cpl_length + 11'd1) >> 1);
              if (~drop & (cpl_length != '0)) begin
                decode_q <= DECODE_PAYLOAD;
              end
            end
            FRAME_DEV_WRITE: begin
              if (~drop) begin
                decode_q <= DECODE_WRITE_ADDR;
              end
            end
            FRAME_DEV_READ: begin
              if (~drop) begin
                decode_q <= DECODE_READ_ADDR;
              end
            end
            default: begin
            end
          endcase
        end
      end else if (in_valid_q) begin
        case (decode_q)
          DECODE_WRITE_ADDR: begin
            msg_write <= 1'b1;
            words_left_q <= 10'((msg_length + 11'd1) >> 1);
            decode_q <= DECODE_PAYLOAD;
          end
          DECODE_READ_ADDR: begin
            msg_read <= 1'b1;
            decode_q <= DECODE_IDLE;
          end
          DECODE_PAYLOAD: begin
            msg_data <= 1'b1;
            msg_last <= words_left_q == 10'd1;
            words_left_q <= words_left_q - 10'd1;
            if (words_left_q == 10'd1) begin
              decode_q <= DECODE_IDLE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Message fields
  always_ff @(posedge clk) begin
    if (in_valid_q) begin
      msg_word <= in_word_q;
      if (first_word) begin
        if (in_frame_q == FRAME_DEV_CPL) begin
          msg_length <= cpl_length;
        end else begin
          msg_length <= request_length;
          msg_first_be <= in_word_q[13:10];
          msg_last_be <= in_word_q[17:14];
        end
      end
    end
  end

  // Credit returns and alignment words carry their count in the low byte
  assign posted_credit_count = msg_word[7:0];

endmodule

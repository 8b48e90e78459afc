// Request path: host requests for the device become forwarded-request link
// messages. Posted writes are cut into pieces of at most 256 bytes, whose
// payload is held in 8 rows of 256 bits, and a piece leaves only when it is
// whole and the device has given a posted credit. A piece stays queued until
// link_tx reports that its last word has left the transmit FIFO, and a round
// sends every piece still queued again from its header. Reads and forwarded
// configuration writes wait in the non-posted queue for a timer entry, and
// never pass a host write that was accepted before them.
module request_path
  import psa_pkg::*;
#(
  parameter int TIMER_COUNT = 32
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,
  // verilator lint_off UNUSEDSIGNAL
  input  ctrl_regs_t             regs,
  // verilator lint_on UNUSEDSIGNAL

  input  logic                   down_valid,
  output logic                   down_ready,
  input  down_beat_t             down_beat,
  input  logic [5:0]             posted_accepted,
  output logic                   np_full,

  input  logic                   cfg_fwd_valid,
  output logic                   cfg_fwd_ready,
  output logic                   cfg_fwd_refuse,
  input  cfg_fwd_t               cfg_fwd,

  output logic                   fwd_valid,
  input  logic                   fwd_ready,
  output fwd_word_t              fwd_word,
  input  logic                   piece_left,
  output logic [5:0]             posted_sent,

  output logic                   timer_cpl_valid,
  input  logic                   timer_cpl_ready,
  output tlp_beat_t              timer_cpl_beat,

  input  logic                   claim_valid,
  input  logic [ENTRY_WIDTH-1:0] claim_entry,
  input  logic                   claim_gen,
  input  logic [1:0]             claim_status,
  output logic                   claim_ok,
  output timer_info_t            claim_info,
  input  logic                   answer_done,
  input  logic [ENTRY_WIDTH-1:0] answer_entry,

  input  logic                   posted_credit_add,
  input  logic                   posted_credit_set,
  input  logic [7:0]             posted_credit_count,

  input  logic                   link_up,
  input  logic                   link_cancel,
  output logic                   cancel_done,
  output logic                   dev_cpl_drop_inc
);

  localparam int ROWS        = 8;
  localparam int HEADERS     = 8;
  localparam int NP_ENTRIES  = 8;
  localparam int PIECE_ROWS  = 8;

  localparam logic [1:0] KIND_READ  = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_CFG   = 2'd2;

  // One forwarded write piece
  typedef struct packed {
    logic [61:0] addr;
    logic [6:0]  length;
    logic [3:0]  first_be;
    logic [3:0]  last_be;
    logic        last_piece;
  } piece_t;

  // One non-posted request. A configuration write keeps its data in
  // addr[61:30] and its register number in addr[9:0].
  typedef struct packed {
    logic        cfg;
    logic        func;
    logic [61:0] addr;
    logic [9:0]  length;
    logic [3:0]  first_be;
    logic [3:0]  last_be;
    logic [15:0] requester_id;
    logic [9:0]  tag;
    logic [2:0]  tc;
    logic [2:0]  attr;
    logic [5:0]  stamp;
  } np_request_t;

  typedef enum logic [2:0] {
    IDLE,
    POSTED_ADDR,
    POSTED_DATA,
    NP_ADDR,
    NP_DATA
  } send_state_t;

  // Routing
  logic        down_is_read;
  logic        np_room;
  logic        posted_room;
  logic        read_push;
  logic        cfg_push;
  logic        posted_take;

  // Posted write builder
  logic         four_dw;
  logic [10:0]  remaining;
  logic [159:0] carry;
  logic         flush_pending;
  logic         row_write;
  logic         beat_row;
  logic [255:0] row_data;
  logic         last_row;
  logic         piece_end;
  logic [2:0]   piece_rows;
  logic         first_piece;
  logic [61:0]  piece_addr;
  logic [3:0]   write_first_be;
  logic [3:0]   write_last_be;
  piece_t       new_piece;
  logic [6:0]   piece_length;

  // Payload rows
  logic [2:0]   write_row;
  logic [3:0]   rows_used;
  logic [255:0] payload [ROWS];
  logic [4:0]   read_word;
  logic [255:0] read_row_data;
  logic [63:0]  payload_word;

  // Piece header queue
  piece_t       pieces [HEADERS];
  logic [2:0]   piece_write;
  logic [2:0]   piece_read;
  logic [3:0]   piece_count;
  logic         piece_push;
  logic         piece_pop;
  piece_t       head_piece;

  // Pieces sent but not yet out of the transmit FIFO
  logic [2:0]   oldest_read;
  logic [2:0]   oldest_row;
  logic [3:0]   unsent_count;
  logic [6:0]   oldest_length;
  logic         oldest_last;
  logic [3:0]   oldest_rows;
  logic [2:0]   oldest_read_next;
  logic [2:0]   oldest_row_next;
  logic [5:0]   posted_left;
  logic [5:0]   posted_left_next;
  logic         rewind;

  // Non-posted queue
  np_request_t  np_entries [NP_ENTRIES];
  np_request_t  np_new;
  np_request_t  np_head;
  logic [2:0]   np_write;
  logic [2:0]   np_read;
  logic [3:0]   np_count;
  logic         np_push;
  logic         np_pop;
  logic         np_sending;
  logic         np_full_waiting;
  logic         np_one_short;
  logic [5:0]   head_stamp_q;
  logic [5:0]   accepted_q;
  logic [5:0]   posted_waiting_q;
  logic [5:0]   np_since_stamp;
  logic         np_ordered;

  // Sender
  send_state_t  send_state;
  logic         out_load;
  logic [63:0]  out_word;
  logic         out_first;
  logic         out_last;
  logic         out_posted;
  logic         out_counts;
  logic         next_counts;
  logic [63:0]  next_word;
  logic         next_first;
  logic         next_last;
  logic         next_posted;
  logic [5:0]   words_left;
  logic         posted_go;
  logic         np_go;
  logic         np_start;
  logic [8:0]   credits;
  logic         credit_take;

  // Timer interface
  logic                   free_valid;
  logic                   np_stuck;
  logic [ENTRY_WIDTH-1:0] free_entry;
  logic                   free_gen;
  timer_info_t            alloc_info;
  logic                   check_valid;
  logic                   check_new;
  logic                   check_answered;

  // Routing of host beats and forwarded configuration writes
  assign down_is_read = down_beat.beat.sop & ~down_beat.hdr.write;
  assign np_room      = (np_count != 4'(NP_ENTRIES));
  assign posted_room  = ~flush_pending & (rows_used != 4'(ROWS)) & (piece_count != 4'(HEADERS));
  assign down_ready   = down_is_read ? np_room : posted_room;

  assign read_push     = down_valid & down_is_read & np_room;
  assign posted_take   = down_valid & ~down_is_read & posted_room;
  assign cfg_fwd_ready = np_room & ~read_push;
  assign cfg_push      = cfg_fwd_valid & cfg_fwd_ready;

  // A full queue that cannot move refuses new requests instead of holding
  // host_rx. It cannot move while no timer entry is free or the link is
  // down. A full queue whose head can still leave only makes the next read
  // wait, because a burst at line rate fills the queue before its first
  // request has taken a timer. np_full counts the request that enters in
  // this cycle. A head that is being sent already holds its timer entry and
  // leaves within a few cycles, so it is not counted as waiting.
  assign np_sending      = (send_state == NP_ADDR) | (send_state == NP_DATA);
  assign np_full_waiting = (np_count == 4'(NP_ENTRIES)) & ~np_sending;
  assign np_one_short    = ((np_count == 4'(NP_ENTRIES)) & np_sending)
                         | ((np_count == 4'(NP_ENTRIES - 1)) & ~np_sending);
  assign np_stuck        = ~(free_valid & link_up & ~link_cancel);
  assign np_full         = np_stuck
                         & (np_full_waiting | (np_one_short & ((down_valid & down_is_read) | cfg_fwd_valid)));
  assign cfg_fwd_refuse  = ~np_room & np_stuck & ~np_sending;

  // Posted write builder. Rows hold payload dwords 8r to 8r+7, so each row
  // joins the header-shifted tail of one beat with the head of the next, and
  // the tail of the last beat may need a row of its own one cycle later. The
  // dwords of that row beyond the payload are whatever the bus holds, and the
  // device ignores them by the length.
  assign beat_row  = posted_take & ~down_beat.beat.sop;
  assign row_write = beat_row | (flush_pending & (rows_used != 4'(ROWS)) & (piece_count != 4'(HEADERS)));
  assign row_data  = four_dw ? {down_beat.beat.data[127:0], carry[159:32]} : {down_beat.beat.data[95:0], carry};
  assign last_row  = (remaining <= 11'd8);
  assign piece_end = row_write & (last_row | piece_rows == 3'(PIECE_ROWS - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_pending <= 1'b0;
    end else begin
      if (posted_take && down_beat.beat.sop) begin
        flush_pending <= down_beat.beat.eop;
      end else if (beat_row) begin
        flush_pending <= down_beat.beat.eop & ~last_row;
      end else if (row_write) begin
        flush_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (posted_take) begin
      carry <= down_beat.beat.data[255:96];
    end
    if (posted_take && down_beat.beat.sop) begin
      four_dw        <= down_beat.hdr.four_dw;
      remaining      <= {(down_beat.hdr.length == 10'd0), down_beat.hdr.length};
      piece_addr     <= down_beat.hdr.addr[63:2];
      write_first_be <= down_beat.hdr.first_be;
      write_last_be  <= down_beat.hdr.last_be;
      first_piece    <= 1'b1;
      piece_rows     <= 3'd0;
    end else if (row_write) begin
      remaining  <= remaining - 11'd8;
      piece_rows <= piece_end ? 3'd0 : piece_rows + 3'd1;
      if (piece_end) begin
        piece_addr  <= piece_addr + 62'd64;
        first_piece <= 1'b0;
      end
    end
  end

  // Byte enables of a piece follow the cut: inner edges enable every byte
  assign piece_length = last_row ? {piece_rows, 3'b000} + remaining[6:0] : 7'd64;

  always_comb begin
    new_piece.addr       = piece_addr;
    new_piece.length     = piece_length;
    new_piece.last_piece = last_row;
    new_piece.first_be   = first_piece ? write_first_be : 4'b1111;
    new_piece.last_be    = last_row ? write_last_be : 4'b1111;
    if (!first_piece && last_row && piece_length == 7'd1) begin
      new_piece.first_be = write_last_be;
      new_piece.last_be  = 4'b0000;
    end
  end

  assign piece_push = piece_end;

  // Payload rows, each written on its own gated clock
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic         row_clk;
    logic [255:0] row_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (row_write & (write_row == 3'(row))),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= row_data;
    end

    assign payload[row] = row_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_row <= 3'd0;
      rows_used <= 4'd0;
    end else begin
      if (row_write) begin
        write_row <= write_row + 3'd1;
      end
      rows_used <= rows_used + 4'(row_write) - (piece_left ? oldest_rows : 4'd0);
    end
  end

  assign read_row_data = payload[read_word[4:2]];
  assign payload_word  = read_row_data[64*read_word[1:0] +: 64];

  // Piece header queue
  for (genvar slot = 0; slot < HEADERS; slot++) begin : g_piece
    logic   piece_clk;
    piece_t piece_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (piece_push & (piece_write == 3'(slot))),
      .test_enable (test_enable),
      .gated_clk   (piece_clk)
    );

    always_ff @(posedge piece_clk) begin
      piece_q <= new_piece;
    end

    assign pieces[slot] = piece_q;
  end

  assign head_piece    = pieces[piece_read];
  assign oldest_length = pieces[oldest_read].length;
  assign oldest_last   = pieces[oldest_read].last_piece;
  assign oldest_rows   = 4'((8'(oldest_length) + 8'd7) >> 3);

  // A piece leaves the queue when link_tx reports its last word out of the
  // transmit FIFO. link_tx takes no forwarded word while link_cancel is high,
  // so a round drops the sender out of any message at once, and in every
  // cycle of the round the sender is pointed back at the oldest piece still
  // queued. A piece that the round cut then goes again whole and ahead of the
  // later ones, however short the round. Pieces that did get out are
  // reported long before the round can end, because the device answers only
  // words behind them.
  assign rewind           = link_cancel;
  assign oldest_read_next = oldest_read + 3'(piece_left);
  assign oldest_row_next  = oldest_row + (piece_left ? oldest_rows[2:0] : 3'd0);
  assign posted_left_next = posted_left + 6'(piece_left & oldest_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      piece_write  <= 3'd0;
      piece_read   <= 3'd0;
      piece_count  <= 4'd0;
      unsent_count <= 4'd0;
      oldest_read  <= 3'd0;
      oldest_row   <= 3'd0;
      posted_left  <= 6'd0;
    end else begin
      if (piece_push) begin
        piece_write <= piece_write + 3'd1;
      end
      if (rewind) begin
        piece_read   <= oldest_read_next;
        unsent_count <= piece_count + 4'(piece_push) - 4'(piece_left);
      end else begin
        if (piece_pop) begin
          piece_read <= piece_read + 3'd1;
        end
        unsent_count <= unsent_count + 4'(piece_push) - 4'(piece_pop);
      end
      piece_count <= piece_count + 4'(piece_push) - 4'(piece_left);
      oldest_read <= oldest_read_next;
      oldest_row  <= oldest_row_next;
      posted_left <= posted_left_next;
    end
  end

  // Non-posted queue. The stamp is the host write count at entry, and the
  // request waits until every write before it has been sent.
  assign np_push = read_push | cfg_push;

  always_comb begin
    np_new.stamp = posted_accepted;
    if (read_push) begin
      np_new.cfg          = 1'b0;
      np_new.func         = 1'b0;
      np_new.addr         = down_beat.hdr.addr[63:2];
      np_new.length       = down_beat.hdr.length;
      np_new.first_be     = down_beat.hdr.first_be;
      np_new.last_be      = down_beat.hdr.last_be;
      np_new.requester_id = down_beat.hdr.requester_id;
      np_new.tag          = down_beat.hdr.tag;
      np_new.tc           = down_beat.hdr.tc;
      np_new.attr         = down_beat.hdr.attr;
    end else begin
      np_new.cfg          = 1'b1;
      np_new.func         = cfg_fwd.func;
      np_new.addr         = {cfg_fwd.data, 20'd0, cfg_fwd.reg_num};
      np_new.length       = 10'd1;
      np_new.first_be     = cfg_fwd.first_be;
      np_new.last_be      = 4'b0000;
      np_new.requester_id = cfg_fwd.requester_id;
      np_new.tag          = cfg_fwd.tag;
      np_new.tc           = cfg_fwd.tc;
      np_new.attr         = cfg_fwd.attr;
    end
  end

  for (genvar slot = 0; slot < NP_ENTRIES; slot++) begin : g_np
    logic        np_clk;
    np_request_t np_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (np_push & (np_write == 3'(slot))),
      .test_enable (test_enable),
      .gated_clk   (np_clk)
    );

    always_ff @(posedge np_clk) begin
      np_q <= np_new;
    end

    assign np_entries[slot] = np_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      np_write <= 3'd0;
      np_read  <= 3'd0;
      np_count <= 4'd0;
    end else begin
      if (np_push) begin
        np_write <= np_write + 3'd1;
      end
      if (np_pop) begin
        np_read <= np_read + 3'd1;
      end
      np_count <= np_count + 4'(np_push) - 4'(np_pop);
    end
  end

  assign np_head = np_entries[np_read];

  // Ordering of the head. Counts wrap, so the head goes once no more writes
  // are waiting than were accepted after its stamp. The head's stamp has a
  // register of its own and the counts are sampled a cycle early, so the
  // test starts from local flops. The late sample can only hold the head a
  // cycle longer, because writes sent by then stay sent.
  always_ff @(posedge clk) begin
    accepted_q       <= posted_accepted;
    posted_waiting_q <= posted_accepted - posted_sent;
    if (np_pop) begin
      head_stamp_q <= (np_count == 4'd1) ? np_new.stamp : np_entries[np_read + 3'd1].stamp;
    end else if (np_count == 4'd0) begin
      head_stamp_q <= np_new.stamp;
    end
  end

  assign np_since_stamp = accepted_q - head_stamp_q;
  assign np_ordered     = posted_waiting_q <= np_since_stamp;

  // Timer entry for the request at the head
  always_comb begin
    alloc_info.cfg_write    = np_head.cfg;
    alloc_info.func         = np_head.func;
    alloc_info.requester_id = np_head.requester_id;
    alloc_info.tag          = np_head.tag;
    alloc_info.tc           = np_head.tc;
    alloc_info.attr         = np_head.attr;
    if (np_head.cfg) begin
      alloc_info.lower_addr = 7'd0;
      alloc_info.byte_count = 13'd4;
    end else begin
      alloc_info.lower_addr = read_lower_addr(np_head.addr[4:0], np_head.first_be);
      alloc_info.byte_count = read_byte_count(np_head.length, np_head.first_be, np_head.last_be[3:1]);
    end
  end

  // Configuration writes are first checked against the entries for a retry
  assign check_valid = (np_count != 4'd0) & np_head.cfg
                     & (send_state != NP_ADDR) & (send_state != NP_DATA) & ~np_start;

  // Sender: posted pieces first, then the non-posted head
  assign posted_go = (unsent_count != 4'd0) & (credits != 9'd0) & link_up & ~link_cancel;
  assign np_go     = (np_count != 4'd0) & link_up & ~link_cancel & np_ordered & free_valid
                   & (~np_head.cfg | check_new);
  assign out_load  = ~fwd_valid | fwd_ready;
  assign np_start  = out_load & (send_state == IDLE) & ~posted_go & np_go;

  always_comb begin
    next_word   = 64'd0;
    next_first  = 1'b0;
    next_last   = 1'b0;
    next_posted = 1'b0;
    next_counts = 1'b0;
    credit_take = 1'b0;
    piece_pop   = 1'b0;
    case (send_state)
      IDLE: begin
        if (posted_go) begin
          next_word[1:0]   = KIND_WRITE;
          next_word[18:9]  = {3'b000, head_piece.length};
          next_word[22:19] = head_piece.first_be;
          next_word[26:23] = head_piece.last_be;
          next_first       = 1'b1;
          next_posted      = 1'b1;
          next_counts      = head_piece.last_piece;
          credit_take      = out_load;
        end else begin
          next_word[1:0]   = np_head.cfg ? KIND_CFG : KIND_READ;
          next_word[7:2]   = free_entry;
          next_word[8]     = free_gen;
          next_word[18:9]  = np_head.length;
          next_word[22:19] = np_head.first_be;
          next_word[26:23] = np_head.last_be;
          next_word[27]    = np_head.func;
          next_first       = 1'b1;
        end
      end
      POSTED_ADDR: begin
        next_word   = {head_piece.addr, 2'b00};
        next_posted = 1'b1;
      end
      POSTED_DATA: begin
        next_word   = payload_word;
        next_posted = 1'b1;
        next_last   = (words_left == 6'd1);
        piece_pop   = out_load & next_last;
      end
      NP_ADDR: begin
        next_word = np_head.cfg ? {52'd0, np_head.addr[9:0], 2'b00} : {np_head.addr, 2'b00};
        next_last = ~np_head.cfg;
      end
      NP_DATA: begin
        next_word = {32'd0, np_head.addr[61:30]};
        next_last = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // A head cut by a round leaves too, since the round cancels its timer entry
  assign np_pop = (out_load & ((send_state == NP_ADDR & ~np_head.cfg) | send_state == NP_DATA))
                | (link_cancel & np_sending)
                | check_answered;

  always_ff @(posedge clk) begin
    if (reset) begin
      send_state <= IDLE;
      fwd_valid  <= 1'b0;
      read_word  <= 5'd0;
    end else if (rewind) begin
      send_state <= IDLE;
      fwd_valid  <= 1'b0;
      read_word  <= {oldest_row_next, 2'b00};
    end else if (out_load) begin
      case (send_state)
        IDLE: begin
          fwd_valid <= posted_go | np_go;
          if (posted_go) begin
            send_state <= POSTED_ADDR;
          end else if (np_go) begin
            send_state <= NP_ADDR;
          end
        end
        POSTED_ADDR: begin
          fwd_valid  <= 1'b1;
          send_state <= POSTED_DATA;
        end
        POSTED_DATA: begin
          fwd_valid <= 1'b1;
          if (next_last) begin
            send_state <= IDLE;
            read_word  <= {read_word[4:2] + 3'd1, 2'b00};
          end else begin
            read_word  <= read_word + 5'd1;
          end
        end
        NP_ADDR: begin
          fwd_valid  <= 1'b1;
          send_state <= np_head.cfg ? NP_DATA : IDLE;
        end
        NP_DATA: begin
          fwd_valid  <= 1'b1;
          send_state <= IDLE;
        end
        default: begin
          send_state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_word   <= next_word;
      out_first  <= next_first;
      out_last   <= next_last;
      out_posted <= next_posted;
      out_counts <= next_counts;
    end
    if (out_load && send_state == POSTED_ADDR) begin
      words_left <= 6'((8'(head_piece.length) + 8'd1) >> 1);
    end else if (out_load && send_state == POSTED_DATA) begin
      words_left <= words_left - 6'd1;
    end
  end

  assign fwd_word.word   = out_word;
  assign fwd_word.first  = out_first;
  assign fwd_word.last   = out_last;
  assign fwd_word.posted = out_posted;

  // Posted credits from the device, and host writes sent. A round takes back
  // the count of every write whose last piece will go again.
  always_ff @(posedge clk) begin
    if (reset) begin
      credits     <= 9'd0;
      posted_sent <= 6'd0;
    end else begin
      if (posted_credit_set) begin
        credits <= {1'b0, posted_credit_count};
      end else begin
        credits <= credits + (posted_credit_add ? {1'b0, posted_credit_count} : 9'd0) - 9'(credit_take);
      end
      if (rewind) begin
        posted_sent <= posted_left_next;
      end else if (fwd_valid && fwd_ready && out_counts) begin
        posted_sent <= posted_sent + 6'd1;
      end
    end
  end

  request_timers #(
    .TIMER_COUNT (TIMER_COUNT)
  ) u_timers (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (test_enable),
    .block_id           (regs.req_id),
    .crs_threshold      (regs.crs_threshold),
    .cpl_timeout        (regs.cpl_timeout),
    .free_valid         (free_valid),
    .free_entry         (free_entry),
    .free_gen           (free_gen),
    .alloc_valid        (np_start),
    .alloc_info         (alloc_info),
    .alloc_reg_num      (np_head.addr[9:0]),
    .alloc_data         (np_head.addr[61:30]),
    .alloc_first_be     (np_head.first_be),
    .check_valid        (check_valid),
    .check_func         (np_head.func),
    .check_reg_num      (np_head.addr[9:0]),
    .check_data         (np_head.addr[61:30]),
    .check_first_be     (np_head.first_be),
    .check_requester_id (np_head.requester_id),
    .check_tag          (np_head.tag),
    .check_tc           (np_head.tc),
    .check_attr         (np_head.attr),
    .check_new          (check_new),
    .check_answered     (check_answered),
    .timer_cpl_valid    (timer_cpl_valid),
    .timer_cpl_ready    (timer_cpl_ready),
    .timer_cpl_beat     (timer_cpl_beat),
    .claim_valid        (claim_valid),
    .claim_entry        (claim_entry),
    .claim_gen          (claim_gen),
    .claim_status       (claim_status),
    .claim_ok           (claim_ok),
    .claim_info         (claim_info),
    .answer_done        (answer_done),
    .answer_entry       (answer_entry),
    .link_up            (link_up),
    .link_cancel        (link_cancel),
    .cancel_done        (cancel_done),
    .dev_cpl_drop_inc   (dev_cpl_drop_inc)
  );

  // Invariants
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(row_write && rows_used == 4'(ROWS)))
        else $error("payload row written while every row is in use");
      assert (!(piece_push && piece_count == 4'(HEADERS)))
        else $error("piece pushed into a full header queue");
      assert (!(np_push && np_count == 4'(NP_ENTRIES)))
        else $error("non-posted request pushed into a full queue");
      assert (!(piece_left && !rewind && piece_count == unsent_count))
        else $error("piece reported out of the transmit FIFO that was never sent");
      assert (np_count == 4'd0 || head_stamp_q == np_head.stamp)
        else $error("head stamp register differs from the head entry");
    end
  end

endmodule

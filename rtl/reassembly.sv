// Reassembly of host completions by tag into four banks, and their release.
// A completion header reads its tag state in H1, computes the new remaining
// count in H2 (from the macro or from a write still in flight) and writes it
// in H3, where the aligned rows of the same completion meet the banks. Row j
// of tag t is written to bank (j + t) mod 4 at word 4t + j/4. A write always
// wins its bank, and a release read of that bank waits a cycle.
module reassembly
  import psa_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic [21:0]  tick_period,

  input  logic         cpl_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  tlp_beat_t    cpl_beat,
  // verilator lint_on UNUSEDSIGNAL

  input  logic         beat_valid,
  input  logic         beat_eop,
  input  logic         row_a_valid,
  input  logic [4:0]   row_a_index,
  input  logic [1:0]   row_a_bank,
  input  logic [255:0] row_a,
  input  logic         row_b_valid,
  input  logic [4:0]   row_b_index,
  input  logic [255:0] row_b,

  input  logic [5:0]   posted_accepted,
  input  logic [5:0]   posted_sent,

  input  logic         tag_issue_valid,
  input  logic [5:0]   tag_issue_tag,
  input  logic [8:0]   tag_issue_start,
  input  logic [9:0]   tag_issue_bytes,
  output logic         tag_free_valid,
  output logic [5:0]   tag_free_tag,

  output logic         read_row_valid,
  input  logic         read_row_ready,
  output read_row_t    read_row,

  input  logic         link_cancel,
  output logic         cancel_done,
  output logic         cpl_drop_inc
);

  // Tag state word: remaining bytes 9:0, start address 18:10, total bytes 28:19,
  // poisoned 29
  typedef struct packed {
    logic       poisoned;
    logic [9:0] total;
    logic [8:0] start;
    logic [9:0] remaining;
  } tag_word_t;

  // H1, completion header in the decode register
  logic        h1_event;
  logic [5:0]  h1_tag;
  logic        h1_foreign;
  logic        h1_has_data;
  logic [9:0]  h1_length;
  logic [1:0]  h1_byte_offset;
  logic [12:0] h1_carried;
  logic        h1_error;
  logic        h1_poisoned;

  assign h1_event       = cpl_valid && cpl_beat.sop;
  assign h1_tag         = cpl_beat.data[77:72];
  assign h1_foreign     = cpl_beat.data[79:78] != 2'b00 || cpl_beat.data[23] || cpl_beat.data[19];
  assign h1_has_data    = cpl_beat.data[30];
  assign h1_length      = cpl_beat.data[9:0];
  assign h1_byte_offset = cpl_beat.data[65:64];
  assign h1_carried     = h1_has_data ? {h1_length == 10'd0, h1_length, 2'b00} - 13'(h1_byte_offset) : 13'd0;
  assign h1_error       = cpl_beat.data[47:45] != CPL_SC || !h1_has_data;
  assign h1_poisoned    = cpl_beat.data[14];

  // H2 registers
  logic        h2_event_q;
  logic [5:0]  h2_tag_q;
  logic        h2_foreign_q;
  logic [12:0] h2_carried_q;
  logic [11:0] h2_byte_count_q;
  logic        h2_error_q;
  logic        h2_poisoned_q;
  logic [1:0]  h2_row_low_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      h2_event_q <= 1'b0;
    end else begin
      h2_event_q <= h1_event;
    end
  end

  always_ff @(posedge clk) begin
    if (h1_event) begin
      h2_tag_q        <= h1_tag;
      h2_foreign_q    <= h1_foreign;
      h2_carried_q    <= h1_carried;
      h2_byte_count_q <= cpl_beat.data[43:32];
      h2_error_q      <= h1_error;
      h2_poisoned_q   <= h1_poisoned;
      h2_row_low_q    <= cpl_beat.data[70:69];
    end
  end

  // Tag state macro. Completion headers own the read port, and the release
  // reads its row range in a free cycle once the issue write has landed.
  logic        range_request;
  logic        range_grant;
  logic [5:0]  head_tag;
  logic        state_read_enable;
  logic [5:0]  state_read_addr;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] state_read_data;
  // verilator lint_on UNUSEDSIGNAL
  logic        state_write_enable;
  logic [5:0]  state_write_addr;
  tag_word_t   state_write_word;

  // Issue holding register and the last word written
  logic        hold_valid_q;
  logic [5:0]  hold_tag_q;
  tag_word_t   hold_word_q;
  logic        last_valid_q;
  logic [5:0]  last_tag_q;
  tag_word_t   last_word_q;

  assign range_grant       = range_request && !h1_event && !hold_valid_q;
  assign state_read_enable = h1_event || range_grant;
  assign state_read_addr   = h1_event ? h1_tag : head_tag;

  tag_state_ram u_tag_state (
    .clk          (clk),
    .test_enable  (test_enable),
    .read_enable  (state_read_enable),
    .read_addr    (state_read_addr),
    .read_data    (state_read_data),
    .write_enable (state_write_enable),
    .write_addr   (state_write_addr),
    .write_data   ({34'd0, state_write_word})
  );

  // H3 registers, held as the context of the rows that follow
  logic        h3_event_q;
  logic        ctx_active_q;
  logic [5:0]  ctx_tag_q;
  logic        ctx_accept_q;
  logic        ctx_close_q;
  logic        ctx_write_q;
  logic [1:0]  ctx_status_q;
  tag_word_t   ctx_word_q;
  logic [3:0]  ctx_row_base_q;
  logic        drop_q;

  // H2 bypass, newest first: the H3 write of this cycle, an issue not yet
  // written, the write of the last cycle, the macro
  tag_word_t  mem_word;
  tag_word_t  h2_word;
  logic       h3_write;

  assign mem_word = state_read_data[29:0];
  assign h3_write = h3_event_q && ctx_write_q;

  always_comb begin
    if (h3_write && ctx_tag_q == h2_tag_q) begin
      h2_word = ctx_word_q;
    end else if (hold_valid_q && hold_tag_q == h2_tag_q) begin
      h2_word = hold_word_q;
    end else if (last_valid_q && last_tag_q == h2_tag_q) begin
      h2_word = last_word_q;
    end else begin
      h2_word = mem_word;
    end
  end

  // H2 decision. A completion is taken while its tag is open, not timed
  // out and not closed by the completion ahead of it in H3. A poisoned
  // completion counts like a good one and only marks the tag's state word,
  // because the rest of its read is still on the way.
  logic       lookup_open;
  logic       h2_open;
  logic       h2_mismatch;
  logic       h2_fail;
  logic       h2_poisoned;
  logic       h2_closing;
  logic [9:0] h2_remaining;
  logic [1:0] h2_row_high;
  logic [1:0] h2_status;

  assign h2_open      = lookup_open && !h2_foreign_q && !(ctx_active_q && ctx_close_q && ctx_tag_q == h2_tag_q);
  assign h2_mismatch  = h2_byte_count_q != 12'(h2_word.remaining);
  assign h2_fail      = h2_error_q || h2_mismatch;
  assign h2_poisoned  = h2_poisoned_q || h2_word.poisoned;
  assign h2_closing   = h2_carried_q >= 13'(h2_word.remaining);
  assign h2_remaining = h2_word.remaining - h2_carried_q[9:0];
  assign h2_row_high  = 2'((10'(h2_word.start) + h2_word.total - h2_word.remaining) >> 7);

  always_comb begin
    if (h2_fail) begin
      h2_status = READ_ERROR;
    end else if (h2_poisoned) begin
      h2_status = READ_POISON;
    end else begin
      h2_status = READ_GOOD;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      h3_event_q   <= 1'b0;
      ctx_active_q <= 1'b0;
      drop_q       <= 1'b0;
    end else begin
      h3_event_q <= h2_event_q;
      drop_q     <= h2_event_q && !h2_open;
      if (h2_event_q) begin
        ctx_active_q <= 1'b1;
      end else if (beat_valid && beat_eop) begin
        ctx_active_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (h2_event_q) begin
      ctx_tag_q       <= h2_tag_q;
      ctx_accept_q    <= h2_open && !h2_fail;
      ctx_close_q     <= h2_open && (h2_fail || h2_closing);
      ctx_write_q     <= h2_open && !h2_fail && !h2_closing;
      ctx_status_q    <= h2_status;
      ctx_word_q      <= '{poisoned: h2_poisoned, total: h2_word.total, start: h2_word.start, remaining: h2_remaining};
      ctx_row_base_q  <= {h2_row_high, h2_row_low_q};
    end
  end

  // H3 tag state write. The completion's write has the port, and an issue
  // waits in the holding register for a cycle without one.
  // A fast host can answer the new read while its issue still waits. That
  // completion took its word from the holding register in H2, so its H3
  // write already holds the issue's fields, and the issue is dropped rather
  // than written over the new count.
  logic hold_taken;

  assign hold_taken = h3_write && ctx_tag_q == hold_tag_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid_q <= 1'b0;
      last_valid_q <= 1'b0;
    end else begin
      if (tag_issue_valid) begin
        hold_valid_q <= 1'b1;
      end else if (!h3_write || hold_taken) begin
        hold_valid_q <= 1'b0;
      end
      last_valid_q <= state_write_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_issue_valid) begin
      hold_tag_q  <= tag_issue_tag;
      hold_word_q <= '{poisoned: 1'b0, total: tag_issue_bytes, start: tag_issue_start, remaining: tag_issue_bytes};
    end
    if (state_write_enable) begin
      last_tag_q  <= state_write_addr;
      last_word_q <= state_write_word;
    end
  end

  assign state_write_enable = h3_write || hold_valid_q;
  assign state_write_addr   = h3_write ? ctx_tag_q : hold_tag_q;
  assign state_write_word   = h3_write ? ctx_word_q : hold_word_q;

  // A completion closes its tag after its last row is written, so the
  // release never reads a row that is still on its way.
  logic close_valid;

  assign close_valid = ctx_active_q && ctx_close_q && beat_valid && beat_eop;

  // Bank writes. Rows beyond the tag's 16 are dropped.
  logic [5:0] row_a_number;
  logic [5:0] row_b_number;
  logic       write_a;
  logic       write_b;
  logic [1:0] row_b_bank;

  assign row_a_number = 6'(ctx_row_base_q) + 6'(row_a_index);
  assign row_b_number = 6'(ctx_row_base_q) + 6'(row_b_index);
  assign write_a      = row_a_valid && ctx_accept_q && row_a_number < 6'd16;
  assign write_b      = row_b_valid && ctx_accept_q && row_b_number < 6'd16;
  assign row_b_bank   = row_a_bank + 2'd1;

  logic             read_request;
  logic [1:0]       read_bank;
  logic [7:0]       read_addr;
  logic             read_grant;
  logic [3:0]       bank_write;
  logic [3:0][255:0] bank_data;

  assign read_grant = read_request && !bank_write[read_bank];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic         write_a_here;
    logic         write_b_here;
    logic         read_here;
    logic [7:0]   addr;
    logic [255:0] wdata;

    assign write_a_here  = write_a && row_a_bank == 2'(b);
    assign write_b_here  = write_b && row_b_bank == 2'(b);
    assign bank_write[b] = write_a_here || write_b_here;
    assign read_here     = read_grant && read_bank == 2'(b);
    assign wdata         = row_b_valid && row_b_bank == 2'(b) ? row_b : row_a;

    always_comb begin
      if (write_b_here) begin
        addr = {ctx_tag_q, row_b_number[3:2]};
      end else if (write_a_here) begin
        addr = {ctx_tag_q, row_a_number[3:2]};
      end else begin
        addr = read_addr;
      end
    end

    reassembly_bank u_bank (
      .clk         (clk),
      .test_enable (test_enable),
      .enable      (bank_write[b] || read_here),
      .write       (bank_write[b]),
      .addr        (addr),
      .wdata       (wdata),
      .rdata       (bank_data[b])
    );
  end

  // Tags
  logic       free;
  logic       head_valid;
  logic       head_closed;
  logic       head_timed_out;
  logic [1:0] head_status;
  logic [5:0] head_stamp;
  logic       head_cancelled;

  tag_tracker u_tracker (
    .clk             (clk),
    .reset           (reset),
    .tick_period     (tick_period),
    .posted_accepted (posted_accepted),
    .issue_valid     (tag_issue_valid),
    .issue_tag       (tag_issue_tag),
    .close_valid     (close_valid),
    .close_tag       (ctx_tag_q),
    .close_status    (ctx_status_q),
    .free            (free),
    .lookup_tag      (h2_tag_q),
    .lookup_open     (lookup_open),
    .announce_hold   (hold_valid_q),
    .tag_free_valid  (tag_free_valid),
    .tag_free_tag    (tag_free_tag),
    .head_valid      (head_valid),
    .head_tag        (head_tag),
    .head_closed     (head_closed),
    .head_timed_out  (head_timed_out),
    .head_status     (head_status),
    .head_stamp      (head_stamp),
    .head_cancelled  (head_cancelled),
    .link_cancel     (link_cancel),
    .cancel_done     (cancel_done)
  );

  reassembly_release u_release (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (test_enable),
    .link_cancel     (link_cancel),
    .posted_accepted (posted_accepted),
    .posted_sent     (posted_sent),
    .head_valid      (head_valid),
    .head_tag        (head_tag),
    .head_closed     (head_closed),
    .head_timed_out  (head_timed_out),
    .head_status     (head_status),
    .head_stamp      (head_stamp),
    .head_cancelled  (head_cancelled),
    .head_in_pipe    (ctx_active_q && ctx_tag_q == head_tag),
    .free            (free),
    .range_request   (range_request),
    .range_grant     (range_grant),
    .range_start     (state_read_data[18:10]),
    .range_total     (state_read_data[28:19]),
    .read_request    (read_request),
    .read_bank       (read_bank),
    .read_addr       (read_addr),
    .read_grant      (read_grant),
    .bank_data       (bank_data),
    .read_row_valid  (read_row_valid),
    .read_row_ready  (read_row_ready),
    .read_row        (read_row)
  );

  assign cpl_drop_inc = drop_q;

  // An issue only arrives for an announced tag, when the holding register is empty
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(tag_issue_valid && hold_valid_q));

  // A write that takes over a waiting issue carries the issue's range
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(hold_valid_q && hold_taken) || ctx_word_q.start == hold_word_q.start && ctx_word_q.total == hold_word_q.total);

endmodule

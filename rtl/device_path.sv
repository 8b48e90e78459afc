// Emulator link and the device's requests: link_rx, link_tx, alignment, splitter, read queue
module device_path
  import psa_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   core_reset,
  input  logic                   link_reset_core,
  input  logic                   clk_link,
  input  logic                   link_reset,
  input  logic                   core_reset_link,
  input  logic [3:0]             rx_fclk,
  input  logic [3:0]             link_reset_lane,
  input  logic [3:0]             core_reset_lane,
  input  logic                   test_enable,
  input  ctrl_regs_t             regs,

  input  logic [63:0]            rx_data,
  input  logic [3:0]             rx_frame,
  output logic [3:0]             tx_fclk,
  output logic [63:0]            tx_data,
  output logic [3:0]             tx_frame,

  output logic                   split_valid,
  input  logic                   split_ready,
  output tlp_beat_t              split_beat,

  output logic                   claim_valid,
  output logic [ENTRY_WIDTH-1:0] claim_entry,
  output logic                   claim_gen,
  output logic [1:0]             claim_status,
  input  logic                   claim_ok,
  input  timer_info_t            claim_info,
  output logic                   answer_done,
  output logic [ENTRY_WIDTH-1:0] answer_entry,

  output logic                   dev_read_valid,
  input  logic                   dev_read_ready,
  output dev_read_t              dev_read,

  input  logic                   read_row_valid,
  output logic                   read_row_ready,
  input  read_row_t              read_row,

  input  logic                   fwd_valid,
  output logic                   fwd_ready,
  input  fwd_word_t              fwd_word,
  output logic                   piece_left,

  output logic                   posted_credit_add,
  output logic                   posted_credit_set,
  output logic [7:0]             posted_credit_count,
  output logic                   link_up,
  output logic                   link_cancel,
  input  logic                   cancel_done_timers,
  input  logic                   cancel_done_tags,
  output logic                   lane_drop_inc,
  output logic [4:0]             lane_reset_drops
);

  // A reset of either side clears both ends of every link crossing
  logic       link_core_reset;
  logic       link_side_reset;
  logic [3:0] lane_reset;

  assign link_core_reset = core_reset | link_reset_core;
  assign link_side_reset = link_reset | core_reset_link;
  assign lane_reset = link_reset_lane | core_reset_lane;

  // Received messages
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
  logic        rx_lost;
  logic        rx_drop;

  // Alignment and credits
  logic        tx_align_req;
  logic        tx_align_req_taken;
  logic        tx_align_word;
  logic        tx_align_word_taken;
  logic [1:0]  tx_number;
  logic [1:0]  tx_echo;
  logic        tx_echo_valid;
  logic [8:0]  free_rows;
  logic [4:0]  free_headers;
  logic [3:0]  free_requests;
  logic        row_free;
  logic        header_free;
  logic        request_free;
  logic        write_staged;
  logic        write_sent;

  link_rx u_link_rx (
    .clk                 (clk_core),
    .reset               (link_core_reset),
    .core_reset          (core_reset),
    .test_enable         (test_enable),
    .rx_fclk             (rx_fclk),
    .lane_reset          (lane_reset),
    .lane_core_reset     (core_reset_lane),
    .rx_data             (rx_data),
    .rx_frame            (rx_frame),
    .drop                (rx_drop),
    .lost                (rx_lost),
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

  // Round number and echo fields of a received alignment request or word
  link_align u_link_align (
    .clk                 (clk_core),
    .reset               (link_core_reset),
    .core_reset          (core_reset),
    .rx_align_req        (align_req_seen),
    .rx_align_word       (align_word_seen),
    .rx_number           (msg_word[31:30]),
    .rx_echo             (msg_word[29:28]),
    .rx_echo_valid       (msg_word[15]),
    .rx_lost             (rx_lost),
    .rx_drop             (rx_drop),
    .cancel_done_timers  (cancel_done_timers),
    .cancel_done_tags    (cancel_done_tags),
    .tx_align_req        (tx_align_req),
    .tx_align_req_taken  (tx_align_req_taken),
    .tx_align_word       (tx_align_word),
    .tx_align_word_taken (tx_align_word_taken),
    .tx_number           (tx_number),
    .tx_echo             (tx_echo),
    .tx_echo_valid       (tx_echo_valid),
    .posted_credit_set   (posted_credit_set),
    .link_cancel         (link_cancel),
    .link_up             (link_up)
  );

  link_tx u_link_tx (
    .clk              (clk_core),
    .reset            (link_core_reset),
    .clk_link         (clk_link),
    .link_side_reset  (link_side_reset),
    .test_enable      (test_enable),
    .tx_fclk          (tx_fclk),
    .tx_data          (tx_data),
    .tx_frame         (tx_frame),
    .link_cancel      (link_cancel),
    .align_req        (tx_align_req),
    .align_req_taken  (tx_align_req_taken),
    .align_word       (tx_align_word),
    .align_word_taken (tx_align_word_taken),
    .align_number     (tx_number),
    .align_echo       (tx_echo),
    .align_echo_valid (tx_echo_valid),
    .free_rows        (free_rows),
    .free_headers     (free_headers),
    .free_requests    (free_requests),
    .row_free         (row_free),
    .header_free      (header_free),
    .request_free     (request_free),
    .fwd_valid        (fwd_valid),
    .fwd_ready        (fwd_ready),
    .fwd_word         (fwd_word),
    .piece_left       (piece_left),
    .read_row_valid   (read_row_valid),
    .read_row_ready   (read_row_ready),
    .read_row         (read_row)
  );

  // Staged messages survive a link reset, but a partly received one is dropped
  splitter u_splitter (
    .clk           (clk_core),
    .reset         (core_reset),
    .test_enable   (test_enable),
    .regs          (regs),
    .msg_cpl       (msg_cpl),
    .msg_write     (msg_write),
    .msg_data      (msg_data),
    .msg_last      (msg_last),
    .msg_abort     (msg_abort | link_reset_core),
    .msg_word      (msg_word),
    .msg_length    (msg_length),
    .msg_first_be  (msg_first_be),
    .msg_last_be   (msg_last_be),
    .split_valid   (split_valid),
    .split_ready   (split_ready),
    .split_beat    (split_beat),
    .claim_valid   (claim_valid),
    .claim_entry   (claim_entry),
    .claim_gen     (claim_gen),
    .claim_status  (claim_status),
    .claim_ok      (claim_ok),
    .claim_info    (claim_info),
    .answer_done   (answer_done),
    .answer_entry  (answer_entry),
    .write_staged  (write_staged),
    .write_sent    (write_sent),
    .free_rows     (free_rows),
    .free_headers  (free_headers),
    .row_free      (row_free),
    .header_free   (header_free)
  );

  device_request_queue u_read_queue (
    .clk            (clk_core),
    .reset          (core_reset),
    .test_enable    (test_enable),
    .link_cancel    (link_cancel),
    .msg_read       (msg_read),
    .msg_word       (msg_word),
    .msg_length     (msg_length[9:0]),
    .msg_first_be   (msg_first_be),
    .msg_last_be    (msg_last_be),
    .write_staged   (write_staged),
    .write_sent     (write_sent),
    .dev_read_valid (dev_read_valid),
    .dev_read_ready (dev_read_ready),
    .dev_read       (dev_read),
    .free_requests  (free_requests),
    .request_free   (request_free)
  );

endmodule

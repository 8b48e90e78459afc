// Host completions for device reads: aligner, reassembly banks and release
module completion_path
  import psa_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       test_enable,
  // verilator lint_off UNUSEDSIGNAL
  input  ctrl_regs_t regs,
  // verilator lint_on UNUSEDSIGNAL

  input  logic       cpl_valid,
  output logic       cpl_ready,
  input  tlp_beat_t  cpl_beat,

  input  logic [5:0] posted_accepted,
  input  logic [5:0] posted_sent,

  input  logic       tag_issue_valid,
  input  logic [5:0] tag_issue_tag,
  input  logic [8:0] tag_issue_start,
  input  logic [9:0] tag_issue_bytes,
  output logic       tag_free_valid,
  output logic [5:0] tag_free_tag,

  output logic       read_row_valid,
  input  logic       read_row_ready,
  output read_row_t  read_row,

  input  logic       link_cancel,
  output logic       cancel_done,
  output logic       cpl_drop_inc
);

  logic         beat_valid;
  logic         beat_eop;
  logic         row_a_valid;
  logic [4:0]   row_a_index;
  logic [1:0]   row_a_bank;
  logic [255:0] row_a;
  logic         row_b_valid;
  logic [4:0]   row_b_index;
  logic [255:0] row_b;

  // Completions are never held back
  assign cpl_ready = 1'b1;

  cpl_aligner u_aligner (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .cpl_valid   (cpl_valid),
    .cpl_beat    (cpl_beat),
    .beat_valid  (beat_valid),
    .beat_eop    (beat_eop),
    .row_a_valid (row_a_valid),
    .row_a_index (row_a_index),
    .row_a_bank  (row_a_bank),
    .row_a       (row_a),
    .row_b_valid (row_b_valid),
    .row_b_index (row_b_index),
    .row_b       (row_b)
  );

  reassembly u_reassembly (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (test_enable),
    .tick_period     (regs.cpl_timeout[23:2]),
    .cpl_valid       (cpl_valid),
    .cpl_beat        (cpl_beat),
    .beat_valid      (beat_valid),
    .beat_eop        (beat_eop),
    .row_a_valid     (row_a_valid),
    .row_a_index     (row_a_index),
    .row_a_bank      (row_a_bank),
    .row_a           (row_a),
    .row_b_valid     (row_b_valid),
    .row_b_index     (row_b_index),
    .row_b           (row_b),
    .posted_accepted (posted_accepted),
    .posted_sent     (posted_sent),
    .tag_issue_valid (tag_issue_valid),
    .tag_issue_tag   (tag_issue_tag),
    .tag_issue_start (tag_issue_start),
    .tag_issue_bytes (tag_issue_bytes),
    .tag_free_valid  (tag_free_valid),
    .tag_free_tag    (tag_free_tag),
    .read_row_valid  (read_row_valid),
    .read_row_ready  (read_row_ready),
    .read_row        (read_row),
    .link_cancel     (link_cancel),
    .cancel_done     (cancel_done),
    .cpl_drop_inc    (cpl_drop_inc)
  );

endmodule

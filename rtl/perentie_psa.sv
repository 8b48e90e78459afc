// PCIe Gen5 x8 speed adapter between a host controller and an emulated device
module perentie_psa
  import psa_pkg::*;
#(
  parameter int TIMER_COUNT = 16
) (
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         clk_link,
  input  logic         link_rst_n,

  input  logic         host_rx_valid,
  output logic         host_rx_ready,
  input  logic [255:0] host_rx_data,
  input  logic         host_rx_sop,
  input  logic         host_rx_eop,
  input  logic [7:0]   host_rx_keep,

  output logic         host_tx_valid,
  input  logic         host_tx_ready,
  output logic [255:0] host_tx_data,
  output logic         host_tx_sop,
  output logic         host_tx_eop,
  output logic [7:0]   host_tx_keep,

  input  logic         ahb_hsel,
  input  logic [13:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic [3:0]   rx_fclk,
  input  logic [63:0]  rx_data,
  input  logic [3:0]   rx_frame,
  output logic [3:0]   tx_fclk,
  output logic [63:0]  tx_data,
  output logic [3:0]   tx_frame,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Reset synchronizers, one for each reset pin and domain
  logic       core_reset;
  logic       core_reset_hclk;
  logic       core_reset_link;
  logic [3:0] core_reset_lane;
  logic       hreset;
  logic       hreset_core;
  logic       link_reset;
  logic       link_reset_core;
  logic [3:0] link_reset_lane;

  reset_sync u_rst_core      (.clk(clk_core), .rst_n_in(core_rst_n), .reset(core_reset));
  reset_sync u_rst_core_hclk (.clk(hclk),     .rst_n_in(core_rst_n), .reset(core_reset_hclk));
  reset_sync u_rst_core_link (.clk(clk_link), .rst_n_in(core_rst_n), .reset(core_reset_link));
  reset_sync u_rst_h         (.clk(hclk),     .rst_n_in(hresetn),    .reset(hreset));
  reset_sync u_rst_h_core    (.clk(clk_core), .rst_n_in(hresetn),    .reset(hreset_core));
  reset_sync u_rst_link      (.clk(clk_link), .rst_n_in(link_rst_n), .reset(link_reset));
  reset_sync u_rst_link_core (.clk(clk_core), .rst_n_in(link_rst_n), .reset(link_reset_core));

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_reset
    reset_sync u_rst_core_lane (.clk(rx_fclk[lane]), .rst_n_in(core_rst_n), .reset(core_reset_lane[lane]));
    reset_sync u_rst_link_lane (.clk(rx_fclk[lane]), .rst_n_in(link_rst_n), .reset(link_reset_lane[lane]));
  end

  // Registers and counters
  ctrl_regs_t  regs;
  mask_entry_t [MASK_COUNT-1:0] masks;
  logic        cpl_drop_inc;
  logic        dev_cpl_drop_inc;
  logic        ecc_corr_inc;
  logic        ecc_uncorr_inc;
  logic        unsupported_inc_rx;
  logic        unsupported_inc_cfg;
  logic        lane_drop_inc;
  logic [4:0]  lane_reset_drops;
  logic        np_refused_inc;
  logic        link_up;

  // AHB access to the shadow
  logic        ahb_shadow_req;
  logic        ahb_shadow_write;
  logic [10:0] ahb_shadow_addr;
  logic [31:0] ahb_shadow_wdata;
  logic [38:0] ahb_shadow_flip;
  logic        ahb_shadow_ack;
  logic [31:0] ahb_shadow_rdata;

  // Host receive streams
  logic       cfg_req_valid;
  logic       cfg_req_ready;
  cfg_req_t   cfg_req;
  logic       down_valid;
  logic       down_ready;
  down_beat_t down_beat;
  logic       np_full;
  logic [5:0] posted_accepted;
  logic [5:0] posted_sent;

  // Host completion path into reassembly
  logic         cpl_in_valid;
  logic         cpl_in_ready;
  tlp_beat_t    cpl_in_beat;

  // Host transmit sources
  logic      cfg_cpl_valid;
  logic      cfg_cpl_ready;
  tlp_beat_t cfg_cpl_beat;
  logic      timer_cpl_valid;
  logic      timer_cpl_ready;
  tlp_beat_t timer_cpl_beat;
  logic      split_valid;
  logic      split_ready;
  tlp_beat_t split_beat;
  logic      mrd_valid;
  logic      mrd_ready;
  tlp_beat_t mrd_beat;

  // Forwarded configuration writes
  logic     cfg_fwd_valid;
  logic     cfg_fwd_ready;
  logic     cfg_fwd_refuse;
  cfg_fwd_t cfg_fwd;

  // Timer claims by the splitter
  logic                   claim_valid;
  logic [ENTRY_WIDTH-1:0] claim_entry;
  logic                   claim_gen;
  logic [1:0]             claim_status;
  logic                   claim_ok;
  timer_info_t            claim_info;
  logic                   answer_done;
  logic [ENTRY_WIDTH-1:0] answer_entry;

  // Device reads
  logic      dev_read_valid;
  logic      dev_read_ready;
  dev_read_t dev_read;

  // Tag allocation into reassembly
  logic       tag_issue_valid;
  logic [5:0] tag_issue_tag;
  logic [8:0] tag_issue_start;
  logic [9:0] tag_issue_bytes;
  logic       tag_free_valid;
  logic [5:0] tag_free_tag;

  // Link transmit sources
  logic      read_row_valid;
  logic      read_row_ready;
  read_row_t read_row;
  logic      fwd_valid;
  logic      fwd_ready;
  fwd_word_t fwd_word;
  logic      piece_left;

  // Alignment and credits
  logic       link_cancel;
  logic       cancel_done_timers;
  logic       cancel_done_tags;
  logic       posted_credit_add;
  logic [7:0] posted_credit_count;
  logic       posted_credit_set;

  // Clock gating test enable
  logic test_enable;
  assign test_enable = scan_en;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  host_rx_decode u_host_rx (
    .clk              (clk_core),
    .reset            (core_reset),
    .host_rx_valid    (host_rx_valid),
    .host_rx_ready    (host_rx_ready),
    .host_rx_data     (host_rx_data),
    .host_rx_sop      (host_rx_sop),
    .host_rx_eop      (host_rx_eop),
    .host_rx_keep     (host_rx_keep),
    .cfg_req_valid    (cfg_req_valid),
    .cfg_req_ready    (cfg_req_ready),
    .cfg_req          (cfg_req),
    .down_valid       (down_valid),
    .down_ready       (down_ready),
    .down_beat        (down_beat),
    .np_full          (np_full),
    .cpl_valid        (cpl_in_valid),
    .cpl_ready        (cpl_in_ready),
    .cpl_beat         (cpl_in_beat),
    .posted_accepted  (posted_accepted),
    .unsupported_inc  (unsupported_inc_rx)
  );

  completion_path u_completion (
    .clk              (clk_core),
    .reset            (core_reset),
    .test_enable      (test_enable),
    .regs             (regs),
    .cpl_valid        (cpl_in_valid),
    .cpl_ready        (cpl_in_ready),
    .cpl_beat         (cpl_in_beat),
    .posted_accepted  (posted_accepted),
    .posted_sent      (posted_sent),
    .tag_issue_valid  (tag_issue_valid),
    .tag_issue_tag    (tag_issue_tag),
    .tag_issue_start  (tag_issue_start),
    .tag_issue_bytes  (tag_issue_bytes),
    .tag_free_valid   (tag_free_valid),
    .tag_free_tag     (tag_free_tag),
    .read_row_valid   (read_row_valid),
    .read_row_ready   (read_row_ready),
    .read_row         (read_row),
    .link_cancel      (link_cancel),
    .cancel_done      (cancel_done_tags),
    .cpl_drop_inc     (cpl_drop_inc)
  );

  tag_alloc u_tag_alloc (
    .clk              (clk_core),
    .reset            (core_reset),
    .regs             (regs),
    .dev_read_valid   (dev_read_valid),
    .dev_read_ready   (dev_read_ready),
    .dev_read         (dev_read),
    .tag_issue_valid  (tag_issue_valid),
    .tag_issue_tag    (tag_issue_tag),
    .tag_issue_start  (tag_issue_start),
    .tag_issue_bytes  (tag_issue_bytes),
    .tag_free_valid   (tag_free_valid),
    .tag_free_tag     (tag_free_tag),
    .mrd_valid        (mrd_valid),
    .mrd_ready        (mrd_ready),
    .mrd_beat         (mrd_beat),
    .link_cancel      (link_cancel)
  );

  config_shadow u_config (
    .clk              (clk_core),
    .reset            (core_reset),
    .test_enable      (test_enable),
    .regs             (regs),
    .masks            (masks),
    .cfg_req_valid    (cfg_req_valid),
    .cfg_req_ready    (cfg_req_ready),
    .cfg_req          (cfg_req),
    .cfg_cpl_valid    (cfg_cpl_valid),
    .cfg_cpl_ready    (cfg_cpl_ready),
    .cfg_cpl_beat     (cfg_cpl_beat),
    .cfg_fwd_valid    (cfg_fwd_valid),
    .cfg_fwd_ready    (cfg_fwd_ready),
    .cfg_fwd_refuse   (cfg_fwd_refuse),
    .cfg_fwd          (cfg_fwd),
    .ahb_req          (ahb_shadow_req),
    .ahb_write        (ahb_shadow_write),
    .ahb_addr         (ahb_shadow_addr),
    .ahb_wdata        (ahb_shadow_wdata),
    .ahb_flip         (ahb_shadow_flip),
    .ahb_ack          (ahb_shadow_ack),
    .ahb_rdata        (ahb_shadow_rdata),
    .ecc_corr_inc     (ecc_corr_inc),
    .ecc_uncorr_inc   (ecc_uncorr_inc),
    .unsupported_inc  (unsupported_inc_cfg),
    .np_refused_inc   (np_refused_inc)
  );

  request_path #(
    .TIMER_COUNT      (TIMER_COUNT)
  ) u_req_path (
    .clk              (clk_core),
    .reset            (core_reset),
    .test_enable      (test_enable),
    .regs             (regs),
    .down_valid       (down_valid),
    .down_ready       (down_ready),
    .down_beat        (down_beat),
    .posted_accepted  (posted_accepted),
    .np_full          (np_full),
    .cfg_fwd_valid    (cfg_fwd_valid),
    .cfg_fwd_ready    (cfg_fwd_ready),
    .cfg_fwd_refuse   (cfg_fwd_refuse),
    .cfg_fwd          (cfg_fwd),
    .fwd_valid        (fwd_valid),
    .fwd_ready        (fwd_ready),
    .fwd_word         (fwd_word),
    .piece_left       (piece_left),
    .posted_sent      (posted_sent),
    .timer_cpl_valid  (timer_cpl_valid),
    .timer_cpl_ready  (timer_cpl_ready),
    .timer_cpl_beat   (timer_cpl_beat),
    .claim_valid      (claim_valid),
    .claim_entry      (claim_entry),
    .claim_gen        (claim_gen),
    .claim_status     (claim_status),
    .claim_ok         (claim_ok),
    .claim_info       (claim_info),
    .answer_done      (answer_done),
    .answer_entry     (answer_entry),
    .posted_credit_add   (posted_credit_add),
    .posted_credit_set   (posted_credit_set),
    .posted_credit_count (posted_credit_count),
    .link_up          (link_up),
    .link_cancel      (link_cancel),
    .cancel_done      (cancel_done_timers),
    .dev_cpl_drop_inc (dev_cpl_drop_inc)
  );

  device_path u_device (
    .clk_core         (clk_core),
    .core_reset       (core_reset),
    .link_reset_core  (link_reset_core),
    .clk_link         (clk_link),
    .link_reset       (link_reset),
    .core_reset_link  (core_reset_link),
    .rx_fclk          (rx_fclk),
    .link_reset_lane  (link_reset_lane),
    .core_reset_lane  (core_reset_lane),
    .test_enable      (test_enable),
    .regs             (regs),
    .rx_data          (rx_data),
    .rx_frame         (rx_frame),
    .tx_fclk          (tx_fclk),
    .tx_data          (tx_data),
    .tx_frame         (tx_frame),
    .split_valid      (split_valid),
    .split_ready      (split_ready),
    .split_beat       (split_beat),
    .claim_valid      (claim_valid),
    .claim_entry      (claim_entry),
    .claim_gen        (claim_gen),
    .claim_status     (claim_status),
    .claim_ok         (claim_ok),
    .claim_info       (claim_info),
    .answer_done      (answer_done),
    .answer_entry     (answer_entry),
    .dev_read_valid   (dev_read_valid),
    .dev_read_ready   (dev_read_ready),
    .dev_read         (dev_read),
    .read_row_valid   (read_row_valid),
    .read_row_ready   (read_row_ready),
    .read_row         (read_row),
    .fwd_valid        (fwd_valid),
    .fwd_ready        (fwd_ready),
    .fwd_word         (fwd_word),
    .piece_left       (piece_left),
    .posted_credit_add   (posted_credit_add),
    .posted_credit_set   (posted_credit_set),
    .posted_credit_count (posted_credit_count),
    .link_up          (link_up),
    .link_cancel      (link_cancel),
    .cancel_done_timers (cancel_done_timers),
    .cancel_done_tags (cancel_done_tags),
    .lane_drop_inc    (lane_drop_inc),
    .lane_reset_drops (lane_reset_drops)
  );

  host_tx_mux u_host_tx (
    .clk              (clk_core),
    .reset            (core_reset),
    .cfg_cpl_valid    (cfg_cpl_valid),
    .cfg_cpl_ready    (cfg_cpl_ready),
    .cfg_cpl_beat     (cfg_cpl_beat),
    .timer_cpl_valid  (timer_cpl_valid),
    .timer_cpl_ready  (timer_cpl_ready),
    .timer_cpl_beat   (timer_cpl_beat),
    .split_valid      (split_valid),
    .split_ready      (split_ready),
    .split_beat       (split_beat),
    .mrd_valid        (mrd_valid),
    .mrd_ready        (mrd_ready),
    .mrd_beat         (mrd_beat),
    .host_tx_valid    (host_tx_valid),
    .host_tx_ready    (host_tx_ready),
    .host_tx_data     (host_tx_data),
    .host_tx_sop      (host_tx_sop),
    .host_tx_eop      (host_tx_eop),
    .host_tx_keep     (host_tx_keep)
  );

  ahb_slave u_ahb (
    .hclk             (hclk),
    .test_enable      (test_enable),
    .hreset           (hreset),
    .core_reset_hclk  (core_reset_hclk),
    .clk_core         (clk_core),
    .core_reset       (core_reset),
    .hreset_core      (hreset_core),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .regs             (regs),
    .masks            (masks),
    .shadow_req       (ahb_shadow_req),
    .shadow_write     (ahb_shadow_write),
    .shadow_addr      (ahb_shadow_addr),
    .shadow_wdata     (ahb_shadow_wdata),
    .shadow_flip      (ahb_shadow_flip),
    .shadow_ack       (ahb_shadow_ack),
    .shadow_rdata     (ahb_shadow_rdata),
    .link_up          (link_up),
    .cpl_drop_inc     (cpl_drop_inc),
    .dev_cpl_drop_inc (dev_cpl_drop_inc),
    .ecc_corr_inc     (ecc_corr_inc),
    .ecc_uncorr_inc   (ecc_uncorr_inc),
    .unsupported_inc     (unsupported_inc_rx),
    .unsupported_inc_cfg (unsupported_inc_cfg),
    .lane_drop_inc    (lane_drop_inc),
    .lane_reset_drops (lane_reset_drops),
    .np_refused_inc   (np_refused_inc)
  );

endmodule

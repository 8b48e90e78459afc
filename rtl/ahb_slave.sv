// AHB-Lite slave: bus state machine on hclk, registers on clk_core
module ahb_slave
  import psa_pkg::*;
(
  input  logic        hclk,
  input  logic        hreset,
  input  logic        core_reset_hclk,
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        hreset_core,
  input  logic        test_enable,

  input  logic        ahb_hsel,
  input  logic [13:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output ctrl_regs_t  regs,
  output mask_entry_t [MASK_COUNT-1:0] masks,

  output logic        shadow_req,
  output logic        shadow_write,
  output logic [10:0] shadow_addr,
  output logic [31:0] shadow_wdata,
  output logic [38:0] shadow_flip,
  input  logic        shadow_ack,
  input  logic [31:0] shadow_rdata,

  input  logic        link_up,
  input  logic        cpl_drop_inc,
  input  logic        dev_cpl_drop_inc,
  input  logic        ecc_corr_inc,
  input  logic        ecc_uncorr_inc,
  input  logic        unsupported_inc,
  input  logic        unsupported_inc_cfg,
  input  logic        lane_drop_inc,
  input  logic [4:0]  lane_reset_drops,
  input  logic        np_refused_inc
);

  logic        req_toggle;
  logic [13:2] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [31:0] ack_rdata;

  ahb_bus_side u_bus (
    .hclk            (hclk),
    .hreset          (hreset),
    .core_reset_hclk (core_reset_hclk),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .req_toggle      (req_toggle),
    .req_addr        (req_addr),
    .req_write       (req_write),
    .req_wdata       (req_wdata),
    .ack_toggle      (ack_toggle),
    .ack_rdata       (ack_rdata)
  );

  core_regs u_regs (
    .clk                 (clk_core),
    .reset               (core_reset),
    .hreset_core         (hreset_core),
    .test_enable         (test_enable),
    .req_toggle          (req_toggle),
    .req_addr            (req_addr),
    .req_write           (req_write),
    .req_wdata           (req_wdata),
    .ack_toggle          (ack_toggle),
    .ack_rdata           (ack_rdata),
    .regs                (regs),
    .masks               (masks),
    .shadow_req          (shadow_req),
    .shadow_write        (shadow_write),
    .shadow_addr         (shadow_addr),
    .shadow_wdata        (shadow_wdata),
    .shadow_flip         (shadow_flip),
    .shadow_ack          (shadow_ack),
    .shadow_rdata        (shadow_rdata),
    .link_up             (link_up),
    .cpl_drop_inc        (cpl_drop_inc),
    .dev_cpl_drop_inc    (dev_cpl_drop_inc),
    .ecc_corr_inc        (ecc_corr_inc),
    .ecc_uncorr_inc      (ecc_uncorr_inc),
    .unsupported_inc     (unsupported_inc),
    .unsupported_inc_cfg (unsupported_inc_cfg),
    .lane_drop_inc       (lane_drop_inc),
    .lane_reset_drops    (lane_reset_drops),
    .np_refused_inc      (np_refused_inc)
  );

endmodule

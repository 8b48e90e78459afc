// Host receive stream: input register, header decode and routing by TLP type.
// Every beat passes the input register and then one decode register, so a
// configuration request reaches config_shadow two edges after host_rx accepts
// it. host_rx_ready is a flop: a skid register takes the one beat that can
// arrive while the input register waits for a full destination.
module host_rx_decode
  import psa_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  input  logic         host_rx_valid,
  output logic         host_rx_ready,
  input  logic [255:0] host_rx_data,
  input  logic         host_rx_sop,
  input  logic         host_rx_eop,
  input  logic [7:0]   host_rx_keep,

  output logic         cfg_req_valid,
  input  logic         cfg_req_ready,
  output cfg_req_t     cfg_req,

  output logic         down_valid,
  input  logic         down_ready,
  output down_beat_t   down_beat,
  input  logic         np_full,

  output logic         cpl_valid,
  input  logic         cpl_ready,
  output tlp_beat_t    cpl_beat,

  output logic [5:0]   posted_accepted,
  output logic         unsupported_inc
);

  localparam logic [1:0] ROUTE_DROP = 2'd0;
  localparam logic [1:0] ROUTE_CFG  = 2'd1;
  localparam logic [1:0] ROUTE_DOWN = 2'd2;
  localparam logic [1:0] ROUTE_CPL  = 2'd3;

  // Input register and skid
  tlp_beat_t  host_beat;
  tlp_beat_t  in_q;
  logic       in_valid_q;
  tlp_beat_t  skid_q;
  logic       skid_valid_q;
  logic       ready_q;
  logic [2:0] settle_q;

  // Decode register
  tlp_beat_t  beat_q;
  down_hdr_t  hdr_q;
  logic       down_valid_q;
  logic       cpl_valid_q;
  cfg_req_t   cfg_q;
  logic       cfg_valid_q;
  logic [1:0] route_q;
  logic [5:0] posted_q;
  logic       unsupported_q;

  assign host_beat.data = host_rx_data;
  assign host_beat.sop  = host_rx_sop;
  assign host_beat.eop  = host_rx_eop;
  assign host_beat.keep = host_rx_keep;

  // Header of the beat in the input register
  logic [31:0] dw1;
  logic [31:0] dw2;
  logic [31:0] dw3;
  logic [2:0]  fmt;
  logic [4:0]  tlp_type;
  logic [9:0]  length;
  logic [2:0]  tc;
  logic [9:0]  tag_field;
  logic [2:0]  attr_field;

  assign fmt        = in_q.data[31:29];
  assign tlp_type   = in_q.data[28:24];
  assign tc         = in_q.data[22:20];
  assign length     = in_q.data[9:0];
  assign dw1        = in_q.data[63:32];
  assign dw2        = in_q.data[95:64];
  assign dw3        = in_q.data[127:96];
  assign tag_field  = {in_q.data[23], in_q.data[19], dw1[15:8]};
  assign attr_field = {in_q.data[18], in_q.data[13:12]};

  logic is_prefix;
  logic is_message;
  logic is_memory;
  logic is_cpl_family;
  logic is_cpl;
  logic is_cfg0;
  logic is_config;
  logic cfg_function_ok;

  assign is_prefix       = fmt[2];
  assign is_message      = tlp_type[4:3] == 2'b10;
  assign is_memory       = tlp_type == 5'b00000;
  assign is_cpl_family   = tlp_type[4:1] == 4'b0101;
  assign is_cpl          = is_cpl_family && !tlp_type[0] && !fmt[0];
  assign is_cfg0         = tlp_type == 5'b00100 && !fmt[0];
  assign is_config       = tlp_type[4:1] == 4'b0010;
  assign cfg_function_ok = dw2[18:17] == 2'b00;

  // Locked completions and malformed completions are dropped like messages,
  // because a completion must never be answered. An MRd that would find the
  // non-posted queue full goes to config_shadow, which answers it at once.
  logic [1:0] sop_route;

  always_comb begin
    if (is_prefix || is_message || is_cpl_family && !is_cpl) begin
      sop_route = ROUTE_DROP;
    end else if (is_memory && (fmt[1] || !np_full)) begin
      sop_route = ROUTE_DOWN;
    end else if (is_cpl) begin
      sop_route = ROUTE_CPL;
    end else begin
      sop_route = ROUTE_CFG;
    end
  end

  // Decoded fields
  cfg_req_t    cfg_decoded;
  down_hdr_t   hdr_decoded;
  logic [11:0] refused_byte_count;
  logic [6:0]  refused_lower_addr;

  assign refused_byte_count = 12'(read_byte_count(length, dw1[3:0], dw1[7:5]));
  assign refused_lower_addr = read_lower_addr(hdr_decoded.addr[6:2], dw1[3:0]);

  assign cfg_decoded.write        = fmt[1];
  assign cfg_decoded.unsupported  = !(is_cfg0 && cfg_function_ok) && !is_memory;
  assign cfg_decoded.read_refused = is_memory;
  assign cfg_decoded.func         = is_config ? dw2[18:16] : 3'd0;
  assign cfg_decoded.reg_num      = {dw2[11:8], dw2[7:2]};
  assign cfg_decoded.first_be     = dw1[3:0];
  assign cfg_decoded.data         = is_memory ? {13'd0, refused_lower_addr, refused_byte_count} : dw3;
  assign cfg_decoded.requester_id = dw1[31:16];
  assign cfg_decoded.tag          = tag_field;
  assign cfg_decoded.tc           = tc;
  assign cfg_decoded.attr         = attr_field;

  assign hdr_decoded.write        = fmt[1];
  assign hdr_decoded.four_dw      = fmt[0];
  assign hdr_decoded.addr         = fmt[0] ? {dw2, dw3[31:2], 2'b00} : {32'd0, dw2[31:2], 2'b00};
  assign hdr_decoded.length       = length;
  assign hdr_decoded.first_be     = dw1[3:0];
  assign hdr_decoded.last_be      = dw1[7:4];
  assign hdr_decoded.requester_id = dw1[31:16];
  assign hdr_decoded.tag          = tag_field;
  assign hdr_decoded.tc           = tc;
  assign hdr_decoded.attr         = attr_field;

  // Advance from the input register
  logic [1:0] route;
  logic       out_free;
  logic       cfg_free;
  logic       advance;
  logic       in_open;
  logic       accept;
  logic       to_out;
  logic       sop_advance;

  assign route    = in_q.sop ? sop_route : route_q;
  assign out_free = !(down_valid_q || cpl_valid_q) || down_valid_q && down_ready || cpl_valid_q && cpl_ready;
  assign cfg_free = !cfg_valid_q || cfg_req_ready;

  // Beats after the first of a TLP routed to config_shadow carry payload
  // that no unsupported request needs, so they are discarded.
  always_comb begin
    case (route)
      ROUTE_DROP: advance = in_valid_q;
      ROUTE_CFG:  advance = in_valid_q && (!in_q.sop || cfg_free);
      default:    advance = in_valid_q && out_free;
    endcase
  end

  assign in_open     = !in_valid_q || advance;
  assign accept      = host_rx_valid && ready_q;
  assign to_out      = advance && (route == ROUTE_DOWN || route == ROUTE_CPL);
  assign sop_advance = advance && in_q.sop;

  // Ready falls only when the skid holds a beat, and stays low after reset
  logic skid_valid_next;
  logic settle_done_next;

  assign skid_valid_next  = skid_valid_q ? !in_open : accept && !in_open;
  assign settle_done_next = settle_q >= 3'd3;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid_q   <= 1'b0;
      skid_valid_q <= 1'b0;
      ready_q      <= 1'b0;
      settle_q     <= 3'd0;
    end else begin
      if (in_open) begin
        in_valid_q <= skid_valid_q || accept;
      end
      skid_valid_q <= skid_valid_next;
      ready_q      <= settle_done_next && !skid_valid_next;
      if (!settle_q[2]) begin
        settle_q <= settle_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_open && skid_valid_q) begin
      in_q <= skid_q;
    end else if (in_open && accept) begin
      in_q <= host_beat;
    end
    if (accept && !in_open) begin
      skid_q <= host_beat;
    end
  end

  // Decode register
  always_ff @(posedge clk) begin
    if (reset) begin
      down_valid_q  <= 1'b0;
      cpl_valid_q   <= 1'b0;
      cfg_valid_q   <= 1'b0;
      route_q       <= ROUTE_DROP;
      posted_q      <= 6'd0;
      unsupported_q <= 1'b0;
    end else begin
      down_valid_q  <= to_out && route == ROUTE_DOWN || down_valid_q && !down_ready;
      cpl_valid_q   <= to_out && route == ROUTE_CPL || cpl_valid_q && !cpl_ready;
      cfg_valid_q   <= sop_advance && route == ROUTE_CFG || cfg_valid_q && !cfg_req_ready;
      unsupported_q <= sop_advance && route == ROUTE_DROP;
      if (sop_advance) begin
        route_q <= sop_route;
      end
      if (sop_advance && route == ROUTE_DOWN && fmt[1]) begin
        posted_q <= posted_q + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (to_out) begin
      beat_q <= in_q;
    end
    if (sop_advance && route == ROUTE_DOWN) begin
      hdr_q <= hdr_decoded;
    end
    if (sop_advance && route == ROUTE_CFG) begin
      cfg_q <= cfg_decoded;
    end
  end

  assign host_rx_ready   = ready_q;
  assign cfg_req_valid   = cfg_valid_q;
  assign cfg_req         = cfg_q;
  assign down_valid      = down_valid_q;
  assign down_beat.hdr   = hdr_q;
  assign down_beat.beat  = beat_q;
  assign cpl_valid       = cpl_valid_q;
  assign cpl_beat        = beat_q;
  assign posted_accepted = posted_q;
  assign unsupported_inc = unsupported_q;

  // One decode destination at a time
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(down_valid_q && cpl_valid_q));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(skid_valid_q && ready_q));

endmodule

// Device reads to host MRd requests, one tag for each 512-byte piece.
// A read is cut at every 512-byte address boundary, and each piece takes the
// next tag in order once reassembly has announced that tag free. The piece is
// planned in one cycle and its MRd header built in the next, when tag_issue
// also tells reassembly the piece's start address and byte count.
module tag_alloc
  import psa_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  // verilator lint_off UNUSEDSIGNAL
  input  ctrl_regs_t regs,
  // verilator lint_on UNUSEDSIGNAL

  input  logic       dev_read_valid,
  output logic       dev_read_ready,
  input  dev_read_t  dev_read,

  output logic       tag_issue_valid,
  output logic [5:0] tag_issue_tag,
  output logic [8:0] tag_issue_start,
  output logic [9:0] tag_issue_bytes,

  input  logic       tag_free_valid,
  input  logic [5:0] tag_free_tag,

  output logic       mrd_valid,
  input  logic       mrd_ready,
  output tlp_beat_t  mrd_beat,

  input  logic       link_cancel
);

  // Read being split
  logic        active_q;
  logic        planned_q;
  logic [63:0] addr_q;
  logic [12:0] left_q;
  logic        first_q;
  logic [3:0]  first_be_q;
  logic [3:0]  last_be_q;

  // Planned piece
  logic [9:0]  piece_q;
  logic        last_q;
  logic [7:0]  dwords_q;

  // Tag and outputs
  logic [5:0]  next_tag_q;
  logic        tag_free_q;
  logic [21:0] timeout_q;
  logic        timeout_changed;
  logic        mrd_valid_q;
  logic [31:0] mrd_dw0_q;
  logic [31:0] mrd_dw1_q;
  logic [31:0] mrd_dw2_q;
  logic [31:0] mrd_dw3_q;
  logic        mrd_four_dw_q;
  logic        issue_valid_q;
  logic [5:0]  issue_tag_q;
  logic [8:0]  issue_start_q;
  logic [9:0]  issue_bytes_q;

  // Byte range of a new read
  logic        single;
  logic [10:0] length_dw;
  logic [1:0]  first_offset;
  logic [3:0]  end_be;
  logic [1:0]  last_index;
  logic [12:0] read_bytes;

  assign single    = dev_read.length == 10'd1;
  assign length_dw = {dev_read.length == 10'd0, dev_read.length};
  assign end_be    = single ? dev_read.first_be : dev_read.last_be;

  // A read with no byte enabled counts as one byte, as its completion does
  always_comb begin
    casez (dev_read.first_be)
      4'b???1: first_offset = 2'd0;
      4'b??10: first_offset = 2'd1;
      4'b?100: first_offset = 2'd2;
      4'b1000: first_offset = 2'd3;
      default: first_offset = 2'd0;
    endcase
    casez (end_be)
      4'b1???: last_index = 2'd3;
      4'b01??: last_index = 2'd2;
      4'b001?: last_index = 2'd1;
      default: last_index = 2'd0;
    endcase
  end

  assign read_bytes = {length_dw, 2'b00} - 13'(first_offset) - 13'(2'd3 - last_index);

  // Piece up to the next 512-byte boundary
  logic [9:0]  to_boundary;
  logic        plan_last;
  logic [9:0]  plan_piece;
  logic [7:0]  plan_dwords;

  assign to_boundary = 10'd512 - 10'(addr_q[8:0]);
  assign plan_last   = left_q <= 13'(to_boundary);
  assign plan_piece  = plan_last ? left_q[9:0] : to_boundary;
  assign plan_dwords = 8'((10'(addr_q[1:0]) + plan_piece + 10'd3) >> 2);

  // Byte enables of the piece
  logic [3:0] piece_first_be;
  logic [3:0] piece_last_be;
  logic [3:0] head_be;
  logic [3:0] tail_be;

  assign head_be = first_q ? first_be_q : 4'hF;
  assign tail_be = last_q ? last_be_q : 4'hF;

  always_comb begin
    if (dwords_q == 8'd1) begin
      piece_first_be = head_be & tail_be;
      piece_last_be  = 4'h0;
    end else begin
      piece_first_be = head_be;
      piece_last_be  = tail_be;
    end
  end

  // Handshakes
  logic take_read;
  logic issue;
  logic four_dw;

  assign dev_read_ready = !active_q && !link_cancel;
  assign take_read      = dev_read_valid && dev_read_ready;
  assign issue          = active_q && planned_q && tag_free_q && (!mrd_valid_q || mrd_ready) && !link_cancel
                        && !timeout_changed;
  assign four_dw        = addr_q[63:32] != 32'd0;

  // A change of CPL_TIMEOUT drops an announced tag in the same cycle as
  // reassembly withdraws it, and reassembly announces the tag again once the
  // new value is in force
  assign timeout_changed = regs.cpl_timeout[23:2] != timeout_q;

  always_ff @(posedge clk) begin
    timeout_q <= regs.cpl_timeout[23:2];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      active_q      <= 1'b0;
      planned_q     <= 1'b0;
      next_tag_q    <= 6'd0;
      tag_free_q    <= 1'b0;
      mrd_valid_q   <= 1'b0;
      issue_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= issue;
      if (issue) begin
        mrd_valid_q <= 1'b1;
      end else if (mrd_ready) begin
        mrd_valid_q <= 1'b0;
      end
      if (issue) begin
        next_tag_q <= next_tag_q + 6'd1;
      end
      if (timeout_changed) begin
        tag_free_q <= 1'b0;
      end else if (tag_free_valid) begin
        tag_free_q <= 1'b1;
      end else if (issue) begin
        tag_free_q <= 1'b0;
      end

      // The rest of a read is dropped when alignment cancels it
      if (link_cancel) begin
        active_q <= 1'b0;
      end else if (take_read) begin
        active_q <= 1'b1;
      end else if (issue && last_q) begin
        active_q <= 1'b0;
      end
      if (link_cancel || take_read) begin
        planned_q <= 1'b0;
      end else begin
        planned_q <= active_q && !planned_q || planned_q && !issue;
      end
    end
  end

  // Read and piece registers
  always_ff @(posedge clk) begin
    if (take_read) begin
      addr_q     <= {dev_read.addr[63:2], first_offset};
      left_q     <= read_bytes;
      first_q    <= 1'b1;
      first_be_q <= dev_read.first_be;
      last_be_q  <= end_be;
    end else if (issue) begin
      addr_q  <= {addr_q[63:9] + 55'd1, 9'd0};
      left_q  <= left_q - 13'(piece_q);
      first_q <= 1'b0;
    end
    if (active_q && !planned_q) begin
      piece_q  <= plan_piece;
      last_q   <= plan_last;
      dwords_q <= plan_dwords;
    end
  end

  // MRd header, tag field bits 7:0 hold the tag
  always_ff @(posedge clk) begin
    if (issue) begin
      mrd_four_dw_q <= four_dw;
      mrd_dw0_q     <= {2'b00, four_dw, 19'd0, 2'b00, dwords_q};
      mrd_dw1_q     <= {regs.req_id, 2'b00, next_tag_q, piece_last_be, piece_first_be};
      mrd_dw2_q     <= four_dw ? addr_q[63:32] : {addr_q[31:2], 2'b00};
      mrd_dw3_q     <= four_dw ? {addr_q[31:2], 2'b00} : 32'd0;
      issue_tag_q   <= next_tag_q;
      issue_start_q <= addr_q[8:0];
      issue_bytes_q <= piece_q;
    end
  end

  assign mrd_valid       = mrd_valid_q;
  assign mrd_beat.data   = {128'd0, mrd_dw3_q, mrd_dw2_q, mrd_dw1_q, mrd_dw0_q};
  assign mrd_beat.sop    = 1'b1;
  assign mrd_beat.eop    = 1'b1;
  assign mrd_beat.keep   = mrd_four_dw_q ? 8'h0F : 8'h07;
  assign tag_issue_valid = issue_valid_q;
  assign tag_issue_tag   = issue_tag_q;
  assign tag_issue_start = issue_start_q;
  assign tag_issue_bytes = issue_bytes_q;

  // Reassembly announces tags in the order they are issued
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !tag_free_valid || tag_free_tag == next_tag_q);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(tag_free_valid && tag_free_q));

endmodule

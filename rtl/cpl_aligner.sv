// Host completion payload to 32-byte rows of the host address.
// Each beat is rotated by (lower address dword + 5) mod 8, so that every
// payload dword lands at its row position. The low part of a rotated beat
// completes a row with the high part of the previous beat, which is kept as
// the residual. At the last beat the high part is a row of its own, so up to
// two rows leave in one cycle, and they are consecutive rows of one tag in
// different banks.
module cpl_aligner
  import psa_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         cpl_valid,
  input  tlp_beat_t    cpl_beat,

  output logic         beat_valid,
  output logic         beat_eop,
  output logic         row_a_valid,
  output logic [4:0]   row_a_index,
  output logic [1:0]   row_a_bank,
  output logic [255:0] row_a,
  output logic         row_b_valid,
  output logic [4:0]   row_b_index,
  output logic [255:0] row_b
);

  // Rotation of the beat in the decode register
  logic [2:0]   first_dword;
  logic         wrap;
  logic [2:0]   sop_shift;
  logic [2:0]   shift;
  logic [2:0]   shift_q;
  logic [1:0]   sop_bank;
  logic [255:0] rotate_1;
  logic [255:0] rotate_2;
  logic [255:0] rotated;
  logic         high_part;

  // Payload dword 0 sits at beat dword 3 and belongs at row position
  // first_dword, so a first dword below 3 pulls the header into the row
  // before the completion's first row, which is never written.
  assign first_dword = cpl_beat.data[68:66];
  assign wrap        = first_dword < 3'd3;
  assign sop_shift   = first_dword + 3'd5;
  assign shift       = cpl_beat.sop ? sop_shift : shift_q;
  assign sop_bank    = cpl_beat.data[70:69] + cpl_beat.data[73:72] - 2'(wrap);

  assign rotate_1 = shift[0] ? {cpl_beat.data[223:0], cpl_beat.data[255:224]} : cpl_beat.data;
  assign rotate_2 = shift[1] ? {rotate_1[191:0], rotate_1[255:192]} : rotate_1;
  assign rotated  = shift[2] ? {rotate_2[127:0], rotate_2[255:128]} : rotate_2;

  // Valid dwords from beat dword 8 - shift belong to the next row
  always_comb begin
    case (shift)
      3'd1:    high_part = cpl_beat.keep[7];
      3'd2:    high_part = cpl_beat.keep[6];
      3'd3:    high_part = cpl_beat.keep[5];
      3'd4:    high_part = cpl_beat.keep[4];
      3'd5:    high_part = cpl_beat.keep[3];
      3'd6:    high_part = cpl_beat.keep[2];
      3'd7:    high_part = cpl_beat.keep[1];
      default: high_part = 1'b0;
    endcase
  end

  // Stage H2
  logic         clk_rotated;
  logic [255:0] rotated_q;
  logic         valid2_q;
  logic         sop2_q;
  logic         eop2_q;
  logic         wrap2_q;
  logic         high2_q;
  logic [2:0]   shift2_q;
  logic [1:0]   sop_bank2_q;

  clock_gate u_gate_rotated (
    .clk         (clk),
    .enable      (cpl_valid),
    .test_enable (test_enable),
    .gated_clk   (clk_rotated)
  );

  always_ff @(posedge clk_rotated) begin
    rotated_q <= rotated;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid2_q <= 1'b0;
    end else begin
      valid2_q <= cpl_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_valid) begin
      sop2_q      <= cpl_beat.sop;
      eop2_q      <= cpl_beat.eop;
      wrap2_q     <= wrap;
      high2_q     <= high_part;
      shift2_q    <= shift;
      sop_bank2_q <= sop_bank;
    end
    if (cpl_valid && cpl_beat.sop) begin
      shift_q <= sop_shift;
    end
  end

  // Row merge and numbering
  logic [7:0]   residual_mask;
  logic [255:0] merged;
  logic         a_valid2;
  logic         b_valid2;
  logic [4:0]   a_index2;
  logic [4:0]   b_index2;
  logic [4:0]   next_index_q;
  logic [1:0]   a_bank2;
  logic [1:0]   bank_q;
  logic         valid3_q;
  logic         eop3_q;
  logic         a_valid3_q;
  logic         b_valid3_q;
  logic [4:0]   a_index3_q;
  logic [4:0]   b_index3_q;
  logic [1:0]   a_bank3_q;
  logic [255:0] row_a_q;
  logic [255:0] row_b_q;

  assign residual_mask = ~(8'hFF << shift2_q);

  for (genvar q = 0; q < 8; q++) begin : g_merge
    assign merged[32*q +: 32] = residual_mask[q] ? row_b_q[32*q +: 32] : rotated_q[32*q +: 32];
  end

  // Row indices count from the completion's first row and saturate, so a
  // completion too long for its tag never wraps onto its own first rows.
  assign a_valid2 = valid2_q && !(sop2_q && wrap2_q);
  assign b_valid2 = valid2_q && eop2_q && high2_q;
  assign a_index2 = sop2_q ? 5'd0 : next_index_q;
  assign a_bank2  = sop2_q ? sop_bank2_q : bank_q + 2'd1;

  always_comb begin
    if (sop2_q) begin
      b_index2 = wrap2_q ? 5'd0 : 5'd1;
    end else if (next_index_q == 5'd31) begin
      b_index2 = 5'd31;
    end else begin
      b_index2 = next_index_q + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid2_q) begin
      next_index_q <= b_index2;
      bank_q       <= a_bank2;
    end
  end

  // Stage H3, where the rows meet the banks
  logic clk_rows;

  clock_gate u_gate_rows (
    .clk         (clk),
    .enable      (valid2_q),
    .test_enable (test_enable),
    .gated_clk   (clk_rows)
  );

  always_ff @(posedge clk_rows) begin
    row_a_q <= merged;
    row_b_q <= rotated_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid3_q   <= 1'b0;
      a_valid3_q <= 1'b0;
      b_valid3_q <= 1'b0;
    end else begin
      valid3_q   <= valid2_q;
      a_valid3_q <= a_valid2;
      b_valid3_q <= b_valid2;
    end
  end

  always_ff @(posedge clk) begin
    if (valid2_q) begin
      eop3_q     <= eop2_q;
      a_index3_q <= a_index2;
      b_index3_q <= b_index2;
      a_bank3_q  <= a_bank2;
    end
  end

  assign beat_valid  = valid3_q;
  assign beat_eop    = eop3_q;
  assign row_a_valid = a_valid3_q;
  assign row_a_index = a_index3_q;
  assign row_a_bank  = a_bank3_q;
  assign row_a       = row_a_q;
  assign row_b_valid = b_valid3_q;
  assign row_b_index = b_index3_q;
  assign row_b       = row_b_q;

endmodule

// Eight-entry asynchronous FIFO with Gray pointers
module async_fifo #(
  parameter int WIDTH = 17
) (
  input  logic             test_enable,

  input  logic             wr_clk,
  input  logic             wr_reset,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic [3:0]       wr_pointer,
  output logic [3:0]       wr_read_pointer,

  input  logic             rd_clk,
  input  logic             rd_reset,
  input  logic             rd_flush,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int bit_index = 2; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index + 1] ^ value[bit_index];
    end
    return result;
  endfunction

  // Write side
  logic [3:0] wr_bin_q;
  logic [3:0] wr_gray_q;
  logic [3:0] rd_gray_wr;
  logic       push;
  logic [3:0] wr_bin_next;

  assign wr_ready = ~wr_reset & (wr_gray_q != {~rd_gray_wr[3:2], rd_gray_wr[1:0]});
  assign push = wr_valid & wr_ready;
  assign wr_bin_next = wr_bin_q + 4'd1;

  always_ff @(posedge wr_clk) begin
    if (wr_reset) begin
      wr_bin_q <= '0;
      wr_gray_q <= '0;
    end else if (push) begin
      wr_bin_q <= wr_bin_next;
      wr_gray_q <= to_gray(wr_bin_next);
    end
  end

  // Both pointers as the write side sees them
  assign wr_pointer      = wr_bin_q;
  assign wr_read_pointer = from_gray(rd_gray_wr);

  // Storage, one gated clock per entry
  logic [8*WIDTH-1:0] entries;

  for (genvar slot = 0; slot < 8; slot++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    clock_gate u_entry_gate (
      .clk         (wr_clk),
      .enable      (push & (wr_bin_q[2:0] == slot)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= wr_data;
    end

    assign entries[slot*WIDTH +: WIDTH] = entry_q;
  end

  // Read side
  logic [3:0] rd_bin_q;
  logic [3:0] rd_gray_q;
  logic [3:0] wr_gray_rd;
  logic       pop;
  logic [3:0] rd_bin_next;

  assign rd_valid = ~rd_reset & (rd_gray_q != wr_gray_rd);
  assign pop = rd_valid & rd_ready;
  assign rd_bin_next = rd_bin_q + 4'd1;
  assign rd_data = entries[rd_bin_q[2:0]*WIDTH +: WIDTH];

  always_ff @(posedge rd_clk) begin
    if (rd_reset) begin
      rd_bin_q <= '0;
      rd_gray_q <= '0;
    end else if (rd_flush) begin
      rd_bin_q <= from_gray(wr_gray_rd);
      rd_gray_q <= wr_gray_rd;
    end else if (pop) begin
      rd_bin_q <= rd_bin_next;
      rd_gray_q <= to_gray(rd_bin_next);
    end
  end

  // Pointer crossings, straight from the Gray registers
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_sync
    sync_cell u_sync_wr_gray (
      .clk   (rd_clk),
      .reset (rd_reset),
      .d     (wr_gray_q[bit_index]),
      .q     (wr_gray_rd[bit_index])
    );

    sync_cell u_sync_rd_gray (
      .clk   (wr_clk),
      .reset (wr_reset),
      .d     (rd_gray_q[bit_index]),
      .q     (rd_gray_wr[bit_index])
    );
  end

endmodule

// Device reads in arrival order, each held until the device writes received before it are sent
module device_request_queue
  import psa_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        link_cancel,

  input  logic        msg_read,
  input  logic [63:0] msg_word,
  input  logic [9:0]  msg_length,
  input  logic [3:0]  msg_first_be,
  input  logic [3:0]  msg_last_be,

  input  logic        write_staged,
  input  logic        write_sent,

  output logic        dev_read_valid,
  input  logic        dev_read_ready,
  output dev_read_t   dev_read,

  output logic [3:0]  free_requests,
  output logic        request_free
);

  // Writes staged but not yet sent, never more than the 16 header credits
  logic [4:0] writes_pending_q;
  logic [4:0] writes_ahead;

  assign writes_ahead = writes_pending_q + {4'h0, write_staged} - {4'h0, write_sent};

  always_ff @(posedge clk) begin
    if (reset) begin
      writes_pending_q <= '0;
    end else begin
      writes_pending_q <= writes_ahead;
    end
  end

  // Entries
  logic [3:0]  write_ptr_q;
  logic [3:0]  read_ptr_q;
  logic        push;
  logic        pop;
  logic        empty;
  dev_read_t   read_in;
  logic [8*$bits(dev_read_t)-1:0] reads_flat;
  logic [4:0]  ahead_q [8];

  assign empty = write_ptr_q == read_ptr_q;
  assign push = msg_read & ~link_cancel & (free_requests != '0);

  assign read_in.addr = msg_word;
  assign read_in.length = msg_length;
  assign read_in.first_be = msg_first_be;
  assign read_in.last_be = msg_last_be;

  for (genvar slot = 0; slot < 8; slot++) begin : g_entry
    logic      slot_clk;
    dev_read_t slot_q;
    logic      slot_push;

    assign slot_push = push & (write_ptr_q[2:0] == slot);

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_push),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= read_in;
    end

    assign reads_flat[slot*$bits(dev_read_t) +: $bits(dev_read_t)] = slot_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        ahead_q[slot] <= '0;
      end else if (slot_push) begin
        ahead_q[slot] <= writes_ahead;
      end else if (write_sent & (ahead_q[slot] != '0)) begin
        ahead_q[slot] <= ahead_q[slot] - 5'd1;
      end
    end
  end

  assign dev_read = reads_flat[read_ptr_q[2:0]*$bits(dev_read_t) +: $bits(dev_read_t)];
  assign dev_read_valid = ~empty & ~link_cancel & (ahead_q[read_ptr_q[2:0]] == '0);
  assign pop = dev_read_valid & dev_read_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      request_free <= 1'b0;
    end else begin
      request_free <= pop;
      if (push) begin
        write_ptr_q <= write_ptr_q + 4'd1;
      end
      if (link_cancel) begin
        read_ptr_q <= write_ptr_q;
      end else if (pop) begin
        read_ptr_q <= read_ptr_q + 4'd1;
      end
    end
  end

  assign free_requests = 4'd8 - (write_ptr_q - read_ptr_q);

  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(write_sent && writes_pending_q == '0 && !write_staged));

endmodule

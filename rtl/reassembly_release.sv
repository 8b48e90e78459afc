// In-order release of closed tags as read_row, one bank read at a time.
// The head tag leaves once it is closed and every host posted write stamped
// on it has been sent. Its row range is read from the tag state, then its rows
// are read in address order, and a bank busy with a write makes the read wait.
module reassembly_release
  import psa_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,
  input  logic             link_cancel,
  input  logic [5:0]       posted_accepted,
  input  logic [5:0]       posted_sent,

  input  logic             head_valid,
  input  logic [5:0]       head_tag,
  input  logic             head_closed,
  input  logic             head_timed_out,
  input  logic [1:0]       head_status,
  input  logic [5:0]       head_stamp,
  input  logic             head_cancelled,
  input  logic             head_in_pipe,
  output logic             free,

  output logic             range_request,
  input  logic             range_grant,
  input  logic [8:0]       range_start,
  input  logic [9:0]       range_total,

  output logic             read_request,
  output logic [1:0]       read_bank,
  output logic [7:0]       read_addr,
  input  logic             read_grant,
  input  logic [3:0][255:0] bank_data,

  output logic             read_row_valid,
  input  logic             read_row_ready,
  output read_row_t        read_row
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_POSTED,
    RANGE,
    SEND
  } state_t;

  state_t     state_q;
  logic [1:0] status_q;
  logic [5:0] stamp_q;
  logic [3:0] row_q;
  logic [3:0] last_row_q;
  logic       first_q;
  logic       in_flight_q;
  logic       flight_first_q;
  logic       flight_last_q;
  logic [1:0] flight_bank_q;
  logic [1:0] flight_status_q;
  logic       out_valid_q;

  // Rows held at the output, counting one on its way from a bank
  logic       take;
  logic [1:0] rows_held;
  logic       spare_valid_q;

  assign take      = out_valid_q && read_row_ready;
  assign rows_held = 2'(out_valid_q) + 2'(spare_valid_q) + 2'(in_flight_q) - 2'(take);

  // Release decision from flops. The posted counts wrap, so the head goes
  // once no more writes are waiting than were accepted after its stamp.
  // The counts are sampled a cycle early to keep posted_accepted's wide
  // fan-out off this path. That can only delay a release, because writes
  // sent by then stay sent.
  logic       head_ready;
  logic [5:0] accepted_q;
  logic [5:0] posted_waiting_q;
  logic [5:0] posted_since_stamp;
  logic       posted_done;
  logic       last_read;
  logic [3:0] range_last_row;

  always_ff @(posedge clk) begin
    accepted_q       <= posted_accepted;
    posted_waiting_q <= posted_accepted - posted_sent;
  end

  assign head_ready         = head_valid && head_closed && !head_in_pipe;
  assign posted_since_stamp = accepted_q - stamp_q;
  assign posted_done        = posted_waiting_q <= posted_since_stamp;
  assign range_last_row     = 4'((10'(range_start) + range_total - 10'd1) >> 5);

  assign read_bank    = row_q[1:0] + head_tag[1:0];
  assign read_addr    = {head_tag, row_q[3:2]};
  assign read_request = state_q == SEND && rows_held < 2'd2 && !link_cancel;
  assign last_read    = read_grant && row_q == last_row_q;

  always_comb begin
    free          = 1'b0;
    range_request = 1'b0;
    case (state_q)
      IDLE:        free = head_ready && head_cancelled;
      WAIT_POSTED: begin
        free          = head_cancelled;
        range_request = !head_cancelled && posted_done && !link_cancel;
      end
      SEND:        free = last_read;
      default:     free = 1'b0;
    endcase
  end

  // A read of a timed-out tag waits for the posted writes accepted so far,
  // since no completion closed it.
  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= IDLE;
    end else if (link_cancel && state_q != IDLE) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (head_ready && !head_cancelled && !link_cancel) begin
            state_q <= WAIT_POSTED;
          end
        end
        WAIT_POSTED: begin
          if (head_cancelled) begin
            state_q <= IDLE;
          end else if (range_request && range_grant) begin
            state_q <= RANGE;
          end
        end
        RANGE:   state_q <= SEND;
        default: begin
          if (last_read) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == IDLE) begin
      status_q <= head_status;
      stamp_q  <= head_timed_out ? posted_accepted : head_stamp;
    end
    if (state_q == RANGE) begin
      row_q      <= range_start[8:5];
      last_row_q <= range_last_row;
      first_q    <= 1'b1;
    end else if (read_grant) begin
      row_q   <= row_q + 4'd1;
      first_q <= 1'b0;
    end
    if (read_grant) begin
      flight_first_q  <= first_q;
      flight_last_q   <= row_q == last_row_q;
      flight_bank_q   <= read_bank;
      flight_status_q <= status_q;
    end
  end

  // Two-row output buffer. link_tx reads the words of the row at the head in
  // place and takes it after the last one, so the next row waits in the spare
  // register, and a read is issued while fewer than two rows are held or on
  // their way. link_cancel withdraws rows that link_tx has not taken,
  // because the message they belong to is abandoned at alignment.
  logic       head_load;
  logic       spare_load;
  logic       clk_head;
  logic       clk_spare;
  read_row_t  landing;
  read_row_t  head_row_q;
  read_row_t  spare_row_q;

  assign head_load  = (!out_valid_q || take) && (spare_valid_q || in_flight_q);
  assign spare_load = in_flight_q && (spare_valid_q || out_valid_q && !take);

  assign landing.data   = bank_data[flight_bank_q];
  assign landing.first  = flight_first_q;
  assign landing.last   = flight_last_q;
  assign landing.status = flight_status_q;

  always_ff @(posedge clk) begin
    if (reset || link_cancel) begin
      in_flight_q   <= 1'b0;
      out_valid_q   <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      in_flight_q   <= read_grant;
      out_valid_q   <= head_load || out_valid_q && !take;
      spare_valid_q <= spare_load || spare_valid_q && !head_load;
    end
  end

  clock_gate u_gate_head (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (clk_head)
  );

  clock_gate u_gate_spare (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (test_enable),
    .gated_clk   (clk_spare)
  );

  always_ff @(posedge clk_head) begin
    head_row_q <= spare_valid_q ? spare_row_q : landing;
  end

  always_ff @(posedge clk_spare) begin
    spare_row_q <= landing;
  end

  assign read_row_valid = out_valid_q;
  assign read_row       = head_row_q;

  // A row never lands on a full buffer
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(in_flight_q && spare_valid_q && !take));

endmodule

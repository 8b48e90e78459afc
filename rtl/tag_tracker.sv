// Tag flags, completion timeout, cancellation and tag announcement.
// Tags are issued and released in order, so the busy tags form one run from
// the head (next to release) to the issue pointer. Timeout and cancellation
// are kept as counts of tags from the head, which the release decision and
// the completion check compare against. Only open, status and the posted
// stamp are kept for each tag.
module tag_tracker
  import psa_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic [21:0] tick_period,
  input  logic [5:0]  posted_accepted,

  input  logic        issue_valid,
  input  logic [5:0]  issue_tag,
  input  logic        close_valid,
  input  logic [5:0]  close_tag,
  input  logic [1:0]  close_status,
  input  logic        free,

  input  logic [5:0]  lookup_tag,
  output logic        lookup_open,

  input  logic        announce_hold,
  output logic        tag_free_valid,
  output logic [5:0]  tag_free_tag,

  output logic        head_valid,
  output logic [5:0]  head_tag,
  output logic        head_closed,
  output logic        head_timed_out,
  output logic [1:0]  head_status,
  output logic [5:0]  head_stamp,
  output logic        head_cancelled,

  input  logic        link_cancel,
  output logic        cancel_done
);

  // Tags in flight
  logic [6:0]  head_q;
  logic [6:0]  issue_q;
  logic [6:0]  busy_count;

  assign busy_count = issue_q - head_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_q  <= 7'd0;
      issue_q <= 7'd0;
    end else begin
      if (free) begin
        head_q <= head_q + 7'd1;
      end
      if (issue_valid) begin
        issue_q <= issue_q + 7'd1;
      end
    end
  end

  // Flags of each tag
  logic [63:0] open_q;
  logic [1:0]  status_q [64];
  logic [5:0]  stamp_q [64];

  always_ff @(posedge clk) begin
    if (reset) begin
      open_q <= 64'd0;
    end else begin
      for (int t = 0; t < 64; t++) begin
        if (issue_valid && issue_tag == 6'(t)) begin
          open_q[t] <= 1'b1;
        end else if (close_valid && close_tag == 6'(t)) begin
          open_q[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 64; t++) begin
      if (close_valid && close_tag == 6'(t)) begin
        status_q[t] <= close_status;
        stamp_q[t]  <= posted_accepted;
      end
    end
  end

  // Timeout prescaler, one tick every period_q cycles, where period_q is
  // CPL_TIMEOUT[23:2] as in force
  logic [21:0] period_q;
  logic        period_wanted;
  logic        period_load;
  logic [21:0] prescale_q;
  logic [21:0] prescale_next;
  logic        tick;
  logic [2:0]  startup_q;
  logic        startup_done;
  logic        pending_q;
  logic        all_expired;

  assign prescale_next = prescale_q + 22'd1;
  assign tick          = prescale_next >= period_q;
  assign startup_done  = startup_q == 3'd5;

  // A new CPL_TIMEOUT is taken only once every busy tag has timed out or none
  // is busy, so that each tag counts with the value in force at its issue,
  // and no tag is announced meanwhile. Reset loads the register's reset value
  // through the port, so the start-up wait follows it whatever is written
  // during the wait.
  assign period_wanted = tick_period != period_q;
  assign period_load   = period_wanted && startup_done && !pending_q && all_expired;

  always_ff @(posedge clk) begin
    if (reset || period_load) begin
      period_q <= tick_period;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      prescale_q <= 22'd0;
      startup_q  <= 3'd0;
    end else begin
      prescale_q <= tick ? 22'd0 : prescale_next;
      if (tick && !startup_done) begin
        startup_q <= startup_q + 3'd1;
      end
    end
  end

  // Ages as boundaries. At every tick we note how many tags are busy, and a
  // tag issued before the note taken four ticks earlier has now seen its
  // fifth tick and is timed out. Every count shrinks by one when the head
  // is freed, since it counts from the head. We wait for the fifth tick
  // because the first one can come in the cycle after the issue, so four
  // would end a tag after only 3/4 of CPL_TIMEOUT.
  logic [6:0] expired_q;
  logic [6:0] mark1_q;
  logic [6:0] mark2_q;
  logic [6:0] mark3_q;
  logic [6:0] mark4_q;
  logic [6:0] cancel_q;

  assign all_expired = expired_q == busy_count;

  function automatic logic [6:0] less_freed(input logic [6:0] count, input logic freed);
    less_freed = count != 7'd0 && freed ? count - 7'd1 : count;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      expired_q <= 7'd0;
      mark1_q   <= 7'd0;
      mark2_q   <= 7'd0;
      mark3_q   <= 7'd0;
      mark4_q   <= 7'd0;
      cancel_q  <= 7'd0;
    end else begin
      if (tick) begin
        expired_q <= less_freed(mark4_q, free);
        mark4_q   <= less_freed(mark3_q, free);
        mark3_q   <= less_freed(mark2_q, free);
        mark2_q   <= less_freed(mark1_q, free);
        mark1_q   <= busy_count - 7'(free);
      end else begin
        expired_q <= less_freed(expired_q, free);
        mark4_q   <= less_freed(mark4_q, free);
        mark3_q   <= less_freed(mark3_q, free);
        mark2_q   <= less_freed(mark2_q, free);
        mark1_q   <= less_freed(mark1_q, free);
      end

      // Every tag busy while link_cancel is high is drained unsent
      if (link_cancel) begin
        cancel_q <= busy_count + 7'(issue_valid) - 7'(free);
      end else begin
        cancel_q <= less_freed(cancel_q, free);
      end
    end
  end

  // Completion check. A timed-out tag keeps its open bit after the release
  // frees it, so only tags still between the head and the issue pointer count.
  logic [5:0] lookup_distance;

  assign lookup_distance = lookup_tag - head_q[5:0];
  assign lookup_open     = open_q[lookup_tag] && 7'(lookup_distance) >= expired_q
                        && 7'(lookup_distance) < busy_count;

  // Head of the release order
  logic head_open;

  assign head_tag       = head_q[5:0];
  assign head_open      = open_q[head_tag];
  assign head_valid     = busy_count != 7'd0;
  assign head_closed    = !head_open || expired_q != 7'd0;
  assign head_timed_out = head_open;
  assign head_status    = head_open ? READ_TIMEOUT : status_q[head_tag];
  assign head_stamp     = stamp_q[head_tag];
  assign head_cancelled = cancel_q != 7'd0;

  // Announcement. One tag at a time is offered to tag_alloc, and only while
  // reassembly can take its issue at once. After reset nothing is offered
  // for five ticks, so that late completions of older tags are dropped. A
  // change of CPL_TIMEOUT withdraws an offered tag that has not been issued,
  // in the same cycle as tag_alloc drops it, and the tag is offered again
  // once the new value is in force.
  logic       announce;
  logic       free_valid_q;
  logic [5:0] free_tag_q;
  logic       cancel_done_q;

  assign announce = !pending_q && !announce_hold && !busy_count[6] && startup_done && !period_wanted;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_q     <= 1'b0;
      free_valid_q  <= 1'b0;
      cancel_done_q <= 1'b0;
    end else begin
      free_valid_q  <= announce;
      cancel_done_q <= link_cancel;
      if (announce) begin
        pending_q <= 1'b1;
      end else if (issue_valid || period_wanted) begin
        pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (announce) begin
      free_tag_q <= issue_q[5:0];
    end
  end

  assign tag_free_valid = free_valid_q;
  assign tag_free_tag   = free_tag_q;
  assign cancel_done    = cancel_done_q;

  assert property (@(posedge clk) disable iff (reset !== 1'b0) !issue_valid || issue_tag == issue_q[5:0]);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !issue_valid || pending_q);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !free || head_valid);

endmodule

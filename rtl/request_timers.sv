// Request timers: one entry per host non-posted request forwarded to the
// device, found again by entry number and generation when the device answers.
// A configuration write that outlives CRS_THRESHOLD asks for a CRS
// completion, and the entry changes state only when host_tx_mux grants it, so
// the device's answer and the CRS can never both reach the host. Retries of a
// write still in flight get CRS here, and the first retry after the answer
// gets the status that the device gave the original.
module request_timers
  import psa_pkg::*;
#(
  parameter int TIMER_COUNT = 32
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,
  input  logic [15:0]            block_id,
  input  logic [23:0]            crs_threshold,
  input  logic [23:0]            cpl_timeout,

  // Allocation by the request path
  output logic                   free_valid,
  output logic [ENTRY_WIDTH-1:0] free_entry,
  output logic                   free_gen,
  input  logic                   alloc_valid,
  input  timer_info_t            alloc_info,
  input  logic [9:0]             alloc_reg_num,
  input  logic [31:0]            alloc_data,
  input  logic [3:0]             alloc_first_be,

  // Configuration write at the head of the non-posted queue
  input  logic                   check_valid,
  input  logic                   check_func,
  input  logic [9:0]             check_reg_num,
  input  logic [31:0]            check_data,
  input  logic [3:0]             check_first_be,
  input  logic [15:0]            check_requester_id,
  input  logic [9:0]             check_tag,
  input  logic [2:0]             check_tc,
  input  logic [2:0]             check_attr,
  output logic                   check_new,
  output logic                   check_answered,

  // Completions of the timers
  output logic                   timer_cpl_valid,
  input  logic                   timer_cpl_ready,
  output tlp_beat_t              timer_cpl_beat,

  // Device answers through the splitter
  input  logic                   claim_valid,
  input  logic [ENTRY_WIDTH-1:0] claim_entry,
  input  logic                   claim_gen,
  input  logic [1:0]             claim_status,
  output logic                   claim_ok,
  output timer_info_t            claim_info,
  input  logic                   answer_done,
  input  logic [ENTRY_WIDTH-1:0] answer_entry,

  input  logic                   link_up,
  input  logic                   link_cancel,
  output logic                   cancel_done,
  output logic                   dev_cpl_drop_inc
);

  localparam int SLOTS = 1 << ENTRY_WIDTH;

  typedef enum logic [2:0] {
    FREE,
    PENDING,
    CRS_WANTED,
    CRS_SENT,
    ANSWER_SENDING,
    ANSWERED,
    CANCEL_WANTED
  } entry_state_t;

  // Lowest set bit by a binary tree, so the depth grows with log2 of the width
  function automatic logic [ENTRY_WIDTH:0] first_set(input logic [SLOTS-1:0] bits);
    logic [ENTRY_WIDTH-1:0] index [SLOTS];
    logic                   found [SLOTS];
    for (int slot = 0; slot < SLOTS; slot++) begin
      index[slot] = ENTRY_WIDTH'(slot);
      found[slot] = bits[slot];
    end
    for (int width = SLOTS / 2; width >= 1; width = width / 2) begin
      for (int node = 0; node < width; node++) begin
        index[node] = found[2*node] ? index[2*node] : index[2*node+1];
        found[node] = found[2*node] | found[2*node+1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // Entries
  entry_state_t state      [TIMER_COUNT];
  entry_state_t next_state [TIMER_COUNT];
  logic         gen        [TIMER_COUNT];
  timer_info_t  info       [TIMER_COUNT];
  logic [9:0]   reg_num    [TIMER_COUNT];
  logic [35:0]  write_key  [TIMER_COUNT];
  logic [1:0]   status     [TIMER_COUNT];
  logic [TIMER_COUNT-1:0] expired;
  logic [TIMER_COUNT-1:0] counting;
  logic [TIMER_COUNT-1:0] age_load;
  logic [TIMER_COUNT-1:0] alloc_hit;
  logic [TIMER_COUNT-1:0] claim_hit;
  logic [TIMER_COUNT-1:0] absorb_hit;
  logic [TIMER_COUNT-1:0] grant_hit;
  logic [TIMER_COUNT-1:0] answer_hit;
  logic [TIMER_COUNT-1:0] retry_hit;

  // Picks
  logic [SLOTS-1:0]       free_bits;
  logic [SLOTS-1:0]       want_bits;
  logic [SLOTS-1:0]       slot_onehot;
  logic [ENTRY_WIDTH:0]   free_pick;
  logic [ENTRY_WIDTH:0]   want_pick;
  logic                   want_valid;
  logic [ENTRY_WIDTH-1:0] want_entry;

  // Retry match
  logic [SLOTS-1:0]       live_match;
  logic [SLOTS-1:0]       answered_match;
  logic [ENTRY_WIDTH:0]   answered_pick;
  logic                   match_valid;
  logic                   match_live;
  logic                   match_answered;
  logic [ENTRY_WIDTH-1:0] match_entry;
  logic                   retry_answer;
  logic                   retry_success;
  logic [1:0]             answered_status;
  logic [2:0]             retry_status;

  // Entry contents
  timer_info_t            alloc_entry;
  logic [15:0]            alloc_key_high;

  // Shared entry read
  logic [ENTRY_WIDTH-1:0] read_entry;
  logic                   read_in_range;
  timer_info_t            read_info;
  entry_state_t           read_state;
  logic                   read_gen;

  // Claim outcome
  logic                   slot_granted;
  logic                   claim_matches;
  logic                   claim_take;
  logic                   claim_absorb;

  // Completion slot
  logic                   slot_valid;
  logic                   slot_from_entry;
  logic [ENTRY_WIDTH-1:0] slot_entry;
  logic [2:0]             slot_status;
  logic [15:0]            slot_completer;
  logic [15:0]            slot_requester;
  logic [9:0]             slot_tag;
  logic [2:0]             slot_tc;
  logic [2:0]             slot_attr;
  logic [6:0]             slot_lower_addr;
  logic [11:0]            slot_byte_count;
  logic                   entry_load;
  logic [31:0]            header0;
  logic [31:0]            header1;
  logic [31:0]            header2;
  logic                   any_live;
  logic                   pick_gen;
  logic                   alloc_last;

  // Shared read port, the claim first
  assign read_entry    = claim_valid ? claim_entry : want_entry;
  assign read_in_range = (32'(read_entry) < TIMER_COUNT);

  always_comb begin
    read_info  = '0;
    read_state = FREE;
    read_gen   = 1'b0;
    for (int entry = 0; entry < TIMER_COUNT; entry++) begin
      if (read_entry == ENTRY_WIDTH'(entry)) begin
        read_info  = info[entry];
        read_state = state[entry];
        read_gen   = gen[entry];
      end
    end
    if (read_info.cfg_write) begin
      read_info.lower_addr = 7'd0;
      read_info.byte_count = 13'd4;
    end
  end

  // Claim by the splitter. A CRS granted in the same cycle wins, and the
  // answer is then only noted for the retry.
  assign slot_granted  = timer_cpl_valid & timer_cpl_ready & slot_from_entry;
  assign claim_matches = claim_valid & read_in_range & (read_gen == claim_gen);
  assign claim_take    = claim_matches
                       & ((read_state == PENDING)
                       | (read_state == CRS_WANTED & ~(slot_granted & slot_entry == claim_entry)));
  assign claim_absorb  = claim_matches
                       & ((read_state == CRS_SENT)
                       | (read_state == CRS_WANTED & slot_granted & slot_entry == claim_entry));
  assign claim_ok   = claim_take;
  assign claim_info = read_info;

  always_ff @(posedge clk) begin
    if (reset) begin
      dev_cpl_drop_inc <= 1'b0;
    end else begin
      dev_cpl_drop_inc <= claim_valid & ~claim_take & ~claim_absorb;
    end
  end

  // Per-entry events
  always_comb begin
    for (int entry = 0; entry < TIMER_COUNT; entry++) begin
      alloc_hit[entry]  = alloc_valid & (free_entry == ENTRY_WIDTH'(entry));
      claim_hit[entry]  = (claim_take | claim_absorb) & (claim_entry == ENTRY_WIDTH'(entry));
      absorb_hit[entry] = claim_absorb & (claim_entry == ENTRY_WIDTH'(entry));
      grant_hit[entry]  = slot_granted & (slot_entry == ENTRY_WIDTH'(entry));
      answer_hit[entry] = answer_done & (answer_entry == ENTRY_WIDTH'(entry));
      retry_hit[entry]  = retry_answer & retry_success & (match_entry == ENTRY_WIDTH'(entry));
    end
  end

  // Entry state
  always_comb begin
    for (int entry = 0; entry < TIMER_COUNT; entry++) begin
      next_state[entry] = state[entry];
      case (state[entry])
        FREE: begin
          if (alloc_hit[entry]) begin
            next_state[entry] = PENDING;
          end
        end
        PENDING: begin
          if (claim_hit[entry]) begin
            next_state[entry] = ANSWER_SENDING;
          end else if (link_cancel) begin
            next_state[entry] = CANCEL_WANTED;
          end else if (expired[entry] && info[entry].cfg_write) begin
            next_state[entry] = CRS_WANTED;
          end
        end
        CRS_WANTED: begin
          if (claim_hit[entry] && !grant_hit[entry]) begin
            next_state[entry] = ANSWER_SENDING;
          end else if (grant_hit[entry] && link_cancel) begin
            next_state[entry] = FREE;
          end else if (grant_hit[entry] && claim_hit[entry]) begin
            next_state[entry] = ANSWERED;
          end else if (grant_hit[entry]) begin
            next_state[entry] = CRS_SENT;
          end else if (link_cancel) begin
            next_state[entry] = CANCEL_WANTED;
          end
        end
        CRS_SENT: begin
          if (link_cancel) begin
            next_state[entry] = FREE;
          end else if (claim_hit[entry]) begin
            next_state[entry] = ANSWERED;
          end
        end
        ANSWER_SENDING: begin
          if (answer_hit[entry]) begin
            next_state[entry] = FREE;
          end
        end
        ANSWERED: begin
          if (link_cancel || retry_hit[entry] || expired[entry]) begin
            next_state[entry] = FREE;
          end
        end
        CANCEL_WANTED: begin
          if (grant_hit[entry]) begin
            next_state[entry] = FREE;
          end
        end
        default: begin
          next_state[entry] = FREE;
        end
      endcase
    end
  end

  // Each return to FREE flips the generation, so a late answer never
  // matches the next request in the entry
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < TIMER_COUNT; entry++) begin
      if (reset) begin
        state[entry] <= FREE;
        gen[entry]   <= 1'b0;
      end else begin
        state[entry] <= next_state[entry];
        if (next_state[entry] == FREE && state[entry] != FREE) begin
          gen[entry] <= ~gen[entry];
        end
      end
    end
  end

  // A configuration write has no use for the lower address and byte count,
  // so their 20 bits hold the low part of its data, and only the rest of the
  // data and the byte enables take flops of their own. The shared read puts
  // the write's fixed values back.
  always_comb begin
    alloc_entry = alloc_info;
    if (alloc_info.cfg_write) begin
      {alloc_entry.byte_count, alloc_entry.lower_addr} = alloc_data[19:0];
    end
  end

  assign alloc_key_high = {alloc_first_be, alloc_data[31:20]};

  // Request information and age, each on its own gated clock
  for (genvar entry = 0; entry < TIMER_COUNT; entry++) begin : g_entry
    logic        info_clk;
    logic        age_clk;
    timer_info_t info_q;
    logic [9:0]  reg_num_q;
    logic [15:0] key_high_q;
    logic [23:0] time_left_q;

    clock_gate u_info_gate (
      .clk         (clk),
      .enable      (alloc_hit[entry]),
      .test_enable (test_enable),
      .gated_clk   (info_clk)
    );

    always_ff @(posedge info_clk) begin
      info_q     <= alloc_entry;
      reg_num_q  <= alloc_reg_num;
      key_high_q <= alloc_key_high;
    end

    // The age counts down from CRS_THRESHOLD after allocation. The grant of
    // the CRS loads CPL_TIMEOUT, which runs once the answer arrives, so no
    // claim sits on the path to these flops.
    assign age_load[entry] = alloc_hit[entry] | (grant_hit[entry] & state[entry] == CRS_WANTED);
    assign counting[entry] = ((state[entry] == PENDING & info_q.cfg_write)
                           | (state[entry] == ANSWERED)) & ~expired[entry];
    assign expired[entry]  = (time_left_q == 24'd0);

    clock_gate u_age_gate (
      .clk         (clk),
      .enable      (age_load[entry] | counting[entry]),
      .test_enable (test_enable),
      .gated_clk   (age_clk)
    );

    always_ff @(posedge age_clk) begin
      if (age_load[entry]) begin
        time_left_q <= (state[entry] == FREE) ? crs_threshold : cpl_timeout;
      end else begin
        time_left_q <= time_left_q - 24'd1;
      end
    end

    // Device status of an answer kept for the retry
    logic [1:0] status_q;

    always_ff @(posedge clk) begin
      if (absorb_hit[entry]) begin
        status_q <= claim_status;
      end
    end

    assign info[entry]      = info_q;
    assign reg_num[entry]   = reg_num_q;
    assign write_key[entry] = {key_high_q, info_q.byte_count, info_q.lower_addr};
    assign status[entry]    = status_q;
  end

  // Free entry for the next allocation. Every forwarded request is at least
  // two words long, so allocations are two cycles apart and the pick never
  // offers the entry taken in the cycle before.
  always_comb begin
    free_bits   = '0;
    want_bits   = '0;
    slot_onehot = '0;
    slot_onehot[slot_entry] = slot_valid & slot_from_entry;
    for (int entry = 0; entry < TIMER_COUNT; entry++) begin
      free_bits[entry] = (state[entry] == FREE);
      want_bits[entry] = (state[entry] == CRS_WANTED) | (state[entry] == CANCEL_WANTED);
    end
    want_bits = want_bits & ~slot_onehot;
  end

  assign free_pick = first_set(free_bits);
  assign want_pick = first_set(want_bits);

  always_comb begin
    pick_gen = 1'b0;
    for (int entry = 0; entry < TIMER_COUNT; entry++) begin
      if (free_pick[ENTRY_WIDTH-1:0] == ENTRY_WIDTH'(entry)) begin
        pick_gen = gen[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_valid <= 1'b0;
      want_valid <= 1'b0;
    end else begin
      free_valid <= free_pick[ENTRY_WIDTH];
      want_valid <= want_pick[ENTRY_WIDTH];
    end
  end

  always_ff @(posedge clk) begin
    free_entry <= free_pick[ENTRY_WIDTH-1:0];
    want_entry <= want_pick[ENTRY_WIDTH-1:0];
    free_gen   <= pick_gen;
  end

  // Retry match on requester ID, function, register number, data and byte
  // enables
  always_comb begin
    live_match     = '0;
    answered_match = '0;
    for (int entry = 0; entry < TIMER_COUNT; entry++) begin
      if (info[entry].cfg_write
          && info[entry].requester_id == check_requester_id
          && info[entry].func == check_func
          && reg_num[entry] == check_reg_num
          && write_key[entry] == {check_first_be, check_data}) begin
        live_match[entry]     = (state[entry] == PENDING) | (state[entry] == CRS_WANTED)
                              | (state[entry] == CRS_SENT) | (state[entry] == CANCEL_WANTED);
        answered_match[entry] = (state[entry] == ANSWERED);
      end
    end
  end

  assign answered_pick = first_set(answered_match);

  always_ff @(posedge clk) begin
    if (reset) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= check_valid & ~check_answered & ~alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    match_live     <= |live_match;
    match_answered <= answered_pick[ENTRY_WIDTH];
    match_entry    <= answered_pick[ENTRY_WIDTH-1:0];
  end

  // A new write that finds the link down is told to retry, since nothing is
  // forwarded until alignment completes
  assign retry_answer   = match_valid & (match_live | match_answered | ~link_up) & ~slot_valid;
  assign check_answered = retry_answer;
  assign check_new      = match_valid & ~match_live & ~match_answered & link_up;
  assign retry_success  = match_answered & ~match_live;

  // Status of the answered entry, with the undefined device status 11 taken as Completer Abort
  always_comb begin
    answered_status = 2'b00;
    for (int entry = 0; entry < TIMER_COUNT; entry++) begin
      if (match_entry == ENTRY_WIDTH'(entry)) begin
        answered_status = status[entry];
      end
    end
  end

  always_comb begin
    case (answered_status)
      2'b00: retry_status = CPL_SC;
      2'b01: retry_status = CPL_UR;
      default: retry_status = CPL_CA;
    endcase
  end

  // Completion slot: retry answers first, then entries that want CRS or CA.
  // An entry is loaded only while no claim uses the read port.
  assign entry_load = ~slot_valid & ~retry_answer & ~claim_valid & want_valid
                    & ((read_state == CRS_WANTED) | (read_state == CANCEL_WANTED));

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 1'b0;
    end else if (retry_answer || entry_load) begin
      slot_valid <= 1'b1;
    end else if (timer_cpl_ready || (claim_take && slot_from_entry && claim_entry == slot_entry)) begin
      slot_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (retry_answer) begin
      slot_from_entry <= 1'b0;
      slot_status     <= retry_success ? retry_status : CPL_CRS;
      slot_completer  <= block_id + 16'(check_func);
      slot_requester  <= check_requester_id;
      slot_tag        <= check_tag;
      slot_tc         <= check_tc;
      slot_attr       <= check_attr;
      slot_lower_addr <= 7'd0;
      slot_byte_count <= 12'd4;
    end else if (entry_load) begin
      slot_from_entry <= 1'b1;
      slot_entry      <= want_entry;
      slot_status     <= read_info.cfg_write ? CPL_CRS : CPL_CA;
      slot_completer  <= block_id + 16'(read_info.func);
      slot_requester  <= read_info.requester_id;
      slot_tag        <= read_info.tag;
      slot_tc         <= read_info.tc;
      slot_attr       <= read_info.attr;
      slot_lower_addr <= read_info.lower_addr;
      slot_byte_count <= read_info.byte_count[11:0];
    end
  end

  // Cpl without data
  assign header0 = {3'b000, 5'b01010, slot_tag[9], slot_tc, slot_tag[8], slot_attr[2],
                    2'b00, 2'b00, slot_attr[1:0], 2'b00, 10'd0};
  assign header1 = {slot_completer, slot_status, 1'b0, slot_byte_count};
  assign header2 = {slot_requester, slot_tag[7:0], 1'b0, slot_lower_addr};

  assign timer_cpl_valid     = slot_valid;
  assign timer_cpl_beat.data = {160'd0, header2, header1, header0};
  assign timer_cpl_beat.sop  = 1'b1;
  assign timer_cpl_beat.eop  = 1'b1;
  assign timer_cpl_beat.keep = 8'b0000_0111;

  // Invariants
  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_last <= 1'b0;
    end else begin
      alloc_last <= alloc_valid;
    end
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(alloc_valid && alloc_last));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(alloc_valid && !free_valid));

  // Alignment ends once every entry is free
  always_comb begin
    any_live = 1'b0;
    for (int entry = 0; entry < TIMER_COUNT; entry++) begin
      any_live |= (state[entry] != FREE);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cancel_done <= 1'b0;
    end else begin
      cancel_done <= ~any_live;
    end
  end

endmodule

// Device completions and writes are staged by row and then cut into host TLPs. Each message's
// payload is written from a new row of the staging memory, and its header goes into a 16-entry
// queue that the output side sees once the message is complete. The output side claims the
// timer entry of a completion, then cuts the payload at 128-byte boundaries (completions) or
// Max_Payload_Size boundaries (writes), streaming rows through a two-row window and a dword
// rotator so that each row is read once and its credit goes back to the device.
module splitter
  import psa_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  ctrl_regs_t             regs,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                   msg_cpl,
  input  logic                   msg_write,
  input  logic                   msg_data,
  input  logic                   msg_last,
  input  logic                   msg_abort,
  input  logic [63:0]            msg_word,
  input  logic [10:0]            msg_length,
  input  logic [3:0]             msg_first_be,
  input  logic [3:0]             msg_last_be,

  output logic                   split_valid,
  input  logic                   split_ready,
  output tlp_beat_t              split_beat,

  output logic                   claim_valid,
  output logic [ENTRY_WIDTH-1:0] claim_entry,
  output logic                   claim_gen,
  output logic [1:0]             claim_status,
  input  logic                   claim_ok,
  input  timer_info_t            claim_info,
  output logic                   answer_done,
  output logic [ENTRY_WIDTH-1:0] answer_entry,

  output logic                   write_staged,
  output logic                   write_sent,
  output logic [8:0]             free_rows,
  output logic [4:0]             free_headers,
  output logic                   row_free,
  output logic                   header_free
);

  // Staging memory port, ingest writes win
  logic         ram_write;
  logic         ram_fetch;
  logic [8:0]   write_row_q;
  logic [8:0]   read_row_q;
  logic [255:0] ram_wdata;
  logic [255:0] ram_rdata;

  staging_ram u_staging (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (ram_write | ram_fetch),
    .write       (ram_write),
    .addr        (ram_write ? write_row_q[7:0] : read_row_q[7:0]),
    .wdata       (ram_wdata),
    .rdata       (ram_rdata)
  );

  // Ingest
  logic [1:0]  ingest_word_q;
  logic [8:0]  message_row_q;
  logic [4:0]  queue_write_q;
  logic [4:0]  queue_done_q;
  logic [4:0]  queue_read_q;
  logic        message_start;
  logic        message_end;
  logic        ingest_write_q;
  logic        tail_q;

  assign message_start = msg_cpl | msg_write;
  assign message_end = (msg_cpl | msg_data) & msg_last;
  // A short last row is written from the slots a cycle later, so no mux sits before the macro
  assign ram_write = (msg_data & (ingest_word_q == 2'd3)) | tail_q;

  for (genvar slot = 0; slot < 3; slot++) begin : g_ingest
    logic        slot_clk;
    logic [63:0] slot_q;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (msg_data & (ingest_word_q == slot)),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= msg_word;
    end

    assign ram_wdata[64*slot +: 64] = slot_q;
  end

  assign ram_wdata[255:192] = msg_word;

  // A completion's header can also be its last word, and ingest_write_q
  // still describes the message before it in that cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      ingest_word_q <= '0;
      write_row_q <= '0;
      message_row_q <= '0;
      queue_write_q <= '0;
      queue_done_q <= '0;
      ingest_write_q <= 1'b0;
      tail_q <= 1'b0;
      write_staged <= 1'b0;
    end else begin
      write_staged <= message_end & ingest_write_q & ~msg_cpl & ~msg_abort;
      tail_q <= msg_data & msg_last & (ingest_word_q != 2'd3) & ~msg_abort;

      // link_rx starts a completion in the cycle in which its first word cuts
      // the message before, so that completion takes the freed slot
      if (msg_abort) begin
        ingest_word_q <= '0;
        write_row_q <= message_row_q;
        queue_write_q <= queue_done_q + 5'(msg_cpl);
        ingest_write_q <= 1'b0;
        if (msg_cpl && msg_last) begin
          queue_done_q <= queue_done_q + 5'd1;
        end
      end else begin
        if (message_start) begin
          queue_write_q <= queue_write_q + 5'd1;
          ingest_write_q <= msg_write;
          ingest_word_q <= '0;
        end

        if (msg_data) begin
          ingest_word_q <= msg_last ? 2'd0 : ingest_word_q + 2'd1;
        end

        if (ram_write) begin
          write_row_q <= write_row_q + 9'd1;
        end

        if (message_end) begin
          queue_done_q <= message_start ? queue_write_q + 5'd1 : queue_write_q;
          message_row_q <= write_row_q + {8'h0, msg_data | tail_q};
        end
      end
    end
  end

  // Header queue, with a write's address or a completion's header word in the field
  typedef struct packed {
    logic        write;
    logic [10:0] length;
    logic [3:0]  first_be;
    logic [3:0]  last_be;
    logic [63:0] field;
  } header_t;

  header_t                     queue_in;
  logic [16*$bits(header_t)-1:0] queue_flat;
  header_t                     queue_head;
  logic [3:0]                  queue_slot;

  assign queue_slot = msg_abort ? queue_done_q[3:0] : queue_write_q[3:0];

  assign queue_in.write = msg_write;
  assign queue_in.length = msg_length;
  assign queue_in.first_be = msg_first_be;
  assign queue_in.last_be = msg_last_be;
  assign queue_in.field = msg_word;

  for (genvar slot = 0; slot < 16; slot++) begin : g_queue
    logic    slot_clk;
    header_t slot_q;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (message_start & (queue_slot == slot)),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= queue_in;
    end

    assign queue_flat[slot*$bits(header_t) +: $bits(header_t)] = slot_q;
  end

  assign queue_head = queue_flat[queue_read_q[3:0]*$bits(header_t) +: $bits(header_t)];

  // Output side
  typedef enum logic [2:0] {
    OUT_IDLE,
    OUT_CLAIM,
    OUT_CHUNK,
    OUT_BEATS,
    OUT_SKIP,
    OUT_DONE
  } out_state_t;

  out_state_t  out_q;
  logic        cm_write_q;
  logic        cm_data_q;
  logic [10:0] cm_left_q;
  logic [3:0]  cm_first_be_q;
  logic [3:0]  cm_last_be_q;
  logic        cm_single_q;
  logic [63:0] cm_field_q;
  logic [7:0]  rows_left_q;
  logic        first_chunk_q;
  logic [6:0]  lower_q;
  logic [12:0] bytes_q;
  logic [2:0]  status_q;
  logic [15:0] completer_q;
  logic [15:0] requester_q;
  logic [9:0]  tag_q;
  logic [2:0]  tc_q;
  logic [2:0]  attr_q;

  logic [7:0]  chunk_len_q;
  logic [7:0]  chunk_left_q;
  logic        wide_q;
  logic        first_beat_q;
  logic [2:0]  ptr_q;
  logic [2:0]  rotate_q;
  logic        low_source_q;
  logic        chunk_wide;
  logic [2:0]  chunk_header;

  logic [ENTRY_WIDTH-1:0] cm_entry;
  logic                   cm_gen;
  logic [1:0]             cm_status;

  assign cm_entry = cm_field_q[ENTRY_WIDTH-1:0];
  assign cm_gen = cm_field_q[6];
  assign cm_status = cm_field_q[9:8];

  assign claim_valid = out_q == OUT_CLAIM;
  assign claim_entry = cm_entry;
  assign claim_gen = cm_gen;
  assign claim_status = cm_status;

  // Device status 11 is not defined and is sent as Completer Abort
  logic [2:0] device_status;
  logic       claim_data;

  assign device_status = (cm_status == 2'b00) ? CPL_SC : ((cm_status == 2'b01) ? CPL_UR : CPL_CA);
  assign claim_data = (cm_status == 2'b00) & ~claim_info.cfg_write & (cm_left_q != '0);

  // Chunk length
  logic [7:0]  payload_dwords;
  logic [7:0]  chunk_limit;
  logic [7:0]  chunk_len;

  // MAX_PAYLOAD 3 is not defined and is taken as 512 bytes
  assign payload_dwords = regs.max_payload[1] ? 8'd128 : (regs.max_payload[0] ? 8'd64 : 8'd32);

  always_comb begin
    if (cm_write_q) begin
      chunk_limit = payload_dwords - (cm_field_q[9:2] & (payload_dwords - 8'd1));
    end else begin
      chunk_limit = 8'd32 - {3'b000, lower_q[6:2]};
    end

    if (~cm_data_q) begin
      chunk_len = '0;
    end else if (cm_left_q < {3'b000, chunk_limit}) begin
      chunk_len = cm_left_q[7:0];
    end else begin
      chunk_len = chunk_limit;
    end
  end

  // Beat formation
  logic [2:0]   header_dwords;
  logic [3:0]   beat_room;
  logic [7:0]   beat_dwords;
  logic [3:0]   span_end;
  logic         window_valid0_q;
  logic         window_valid1_q;
  logic [255:0] window0_q;
  logic [255:0] window1_q;
  logic         beat_ready;
  logic         out_free;
  logic         beat_fire;
  logic         consume;
  logic         chunk_end;
  logic [2:0]   rotate;
  logic [511:0] rotate_source;
  logic [255:0] rotated;
  logic [31:0]  header_dw [4];
  logic [255:0] beat_data;
  logic [3:0]   beat_count;
  logic [7:0]   beat_keep;

  assign header_dwords = first_beat_q ? (wide_q ? 3'd4 : 3'd3) : 3'd0;
  assign chunk_wide = cm_write_q & (cm_field_q[63:32] != '0);
  assign chunk_header = chunk_wide ? 3'd4 : 3'd3;
  assign beat_room = 4'd8 - {1'b0, header_dwords};
  assign beat_dwords = (chunk_left_q < {4'h0, beat_room}) ? chunk_left_q : {4'h0, beat_room};
  assign span_end = {1'b0, ptr_q} + beat_dwords[3:0];
  assign beat_ready = (beat_dwords == '0) | (window_valid0_q & ((span_end <= 4'd8) | window_valid1_q));
  assign out_free = ~split_valid | split_ready;
  assign beat_fire = (out_q == OUT_BEATS) & beat_ready & out_free;
  assign consume = beat_fire & (span_end >= 4'd8);
  assign chunk_end = beat_fire & (chunk_left_q == beat_dwords);

  // Payload dword k of the beat sits at window dword ptr + k - header, kept as rotate_q
  assign rotate = rotate_q;
  assign rotate_source = {low_source_q ? window0_q : window1_q, window0_q};
  assign rotated = 256'(rotate_source >> {rotate, 5'b00000});

  // Headers
  logic [9:0] tlp_length;
  logic       message_last_chunk;

  assign message_last_chunk = ~cm_data_q | (cm_left_q == {3'b000, chunk_len_q});

  assign tlp_length = {2'b00, chunk_len_q};

  always_comb begin
    if (cm_write_q) begin
      header_dw[0] = {2'b01, wide_q, 5'b00000, 14'h0, tlp_length};
      if (chunk_len_q == 8'd1) begin
        header_dw[1] = {regs.req_id, 8'h00, 4'h0, (first_chunk_q ? cm_first_be_q : 4'hF) & (message_last_chunk & ~cm_single_q ? cm_last_be_q : 4'hF)};
      end else begin
        header_dw[1] = {regs.req_id, 8'h00, message_last_chunk ? cm_last_be_q : 4'hF, first_chunk_q ? cm_first_be_q : 4'hF};
      end
      header_dw[2] = wide_q ? cm_field_q[63:32] : {cm_field_q[31:2], 2'b00};
      header_dw[3] = {cm_field_q[31:2], 2'b00};
    end else begin
      header_dw[0] = {1'b0, cm_data_q, 1'b0, 5'b01010, tag_q[9], tc_q, tag_q[8], attr_q[2], 4'h0, attr_q[1:0], 2'b00, tlp_length};
      header_dw[1] = {completer_q, status_q, 1'b0, bytes_q[11:0]};
      header_dw[2] = {requester_q, tag_q[7:0], 1'b0, lower_q};
      header_dw[3] = '0;
    end
  end

  always_comb begin
    beat_data = rotated;
    if (first_beat_q) begin
      beat_data[95:0] = {header_dw[2], header_dw[1], header_dw[0]};
      if (wide_q) begin
        beat_data[127:96] = header_dw[3];
      end
    end
  end

  assign beat_count = {1'b0, header_dwords} + beat_dwords[3:0];
  assign beat_keep = 8'((9'd1 << beat_count) - 9'd1);

  // Output register
  logic                   out_answer_q;
  logic                   out_write_q;
  logic [ENTRY_WIDTH-1:0] out_entry_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      split_valid <= 1'b0;
      out_answer_q <= 1'b0;
      out_write_q <= 1'b0;
    end else if (out_free) begin
      split_valid <= beat_fire;
      out_answer_q <= chunk_end & message_last_chunk & ~cm_write_q;
      out_write_q <= chunk_end & message_last_chunk & cm_write_q;
    end
  end

  logic beat_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_fire),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    split_beat.data <= beat_data;
    split_beat.sop <= first_beat_q;
    split_beat.eop <= chunk_left_q == beat_dwords;
    split_beat.keep <= beat_keep;
    out_entry_q <= cm_entry;
  end

  logic answer_last;

  assign answer_last = split_valid & split_ready & out_answer_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      answer_done <= 1'b0;
      write_sent <= 1'b0;
    end else begin
      answer_done <= answer_last;
      write_sent <= split_valid & split_ready & out_write_q;
    end
  end

  // The entry is registered with answer_done, because the next message's first beat can
  // reload out_entry_q on the same edge that takes this answer's last beat.
  always_ff @(posedge clk) begin
    if (answer_last) begin
      answer_entry <= out_entry_q;
    end
  end

  // Row window, loaded from the macro output
  logic fetch_q;
  logic load0;
  logic load1;
  logic keep0;
  logic window0_clk;
  logic window1_clk;

  assign ram_fetch = (out_q inside {OUT_CHUNK, OUT_BEATS}) & cm_data_q & (rows_left_q != '0) & ~ram_write & ({1'b0, window_valid0_q} + {1'b0, window_valid1_q} + {1'b0, fetch_q} <= 2'd1);
  assign keep0 = consume ? window_valid1_q : window_valid0_q;
  assign load0 = (consume & window_valid1_q) | (fetch_q & ~keep0);
  assign load1 = fetch_q & keep0;

  clock_gate u_window0_gate (
    .clk         (clk),
    .enable      (load0),
    .test_enable (test_enable),
    .gated_clk   (window0_clk)
  );

  clock_gate u_window1_gate (
    .clk         (clk),
    .enable      (load1),
    .test_enable (test_enable),
    .gated_clk   (window1_clk)
  );

  always_ff @(posedge window0_clk) begin
    window0_q <= (consume & window_valid1_q) ? window1_q : ram_rdata;
  end

  always_ff @(posedge window1_clk) begin
    window1_q <= ram_rdata;
  end

  always_ff @(posedge clk) begin
    if (reset | (out_q == OUT_DONE)) begin
      fetch_q <= 1'b0;
      window_valid0_q <= 1'b0;
      window_valid1_q <= 1'b0;
    end else begin
      fetch_q <= ram_fetch;
      window_valid0_q <= keep0 | fetch_q;
      window_valid1_q <= (~consume & window_valid1_q) | load1;
    end
  end

  // Output sequencing
  always_ff @(posedge clk) begin
    if (reset) begin
      out_q <= OUT_IDLE;
      queue_read_q <= '0;
      read_row_q <= '0;
      rows_left_q <= '0;
      row_free <= 1'b0;
      header_free <= 1'b0;
      ptr_q <= '0;
    end else begin
      row_free <= ram_fetch | ((out_q == OUT_SKIP) & (rows_left_q != '0));
      header_free <= out_q == OUT_DONE;

      if (ram_fetch | ((out_q == OUT_SKIP) & (rows_left_q != '0))) begin
        read_row_q <= read_row_q + 9'd1;
        rows_left_q <= rows_left_q - 8'd1;
      end

      if (beat_fire) begin
        ptr_q <= span_end[2:0];
      end

      case (out_q)
        OUT_IDLE: begin
          ptr_q <= '0;
          if (queue_read_q != queue_done_q) begin
            queue_read_q <= queue_read_q + 5'd1;
            rows_left_q <= 8'((queue_head.length + 11'd7) >> 3);
            out_q <= queue_head.write ? OUT_CHUNK : OUT_CLAIM;
          end
        end

        OUT_CLAIM: begin
          out_q <= claim_ok ? OUT_CHUNK : OUT_SKIP;
        end

        OUT_CHUNK: begin
          out_q <= OUT_BEATS;
        end

        OUT_BEATS: begin
          if (chunk_end) begin
            out_q <= message_last_chunk ? OUT_SKIP : OUT_CHUNK;
          end
        end

        OUT_SKIP: begin
          if (rows_left_q == '0) begin
            out_q <= OUT_DONE;
          end
        end

        default: begin
          out_q <= OUT_IDLE;
        end
      endcase
    end
  end

  // Current message and chunk
  always_ff @(posedge clk) begin
    case (out_q)
      OUT_IDLE: begin
        cm_write_q <= queue_head.write;
        cm_data_q <= queue_head.write;
        cm_left_q <= queue_head.length;
        cm_first_be_q <= queue_head.first_be;
        cm_last_be_q <= queue_head.last_be;
        cm_single_q <= queue_head.length == 11'd1;
        cm_field_q <= queue_head.field;
        first_chunk_q <= 1'b1;
      end

      OUT_CLAIM: begin
        requester_q <= claim_info.requester_id;
        tag_q <= claim_info.tag;
        tc_q <= claim_info.tc;
        attr_q <= claim_info.attr;
        completer_q <= regs.req_id + {15'h0, claim_info.func};
        cm_data_q <= claim_data;
        if (claim_info.cfg_write) begin
          lower_q <= '0;
          bytes_q <= 13'd4;
        end else begin
          lower_q <= claim_info.lower_addr;
          bytes_q <= claim_info.byte_count;
        end
        // A read answered with success but no data is aborted
        if ((cm_status == 2'b00) & ~claim_info.cfg_write & (cm_left_q == '0)) begin
          status_q <= CPL_CA;
        end else begin
          status_q <= device_status;
        end
      end

      OUT_CHUNK: begin
        chunk_len_q <= chunk_len;
        chunk_left_q <= chunk_len;
        wide_q <= chunk_wide;
        first_beat_q <= 1'b1;
        rotate_q <= ptr_q - chunk_header;
        low_source_q <= ptr_q < chunk_header;
      end

      OUT_BEATS: begin
        if (beat_fire) begin
          first_beat_q <= 1'b0;
          rotate_q <= span_end[2:0];
          low_source_q <= 1'b0;
          chunk_left_q <= chunk_left_q - beat_dwords;
        end
        if (chunk_end) begin
          first_chunk_q <= 1'b0;
          cm_left_q <= cm_left_q - {3'b000, chunk_len_q};
          lower_q <= '0;
          bytes_q <= bytes_q - {3'b000, chunk_len_q, 2'b00} + {11'h0, lower_q[1:0]};
          if (cm_write_q) begin
            cm_field_q[63:2] <= cm_field_q[63:2] + {54'h0, chunk_len_q};
          end
        end
      end

      default: begin
      end
    endcase
  end

  // Credits of the staging memory and header queue
  logic [8:0] rows_used;
  logic [4:0] headers_used;

  assign rows_used = write_row_q - read_row_q;
  assign headers_used = queue_write_q - queue_read_q + {4'h0, out_q != OUT_IDLE};
  assign free_rows = 9'd256 - rows_used;
  assign free_headers = 5'd16 - headers_used;

  // The device must stay within its credits
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(ram_write && rows_used == 9'd256));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(message_start && headers_used == 5'd16));

endmodule

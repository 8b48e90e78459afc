// Core side of the AHB slave: control and status registers, counters, write
// masks, and shadow accesses through the configuration shadow's arbiter. A
// request is taken when the synchronized request toggle differs from the
// acknowledge toggle, and answered by flipping the acknowledge toggle once the
// read data is held.
module core_regs
  import psa_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        hreset_core,
  input  logic        test_enable,

  input  logic        req_toggle,
  input  logic [13:2] req_addr,
  input  logic        req_write,
  input  logic [31:0] req_wdata,
  output logic        ack_toggle,
  output logic [31:0] ack_rdata,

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

  localparam int COUNTERS = 7;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    SHADOW
  } state_t;

  state_t state;
  logic   handshake_reset;
  logic   req_seen;
  logic   ack_owed;

  // Request held in the core domain
  logic [13:2] addr;
  logic        write;
  logic [31:0] wdata;
  logic        register_write;
  logic [5:0]  word;

  // Registers
  logic        shadow_loaded;
  logic        ecc_fatal;
  logic [15:0] req_id;
  logic [23:0] cpl_timeout;
  logic [23:0] crs_threshold;
  logic [1:0]  max_payload;
  logic [7:0]  cap_dword0;
  logic [7:0]  cap_dword1;
  logic [5:0]  inject_bit_a;
  logic [5:0]  inject_bit_b;
  logic        inject_flip_a;
  logic        inject_flip_b;
  logic [COUNTERS-1:0][4:0]  count_step;
  logic [COUNTERS-1:0][15:0] count;
  logic [31:0] read_value;
  logic [31:0] mask_data;

  assign handshake_reset = reset | hreset_core;

  sync_cell u_req_sync (
    .clk   (clk),
    .reset (handshake_reset),
    .d     (req_toggle),
    .q     (req_seen)
  );

  // Access sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state      <= IDLE;
      shadow_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_seen != ack_toggle) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (!addr[13]) begin
            state      <= SHADOW;
            shadow_req <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end
        SHADOW: begin
          if (shadow_ack) begin
            state      <= IDLE;
            shadow_req <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The request fields are stable from before the toggle until the
  // acknowledge, so one capture after the synchronizer is safe
  always_ff @(posedge clk) begin
    if (state == IDLE && req_seen != ack_toggle) begin
      addr  <= req_addr;
      write <= req_write;
      wdata <= req_wdata;
    end
  end

  // hresetn alone lets the core finish an access in flight but clears
  // ack_owed, so its end cannot acknowledge a transfer that the bus side
  // starts after the reset. That transfer is taken once the core is idle.
  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      ack_owed <= 1'b0;
    end else if (state == IDLE && req_seen != ack_toggle) begin
      ack_owed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      ack_toggle <= 1'b0;
    end else if (ack_owed && ((state == ACCESS && addr[13]) || (state == SHADOW && shadow_ack))) begin
      ack_toggle <= ~ack_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ACCESS && addr[13]) begin
      ack_rdata <= read_value;
    end else if (state == SHADOW && shadow_ack) begin
      ack_rdata <= shadow_rdata;
    end
  end

  assign shadow_write = write;
  assign shadow_addr  = addr[12:2];
  assign shadow_wdata = wdata;

  // Register writes
  assign register_write = (state == ACCESS) & addr[13] & write;
  assign word = addr[7:2];

  always_ff @(posedge clk) begin
    if (reset) begin
      shadow_loaded <= 1'b0;
      req_id        <= 16'h0100;
      cpl_timeout   <= 24'h01_0000;
      crs_threshold <= 24'h00_4000;
      max_payload   <= 2'd1;
      cap_dword0    <= 8'h1C;
      cap_dword1    <= 8'h1C;
    end else if (register_write) begin
      case (word)
        6'h00: shadow_loaded <= wdata[0];
        6'h02: req_id        <= wdata[15:0];
        6'h03: cpl_timeout   <= wdata[23:0];
        6'h04: crs_threshold <= wdata[23:0];
        6'h05: max_payload   <= wdata[1:0];
        6'h06: begin
          cap_dword0 <= wdata[9:2];
          cap_dword1 <= wdata[25:18];
        end
        default: begin
        end
      endcase
    end
  end

  // Error injection, spent by the next AHB write to the shadow
  always_ff @(posedge clk) begin
    if (reset) begin
      inject_bit_a  <= 6'd0;
      inject_bit_b  <= 6'd0;
      inject_flip_a <= 1'b0;
      inject_flip_b <= 1'b0;
    end else if (register_write && word == 6'h0E) begin
      inject_bit_a  <= wdata[5:0];
      inject_bit_b  <= wdata[13:8];
      inject_flip_a <= wdata[16];
      inject_flip_b <= wdata[17];
    end else if (state == SHADOW && shadow_ack && write) begin
      inject_bit_a  <= 6'd0;
      inject_bit_b  <= 6'd0;
      inject_flip_a <= 1'b0;
      inject_flip_b <= 1'b0;
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 39; bit_index++) begin
      shadow_flip[bit_index] = (inject_flip_a && inject_bit_a == 6'(bit_index))
                             | (inject_flip_b && inject_bit_b == 6'(bit_index));
    end
  end

  // Sticky double-bit error, write 1 to clear
  always_ff @(posedge clk) begin
    if (reset) begin
      ecc_fatal <= 1'b0;
    end else if (ecc_uncorr_inc) begin
      ecc_fatal <= 1'b1;
    end else if (register_write && word == 6'h01 && wdata[0]) begin
      ecc_fatal <= 1'b0;
    end
  end

  // Write masks, 32 registers on gated clocks. Reset loads zero through the
  // data, so the flops need neither an enable nor a reset term.
  assign mask_data = reset ? 32'd0 : wdata;

  for (genvar entry = 0; entry < MASK_COUNT; entry++) begin : g_mask
    logic        addr_clk;
    logic        bits_clk;
    logic        valid_q;
    logic        func_q;
    logic [9:0]  reg_num_q;
    logic [31:0] bits_q;

    clock_gate u_addr_gate (
      .clk         (clk),
      .enable      (reset | (register_write & (word == {1'b1, 4'(entry), 1'b0}))),
      .test_enable (test_enable),
      .gated_clk   (addr_clk)
    );

    clock_gate u_bits_gate (
      .clk         (clk),
      .enable      (reset | (register_write & (word == {1'b1, 4'(entry), 1'b1}))),
      .test_enable (test_enable),
      .gated_clk   (bits_clk)
    );

    always_ff @(posedge addr_clk) begin
      valid_q   <= mask_data[31];
      func_q    <= mask_data[10];
      reg_num_q <= mask_data[9:0];
    end

    always_ff @(posedge bits_clk) begin
      bits_q <= mask_data;
    end

    assign masks[entry].valid   = valid_q;
    assign masks[entry].func    = func_q;
    assign masks[entry].reg_num = reg_num_q;
    assign masks[entry].bits    = bits_q;
  end

  // Counters at 0x2020 to 0x2034 and NP_REFUSED at 0x203C, saturating,
  // cleared by any write. UNSUPPORTED has two sources that can pulse in the
  // same cycle, and LANE_DROP adds the lanes' words in reset to its own drops.
  assign count_step[0] = 5'(cpl_drop_inc);
  assign count_step[1] = 5'(dev_cpl_drop_inc);
  assign count_step[2] = 5'(ecc_corr_inc);
  assign count_step[3] = 5'(ecc_uncorr_inc);
  assign count_step[4] = 5'(unsupported_inc) + 5'(unsupported_inc_cfg);
  assign count_step[5] = 5'(lane_drop_inc) + lane_reset_drops;
  assign count_step[6] = 5'(np_refused_inc);

  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_count
    localparam logic [5:0] COUNT_WORD = (counter == 6) ? 6'h0F : 6'(8 + counter);

    logic [16:0] sum;

    assign sum = 17'(count[counter]) + 17'(count_step[counter]);

    always_ff @(posedge clk) begin
      if (reset) begin
        count[counter] <= 16'd0;
      end else if (register_write && word == COUNT_WORD) begin
        count[counter] <= 16'd0;
      end else if (count_step[counter] != 5'd0) begin
        count[counter] <= sum[16] ? 16'hFFFF : sum[15:0];
      end
    end
  end

  // Register read
  always_comb begin
    read_value = 32'd0;
    if (word[5]) begin
      if (word[0]) begin
        read_value = masks[word[4:1]].bits;
      end else begin
        read_value = {masks[word[4:1]].valid, 20'd0, masks[word[4:1]].func, masks[word[4:1]].reg_num};
      end
    end else begin
      case (word)
        6'h00: read_value = {31'd0, shadow_loaded};
        6'h01: read_value = {29'd0, shadow_loaded, link_up, ecc_fatal};
        6'h02: read_value = {16'd0, req_id};
        6'h03: read_value = {8'd0, cpl_timeout};
        6'h04: read_value = {8'd0, crs_threshold};
        6'h05: read_value = {30'd0, max_payload};
        6'h06: read_value = {6'd0, cap_dword1, 8'd0, cap_dword0, 2'd0};
        6'h08: read_value = {16'd0, count[0]};
        6'h09: read_value = {16'd0, count[1]};
        6'h0A: read_value = {16'd0, count[2]};
        6'h0B: read_value = {16'd0, count[3]};
        6'h0C: read_value = {16'd0, count[4]};
        6'h0D: read_value = {16'd0, count[5]};
        6'h0E: read_value = {14'd0, inject_flip_b, inject_flip_a, 2'd0, inject_bit_b, 2'd0, inject_bit_a};
        6'h0F: read_value = {16'd0, count[6]};
        default: read_value = 32'd0;
      endcase
    end
  end

  assign regs.shadow_loaded = shadow_loaded;
  assign regs.req_id        = req_id;
  assign regs.cpl_timeout   = cpl_timeout;
  assign regs.crs_threshold = crs_threshold;
  assign regs.max_payload   = max_payload;
  assign regs.pcie_cap_dw0  = cap_dword0;
  assign regs.pcie_cap_dw1  = cap_dword1;

endmodule

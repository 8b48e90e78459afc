// Configuration shadow: host configuration requests and AHB accesses share one
// SEC-DED protected 2048x39 macro, one operation at a time, host first. A host
// read passes the address register, the macro's registered read, the ECC
// register and the completion build register, four cycles with no stall. A
// host write reads, corrects, merges under byte enables and write mask,
// re-encodes and writes back, then goes to the request path. A full
// non-posted queue is answered here at once: CRS for a write that it refuses,
// and Completer Abort for an MRd that host_rx_decode sends this way instead.
module config_shadow
  import psa_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  // verilator lint_off UNUSEDSIGNAL
  input  ctrl_regs_t  regs,
  // verilator lint_on UNUSEDSIGNAL
  input  mask_entry_t [MASK_COUNT-1:0] masks,

  input  logic        cfg_req_valid,
  output logic        cfg_req_ready,
  input  cfg_req_t    cfg_req,

  output logic        cfg_cpl_valid,
  input  logic        cfg_cpl_ready,
  output tlp_beat_t   cfg_cpl_beat,

  output logic        cfg_fwd_valid,
  input  logic        cfg_fwd_ready,
  input  logic        cfg_fwd_refuse,
  output cfg_fwd_t    cfg_fwd,

  input  logic        ahb_req,
  input  logic        ahb_write,
  input  logic [10:0] ahb_addr,
  input  logic [31:0] ahb_wdata,
  input  logic [38:0] ahb_flip,
  output logic        ahb_ack,
  output logic [31:0] ahb_rdata,

  output logic        ecc_corr_inc,
  output logic        ecc_uncorr_inc,
  output logic        unsupported_inc,
  output logic        np_refused_inc
);

  // Arbitration
  logic        busy;
  logic [2:0]  request_func;
  logic        host_accept;
  logic        ahb_accept;
  logic        host_local;
  logic        finish;

  // Operation register
  cfg_fwd_t    op_req;
  logic        op_host;
  logic        op_write;
  logic        op_local_pending;
  logic [2:0]  op_local_status;
  logic        op_read_refused;
  logic [2:0]  op_func;
  logic [31:0] op_merge_mask;
  logic        op_devcap;

  // Write mask and Device Capabilities 2 lookup
  logic [31:0] mask_bits;
  logic [31:0] byte_mask;
  logic [8:0]  cap_dword;
  logic        devcap_hit;

  // Macro input register and its read
  logic        ram_ce;
  logic        ram_we;
  logic [10:0] ram_addr;
  logic [38:0] ram_wd;
  logic [38:0] ram_rd;
  logic [6:0]  ahb_check;

  // ECC register
  logic        fetch_valid;
  logic        ecc_valid;
  logic [31:0] ecc_data;
  logic        ecc_corrected;
  logic        ecc_fatal;
  logic [31:0] decoded_data;
  logic        decoded_corrected;
  logic        decoded_fatal;

  // Completion and write-back
  logic        cpl_load;
  logic [2:0]  cpl_status;
  logic        cpl_with_data;
  logic [31:0] read_data;
  logic [31:0] merged_data;
  logic [6:0]  merged_check;
  logic        write_back;
  logic        write_abort;
  logic        fwd_refused;

  // Arbitration, host first
  assign cfg_req_ready = ~busy;
  assign host_accept = cfg_req_valid & ~busy;
  assign ahb_accept  = ahb_req & ~busy & ~cfg_req_valid;
  assign host_local  = cfg_req.unsupported | cfg_req.read_refused | ~regs.shadow_loaded;

  // Only functions 0 and 1 reach the shadow, and the whole number goes into the completer ID
  assign request_func = 3'(cfg_req.func);

  // Write mask lookup, entries that match are ORed together
  always_comb begin
    mask_bits = 32'd0;
    for (int entry = 0; entry < MASK_COUNT; entry++) begin
      if (masks[entry].valid && masks[entry].func == request_func[0]
          && masks[entry].reg_num == cfg_req.reg_num) begin
        mask_bits |= masks[entry].bits;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      byte_mask[8*lane +: 8] = {8{cfg_req.first_be[lane]}};
    end
  end

  assign cap_dword  = (request_func[0] ? {1'b0, regs.pcie_cap_dw1} : {1'b0, regs.pcie_cap_dw0}) + 9'd9;
  assign devcap_hit = (cfg_req.reg_num == {1'b0, cap_dword});

  // Operation register
  always_ff @(posedge clk) begin
    if (reset) begin
      busy             <= 1'b0;
      op_local_pending <= 1'b0;
    end else begin
      if (host_accept || ahb_accept) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
      op_local_pending <= host_accept & host_local;
    end
  end

  always_ff @(posedge clk) begin
    if (host_accept) begin
      op_req.func         <= request_func[0];
      op_req.reg_num      <= cfg_req.reg_num;
      op_req.first_be     <= cfg_req.first_be;
      op_req.data         <= cfg_req.data;
      op_req.requester_id <= cfg_req.requester_id;
      op_req.tag          <= cfg_req.tag;
      op_req.tc           <= cfg_req.tc;
      op_req.attr         <= cfg_req.attr;
      op_host         <= 1'b1;
      op_write        <= cfg_req.write;
      op_local_status <= cfg_req.read_refused ? CPL_CA : cfg_req.unsupported ? CPL_UR : CPL_CRS;
      op_read_refused <= cfg_req.read_refused;
      op_func         <= request_func;
      op_merge_mask   <= mask_bits & byte_mask;
      op_devcap       <= devcap_hit;
    end else if (ahb_accept) begin
      op_host         <= 1'b0;
      op_write        <= ahb_write;
    end
  end

  // Macro input register, loaded at accept and again for a write-back
  secded_encode u_ahb_encode (
    .data  (ahb_wdata),
    .check (ahb_check)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= (host_accept & ~host_local) | ahb_accept | write_back;
      ram_we <= (ahb_accept & ahb_write) | write_back;
    end
  end

  always_ff @(posedge clk) begin
    if (host_accept) begin
      ram_addr <= {request_func[0], cfg_req.reg_num};
    end else if (ahb_accept) begin
      ram_addr <= ahb_addr;
    end
    if (ahb_accept) begin
      ram_wd <= {ahb_check, ahb_wdata} ^ ahb_flip;
    end else if (write_back) begin
      ram_wd <= {merged_check, merged_data};
    end
  end

  shadow_ram u_shadow_ram (
    .clk         (clk),
    .test_enable (test_enable),
    .ce_in       (ram_ce),
    .we_in       (ram_we),
    .addr_in     (ram_addr),
    .wd_in       (ram_wd),
    .rd_out      (ram_rd)
  );

  // ECC register, loaded in the only cycle in which the macro output is valid
  secded_decode u_decode (
    .word      (ram_rd),
    .data      (decoded_data),
    .corrected (decoded_corrected),
    .fatal     (decoded_fatal)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      ecc_valid   <= 1'b0;
    end else begin
      fetch_valid <= ram_ce & ~ram_we;
      ecc_valid   <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      ecc_data      <= decoded_data;
      ecc_corrected <= decoded_corrected;
      ecc_fatal     <= decoded_fatal;
    end
  end

  // Read-modify-write merge
  assign merged_data = (ecc_data & ~op_merge_mask) | (op_req.data & op_merge_mask);

  secded_encode u_merge_encode (
    .data  (merged_data),
    .check (merged_check)
  );

  // A word with a double-bit error is written back only when the host
  // replaces every bit of it
  assign write_abort = ecc_fatal & ~(&op_merge_mask);
  assign write_back  = ecc_valid & op_host & op_write & ~write_abort;

  // Completion build
  always_comb begin
    read_data = ecc_data;
    if (op_devcap) begin
      read_data[4:0] = 5'b11111;
    end
  end

  // A forward that the full non-posted queue refuses gets CRS instead
  assign fwd_refused = cfg_fwd_valid & cfg_fwd_refuse;

  always_comb begin
    cpl_load      = 1'b0;
    cpl_status    = CPL_SC;
    cpl_with_data = 1'b0;
    if (op_local_pending) begin
      cpl_load   = 1'b1;
      cpl_status = op_local_status;
    end else if (fwd_refused) begin
      cpl_load   = 1'b1;
      cpl_status = CPL_CRS;
    end else if (ecc_valid && op_host) begin
      if (ecc_fatal && !op_write) begin
        cpl_load   = 1'b1;
        cpl_status = CPL_CA;
      end else if (write_abort && op_write) begin
        cpl_load   = 1'b1;
        cpl_status = CPL_CA;
      end else if (!op_write) begin
        cpl_load      = 1'b1;
        cpl_with_data = 1'b1;
      end
    end
  end

  cfg_completion_build u_completion (
    .clk          (clk),
    .reset        (reset),
    .block_id     (regs.req_id),
    .load         (cpl_load),
    .status       (cpl_status),
    .with_data    (cpl_with_data),
    .data         (read_data),
    .byte_count   (op_read_refused ? op_req.data[11:0] : 12'd4),
    .lower_addr   (op_read_refused ? op_req.data[18:12] : 7'd0),
    .func         (op_func),
    .requester_id (op_req.requester_id),
    .tag          (op_req.tag),
    .tc           (op_req.tc),
    .attr         (op_req.attr),
    .cpl_valid    (cfg_cpl_valid),
    .cpl_ready    (cfg_cpl_ready),
    .cpl_beat     (cfg_cpl_beat)
  );

  // Forward and AHB acknowledge
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_fwd_valid <= 1'b0;
      ahb_ack       <= 1'b0;
    end else begin
      if (write_back) begin
        cfg_fwd_valid <= 1'b1;
      end else if (cfg_fwd_ready || cfg_fwd_refuse) begin
        cfg_fwd_valid <= 1'b0;
      end
      ahb_ack <= ~op_host & ((ram_ce & ram_we) | (ecc_valid & ~op_write));
    end
  end

  assign cfg_fwd = op_req;

  assign ahb_rdata = ecc_data;

  // End of the operation frees the arbiter for the next one
  assign finish = ahb_ack | (cfg_cpl_valid & cfg_cpl_ready) | (cfg_fwd_valid & cfg_fwd_ready);

  // Counters
  always_ff @(posedge clk) begin
    if (reset) begin
      ecc_corr_inc    <= 1'b0;
      ecc_uncorr_inc  <= 1'b0;
      unsupported_inc <= 1'b0;
      np_refused_inc  <= 1'b0;
    end else begin
      ecc_corr_inc    <= ecc_valid & ecc_corrected;
      ecc_uncorr_inc  <= ecc_valid & ecc_fatal;
      unsupported_inc <= op_local_pending & (op_local_status == CPL_UR);
      np_refused_inc  <= (op_local_pending & op_read_refused) | fwd_refused;
    end
  end

  // Invariants
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(cpl_load && cfg_cpl_valid))
        else $error("completion loaded while the last one is unsent");
      assert (!(write_back && ram_ce))
        else $error("write-back collides with a macro access");
    end
  end

endmodule

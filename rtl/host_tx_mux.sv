// Host transmit arbitration: configuration completions, timer completions,
// splitter TLPs and MRd headers in fixed priority, whole TLPs. The grant
// lands in the arbitration register, which feeds the output register through
// a one-beat skid, so the ready seen by the sources comes from flops only.
module host_tx_mux
  import psa_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  input  logic         cfg_cpl_valid,
  output logic         cfg_cpl_ready,
  input  tlp_beat_t    cfg_cpl_beat,
  input  logic         timer_cpl_valid,
  output logic         timer_cpl_ready,
  input  tlp_beat_t    timer_cpl_beat,
  input  logic         split_valid,
  output logic         split_ready,
  input  tlp_beat_t    split_beat,
  input  logic         mrd_valid,
  output logic         mrd_ready,
  input  tlp_beat_t    mrd_beat,

  output logic         host_tx_valid,
  input  logic         host_tx_ready,
  output logic [255:0] host_tx_data,
  output logic         host_tx_sop,
  output logic         host_tx_eop,
  output logic [7:0]   host_tx_keep
);

  localparam int SOURCES = 4;

  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] grant;
  logic [SOURCES-1:0] lock;
  logic               locked;
  tlp_beat_t          beat [SOURCES];
  tlp_beat_t          granted_beat;
  logic               take;

  // Arbitration register
  logic      arb_valid;
  tlp_beat_t arb_beat;
  logic      arb_ready;

  // Output register and skid
  logic      out_valid;
  tlp_beat_t out_beat;
  logic      out_sop;
  logic      out_eop;
  logic [7:0] out_keep;
  logic      skid_valid;
  tlp_beat_t skid_beat;
  logic      out_free;

  assign request = {mrd_valid, split_valid, timer_cpl_valid, cfg_cpl_valid};
  assign beat[0] = cfg_cpl_beat;
  assign beat[1] = timer_cpl_beat;
  assign beat[2] = split_beat;
  assign beat[3] = mrd_beat;

  // Fixed priority, held by the lock until the granted TLP's last beat
  assign locked = |lock;

  always_comb begin
    grant = '0;
    if (locked) begin
      grant = lock & request;
    end else begin
      for (int source = SOURCES - 1; source >= 0; source--) begin
        if (request[source]) begin
          grant = SOURCES'(1) << source;
        end
      end
    end
  end

  always_comb begin
    granted_beat = '0;
    for (int source = 0; source < SOURCES; source++) begin
      if (grant[source]) begin
        granted_beat = beat[source];
      end
    end
  end

  assign arb_ready = ~arb_valid | ~skid_valid;
  assign take = (|grant) & arb_ready;

  assign cfg_cpl_ready   = grant[0] & arb_ready;
  assign timer_cpl_ready = grant[1] & arb_ready;
  assign split_ready     = grant[2] & arb_ready;
  assign mrd_ready       = grant[3] & arb_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      lock <= '0;
    end else if (take) begin
      lock <= granted_beat.eop ? '0 : grant;
    end
  end

  // Transmit arbitration register
  always_ff @(posedge clk) begin
    if (reset) begin
      arb_valid <= 1'b0;
    end else if (take) begin
      arb_valid <= 1'b1;
    end else if (!skid_valid) begin
      arb_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      arb_beat <= granted_beat;
    end
  end

  // Output register with skid. The arbitration register moves on whenever
  // the skid is empty, and a beat that finds the output stalled waits in the
  // skid, which keeps host_tx_ready away from the arbiter.
  assign out_free = ~out_valid | host_tx_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid  <= skid_valid | arb_valid;
        skid_valid <= 1'b0;
      end else if (arb_valid && !skid_valid) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_beat <= skid_valid ? skid_beat : arb_beat;
    end
    if (!out_free && arb_valid && !skid_valid) begin
      skid_beat <= arb_beat;
    end
  end

  // The framing outputs are cleared while no beat is offered, so that none of
  // them is unknown after reset, whatever the idle arbitration register holds.
  always_ff @(posedge clk) begin
    if (reset) begin
      out_sop  <= 1'b0;
      out_eop  <= 1'b0;
      out_keep <= 8'd0;
    end else if (out_free) begin
      out_sop  <= skid_valid ? skid_beat.sop : arb_valid & arb_beat.sop;
      out_eop  <= skid_valid ? skid_beat.eop : arb_valid & arb_beat.eop;
      out_keep <= skid_valid ? skid_beat.keep : {8{arb_valid}} & arb_beat.keep;
    end
  end

  assign host_tx_valid = out_valid;
  assign host_tx_data  = out_beat.data;
  assign host_tx_sop   = out_sop;
  assign host_tx_eop   = out_eop;
  assign host_tx_keep  = out_keep;

endmodule

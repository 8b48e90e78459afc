// Completion build register of the configuration path, drives cfg_cpl
module cfg_completion_build
  import psa_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic [15:0] block_id,

  input  logic        load,
  input  logic [2:0]  status,
  input  logic        with_data,
  input  logic [31:0] data,
  input  logic [11:0] byte_count,
  input  logic [6:0]  lower_addr,
  input  logic [2:0]  func,
  input  logic [15:0] requester_id,
  input  logic [9:0]  tag,
  input  logic [2:0]  tc,
  input  logic [2:0]  attr,

  output logic        cpl_valid,
  input  logic        cpl_ready,
  output tlp_beat_t   cpl_beat
);

  logic        valid_q;
  logic [2:0]  status_q;
  logic        with_data_q;
  logic [31:0] data_q;
  logic [11:0] byte_count_q;
  logic [6:0]  lower_addr_q;
  logic [15:0] completer_id_q;
  logic [15:0] requester_id_q;
  logic [9:0]  tag_q;
  logic [2:0]  tc_q;
  logic [2:0]  attr_q;

  logic [31:0] header0;
  logic [31:0] header1;
  logic [31:0] header2;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
    end else if (load) begin
      valid_q <= 1'b1;
    end else if (cpl_ready) begin
      valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      status_q       <= status;
      with_data_q    <= with_data;
      data_q         <= data;
      byte_count_q   <= byte_count;
      lower_addr_q   <= lower_addr;
      completer_id_q <= block_id + 16'(func);
      requester_id_q <= requester_id;
      tag_q          <= tag;
      tc_q           <= tc;
      attr_q         <= attr;
    end
  end

  // Cpl or CplD, byte count 4 and lower address 0 but for a refused MRd
  assign header0 = {1'b0, with_data_q, 1'b0, 5'b01010,
                    tag_q[9], tc_q, tag_q[8], attr_q[2], 2'b00,
                    2'b00, attr_q[1:0], 2'b00, 9'd0, with_data_q};
  assign header1 = {completer_id_q, status_q, 1'b0, byte_count_q};
  assign header2 = {requester_id_q, tag_q[7:0], 1'b0, lower_addr_q};

  assign cpl_valid          = valid_q;
  assign cpl_beat.data      = {128'd0, data_q, header2, header1, header0};
  assign cpl_beat.sop       = 1'b1;
  assign cpl_beat.eop       = 1'b1;
  assign cpl_beat.keep      = {4'b0000, with_data_q, 3'b111};

endmodule

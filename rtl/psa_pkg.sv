// Shared types of the units of perentie_psa
package psa_pkg;

  localparam int TAG_COUNT = 64;
  localparam int ENTRY_WIDTH = 6;

  // Host TLP beat, as on the host_rx and host_tx ports
  typedef struct packed {
    logic [255:0] data;
    logic         sop;
    logic         eop;
    logic [7:0]   keep;
  } tlp_beat_t;

  // Configuration request, host_rx_decode to config_shadow. An MRd that finds
  // the non-posted queue full comes this way too, as read_refused, with its
  // lower address and byte count in data[18:12] and data[11:0]. func is the
  // whole function number, for the completer ID; only 0 and 1 reach the shadow.
  typedef struct packed {
    logic        write;
    logic        unsupported;
    logic        read_refused;
    logic [2:0]  func;
    logic [9:0]  reg_num;
    logic [3:0]  first_be;
    logic [31:0] data;
    logic [15:0] requester_id;
    logic [9:0]  tag;
    logic [2:0]  tc;
    logic [2:0]  attr;
  } cfg_req_t;

  // Configuration write forwarded to the device, config_shadow to request_path
  typedef struct packed {
    logic        func;
    logic [9:0]  reg_num;
    logic [3:0]  first_be;
    logic [31:0] data;
    logic [15:0] requester_id;
    logic [9:0]  tag;
    logic [2:0]  tc;
    logic [2:0]  attr;
  } cfg_fwd_t;

  // Host memory request for the device, host_rx_decode to request_path.
  // hdr is valid on the sop beat; beat is the raw TLP beat, payload not shifted.
  typedef struct packed {
    logic        write;
    logic        four_dw;
    logic [63:0] addr;
    logic [9:0]  length;
    logic [3:0]  first_be;
    logic [3:0]  last_be;
    logic [15:0] requester_id;
    logic [9:0]  tag;
    logic [2:0]  tc;
    logic [2:0]  attr;
  } down_hdr_t;

  typedef struct packed {
    down_hdr_t hdr;
    tlp_beat_t beat;
  } down_beat_t;

  // What a timer entry knows of its request, for the splitter's completions
  typedef struct packed {
    logic        cfg_write;
    logic        func;
    logic [15:0] requester_id;
    logic [9:0]  tag;
    logic [2:0]  tc;
    logic [2:0]  attr;
    logic [6:0]  lower_addr;
    logic [12:0] byte_count;
  } timer_info_t;

  // Device read, device_request_queue to tag_alloc
  typedef struct packed {
    logic [63:0] addr;
    logic [9:0]  length;
    logic [3:0]  first_be;
    logic [3:0]  last_be;
  } dev_read_t;

  // One 256-bit row of read data, reassembly to link_tx
  typedef struct packed {
    logic [255:0] data;
    logic         first;
    logic         last;
    logic [1:0]   status;
  } read_row_t;

  // One link word of a forwarded host request, request_path to link_tx
  typedef struct packed {
    logic [63:0] word;
    logic        first;
    logic        last;
    logic        posted;
  } fwd_word_t;

  // Control registers, ahb_slave to the core units
  typedef struct packed {
    logic        shadow_loaded;
    logic [15:0] req_id;
    logic [23:0] cpl_timeout;
    logic [23:0] crs_threshold;
    logic [1:0]  max_payload;
    logic [7:0]  pcie_cap_dw0;
    logic [7:0]  pcie_cap_dw1;
  } ctrl_regs_t;

  typedef struct packed {
    logic        valid;
    logic        func;
    logic [9:0]  reg_num;
    logic [31:0] bits;
  } mask_entry_t;

  localparam int MASK_COUNT = 16;

  // Byte count of a host MRd, as its completions carry it
  function automatic logic [12:0] read_byte_count(input logic [9:0] length,
                                                  input logic [3:0] first_be,
                                                  input logic [3:1] last_be);
    logic [12:0] total;
    logic [1:0]  first_skip;
    logic [1:0]  last_skip;
    total = {(length == 10'd0), length, 2'b00};
    first_skip = first_be[0] ? 2'd0 : first_be[1] ? 2'd1 : first_be[2] ? 2'd2 : 2'd3;
    last_skip  = last_be[3]  ? 2'd0 : last_be[2]  ? 2'd1 : last_be[1]  ? 2'd2 : 2'd3;
    if (length == 10'd1) begin
      casez (first_be)
        4'b1??1: return 13'd4;
        4'b01?1: return 13'd3;
        4'b1?10: return 13'd3;
        4'b0011: return 13'd2;
        4'b0110: return 13'd2;
        4'b1100: return 13'd2;
        default: return 13'd1;
      endcase
    end
    return total - 13'(first_skip) - 13'(last_skip);
  endfunction

  // Lower address of a host MRd's completion, from address bits 6:2
  function automatic logic [6:0] read_lower_addr(input logic [4:0] addr,
                                                 input logic [3:0] first_be);
    return {addr, first_be[0] ? 2'd0 : first_be[1] ? 2'd1 : first_be[2] ? 2'd2 : first_be[3] ? 2'd3 : 2'd0};
  endfunction

  // Read data status in the frame bits of the first word
  localparam logic [1:0] READ_GOOD    = 2'b00;
  localparam logic [1:0] READ_ERROR   = 2'b01;
  localparam logic [1:0] READ_POISON  = 2'b10;
  localparam logic [1:0] READ_TIMEOUT = 2'b11;

  // Frame codes of a message's first word
  localparam logic [3:0] FRAME_IDLE      = 4'b0000;
  localparam logic [3:0] FRAME_CREDIT    = 4'b0001;
  localparam logic [3:0] FRAME_FORWARD   = 4'b0010;
  localparam logic [3:0] FRAME_ALIGN_REQ = 4'b0011;
  localparam logic [3:0] FRAME_DEV_CPL   = 4'b0100;
  localparam logic [3:0] FRAME_DEV_WRITE = 4'b0101;
  localparam logic [3:0] FRAME_DEV_READ  = 4'b0110;
  localparam logic [3:0] FRAME_ALIGN     = 4'b1111;

  localparam logic [31:0] ALIGN_MARK = 32'hA11C_0000;

  // Completion status codes of the host TLP
  localparam logic [2:0] CPL_SC  = 3'b000;
  localparam logic [2:0] CPL_UR  = 3'b001;
  localparam logic [2:0] CPL_CRS = 3'b010;
  localparam logic [2:0] CPL_CA  = 3'b100;

endpackage

// Reference model of Perentie-PSA as seen at its ports
package psa_ref_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam int REG_CTRL            = 'h2000;
  localparam int REG_STATUS          = 'h2004;
  localparam int REG_REQ_ID          = 'h2008;
  localparam int REG_CPL_TIMEOUT     = 'h200C;
  localparam int REG_CRS_THRESHOLD   = 'h2010;
  localparam int REG_MAX_PAYLOAD     = 'h2014;
  localparam int REG_PCIE_CAP_OFFSET = 'h2018;
  localparam int REG_CPL_DROP        = 'h2020;
  localparam int REG_DEV_CPL_DROP    = 'h2024;
  localparam int REG_ECC_CORR        = 'h2028;
  localparam int REG_ECC_UNCORR      = 'h202C;
  localparam int REG_UNSUPPORTED     = 'h2030;
  localparam int REG_LANE_DROP       = 'h2034;
  localparam int REG_ECC_INJECT      = 'h2038;
  localparam int REG_NP_REFUSED      = 'h203C;
  localparam int REG_MASK_ADDR       = 'h2080;
  localparam int REG_MASK_BITS       = 'h2084;
  localparam int MASK_COUNT          = 16;
  localparam int SHADOW_WORDS        = 2048;
  localparam int COUNTER_MAX         = 'hFFFF;

  // Host TLP formats and types
  localparam logic [2:0] FMT_3DW      = 3'b000;
  localparam logic [2:0] FMT_4DW      = 3'b001;
  localparam logic [2:0] FMT_3DW_DATA = 3'b010;
  localparam logic [2:0] FMT_4DW_DATA = 3'b011;
  localparam logic [4:0] TYPE_MEM        = 5'b00000;
  localparam logic [4:0] TYPE_MEM_LOCKED = 5'b00001;
  localparam logic [4:0] TYPE_IO         = 5'b00010;
  localparam logic [4:0] TYPE_CFG0       = 5'b00100;
  localparam logic [4:0] TYPE_CFG1       = 5'b00101;
  localparam logic [4:0] TYPE_CPL        = 5'b01010;
  localparam logic [4:0] TYPE_CPL_LOCKED = 5'b01011;
  localparam logic [4:0] TYPE_FETCH_ADD  = 5'b01100;
  localparam logic [4:0] TYPE_MSG_LOCAL  = 5'b10100;

  // Completion status
  localparam logic [2:0] STATUS_SC  = 3'b000;
  localparam logic [2:0] STATUS_UR  = 3'b001;
  localparam logic [2:0] STATUS_CRS = 3'b010;
  localparam logic [2:0] STATUS_CA  = 3'b100;

  // Link frames of a message's first word
  localparam logic [3:0] FRAME_IDLE          = 4'b0000;
  localparam logic [3:0] FRAME_CREDIT        = 4'b0001;
  localparam logic [3:0] FRAME_REQUEST       = 4'b0010;
  localparam logic [3:0] FRAME_ALIGN_REQUEST = 4'b0011;
  localparam logic [3:0] FRAME_DEVICE_CPL    = 4'b0100;
  localparam logic [3:0] FRAME_DEVICE_WRITE  = 4'b0101;
  localparam logic [3:0] FRAME_DEVICE_READ   = 4'b0110;
  localparam logic [3:0] FRAME_ALIGN         = 4'b1111;
  localparam logic [15:0] ALIGN_MARK         = 16'hA11C;
  localparam int          HOST_WRITE_PIECE   = 64;

  // Read data status
  localparam logic [1:0] READ_GOOD     = 2'b00;
  localparam logic [1:0] READ_FAILED   = 2'b01;
  localparam logic [1:0] READ_POISONED = 2'b10;
  localparam logic [1:0] READ_TIMEOUT  = 2'b11;

  // Forwarded request kinds
  localparam logic [1:0] KIND_MRD   = 2'd0;
  localparam logic [1:0] KIND_MWR   = 2'd1;
  localparam logic [1:0] KIND_CFGWR = 2'd2;

  // Device status codes on the link
  localparam logic [1:0] DEVICE_SC = 2'b00;
  localparam logic [1:0] DEVICE_UR = 2'b01;
  localparam logic [1:0] DEVICE_CA = 2'b10;

  // Receive credits the adapter owns
  localparam int HEADER_CREDITS  = 16;
  localparam int ROW_CREDITS     = 256;
  localparam int REQUEST_CREDITS = 8;

  // Posted queue size
  localparam int POSTED_HEADERS = 8;
  localparam int POSTED_ROWS    = 8;

  // Minimum reset lengths in cycles
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AHB_RESET_CYCLES  = 16;
  localparam int LINK_RESET_CYCLES = 16;

  // Configuration read budget in core cycles
  localparam int CFG_READ_BUDGET = 8;

  // Timer entries, the parameter's default
  localparam int TIMER_COUNT = 16;

  // Stored shadow word: data bits 31:0, check bits 38:32
  localparam int SHADOW_BITS = 39;

  typedef struct {
    logic [63:0] addr;
    int          dwords;
    logic [3:0]  first_be;
    logic [3:0]  last_be;
  } span_t;

  typedef span_t span_queue_t[$];

  // Memory contents before any write
  function automatic logic [7:0] scramble(logic [63:0] addr, logic [63:0] key);
    logic [63:0] x;
    x = (addr ^ key) * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 29);
    x = x * 64'h94D0_49BB_1331_11EB;
    return x[39:32] ^ x[7:0];
  endfunction

  function automatic logic [7:0] host_byte(logic [63:0] addr);
    return scramble(addr, 64'h9E37_79B9_7F4A_7C15);
  endfunction

  function automatic logic [7:0] device_byte(logic [63:0] addr);
    return scramble(addr, 64'h2545_F491_4F6C_DD1D);
  endfunction

  function automatic logic [31:0] device_dword(logic [63:0] addr);
    return {device_byte(addr + 3), device_byte(addr + 2), device_byte(addr + 1), device_byte(addr)};
  endfunction

  // Byte enables
  function automatic int first_enabled(logic [3:0] be);
    for (int b = 0; b < 4; b++)
      if (be[b])
        return b;
    return 0;
  endfunction

  function automatic int last_enabled(logic [3:0] be);
    for (int b = 3; b >= 0; b--)
      if (be[b])
        return b;
    return 0;
  endfunction

  // Byte count of a request, as a completer reports it
  function automatic int span_bytes(span_t s);
    if (s.dwords == 1)
      return last_enabled(s.first_be) - first_enabled(s.first_be) + 1;
    return 4 * s.dwords - first_enabled(s.first_be) - (3 - last_enabled(s.last_be));
  endfunction

  function automatic logic [63:0] span_end(span_t s);
    return s.addr + 64'(4 * s.dwords);
  endfunction

  // Cut a request at every multiple of boundary bytes
  function automatic span_queue_t cut_span(span_t whole, int boundary);
    span_queue_t pieces;
    logic [63:0] start;
    logic [63:0] stop;
    logic [63:0] next;
    start = whole.addr;
    stop = span_end(whole);
    while (start < stop) begin
      span_t piece;
      next = (start / 64'(boundary) + 1) * 64'(boundary);
      if (next > stop)
        next = stop;
      piece.addr = start;
      piece.dwords = int'((next - start) / 4);
      piece.first_be = (start == whole.addr) ? whole.first_be : 4'hF;
      piece.last_be = (next == stop) ? whole.last_be : 4'hF;
      if (piece.dwords == 1) begin
        if (start != whole.addr)
          piece.first_be = whole.last_be;
        piece.last_be = 4'h0;
      end
      pieces.push_back(piece);
      start = next;
    end
    return pieces;
  endfunction

  // A host write leaves as pieces of at most 64 dwords, counted from the start of its payload
  function automatic span_queue_t host_write_pieces(span_t whole);
    span_queue_t pieces;
    for (int start = 0; start < whole.dwords; start += HOST_WRITE_PIECE) begin
      span_t piece;
      piece.addr = whole.addr + 64'(4 * start);
      piece.dwords = (whole.dwords - start > HOST_WRITE_PIECE) ? HOST_WRITE_PIECE : whole.dwords - start;
      piece.first_be = (start == 0) ? whole.first_be : 4'hF;
      piece.last_be = (start + piece.dwords == whole.dwords) ? whole.last_be : 4'hF;
      if (piece.dwords == 1) begin
        if (start != 0)
          piece.first_be = whole.last_be;
        piece.last_be = 4'h0;
      end
      pieces.push_back(piece);
    end
    return pieces;
  endfunction

  // Rows of a 512-byte tag that a read piece touches
  function automatic int first_row(span_t s);
    return int'(s.addr[8:5]);
  endfunction

  function automatic int last_row(span_t s);
    logic [63:0] last_byte;
    last_byte = span_end(s) - 1;
    return int'(last_byte[8:5]);
  endfunction

  function automatic int read_words(span_t s);
    return 4 * (last_row(s) - first_row(s) + 1);
  endfunction

  // Staging rows that a device message takes
  function automatic int payload_rows(int dwords);
    return (dwords + 7) / 8;
  endfunction

  // The reserved code 3 is taken as 512 bytes
  function automatic int max_payload_bytes(logic [1:0] code);
    return (code == 2'd3) ? 512 : 128 << code;
  endfunction

  // Host completion status for a device answer, with the undefined status 11 taken as Completer Abort
  function automatic logic [2:0] answer_status(logic [1:0] device_status);
    case (device_status)
      DEVICE_SC: return STATUS_SC;
      DEVICE_UR: return STATUS_UR;
      default:   return STATUS_CA;
    endcase
  endfunction

  // Status of a read's data on the link. A failing completion closes the read at once, a poisoned
  // one only marks it, and a read whose bytes never all arrive times out.
  function automatic logic [1:0] read_status(bit failed, bit complete, bit poisoned);
    if (failed)
      return READ_FAILED;
    if (!complete)
      return READ_TIMEOUT;
    if (poisoned)
      return READ_POISONED;
    return READ_GOOD;
  endfunction

  // A host write takes a posted queue header per piece and a row per 8 payload dwords, from a new row
  function automatic int posted_headers(int dwords);
    return (dwords + HOST_WRITE_PIECE - 1) / HOST_WRITE_PIECE;
  endfunction

  function automatic int posted_rows(int dwords);
    return (dwords + 7) / 8;
  endfunction

  // Whole writes of one length that the queue holds while the device gives no posted credit
  function automatic int posted_queue_writes(int dwords);
    int by_headers;
    int by_rows;
    by_headers = POSTED_HEADERS / posted_headers(dwords);
    by_rows = POSTED_ROWS / posted_rows(dwords);
    return (by_headers < by_rows) ? by_headers : by_rows;
  endfunction

  // Register access rules
  function automatic bit register_exists(int offset);
    if (offset >= REG_MASK_ADDR && offset < REG_MASK_ADDR + 8 * MASK_COUNT)
      return 1'b1;
    case (offset)
      REG_CTRL, REG_STATUS, REG_REQ_ID, REG_CPL_TIMEOUT, REG_CRS_THRESHOLD,
      REG_MAX_PAYLOAD, REG_PCIE_CAP_OFFSET, REG_CPL_DROP, REG_DEV_CPL_DROP,
      REG_ECC_CORR, REG_ECC_UNCORR, REG_UNSUPPORTED, REG_LANE_DROP, REG_ECC_INJECT, REG_NP_REFUSED:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  function automatic bit register_is_counter(int offset);
    return offset inside {REG_CPL_DROP, REG_DEV_CPL_DROP, REG_ECC_CORR, REG_ECC_UNCORR,
                          REG_UNSUPPORTED, REG_LANE_DROP, REG_NP_REFUSED};
  endfunction

  function automatic logic [31:0] register_writable(int offset);
    if (offset >= REG_MASK_ADDR && offset < REG_MASK_ADDR + 8 * MASK_COUNT)
      return (offset[2] == 1'b0) ? 32'h8000_07FF : 32'hFFFF_FFFF;
    case (offset)
      REG_CTRL:            return 32'h0000_0001;
      REG_REQ_ID:          return 32'h0000_FFFF;
      REG_CPL_TIMEOUT:     return 32'h00FF_FFFF;
      REG_CRS_THRESHOLD:   return 32'h00FF_FFFF;
      REG_MAX_PAYLOAD:     return 32'h0000_0003;
      REG_PCIE_CAP_OFFSET: return 32'h03FC_03FC;
      REG_ECC_INJECT:      return 32'h0003_3F3F;
      default:             return 32'h0;
    endcase
  endfunction

  // Reset values of CPL_TIMEOUT and CRS_THRESHOLD, which depend on the release. Releases 1.2
  // and 2.0 reset them to 65,536 (0x1_0000) and 16,384 (0x4000) in both grades. Release 2.1
  // gives the 1.1875 GHz grade 73,248 (0x1_1E20) and 18,312 (0x4788), which keep release
  // 1.2's times (Perentie-PSA specification, section Registers and times).
  localparam logic [31:0] CPL_TIMEOUT_RESET_BASE   = 32'h0001_0000;
  localparam logic [31:0] CRS_THRESHOLD_RESET_BASE = 32'h0000_4000;
  localparam logic [31:0] CPL_TIMEOUT_RESET_FAST   = 32'h0001_1E20;
  localparam logic [31:0] CRS_THRESHOLD_RESET_FAST = 32'h0000_4788;

  logic [31:0] cpl_timeout_reset   = CPL_TIMEOUT_RESET_BASE;
  logic [31:0] crs_threshold_reset = CRS_THRESHOLD_RESET_BASE;

  // Grade whose reset values the model takes: "" for release 1.2's values, "fast" for the
  // 1.1875 GHz grade of release 2.1. Returns 0 for a grade it does not know.
  function automatic bit set_grade(string grade);
    case (grade)
      "": begin
        cpl_timeout_reset = CPL_TIMEOUT_RESET_BASE;
        crs_threshold_reset = CRS_THRESHOLD_RESET_BASE;
        return 1'b1;
      end
      "fast": begin
        cpl_timeout_reset = CPL_TIMEOUT_RESET_FAST;
        crs_threshold_reset = CRS_THRESHOLD_RESET_FAST;
        return 1'b1;
      end
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic [31:0] register_reset(int offset);
    case (offset)
      REG_REQ_ID:          return 32'h0000_0100;
      REG_CPL_TIMEOUT:     return cpl_timeout_reset;
      REG_CRS_THRESHOLD:   return crs_threshold_reset;
      REG_MAX_PAYLOAD:     return 32'h0000_0001;
      REG_PCIE_CAP_OFFSET: return 32'h0070_0070;
      default:             return 32'h0;
    endcase
  endfunction

  // Configuration space, registers and counters
  class psa_config_model;
    logic [31:0] shadow [SHADOW_WORDS];
    bit          known [SHADOW_WORDS];
    int          planted [SHADOW_WORDS];
    logic [31:0] registers [int];
    bit          ecc_fatal;
    bit          link_up;
    int          cpl_drop;
    int          dev_cpl_drop;
    int          ecc_corr;
    int          ecc_corr_slack;
    int          ecc_uncorr;
    int          unsupported;
    int          lane_drop;
    int          np_refused;

    function new();
      for (int w = 0; w < SHADOW_WORDS; w++) begin
        known[w] = 1'b0;
        planted[w] = 0;
      end
      reset_core();
    endfunction

    // Registers and counters live on the core side, the shadow macro has no reset
    function void reset_core();
      registers.delete();
      for (int offset = REG_CTRL; offset < REG_MASK_ADDR + 8 * MASK_COUNT; offset += 4)
        if (register_exists(offset) && !register_is_counter(offset) && offset != REG_STATUS)
          registers[offset] = register_reset(offset);
      ecc_fatal = 1'b0;
      link_up = 1'b0;
      cpl_drop = 0;
      dev_cpl_drop = 0;
      ecc_corr = 0;
      ecc_corr_slack = 0;
      ecc_uncorr = 0;
      unsupported = 0;
      lane_drop = 0;
      np_refused = 0;
    endfunction

    function logic [31:0] get(int offset);
      return registers[offset];
    endfunction

    function bit shadow_loaded();
      return registers[REG_CTRL][0];
    endfunction

    function int saturate(int count);
      return (count > COUNTER_MAX) ? COUNTER_MAX : count;
    endfunction

    // Expected AHB read value of a register
    function logic [31:0] register_read(int offset);
      case (offset)
        REG_STATUS:       return {29'b0, shadow_loaded(), link_up, ecc_fatal};
        REG_CPL_DROP:     return 32'(saturate(cpl_drop));
        REG_DEV_CPL_DROP: return 32'(saturate(dev_cpl_drop));
        REG_ECC_CORR:     return 32'(saturate(ecc_corr));
        REG_ECC_UNCORR:   return 32'(saturate(ecc_uncorr));
        REG_UNSUPPORTED:  return 32'(saturate(unsupported));
        REG_LANE_DROP:    return 32'(saturate(lane_drop));
        REG_NP_REFUSED:   return 32'(saturate(np_refused));
        default:          return registers[offset] & register_writable(offset);
      endcase
    endfunction

    function void register_write(int offset, logic [31:0] data);
      case (offset)
        REG_STATUS: begin
          if (data[0])
            ecc_fatal = 1'b0;
        end
        REG_CPL_DROP:     cpl_drop = 0;
        REG_DEV_CPL_DROP: dev_cpl_drop = 0;
        REG_ECC_CORR: begin
          ecc_corr = 0;
          ecc_corr_slack = 0;
        end
        REG_ECC_UNCORR:   ecc_uncorr = 0;
        REG_UNSUPPORTED:  unsupported = 0;
        REG_LANE_DROP:    lane_drop = 0;
        REG_NP_REFUSED:   np_refused = 0;
        default:          registers[offset] = data & register_writable(offset);
      endcase
    endfunction

    // AHB write of a shadow word, with the planted errors of ECC_INJECT
    function void shadow_write(logic [12:0] addr, logic [31:0] data);
      int word;
      logic [31:0] inject;
      logic [38:0] flips;
      word = int'(addr[12:2]);
      inject = registers[REG_ECC_INJECT];
      flips = '0;
      if (inject[16])
        flips[inject[5:0]] = ~flips[inject[5:0]];
      if (inject[17])
        flips[inject[13:8]] = ~flips[inject[13:8]];
      shadow[word] = data;
      known[word] = 1'b1;
      planted[word] = $countones(flips);
      registers[REG_ECC_INJECT] = 32'h0;
    endfunction

    function int devcap2_register(int function_number);
      logic [31:0] offset;
      offset = registers[REG_PCIE_CAP_OFFSET];
      if (function_number == 0)
        return int'(offset[9:2]) + 9;
      return int'(offset[25:18]) + 9;
    endfunction

    function int mask_index(int function_number, int register_number);
      for (int n = 0; n < MASK_COUNT; n++) begin
        logic [31:0] entry;
        entry = registers[REG_MASK_ADDR + 8 * n];
        if (entry[31] && int'(entry[10]) == function_number && int'(entry[9:0]) == register_number)
          return n;
      end
      return -1;
    endfunction

    // Every read of the shadow, host or AHB, counts what it corrects or cannot correct
    function void count_read(int word);
      if (planted[word] >= 2) begin
        ecc_uncorr++;
        ecc_fatal = 1'b1;
      end else if (planted[word] == 1)
        ecc_corr++;
    endfunction

    // Host configuration read: completion status and data
    function void host_read(int function_number, int register_number,
                            output logic [2:0] status, output logic [31:0] data, output bit data_known);
      int word;
      word = function_number * 1024 + register_number;
      data = 32'h0;
      data_known = 1'b0;
      if (!shadow_loaded()) begin
        status = STATUS_CRS;
        return;
      end
      count_read(word);
      if (planted[word] >= 2) begin
        status = STATUS_CA;
        return;
      end
      status = STATUS_SC;
      data = shadow[word];
      data_known = known[word];
      if (register_number == devcap2_register(function_number))
        data[4:0] = 5'h1F;
    endfunction

    // Host configuration write: immediate status (SC means forwarded) and shadow update
    function void host_write(int function_number, int register_number, logic [3:0] byte_enables,
                             logic [31:0] data, output logic [2:0] status, output bit forwarded);
      int word;
      int mask;
      logic [31:0] changeable;
      word = function_number * 1024 + register_number;
      forwarded = 1'b0;
      if (!shadow_loaded()) begin
        status = STATUS_CRS;
        return;
      end
      mask = mask_index(function_number, register_number);
      changeable = '0;
      if (mask >= 0)
        changeable = registers[REG_MASK_BITS + 8 * mask];
      for (int b = 0; b < 4; b++)
        if (!byte_enables[b])
          changeable[8*b +: 8] = 8'h0;

      // A double-bit word is written back only when the write replaces every bit
      if (planted[word] >= 2) begin
        ecc_uncorr++;
        ecc_fatal = 1'b1;
        if (changeable != 32'hFFFF_FFFF) begin
          status = STATUS_CA;
          return;
        end
      end
      if (planted[word] == 1)
        ecc_corr_slack++;
      shadow[word] = (shadow[word] & ~changeable) | (data & changeable);
      planted[word] = 0;
      status = STATUS_SC;
      forwarded = 1'b1;
    endfunction
  endclass

endpackage

// Unit test of tag_alloc and completion_path: device reads to rows
module completion_path_tb;
  import psa_pkg::*;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #1 clk = ~clk;

  ctrl_regs_t regs;
  logic       dev_read_valid = 1'b0;
  logic       dev_read_ready;
  dev_read_t  dev_read;
  logic       tag_issue_valid;
  logic [5:0] tag_issue_tag;
  logic [8:0] tag_issue_start;
  logic [9:0] tag_issue_bytes;
  logic       tag_free_valid;
  logic [5:0] tag_free_tag;
  logic       mrd_valid;
  logic       mrd_ready = 1'b0;
  tlp_beat_t  mrd_beat;
  logic       cpl_valid = 1'b0;
  logic       cpl_ready;
  tlp_beat_t  cpl_beat;
  logic [5:0] posted_accepted = 6'd0;
  logic [5:0] posted_sent = 6'd0;
  logic       read_row_valid;
  logic       read_row_ready = 1'b0;
  read_row_t  read_row;
  logic       link_cancel = 1'b0;
  logic       cancel_done;
  logic       cpl_drop_inc;

  tag_alloc u_alloc (
    .clk             (clk),
    .reset           (reset),
    .regs            (regs),
    .dev_read_valid  (dev_read_valid),
    .dev_read_ready  (dev_read_ready),
    .dev_read        (dev_read),
    .tag_issue_valid (tag_issue_valid),
    .tag_issue_tag   (tag_issue_tag),
    .tag_issue_start (tag_issue_start),
    .tag_issue_bytes (tag_issue_bytes),
    .tag_free_valid  (tag_free_valid),
    .tag_free_tag    (tag_free_tag),
    .mrd_valid       (mrd_valid),
    .mrd_ready       (mrd_ready),
    .mrd_beat        (mrd_beat),
    .link_cancel     (link_cancel)
  );

  completion_path u_dut (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (1'b0),
    .regs            (regs),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_beat        (cpl_beat),
    .posted_accepted (posted_accepted),
    .posted_sent     (posted_sent),
    .tag_issue_valid (tag_issue_valid),
    .tag_issue_tag   (tag_issue_tag),
    .tag_issue_start (tag_issue_start),
    .tag_issue_bytes (tag_issue_bytes),
    .tag_free_valid  (tag_free_valid),
    .tag_free_tag    (tag_free_tag),
    .read_row_valid  (read_row_valid),
    .read_row_ready  (read_row_ready),
    .read_row        (read_row),
    .link_cancel     (link_cancel),
    .cancel_done     (cancel_done),
    .cpl_drop_inc    (cpl_drop_inc)
  );

  // Host memory contents
  function automatic logic [7:0] host_byte(input logic [63:0] addr);
    logic [63:0] mixed;
    mixed = addr * 64'h9E37_79B9_7F4A_7C15;
    return mixed[47:40] ^ addr[7:0];
  endfunction

  function automatic logic [31:0] host_dword(input logic [63:0] addr);
    return {host_byte(addr + 3), host_byte(addr + 2), host_byte(addr + 1), host_byte(addr)};
  endfunction

  // Fate of a piece at the host
  localparam int FATE_GOOD   = 0;
  localparam int FATE_UR     = 1;
  localparam int FATE_POISON = 2;
  localparam int FATE_LOST   = 3;
  // Only the second completion poisoned, or the first one CA and a stray
  // second one after it
  localparam int FATE_POISON_SECOND = 4;
  localparam int FATE_CA_FIRST      = 5;

  typedef struct {
    logic [63:0] first_byte;
    logic [63:0] end_byte;
    logic [1:0]  status;
    bit          cancelled;
    longint      mrd_cycle;
  } piece_t;

  typedef struct {
    logic [5:0]  tag;
    logic [63:0] addr;
    int          dwords;
    int          byte_count;
    bit          last;
    logic [2:0]  status;
    bit          poisoned;
    int          piece;
  } completion_t;

  piece_t      pieces[$];
  int          planned_cpls[$];
  int          sent_cpls[$];
  completion_t pending[64][$];
  // Completions that each tag may still send, -1 for no limit
  int          send_budget[64];
  int          next_fate = FATE_GOOD;
  int          issued_pieces = 0;
  int          tag_issues = 0;
  int          cancel_below = 0;
  int          released_pieces = 0;
  int          dropped = 0;
  int          errors = 0;
  int          rcb = 64;
  bit          row_ready_random = 1'b1;
  int          row_hold = 0;
  bit          in_message = 1'b0;
  int          late_rows = 0;
  bit          mrd_ready_random = 1'b1;
  // Tag whose completions go ahead of every other tag, -1 for none
  int          priority_tag = -1;
  longint      cycle = 0;

  always @(posedge clk) begin
    cycle++;
  end

  // MRd capture and completion planning
  always @(posedge clk) begin
    if (mrd_valid && mrd_ready) begin
      logic [31:0] dw0;
      logic [31:0] dw1;
      logic [63:0] addr;
      int          dwords;
      logic [3:0]  fbe;
      logic [3:0]  lbe;
      logic [63:0] first_byte;
      logic [63:0] end_byte;
      logic [63:0] cursor;
      piece_t      piece;
      dw0    = mrd_beat.data[31:0];
      dw1    = mrd_beat.data[63:32];
      dwords = dw0[9:0] == 10'd0 ? 1024 : int'(dw0[9:0]);
      addr   = dw0[29] ? {mrd_beat.data[95:64], mrd_beat.data[127:98], 2'b00} : {32'd0, mrd_beat.data[95:66], 2'b00};
      if (dw0[29] && mrd_beat.data[95:64] == 32'd0) begin
        $error("4DW MRd with a 32-bit address");
        errors++;
      end
      fbe = dw1[3:0];
      lbe = dw1[7:4];
      first_byte = addr;
      for (int b = 0; b < 4; b++) begin
        if (fbe[b]) begin
          first_byte = addr + 64'(b);
          break;
        end
      end
      if (dwords == 1) begin
        end_byte = first_byte + 1;
        for (int b = 0; b < 4; b++) begin
          if (fbe[b]) end_byte = addr + 64'(b) + 1;
        end
      end else begin
        end_byte = addr + 64'(4 * (dwords - 1));
        for (int b = 0; b < 4; b++) begin
          if (lbe[b]) end_byte = addr + 64'(4 * (dwords - 1) + b + 1);
        end
      end
      if (first_byte[63:9] != (end_byte - 1) >> 9) begin
        $error("MRd crosses a 512-byte boundary");
        errors++;
      end
      if (dw1[15:8] != 8'(issued_pieces % 64)) begin
        $error("MRd tag %0d, expected %0d", dw1[15:8], issued_pieces % 64);
        errors++;
      end
      piece.first_byte = first_byte;
      piece.end_byte   = end_byte;
      piece.cancelled  = issued_pieces < cancel_below;
      piece.mrd_cycle  = cycle;
      case (next_fate)
        FATE_UR:            piece.status = READ_ERROR;
        FATE_CA_FIRST:      piece.status = READ_ERROR;
        FATE_POISON:        piece.status = READ_POISON;
        FATE_POISON_SECOND: piece.status = READ_POISON;
        FATE_LOST:          piece.status = READ_TIMEOUT;
        default:            piece.status = READ_GOOD;
      endcase
      pieces.push_back(piece);
      planned_cpls.push_back(0);
      sent_cpls.push_back(0);
      cursor = first_byte;
      while (cursor < end_byte) begin
        completion_t cpl;
        logic [63:0] next;
        next = (cursor / rcb + 1) * rcb;
        if (next > end_byte) next = end_byte;
        cpl.tag        = dw1[13:8];
        cpl.addr       = cursor;
        cpl.dwords     = int'(((next - 1) >> 2) - (cursor >> 2)) + 1;
        cpl.byte_count = int'(end_byte - cursor);
        cpl.last       = next == end_byte;
        cpl.status     = next_fate == FATE_UR ? CPL_UR : CPL_SC;
        cpl.poisoned   = next_fate == FATE_POISON
                      || (next_fate == FATE_POISON_SECOND && planned_cpls[issued_pieces] == 1);
        cpl.piece      = issued_pieces;
        if (next_fate == FATE_UR || (next_fate == FATE_CA_FIRST && cursor == first_byte)) begin
          cpl.status = next_fate == FATE_UR ? CPL_UR : CPL_CA;
          cpl.dwords = 0;
          pending[cpl.tag].push_back(cpl);
          planned_cpls[issued_pieces]++;
          if (next_fate == FATE_UR) break;
        end else if (!(next_fate == FATE_LOST && cpl.last)) begin
          pending[cpl.tag].push_back(cpl);
          planned_cpls[issued_pieces]++;
        end
        cursor = next;
      end
      issued_pieces++;
    end
  end

  // Completion sender, one beat a cycle, tags shuffled
  logic [31:0] tlp_dwords[$];
  int          send_hold = 0;
  bit          send_enable = 1'b1;

  task automatic build_tlp(input completion_t cpl);
    logic [31:0] dw0;
    logic [31:0] dw1;
    logic [31:0] dw2;
    logic [63:0] base;
    dw0 = {cpl.dwords != 0 ? 3'b010 : 3'b000, 5'b01010, 8'd0, 1'b0, cpl.poisoned, 4'd0, 10'(cpl.dwords)};
    dw1 = {16'h0100, cpl.status, 1'b0, 12'(cpl.byte_count)};
    dw2 = {16'h0100, 2'b00, cpl.tag, 1'b0, cpl.addr[6:0]};
    tlp_dwords = {dw0, dw1, dw2};
    base = {cpl.addr[63:2], 2'b00};
    for (int k = 0; k < cpl.dwords; k++) begin
      tlp_dwords.push_back(host_dword(base + 64'(4 * k)));
    end
  endtask

  bit tlp_first;

  always @(posedge clk) begin
    if (cpl_valid && cpl_ready) begin
      cpl_valid <= 1'b0;
    end
    if (!reset && send_enable && (!cpl_valid || cpl_ready)) begin
      if (tlp_dwords.size() == 0) begin
        int choices[$];
        choices.delete();
        for (int t = 0; t < 64; t++) begin
          if (pending[t].size() != 0 && send_budget[t] != 0) choices.push_back(t);
        end
        if (choices.size() != 0 && send_hold == 0) begin
          int          pick;
          completion_t chosen;
          pick = choices[$urandom_range(choices.size() - 1)];
          if (priority_tag >= 0 && pending[priority_tag].size() != 0 && send_budget[priority_tag] != 0) begin
            pick = priority_tag;
          end
          chosen = pending[pick].pop_front();
          if (send_budget[pick] > 0) send_budget[pick]--;
          if (chosen.piece >= 0) sent_cpls[chosen.piece]++;
          build_tlp(chosen);
          tlp_first = 1'b1;
        end else if (send_hold != 0) begin
          send_hold--;
        end
      end
      if (tlp_dwords.size() != 0) begin
        tlp_beat_t beat;
        int        count;
        beat.data = '0;
        count = tlp_dwords.size() > 8 ? 8 : tlp_dwords.size();
        for (int k = 0; k < count; k++) begin
          beat.data[32*k +: 32] = tlp_dwords.pop_front();
        end
        beat.sop  = tlp_first;
        beat.eop  = tlp_dwords.size() == 0;
        beat.keep = 8'(~(8'hFF << count));
        tlp_first = 1'b0;
        cpl_beat  <= beat;
        cpl_valid <= 1'b1;
      end
    end
  end

  // Rows at the link side
  int  row_number = -1;
  int  row_last;
  int  piece_index = 0;
  logic [63:0] drop_count = 0;

  always @(posedge clk) begin
    if (cpl_drop_inc) begin
      dropped++;
    end
    // Without random ready the link side holds each row for four cycles,
    // as link_tx does while it sends the row's four words
    if (row_ready_random) begin
      read_row_ready <= 1'($urandom_range(1));
    end else if (read_row_valid && read_row_ready) begin
      read_row_ready <= 1'b0;
      row_hold = 0;
    end else if (read_row_valid) begin
      read_row_ready <= row_hold == 2;
      row_hold++;
    end
    if (!row_ready_random && in_message && !read_row_valid) begin
      late_rows++;
    end
    if (read_row_valid && read_row_ready) begin
      piece_t      piece;
      logic [63:0] row_base;
      in_message = !read_row.last;
      while (piece_index < pieces.size() && pieces[piece_index].cancelled) begin
        piece_index++;
      end
      if (piece_index >= pieces.size()) begin
        $error("row with no piece outstanding");
        errors++;
      end else begin
        piece = pieces[piece_index];
        if (row_number < 0) begin
          row_number = int'(piece.first_byte[8:5]);
          row_last   = int'(((piece.end_byte - 1) >> 5) & 15);
          if (!read_row.first) begin
            $error("piece %0d: first row not marked", piece_index);
            errors++;
          end
          if (read_row.status != piece.status) begin
            $error("piece %0d: status %0d, expected %0d", piece_index, read_row.status, piece.status);
            errors++;
          end
          if ((piece.status == READ_GOOD || piece.status == READ_POISON)
              && sent_cpls[piece_index] != planned_cpls[piece_index]) begin
            $error("piece %0d: released after %0d of its %0d completions", piece_index,
                   sent_cpls[piece_index], planned_cpls[piece_index]);
            errors++;
          end
        end else if (read_row.first) begin
          $error("piece %0d: first flag on row %0d", piece_index, row_number);
          errors++;
        end
        row_base = {piece.first_byte[63:9], 4'(row_number), 5'd0};
        if (piece.status == READ_GOOD) begin
          for (int b = 0; b < 32; b++) begin
            logic [63:0] addr;
            addr = row_base + 64'(b);
            if (addr >= piece.first_byte && addr < piece.end_byte && read_row.data[8*b +: 8] != host_byte(addr)) begin
              $error("piece %0d row %0d byte %0d: %h, expected %h", piece_index, row_number, b,
                     read_row.data[8*b +: 8], host_byte(addr));
              errors++;
              break;
            end
          end
        end
        if (read_row.last != (row_number == row_last)) begin
          $error("piece %0d row %0d: last flag %0d", piece_index, row_number, read_row.last);
          errors++;
        end
        if (row_number == row_last) begin
          row_number = -1;
          piece_index++;
          released_pieces++;
        end else begin
          row_number++;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (tag_issue_valid) tag_issues++;
  end

  // MRd acceptance at random
  always @(posedge clk) begin
    mrd_ready <= !mrd_ready_random || 1'($urandom_range(3) != 0);
  end

  // Device reads
  task automatic device_read(input logic [63:0] addr, input int dwords, input logic [3:0] fbe, input logic [3:0] lbe);
    dev_read.addr     <= addr;
    dev_read.length   <= 10'(dwords);
    dev_read.first_be <= fbe;
    dev_read.last_be  <= lbe;
    dev_read_valid    <= 1'b1;
    @(posedge clk);
    while (!dev_read_ready) @(posedge clk);
    dev_read_valid <= 1'b0;
  endtask

  task automatic random_read(input bit wide);
    logic [63:0] addr;
    int          dwords;
    logic [3:0]  fbe;
    logic [3:0]  lbe;
    addr   = {wide ? 32'($urandom) : 32'd0, 20'($urandom), 10'($urandom), 2'b00};
    dwords = $urandom_range(3) == 0 ? $urandom_range(1, 1024) : $urandom_range(1, 160);
    fbe    = 4'($urandom_range(1, 15));
    fbe    = fbe | (fbe << 1) | (fbe << 2) | (fbe << 3);
    lbe    = 4'($urandom_range(1, 15));
    lbe    = lbe | (lbe >> 1) | (lbe >> 2) | (lbe >> 3);
    if (dwords == 1) lbe = 4'd0;
    if (dwords == 1024) dwords = 0;
    device_read(addr, dwords, fbe, lbe);
  endtask

  task automatic wait_drained(input int limit);
    int count;
    count = 0;
    while ((released_pieces + cancelled_count() < issued_pieces || dev_read_valid || u_alloc.active_q
            || tlp_dwords.size() != 0) && count < limit) begin
      @(posedge clk);
      count++;
    end
    if (count >= limit) begin
      $error("not drained: %0d of %0d pieces released", released_pieces, issued_pieces);
      errors++;
    end
  endtask

  // Every completion sent and every piece released or cancelled
  task automatic wait_quiet(input int limit);
    int  count;
    bit  busy;
    count = 0;
    do begin
      busy = released_pieces + cancelled_count() < issued_pieces || dev_read_valid || u_alloc.active_q
             || mrd_valid || tlp_dwords.size() != 0 || cpl_valid || row_number >= 0;
      for (int t = 0; t < 64; t++) begin
        if (pending[t].size() != 0) busy = 1'b1;
      end
      @(posedge clk);
      count++;
    end while (busy && count < limit);
    if (busy) begin
      $error("not quiet after %0d cycles", limit);
      errors++;
    end
    repeat (20) @(posedge clk);
  endtask

  function automatic int cancelled_count();
    int n;
    n = 0;
    foreach (pieces[i]) if (pieces[i].cancelled) n++;
    return n;
  endfunction

  initial begin
    int first_free;
    int baseline;
    int released_before;
    int issues_before;
    int pieces_before;
    int poison_tag;
    int hold_tag;
    int lost_tag;
    int fast_tag;
    int slow_tag;
    int slow_piece;

    foreach (send_budget[t]) send_budget[t] = -1;
    regs = '0;
    regs.req_id = 16'h0100;
    regs.cpl_timeout = 24'd400;
    repeat (5) @(posedge clk);
    reset <= 1'b0;

    // Nothing is announced for five prescaler ticks after reset
    first_free = 0;
    while (!tag_free_valid) begin
      @(posedge clk);
      first_free++;
    end
    if (first_free < 495) begin
      $error("first tag announced %0d cycles after reset", first_free);
      errors++;
    end
    regs.cpl_timeout = 24'd40000;

    // Random reads, completions split at 64 or 128 bytes and shuffled
    for (int n = 0; n < 60; n++) begin
      rcb = $urandom_range(1) ? 64 : 128;
      random_read(n % 3 == 0);
    end
    device_read(64'h0000_0000_1234_5104, 128, 4'hF, 4'hF);
    device_read(64'h0000_0008_0000_0000, 1024, 4'hF, 4'hF);
    wait_drained(40000);
    $display("phase reads: %0d pieces released", released_pieces);

    // Full-rate ingress with the link side always ready
    row_ready_random = 1'b0;
    send_enable = 1'b0;
    for (int n = 0; n < 8; n++) begin
      device_read(64'h0000_0000_0010_0000 + 64'(512 * n), 128, 4'hF, 4'hF);
    end
    repeat (100) @(posedge clk);
    send_enable = 1'b1;
    wait_drained(4000);
    row_ready_random = 1'b1;
    if (late_rows != 0) begin
      $error("%0d cycles without a row inside a message", late_rows);
      errors++;
    end

    // Completion for a tag not outstanding
    baseline = dropped;
    build_tlp('{tag: 6'd50, addr: 64'h40, dwords: 4, byte_count: 16, last: 1'b1, status: CPL_SC, poisoned: 1'b0,
                piece: -1});
    tlp_first = 1'b1;
    repeat (20) @(posedge clk);
    if (dropped != baseline + 1) begin
      $error("stray completion not dropped and counted");
      errors++;
    end

    // Read data waits for earlier host posted writes
    send_enable = 1'b0;
    device_read(64'h2000, 16, 4'hF, 4'hF);
    repeat (20) @(posedge clk);
    posted_accepted = 6'd3;
    send_enable = 1'b1;
    baseline = released_pieces;
    repeat (200) @(posedge clk);
    if (released_pieces != baseline || row_number >= 0) begin
      $error("read data passed a posted write");
      errors++;
    end
    posted_sent = 6'd3;
    wait_drained(1000);

    // Error status, poison and a lost completion
    regs.cpl_timeout = 24'd2000;
    baseline = issued_pieces;
    next_fate = FATE_UR;
    device_read(64'h3000, 64, 4'hF, 4'hF);
    while (issued_pieces < baseline + 1) @(posedge clk);
    next_fate = FATE_POISON;
    device_read(64'h3400, 32, 4'hF, 4'hF);
    while (issued_pieces < baseline + 2) @(posedge clk);
    next_fate = FATE_LOST;
    device_read(64'h3800, 128, 4'hF, 4'hF);
    while (issued_pieces < baseline + 3) @(posedge clk);
    next_fate = FATE_GOOD;
    device_read(64'h4000, 8, 4'hF, 4'hF);
    wait_drained(4000);
    regs.cpl_timeout = 24'd40000;

    // The lost completion arrives after its tag timed out and was released
    lost_tag = (baseline + 2) % 64;
    baseline = dropped;
    build_tlp('{tag: 6'(lost_tag), addr: 64'h39C0, dwords: 16, byte_count: 64, last: 1'b1, status: CPL_SC,
                poisoned: 1'b0, piece: -1});
    tlp_first = 1'b1;
    repeat (20) @(posedge clk);
    if (dropped != baseline + 1) begin
      $error("completion after its tag timed out: %0d dropped", dropped - baseline);
      errors++;
    end

    // Alignment cancels open tags, which drain once their completions are in
    send_enable = 1'b0;
    for (int n = 0; n < 4; n++) begin
      device_read(64'h8000 + 64'(1024 * n), 200, 4'hF, 4'hF);
    end
    repeat (60) @(posedge clk);
    link_cancel = 1'b1;
    repeat (3) @(posedge clk);
    if (!cancel_done) begin
      $error("cancel_done not raised");
      errors++;
    end
    repeat (5) @(posedge clk);
    link_cancel = 1'b0;
    cancel_below = tag_issues;
    foreach (pieces[i]) if (i >= released_pieces + cancelled_count()) pieces[i].cancelled = 1'b1;
    send_enable = 1'b1;
    device_read(64'hC000, 40, 4'hF, 4'hF);
    wait_drained(4000);
    wait_quiet(4000);

    // A poisoned middle completion leaves its tag open for the rest of the
    // read, with every tag in use and the next read waiting for this one
    rcb = 128;
    poison_tag = issued_pieces % 64;
    baseline = dropped;
    released_before = released_pieces;
    issues_before = tag_issues;
    pieces_before = issued_pieces;
    send_budget[poison_tag] = 2;
    next_fate = FATE_POISON_SECOND;
    device_read(64'h0000_0002_0000_0000, 128, 4'hF, 4'hF);
    while (issued_pieces < pieces_before + 1) @(posedge clk);
    next_fate = FATE_GOOD;
    for (int n = 0; n < 63; n++) begin
      device_read(64'h0000_0002_0001_0000 + 64'(512 * n), 8, 4'hF, 4'hF);
    end
    fork
      device_read(64'h0000_0002_0002_0000, 128, 4'hF, 4'hF);
    join_none
    repeat (600) @(posedge clk);
    if (pending[poison_tag].size() != 2 || released_pieces != released_before
        || tag_issues != issues_before + 64 || dropped != baseline) begin
      $error("poisoned read closed early: %0d completions left, %0d released, %0d issues, %0d dropped",
             pending[poison_tag].size(), released_pieces - released_before, tag_issues - issues_before,
             dropped - baseline);
      errors++;
    end
    send_budget[poison_tag] = -1;
    wait_drained(8000);
    if (dropped != baseline || released_pieces != released_before + 65) begin
      $error("poisoned read: %0d completions dropped, %0d pieces released", dropped - baseline,
             released_pieces - released_before);
      errors++;
    end

    // CA on the first completion still closes the read at once, and the
    // completion behind it is dropped and counted
    baseline = dropped;
    pieces_before = issued_pieces;
    next_fate = FATE_CA_FIRST;
    device_read(64'h0000_0002_0003_0000, 64, 4'hF, 4'hF);
    while (issued_pieces < pieces_before + 1) @(posedge clk);
    next_fate = FATE_GOOD;
    wait_drained(4000);
    repeat (20) @(posedge clk);
    if (dropped != baseline + 1) begin
      $error("completion after CA: %0d dropped", dropped - baseline);
      errors++;
    end

    // A closed tag behind a held head waits while 40 later writes are
    // accepted and sent, then goes with the head without another write
    hold_tag = issued_pieces % 64;
    released_before = released_pieces;
    send_budget[hold_tag] = 0;
    device_read(64'h0000_0002_0004_0000, 16, 4'hF, 4'hF);
    device_read(64'h0000_0002_0004_0200, 16, 4'hF, 4'hF);
    repeat (300) @(posedge clk);
    for (int n = 0; n < 40; n++) begin
      posted_accepted = posted_accepted + 6'd1;
      @(posedge clk);
      posted_sent = posted_sent + 6'd1;
    end
    send_budget[hold_tag] = -1;
    wait_drained(2000);
    if (released_pieces != released_before + 2) begin
      $error("tags behind 40 writes: %0d of 2 released", released_pieces - released_before);
      errors++;
    end

    // A tag still waits for its own earlier writes after 40 more have been
    // accepted past its stamp, and goes when the last of them is sent
    released_before = released_pieces;
    send_enable = 1'b0;
    device_read(64'h0000_0002_0005_0000, 16, 4'hF, 4'hF);
    repeat (20) @(posedge clk);
    posted_accepted = posted_accepted + 6'd2;
    send_enable = 1'b1;
    repeat (100) @(posedge clk);
    posted_accepted = posted_accepted + 6'd40;
    repeat (200) @(posedge clk);
    posted_sent = posted_sent + 6'd1;
    repeat (200) @(posedge clk);
    if (released_pieces != released_before || row_number >= 0) begin
      $error("read data passed one of its own earlier writes after 40 more");
      errors++;
    end
    posted_sent = posted_sent + 6'd1;
    wait_drained(1000);
    posted_sent = posted_accepted;

    // A host that answers a new read at once, while its tag issue still
    // waits for the tag state port behind writes of eight other tags. The
    // first completion of the new read must not be overwritten by the issue.
    wait_quiet(4000);
    send_enable = 1'b0;
    mrd_ready_random = 1'b0;
    rcb = 64;
    released_before = released_pieces;
    pieces_before = issued_pieces;
    for (int n = 0; n < 8; n++) begin
      device_read(64'h0000_0003_0000_003C + 64'(512 * n), 2, 4'hF, 4'hF);
    end
    while (issued_pieces < pieces_before + 8) @(posedge clk);
    repeat (5) @(posedge clk);
    fast_tag = issued_pieces % 64;
    for (int n = 0; n < 8; n++) begin
      send_budget[(pieces_before + n) % 64] = 1;
    end
    send_budget[fast_tag] = 1;
    priority_tag = fast_tag;
    send_enable = 1'b1;
    device_read(64'h0000_0003_0001_003C, 2, 4'hF, 4'hF);
    repeat (40) @(posedge clk);
    if (pending[fast_tag].size() != 1) begin
      $error("fast host: first completion of tag %0d not sent", fast_tag);
      errors++;
    end
    foreach (send_budget[t]) send_budget[t] = -1;
    priority_tag = -1;
    wait_drained(2000);
    if (released_pieces != released_before + 9) begin
      $error("fast host: %0d of 9 pieces released", released_pieces - released_before);
      errors++;
    end

    // A completion 0.8 CPL_TIMEOUT after its MRd is taken. The read is issued
    // just before a prescaler tick, which gives the earliest timeout, and
    // every other tag is in use with the next read waiting for this one.
    regs.cpl_timeout = 24'd4000;
    wait_quiet(4000);
    slow_tag = issued_pieces % 64;
    slow_piece = issued_pieces;
    released_before = released_pieces;
    issues_before = tag_issues;
    baseline = dropped;
    send_budget[slow_tag] = 0;
    @(posedge clk iff u_dut.u_reassembly.u_tracker.tick);
    repeat (1000 - 12) @(posedge clk);
    device_read(64'h0000_0004_0000_0040, 16, 4'hF, 4'hF);
    for (int n = 0; n < 63; n++) begin
      device_read(64'h0000_0004_0001_0000 + 64'(512 * n), 8, 4'hF, 4'hF);
    end
    fork
      device_read(64'h0000_0004_0002_0000, 16, 4'hF, 4'hF);
    join_none
    while (cycle < pieces[slow_piece].mrd_cycle + 3200) @(posedge clk);
    if (released_pieces != released_before || tag_issues != issues_before + 64) begin
      $error("tag timed out before CPL_TIMEOUT: %0d released, %0d issues", released_pieces - released_before,
             tag_issues - issues_before);
      errors++;
    end
    send_budget[slow_tag] = -1;
    wait_drained(4000);
    if (released_pieces != released_before + 65 || dropped != baseline) begin
      $error("completion at 0.8 CPL_TIMEOUT: %0d of 65 pieces released, %0d dropped",
             released_pieces - released_before, dropped - baseline);
      errors++;
    end
    mrd_ready_random = 1'b1;
    regs.cpl_timeout = 24'd40000;

    if (errors == 0 && issued_pieces > 100) begin
      $display("completion_path_tb: %0d pieces, %0d dropped completions, PASS", issued_pieces, dropped);
    end else begin
      $display("completion_path_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("completion_path_tb: FAIL, timeout");
    $finish;
  end

endmodule

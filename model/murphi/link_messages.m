-- Host, adapter and device messages across the emulator link

const
  TIMER_COUNT: 2;
  TAG_COUNT: 2;
  STAGING_SIZE: 1;
  REQUEST_QUEUE_SIZE: 1;
  DEVICE_POSTED_SIZE: 1;
  CHANNEL_SIZE: 3;
  COUNT_SIZE: 2;
  RESET_BUDGET: 2;
  TRAFFIC: 2;
  REPEAT_BUDGET: 1;
  LOSS_BUDGET: 1;
  TIMEOUT_BUDGET: 1;
  ROUND_COUNT: 4;
  PIECE_COUNT: 2;
  WORD_COUNT: 2;

type
  EntryId: 0..TIMER_COUNT-1;
  TagId: 0..TAG_COUNT-1;
  Bit: 0..1;
  Count: 0..COUNT_SIZE-1;
  StagingCount: 0..STAGING_SIZE;
  RequestCount: 0..REQUEST_QUEUE_SIZE;
  PostedCount: 0..DEVICE_POSTED_SIZE;
  ReadCount: 0..TAG_COUNT;
  Round: 0..ROUND_COUNT-1;
  Echo: 0..ROUND_COUNT;
  PieceId: 0..PIECE_COUNT-1;
  WordId: 0..WORD_COUNT-1;
  Keep: 0..CHANNEL_SIZE;

  RequestKind: enum {CONFIG_WRITE, MEMORY_READ};
  Status: enum {SUCCESS, UNSUPPORTED, ABORT, RETRY};

  -- value tells one request of a kind from the next; it rides along as the request's data
  HostState: enum {HOST_IDLE, HOST_QUEUED, HOST_WAITING, HOST_RETRY};
  HostRequest: record
    state: HostState;
    value: Bit;
    orphan: boolean;
    stamp: Count;
    write: Bit;
  end;

  AnswerState: enum {NO_ANSWER, ANSWER_DUE, ANSWER_LOST};
  HostAnswer: record
    state: AnswerState;
    read: Bit;
  end;

  EntryState: enum {FREE, PENDING, CRS_WANTED, CRS_SENT, ANSWER_SENDING, ANSWERED, CANCEL_WANTED};
  Entry: record
    state: EntryState;
    gen: Bit;
    kind: RequestKind;
    value: Bit;
    status: Status;
  end;

  TagState: enum {TAG_FREE, TAG_ISSUED, TAG_CLOSED};
  Tag: record
    state: TagState;
    read: Bit;
    failed: boolean;
    cancelled: boolean;
    stamp: Count;
    write: Bit;
  end;

  -- before_read and the write of a host request or tag are checker bookkeeping, not
  -- hardware. write is the host write that was queued when the request entered the
  -- non-posted queue or the tag closed, which the device must have whole before it
  -- takes the request or the read data.
  StagedKind: enum {STAGED_WRITE, STAGED_COMPLETION};
  Staged: record
    kind: StagedKind;
    entry: EntryId;
    gen: Bit;
    before_read: boolean;
  end;

  QueuedRead: record
    valid: boolean;
    read: Bit;
    stamp: Count;
  end;

  -- head is the oldest piece that link_tx has not reported gone from the transmit
  -- FIFO, next the piece that link_tx writes, and word its next word
  PostedWrite: record
    valid: boolean;
    write: Bit;
    head: PieceId;
    next: 0..PIECE_COUNT;
    word: WordId;
  end;

  -- What the device has made of each host write, as checker bookkeeping. follows
  -- marks a write accepted while the one before it was still on its way, and lost a
  -- write that a reset has broken, whose pieces may then be missing.
  Delivery: record
    accepted: boolean;
    follows: boolean;
    lost: boolean;
    applied: array [PieceId] of boolean;
    repeats: array [PieceId] of 0..RESET_BUDGET;
  end;

  -- alignment round of one side. seen and echo are ROUND_COUNT for none, and taking
  -- is the adapter after core_rst_n, before it has its round number from the device.
  -- timing is the adapter's answer timer. seen_current of the device, and current
  -- and echo_current of a message, are checker bookkeeping for stale numbers.
  LinkSide: record
    aligned: boolean;
    in_round: boolean;
    taking: boolean;
    flush_due: boolean;
    request_due: boolean;
    requesting: boolean;
    word_due: boolean;
    word_sent: boolean;
    echoed: boolean;
    timing: boolean;
    round: Round;
    seen: Echo;
    seen_current: boolean;
  end;

  MessageKind: enum {
    ALIGN_REQUEST, ALIGN_WORD, CREDIT_RETURN,
    FORWARD_REQUEST, FORWARD_WRITE, READ_DATA,
    DEVICE_COMPLETION, DEVICE_WRITE, DEVICE_READ
  };
  Message: record
    kind: MessageKind;
    entry: EntryId;
    gen: Bit;
    request: RequestKind;
    value: Bit;
    status: Status;
    read: Bit;
    failed: boolean;
    staging: StagingCount;
    requests: RequestCount;
    posted: PostedCount;
    number: Round;
    echo: Echo;
    current: boolean;
    echo_current: boolean;
    -- the write of a piece word, or the write that a request or read data follows
    write: Bit;
    piece: PieceId;
    word: WordId;
  end;

  Channel: record
    message: array [0..CHANNEL_SIZE-1] of Message;
    count: 0..CHANNEL_SIZE;
  end;

  Adapter: record
    entry: array [EntryId] of Entry;
    tag: array [TagId] of Tag;
    next_tag: TagId;
    head_tag: TagId;
    tag_quiet: boolean;
    staging: array [0..STAGING_SIZE-1] of Staged;
    staged: StagingCount;
    request_queue: QueuedRead;
    writes_received: Count;
    writes_sent: Count;
    posted_queue: PostedWrite;
    posted_accepted: Count;
    posted_entered: Count;
    posted_credits: PostedCount;
    staging_return: StagingCount;
    request_return: RequestCount;
    link: LinkSide;
  end;

  Held: record
    valid: boolean;
    gen: Bit;
    kind: RequestKind;
    value: Bit;
  end;

  Device: record
    held: array [EntryId] of Held;
    posted: PostedCount;
    posted_return: PostedCount;
    staging_credits: StagingCount;
    request_credits: RequestCount;
    read: array [0..TAG_COUNT-1] of Bit;
    reads: ReadCount;
    next_read: Bit;
    piece_words: WordId;
    piece_write: Bit;
    piece: PieceId;
    -- checker bookkeeping: the round that a device reset started is still open
    reset_round: boolean;
    link: LinkSide;
  end;

var
  host: array [RequestKind] of HostRequest;
  answer: array [TagId] of HostAnswer;
  adapter: Adapter;
  device: Device;
  down: Channel;
  up: Channel;
  resets_left: 0..RESET_BUDGET;
  traffic_left: 0..TRAFFIC;
  repeats_left: 0..REPEAT_BUDGET;
  losses_left: 0..LOSS_BUDGET;
  timeouts_left: 0..TIMEOUT_BUDGET;
  core_round: boolean;
  next_write: Bit;
  delivery: array [Bit] of Delivery;

-- channels

function blank(kind: MessageKind): Message;
var m: Message;
begin
  undefine m;
  m.kind := kind;
  return m;
end;

procedure send(var c: Channel; m: Message);
begin
  assert c.count < CHANNEL_SIZE "channel overflow";
  c.message[c.count] := m;
  c.count := c.count + 1;
end;

procedure pop(var c: Channel);
begin
  for i := 0 to CHANNEL_SIZE - 1 do
    if i + 1 < c.count then
      c.message[i] := c.message[i + 1];
    end;
  end;
  undefine c.message[c.count - 1];
  c.count := c.count - 1;
end;

procedure flush(var c: Channel);
begin
  undefine c.message;
  c.count := 0;
end;

function room(c: Channel): boolean;
begin
  return c.count < CHANNEL_SIZE;
end;

-- the words from keep on are still in the transmit FIFO
procedure cut(var c: Channel; keep: Keep);
begin
  for i := 0 to CHANNEL_SIZE - 1 do
    if i >= keep & i < c.count then
      undefine c.message[i];
    end;
  end;
  c.count := keep;
end;

function forwarding(s: LinkSide): boolean;
begin
  return s.aligned & !s.in_round & !s.flush_due & !s.request_due & !s.word_due;
end;

-- alignment rounds

procedure clear_link(var s: LinkSide);
begin
  s.aligned := true;
  s.in_round := false;
  s.taking := false;
  s.flush_due := false;
  s.request_due := false;
  s.requesting := false;
  s.word_due := false;
  s.word_sent := false;
  s.echoed := false;
  s.timing := false;
  s.round := 0;
  s.seen := 0;
  undefine s.seen_current;
end;

procedure link_reset(var s: LinkSide);
begin
  s.aligned := false;
  s.request_due := true;
  s.requesting := true;
  s.seen := ROUND_COUNT;
  undefine s.seen_current;
end;

-- the number that the adapter takes from the echo of the first word after core_rst_n
function taken_round(echo: Echo): Round;
begin
  switch echo
  case 0:
    return 2;
  case 2, 3:
    return 1;
  else
    return 3;
  end;
end;

procedure link_start(var s: LinkSide);
begin
  s.round := (s.round + 1) % ROUND_COUNT;
  s.in_round := true;
  s.word_due := true;
  s.word_sent := false;
  s.echoed := false;
  s.timing := false;
end;

procedure note_current(var s: LinkSide; m: Message);
begin
  if isundefined(m.current) then
    undefine s.seen_current;
  else
    s.seen_current := m.current;
  end;
end;

-- a new round number from the far end is echoed back in a word of our own
procedure link_word(var s: LinkSide; m: Message);
begin
  if m.number != s.seen then
    s.seen := m.number;
    note_current(s, m);
    s.word_due := true;
  end;
  if s.in_round & m.echo = s.round then
    if !isundefined(m.echo_current) & !m.echo_current then
      error "a stale alignment word answered a later round";
    end;
    s.echoed := true;
    s.timing := false;
  end;
end;

procedure link_check(var s: LinkSide);
begin
  if s.in_round & s.word_sent & s.echoed then
    s.in_round := false;
    s.requesting := false;
    s.timing := false;
  end;
end;

function link_accepts(s: LinkSide; m: Message): boolean;
begin
  if !s.aligned then
    return m.kind = ALIGN_WORD;
  elsif s.in_round then
    return m.kind = ALIGN_WORD | m.kind = ALIGN_REQUEST;
  else
    return true;
  end;
end;

-- host side

procedure complete_host(kind: RequestKind; value: Bit; status: Status; device_status: Status);
begin
  if host[kind].state != HOST_WAITING then
    error "host request completed twice";
  end;
  if host[kind].value != value then
    error "completion went to another request";
  end;
  if status = RETRY then
    if kind = MEMORY_READ then
      error "memory read answered with CRS";
    end;
    host[kind].state := HOST_RETRY;
  else
    if status != ABORT & status != device_status then
      error "completion status differs from the device answer";
    end;
    host[kind].state := HOST_IDLE;
  end;
end;

-- adapter

procedure clear_entry(var e: Entry);
begin
  undefine e.kind;
  undefine e.value;
  undefine e.status;
  e.state := FREE;
end;

procedure clear_tag(var t: Tag);
begin
  t.state := TAG_FREE;
  undefine t.read;
  undefine t.failed;
  undefine t.cancelled;
  undefine t.stamp;
  undefine t.write;
end;

procedure clear_posted(var p: PostedWrite);
begin
  p.valid := false;
  undefine p.write;
  undefine p.head;
  undefine p.next;
  undefine p.word;
end;

procedure note_write(var write: Bit);
begin
  if adapter.posted_queue.valid then
    write := adapter.posted_queue.write;
  else
    undefine write;
  end;
end;

-- whatever link_tx sends from now on follows every word of the write
procedure forget_write(w: Bit);
begin
  for k: RequestKind do
    if !isundefined(host[k].write) & host[k].write = w then
      undefine host[k].write;
    end;
  end;
  for t: TagId do
    if !isundefined(adapter.tag[t].write) & adapter.tag[t].write = w then
      undefine adapter.tag[t].write;
    end;
  end;
end;

-- link_tx starts no other message inside a piece
function tx_ready(): boolean;
begin
  return room(down) & (!adapter.posted_queue.valid | adapter.posted_queue.word = 0);
end;

function piece_gone(w: Bit; p: PieceId): boolean;
begin
  return !(adapter.posted_queue.valid & adapter.posted_queue.write = w
           & p >= adapter.posted_queue.head);
end;

-- a reset can empty the transmit FIFO but never take back a word that link_tx has
-- reported gone
function least_kept(): Keep;
var keep: Keep;
begin
  keep := 0;
  for i := 0 to CHANNEL_SIZE - 1 do
    if i < down.count & down.message[i].kind = FORWARD_WRITE then
      if piece_gone(down.message[i].write, down.message[i].piece) then
        keep := i + 1;
      end;
    end;
  end;
  return keep;
end;

procedure clear_queued(var q: QueuedRead);
begin
  q.valid := false;
  undefine q.read;
  undefine q.stamp;
end;

procedure adapter_cancel();
begin
  for e: EntryId do
    alias entry: adapter.entry[e] do
      switch entry.state
      case PENDING, CRS_WANTED:
        entry.state := CANCEL_WANTED;
      case CRS_SENT, ANSWERED:
        clear_entry(entry);
      else
      end;
    end;
  end;

  for t: TagId do
    if adapter.tag[t].state != TAG_FREE then
      adapter.tag[t].cancelled := true;
    end;
  end;

  if adapter.request_queue.valid then
    clear_queued(adapter.request_queue);
  end;
end;

-- From the first expiry of the answer timer on, the checker marks which adapter
-- numbers the device has or has on their way, and which echoes in the device's
-- words, come from the adapter's present round. A new round of the adapter makes
-- all of them stale, and a stale echo must never answer a round. Before the first
-- expiry the marks stay undefined and stale words are left to the checks of
-- requests and credits, which keeps the model small.
function tracking(): boolean;
begin
  return timeouts_left < TIMEOUT_BUDGET;
end;

procedure age();
begin
  for i := 0 to CHANNEL_SIZE - 1 do
    if i < down.count & (down.message[i].kind = ALIGN_WORD | down.message[i].kind = ALIGN_REQUEST) then
      down.message[i].current := false;
    end;
    if i < up.count & up.message[i].kind = ALIGN_WORD & up.message[i].echo != ROUND_COUNT then
      up.message[i].echo_current := false;
    end;
  end;
  if device.link.seen != ROUND_COUNT then
    device.link.seen_current := false;
  end;
end;

procedure adapter_start_round();
begin
  adapter_cancel();
  if adapter.posted_queue.valid then
    adapter.posted_queue.word := 0;
  end;
  link_start(adapter.link);
  if tracking() then
    age();
  end;
end;

procedure stage(kind: StagedKind; entry: EntryId; gen: Bit);
begin
  if adapter.staged = STAGING_SIZE then
    error "staging memory overflow";
  end;
  alias s: adapter.staging[adapter.staged] do
    s.kind := kind;
    s.before_read := false;
    if kind = STAGED_COMPLETION then
      s.entry := entry;
      s.gen := gen;
    else
      undefine s.entry;
      undefine s.gen;
    end;
  end;
  adapter.staged := adapter.staged + 1;
end;

procedure adapter_receive(m: Message);
begin
  switch m.kind
  case DEVICE_COMPLETION:
    alias entry: adapter.entry[m.entry] do
      if entry.state = FREE | entry.state = CANCEL_WANTED | entry.gen != m.gen then
        adapter.staging_return := adapter.staging_return + 1;
      else
        if entry.kind != m.request | entry.value != m.value then
          error "device completion matched another request";
        end;
        switch entry.state
        case PENDING, CRS_WANTED:
          stage(STAGED_COMPLETION, m.entry, m.gen);
          entry.state := ANSWER_SENDING;
          entry.status := m.status;
        case CRS_SENT:
          entry.state := ANSWERED;
          entry.status := m.status;
          adapter.staging_return := adapter.staging_return + 1;
        else
          error "second device answer for one entry";
        end;
      end;
    end;

  case DEVICE_WRITE:
    stage(STAGED_WRITE, 0, 0);
    adapter.writes_received := (adapter.writes_received + 1) % COUNT_SIZE;

  case DEVICE_READ:
    if adapter.request_queue.valid then
      error "device request queue overflow";
    end;
    adapter.request_queue.valid := true;
    adapter.request_queue.read := m.read;
    adapter.request_queue.stamp := adapter.writes_received;
    for i := 0 to STAGING_SIZE - 1 do
      if i < adapter.staged & adapter.staging[i].kind = STAGED_WRITE then
        adapter.staging[i].before_read := true;
      end;
    end;

  case CREDIT_RETURN:
    if adapter.posted_credits + m.posted > DEVICE_POSTED_SIZE then
      error "posted credits above the device buffer size";
    end;
    adapter.posted_credits := adapter.posted_credits + m.posted;

  case ALIGN_REQUEST:
    if m.number != adapter.link.seen then
      adapter.link.seen := m.number;
      if adapter.link.taking then
        adapter_cancel();
        adapter.link.word_due := true;
        adapter.link.word_sent := false;
        adapter.link.echoed := false;
      else
        adapter.link.requesting := false;
        adapter.link.request_due := false;
        adapter_start_round();
      end;
    end;

  case ALIGN_WORD:
    adapter.link.aligned := true;
    if adapter.link.taking then
      if !adapter.link.flush_due then
        adapter.link.taking := false;
        adapter.link.round := taken_round(m.echo);
        -- the timer starts again for the number taken
        adapter.link.timing := !adapter.link.request_due;
        adapter.link.seen := m.number;
        adapter.link.word_due := true;
        adapter.link.word_sent := false;
        adapter.link.echoed := false;
      end;
    else
      if adapter.link.in_round & m.echo = adapter.link.round then
        adapter.posted_credits := m.posted;
      end;
      link_word(adapter.link, m);
      link_check(adapter.link);
      if !adapter.link.in_round then
        core_round := false;
      end;
    end;

  else
    error "adapter received a message it never expects";
  end;
end;

-- host write delivery

function delivered(w: Bit): boolean;
begin
  return forall p: PieceId do delivery[w].applied[p] end;
end;

procedure accept_write();
begin
  alias d: delivery[next_write] do
    d.accepted := true;
    d.follows := delivery[1 - next_write].accepted & !delivery[1 - next_write].lost
                 & !delivered(1 - next_write);
    d.lost := false;
    for p: PieceId do
      d.applied[p] := false;
      d.repeats[p] := 0;
    end;
  end;
end;

procedure apply_piece(w: Bit; p: PieceId);
begin
  alias d: delivery[w] do
    if !d.accepted then
      error "device applied a piece of no host write";
    end;
    if d.applied[p] then
      if d.repeats[p] = 0 then
        error "device applied a piece twice";
      end;
      d.repeats[p] := d.repeats[p] - 1;
    else
      if !d.lost & exists q: PieceId do q < p & !d.applied[q] end then
        error "device applied the pieces of a write out of order";
      end;
      if d.follows & !delivery[1 - w].lost & !delivered(1 - w) then
        error "device applied a host write ahead of an earlier one";
      end;
      d.applied[p] := true;
    end;
  end;
end;

-- a piece whose last word left the FIFO before link_rst_n, but which link_tx had
-- not yet reported gone, is sent again and may reach the device twice
procedure allow_repeats(keep: Keep);
var left: boolean;
begin
  alias q: adapter.posted_queue do
    if q.valid then
      for p: PieceId do
        if p >= q.head & p < q.next then
          left := true;
          for i := 0 to CHANNEL_SIZE - 1 do
            if i < down.count & down.message[i].kind = FORWARD_WRITE
               & down.message[i].write = q.write & down.message[i].piece = p
               & down.message[i].word = WORD_COUNT - 1 then
              left := i < keep;
            end;
          end;
          if left & delivery[q.write].repeats[p] < RESET_BUDGET then
            delivery[q.write].repeats[p] := delivery[q.write].repeats[p] + 1;
          end;
        end;
      end;
    end;
  end;
end;

-- device

procedure drop_piece();
begin
  device.piece_words := 0;
  undefine device.piece_write;
  undefine device.piece;
end;

procedure device_cancel();
begin
  for e: EntryId do
    device.held[e].valid := false;
    undefine device.held[e].gen;
    undefine device.held[e].kind;
    undefine device.held[e].value;
  end;
  undefine device.read;
  device.reads := 0;
end;

procedure device_start_round();
begin
  device_cancel();
  link_start(device.link);
end;

procedure device_receive(m: Message);
begin
  if device.piece_words > 0 & m.kind != FORWARD_WRITE & m.kind != ALIGN_WORD then
    error "device received a message inside an unfinished piece";
  end;

  if (m.kind = FORWARD_REQUEST | m.kind = READ_DATA) & !isundefined(m.write) then
    if !delivery[m.write].lost & !delivered(m.write) then
      error "device took a request or read data ahead of an earlier host write";
    end;
  end;

  switch m.kind
  case FORWARD_REQUEST:
    if device.held[m.entry].valid then
      error "timer entry owned by two requests";
    end;
    device.held[m.entry].valid := true;
    device.held[m.entry].gen := m.gen;
    device.held[m.entry].kind := m.request;
    device.held[m.entry].value := m.value;

  case FORWARD_WRITE:
    if device.piece_words = 0 then
      if m.word != 0 then
        error "device received the tail of a piece without its header";
      end;
      device.piece_write := m.write;
      device.piece := m.piece;
    elsif m.write != device.piece_write | m.piece != device.piece
          | m.word != device.piece_words then
      error "device applied a piece in part";
    end;
    if m.word = WORD_COUNT - 1 then
      if device.posted = DEVICE_POSTED_SIZE then
        error "device posted buffer overflow";
      end;
      device.posted := device.posted + 1;
      apply_piece(m.write, m.piece);
      drop_piece();
    else
      device.piece_words := m.word + 1;
    end;

  case READ_DATA:
    if device.reads = 0 then
      error "read data for no outstanding read";
    end;
    if device.read[0] != m.read then
      error "read data out of order";
    end;
    for i := 0 to TAG_COUNT - 1 do
      if i + 1 < device.reads then
        device.read[i] := device.read[i + 1];
      end;
    end;
    undefine device.read[device.reads - 1];
    device.reads := device.reads - 1;

  case CREDIT_RETURN:
    if device.staging_credits + m.staging > STAGING_SIZE then
      error "staging credits above the buffer size";
    end;
    if device.request_credits + m.requests > REQUEST_QUEUE_SIZE then
      error "request credits above the queue size";
    end;
    device.staging_credits := device.staging_credits + m.staging;
    device.request_credits := device.request_credits + m.requests;

  case ALIGN_REQUEST:
    if m.number != device.link.seen then
      device.link.seen := m.number;
      note_current(device.link, m);
      device.link.requesting := false;
      device.link.request_due := false;
      device_start_round();
    end;

  case ALIGN_WORD:
    drop_piece();
    device.link.aligned := true;
    if device.link.in_round & m.echo = device.link.round then
      device.staging_credits := m.staging;
      device.request_credits := m.requests;
    end;
    link_word(device.link, m);
    link_check(device.link);
    if !device.link.in_round then
      device.reset_round := false;
    end;

  else
    error "device received a message it never expects";
  end;
end;

-- start

startstate
begin
  for k: RequestKind do
    host[k].state := HOST_IDLE;
    host[k].value := 0;
    host[k].orphan := false;
    undefine host[k].stamp;
    undefine host[k].write;
  end;
  for t: TagId do
    answer[t].state := NO_ANSWER;
    undefine answer[t].read;
  end;

  for e: EntryId do
    clear_entry(adapter.entry[e]);
    adapter.entry[e].gen := 0;
  end;
  for t: TagId do
    clear_tag(adapter.tag[t]);
  end;
  adapter.next_tag := 0;
  adapter.head_tag := 0;
  adapter.tag_quiet := false;
  undefine adapter.staging;
  adapter.staged := 0;
  clear_queued(adapter.request_queue);
  adapter.writes_received := 0;
  adapter.writes_sent := 0;
  clear_posted(adapter.posted_queue);
  adapter.posted_accepted := 0;
  adapter.posted_entered := 0;
  adapter.posted_credits := DEVICE_POSTED_SIZE;
  adapter.staging_return := 0;
  adapter.request_return := 0;
  clear_link(adapter.link);

  for e: EntryId do
    device.held[e].valid := false;
    undefine device.held[e].gen;
    undefine device.held[e].kind;
    undefine device.held[e].value;
  end;
  device.posted := 0;
  device.posted_return := 0;
  device.staging_credits := STAGING_SIZE;
  device.request_credits := REQUEST_QUEUE_SIZE;
  undefine device.read;
  device.reads := 0;
  device.next_read := 0;
  drop_piece();
  device.reset_round := false;
  clear_link(device.link);

  undefine down;
  down.count := 0;
  undefine up;
  up.count := 0;
  resets_left := RESET_BUDGET;
  traffic_left := TRAFFIC;
  repeats_left := REPEAT_BUDGET;
  losses_left := LOSS_BUDGET;
  timeouts_left := TIMEOUT_BUDGET;
  core_round := false;
  next_write := 0;
  for w: Bit do
    delivery[w].accepted := false;
    undefine delivery[w].follows;
    undefine delivery[w].lost;
    undefine delivery[w].applied;
    undefine delivery[w].repeats;
  end;
end;

-- host

ruleset k: RequestKind do
  rule "host issues a request"
    host[k].state = HOST_IDLE & traffic_left > 0
  ==>
  begin
    traffic_left := traffic_left - 1;
    host[k].state := HOST_QUEUED;
    host[k].value := 1 - host[k].value;
    host[k].orphan := false;
    host[k].stamp := adapter.posted_accepted;
    note_write(host[k].write);
  end;

  rule "host retries after CRS"
    host[k].state = HOST_RETRY
  ==>
  begin
    host[k].state := HOST_QUEUED;
    host[k].stamp := adapter.posted_accepted;
    note_write(host[k].write);
  end;

  -- the host's own completion timeout, for a request lost in a core reset
  rule "host gives up"
    host[k].state != HOST_IDLE & host[k].orphan
  ==>
  begin
    host[k].state := HOST_IDLE;
    host[k].orphan := false;
    undefine host[k].stamp;
    undefine host[k].write;
  end;
end;

rule "host posted write accepted"
  !adapter.posted_queue.valid & traffic_left > 0
==>
begin
  traffic_left := traffic_left - 1;
  accept_write();
  alias q: adapter.posted_queue do
    q.valid := true;
    q.write := next_write;
    q.head := 0;
    q.next := 0;
    q.word := 0;
  end;
  next_write := 1 - next_write;
  adapter.posted_accepted := (adapter.posted_accepted + 1) % COUNT_SIZE;
end;

ruleset t: TagId do
  rule "host completes a device read"
    answer[t].state = ANSWER_DUE
  ==>
  begin
    alias tag: adapter.tag[t] do
      if tag.state = TAG_ISSUED then
        if tag.read != answer[t].read then
          error "host completion taken by another read";
        end;
        tag.state := TAG_CLOSED;
        tag.failed := false;
        tag.stamp := adapter.posted_accepted;
        note_write(tag.write);
      end;
    end;
    answer[t].state := NO_ANSWER;
    undefine answer[t].read;
  end;

  rule "host loses a completion"
    answer[t].state = ANSWER_DUE
  ==>
  begin
    answer[t].state := ANSWER_LOST;
  end;
end;

-- adapter request path and timers

function posted_clear(stamp: Count): boolean;
begin
  return (adapter.posted_accepted + COUNT_SIZE - adapter.posted_entered) % COUNT_SIZE
         <= (adapter.posted_accepted + COUNT_SIZE - stamp) % COUNT_SIZE;
end;

-- an entry that a configuration write matches, or TIMER_COUNT for none
function config_match(): 0..TIMER_COUNT;
begin
  for e: EntryId do
    switch adapter.entry[e].state
    case PENDING, CRS_WANTED, CRS_SENT, ANSWERED, CANCEL_WANTED:
      if adapter.entry[e].kind = CONFIG_WRITE then
        return e;
      end;
    else
    end;
  end;
  return TIMER_COUNT;
end;

function free_entry(): 0..TIMER_COUNT;
begin
  for e: EntryId do
    if adapter.entry[e].state = FREE then
      return e;
    end;
  end;
  return TIMER_COUNT;
end;

ruleset k: RequestKind do
  rule "adapter takes a host request"
    host[k].state = HOST_QUEUED & !host[k].orphan
    & ((k = CONFIG_WRITE & (config_match() < TIMER_COUNT | !forwarding(adapter.link)))
       | (forwarding(adapter.link) & tx_ready() & free_entry() < TIMER_COUNT
          & posted_clear(host[k].stamp)))
  ==>
  var matched: 0..TIMER_COUNT;
  var chosen: 0..TIMER_COUNT;
  var m: Message;
  begin
    matched := (k = CONFIG_WRITE ? config_match() : TIMER_COUNT);
    host[k].state := HOST_WAITING;
    if matched < TIMER_COUNT then
      alias entry: adapter.entry[matched] do
        if entry.state = ANSWERED then
          complete_host(k, host[k].value, entry.status, entry.status);
          clear_entry(entry);
        else
          complete_host(k, host[k].value, RETRY, RETRY);
        end;
      end;

    elsif !forwarding(adapter.link) then
      complete_host(k, host[k].value, RETRY, RETRY);

    else
      chosen := free_entry();
      alias entry: adapter.entry[chosen] do
        entry.state := PENDING;
        entry.gen := 1 - entry.gen;
        entry.kind := k;
        entry.value := host[k].value;
        m := blank(FORWARD_REQUEST);
        m.entry := chosen;
        m.gen := entry.gen;
        m.request := k;
        m.value := entry.value;
        if !isundefined(host[k].write) then
          m.write := host[k].write;
        end;
        send(down, m);
      end;
    end;
    undefine host[k].stamp;
    undefine host[k].write;
  end;
end;

ruleset e: EntryId do
  rule "configuration write passes the CRS threshold"
    adapter.entry[e].state = PENDING & adapter.entry[e].kind = CONFIG_WRITE
  ==>
  begin
    adapter.entry[e].state := CRS_WANTED;
  end;

  rule "CRS wins the transmit grant"
    adapter.entry[e].state = CRS_WANTED
  ==>
  begin
    complete_host(CONFIG_WRITE, adapter.entry[e].value, RETRY, RETRY);
    adapter.entry[e].state := CRS_SENT;
  end;

  rule "answered entry times out without a retry"
    adapter.entry[e].state = ANSWERED
  ==>
  begin
    clear_entry(adapter.entry[e]);
  end;

  rule "cancellation completion wins the transmit grant"
    adapter.entry[e].state = CANCEL_WANTED
  ==>
  begin
    if adapter.entry[e].kind = MEMORY_READ then
      complete_host(MEMORY_READ, adapter.entry[e].value, ABORT, ABORT);
    else
      complete_host(CONFIG_WRITE, adapter.entry[e].value, RETRY, RETRY);
    end;
    clear_entry(adapter.entry[e]);
  end;
end;

-- each piece takes its posted credit at its first word
rule "adapter sends a word of a host write piece"
  adapter.posted_queue.valid & adapter.posted_queue.next < PIECE_COUNT
  & (adapter.posted_queue.word > 0 | adapter.posted_credits > 0)
  & forwarding(adapter.link) & room(down)
==>
var m: Message;
begin
  alias q: adapter.posted_queue do
    m := blank(FORWARD_WRITE);
    m.write := q.write;
    m.piece := q.next;
    m.word := q.word;
    send(down, m);
    if q.word = 0 then
      adapter.posted_credits := adapter.posted_credits - 1;
    end;
    if q.word = WORD_COUNT - 1 then
      q.word := 0;
      q.next := q.next + 1;
    else
      q.word := q.word + 1;
    end;
  end;
end;

-- posted_entered counts the write when its last piece leaves the queue. Counted at
-- the first word of the last piece, a request or read data could go ahead of a cut
-- last piece that waits for its credit after the round.
rule "link_tx reports a piece gone from the transmit FIFO"
  adapter.posted_queue.valid & adapter.posted_queue.head < adapter.posted_queue.next
==>
begin
  if adapter.posted_queue.head = PIECE_COUNT - 1 then
    adapter.posted_entered := (adapter.posted_entered + 1) % COUNT_SIZE;
    forget_write(adapter.posted_queue.write);
    clear_posted(adapter.posted_queue);
  else
    adapter.posted_queue.head := adapter.posted_queue.head + 1;
  end;
end;

-- splitter

rule "splitter sends the oldest staged message"
  adapter.staged > 0
==>
begin
  alias s: adapter.staging[0] do
    if s.kind = STAGED_WRITE then
      adapter.writes_sent := (adapter.writes_sent + 1) % COUNT_SIZE;
    else
      alias entry: adapter.entry[s.entry] do
        if entry.state != ANSWER_SENDING | entry.gen != s.gen then
          error "staged completion has lost its timer entry";
        end;
        complete_host(entry.kind, entry.value, entry.status, entry.status);
        clear_entry(entry);
      end;
    end;
  end;
  for i := 0 to STAGING_SIZE - 1 do
    if i + 1 < adapter.staged then
      adapter.staging[i] := adapter.staging[i + 1];
    end;
  end;
  undefine adapter.staging[adapter.staged - 1];
  adapter.staged := adapter.staged - 1;
  adapter.staging_return := adapter.staging_return + 1;
end;

-- device request queue and tag_alloc

rule "device read leaves the request queue"
  adapter.request_queue.valid
  & (adapter.writes_received + COUNT_SIZE - adapter.writes_sent) % COUNT_SIZE
    <= (adapter.writes_received + COUNT_SIZE - adapter.request_queue.stamp) % COUNT_SIZE
  & adapter.tag[adapter.next_tag].state = TAG_FREE
  & !adapter.tag_quiet
==>
begin
  for i := 0 to STAGING_SIZE - 1 do
    if i < adapter.staged & adapter.staging[i].kind = STAGED_WRITE then
      if adapter.staging[i].before_read then
        error "device read passed an earlier device write";
      end;
    end;
  end;

  if answer[adapter.next_tag].state = ANSWER_DUE then
    error "tag issued while the host still owes a completion for its last read";
  end;

  alias tag: adapter.tag[adapter.next_tag] do
    tag.state := TAG_ISSUED;
    tag.read := adapter.request_queue.read;
    tag.cancelled := false;
    answer[adapter.next_tag].state := ANSWER_DUE;
    answer[adapter.next_tag].read := tag.read;
  end;
  adapter.next_tag := (adapter.next_tag + 1) % TAG_COUNT;
  clear_queued(adapter.request_queue);
  adapter.request_return := adapter.request_return + 1;
end;

rule "tag quiet period ends"
  adapter.tag_quiet & forall t: TagId do answer[t].state != ANSWER_DUE end
==>
begin
  adapter.tag_quiet := false;
end;

-- reassembly

ruleset t: TagId do
  rule "tag completion timeout"
    adapter.tag[t].state = TAG_ISSUED & answer[t].state = ANSWER_LOST
  ==>
  begin
    adapter.tag[t].state := TAG_CLOSED;
    adapter.tag[t].failed := true;
    adapter.tag[t].stamp := adapter.posted_accepted;
    note_write(adapter.tag[t].write);
    answer[t].state := NO_ANSWER;
    undefine answer[t].read;
  end;
end;

rule "head tag drained unsent"
  adapter.tag[adapter.head_tag].state = TAG_CLOSED
  & adapter.tag[adapter.head_tag].cancelled
==>
begin
  clear_tag(adapter.tag[adapter.head_tag]);
  adapter.head_tag := (adapter.head_tag + 1) % TAG_COUNT;
end;

rule "head tag released"
  adapter.tag[adapter.head_tag].state = TAG_CLOSED
  & !adapter.tag[adapter.head_tag].cancelled
  & (adapter.posted_accepted + COUNT_SIZE - adapter.posted_entered) % COUNT_SIZE
    <= (adapter.posted_accepted + COUNT_SIZE - adapter.tag[adapter.head_tag].stamp) % COUNT_SIZE
  & forwarding(adapter.link) & tx_ready()
==>
var m: Message;
begin
  m := blank(READ_DATA);
  m.read := adapter.tag[adapter.head_tag].read;
  m.failed := adapter.tag[adapter.head_tag].failed;
  if !isundefined(adapter.tag[adapter.head_tag].write) then
    m.write := adapter.tag[adapter.head_tag].write;
  end;
  send(down, m);
  clear_tag(adapter.tag[adapter.head_tag]);
  adapter.head_tag := (adapter.head_tag + 1) % TAG_COUNT;
end;

-- adapter link

rule "adapter returns credits"
  adapter.staging_return + adapter.request_return > 0
  & forwarding(adapter.link) & tx_ready()
==>
var m: Message;
begin
  m := blank(CREDIT_RETURN);
  m.staging := adapter.staging_return;
  m.requests := adapter.request_return;
  send(down, m);
  adapter.staging_return := 0;
  adapter.request_return := 0;
end;

-- the flush word ends a message that the round cut short at the device
rule "adapter sends its flush word"
  adapter.link.flush_due & tx_ready()
==>
var m: Message;
begin
  m := blank(ALIGN_WORD);
  m.number := (adapter.link.round + ROUND_COUNT - 1) % ROUND_COUNT;
  m.echo := ROUND_COUNT;
  if tracking() then
    m.current := true;
  end;
  send(down, m);
  adapter.link.flush_due := false;
end;

rule "adapter sends an alignment request"
  adapter.link.request_due & !adapter.link.flush_due & tx_ready()
==>
var m: Message;
begin
  m := blank(ALIGN_REQUEST);
  m.number := adapter.link.round;
  if tracking() then
    m.current := true;
  end;
  send(down, m);
  adapter.link.request_due := false;
  adapter.link.timing := true;
end;

-- the request is repeated every 256 link cycles until the round ends
rule "adapter repeats its alignment request"
  adapter.link.requesting & adapter.link.in_round & repeats_left > 0
  & !adapter.link.flush_due & !adapter.link.request_due & tx_ready()
==>
var m: Message;
begin
  repeats_left := repeats_left - 1;
  m := blank(ALIGN_REQUEST);
  m.number := adapter.link.round;
  if tracking() then
    m.current := true;
  end;
  send(down, m);
end;

rule "adapter sends its alignment word"
  adapter.link.word_due & !adapter.link.request_due & !adapter.link.flush_due & tx_ready()
  & (adapter.link.in_round -> forall e: EntryId do adapter.entry[e].state = FREE end)
==>
var m: Message;
begin
  m := blank(ALIGN_WORD);
  m.number := adapter.link.round;
  m.echo := adapter.link.seen;
  if tracking() then
    m.current := true;
  end;
  m.staging := STAGING_SIZE - adapter.staged;
  m.requests := REQUEST_QUEUE_SIZE - (adapter.request_queue.valid ? 1 : 0);
  send(down, m);
  adapter.staging_return := 0;
  adapter.request_return := 0;
  adapter.link.word_due := false;
  adapter.link.word_sent := true;
  -- in a round that the device started, the timer starts at this word
  if adapter.link.in_round & !adapter.link.requesting & !adapter.link.echoed then
    adapter.link.timing := true;
  end;
  link_check(adapter.link);
  if !adapter.link.in_round then
    core_round := false;
  end;
end;

rule "adapter receives"
  up.count > 0
==>
var m: Message;
begin
  m := up.message[0];
  pop(up);
  if link_accepts(adapter.link, m) then
    adapter_receive(m);
  end;
end;

-- device

rule "device writes"
  device.staging_credits > 0 & traffic_left > 0
  & forwarding(device.link) & room(up)
==>
begin
  traffic_left := traffic_left - 1;
  send(up, blank(DEVICE_WRITE));
  device.staging_credits := device.staging_credits - 1;
end;

rule "device reads"
  device.request_credits > 0 & device.reads < TAG_COUNT & traffic_left > 0
  & forwarding(device.link) & room(up)
==>
var m: Message;
begin
  traffic_left := traffic_left - 1;
  m := blank(DEVICE_READ);
  m.read := device.next_read;
  send(up, m);
  device.read[device.reads] := device.next_read;
  device.reads := device.reads + 1;
  device.next_read := 1 - device.next_read;
  device.request_credits := device.request_credits - 1;
end;

ruleset e: EntryId; s: Status do
  rule "device answers a request"
    device.held[e].valid & device.staging_credits > 0
    & (s = SUCCESS | s = UNSUPPORTED & device.held[e].kind = CONFIG_WRITE)
    & forwarding(device.link) & room(up)
  ==>
  var m: Message;
  begin
    m := blank(DEVICE_COMPLETION);
    m.entry := e;
    m.gen := device.held[e].gen;
    m.request := device.held[e].kind;
    m.value := device.held[e].value;
    m.status := s;
    send(up, m);
    device.staging_credits := device.staging_credits - 1;
    device.held[e].valid := false;
    undefine device.held[e].gen;
    undefine device.held[e].kind;
    undefine device.held[e].value;
  end;
end;

rule "device drains a host write"
  device.posted > 0
==>
begin
  device.posted := device.posted - 1;
  device.posted_return := device.posted_return + 1;
end;

rule "device returns credits"
  device.posted_return > 0 & forwarding(device.link) & room(up)
==>
var m: Message;
begin
  m := blank(CREDIT_RETURN);
  m.posted := device.posted_return;
  send(up, m);
  device.posted_return := 0;
end;

rule "device sends an alignment request"
  device.link.request_due & room(up)
==>
var m: Message;
begin
  m := blank(ALIGN_REQUEST);
  m.number := device.link.round;
  send(up, m);
  device.link.request_due := false;
end;

rule "device repeats its alignment request"
  device.link.requesting & device.link.in_round & repeats_left > 0
  & !device.link.request_due & room(up)
==>
var m: Message;
begin
  repeats_left := repeats_left - 1;
  m := blank(ALIGN_REQUEST);
  m.number := device.link.round;
  send(up, m);
end;

rule "device sends its alignment word"
  device.link.word_due & !device.link.request_due & room(up)
==>
var m: Message;
begin
  m := blank(ALIGN_WORD);
  m.number := device.link.round;
  m.echo := device.link.seen;
  if m.echo != ROUND_COUNT & !isundefined(device.link.seen_current) then
    m.echo_current := device.link.seen_current;
  end;
  m.posted := DEVICE_POSTED_SIZE - device.posted;
  send(up, m);
  device.posted_return := 0;
  device.link.word_due := false;
  device.link.word_sent := true;
  link_check(device.link);
  if !device.link.in_round then
    device.reset_round := false;
  end;
end;

rule "device receives"
  down.count > 0
==>
var m: Message;
begin
  m := down.message[0];
  pop(down);
  if link_accepts(device.link, m) then
    device_receive(m);
  elsif m.kind = FORWARD_WRITE & device.reset_round then
    -- the adapter may have let go of the piece before it heard of the reset
    delivery[m.write].lost := true;
  end;
end;

-- The answer timer runs for 1,360 core cycles, far longer than the way there and
-- back, so an alignment word that is still on its way to the adapter when it
-- expires is late, and so is an answer still to come. One is still to come when
-- the adapter has yet to send its own word, when the device owes a word with that
-- echo, or when a request or word with a number new to the device is on its way
-- there.
function answer_late(): boolean;
begin
  if exists i: 0..CHANNEL_SIZE-1 do i < up.count & up.message[i].kind = ALIGN_WORD end then
    return true;
  elsif adapter.link.taking then
    return device.link.word_due
      | exists i: 0..CHANNEL_SIZE-1 do
          i < down.count & (down.message[i].kind = ALIGN_WORD | down.message[i].kind = ALIGN_REQUEST)
          & down.message[i].number != device.link.seen
        end;
  else
    return adapter.link.word_due
      | device.link.word_due & device.link.seen = adapter.link.round
      | exists i: 0..CHANNEL_SIZE-1 do
          i < down.count & (down.message[i].kind = ALIGN_WORD | down.message[i].kind = ALIGN_REQUEST)
          & down.message[i].number = adapter.link.round
          & down.message[i].number != device.link.seen
        end;
  end;
end;

-- A lane FIFO that overflows while link_rx hunts, or a lane clock that stops, can
-- take the device's word away without a trace while the adapter is in a round.
-- The word is lost as it arrives, and the loss takes the place of a transaction.
-- The run keeps its timer expiry for the loss, and with TIMEOUT_BUDGET 0 the
-- model shows the hang that the timer ends.
rule "alignment word to the adapter lost"
  losses_left > 0 & traffic_left > 0 & (timeouts_left > 0 | TIMEOUT_BUDGET = 0)
  & adapter.link.in_round & up.count > 0 & up.message[0].kind = ALIGN_WORD
==>
begin
  losses_left := losses_left - 1;
  traffic_left := traffic_left - 1;
  pop(up);
end;

-- Expiry starts a round of the adapter's own, as a loss of lane alignment does,
-- or the procedure after core_rst_n again from step 1 if no word has come yet.
-- The timer can also expire while the answer is late. That round starts close to
-- the others, so it takes one of the resets that the round numbers can tell apart,
-- and it takes the place of a transaction too.
rule "adapter answer timer expires"
  timeouts_left > 0 & adapter.link.in_round & adapter.link.timing
  & (!answer_late() | resets_left > 0 & traffic_left > 0)
==>
begin
  timeouts_left := timeouts_left - 1;
  if answer_late() then
    resets_left := resets_left - 1;
    traffic_left := traffic_left - 1;
  end;
  if adapter.link.taking then
    adapter.link.round := 0;
  end;
  adapter.link.flush_due := true;
  adapter.link.request_due := true;
  adapter.link.requesting := true;
  adapter_start_round();
end;

-- resets

-- An adapter reset empties the transmit FIFO, which is any tail of the words that
-- the adapter has sent and the device has not yet taken.
ruleset keep: Keep do
  -- The specification does not cover a second core_rst_n within one answer time of
  -- the device, so the model waits for the end of the round that the first started.
  rule "adapter core reset"
    resets_left > 0 & keep <= down.count & keep >= least_kept() & !core_round
  ==>
  begin
    resets_left := resets_left - 1;
    core_round := true;
    cut(down, keep);
    if adapter.posted_queue.valid then
      delivery[adapter.posted_queue.write].lost := true;
    end;

    for k: RequestKind do
      if host[k].state = HOST_QUEUED | host[k].state = HOST_WAITING then
        host[k].state := HOST_WAITING;
        host[k].orphan := true;
      end;
    end;
    for e: EntryId do
      clear_entry(adapter.entry[e]);
    end;
    for t: TagId do
      clear_tag(adapter.tag[t]);
    end;
    adapter.next_tag := 0;
    adapter.head_tag := 0;
    adapter.tag_quiet := true;
    undefine adapter.staging;
    adapter.staged := 0;
    clear_queued(adapter.request_queue);
    adapter.writes_received := 0;
    adapter.writes_sent := 0;
    clear_posted(adapter.posted_queue);
    adapter.posted_accepted := 0;
    adapter.posted_entered := 0;
    adapter.posted_credits := 0;
    adapter.staging_return := 0;
    adapter.request_return := 0;
    for k: RequestKind do
      undefine host[k].write;
    end;

    link_reset(adapter.link);
    adapter.link.round := 0;
    adapter.link.taking := true;
    adapter.link.flush_due := true;
    adapter_start_round();
  end;

  rule "adapter link reset"
    resets_left > 0 & keep <= down.count & keep >= least_kept()
  ==>
  begin
    resets_left := resets_left - 1;
    allow_repeats(keep);
    cut(down, keep);
    if adapter.posted_queue.valid then
      adapter.posted_queue.next := adapter.posted_queue.head;
    end;
    link_reset(adapter.link);
    if adapter.link.taking then
      adapter.link.round := 0;
    end;
    adapter.link.flush_due := true;
    adapter_start_round();
  end;
end;

-- a device reset either loses every word that the device still has to send, or none
ruleset lose: boolean do
  rule "device reset"
    resets_left > 0 & (lose | up.count > 0)
  ==>
  begin
    resets_left := resets_left - 1;
    if lose then
      flush(up);
    end;
    device.reset_round := true;
    drop_piece();
    device.posted := 0;
    device.posted_return := 0;
    device.staging_credits := 0;
    device.request_credits := 0;
    link_reset(device.link);
    device_start_round();
  end;
end;

-- properties

invariant "one live entry per host request"
  forall e1: EntryId do forall e2: EntryId do
    (e1 != e2 & adapter.entry[e1].state != FREE & adapter.entry[e2].state != FREE)
    -> adapter.entry[e1].kind != adapter.entry[e2].kind
  end end;

invariant "staging credits within the buffer"
  device.staging_credits + adapter.staged <= STAGING_SIZE;

invariant "request credits within the queue"
  device.request_credits + (adapter.request_queue.valid ? 1 : 0) <= REQUEST_QUEUE_SIZE;

invariant "posted credits within the device buffer"
  adapter.posted_credits + device.posted <= DEVICE_POSTED_SIZE;

-- a write that no reset has broken is whole at the device once the adapter has let
-- go of it and its last words have arrived
invariant "every host write reaches the device whole"
  forall w: Bit do
    (delivery[w].accepted & !delivery[w].lost
     & !(adapter.posted_queue.valid & adapter.posted_queue.write = w)
     & !exists i: 0..CHANNEL_SIZE-1 do
         i < down.count & down.message[i].kind = FORWARD_WRITE & down.message[i].write = w
       end)
    -> delivered(w)
  end;

-- progress: every request that waits has something in hand that will end the wait

function round_coming(): boolean;
begin
  return adapter.link.in_round | adapter.link.request_due | device.link.request_due
    | exists i: 0..CHANNEL_SIZE-1 do
        i < up.count & up.message[i].kind = ALIGN_REQUEST
      end;
end;

function device_holds(e: EntryId): boolean;
begin
  return device.held[e].valid & device.held[e].gen = adapter.entry[e].gen;
end;

function forwarded(e: EntryId): boolean;
begin
  return exists i: 0..CHANNEL_SIZE-1 do
    i < down.count & down.message[i].kind = FORWARD_REQUEST
    & down.message[i].entry = e & down.message[i].gen = adapter.entry[e].gen
  end;
end;

function answered(e: EntryId): boolean;
begin
  return exists i: 0..CHANNEL_SIZE-1 do
    i < up.count & up.message[i].kind = DEVICE_COMPLETION
    & up.message[i].entry = e & up.message[i].gen = adapter.entry[e].gen
  end;
end;

function read_alive(r: Bit): boolean;
begin
  return (exists i: 0..CHANNEL_SIZE-1 do
      i < up.count & up.message[i].kind = DEVICE_READ & up.message[i].read = r
    end)
    | (adapter.request_queue.valid & adapter.request_queue.read = r)
    | (exists t: TagId do
        adapter.tag[t].state != TAG_FREE & !adapter.tag[t].cancelled & adapter.tag[t].read = r
      end)
    | (exists i: 0..CHANNEL_SIZE-1 do
        i < down.count & down.message[i].kind = READ_DATA & down.message[i].read = r
      end);
end;

invariant "every forwarded request will be answered or cancelled"
  forall e: EntryId do
    (adapter.entry[e].state = PENDING | adapter.entry[e].state = CRS_WANTED
     | adapter.entry[e].state = CRS_SENT)
    -> (device_holds(e) | forwarded(e) | answered(e) | round_coming())
  end;

invariant "every waiting host request has a live entry"
  forall k: RequestKind do
    (host[k].state = HOST_WAITING & !host[k].orphan)
    -> exists e: EntryId do
         adapter.entry[e].state != FREE & adapter.entry[e].kind = k
         & adapter.entry[e].value = host[k].value
         & (adapter.entry[e].state = PENDING | adapter.entry[e].state = CRS_WANTED
            | adapter.entry[e].state = ANSWER_SENDING | adapter.entry[e].state = CANCEL_WANTED)
       end
  end;

invariant "every outstanding device read will get its data or be cancelled"
  forall i: 0..TAG_COUNT-1 do
    i < device.reads -> (read_alive(device.read[i]) | round_coming())
  end;

invariant "every issued tag will close"
  forall t: TagId do
    adapter.tag[t].state = TAG_ISSUED -> answer[t].state != NO_ANSWER
  end;

-- the only states without a successor are those in which all traffic has finished
rule "all traffic settled"
  traffic_left = 0 & up.count = 0 & down.count = 0
  & forall k: RequestKind do host[k].state = HOST_IDLE end
  & device.reads = 0 & !adapter.link.in_round & !device.link.in_round
  & !adapter.posted_queue.valid & device.piece_words = 0
==>
begin
end;

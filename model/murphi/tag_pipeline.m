-- Reassembly tag state pipeline, one rule firing per core cycle

const
  TAG_COUNT: 2;
  TOTAL: 4;

type
  TagId: 0..TAG_COUNT-1;
  TagInput: 0..TAG_COUNT;
  Units: 0..TOTAL;
  Status: enum {SC, EP, UR};
  Arrival: enum {GOOD_1, GOOD_2, POISON_1, POISON_2, FAILURE, LATE_1, LATE_2};
  ReleaseState: enum {RELEASE_IDLE, RELEASE_ROWS};
  ReleaseStatus: enum {GOOD, FAILED, TIMED_OUT};

  -- header in H2, with the tag state read for it in H1
  Decoded: record
    valid: boolean;
    tag: TagId;
    size: Units;
    status: Status;
    stale: boolean;
  end;

  -- header in H3
  Counted: record
    valid: boolean;
    tag: TagId;
    taken: boolean;
    remaining: Units;
    close: boolean;
    failed: boolean;
  end;

  Written: record
    valid: boolean;
    tag: TagId;
    remaining: Units;
  end;

  Issue: record
    valid: boolean;
    tag: TagId;
  end;

  Flops: record
    allocated: boolean;
    complete: boolean;
    failed: boolean;
    timed_out: boolean;
  end;

  -- checker bookkeeping: what the host still owes for the tag, and what was counted
  Ghost: record
    owed: Units;
    lost: boolean;
    stale: Units;
    counted: Units;
    bad: boolean;
    expired: boolean;
  end;

var
  memory: array [TagId] of Units;
  read_data: Units;
  h2: Decoded;
  h3: Counted;
  written: Written;
  holding: Issue;
  flops: array [TagId] of Flops;
  next_tag: TagId;
  head_tag: TagId;
  release: ReleaseState;
  release_status: ReleaseStatus;
  ghost: array [TagId] of Ghost;

-- a poisoned completion marks the tag failed but the tag keeps counting
function open(f: Flops): boolean;
begin
  return f.allocated & !f.complete & !f.timed_out;
end;

startstate
begin
  for t: TagId do
    memory[t] := 0;
    flops[t].allocated := false;
    flops[t].complete := false;
    flops[t].failed := false;
    flops[t].timed_out := false;
    ghost[t].owed := 0;
    ghost[t].lost := false;
    ghost[t].stale := 0;
    ghost[t].counted := 0;
    ghost[t].bad := false;
    ghost[t].expired := false;
  end;
  undefine read_data;
  undefine h2;
  h2.valid := false;
  undefine h3;
  h3.valid := false;
  undefine written;
  written.valid := false;
  undefine holding;
  holding.valid := false;
  next_tag := 0;
  head_tag := 0;
  release := RELEASE_IDLE;
  undefine release_status;
end;

-- the host gives up on the rest of a read, so only the timeout closes the tag
ruleset t: TagId do
  rule "host loses the remaining completions"
    ghost[t].owed > 0 & !ghost[t].lost
  ==>
  begin
    ghost[t].lost := true;
  end;
end;

-- One firing is one clock edge, and its parameters say what happens in that cycle.
-- arrival is the tag of the completion header in H1, or TAG_COUNT for none, and a
-- LATE kind is a completion of the tag's previous read. timeout is the tag whose
-- timeout tick comes. go lets the release move on (posted writes done, banks free),
-- and request puts a device read in front of tag_alloc.
ruleset arrival: TagInput; kind: Arrival; timeout: TagInput; go: boolean; request: boolean do
  rule "clock"
    (arrival = TAG_COUNT -> kind = GOOD_1)
    & (arrival < TAG_COUNT
       -> ((kind = LATE_1 & ghost[arrival].stale >= 1)
           | (kind = LATE_2 & ghost[arrival].stale >= 2)
           | (!ghost[arrival].lost
              & ((kind = FAILURE & ghost[arrival].owed >= 1)
                 | ((kind = GOOD_1 | kind = POISON_1) & ghost[arrival].owed >= 1)
                 | ((kind = GOOD_2 | kind = POISON_2) & ghost[arrival].owed >= 2)))))
    & (timeout < TAG_COUNT -> open(flops[timeout]))
    & (go -> (release = RELEASE_ROWS | flops[head_tag].complete | flops[head_tag].timed_out))
    & (request -> (!flops[next_tag].allocated & !holding.valid))
  ==>
  var before: array [TagId] of Flops;
  var old_memory: array [TagId] of Units;
  var next_h2: Decoded;
  var next_h3: Counted;
  var next_written: Written;
  var base: Units;
  var h3_writes: boolean;
  var read_port: boolean;
  var was_holding: boolean;
  begin
    -- every decision in this cycle sees the flops as they were at its start
    before := flops;
    old_memory := memory;
    h3_writes := h3.valid & h3.taken & !h3.close;
    was_holding := holding.valid;

    -- H2: take or drop, then count from the newest copy of the tag's word
    undefine next_h3;
    next_h3.valid := false;
    if h2.valid then
      alias g: ghost[h2.tag] do
        next_h3.valid := true;
        next_h3.tag := h2.tag;
        next_h3.taken := open(before[h2.tag])
          & !(h3.valid & h3.taken & h3.close & h3.tag = h2.tag);

        if !next_h3.taken then
          if !h2.stale & !before[h2.tag].timed_out then
            error "completion dropped for a tag that was waiting for it";
          end;
        else
          if h2.stale then
            error "completion of an earlier read counted in a new one";
          end;
          if h3_writes & h3.tag = h2.tag then
            base := h3.remaining;
          elsif holding.valid & holding.tag = h2.tag then
            base := TOTAL;
          elsif written.valid & written.tag = h2.tag then
            base := written.remaining;
          else
            base := read_data;
          end;
          if base < h2.size then
            error "remaining byte count underflow";
          end;
          g.counted := g.counted + h2.size;
          if base - h2.size != TOTAL - g.counted then
            error "remaining byte count wrong";
          end;
          if h2.status != SC then
            g.bad := true;
          end;
          next_h3.remaining := base - h2.size;
          next_h3.failed := h2.status != SC;
          next_h3.close := next_h3.remaining = 0 | h2.status = UR;
        end;
      end;
    end;

    -- H3: write the new count, or close the tag without a write
    undefine next_written;
    next_written.valid := false;
    if h3_writes then
      memory[h3.tag] := h3.remaining;
      next_written.valid := true;
      next_written.tag := h3.tag;
      next_written.remaining := h3.remaining;
    end;
    if h3.valid & h3.taken then
      if h3.close then
        flops[h3.tag].complete := true;
      end;
      if h3.failed then
        flops[h3.tag].failed := true;
      end;
    end;

    -- A waiting tag issue takes the write port when H3 leaves it free. Once H3
    -- writes the issued tag, its word already holds the new count, so the issue
    -- is dropped rather than written over it.
    if holding.valid & h3_writes & h3.tag = holding.tag then
      undefine holding;
      holding.valid := false;
    elsif holding.valid & !h3_writes then
      memory[holding.tag] := TOTAL;
      next_written.valid := true;
      next_written.tag := holding.tag;
      next_written.remaining := TOTAL;
      undefine holding;
      holding.valid := false;
    end;

    -- H1: decode the header and read the tag state
    undefine next_h2;
    next_h2.valid := false;
    read_port := false;
    if arrival < TAG_COUNT then
      read_port := true;
      next_h2.valid := true;
      next_h2.tag := arrival;
      next_h2.stale := kind = LATE_1 | kind = LATE_2;
      switch kind
      case GOOD_1, POISON_1, LATE_1:
        next_h2.size := 1;
      case GOOD_2, POISON_2, LATE_2:
        next_h2.size := 2;
      else
        next_h2.size := 0;
      end;
      switch kind
      case POISON_1, POISON_2:
        next_h2.status := EP;
      case FAILURE:
        next_h2.status := UR;
      else
        next_h2.status := SC;
      end;
      alias g: ghost[arrival] do
        if next_h2.stale then
          g.stale := g.stale - next_h2.size;
        elsif kind = FAILURE then
          g.owed := 0;
        else
          g.owed := g.owed - next_h2.size;
        end;
      end;
    end;

    -- completion timeout tick; the host answers before it or not at all
    if timeout < TAG_COUNT then
      flops[timeout].timed_out := true;
      ghost[timeout].owed := 0;
    end;

    -- in-order release from the flops
    if release = RELEASE_IDLE then
      if go & !read_port & !was_holding & before[head_tag].allocated
         & (before[head_tag].complete | before[head_tag].timed_out)
         & !(h3.valid & h3.taken & h3.tag = head_tag) then
        release := RELEASE_ROWS;
        if before[head_tag].timed_out then
          release_status := TIMED_OUT;
        elsif before[head_tag].failed then
          release_status := FAILED;
        else
          release_status := GOOD;
        end;
      end;
    elsif go then
      alias g: ghost[head_tag] do
        if release_status = GOOD & (g.counted != TOTAL | g.bad) then
          error "tag released as good without all its bytes";
        end;
        if release_status = FAILED & !g.bad then
          error "tag released as failed without an error completion";
        end;
        if (h2.valid & h2.tag = head_tag & !h2.stale & open(before[head_tag]))
           | (h3.valid & h3.taken & h3.tag = head_tag) then
          error "tag released while a completion for it is in the pipeline";
        end;
        g.expired := release_status = TIMED_OUT;
      end;
      flops[head_tag].allocated := false;
      release := RELEASE_IDLE;
      undefine release_status;
      head_tag := (head_tag + 1) % TAG_COUNT;
    end;

    -- tag_alloc: the next tag in order, its MRd leaves with the issue
    if request then
      flops[next_tag].allocated := true;
      flops[next_tag].complete := false;
      flops[next_tag].failed := false;
      flops[next_tag].timed_out := false;
      if h3_writes then
        holding.valid := true;
        holding.tag := next_tag;
      else
        memory[next_tag] := TOTAL;
        next_written.valid := true;
        next_written.tag := next_tag;
        next_written.remaining := TOTAL;
      end;
      alias g: ghost[next_tag] do
        -- a late completion never comes after the tag has gone round the ring
        g.stale := (g.expired ? 0 : g.owed);
        g.owed := TOTAL;
        g.lost := false;
        g.counted := 0;
        g.bad := false;
        g.expired := false;
      end;
      next_tag := (next_tag + 1) % TAG_COUNT;
    end;

    -- registered read: a write in this cycle is not seen
    if next_h2.valid then
      read_data := old_memory[arrival];
    else
      undefine read_data;
    end;
    h2 := next_h2;
    h3 := next_h3;
    written := next_written;
  end;
end;

invariant "free tag owes nothing"
  forall t: TagId do
    !flops[t].allocated -> (ghost[t].owed = 0 | ghost[t].lost | ghost[t].expired)
  end;

invariant "release points at an allocated tag"
  release = RELEASE_ROWS -> flops[head_tag].allocated;

liveness "every tag is released"
  forall t: TagId do !flops[t].allocated end;

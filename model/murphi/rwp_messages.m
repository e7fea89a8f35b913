const
  ENTRIES: 2;
  REFS: 2;
  TILES: 2;
  SLOTS: 2;
  BEATS: 2;
  FILL_QUEUE: 2;
  QUOTA: 1;
  ID_DEPTH: 2;

type
  entry_t: 0..ENTRIES-1;
  ref_t: 0..REFS-1;
  tile_t: 0..TILES-1;
  slot_t: 0..SLOTS-1;
  beat_t: 0..BEATS-1;
  beat_count_t: 0..BEATS;
  queue_count_t: 0..FILL_QUEUE;
  fifo_count_t: 0..SLOTS;
  id_count_t: 0..ID_DEPTH;

  tag_t: record
    ref: ref_t;
    tile: tile_t;
  end;

  -- current: the pixels belong to the frame that the reference holds now
  -- early: the pixels come from a read issued before the last reset
  pixels_t: record
    tag: tag_t;
    beat: beat_t;
    current: boolean;
    early: boolean;
  end;

  entry_state_t: enum { INVALID, PENDING, VALID };

  entry_rec_t: record
    state: entry_state_t;
    cancel: boolean;
    tag: tag_t;
    rows: array [beat_t] of pixels_t;
  end;

  request_t: record
    entry: entry_t;
    tag: tag_t;
  end;

  core_slot_state_t: enum { SLOT_FREE, SLOT_WAIT, SLOT_COPY };

  core_slot_t: record
    state: core_slot_state_t;
    entry: entry_t;
    copied: beat_count_t;
  end;

  crossing_t: record
    slot: slot_t;
    tag: tag_t;
  end;

  noc_slot_state_t: enum { NOC_IDLE, NOC_READ, NOC_DONE };

  noc_slot_t: record
    state: noc_slot_state_t;
    stale: boolean;
    failed: boolean;
    beats: beat_count_t;
  end;

  read_t: record
    tag: tag_t;
    current: boolean;
    early: boolean;
    sent: beat_count_t;
  end;

  id_queue_t: record
    count: id_count_t;
    reads: array [0..ID_DEPTH-1] of read_t;
  end;

  done_flag_t: record
    pending: boolean;
    failed: boolean;
  end;

var
  entries: array [entry_t] of entry_rec_t;
  fill_queue: array [0..FILL_QUEUE-1] of request_t;
  fill_count: queue_count_t;
  core_slots: array [slot_t] of core_slot_t;
  hold: boolean;
  noc_reset_seen: boolean;

  fifo: array [0..SLOTS-1] of crossing_t;
  fifo_count: fifo_count_t;
  done_flags: array [slot_t] of done_flag_t;
  release_flags: array [slot_t] of boolean;

  noc_slots: array [slot_t] of noc_slot_t;
  rob: array [slot_t] of array [beat_t] of pixels_t;
  interconnect: array [slot_t] of id_queue_t;

-- helpers

function present_tag(r: ref_t; t: tile_t): boolean;
begin
  return exists e: entry_t do
    (entries[e].state = VALID | (entries[e].state = PENDING & !entries[e].cancel))
    & entries[e].tag.ref = r & entries[e].tag.tile = t
  end;
end;

function ref_count(r: ref_t): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entries[e].state = VALID | (entries[e].state = PENDING & !entries[e].cancel) then
      if entries[e].tag.ref = r then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function eligible(e: entry_t; r: ref_t): boolean;
begin
  if entries[e].state = INVALID then
    return ref_count(r) < QUOTA;
  elsif entries[e].state = VALID then
    return ref_count(r) < QUOTA | entries[e].tag.ref = r;
  else
    return false;
  end;
end;

function fills_of(e: entry_t): 0..FILL_QUEUE+SLOTS;
var n: 0..FILL_QUEUE+SLOTS;
begin
  n := 0;
  for i := 0 to FILL_QUEUE-1 do
    if i < fill_count then
      if fill_queue[i].entry = e then
        n := n + 1;
      end;
    end;
  end;
  for s: slot_t do
    if core_slots[s].state != SLOT_FREE & core_slots[s].entry = e then
      n := n + 1;
    end;
  end;
  return n;
end;

function noc_idle(): boolean;
begin
  return forall s: slot_t do noc_slots[s].state = NOC_IDLE end;
end;

procedure clear_entry(e: entry_t);
begin
  entries[e].state := INVALID;
  entries[e].cancel := false;
  undefine entries[e].tag;
  undefine entries[e].rows;
end;

procedure free_core_slot(s: slot_t);
begin
  core_slots[s].state := SLOT_FREE;
  undefine core_slots[s].entry;
  undefine core_slots[s].copied;
  undefine rob[s];
end;

procedure clear_crossing();
begin
  fifo_count := 0;
  undefine fifo;
  for s: slot_t do
    done_flags[s].pending := false;
    undefine done_flags[s].failed;
    release_flags[s] := false;
  end;
end;

procedure pop_read(s: slot_t);
begin
  for i := 0 to ID_DEPTH-2 do
    interconnect[s].reads[i] := interconnect[s].reads[i+1];
  end;
  undefine interconnect[s].reads[ID_DEPTH-1];
  interconnect[s].count := interconnect[s].count - 1;
end;

procedure retire(e: entry_t);
begin
  if entries[e].state != PENDING then
    error "fill retired on an entry that is not PENDING";
  end;
  clear_entry(e);
end;

startstate "reset"
begin
  for e: entry_t do
    clear_entry(e);
  end;
  undefine fill_queue;
  fill_count := 0;
  for s: slot_t do
    free_core_slot(s);
    noc_slots[s].state := NOC_IDLE;
    noc_slots[s].stale := false;
    undefine noc_slots[s].failed;
    undefine noc_slots[s].beats;
    interconnect[s].count := 0;
    undefine interconnect[s].reads;
  end;
  clear_crossing();
  hold := false;
  noc_reset_seen := false;
end;

-- predictor allocates a victim and queues its fill

ruleset e: entry_t; r: ref_t; t: tile_t do
  rule "allocate"
    fill_count < FILL_QUEUE
    & eligible(e, r)
    & !present_tag(r, t)
  ==>
  var tag: tag_t;
  begin
    tag.ref := r;
    tag.tile := t;
    entries[e].state := PENDING;
    entries[e].cancel := false;
    entries[e].tag := tag;
    undefine entries[e].rows;
    fill_queue[fill_count].entry := e;
    fill_queue[fill_count].tag := tag;
    fill_count := fill_count + 1;
  end;
end;

-- core side takes a queued fill into a free reorder slot

ruleset s: slot_t do
  rule "issue fill"
    fill_count > 0 & !hold & core_slots[s].state = SLOT_FREE
  ==>
  begin
    core_slots[s].state := SLOT_WAIT;
    core_slots[s].entry := fill_queue[0].entry;
    core_slots[s].copied := 0;
    fifo[fifo_count].slot := s;
    fifo[fifo_count].tag := fill_queue[0].tag;
    fifo_count := fifo_count + 1;
    for i := 0 to FILL_QUEUE-2 do
      fill_queue[i] := fill_queue[i+1];
    end;
    undefine fill_queue[FILL_QUEUE-1];
    fill_count := fill_count - 1;
  end;
end;

-- noc side pops the crossing and sends the AR

-- the request for a reused slot can arrive before that slot's release,
-- because the two cross on separate synchronizers, so the pop waits for it.
rule "send AR"
  fifo_count > 0 & noc_slots[fifo[0].slot].state = NOC_IDLE
==>
var s: slot_t;
begin
  s := fifo[0].slot;
  if interconnect[s].count = ID_DEPTH then
    error "interconnect holds too many reads on one ID";
  end;
  noc_slots[s].state := NOC_READ;
  noc_slots[s].stale := false;
  noc_slots[s].failed := false;
  noc_slots[s].beats := 0;
  interconnect[s].reads[interconnect[s].count].tag := fifo[0].tag;
  interconnect[s].reads[interconnect[s].count].current := true;
  interconnect[s].reads[interconnect[s].count].early := false;
  interconnect[s].reads[interconnect[s].count].sent := 0;
  interconnect[s].count := interconnect[s].count + 1;
  for i := 0 to SLOTS-2 do
    fifo[i] := fifo[i+1];
  end;
  undefine fifo[SLOTS-1];
  fifo_count := fifo_count - 1;
end;

-- R beat of any ID, in any order, with either response

ruleset s: slot_t; okay: boolean do
  rule "R beat"
    interconnect[s].count > 0
  ==>
  var beat: pixels_t;
  var last: boolean;
  begin
    beat.tag := interconnect[s].reads[0].tag;
    beat.beat := interconnect[s].reads[0].sent;
    beat.current := interconnect[s].reads[0].current;
    beat.early := interconnect[s].reads[0].early;
    last := interconnect[s].reads[0].sent = BEATS-1;
    if last then
      pop_read(s);
    else
      interconnect[s].reads[0].sent := interconnect[s].reads[0].sent + 1;
    end;

    if noc_slots[s].state != NOC_READ then
      error "R beat on an ID with no read in flight";
    end;

    if !noc_slots[s].stale then
      rob[s][noc_slots[s].beats] := beat;
      noc_slots[s].failed := noc_slots[s].failed | !okay;
    end;

    if last then
      if noc_slots[s].stale then
        noc_slots[s].state := NOC_IDLE;
        noc_slots[s].stale := false;
        undefine noc_slots[s].failed;
        undefine noc_slots[s].beats;
      else
        noc_slots[s].state := NOC_DONE;
        done_flags[s].pending := true;
        done_flags[s].failed := noc_slots[s].failed;
        undefine noc_slots[s].beats;
        undefine noc_slots[s].failed;
      end;
    else
      noc_slots[s].beats := noc_slots[s].beats + 1;
    end;
  end;
end;

-- completion reaches the core side

ruleset s: slot_t do
  rule "completion"
    done_flags[s].pending
  ==>
  begin
    if core_slots[s].state != SLOT_WAIT then
      error "completion for a slot that is not waiting";
    end;
    if done_flags[s].failed then
      retire(core_slots[s].entry);
      free_core_slot(s);
      release_flags[s] := true;
    else
      core_slots[s].state := SLOT_COPY;
    end;
    done_flags[s].pending := false;
    undefine done_flags[s].failed;
  end;
end;

-- fill engine copies one row of a completed slot into the bank

-- a slot being copied when a noc reset is seen is retired with the rest,
-- because its release would reach a noc side that no longer holds it.
ruleset s: slot_t do
  rule "install row"
    core_slots[s].state = SLOT_COPY & !noc_reset_seen
  ==>
  var e: entry_t;
  begin
    e := core_slots[s].entry;
    if entries[e].state != PENDING then
      error "fill row for an entry that is not PENDING";
    end;
    if !entries[e].cancel then
      if rob[s][core_slots[s].copied].early then
        error "beat of a read issued before a reset installed";
      end;
      entries[e].rows[core_slots[s].copied] := rob[s][core_slots[s].copied];
    end;
    core_slots[s].copied := core_slots[s].copied + 1;
    if core_slots[s].copied = BEATS then
      if entries[e].cancel then
        clear_entry(e);
      else
        entries[e].state := VALID;
      end;
      free_core_slot(s);
      release_flags[s] := true;
    end;
  end;
end;

-- release reaches the noc side

ruleset s: slot_t do
  rule "release"
    release_flags[s]
  ==>
  begin
    if noc_slots[s].state != NOC_DONE then
      error "release for a slot that the noc side does not hold";
    end;
    noc_slots[s].state := NOC_IDLE;
    release_flags[s] := false;
  end;
end;

-- synchronized no-read-in-flight flag opens fills after a reset

-- the hold also waits for the retirement after a noc reset, or a fill
-- issued after the reset would be retired with the old ones.
rule "noc idle seen"
  hold & noc_idle() & !noc_reset_seen
==>
begin
  hold := false;
end;

-- after a noc reset the core side retires every fill in flight

ruleset s: slot_t do
  rule "retire after noc reset"
    noc_reset_seen & core_slots[s].state != SLOT_FREE
  ==>
  begin
    retire(core_slots[s].entry);
    free_core_slot(s);
    if forall other: slot_t do core_slots[other].state = SLOT_FREE end then
      noc_reset_seen := false;
    end;
  end;
end;

-- invalidation: the reference now holds another frame

ruleset r: ref_t do
  rule "invalidate"
    true
  ==>
  begin
    for e: entry_t do
      if entries[e].state != INVALID then
        if entries[e].tag.ref = r then
          if entries[e].state = VALID then
            clear_entry(e);
          else
            entries[e].cancel := true;
            for b: beat_t do
              if !isundefined(entries[e].rows[b].current) then
                entries[e].rows[b].current := false;
              end;
            end;
          end;
        end;
      end;
    end;

    for s: slot_t do
      for b: beat_t do
        if !isundefined(rob[s][b].current) then
          if rob[s][b].tag.ref = r then
            rob[s][b].current := false;
          end;
        end;
      end;
      for i := 0 to ID_DEPTH-1 do
        if i < interconnect[s].count then
          if interconnect[s].reads[i].tag.ref = r then
            interconnect[s].reads[i].current := false;
          end;
        end;
      end;
    end;
  end;
end;

-- core reset alone; the interconnect keeps its reads

rule "core reset"
  true
==>
begin
  for e: entry_t do
    clear_entry(e);
  end;
  undefine fill_queue;
  fill_count := 0;
  for s: slot_t do
    free_core_slot(s);
  end;
  clear_crossing();
  hold := true;
  noc_reset_seen := false;

  for s: slot_t do
    if noc_slots[s].state = NOC_READ then
      noc_slots[s].stale := true;
    elsif noc_slots[s].state = NOC_DONE then
      noc_slots[s].state := NOC_IDLE;
    end;
    for i := 0 to ID_DEPTH-1 do
      if i < interconnect[s].count then
        interconnect[s].reads[i].early := true;
      end;
    end;
  end;
end;

-- noc reset alone; the interconnect port resets with it and drops its reads

rule "noc reset"
  true
==>
begin
  for s: slot_t do
    noc_slots[s].state := NOC_IDLE;
    noc_slots[s].stale := false;
    undefine noc_slots[s].failed;
    undefine noc_slots[s].beats;
    interconnect[s].count := 0;
    undefine interconnect[s].reads;
  end;
  clear_crossing();
  hold := true;
  noc_reset_seen := exists s: slot_t do core_slots[s].state != SLOT_FREE end;
end;

-- ownership

invariant "an entry is PENDING exactly while one fill is in flight for it"
  forall e: entry_t do
    (entries[e].state = PENDING) = (fills_of(e) = 1)
    & fills_of(e) <= 1
  end;

invariant "a present tag is held by one entry"
  forall a: entry_t do forall b: entry_t do
    a = b
    | entries[a].state = INVALID | entries[b].state = INVALID
    | (entries[a].state = PENDING & entries[a].cancel)
    | (entries[b].state = PENDING & entries[b].cancel)
    | entries[a].tag != entries[b].tag
  end end;

-- data

invariant "a VALID entry holds its own tile of the current frame"
  forall e: entry_t do
    entries[e].state = VALID ->
      forall b: beat_t do
        entries[e].rows[b].tag = entries[e].tag
        & entries[e].rows[b].beat = b
        & entries[e].rows[b].current
        & !entries[e].rows[b].early
      end
  end;

-- quota counts come from the entry states

invariant "no reference holds more than its quota"
  forall r: ref_t do ref_count(r) <= QUOTA end;

liveness "every fill retires"
  forall e: entry_t do entries[e].state != PENDING end;

liveness "every reference can install a tile"
  forall r: ref_t do
    exists e: entry_t do entries[e].state = VALID & entries[e].tag.ref = r end
  end;

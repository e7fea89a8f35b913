const
  PORTS: 2;
  ENTRIES: 2;
  TAGS: 2;
  ROWS: 2;
  READ_ROWS: 1;
  CREDITS: 2;
  FILL_POOL: 2;
  FILL_WAIT: 2;
  RETIRES: 0;

type
  port_t: 0..PORTS-1;
  entry_t: 0..ENTRIES-1;
  tag_t: 0..TAGS-1;
  row_t: 0..ROWS-1;
  age_t: 0..FILL_WAIT+FILL_POOL;
  queue_count_t: 0..CREDITS;
  pool_count_t: 0..FILL_POOL;
  written_t: 0..ROWS;

  entry_state_t: enum { INVALID, PENDING, VALID };

  entry_rec_t: record
    state: entry_state_t;
    cancel: boolean;
    tag: tag_t;
    written: written_t;
  end;

  request_t: record
    valid: boolean;
    tag: tag_t;
    row: row_t;
  end;

  -- moved: the entry has been allocated again since this lookup compared,
  -- so a row that the new fill has written belongs to another tile
  lookup_t: record
    valid: boolean;
    hit: boolean;
    tag: tag_t;
    entry: entry_t;
    row: row_t;
    moved: boolean;
  end;

  port_queue_t: record
    count: queue_count_t;
    items: array [0..CREDITS-1] of lookup_t;
  end;

  fill_row_t: record
    entry: entry_t;
    row: row_t;
    age: age_t;
  end;

  fill_pin_t: record
    valid: boolean;
    entry: entry_t;
  end;

var
  entries: array [entry_t] of entry_rec_t;
  written: array [entry_t] of array [row_t] of boolean;

  pin_request: array [port_t] of request_t;
  compared: array [port_t] of lookup_t;
  queue: array [port_t] of port_queue_t;
  reading: array [port_t] of boolean;
  priority: port_t;

  pool: array [0..FILL_POOL-1] of fill_row_t;
  pool_count: pool_count_t;

  pin_alloc_valid: boolean;
  pin_alloc_entry: entry_t;
  pin_alloc_tag: tag_t;
  pin_inv_valid: boolean;
  pin_inv_ref: tag_t;
  pin_fill: array [row_t] of fill_pin_t;
  pin_retire_valid: boolean;
  pin_retire_entry: entry_t;

  sent: array [entry_t] of array [row_t] of boolean;
  staged: boolean;
  stage_control: 0..ENTRIES*TAGS+TAGS;
  stage_fill: 0..(ENTRIES+1)*(ENTRIES+1)-1+RETIRES;

-- each tag is a tile of its own reference, so an invalidation names a tag

function present(t: tag_t): boolean;
begin
  return exists e: entry_t do
    (entries[e].state = VALID | (entries[e].state = PENDING & !entries[e].cancel))
    & entries[e].tag = t
  end;
end;

function in_flight(p: port_t): 0..CREDITS+3;
var n: 0..CREDITS+3;
begin
  n := queue[p].count;
  if pin_request[p].valid then n := n + 1; end;
  if compared[p].valid then n := n + 1; end;
  if reading[p] then n := n + 1; end;
  return n;
end;

function pins_in_flight(): 0..ROWS;
var n: 0..ROWS;
begin
  n := 0;
  for r: row_t do
    if pin_fill[r].valid then n := n + 1; end;
  end;
  return n;
end;

procedure clear_lookup(var l: lookup_t);
begin
  l.valid := false;
  undefine l.hit;
  undefine l.tag;
  undefine l.entry;
  undefine l.row;
  undefine l.moved;
end;

procedure kill(var l: lookup_t; alloc: boolean; alloc_entry: entry_t; inv: boolean; inv_ref: tag_t);
begin
  if l.valid then
    if l.hit then
      if (alloc & l.entry = alloc_entry)
         | (inv & l.tag = inv_ref) then
        l.hit := false;
        undefine l.tag;
        undefine l.entry;
        undefine l.row;
        undefine l.moved;
      end;
    end;
  end;
end;

procedure count_row(e: entry_t);
begin
  if entries[e].state != PENDING then
    error "fill row for an entry that is not PENDING";
  end;
  entries[e].written := entries[e].written + 1;
  if entries[e].written = ROWS then
    if entries[e].cancel then
      entries[e].state := INVALID;
      entries[e].cancel := false;
      undefine entries[e].tag;
      undefine written[e];
    else
      entries[e].state := VALID;
    end;
    undefine entries[e].written;
  end;
end;

procedure pool_remove(i: 0..FILL_POOL-1);
begin
  for j := 0 to FILL_POOL-2 do
    if j >= i then
      pool[j] := pool[j+1];
    end;
  end;
  undefine pool[FILL_POOL-1];
  pool_count := pool_count - 1;
end;

-- one rising edge of core_clk with the inputs that the pins capture at it

procedure edge(
  request_valid: array [port_t] of boolean;
  request_tag: array [port_t] of tag_t;
  request_row: array [port_t] of row_t;
  alloc: boolean; alloc_entry: entry_t; alloc_tag: tag_t;
  inv: boolean; inv_ref: tag_t;
  fill: array [row_t] of boolean; fill_entry: array [row_t] of entry_t;
  retire: boolean; retire_entry: entry_t);
var
  candidate: array [port_t] of lookup_t;
  from_queue: array [port_t] of boolean;
  wants_bank: array [port_t] of boolean;
  granted: array [port_t] of boolean;
  bank_read: boolean;
  forced: boolean;
  write_row: boolean;
  next_compared: array [port_t] of lookup_t;
  e: entry_t;
  i: 0..FILL_POOL;
begin
  -- responses leave
  for p: port_t do
    reading[p] := false;
  end;

  -- cancelled rows leave the pool without the bank
  i := 0;
  while i < pool_count do
    if entries[pool[i].entry].cancel then
      count_row(pool[i].entry);
      pool_remove(i);
    else
      i := i + 1;
    end;
  end;

  -- bank arbitration
  for p: port_t do
    from_queue[p] := queue[p].count > 0;
    if from_queue[p] then
      candidate[p] := queue[p].items[0];
    else
      candidate[p] := compared[p];
    end;
    wants_bank[p] := candidate[p].valid & candidate[p].hit;
    granted[p] := false;
  end;

  forced := pool_count > 0 & pool[0].age >= FILL_WAIT;
  if !forced then
    if wants_bank[0] & wants_bank[1] then
      if candidate[0].entry = candidate[1].entry & candidate[0].row = candidate[1].row then
        granted[0] := true;
        granted[1] := true;
      else
        granted[priority] := true;
        priority := 1 - priority;
      end;
    else
      for p: port_t do
        granted[p] := wants_bank[p];
      end;
    end;
  end;
  bank_read := exists p: port_t do granted[p] end;
  write_row := pool_count > 0 & !bank_read;

  -- reads issue; misses need no bank
  for p: port_t do
    if candidate[p].valid & (!candidate[p].hit | granted[p]) then
      if !from_queue[p] & queue[p].count > 0 then
        error "lookup overtook an older one of its port";
      end;
      if candidate[p].hit then
        if candidate[p].moved then
          if written[candidate[p].entry][candidate[p].row] then
            error "hit read a row of another tile";
          end;
        elsif !written[candidate[p].entry][candidate[p].row] then
          error "hit read a row that its fill has not written";
        end;
      end;
      reading[p] := true;
      if from_queue[p] then
        for j := 0 to CREDITS-2 do
          queue[p].items[j] := queue[p].items[j+1];
        end;
        clear_lookup(queue[p].items[CREDITS-1]);
        queue[p].count := queue[p].count - 1;
      else
        clear_lookup(compared[p]);
      end;
    end;
  end;

  -- compare of the lookups held at the pins
  for p: port_t do
    if compared[p].valid then
      if queue[p].count = CREDITS then
        error "lookup queue overflow";
      end;
      queue[p].items[queue[p].count] := compared[p];
      queue[p].count := queue[p].count + 1;
    end;
    clear_lookup(next_compared[p]);
    if pin_request[p].valid then
      next_compared[p].valid := true;
      next_compared[p].hit := false;
      for x: entry_t do
        if entries[x].state = VALID & entries[x].tag = pin_request[p].tag then
          next_compared[p].hit := true;
          next_compared[p].tag := pin_request[p].tag;
          next_compared[p].entry := x;
          next_compared[p].row := pin_request[p].row;
          next_compared[p].moved := false;
        end;
      end;
    end;
  end;

  -- fill write, then retire, allocation and invalidation from the pins
  if write_row then
    written[pool[0].entry][pool[0].row] := true;
    e := pool[0].entry;
    pool_remove(0);
    count_row(e);
  end;

  if pin_retire_valid then
    if entries[pin_retire_entry].state != PENDING then
      error "retire for an entry that is not PENDING";
    end;
    entries[pin_retire_entry].state := INVALID;
    entries[pin_retire_entry].cancel := false;
    undefine entries[pin_retire_entry].tag;
    undefine entries[pin_retire_entry].written;
    undefine written[pin_retire_entry];
  end;

  -- the compare register loaded at this edge saw the entry before the
  -- update, so it is checked with the queue.
  for p: port_t do
    for j := 0 to CREDITS-1 do
      if j < queue[p].count then
        kill(queue[p].items[j], pin_alloc_valid, pin_alloc_entry, pin_inv_valid, pin_inv_ref);
      end;
    end;
    kill(next_compared[p], pin_alloc_valid, pin_alloc_entry, pin_inv_valid, pin_inv_ref);
  end;

  if pin_alloc_valid then
    e := pin_alloc_entry;
    for p: port_t do
      for j := 0 to CREDITS-1 do
        if j < queue[p].count then
          if queue[p].items[j].hit then
            if queue[p].items[j].entry = e then
              queue[p].items[j].moved := true;
            end;
          end;
        end;
      end;
      if next_compared[p].valid then
        if next_compared[p].hit then
          if next_compared[p].entry = e then
            next_compared[p].moved := true;
          end;
        end;
      end;
    end;
    if entries[e].state = PENDING then
      error "allocation of a PENDING entry";
    end;
    entries[e].state := PENDING;
    entries[e].cancel := false;
    entries[e].tag := pin_alloc_tag;
    entries[e].written := 0;
    for r: row_t do
      sent[e][r] := false;
      written[e][r] := false;
    end;
  end;

  if pin_inv_valid then
    for x: entry_t do
      if entries[x].state != INVALID then
        if entries[x].tag = pin_inv_ref then
          if entries[x].state = VALID then
            entries[x].state := INVALID;
            undefine entries[x].tag;
          else
            entries[x].cancel := true;
          end;
        end;
      end;
    end;
  end;

  -- pool ages; rows from the pins join it
  for j := 0 to FILL_POOL-1 do
    if j < pool_count then
      pool[j].age := pool[j].age + 1;
    end;
  end;
  for r: row_t do
    if pin_fill[r].valid then
      if pool_count = FILL_POOL then
        error "fill pool overflow";
      end;
      pool[pool_count].entry := pin_fill[r].entry;
      pool[pool_count].row := r;
      pool[pool_count].age := 0;
      pool_count := pool_count + 1;
    end;
  end;

  -- pins capture the new inputs
  compared := next_compared;

  for p: port_t do
    pin_request[p].valid := request_valid[p];
    if request_valid[p] then
      pin_request[p].tag := request_tag[p];
      pin_request[p].row := request_row[p];
    else
      undefine pin_request[p].tag;
      undefine pin_request[p].row;
    end;
  end;

  pin_alloc_valid := alloc;
  if alloc then
    pin_alloc_entry := alloc_entry;
    pin_alloc_tag := alloc_tag;
  else
    undefine pin_alloc_entry;
    undefine pin_alloc_tag;
  end;

  pin_inv_valid := inv;
  if inv then
    pin_inv_ref := inv_ref;
  else
    undefine pin_inv_ref;
  end;

  for r: row_t do
    pin_fill[r].valid := fill[r];
    if fill[r] then
      pin_fill[r].entry := fill_entry[r];
      sent[fill_entry[r]][r] := true;
    else
      undefine pin_fill[r].entry;
    end;
  end;

  pin_retire_valid := retire;
  if retire then
    pin_retire_entry := retire_entry;
    for r: row_t do
      sent[retire_entry][r] := true;
    end;
  else
    undefine pin_retire_entry;
  end;
end;

startstate "reset"
begin
  for e: entry_t do
    entries[e].state := INVALID;
    entries[e].cancel := false;
    undefine entries[e].tag;
    undefine entries[e].written;
    undefine written[e];
    for r: row_t do
      sent[e][r] := false;
    end;
  end;
  for p: port_t do
    pin_request[p].valid := false;
    undefine pin_request[p].tag;
    undefine pin_request[p].row;
    clear_lookup(compared[p]);
    queue[p].count := 0;
    for j := 0 to CREDITS-1 do
      clear_lookup(queue[p].items[j]);
    end;
    reading[p] := false;
  end;
  priority := 0;
  undefine pool;
  pool_count := 0;
  pin_alloc_valid := false;
  undefine pin_alloc_entry;
  undefine pin_alloc_tag;
  pin_inv_valid := false;
  undefine pin_inv_ref;
  for r: row_t do
    pin_fill[r].valid := false;
    undefine pin_fill[r].entry;
  end;
  pin_retire_valid := false;
  undefine pin_retire_entry;
  staged := false;
  undefine stage_control;
  undefine stage_fill;
end;

-- inputs of one cycle: a lookup per port (0 none, else 1 + tag * READ_ROWS
-- + row), the predictor (0 none, then allocations, then invalidations) and
-- the fill engine (0 none, then a row on one or both lanes,
-- then a retire)

type
  look_t: 0..TAGS*READ_ROWS;
  control_t: 0..ENTRIES*TAGS+TAGS;
  fill_code_t: 0..(ENTRIES+1)*(ENTRIES+1)-1+RETIRES;

function look_ok(p: port_t; look: look_t): boolean;
begin
  return look = 0 | in_flight(p) < CREDITS;
end;

function control_alloc(control: control_t): boolean;
begin
  return control >= 1 & control <= ENTRIES*TAGS;
end;

function control_entry(control: control_t): entry_t;
begin
  return (control - 1) / TAGS;
end;

function control_tag(control: control_t): tag_t;
begin
  return (control - 1) % TAGS;
end;

function control_inv(control: control_t): boolean;
begin
  return control > ENTRIES*TAGS;
end;

function control_ref(control: control_t): tag_t;
begin
  return control - ENTRIES*TAGS - 1;
end;

-- the predictor never takes a PENDING entry or a present tile, and its
-- bank hold keeps two allocations of one bank apart
function control_ok(control: control_t): boolean;
begin
  if !control_alloc(control) then
    return true;
  end;
  return !pin_alloc_valid
    & entries[control_entry(control)].state != PENDING
    & !present(control_tag(control));
end;

function lane_of(code: fill_code_t; r: row_t): 0..ENTRIES;
begin
  if code > (ENTRIES+1)*(ENTRIES+1)-1 then
    return 0;
  elsif r = 0 then
    return code % (ENTRIES+1);
  else
    return code / (ENTRIES+1);
  end;
end;

function lane_ok(code: fill_code_t; r: row_t): boolean;
var lane: 0..ENTRIES;
begin
  lane := lane_of(code, r);
  return lane = 0 | (entries[lane-1].state = PENDING & !sent[lane-1][r]);
end;

-- a failed fill sends no rows, only its retire
function fill_ok(code: fill_code_t): boolean;
var e: entry_t;
var rows: 0..ROWS;
begin
  if code > (ENTRIES+1)*(ENTRIES+1)-1 then
    e := code - (ENTRIES+1)*(ENTRIES+1);
    return entries[e].state = PENDING & !sent[e][0] & !sent[e][1];
  end;
  rows := 0;
  if lane_of(code, 0) != 0 then rows := rows + 1; end;
  if lane_of(code, 1) != 0 then rows := rows + 1; end;
  return lane_ok(code, 0) & lane_ok(code, 1)
    & pool_count + pins_in_flight() + rows <= FILL_POOL;
end;

-- the predictor and the fill engine choose first, then the lookups and the edge

ruleset control: control_t; fill_code: fill_code_t do
  rule "drive"
    !staged & control_ok(control) & fill_ok(fill_code)
  ==>
  begin
    staged := true;
    stage_control := control;
    stage_fill := fill_code;
  end;
end;

ruleset look0: look_t; look1: look_t do
  rule "clock"
    staged & look_ok(0, look0) & look_ok(1, look1)
  ==>
  var
    look: array [port_t] of look_t;
    request_valid: array [port_t] of boolean;
    request_tag: array [port_t] of tag_t;
    request_row: array [port_t] of row_t;
    control: control_t;
    fill_code: fill_code_t;
    alloc_entry: entry_t; alloc_tag: tag_t;
    inv_ref: tag_t;
    fill: array [row_t] of boolean; fill_entry: array [row_t] of entry_t;
    retire: boolean; retire_entry: entry_t;
  begin
    control := stage_control;
    fill_code := stage_fill;
    staged := false;
    undefine stage_control;
    undefine stage_fill;

    look[0] := look0;
    look[1] := look1;
    for p: port_t do
      request_valid[p] := look[p] != 0;
      if request_valid[p] then
        request_tag[p] := (look[p] - 1) / READ_ROWS;
        request_row[p] := (look[p] - 1) % READ_ROWS;
      else
        undefine request_tag[p];
        undefine request_row[p];
      end;
    end;

    undefine alloc_entry;
    undefine alloc_tag;
    undefine inv_ref;
    if control_alloc(control) then
      alloc_entry := control_entry(control);
      alloc_tag := control_tag(control);
    end;
    if control_inv(control) then
      inv_ref := control_ref(control);
    end;

    for r: row_t do
      fill[r] := lane_of(fill_code, r) != 0;
      if fill[r] then
        fill_entry[r] := lane_of(fill_code, r) - 1;
      else
        undefine fill_entry[r];
      end;
    end;
    retire := fill_code > (ENTRIES+1)*(ENTRIES+1)-1;
    if retire then
      retire_entry := fill_code - (ENTRIES+1)*(ENTRIES+1);
    else
      undefine retire_entry;
    end;

    edge(request_valid, request_tag, request_row,
         control_alloc(control), alloc_entry, alloc_tag,
         control_inv(control), inv_ref,
         fill, fill_entry, retire, retire_entry);
  end;
end;

-- rows of one bank are forced one a cycle, oldest first, so a row can wait
-- one cycle more for each older row of its bank in the pool.
invariant "a fill row is written within the wait bound"
  forall j: 0..FILL_POOL-1 do
    j < pool_count -> pool[j].age <= FILL_WAIT + FILL_POOL - 1
  end;


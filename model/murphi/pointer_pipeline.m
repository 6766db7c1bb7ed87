const
  QUEUES: 2;
  CELLS: 4;
  HALVES: 2;                      -- pointer macros of each kind, split by the top address bit
  WB_DEPTH: 2;
  NO_OUTPUT: 2;

type
  queue_t: 0..QUEUES-1;
  cell_t: 0..CELLS-1;
  count_t: 0..CELLS;
  half_t: 0..HALVES-1;
  state_t: enum { NORMAL, REPAIR, FAILED };
  enq_t: enum { NO_ENQ, ENQ, ENQ_NEXT_FAULT, ENQ_PREV_FAULT };
  ptr_t: enum { NEXT_PTR, PREV_PTR };

  queue_reg_t: record
    ra1: cell_t;
    ra2: cell_t;
    tail: cell_t;
    count: count_t;               -- cells not yet picked
    state: state_t;
  end;

  -- Each macro is one row of two entries here, so every read of a macro
  -- collides with every write to it.
  write_t: record
    cell: cell_t;
    value: cell_t;
    stored: cell_t;               -- defined only for the faulty write
  end;

  wbuf_t: record
    len: 0..WB_DEPTH;
    slot: array [0..WB_DEPTH-1] of write_t;
  end;

  pick_t: record
    valid: boolean;
    queue: queue_t;
    head: cell_t;
    checked: boolean;             -- queue held a second cell at the pick
    cancelled: boolean;           -- squashed with an older dequeue, count already back
  end;

  check_t: record
    valid: boolean;
    queue: queue_t;
    head: cell_t;
    second: cell_t;
    checked: boolean;
    cancelled: boolean;
    retry: boolean;               -- the walk held the prev macro
    next_data: cell_t;
    prev_data: cell_t;
  end;

  done_t: record
    valid: boolean;
    queue: queue_t;
    cell: cell_t;
    squash: boolean;
  end;

  walk_t: record
    active: boolean;
    queue: queue_t;
    addr: cell_t;                 -- wp2, read this cycle
    wp1: cell_t;
    frozen: count_t;
    reads: count_t;
  end;

var
  mem: array [ptr_t] of array [cell_t] of cell_t;
  wb: array [ptr_t] of array [half_t] of wbuf_t;
  queues: array [queue_t] of queue_reg_t;
  pick: pick_t;
  check: check_t;
  done: done_t;
  walk: walk_t;
  last_output: 0..NO_OUTPUT;
  round_robin: queue_t;
  reinit_pending: boolean;
  never_used: count_t;
  fifo: array [0..CELLS-1] of cell_t;
  fifo_len: count_t;
  fault_used: boolean;
  passed_over: array [queue_t] of boolean;
  -- reference order of every queue, never read by the design
  shadow: array [queue_t] of array [0..CELLS-1] of cell_t;
  shadow_len: array [queue_t] of count_t;

-- POINTER MACROS

function half(c: cell_t): half_t;
begin
  return c / 2;
end;

-- Reads take the youngest matching entry of the write buffer.
function merged(kind: ptr_t; c: cell_t): cell_t;
var result: cell_t;
begin
  if !isundefined(mem[kind][c]) then
    result := mem[kind][c];
  end;
  for i: 0..WB_DEPTH-1 do
    if i < wb[kind][half(c)].len then
      if wb[kind][half(c)].slot[i].cell = c then
        result := wb[kind][half(c)].slot[i].value;
      end;
    end;
  end;
  return result;
end;

function known(kind: ptr_t; c: cell_t): boolean;
begin
  return !isundefined(mem[kind][c])
    | exists i: 0..WB_DEPTH-1 do i < wb[kind][half(c)].len & wb[kind][half(c)].slot[i].cell = c end;
end;

-- The macro returns X for a read of a row it writes in the same cycle.
procedure macro_write(kind: ptr_t; w: write_t; read: boolean);
begin
  assert !read "pointer row read and written in one cycle";
  if isundefined(w.stored) then
    mem[kind][w.cell] := w.value;
  else
    mem[kind][w.cell] := w.stored;
  end;
end;

procedure buffer_write(kind: ptr_t; w: write_t);
var h: half_t;
begin
  h := half(w.cell);
  if wb[kind][h].len = WB_DEPTH then
    error "pointer write buffer overflow";
  end;
  wb[kind][h].slot[wb[kind][h].len] := w;
  wb[kind][h].len := wb[kind][h].len + 1;
end;

-- A macro that is read this cycle takes no write. Otherwise it writes the
-- oldest buffered entry, or the new write when the buffer is empty.
procedure macro_cycle(kind: ptr_t; h: half_t; read: boolean; has_new: boolean; w: write_t);
begin
  if !read & wb[kind][h].len > 0 then
    macro_write(kind, wb[kind][h].slot[0], read);
    for i: 0..WB_DEPTH-2 do
      wb[kind][h].slot[i] := wb[kind][h].slot[i + 1];
    end;
    wb[kind][h].len := wb[kind][h].len - 1;
    undefine wb[kind][h].slot[wb[kind][h].len];
    if has_new then
      buffer_write(kind, w);
    end;
  elsif has_new then
    if !read then
      macro_write(kind, w, read);
    else
      buffer_write(kind, w);
    end;
  end;
end;

-- FREE LIST

procedure push_free(c: cell_t);
begin
  assert c < never_used & fifo_len < CELLS "freed cell was never handed out";
  for i: 0..CELLS-1 do
    if i < fifo_len then
      assert fifo[i] != c "cell freed twice";
    end;
  end;
  fifo[fifo_len] := c;
  fifo_len := fifo_len + 1;
  -- Entries of a freed cell are dropped. They matter only to faults that
  -- alias, which are left out.
  undefine mem[NEXT_PTR][c];
  undefine mem[PREV_PTR][c];
end;

function can_allocate(): boolean;
begin
  return never_used < CELLS | fifo_len > 0;
end;

function next_free(): cell_t;
begin
  if never_used < CELLS then
    return never_used;
  end;
  return fifo[0];
end;

procedure allocate();
begin
  if never_used < CELLS then
    never_used := never_used + 1;
  else
    for i: 0..CELLS-2 do
      if i + 1 < fifo_len then
        fifo[i] := fifo[i + 1];
      end;
    end;
    fifo_len := fifo_len - 1;
    undefine fifo[fifo_len];
  end;
end;

-- REFERENCE ORDER

procedure shadow_push(q: queue_t; c: cell_t);
begin
  shadow[q][shadow_len[q]] := c;
  shadow_len[q] := shadow_len[q] + 1;
end;

procedure shadow_pop(q: queue_t; c: cell_t);
begin
  assert shadow_len[q] > 0 "cell leaves an empty queue";
  assert shadow[q][0] = c "cell leaves out of order";
  for i: 0..CELLS-2 do
    if i + 1 < shadow_len[q] then
      shadow[q][i] := shadow[q][i + 1];
    end;
  end;
  shadow_len[q] := shadow_len[q] - 1;
  undefine shadow[q][shadow_len[q]];
end;

-- RESET AND REINITIALIZATION

procedure clear_table();
begin
  undefine mem;
  undefine wb;
  for kind: ptr_t do
    for h: half_t do
      wb[kind][h].len := 0;
    end;
  end;
  for q: queue_t do
    undefine queues[q];
    queues[q].count := 0;
    queues[q].state := NORMAL;
    undefine shadow[q];
    shadow_len[q] := 0;
  end;
  never_used := 0;
  undefine fifo;
  fifo_len := 0;
end;

function drained(): boolean;
begin
  return !pick.valid & !check.valid & !done.valid & !walk.active
    & forall kind: ptr_t do forall h: half_t do wb[kind][h].len = 0 end end;
end;

startstate "reset"
begin
  clear_table();
  undefine pick;
  pick.valid := false;
  undefine check;
  check.valid := false;
  undefine done;
  done.valid := false;
  undefine walk;
  walk.active := false;
  last_output := NO_OUTPUT;
  round_robin := 0;
  reinit_pending := false;
  fault_used := false;
  for q: queue_t do
    passed_over[q] := false;
  end;
end;

-- ONE CLOCK CYCLE

-- A next fault that lands on a cell whose prev already names the corrupted
-- cell passes the head check and is never seen, so such faults are left out.
function stale_alias(value: cell_t; corrupted: cell_t): boolean;
begin
  if !known(PREV_PTR, value) then
    return false;
  end;
  return merged(PREV_PTR, value) = corrupted;
end;

-- a dequeue that will still write ra2 back
function write_back_due(q: queue_t; p: pick_t; c: check_t): boolean;
begin
  return (p.valid & p.queue = q & p.checked & !p.cancelled)
    | (c.valid & c.queue = q & c.checked & !c.cancelled);
end;

function eligible(q: queue_t; ready: boolean): boolean;
begin
  return ready & last_output != q & queues[q].count > 0 & queues[q].state = NORMAL
    & !reinit_pending;
end;

ruleset enq_kind: enq_t; enq_queue: queue_t; fault_value: cell_t;
        ready0: boolean; ready1: boolean; reinit_request: boolean do
rule "cycle"
  (enq_kind = NO_ENQ -> enq_queue = 0 & fault_value = 0)
  & (enq_kind = ENQ -> fault_value = 0)
  & (enq_kind != NO_ENQ -> !reinit_pending & can_allocate()
                           & queues[enq_queue].state != FAILED)
  & ((enq_kind = ENQ_NEXT_FAULT | enq_kind = ENQ_PREV_FAULT) ->
       !fault_used & queues[enq_queue].count > 0)
  & (enq_kind = ENQ_NEXT_FAULT ->
       fault_value != next_free() & !stale_alias(fault_value, queues[enq_queue].tail))
  & (enq_kind = ENQ_PREV_FAULT -> fault_value != queues[enq_queue].tail)
  & (reinit_request -> !reinit_pending)
==>
var
  old: array [queue_t] of queue_reg_t;
  drain_done: boolean;
  ready: array [queue_t] of boolean;
  restore: array [queue_t] of 0..2;
  cancel_younger: array [queue_t] of boolean;
  taken: array [queue_t] of 0..1;
  count_now: array [queue_t] of count_t;
  next_read: array [half_t] of boolean;
  prev_read: array [half_t] of boolean;
  read_addr: cell_t;
  walk_data: cell_t;
  captured: check_t;
  resolved: done_t;
  new_pick: pick_t;
  mismatch: boolean;
  confirm_checked: boolean;
  chosen: 0..NO_OUTPUT;
  candidate: queue_t;
  new_cell: cell_t;
  write: array [ptr_t] of write_t;
  has_write: array [ptr_t] of boolean;
  repair_write: write_t;
  has_repair_write: boolean;
  q: queue_t;
begin
  old := queues;
  drain_done := reinit_pending & drained();
  ready[0] := ready0;
  ready[1] := ready1;
  for x: queue_t do
    restore[x] := 0;
    cancel_younger[x] := false;
    taken[x] := 0;
  end;
  for h: half_t do
    next_read[h] := false;
    prev_read[h] := false;
  end;
  has_write[NEXT_PTR] := false;
  has_write[PREV_PTR] := false;
  has_repair_write := false;
  undefine captured;
  captured.valid := false;
  undefine resolved;
  resolved.valid := false;
  undefine new_pick;
  new_pick.valid := false;

  -- WALK READ
  if walk.active then
    if !known(PREV_PTR, walk.addr) then
      error "walk reads a prev entry never written";
    end;
    prev_read[half(walk.addr)] := true;
    walk_data := merged(PREV_PTR, walk.addr);
  end;

  -- LOOP, FIRST CYCLE
  if pick.valid then
    captured.valid := true;
    captured.queue := pick.queue;
    if !pick.cancelled then
      captured.head := pick.head;
    end;
    captured.checked := pick.checked;
    captured.cancelled := pick.cancelled;
    captured.retry := false;
    if pick.checked & !pick.cancelled then
      read_addr := old[pick.queue].ra2;
      captured.second := read_addr;
      next_read[half(read_addr)] := true;
      if known(NEXT_PTR, read_addr) then
        captured.next_data := merged(NEXT_PTR, read_addr);
      end;
      -- The walk owns its prev macro, so a dequeue that needs it is retried.
      if walk.active & half(walk.addr) = half(read_addr) then
        captured.retry := true;
      else
        prev_read[half(read_addr)] := true;
        if known(PREV_PTR, read_addr) then
          captured.prev_data := merged(PREV_PTR, read_addr);
        end;
      end;
    end;
  end;

  -- LOOP, SECOND CYCLE
  mismatch := false;
  confirm_checked := false;
  if check.valid then
    q := check.queue;
    resolved.valid := true;
    resolved.queue := q;
    if !check.cancelled then
      resolved.cell := check.head;
    end;
    resolved.squash := true;
    if check.cancelled then
      -- count came back with the older squash
    elsif check.retry | old[q].state != NORMAL then
      assert check.checked "one-cell dequeue squashed after its pick";
      restore[q] := restore[q] + 1;
    elsif !check.checked then
      resolved.squash := false;
    elsif !isundefined(check.prev_data) & check.prev_data = check.head then
      resolved.squash := false;
      confirm_checked := true;
    else
      restore[q] := restore[q] + 1;
      mismatch := true;
    end;
    if restore[q] > 0 then
      cancel_younger[q] := true;
    end;
  end;

  -- PICK
  chosen := NO_OUTPUT;
  for i: queue_t do
    candidate := (round_robin + i) % QUEUES;
    if chosen = NO_OUTPUT & eligible(candidate, ready[candidate]) then
      chosen := candidate;
    end;
  end;
  for x: queue_t do
    if eligible(x, ready[x]) & chosen != x then
      assert !passed_over[x] "eligible queue passed over twice";
      passed_over[x] := true;
    else
      passed_over[x] := false;
    end;
  end;
  if chosen != NO_OUTPUT then
    q := chosen;
    new_pick.valid := true;
    new_pick.queue := q;
    new_pick.checked := old[q].count >= 2;
    new_pick.cancelled := cancel_younger[q];
    if !cancel_younger[q] then
      taken[q] := 1;
      if confirm_checked & check.queue = q then
        new_pick.head := check.second;
      else
        new_pick.head := old[q].ra1;
      end;
    else
      new_pick.checked := false;
    end;
    last_output := q;
    round_robin := (q + 1) % QUEUES;
  else
    last_output := NO_OUTPUT;
  end;

  for x: queue_t do
    count_now[x] := old[x].count + restore[x] - taken[x];
    queues[x].count := count_now[x];
  end;

  -- REPAIR START
  if mismatch then
    q := check.queue;
    if walk.active then
      error "second repair with one fault";
    end;
    queues[q].state := REPAIR;
  end;

  -- ENQUEUE WRITES
  if enq_kind != NO_ENQ then
    q := enq_queue;
    new_cell := next_free();
    allocate();
    if count_now[q] > 0 then
      has_write[NEXT_PTR] := true;
      write[NEXT_PTR].cell := old[q].tail;
      write[NEXT_PTR].value := new_cell;
      has_write[PREV_PTR] := true;
      write[PREV_PTR].cell := new_cell;
      write[PREV_PTR].value := old[q].tail;
      if enq_kind = ENQ_NEXT_FAULT then
        write[NEXT_PTR].stored := fault_value;
        fault_used := true;
      elsif enq_kind = ENQ_PREV_FAULT then
        write[PREV_PTR].stored := fault_value;
        fault_used := true;
      end;
    end;
  end;

  -- FORWARDING INTO THE LOOP
  -- A next write to the entry being read is taken in either loop cycle,
  -- because the macro and the write buffer miss it.
  if has_write[NEXT_PTR] then
    if captured.valid & !isundefined(captured.second) then
      if write[NEXT_PTR].cell = captured.second then
        captured.next_data := write[NEXT_PTR].value;
      end;
    end;
    if check.valid & !isundefined(check.second) then
      if write[NEXT_PTR].cell = check.second then
        check.next_data := write[NEXT_PTR].value;
      end;
    end;
  end;
  if has_write[PREV_PTR] & captured.valid & !isundefined(captured.second) then
    if write[PREV_PTR].cell = captured.second then
      captured.prev_data := write[PREV_PTR].value;
    end;
  end;

  -- WRITE-BACK
  if confirm_checked then
    q := check.queue;
    queues[q].ra1 := check.second;
    if isundefined(check.next_data) then
      undefine queues[q].ra2;
    else
      queues[q].ra2 := check.next_data;
    end;
  end;

  -- ENQUEUE REGISTERS
  -- An enqueue that finds every cell of its queue leaving merges with the
  -- dequeue and becomes the head.
  if enq_kind != NO_ENQ then
    q := enq_queue;
    if count_now[q] = 0 then
      queues[q].ra1 := new_cell;
    elsif count_now[q] = 1 & !write_back_due(q, new_pick, captured)
          & !(confirm_checked & check.queue = q) then
      queues[q].ra2 := new_cell;
    end;
    queues[q].tail := new_cell;
    queues[q].count := count_now[q] + 1;
    shadow_push(q, new_cell);
  end;

  -- REPAIR WALK
  if mismatch then
    q := check.queue;
    walk.active := true;
    walk.queue := q;
    walk.addr := old[q].tail;
    walk.frozen := count_now[q];
    walk.reads := 0;
  elsif walk.active then
    q := walk.queue;
    walk.wp1 := walk.addr;
    walk.addr := walk_data;
    walk.reads := walk.reads + 1;
    -- Both single-fault cases meet the head after exactly n-1 reads.
    if walk.reads = walk.frozen - 1 then
      if walk.addr = old[q].ra1 then
        cover "next fault repaired" true;
        queues[q].ra2 := walk.wp1;
        queues[q].state := NORMAL;
      elsif walk.wp1 = old[q].ra2 then
        cover "prev fault repaired" true;
        has_repair_write := true;
        repair_write.cell := old[q].ra2;
        repair_write.value := old[q].ra1;
        queues[q].state := NORMAL;
      else
        queues[q].state := FAILED;
      end;
      undefine walk;
      walk.active := false;
    end;
  end;

  -- MACROS AND WRITE BUFFERS
  for h: half_t do
    macro_cycle(NEXT_PTR, h, next_read[h],
                has_write[NEXT_PTR] & half(write[NEXT_PTR].cell) = h, write[NEXT_PTR]);
    macro_cycle(PREV_PTR, h, prev_read[h],
                has_write[PREV_PTR] & half(write[PREV_PTR].cell) = h, write[PREV_PTR]);
  end;
  if has_repair_write then
    buffer_write(PREV_PTR, repair_write);
  end;

  -- DONE AND FREE
  if done.valid & !done.squash then
    shadow_pop(done.queue, done.cell);
    push_free(done.cell);
  end;
  done := resolved;
  if done.valid & done.squash then
    undefine done.cell;
  end;
  check := captured;
  if check.valid & (!check.checked | check.cancelled) then
    undefine check.second;
    undefine check.next_data;
    undefine check.prev_data;
  end;
  if check.valid & check.cancelled then
    undefine check.head;
  end;
  pick := new_pick;

  -- REINITIALIZATION
  if drain_done then
    clear_table();
    reinit_pending := false;
  end;
  if reinit_request then
    reinit_pending := true;
  end;

  -- IDLE FIELDS
  for x: queue_t do
    if queues[x].count = 0 then
      undefine queues[x].ra1;
      undefine queues[x].ra2;
      undefine queues[x].tail;
    elsif queues[x].count = 1 & !(pick.valid & pick.queue = x & pick.checked)
          & !(check.valid & check.queue = x & check.checked & !check.cancelled) then
      undefine queues[x].ra2;
    end;
  end;
  if last_output = NO_OUTPUT then
    round_robin := 0;
  end;
end;
endruleset;

-- PROPERTIES

invariant "every cell has exactly one owner"
  forall c: cell_t do
    ((c >= never_used) ? 1 : 0)
    + ((exists i: 0..CELLS-1 do i < fifo_len & fifo[i] = c end) ? 1 : 0)
    + ((exists q: queue_t do exists i: 0..CELLS-1 do i < shadow_len[q] & shadow[q][i] = c end end) ? 1 : 0)
    = 1
  end;

invariant "count matches the cells held"
  forall q: queue_t do
    shadow_len[q] = queues[q].count
      + ((pick.valid & pick.queue = q & !pick.cancelled) ? 1 : 0)
      + ((check.valid & check.queue = q & !check.cancelled) ? 1 : 0)
      + ((done.valid & done.queue = q & !done.squash) ? 1 : 0)
  end;

invariant "second register set while two cells wait"
  forall q: queue_t do queues[q].count >= 2 -> !isundefined(queues[q].ra2) end;

invariant "one fault never fails a queue"
  forall q: queue_t do queues[q].state != FAILED end;

invariant "the walk stops at its test"
  walk.active -> walk.reads < walk.frozen - 1;

invariant "a queue in repair has its walk"
  forall q: queue_t do queues[q].state = REPAIR -> (walk.active & walk.queue = q) end;

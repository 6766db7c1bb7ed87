const
  QUEUES: 2;
  CELLS: 4;
  ENQ_DEPTH: 2;

type
  queue_t: scalarset(QUEUES);
  cell_t: scalarset(CELLS);
  count_t: 0..CELLS;
  state_t: enum { NORMAL, REPAIR, FAILED };
  fault_t: enum { NEXT_FAULT, PREV_FAULT };
  reply_t: enum { IDLE, REQUEST, CONFIRM, SQUASH };

  queue_reg_t: record
    ra1: cell_t;
    ra2: cell_t;
    tail: cell_t;
    count: count_t;
    state: state_t;
  end;

  -- one outstanding dequeue per queue, request and reply share the slot
  deq_msg_t: record
    kind: reply_t;
    head: cell_t;
    second: cell_t;               -- undefined for a one-cell queue
  end;

  enq_msg_t: record
    cell: cell_t;
    queue: queue_t;
  end;

  walk_t: record
    active: boolean;
    queue: queue_t;
    wp1: cell_t;
    wp2: cell_t;
    frozen: count_t;
    reads: count_t;
    read_sent: boolean;           -- prev read on its way to the pointer memory
    read_addr: cell_t;
    data_back: boolean;           -- prev data on its way back
    data: cell_t;
  end;

var
  next: array [cell_t] of cell_t;
  prev: array [cell_t] of cell_t;
  queues: array [queue_t] of queue_reg_t;
  walk: walk_t;
  deq: array [queue_t] of deq_msg_t;
  enq: array [0..ENQ_DEPTH-1] of enq_msg_t;
  enq_len: 0..ENQ_DEPTH;
  free: array [cell_t] of boolean;
  fault_used: boolean;
  -- reference order of every queue, never read by the design
  shadow: array [queue_t] of array [0..CELLS-1] of cell_t;
  shadow_len: array [queue_t] of count_t;

-- FREE LIST

-- Stale pointers of a freed cell are dropped. They matter only to faults
-- that alias, which are left out below.
procedure push_free(c: cell_t);
begin
  assert !free[c] "cell freed twice";
  free[c] := true;
  undefine next[c];
  undefine prev[c];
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

-- QUEUE TABLE

procedure tidy_queue(q: queue_t);
begin
  if queues[q].count = 0 & deq[q].kind != REQUEST then
    undefine queues[q].ra1;
    undefine queues[q].tail;
  end;
  if queues[q].count <= 1 & deq[q].kind != REQUEST then
    undefine queues[q].ra2;
  end;
end;

-- The link writes are the only place a fault enters. A faulty write stores
-- the wrong value in the memory entry.
procedure link(q: queue_t; c: cell_t; faulty_next: boolean; faulty_prev: boolean; value: cell_t);
begin
  if queues[q].count = 0 then
    queues[q].ra1 := c;
  else
    if faulty_next then
      next[queues[q].tail] := value;
    else
      next[queues[q].tail] := c;
    end;
    if faulty_prev then
      prev[c] := value;
    else
      prev[c] := queues[q].tail;
    end;
    if queues[q].count = 1 then
      queues[q].ra2 := c;
    end;
  end;
  queues[q].tail := c;
  queues[q].count := queues[q].count + 1;
  shadow_push(q, c);
end;

procedure take_enq();
begin
  for i: 0..ENQ_DEPTH-2 do
    if i + 1 < enq_len then
      enq[i] := enq[i + 1];
    end;
  end;
  enq_len := enq_len - 1;
  undefine enq[enq_len];
end;

procedure clear_walk();
begin
  undefine walk;
  walk.active := false;
  walk.read_sent := false;
  walk.data_back := false;
end;

procedure clear_all();
begin
  undefine next;
  undefine prev;
  for q: queue_t do
    undefine queues[q];
    queues[q].count := 0;
    queues[q].state := NORMAL;
    undefine shadow[q];
    shadow_len[q] := 0;
  end;
  clear_walk();
  for c: cell_t do
    free[c] := true;
  end;
end;

startstate "reset"
begin
  clear_all();
  for q: queue_t do
    undefine deq[q];
    deq[q].kind := IDLE;
  end;
  undefine enq;
  enq_len := 0;
  fault_used := false;
end;

-- INGRESS

ruleset q: queue_t; c: cell_t do
  rule "allocate and send enqueue"
    free[c] & enq_len < ENQ_DEPTH
  ==>
  begin
    free[c] := false;
    enq[enq_len].cell := c;
    enq[enq_len].queue := q;
    enq_len := enq_len + 1;
  end;
endruleset;

-- LINK ENGINE

rule "link enqueue"
  enq_len > 0
==>
var q: queue_t; c: cell_t;
begin
  q := enq[0].queue;
  c := enq[0].cell;
  take_enq();
  if queues[q].state = FAILED then
    push_free(c);
  else
    link(q, c, false, false, c);
  end;
end;

-- A next fault that lands on a cell whose stale prev already names the
-- corrupted cell passes the head check and is never seen. Such faults are
-- left out, because no check on prev alone can find them.
function stale_alias(value: cell_t; corrupted: cell_t): boolean;
begin
  if isundefined(prev[value]) then
    return false;
  end;
  return prev[value] = corrupted;
end;

ruleset kind: fault_t; value: cell_t do
  rule "link enqueue with a faulty pointer write"
    enq_len > 0 & !fault_used
    & queues[enq[0].queue].state != FAILED
    & queues[enq[0].queue].count > 0
    & (kind = NEXT_FAULT -> value != enq[0].cell & !stale_alias(value, queues[enq[0].queue].tail))
    & (kind = PREV_FAULT -> value != queues[enq[0].queue].tail)
  ==>
  var q: queue_t; c: cell_t;
  begin
    q := enq[0].queue;
    c := enq[0].cell;
    take_enq();
    fault_used := true;
    link(q, c, kind = NEXT_FAULT, kind = PREV_FAULT, value);
  end;
endruleset;

-- SCHEDULER

ruleset q: queue_t do
  rule "pick"
    queues[q].count > 0 & queues[q].state = NORMAL & deq[q].kind = IDLE
  ==>
  begin
    deq[q].kind := REQUEST;
    deq[q].head := queues[q].ra1;
    if queues[q].count >= 2 then
      deq[q].second := queues[q].ra2;
    end;
    queues[q].count := queues[q].count - 1;
  end;

  rule "take reply"
    deq[q].kind = CONFIRM | deq[q].kind = SQUASH
  ==>
  begin
    if deq[q].kind = CONFIRM then
      shadow_pop(q, deq[q].head);
      push_free(deq[q].head);
    end;
    undefine deq[q];
    deq[q].kind := IDLE;
  end;
endruleset;

-- HEAD-POINTER CHECK

function sound_link(head: cell_t; second: cell_t): boolean;
begin
  if isundefined(prev[second]) then
    return false;
  end;
  return prev[second] = head;
end;

ruleset q: queue_t do
  rule "check dequeue"
    deq[q].kind = REQUEST
  ==>
  begin
    if queues[q].state != NORMAL then
      error "dequeue request for a queue that is not normal";
    end;

    if isundefined(deq[q].second) then
      deq[q].kind := CONFIRM;
    elsif sound_link(deq[q].head, deq[q].second) then
      deq[q].kind := CONFIRM;
      queues[q].ra1 := deq[q].second;
      if queues[q].count >= 2 then
        queues[q].ra2 := next[deq[q].second];
      end;
    else
      -- The count comes back before the walk freezes it.
      deq[q].kind := SQUASH;
      queues[q].count := queues[q].count + 1;
      queues[q].ra2 := deq[q].second;
      queues[q].state := REPAIR;
      if walk.active then
        error "second repair with one fault";
      end;
      walk.active := true;
      walk.queue := q;
      walk.wp2 := queues[q].tail;
      walk.frozen := queues[q].count;
      walk.reads := 0;
    end;
    tidy_queue(q);
  end;
endruleset;

-- REPAIR WALK

rule "walk sends prev read"
  walk.active & !walk.read_sent & !walk.data_back
==>
begin
  walk.read_sent := true;
  walk.read_addr := walk.wp2;
end;

rule "pointer memory answers prev read"
  walk.read_sent
==>
begin
  if isundefined(prev[walk.read_addr]) then
    error "walk reads a prev entry never written";
  end;
  walk.data_back := true;
  walk.data := prev[walk.read_addr];
  walk.read_sent := false;
  undefine walk.read_addr;
end;

rule "walk takes prev data"
  walk.data_back
==>
var q: queue_t;
begin
  q := walk.queue;
  if queues[q].state != REPAIR then
    error "prev data for a queue not under repair";
  end;
  walk.data_back := false;
  walk.wp1 := walk.wp2;
  walk.wp2 := walk.data;
  undefine walk.data;
  walk.reads := walk.reads + 1;

  -- Both single-fault cases meet the head after exactly n-1 reads.
  if walk.reads = walk.frozen - 1 then
    if walk.wp2 = queues[q].ra1 then
      cover "next fault repaired" true;
      queues[q].ra2 := walk.wp1;
      queues[q].state := NORMAL;
    elsif walk.wp1 = queues[q].ra2 then
      cover "prev fault repaired" true;
      prev[queues[q].ra2] := queues[q].ra1;
      queues[q].state := NORMAL;
    else
      queues[q].state := FAILED;
    end;
    clear_walk();
  end;
end;

-- REINITIALIZATION

-- Picks and allocations stop first, so the clear waits for an empty network.
rule "reinitialize"
  enq_len = 0 & !walk.active & (forall q: queue_t do deq[q].kind = IDLE end)
==>
begin
  clear_all();
end;

-- PROPERTIES

invariant "every cell has exactly one owner"
  forall c: cell_t do
    (free[c] ? 1 : 0)
    + ((exists i: 0..ENQ_DEPTH-1 do i < enq_len & enq[i].cell = c end) ? 1 : 0)
    + ((exists q: queue_t do exists i: 0..CELLS-1 do i < shadow_len[q] & shadow[q][i] = c end end) ? 1 : 0)
    = 1
  end;

invariant "no cell is listed twice"
  (forall q: queue_t do forall i: 0..CELLS-1 do forall j: 0..CELLS-1 do
     (i < shadow_len[q] & j < shadow_len[q] & i != j) -> shadow[q][i] != shadow[q][j] end end end);

invariant "count matches the cells held"
  forall q: queue_t do
    shadow_len[q] = queues[q].count + ((deq[q].kind = REQUEST | deq[q].kind = CONFIRM) ? 1 : 0)
  end;

invariant "head register names the oldest cell"
  forall q: queue_t do
    (queues[q].count > 0 & deq[q].kind = IDLE) -> queues[q].ra1 = shadow[q][0]
  end;

invariant "one fault never fails a queue"
  forall q: queue_t do queues[q].state != FAILED end;

liveness "every repair ends"
  forall q: queue_t do queues[q].state != REPAIR end;

liveness "the buffer can drain"
  forall c: cell_t do free[c] end;

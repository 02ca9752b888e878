-- WRONG_VARIANT selects a design that must fail:
--   0  the design as specified (must pass)
--   1  interlock off
--   2  no refetch of a word taken from tail_fields after a link
--   3  a locked read-modify-write read holds the arbiter instead of being skipped
--   4  an enqueue writes its queue state before its link write is granted
--   5  a lane descriptor read overtakes the pending link write of its word
--   6  a riding operation still makes its own read after a lane read carried it
--   7  a riding operation ends without waiting for the lane's write-back
--   8  an enqueue rides on a lane read whose data has left the macro
--   9  configuration answers a riding SET_QUEUE at its accept
--  10  a link from the lane's recorded tail does not hold back its look-ahead
--  11  the last link stays shown after the next operation reloads the link cell
--  12  a refetch that returns after the head moved on is applied to the new head
--  13  the head word's fetch waits for at_ok like the look-ahead
--  14  the early read takes no lock on its queue
--  15  a held early row is used after a lane or GET_QUEUE read has overwritten the read register
--  16  a follower's queue is unlocked at the write-back that it follows
--
-- CELLS is 3 so that the run stays within five minutes. Two ENQs in a row
-- that both write a link need a fourth cell, so the model leaves them out,
-- and a queue holds at most three packets.
const
  WRONG_VARIANT: 0;
  CELLS: 3;
  QUEUES: 2;

type
  cell_t: scalarset(CELLS);
  queue_t: scalarset(QUEUES);
  count_t: 0..CELLS;
  position_t: 0..CELLS-1;

  -- A and B of one queue (fields that no operation here reads are left out)
  row_t: record
    head: cell_t;
    tail: cell_t;
    empty: boolean;
    cells: count_t;
    drops: boolean;
    quantum: boolean;
  end;

  -- CONFIG is SET_QUEUE, QUERY is GET_QUEUE, EARLY is the early read of the waiting ENQ
  client_t: enum { LANE_WRITE, LANE_RMW, LANE_PLAIN, ENQUEUE, DROP, CONFIG, QUERY, EARLY };

  access_t: record
    valid: boolean;
    client: client_t;
    write: boolean;
    queue: queue_t;
    data: row_t;
  end;

  reader_t: enum { READ_HEAD, READ_LOOK, READ_REFETCH, READ_AHEAD };

  daccess_t: record
    valid: boolean;
    write: boolean;
    reader: reader_t;
    cell: cell_t;
    next: cell_t;
  end;

  -- STEP_HELD and STEP_COMPUTE: a follower computes its write-back from the held row
  step_t: enum { STEP_IDLE, STEP_READ, STEP_WAIT, STEP_LINK, STEP_WRITE, STEP_RIDE, STEP_HELD, STEP_COMPUTE };

  -- lane copy of a cell's next pointer (a MISS word is wanted and not yet fetched)
  entry_t: record
    state: enum { ENTRY_NONE, ENTRY_PLAIN, ENTRY_PLAIN_WAIT, ENTRY_MISS, ENTRY_READ, ENTRY_READ_WAIT, ENTRY_READY };
    queue: queue_t;
    cell: cell_t;
    next: cell_t;
    no_next: boolean;
  end;

  inject_t: enum { INJECT_NONE, INJECT_ENQUEUE, INJECT_DROP, INJECT_SET, INJECT_GET, INJECT_PREFETCH };

var
  -- QUEUE STATE
  sram: array [queue_t] of row_t;
  active: array [queue_t] of boolean;
  locked: array [queue_t] of boolean;
  stage1: access_t;  -- input registers, loaded at the grant
  stage2: access_t;  -- macro output
  stage3: access_t;  -- read data register, usable three cycles after the grant

  -- DESCRIPTOR PORT
  desc: array [cell_t] of cell_t;
  dstage1: daccess_t;
  dstage2: daccess_t;
  dstage3: daccess_t;
  link: record pending: boolean; ride: boolean; queue: queue_t; cell: cell_t; next: cell_t; end;
  last_link: record valid: boolean; cell: cell_t; next: cell_t; age: 0..3; end;

  -- OPERATIONS
  ingress: record valid: boolean; queue: queue_t; cell: cell_t; end;  -- ENQ waiting at the ingress head
  enqueue: record step: step_t; queue: queue_t; cell: cell_t; row: row_t; carried: boolean; written: boolean; end;
  dropper: record step: step_t; queue: queue_t; row: row_t; end;
  config: record step: step_t; queue: queue_t; row: row_t; carried: boolean; end;
  query: record step: step_t; queue: queue_t; end;

  -- EARLY READ
  early: record busy: boolean; have: boolean; row: row_t; end;  -- read granted; row in the read register

  -- LANE
  lane: record
    step: enum { LANE_IDLE, LANE_READ, LANE_WAIT, LANE_HOLD, LANE_SENT };
    visit: boolean;
    queue: queue_t;
    row: row_t;
    out: row_t;
    head: entry_t;
    look: entry_t;      -- word of the head's next cell
    ahead: entry_t;     -- first word of the next visit's queue
    at_tail: cell_t;    -- tail at the last read-modify-write read
    at_ok: boolean;
    refetch: enum { REFETCH_NONE, REFETCH_WANT, REFETCH_WAIT };
    refetch_stale: boolean;
    last_in_queue: boolean;
    next_head: cell_t;
    free_pending: boolean;
    free_cell: cell_t;
  end;

  -- GHOST STATE
  owner: array [cell_t] of enum { OWN_FREE, OWN_INGRESS, OWN_QUEUE, OWN_FREEING };
  owner_queue: array [cell_t] of queue_t;
  fifo: array [queue_t] of record count: count_t; cell: array [position_t] of cell_t; end;
  ghost_drops: array [queue_t] of boolean;
  ghost_quantum: array [queue_t] of boolean;
  unwritten: array [queue_t] of boolean;  -- lane holds a carried enqueue

-- FUNCTIONS

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.state := ENTRY_NONE;
end;

procedure clear_access(var a: access_t);
begin
  undefine a;
  a.valid := false;
end;

procedure clear_daccess(var a: daccess_t);
begin
  undefine a;
  a.valid := false;
end;

-- head word from the row as read: the tail has no word in memory
procedure resolve(var e: entry_t; q: queue_t; r: row_t);
begin
  e.queue := q;
  e.cell := r.head;
  if r.head = r.tail then
    e.state := ENTRY_READY;
    undefine e.next;
    e.no_next := true;
  else
    e.state := ENTRY_READ;
    undefine e.next;
    undefine e.no_next;
  end;
end;

function stale(e: entry_t; r: row_t): boolean;
begin
  return e.state = ENTRY_READY & e.no_next & r.tail != r.head;
end;

-- word of cell c from tail fields on a hit, else by a descriptor read
-- once the lane can post one (open: the fetch may go out)
procedure want_word(var e: entry_t; q: queue_t; c: cell_t; post: boolean; open: boolean);
begin
  e.queue := q;
  e.cell := c;
  undefine e.next;
  undefine e.no_next;
  if open & c = lane.at_tail then
    e.state := ENTRY_READY;
    e.no_next := true;
  elsif open & post then
    e.state := ENTRY_READ;
  else
    e.state := ENTRY_MISS;
  end;
end;

-- in-place link from the port's last link write
procedure link_word(var e: entry_t);
begin
  if last_link.valid & e.state = ENTRY_READY & e.no_next & e.cell = last_link.cell then
    e.next := last_link.next;
    e.no_next := false;
  end;
end;

function tail_linked(e: entry_t): boolean;
begin
  return last_link.valid & e.state = ENTRY_READY & e.no_next & e.cell = last_link.cell;
end;

-- the head word's fetch does not wait for at_ok
function head_open(): boolean;
begin
  return lane.at_ok | WRONG_VARIANT != 13;
end;

-- LOOK-AHEAD FETCHER
-- Runs on the state at the start of the cycle. A hit on the recorded tail
-- takes the word from tail fields, anything else needs a descriptor read,
-- which the lane posts only when its request register is free (post).
-- The head word goes out even after a link from the recorded tail. The
-- step that moved the head ran on a fresh read, so the new head is the
-- recorded tail or its word is in memory.
procedure fetch(post: boolean);
begin
  if lane.visit & lane.head.state = ENTRY_MISS then
    cover "the head word is wanted after a link from the recorded tail" !lane.at_ok;
    want_word(lane.head, lane.head.queue, lane.head.cell, post, head_open());
  elsif lane.visit & lane.at_ok then
    if lane.head.state = ENTRY_READY & !lane.head.no_next & lane.look.state = ENTRY_NONE
          & (lane.head.next = lane.at_tail | post) then
      want_word(lane.look, lane.head.queue, lane.head.next, post, true);
    elsif lane.head.state = ENTRY_READY & lane.head.no_next & lane.head.cell != lane.at_tail
          & lane.refetch = REFETCH_NONE & post then
      lane.refetch := REFETCH_WANT;
    end;
  end;
end;

-- a descriptor request of the lane could be posted this cycle
function can_post(): boolean;
begin
  return lane.visit
    & ((lane.head.state = ENTRY_MISS & lane.head.cell != lane.at_tail & head_open())
       | (lane.at_ok
          & ((lane.head.state = ENTRY_READY & !lane.head.no_next & lane.look.state = ENTRY_NONE
              & lane.head.next != lane.at_tail)
             | (lane.head.state = ENTRY_READY & lane.head.no_next & lane.head.cell != lane.at_tail
                & lane.refetch = REFETCH_NONE)
             | (lane.step = LANE_SENT & lane.look.state = ENTRY_NONE))));
end;

procedure check_write(q: queue_t; r: row_t);
var n: count_t;
begin
  n := fifo[q].count;
  assert r.cells = n "cell count lost an update";
  assert r.drops = ghost_drops[q] "drop count lost an update";
  assert r.quantum = ghost_quantum[q] "quantum lost an update";
  assert r.empty = (n = 0) "empty flag differs";
  if n > 0 then
    assert r.head = fifo[q].cell[0] "head differs";
    assert r.tail = fifo[q].cell[n-1] "tail differs";
  end;
end;

-- lock as the arbiter sees it
function held(q: queue_t): boolean;
begin
  return locked[q] & WRONG_VARIANT != 1;
end;

-- an ENQ, DROP or SET_QUEUE between its read grant and its write (op_busy)
function op_busy(): boolean;
begin
  return enqueue.step != STEP_IDLE
    | (dropper.step != STEP_IDLE & dropper.step != STEP_READ)
    | (config.step != STEP_IDLE & config.step != STEP_READ);
end;

-- a riding ENQ or SET_QUEUE is accepted
function riding(): boolean;
begin
  return enqueue.step = STEP_RIDE | config.step = STEP_RIDE;
end;

-- a read whose data loads the read register (lane or GET_QUEUE)
function overwrites(a: access_t): boolean;
begin
  return a.valid & !a.write & (a.client = LANE_RMW | a.client = LANE_PLAIN | a.client = QUERY);
end;

-- a link write may be asked for this cycle
function link_due(): boolean;
begin
  return link.pending | (stage3.valid & !stage3.write & stage3.client = ENQUEUE)
    | enqueue.step = STEP_COMPUTE;
end;

-- the word of c points to next, or its write is on the port
function linked(c: cell_t; next: cell_t): boolean;
begin
  return (!isundefined(desc[c]) & desc[c] = next)
    | (dstage1.valid & dstage1.write & dstage1.cell = c & !isundefined(dstage1.next) & dstage1.next = next);
end;

-- a carried enqueue's link may still be on its way
function chained(c: cell_t; next: cell_t): boolean;
begin
  return linked(c, next) | (link.pending & link.ride & link.cell = c & link.next = next);
end;

-- packets that the stored row holds
function kept(q: queue_t): count_t;
begin
  if unwritten[q] then
    return fifo[q].count - 1;
  end;
  return fifo[q].count;
end;

-- lane reads wait behind a link write at its bank
function behind_link(c: cell_t): boolean;
begin
  return link.pending & link.cell = c & WRONG_VARIANT != 5;
end;

procedure fifo_push(q: queue_t; c: cell_t);
begin
  assert owner[c] = OWN_INGRESS "enqueued cell not held by ingress";
  owner[c] := OWN_QUEUE;
  owner_queue[c] := q;
  fifo[q].cell[fifo[q].count] := c;
  fifo[q].count := fifo[q].count + 1;
end;

-- ENQ write-back computed from its row
procedure enqueue_row(d: row_t);
begin
  enqueue.row := d;
  if d.empty then
    enqueue.step := STEP_WRITE;
  else
    assert !link.pending "link requested twice";
    link.pending := true;
    link.ride := false;
    link.queue := enqueue.queue;
    link.cell := d.tail;
    link.next := enqueue.cell;
    enqueue.step := (WRONG_VARIANT = 4) ? STEP_WRITE : STEP_LINK;
  end;
end;

-- STEP 1: READ DATA OF THIS CYCLE

procedure deliver(var arrived: boolean);
var d: row_t; q: queue_t; n: count_t;
begin
  arrived := false;

  -- follower: one cycle to compute from the held row
  if enqueue.step = STEP_COMPUTE then
    enqueue_row(enqueue.row);
  elsif enqueue.step = STEP_HELD then
    enqueue.step := STEP_COMPUTE;
  end;

  if stage3.valid then
    d := stage3.data;
    q := stage3.queue;
    switch stage3.client
    case LANE_RMW:
      assert lane.step = LANE_WAIT "lane data without a read";
      lane.row := d;
      assert !d.empty "lane visits an empty queue";
      n := fifo[q].count;
      assert d.cells = n "lane read lost an update of its packets";
      if n > 0 then
        assert d.head = fifo[q].cell[0] & d.tail = fifo[q].cell[n-1] "lane read lost an update of its packets";
      end;
      assert d.quantum = (ghost_quantum[q] != (config.step = STEP_RIDE & config.carried & config.queue = q))
        "lane read lost an update of the quantum";
      if lane.head.state = ENTRY_NONE & lane.ahead.state = ENTRY_READY & lane.ahead.queue = q then
        lane.head := lane.ahead;
        clear_entry(lane.ahead);
        cover "a prefetched tail word is stale at the visit start" stale(lane.head, d);
      end;
      if lane.head.state = ENTRY_NONE then
        resolve(lane.head, q, d);
      end;
      assert lane.head.cell = d.head "lane copy belongs to another cell";
      lane.at_tail := d.tail;
      lane.at_ok := true;
      arrived := true;
      lane.step := LANE_HOLD;
    case LANE_PLAIN:
      assert !d.empty "prefetch of an empty queue";
      resolve(lane.ahead, q, d);
    case ENQUEUE:
      enqueue_row(d);
    case EARLY:
      assert early.busy & ingress.valid & ingress.queue = q "early read data without a read";
      early.have := true;
      early.row := d;
    case DROP:
      dropper.row := d;
      dropper.step := STEP_WRITE;
    case CONFIG:
      config.row := d;
      config.step := STEP_WRITE;
    case QUERY:
      assert d.quantum = ghost_quantum[q] "GET_QUEUE shows an old quantum";
      undefine query;
      query.step := STEP_IDLE;
    else
      error "read data for a write";
    end;
  end;

  if dstage3.valid then
    assert !isundefined(dstage3.next) "lane reads a word that was never written";
    switch dstage3.reader
    case READ_HEAD:
      assert lane.head.state = ENTRY_READ_WAIT & lane.head.cell = dstage3.cell "descriptor data without a read";
      lane.head.next := dstage3.next;
      lane.head.no_next := false;
      lane.head.state := ENTRY_READY;
    case READ_LOOK:
      -- The word may have become the head word, or its visit may have ended.
      if lane.look.state = ENTRY_READ_WAIT then
        assert lane.look.cell = dstage3.cell "descriptor data without a read";
        lane.look.next := dstage3.next;
        lane.look.no_next := false;
        lane.look.state := ENTRY_READY;
      elsif lane.head.state = ENTRY_READ_WAIT & lane.head.cell = dstage3.cell then
        lane.head.next := dstage3.next;
        lane.head.no_next := false;
        lane.head.state := ENTRY_READY;
      end;
    case READ_REFETCH:
      assert lane.refetch = REFETCH_WAIT "descriptor data without a read";
      cover "a refetch returns after the head moved on" lane.refetch_stale;
      if (!lane.refetch_stale | WRONG_VARIANT = 12) & lane.head.state = ENTRY_READY then
        lane.head.next := dstage3.next;
        lane.head.no_next := false;
      end;
      lane.refetch := REFETCH_NONE;
      lane.refetch_stale := false;
    case READ_AHEAD:
      assert lane.ahead.state = ENTRY_READ_WAIT "descriptor data without a read";
      lane.ahead.next := dstage3.next;
      lane.ahead.no_next := false;
      lane.ahead.state := ENTRY_READY;
    end;
  end;
end;

-- FOLLOW OR DROP
-- At an operation's write-back the waiting ENQ follows if its early row is
-- in stage1 or stage2, or held in the read register with no lane or
-- GET_QUEUE data arriving to overwrite it. It keeps its lock as the
-- operation lock. Otherwise its read is dropped.
procedure follow_or_drop(var followed: boolean);
var q: queue_t;
begin
  followed := false;
  if early.busy then
    q := ingress.queue;
    if stage1.valid & !stage1.write & stage1.client = EARLY then
      cover "an ENQ follows with its row in stage1" true;
      stage1.client := ENQUEUE;
      enqueue.step := STEP_WAIT;
      followed := true;
    elsif stage2.valid & !stage2.write & stage2.client = EARLY then
      cover "an ENQ follows with its row at the macro output" true;
      enqueue.row := stage2.data;
      clear_access(stage2);
      enqueue.step := STEP_HELD;
      followed := true;
    elsif early.have & (!overwrites(stage2) | WRONG_VARIANT = 15) then
      cover "an ENQ follows with its row held" true;
      if overwrites(stage2) then
        enqueue.row := stage2.data;
      else
        enqueue.row := early.row;
      end;
      enqueue.step := STEP_HELD;
      followed := true;
    else
      cover "an early read is dropped" true;
    end;
    early.busy := false;
    early.have := false;
    undefine early.row;
    if followed then
      enqueue.queue := q;
      enqueue.cell := ingress.cell;
      undefine ingress;
      ingress.valid := false;
      locked[q] := WRONG_VARIANT != 16;
    elsif WRONG_VARIANT != 14 then
      locked[q] := false;
    end;
  end;
end;

-- STEP 2: LANE COMPUTE AND SEND

procedure lane_compute(go: boolean);
var q: queue_t; c: cell_t; n: count_t;
begin
  if lane.step = LANE_HOLD & lane.head.state = ENTRY_READY then
    if stale(lane.head, lane.row) & WRONG_VARIANT != 2 then
      -- A word taken from tail fields has no next pointer. A packet was
      -- linked since, so the word is read again unless the last link
      -- write gives it first.
      if lane.refetch = REFETCH_NONE then
        lane.refetch := REFETCH_WANT;
      end;
    elsif go & !lane.free_pending then
      q := lane.queue;
      c := lane.row.head;
      n := fifo[q].count;

      -- ownership and order
      assert owner[c] = OWN_QUEUE "lane sends a cell that no queue holds";
      assert owner_queue[c] = q "lane sends a cell of another queue";
      assert n > 0 & fifo[q].cell[0] = c "lane sends out of FIFO order";

      -- data
      lane.last_in_queue := (lane.row.head = lane.row.tail);
      assert lane.last_in_queue = (n = 1) "lane and queue disagree on the tail";
      lane.out := lane.row;
      lane.out.cells := lane.row.cells - 1;
      if lane.last_in_queue then
        lane.out.empty := true;
        undefine lane.out.head;
        undefine lane.out.tail;
      else
        assert !isundefined(lane.head.next) "lane follows a word that has no next pointer";
        assert lane.head.next = fifo[q].cell[1] "next pointer differs";
        lane.next_head := lane.head.next;
        lane.out.head := lane.head.next;
      end;

      -- ghost FIFO pop
      for i: position_t do
        if i + 1 < n then fifo[q].cell[i] := fifo[q].cell[i+1]; end;
      end;
      fifo[q].count := n - 1;
      undefine fifo[q].cell[n - 1];
      owner[c] := OWN_FREEING;
      undefine owner_queue[c];

      lane.free_pending := true;
      lane.free_cell := c;
      clear_entry(lane.head);
      if lane.refetch = REFETCH_WANT then
        lane.refetch := REFETCH_NONE;
      elsif lane.refetch = REFETCH_WAIT then
        lane.refetch_stale := true;
      end;
      lane.step := LANE_SENT;
    end;
  end;
end;

-- START

startstate "after the initialization sweep"
begin
  for q: queue_t do
    undefine sram[q];
    sram[q].empty := true;
    sram[q].cells := 0;
    sram[q].drops := false;
    sram[q].quantum := false;
    active[q] := false;
    locked[q] := false;
    undefine fifo[q];
    fifo[q].count := 0;
    ghost_drops[q] := false;
    ghost_quantum[q] := false;
    unwritten[q] := false;
  end;
  for c: cell_t do
    undefine desc[c];
    owner[c] := OWN_FREE;
    undefine owner_queue[c];
  end;
  clear_access(stage1);
  clear_access(stage2);
  clear_access(stage3);
  clear_daccess(dstage1);
  clear_daccess(dstage2);
  clear_daccess(dstage3);
  undefine link;
  link.pending := false;
  undefine last_link;
  last_link.valid := false;
  undefine ingress;
  ingress.valid := false;
  undefine enqueue;
  enqueue.step := STEP_IDLE;
  undefine dropper;
  dropper.step := STEP_IDLE;
  undefine config;
  config.step := STEP_IDLE;
  undefine query;
  query.step := STEP_IDLE;
  undefine early;
  early.busy := false;
  early.have := false;
  undefine lane;
  lane.step := LANE_IDLE;
  lane.visit := false;
  lane.free_pending := false;
  clear_entry(lane.head);
  clear_entry(lane.look);
  clear_entry(lane.ahead);
  lane.at_ok := false;
  lane.refetch := REFETCH_NONE;
  lane.refetch_stale := false;
end;

-- ONE CLOCK CYCLE
-- inject: a new request this cycle; q: its queue; link_ok: the link write
-- wins its bank this cycle; go: the lane moves on; leave: a visit ends at
-- this write-back; post: the lane's descriptor request register is free.

ruleset inject: inject_t; q: queue_t; link_ok: boolean; go: boolean; leave: boolean; post: boolean do
  rule "cycle"
    (inject != INJECT_ENQUEUE | (!ingress.valid & exists c: cell_t do owner[c] = OWN_FREE end))
    & (inject != INJECT_DROP | dropper.step = STEP_IDLE)
    & (inject != INJECT_SET | (config.step = STEP_IDLE & query.step = STEP_IDLE))
    & (inject != INJECT_GET | (query.step = STEP_IDLE
        & (config.step = STEP_IDLE | (WRONG_VARIANT = 9 & config.step = STEP_RIDE))))
    & (inject != INJECT_PREFETCH | (lane.ahead.state = ENTRY_NONE & lane.visit & active[q] & q != lane.queue))
    & (!link_ok | link_due())
    & (!go | lane.step = LANE_IDLE | lane.step = LANE_HOLD)
    & (!leave | lane.step = LANE_SENT | (lane.step = LANE_HOLD & go))
    & (!post | can_post())
  ==>
  var grant: access_t; dgrant: daccess_t; done: boolean; dq: queue_t; c: cell_t; found: boolean;
      n: count_t; busy: boolean; config_first: boolean; enqueue_first: boolean; set_ride: boolean;
      enqueue_ride: boolean; drop_ok: boolean; fallback: boolean; lane_write: boolean;
      enqueue_end: boolean; config_end: boolean; carry: boolean; link_queue: queue_t;
      link_cell: cell_t; link_next: cell_t; arrived: boolean; link_granted: boolean;
      reload: boolean; reload_tail: cell_t; shown_cell: cell_t; shown_next: cell_t;
      early_ok: boolean; followed: boolean; held_cycle: boolean;
  begin
    fetch(post);
    held_cycle := enqueue.step = STEP_HELD;
    deliver(arrived);
    lane_compute(go);

    -- RIDE END
    -- Judged on the state at the start of the cycle and applied after the
    -- arbiter, so the port takes its next operation one cycle later.
    lane_write := lane.step = LANE_SENT;
    enqueue_end := enqueue.step = STEP_RIDE & enqueue.carried & !link.pending
      & (enqueue.written | (lane_write & lane.queue = enqueue.queue) | WRONG_VARIANT = 7);
    config_end := config.step = STEP_RIDE & config.carried
      & ((lane_write & lane.queue = config.queue) | WRONG_VARIANT = 7);

    -- RIDE ON A LANE READ
    -- The first read-modify-write read of the queue whose macro output comes
    -- after the accept returns the row with the operation applied. The
    -- stored row only changes with the lane's write-back.
    -- An operation's read reloads the link cell from the tail it shows, and
    -- so does a follower's held row in the cycle that computes from it.
    reload := (stage2.valid & !stage2.write
               & (stage2.client = ENQUEUE | stage2.client = DROP | stage2.client = CONFIG))
      | held_cycle;
    undefine reload_tail;
    if stage2.valid & !stage2.write & !stage2.data.empty then
      reload_tail := stage2.data.tail;
    elsif held_cycle & !enqueue.row.empty then
      reload_tail := enqueue.row.tail;
    end;

    carry := false;
    if stage2.valid & !stage2.write & stage2.client = LANE_RMW then
      dq := stage2.queue;
      if enqueue.step = STEP_RIDE & !enqueue.carried & enqueue.queue = dq & !stage2.data.empty
         & WRONG_VARIANT != 8 then
        cover "a lane read carries an enqueue" true;
        carry := true;
        reload := true;
        link_queue := dq;
        link_cell := stage2.data.tail;
        link_next := enqueue.cell;
        stage2.data.tail := enqueue.cell;
        stage2.data.cells := stage2.data.cells + 1;
        fifo_push(dq, enqueue.cell);
        unwritten[dq] := true;
        enqueue.carried := true;
      elsif config.step = STEP_RIDE & !config.carried & config.queue = dq then
        cover "a lane read carries a SET_QUEUE" true;
        reload := true;
        stage2.data.quantum := !stage2.data.quantum;
        config.carried := true;
      end;
    end;
    -- judged one stage late, on the read data register
    if WRONG_VARIANT = 8 & stage3.valid & !stage3.write & stage3.client = LANE_RMW then
      dq := stage3.queue;
      if enqueue.step = STEP_RIDE & !enqueue.carried & enqueue.queue = dq & !stage3.data.empty then
        carry := true;
        link_queue := dq;
        link_cell := stage3.data.tail;
        link_next := enqueue.cell;
        fifo_push(dq, enqueue.cell);
        unwritten[dq] := true;
        enqueue.carried := true;
      end;
    end;

    -- NEW REQUESTS
    switch inject
    case INJECT_ENQUEUE:
      -- a one-cell packet whose payload and words are written
      found := false;
      for x: cell_t do
        if !found & owner[x] = OWN_FREE then c := x; found := true; end;
      end;
      owner[c] := OWN_INGRESS;
      ingress.valid := true;
      ingress.queue := q;
      ingress.cell := c;
    case INJECT_DROP:
      dropper.step := STEP_READ;
      dropper.queue := q;
    case INJECT_SET:
      config.step := STEP_READ;
      config.queue := q;
    case INJECT_GET:
      query.step := STEP_READ;
      query.queue := q;
    case INJECT_PREFETCH:
      lane.ahead.state := ENTRY_PLAIN;
      lane.ahead.queue := q;
    else
    end;

    -- A step is planned only with its head word known.
    if lane.step = LANE_IDLE & go then
      if lane.visit then
        if lane.head.state = ENTRY_READY then
          lane.step := LANE_READ;
        end;
      elsif active[q] & !(lane.ahead.state != ENTRY_NONE & lane.ahead.state != ENTRY_READY & lane.ahead.queue = q) then
        lane.step := LANE_READ;
        lane.visit := true;
        lane.queue := q;
        lane.at_ok := false;
        undefine lane.at_tail;
      end;
    end;

    -- QUEUE-STATE ARBITER
    -- A read-modify-write read of a locked queue is skipped, so a lower
    -- operation takes the cycle and the lock can be released. The requests
    -- are judged on the locks at the start of the cycle.
    busy := op_busy();
    config_first := config.step = STEP_READ & !busy;
    enqueue_first := ingress.valid & !busy & !config_first;
    set_ride := config_first & held(config.queue);
    enqueue_ride := enqueue_first & held(ingress.queue);
    drop_ok := dropper.step = STEP_READ & !busy & !config_first & !ingress.valid
      & !held(dropper.queue);
    early_ok := ingress.valid & busy & !riding() & !early.busy & config.step != STEP_READ
      & query.step != STEP_READ & !held(ingress.queue);
    followed := false;
    fallback := (enqueue.step = STEP_RIDE & !enqueue_end & (!enqueue.carried | WRONG_VARIANT = 6)
                 & !held(enqueue.queue))
      | (config.step = STEP_RIDE & !config_end & (!config.carried | WRONG_VARIANT = 6) & !held(config.queue));

    undefine grant;
    grant.valid := false;
    done := false;

    -- lane write
    if lane_write then
      dq := lane.queue;
      grant.valid := true;
      grant.client := LANE_WRITE;
      grant.write := true;
      grant.queue := dq;
      grant.data := lane.out;
      locked[dq] := false;

      -- write-back after a carried enqueue
      if unwritten[dq] then
        cover "the lane writes a carried enqueue back before its link" link.pending;
        cover "the lane ends its visit on a carried enqueue" leave;
        n := fifo[dq].count;
        assert !grant.data.empty "lane write after a carried enqueue empties the queue";
        assert grant.data.cells = n "lane write after a carried enqueue loses a packet";
        if n > 0 then
          assert grant.data.head = fifo[dq].cell[0] & grant.data.tail = fifo[dq].cell[n-1]
            "lane write after a carried enqueue loses a packet";
        end;
        unwritten[dq] := false;
      end;
      if enqueue.step = STEP_RIDE & enqueue.carried & enqueue.queue = dq then
        enqueue.written := true;
      end;

      if lane.last_in_queue then
        active[dq] := false;
        lane.visit := false;
      elsif leave then
        lane.visit := false;
      elsif lane.look.state != ENTRY_NONE then
        assert lane.look.cell = lane.next_head "look-ahead word belongs to another cell";
        lane.head := lane.look;
        clear_entry(lane.look);
      else
        want_word(lane.head, dq, lane.next_head, post, lane.at_ok);
      end;
      if !lane.visit then
        clear_entry(lane.look);
        lane.at_ok := false;
        undefine lane.at_tail;
      end;
      undefine lane.row;
      undefine lane.out;
      undefine lane.next_head;
      undefine lane.last_in_queue;
      if !lane.visit then undefine lane.queue; end;
      lane.step := LANE_IDLE;
      done := true;
    end;

    -- lane reads
    if !done & lane.step = LANE_READ then
      if !held(lane.queue) then
        cover "the lane reads right after an enqueue wrote its queue" stage1.valid & stage1.write & stage1.client = ENQUEUE & stage1.queue = lane.queue;
        grant.valid := true;
        grant.client := LANE_RMW;
        grant.write := false;
        grant.queue := lane.queue;
        locked[lane.queue] := true;
        lane.step := LANE_WAIT;
        done := true;
      else
        cover "the lane waits for an enqueue of its queue" enqueue.step != STEP_IDLE & enqueue.queue = lane.queue;
        cover "the lane waits for an early read of its queue" early.busy & ingress.queue = lane.queue;
        if WRONG_VARIANT = 3 then done := true; end;
      end;
    end;

    if !done & lane.ahead.state = ENTRY_PLAIN then
      grant.valid := true;
      grant.client := LANE_PLAIN;
      grant.write := false;
      grant.queue := lane.ahead.queue;
      lane.ahead.state := ENTRY_PLAIN_WAIT;
      done := true;
    end;

    -- pending write-back
    if !done & enqueue.step = STEP_WRITE then
      dq := enqueue.queue;
      grant.valid := true;
      grant.client := ENQUEUE;
      grant.write := true;
      grant.queue := dq;
      grant.data := enqueue.row;
      if enqueue.row.empty then
        grant.data.head := enqueue.cell;
        grant.data.empty := false;
      end;
      grant.data.tail := enqueue.cell;
      grant.data.cells := enqueue.row.cells + 1;
      fifo_push(dq, enqueue.cell);
      active[dq] := true;
      locked[dq] := false;
      undefine enqueue;
      enqueue.step := STEP_IDLE;
      follow_or_drop(followed);
      done := true;
    end;

    if !done & dropper.step = STEP_WRITE then
      dq := dropper.queue;
      grant.valid := true;
      grant.client := DROP;
      grant.write := true;
      grant.queue := dq;
      grant.data := dropper.row;
      grant.data.drops := true;
      ghost_drops[dq] := true;
      locked[dq] := false;
      undefine dropper;
      dropper.step := STEP_IDLE;
      follow_or_drop(followed);
      done := true;
    end;

    if !done & config.step = STEP_WRITE then
      dq := config.queue;
      grant.valid := true;
      grant.client := CONFIG;
      grant.write := true;
      grant.queue := dq;
      grant.data := config.row;
      grant.data.quantum := !config.row.quantum;
      ghost_quantum[dq] := !ghost_quantum[dq];
      locked[dq] := false;
      undefine config;
      config.step := STEP_IDLE;
      follow_or_drop(followed);
      done := true;
    end;

    -- riding operation whose queue the lane has let go
    if !done & fallback then
      grant.valid := true;
      grant.write := false;
      if enqueue.step = STEP_RIDE then
        cover "a riding enqueue makes its own read" true;
        dq := enqueue.queue;
        grant.client := ENQUEUE;
        enqueue.step := STEP_WAIT;
        undefine enqueue.carried;
        undefine enqueue.written;
      else
        cover "a riding SET_QUEUE makes its own read" true;
        dq := config.queue;
        grant.client := CONFIG;
        config.step := STEP_WAIT;
        undefine config.carried;
      end;
      grant.queue := dq;
      locked[dq] := true;
      done := true;
    end;

    -- early read of the waiting ENQ, lowest of the reads
    if !done & early_ok then
      cover "an early read while an ENQ waits for its link" enqueue.step = STEP_LINK;
      cover "an early read while a DROP is in flight" dropper.step != STEP_IDLE;
      cover "an early read while a SET_QUEUE is in flight" config.step != STEP_IDLE;
      grant.valid := true;
      grant.client := EARLY;
      grant.write := false;
      grant.queue := ingress.queue;
      if WRONG_VARIANT != 14 then
        locked[ingress.queue] := true;
      end;
      early.busy := true;
      done := true;
    end;

    -- SET_QUEUE, then ENQ, then DROP, then GET_QUEUE
    if !done & config_first & !set_ride then
      grant.valid := true;
      grant.client := CONFIG;
      grant.write := false;
      grant.queue := config.queue;
      locked[config.queue] := true;
      config.step := STEP_WAIT;
      done := true;
    elsif !done & enqueue_first & !enqueue_ride then
      cover "an enqueue reads right after the lane emptied its queue" stage1.valid & stage1.client = LANE_WRITE & stage1.queue = ingress.queue & stage1.data.empty;
      grant.valid := true;
      grant.client := ENQUEUE;
      grant.write := false;
      grant.queue := ingress.queue;
      locked[ingress.queue] := true;
      enqueue.step := STEP_WAIT;
      enqueue.queue := ingress.queue;
      enqueue.cell := ingress.cell;
      undefine ingress;
      ingress.valid := false;
      done := true;
    elsif !done & drop_ok then
      grant.valid := true;
      grant.client := DROP;
      grant.write := false;
      grant.queue := dropper.queue;
      locked[dropper.queue] := true;
      dropper.step := STEP_WAIT;
      done := true;
    elsif !done & WRONG_VARIANT = 3 & dropper.step = STEP_READ & !busy & !config_first
          & !ingress.valid & held(dropper.queue) then
      done := true;
    elsif !done & !enqueue_first & query.step = STEP_READ then
      grant.valid := true;
      grant.client := QUERY;
      grant.write := false;
      grant.queue := query.queue;
      query.step := STEP_WAIT;
      done := true;
    end;

    -- RIDE ACCEPT
    -- An ENQ or SET_QUEUE whose queue the lane holds is accepted without a
    -- macro cycle and waits for the lane's next read of the queue.
    if set_ride then
      cover "a SET_QUEUE rides on the read that locked its queue" stage1.valid & stage1.client = LANE_RMW & stage1.queue = config.queue;
      config.step := STEP_RIDE;
      config.carried := false;
    end;
    if enqueue_ride then
      cover "an enqueue rides from the cycle of the lane's write-back" grant.valid & grant.client = LANE_WRITE & grant.queue = ingress.queue;
      cover "an enqueue rides on the read that locked its queue" stage1.valid & stage1.client = LANE_RMW & stage1.queue = ingress.queue;
      enqueue.step := STEP_RIDE;
      enqueue.queue := ingress.queue;
      enqueue.cell := ingress.cell;
      enqueue.carried := false;
      enqueue.written := false;
      undefine ingress;
      ingress.valid := false;
    end;

    -- A SET_QUEUE is answered when it ends, so its quantum must be on its
    -- way to the macro by then.
    if config_end then
      dq := config.queue;
      assert grant.valid & grant.write & grant.queue = dq & grant.data.quantum = !ghost_quantum[dq]
        "SET_QUEUE answered before its write-back";
      ghost_quantum[dq] := !ghost_quantum[dq];
      undefine config;
      config.step := STEP_IDLE;
    end;
    if enqueue_end then
      cover "a carried enqueue waits for its link after the write-back" enqueue.written;
      undefine enqueue;
      enqueue.step := STEP_IDLE;
    end;

    -- Deadlock: requests wait, the arbiter grants nothing, and no access,
    -- link, ride end or lane computation is in flight that could release
    -- a lock or the port.
    assert grant.valid | stage1.valid | stage2.valid | stage3.valid | link.pending
      | lane.step = LANE_HOLD | lane.step = LANE_SENT | set_ride | enqueue_ride
      | enqueue_end | config_end | enqueue.step = STEP_HELD | enqueue.step = STEP_COMPUTE
      | !(lane.step = LANE_READ | ingress.valid | enqueue.step = STEP_WRITE
          | enqueue.step = STEP_RIDE | dropper.step = STEP_READ | dropper.step = STEP_WRITE
          | config.step = STEP_READ | config.step = STEP_WRITE | config.step = STEP_RIDE
          | query.step = STEP_READ)
      "requests wait and nothing moves";

    -- DESCRIPTOR PORT: link write, then lane reads, then the free
    -- A lane read or a free never passes a pending link write of its own
    -- cell, because both go to the cell's bank and link writes rank first.
    undefine dgrant;
    dgrant.valid := false;
    link_granted := false;
    cover "a lane read waits behind the link write of its word"
      link.pending & !link_ok & lane.head.state = ENTRY_READ & lane.head.cell = link.cell;
    if link.pending & link_ok & link_due() then
      cover "a link write goes ahead of the lane's read of its word" lane.head.state = ENTRY_READ & lane.head.cell = link.cell;
      cover "a carried enqueue's link goes ahead of the lane's write" unwritten[link.queue];
      assert owner[link.cell] = OWN_QUEUE "link write on a cell that no queue holds";
      assert owner_queue[link.cell] = link.queue "link write on a cell of another queue";
      dgrant.valid := true;
      dgrant.write := true;
      dgrant.cell := link.cell;
      dgrant.next := link.next;
      link_granted := true;
      shown_cell := link.cell;
      shown_next := link.next;
      undefine link;
      link.pending := false;
      if enqueue.step = STEP_LINK then enqueue.step := STEP_WRITE; end;
    elsif lane.refetch = REFETCH_WANT & !behind_link(lane.head.cell) then
      assert !(link.pending & link.cell = lane.head.cell) "lane reads a descriptor word before its link write";
      dgrant.valid := true;
      dgrant.write := false;
      dgrant.reader := READ_REFETCH;
      dgrant.cell := lane.head.cell;
      lane.refetch := REFETCH_WAIT;
    elsif lane.head.state = ENTRY_READ & !behind_link(lane.head.cell) then
      assert !(link.pending & link.cell = lane.head.cell) "lane reads a descriptor word before its link write";
      dgrant.valid := true;
      dgrant.write := false;
      dgrant.reader := READ_HEAD;
      dgrant.cell := lane.head.cell;
      lane.head.state := ENTRY_READ_WAIT;
    elsif lane.look.state = ENTRY_READ & !behind_link(lane.look.cell) then
      assert !(link.pending & link.cell = lane.look.cell) "lane reads a descriptor word before its link write";
      dgrant.valid := true;
      dgrant.write := false;
      dgrant.reader := READ_LOOK;
      dgrant.cell := lane.look.cell;
      lane.look.state := ENTRY_READ_WAIT;
    elsif lane.ahead.state = ENTRY_READ & !behind_link(lane.ahead.cell) then
      assert !(link.pending & link.cell = lane.ahead.cell) "lane reads a descriptor word before its link write";
      dgrant.valid := true;
      dgrant.write := false;
      dgrant.reader := READ_AHEAD;
      dgrant.cell := lane.ahead.cell;
      lane.ahead.state := ENTRY_READ_WAIT;
    elsif lane.free_pending & !(link.pending & link.cell = lane.free_cell) then
      c := lane.free_cell;
      assert owner[c] = OWN_FREEING "freed cell is not in flight from the lane";
      owner[c] := OWN_FREE;
      dgrant.valid := true;
      dgrant.write := true;
      dgrant.cell := c;
      undefine dgrant.next;
      lane.free_pending := false;
      undefine lane.free_cell;
    end;

    -- carried enqueue links the old tail
    if carry then
      assert !link.pending "link requested twice";
      link.pending := true;
      link.ride := true;
      link.queue := link_queue;
      link.cell := link_cell;
      link.next := link_next;
    end;

    -- LAST LINK WRITE
    -- Words taken from tail fields are linked in place, and a link from the
    -- recorded tail holds the look-ahead back until the next read of the
    -- queue, all on the record as it stood in this cycle.
    cover "the last link links the head word in place" tail_linked(lane.head);
    cover "the last link links the look-ahead word in place" tail_linked(lane.look);
    cover "the last link links a prefetched word in place" tail_linked(lane.ahead);
    link_word(lane.head);
    link_word(lane.look);
    link_word(lane.ahead);
    if !arrived & lane.at_ok & last_link.valid & last_link.cell = lane.at_tail & WRONG_VARIANT != 10 then
      cover "a link from the recorded tail holds the look-ahead back" true;
      lane.at_ok := false;
    end;

    if link_granted then
      last_link.valid := true;
      last_link.cell := shown_cell;
      last_link.next := shown_next;
      last_link.age := 0;
    elsif reload & last_link.valid then
      if WRONG_VARIANT = 11 & !isundefined(reload_tail) then
        last_link.cell := reload_tail;
      else
        undefine last_link;
        last_link.valid := false;
      end;
    elsif last_link.valid & !busy then
      if last_link.age = 3 then
        cover "the last link is shown until it ages out" true;
        undefine last_link;
        last_link.valid := false;
      else
        last_link.age := last_link.age + 1;
      end;
    end;

    -- CLOCK EDGE
    -- Lane and GET_QUEUE data overwrite a held early row.
    if early.have & overwrites(stage2) then
      if WRONG_VARIANT = 15 then
        early.row := stage2.data;
      else
        early.have := false;
        undefine early.row;
      end;
    end;

    stage3 := stage2;
    if stage1.valid & stage1.write then
      check_write(stage1.queue, stage1.data);
      sram[stage1.queue] := stage1.data;
      clear_access(stage2);
    elsif stage1.valid then
      stage2 := stage1;
      stage2.data := sram[stage1.queue];
    else
      clear_access(stage2);
    end;
    stage1 := grant;

    dstage3 := dstage2;
    if dstage1.valid & dstage1.write then
      if isundefined(dstage1.next) then
        undefine desc[dstage1.cell];
      else
        desc[dstage1.cell] := dstage1.next;
      end;
      clear_daccess(dstage2);
    elsif dstage1.valid then
      dstage2 := dstage1;
      if isundefined(desc[dstage1.cell]) then
        undefine dstage2.next;
      else
        dstage2.next := desc[dstage1.cell];
      end;
    else
      clear_daccess(dstage2);
    end;
    dstage1 := dgrant;
  end;
end;

-- INVARIANTS

invariant "every queued packet is linked"
  forall q: queue_t do
    forall i: position_t do
      i + 1 < fifo[q].count -> chained(fifo[q].cell[i], fifo[q].cell[i+1])
    end
  end;

invariant "a queue with packets is active"
  forall q: queue_t do
    fifo[q].count > 0 -> active[q]
  end;

-- A write on its way to the macro runs ahead of the row, and a carried
-- enqueue is stored with the lane's write-back.
invariant "queue state holds every packet"
  forall q: queue_t do
    (stage1.valid & stage1.write & stage1.queue = q)
    | (sram[q].cells = kept(q)
       & sram[q].empty = (kept(q) = 0)
       & sram[q].drops = ghost_drops[q]
       & sram[q].quantum = ghost_quantum[q]
       & (kept(q) > 0
          -> (sram[q].head = fifo[q].cell[0] & sram[q].tail = fifo[q].cell[kept(q) - 1])))
  end;

-- HANG CHECK
-- A missing head word can always still arrive. The cycle rule stays
-- enabled while a port hangs, so this is checked on the reached graph
-- rather than as a deadlock.
liveness "a missing head word is fetched"
  !(lane.visit & lane.head.state = ENTRY_MISS);

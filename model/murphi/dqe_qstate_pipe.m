-- WRONG_VARIANT selects a design that must fail:
--   0  the design as specified (must pass)
--   1  interlock off
--   2  no refetch of a word taken from tail_fields after a link
--   3  a locked read-modify-write read holds the arbiter instead of being skipped
--   4  an enqueue writes its queue state before its link write is granted
const
  WRONG_VARIANT: 0;
  CELLS: 4;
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

  -- listed in arbitration priority, highest first, except that a SET_QUEUE read goes ahead of ENQ and DROP
  client_t: enum { LANE_WRITE, LANE_RMW, LANE_PLAIN, ENQUEUE, DROP, CONFIG };

  access_t: record
    valid: boolean;
    client: client_t;
    write: boolean;
    queue: queue_t;
    data: row_t;
  end;

  reader_t: enum { READ_HEAD, READ_AHEAD };

  daccess_t: record
    valid: boolean;
    write: boolean;
    reader: reader_t;
    cell: cell_t;
    next: cell_t;
  end;

  step_t: enum { STEP_IDLE, STEP_READ, STEP_WAIT, STEP_LINK, STEP_WRITE };

  -- lane copy of a head cell's next pointer
  entry_t: record
    state: enum { ENTRY_NONE, ENTRY_PLAIN, ENTRY_PLAIN_WAIT, ENTRY_READ, ENTRY_READ_WAIT, ENTRY_READY };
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
  link: record pending: boolean; queue: queue_t; cell: cell_t; next: cell_t; end;

  -- OPERATIONS
  enqueue: record step: step_t; queue: queue_t; cell: cell_t; row: row_t; end;
  dropper: record step: step_t; queue: queue_t; row: row_t; end;
  config: record step: step_t; write: boolean; queue: queue_t; row: row_t; end;

  -- LANE
  lane: record
    step: enum { LANE_IDLE, LANE_READ, LANE_WAIT, LANE_HOLD, LANE_SENT };
    visit: boolean;
    queue: queue_t;
    row: row_t;
    out: row_t;
    head: entry_t;
    ahead: entry_t;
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

procedure fifo_push(q: queue_t; c: cell_t);
begin
  assert owner[c] = OWN_INGRESS "enqueued cell not held by ingress";
  owner[c] := OWN_QUEUE;
  owner_queue[c] := q;
  fifo[q].cell[fifo[q].count] := c;
  fifo[q].count := fifo[q].count + 1;
end;

-- STEP 1: READ DATA OF THIS CYCLE

procedure deliver();
var d: row_t; q: queue_t;
begin
  if stage3.valid then
    d := stage3.data;
    q := stage3.queue;
    switch stage3.client
    case LANE_RMW:
      assert lane.step = LANE_WAIT "lane data without a read";
      lane.row := d;
      assert !d.empty "lane visits an empty queue";
      if lane.head.state = ENTRY_NONE & lane.ahead.state = ENTRY_READY & lane.ahead.queue = q then
        lane.head := lane.ahead;
        clear_entry(lane.ahead);
        cover "a prefetched tail word is stale at the visit start" stale(lane.head, d);
      end;
      if lane.head.state = ENTRY_NONE then
        resolve(lane.head, q, d);
      end;
      assert lane.head.cell = d.head "lane copy belongs to another cell";
      lane.step := LANE_HOLD;
    case LANE_PLAIN:
      assert !d.empty "prefetch of an empty queue";
      resolve(lane.ahead, q, d);
    case ENQUEUE:
      enqueue.row := d;
      if d.empty then
        enqueue.step := STEP_WRITE;
      else
        link.pending := true;
        link.queue := q;
        link.cell := d.tail;
        link.next := enqueue.cell;
        enqueue.step := (WRONG_VARIANT = 4) ? STEP_WRITE : STEP_LINK;
      end;
    case DROP:
      dropper.row := d;
      dropper.step := STEP_WRITE;
    case CONFIG:
      if config.write then
        config.row := d;
        config.step := STEP_WRITE;
      else
        undefine config;
        config.step := STEP_IDLE;
      end;
    else
      error "read data for a write";
    end;
  end;

  if dstage3.valid then
    assert !isundefined(dstage3.next) "lane reads a word that was never written";
    if dstage3.reader = READ_HEAD then
      assert lane.head.state = ENTRY_READ_WAIT "descriptor data without a read";
      lane.head.next := dstage3.next;
      lane.head.no_next := false;
      lane.head.state := ENTRY_READY;
    else
      assert lane.ahead.state = ENTRY_READ_WAIT "descriptor data without a read";
      lane.ahead.next := dstage3.next;
      lane.ahead.no_next := false;
      lane.ahead.state := ENTRY_READY;
    end;
  end;
end;

-- STEP 2: LANE COMPUTE AND SEND

procedure lane_compute(go: boolean);
var q: queue_t; c: cell_t; n: count_t;
begin
  if lane.step = LANE_HOLD & lane.head.state = ENTRY_READY then
    if stale(lane.head, lane.row) & WRONG_VARIANT != 2 then
      -- A word taken from tail_fields has no next pointer. A packet was
      -- linked since, so the word is read again before the write-back.
      lane.head.state := ENTRY_READ;
      undefine lane.head.no_next;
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
  undefine enqueue;
  enqueue.step := STEP_IDLE;
  undefine dropper;
  dropper.step := STEP_IDLE;
  undefine config;
  config.step := STEP_IDLE;
  undefine lane;
  lane.step := LANE_IDLE;
  lane.visit := false;
  lane.free_pending := false;
  clear_entry(lane.head);
  clear_entry(lane.ahead);
end;

-- ONE CLOCK CYCLE
-- inject: a new request this cycle; q: its queue; link_ok: the link write
-- wins its bank this cycle; go: the lane moves on; leave: a visit ends at
-- this write-back.

ruleset inject: inject_t; q: queue_t; link_ok: boolean; go: boolean; leave: boolean do
  rule "cycle"
    (inject != INJECT_ENQUEUE | (enqueue.step = STEP_IDLE & !link.pending & exists c: cell_t do owner[c] = OWN_FREE end))
    & (inject != INJECT_DROP | dropper.step = STEP_IDLE)
    & ((inject != INJECT_SET & inject != INJECT_GET) | config.step = STEP_IDLE)
    & (inject != INJECT_PREFETCH | (lane.ahead.state = ENTRY_NONE & lane.visit & active[q] & q != lane.queue))
    & (!link_ok | link.pending)
    & (!go | lane.step = LANE_IDLE | lane.step = LANE_HOLD)
    & (!leave | lane.step = LANE_SENT | (lane.step = LANE_HOLD & go))
  ==>
  var grant: access_t; dgrant: daccess_t; done: boolean; dq: queue_t; c: cell_t; found: boolean;
  begin
    deliver();
    lane_compute(go);

    -- NEW REQUESTS
    switch inject
    case INJECT_ENQUEUE:
      -- a one-cell packet whose payload and words are written
      found := false;
      for x: cell_t do
        if !found & owner[x] = OWN_FREE then c := x; found := true; end;
      end;
      owner[c] := OWN_INGRESS;
      enqueue.step := STEP_READ;
      enqueue.queue := q;
      enqueue.cell := c;
    case INJECT_DROP:
      dropper.step := STEP_READ;
      dropper.queue := q;
    case INJECT_SET:
      config.step := STEP_READ;
      config.write := true;
      config.queue := q;
    case INJECT_GET:
      config.step := STEP_READ;
      config.write := false;
      config.queue := q;
    case INJECT_PREFETCH:
      lane.ahead.state := ENTRY_PLAIN;
      lane.ahead.queue := q;
    else
    end;

    if lane.step = LANE_IDLE & go then
      if lane.visit then
        lane.step := LANE_READ;
      elsif active[q] & !(lane.ahead.state != ENTRY_NONE & lane.ahead.state != ENTRY_READY & lane.ahead.queue = q) then
        lane.step := LANE_READ;
        lane.visit := true;
        lane.queue := q;
      end;
    end;

    -- QUEUE-STATE ARBITER
    -- A read-modify-write read of a locked queue is skipped, so a lower
    -- operation takes the cycle and the lock can be released.
    undefine grant;
    grant.valid := false;
    done := false;

    if lane.step = LANE_SENT then
      grant.valid := true;
      grant.client := LANE_WRITE;
      grant.write := true;
      grant.queue := lane.queue;
      grant.data := lane.out;
      locked[lane.queue] := false;
      if lane.last_in_queue then
        active[lane.queue] := false;
        lane.visit := false;
      elsif leave then
        lane.visit := false;
      elsif lane.next_head = lane.row.tail then
        lane.head.state := ENTRY_READY;
        lane.head.queue := lane.queue;
        lane.head.cell := lane.next_head;
        undefine lane.head.next;
        lane.head.no_next := true;
      else
        lane.head.state := ENTRY_READ;
        lane.head.queue := lane.queue;
        lane.head.cell := lane.next_head;
      end;
      undefine lane.row;
      undefine lane.out;
      undefine lane.next_head;
      undefine lane.last_in_queue;
      if !lane.visit then undefine lane.queue; end;
      lane.step := LANE_IDLE;
      done := true;
    end;

    if !done & lane.step = LANE_READ then
      if !locked[lane.queue] | WRONG_VARIANT = 1 then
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

    -- A SET_QUEUE whose queue is free reads ahead of ENQ and DROP
    if !done & config.step = STEP_READ & config.write & (!locked[config.queue] | WRONG_VARIANT = 1) then
      grant.valid := true;
      grant.client := CONFIG;
      grant.write := false;
      grant.queue := config.queue;
      locked[config.queue] := true;
      config.step := STEP_WAIT;
      done := true;
    end;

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
      done := true;
    elsif !done & enqueue.step = STEP_READ then
      if !locked[enqueue.queue] | WRONG_VARIANT = 1 then
        cover "an enqueue reads right after the lane emptied its queue" stage1.valid & stage1.client = LANE_WRITE & stage1.queue = enqueue.queue & stage1.data.empty;
        grant.valid := true;
        grant.client := ENQUEUE;
        grant.write := false;
        grant.queue := enqueue.queue;
        locked[enqueue.queue] := true;
        enqueue.step := STEP_WAIT;
        done := true;
      elsif WRONG_VARIANT = 3 then
        done := true;
      end;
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
      done := true;
    elsif !done & dropper.step = STEP_READ then
      if !locked[dropper.queue] | WRONG_VARIANT = 1 then
        grant.valid := true;
        grant.client := DROP;
        grant.write := false;
        grant.queue := dropper.queue;
        locked[dropper.queue] := true;
        dropper.step := STEP_WAIT;
        done := true;
      elsif WRONG_VARIANT = 3 then
        done := true;
      end;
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
      done := true;
    elsif !done & config.step = STEP_READ then
      if !config.write | !locked[config.queue] | WRONG_VARIANT = 1 then
        grant.valid := true;
        grant.client := CONFIG;
        grant.write := false;
        grant.queue := config.queue;
        if config.write then locked[config.queue] := true; end;
        config.step := STEP_WAIT;
        done := true;
      end;
    end;

    -- Deadlock: requests wait, the arbiter grants nothing, and no access,
    -- link or lane computation is in flight that could release a lock.
    assert grant.valid | stage1.valid | stage2.valid | stage3.valid | link.pending
      | lane.step = LANE_HOLD | lane.step = LANE_SENT
      | !(lane.step = LANE_READ | enqueue.step = STEP_READ | enqueue.step = STEP_WRITE
          | dropper.step = STEP_READ | dropper.step = STEP_WRITE
          | config.step = STEP_READ | config.step = STEP_WRITE)
      "requests wait and nothing moves";

    -- DESCRIPTOR PORT: link write, then lane reads, then the free
    undefine dgrant;
    dgrant.valid := false;
    if link.pending & link_ok then
      cover "a link lands on the tail the lane holds" lane.head.state = ENTRY_READY & lane.head.no_next & lane.head.cell = link.cell;
      assert owner[link.cell] = OWN_QUEUE "link write on a cell that no queue holds";
      assert owner_queue[link.cell] = link.queue "link write on a cell of another queue";
      dgrant.valid := true;
      dgrant.write := true;
      dgrant.cell := link.cell;
      dgrant.next := link.next;
      undefine link;
      link.pending := false;
      if enqueue.step = STEP_LINK then enqueue.step := STEP_WRITE; end;
    elsif lane.head.state = ENTRY_READ then
      dgrant.valid := true;
      dgrant.write := false;
      dgrant.reader := READ_HEAD;
      dgrant.cell := lane.head.cell;
      lane.head.state := ENTRY_READ_WAIT;
    elsif lane.ahead.state = ENTRY_READ then
      dgrant.valid := true;
      dgrant.write := false;
      dgrant.reader := READ_AHEAD;
      dgrant.cell := lane.ahead.cell;
      lane.ahead.state := ENTRY_READ_WAIT;
    elsif lane.free_pending then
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

    -- CLOCK EDGE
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

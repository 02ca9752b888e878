-- WRONG_VARIANT selects a design that must fail:
--   0  the design as specified (must pass)
--   1  interlock off: the lane reads a queue while an enqueue of it is in flight
--   2  no refetch: the lane trusts a word taken from tail_fields after a link
--   3  an enqueue writes its queue state before its link write is granted
--   4  an enqueue is requested before the packet's descriptor writes are granted
const
  WRONG_VARIANT: 0;
  CELLS: 4;
  QUEUES: 2;
  PREFETCH: 2;
  PACKET: 2;

type
  cell_t: scalarset(CELLS);
  count_t: 0..CELLS;
  position_t: 0..CELLS-1;
  queue_t: scalarset(QUEUES);
  slot_t: scalarset(PREFETCH);
  index_t: 0..PACKET-1;
  length_t: 1..PACKET;
  taken_t: 0..PACKET;

  fields_t: enum { FIELDS_FREE, FIELDS_FIRST_NOLEN, FIELDS_FIRST, FIELDS_SECOND, FIELDS_ONLY };

  word_t: record
    next: cell_t;
    last: boolean;
    fields: fields_t;
  end;

  -- A and B of one queue, read and written together
  row_t: record
    head: cell_t;
    tail: cell_t;
    tail_fields: fields_t;
    empty: boolean;
    cells: count_t;
  end;

  owner_t: enum { OWN_CHAIN, OWN_PREFETCH, OWN_INGRESS, OWN_QUEUE, OWN_FREEING };

  -- lane copy of the descriptor word of a queue head
  entry_t: record
    state: enum { ENTRY_NONE, ENTRY_READING, ENTRY_READY };
    queue: queue_t;
    cell: cell_t;
    word: word_t;
    no_next: boolean;
  end;

  packet_t: record
    queue: queue_t;
    length: length_t;
    cell: array [index_t] of cell_t;
  end;

var
  -- MEMORIES
  desc: array [cell_t] of word_t;
  qs: array [queue_t] of row_t;
  active: array [queue_t] of boolean;
  locked: array [queue_t] of boolean;

  -- LINK MANAGER
  chain_head: cell_t;
  chain_count: count_t;
  prefetch: array [slot_t] of record valid: boolean; cell: cell_t; end;
  link: record pending: boolean; cell: cell_t; word: word_t; end;

  -- INGRESS
  ingress: record
    state: enum { ING_IDLE, ING_BEATS, ING_FINISH, ING_ENQUEUE, ING_SEGMENT };
    packet: packet_t;
    overlong: boolean;
    taken: taken_t;
    fixed: boolean;
    write_pending: boolean;
    write_cell: cell_t;
    write_word: word_t;
    segment_cell: cell_t;
  end;

  -- ENQUEUE IN QSTATE
  enqueue: record
    state: enum { ENQ_NONE, ENQ_REQUEST, ENQ_READ, ENQ_LINK, ENQ_LINKED };
    packet: packet_t;
    tail_fields: fields_t;
    row: row_t;
  end;

  -- LANE
  lane: record
    state: enum { LANE_IDLE, LANE_LOCKED, LANE_SENT };
    visit: boolean;
    queue: queue_t;
    row: row_t;
    head: entry_t;
    ahead: entry_t;
    last_in_queue: boolean;
    packet_end: boolean;
    next_head: cell_t;
    free_pending: boolean;
    free_cell: cell_t;
  end;

  -- GHOST STATE
  owner: array [cell_t] of owner_t;
  owner_queue: array [cell_t] of queue_t;
  expect_fields: array [cell_t] of fields_t;
  expect_last: array [cell_t] of boolean;
  payload_written: array [cell_t] of boolean;
  fifo: array [queue_t] of record count: count_t; cell: array [position_t] of cell_t; end;

-- FUNCTIONS

function free_cells(): count_t;
var n: count_t;
begin
  n := chain_count;
  for s: slot_t do
    if prefetch[s].valid then n := n + 1; end;
  end;
  return n;
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.state := ENTRY_NONE;
end;

procedure tail_entry(var e: entry_t; q: queue_t; c: cell_t; f: fields_t);
begin
  e.state := ENTRY_READY;
  e.queue := q;
  e.cell := c;
  undefine e.word.next;
  e.word.last := true;
  e.word.fields := f;
  e.no_next := true;
end;

procedure read_entry(var e: entry_t; q: queue_t; c: cell_t);
begin
  undefine e;
  e.state := ENTRY_READING;
  e.queue := q;
  e.cell := c;
end;

procedure push_chain(c: cell_t);
begin
  if chain_count = 0 then
    undefine desc[c].next;
  else
    desc[c].next := chain_head;
  end;
  desc[c].last := false;
  desc[c].fields := FIELDS_FREE;
  chain_head := c;
  chain_count := chain_count + 1;
  owner[c] := OWN_CHAIN;
  undefine owner_queue[c];
  undefine expect_fields[c];
  undefine expect_last[c];
end;

-- the packet joins its queue (ghost)
procedure commit(p: packet_t);
begin
  for i: index_t do
    if i < p.length then
      assert owner[p.cell[i]] = OWN_INGRESS "enqueued cell not held by ingress";
      owner[p.cell[i]] := OWN_QUEUE;
      owner_queue[p.cell[i]] := p.queue;
      fifo[p.queue].cell[fifo[p.queue].count] := p.cell[i];
      fifo[p.queue].count := fifo[p.queue].count + 1;
    end;
  end;
end;

-- Pops are taken as atomic with the allocation that empties a register.
procedure refill();
var c: cell_t;
begin
  for s: slot_t do
    if !prefetch[s].valid & chain_count > 0 then
      c := chain_head;
      assert owner[c] = OWN_CHAIN "popped cell is not on the free chain";
      chain_count := chain_count - 1;
      if chain_count > 0 then chain_head := desc[c].next; else undefine chain_head; end;
      undefine desc[c];
      prefetch[s].valid := true;
      prefetch[s].cell := c;
      owner[c] := OWN_PREFETCH;
    end;
  end;
end;

procedure release_row(q: queue_t);
begin
  locked[q] := false;
end;

-- STRUCTURE CHECKS

function chain_ok(): boolean;
var c: cell_t; seen: array [cell_t] of boolean; n: count_t;
begin
  for x: cell_t do seen[x] := false; end;
  if chain_count > 0 then c := chain_head; end;
  for i: position_t do
    if i < chain_count then
      if seen[c] | owner[c] != OWN_CHAIN then return false; end;
      seen[c] := true;
      if i + 1 < chain_count then c := desc[c].next; end;
    end;
  end;
  n := 0;
  for x: cell_t do
    if owner[x] = OWN_CHAIN then n := n + 1; end;
  end;
  return n = chain_count;
end;

function prefetch_ok(): boolean;
var n: count_t;
begin
  n := 0;
  for s: slot_t do
    if prefetch[s].valid then
      if owner[prefetch[s].cell] != OWN_PREFETCH then return false; end;
      n := n + 1;
    end;
  end;
  for x: cell_t do
    if owner[x] = OWN_PREFETCH then n := n - 1; end;
  end;
  return n = 0;
end;

-- An unlocked queue matches its ghost FIFO: pointers, counts, words.
function queue_ok(q: queue_t): boolean;
var n: count_t; c: cell_t;
begin
  if locked[q] then return true; end;
  n := fifo[q].count;
  if qs[q].empty then
    return n = 0 & !active[q];
  end;
  if n = 0 | !active[q] | qs[q].cells != n then return false; end;
  if qs[q].head != fifo[q].cell[0] | qs[q].tail != fifo[q].cell[n-1] then return false; end;
  if qs[q].tail_fields != expect_fields[qs[q].tail] then return false; end;
  for i: position_t do
    if i < n then
      c := fifo[q].cell[i];
      if owner[c] != OWN_QUEUE | owner_queue[c] != q then return false; end;
      if i < n - 1 then
        if isundefined(desc[c].next) | isundefined(desc[c].fields) then return false; end;
      if desc[c].next != fifo[q].cell[i+1] | desc[c].last != expect_last[c] | desc[c].fields != expect_fields[c] then
          return false;
        end;
      end;
    end;
  end;
  n := 0;
  for x: cell_t do
    if owner[x] = OWN_QUEUE then
      if owner_queue[x] = q then n := n + 1; end;
    end;
  end;
  return n = fifo[q].count;
end;

-- START

startstate "initialized"
begin
  undefine desc;
  undefine chain_head;
  chain_count := 0;
  for c: cell_t do
    undefine owner_queue[c];
    undefine expect_fields[c];
    undefine expect_last[c];
    payload_written[c] := false;
    push_chain(c);
  end;
  for s: slot_t do
    undefine prefetch[s];
    prefetch[s].valid := false;
  end;
  refill();
  for q: queue_t do
    undefine qs[q];
    qs[q].empty := true;
    qs[q].cells := 0;
    active[q] := false;
    locked[q] := false;
    undefine fifo[q];
    fifo[q].count := 0;
  end;
  undefine link;
  link.pending := false;
  undefine ingress;
  ingress.state := ING_IDLE;
  ingress.write_pending := false;
  undefine enqueue;
  enqueue.state := ENQ_NONE;
  undefine lane;
  lane.state := LANE_IDLE;
  lane.visit := false;
  lane.free_pending := false;
  clear_entry(lane.head);
  clear_entry(lane.ahead);
end;

-- LINK MANAGER

rule "free granted"
  lane.free_pending
==>
var c: cell_t; placed: boolean;
begin
  c := lane.free_cell;
  assert owner[c] = OWN_FREEING "freed cell is not in flight from the lane";
  placed := false;
  for s: slot_t do
    if !placed & !prefetch[s].valid then
      prefetch[s].valid := true;
      prefetch[s].cell := c;
      owner[c] := OWN_PREFETCH;
      undefine desc[c];
      undefine owner_queue[c];
      undefine expect_fields[c];
      undefine expect_last[c];
      placed := true;
    end;
  end;
  if !placed then push_chain(c); end;
  cover "a freed cell is pushed on the chain" !placed;
  lane.free_pending := false;
  undefine lane.free_cell;
end;

rule "link write granted"
  link.pending
==>
var q: queue_t;
begin
  q := enqueue.packet.queue;
  assert owner[link.cell] = OWN_QUEUE "link write on a cell that no queue holds";
  assert owner_queue[link.cell] = q "link write on a cell of another queue";
  cover "a link lands on the tail the lane holds" lane.head.state = ENTRY_READY & lane.head.no_next & lane.head.cell = link.cell;
  desc[link.cell] := link.word;
  undefine link;
  link.pending := false;
  if enqueue.state = ENQ_LINK then
    enqueue.state := ENQ_LINKED;
  else
    undefine enqueue;
    enqueue.state := ENQ_NONE;
  end;
end;

-- INGRESS

ruleset q: queue_t; n: length_t; o: boolean do
  rule "first beat admitted"
    ingress.state = ING_IDLE & free_cells() >= PACKET & (!o | n = PACKET)
  ==>
  begin
    ingress.state := ING_BEATS;
    ingress.packet.queue := q;
    ingress.packet.length := n;
    undefine ingress.packet.cell;
    ingress.overlong := o;
    ingress.taken := 0;
    ingress.fixed := false;
  end;
end;

ruleset s: slot_t do
  rule "beat takes a prefetched cell"
    ingress.state = ING_BEATS & ingress.taken < ingress.packet.length & prefetch[s].valid
    & !(ingress.taken > 0 & ingress.write_pending)
  ==>
  var c: cell_t;
  begin
    c := prefetch[s].cell;
    assert owner[c] = OWN_PREFETCH "allocated cell is not prefetched";
    owner[c] := OWN_INGRESS;
    undefine prefetch[s];
    prefetch[s].valid := false;
    payload_written[c] := true;
    ingress.packet.cell[ingress.taken] := c;
    if ingress.taken > 0 then
      ingress.write_pending := true;
      ingress.write_cell := ingress.packet.cell[ingress.taken - 1];
      ingress.write_word.next := c;
      ingress.write_word.last := false;
      ingress.write_word.fields := (ingress.taken = 1) ? FIELDS_FIRST_NOLEN : FIELDS_FREE;
    end;
    ingress.taken := ingress.taken + 1;
    refill();
    if ingress.taken = ingress.packet.length then
      ingress.state := ingress.overlong ? ING_SEGMENT : ING_FINISH;
      if ingress.overlong then ingress.segment_cell := ingress.packet.cell[0]; end;
    end;
  end;
end;

rule "ingress descriptor write granted"
  ingress.write_pending
==>
begin
  assert owner[ingress.write_cell] = OWN_INGRESS "ingress writes a cell it does not hold";
  desc[ingress.write_cell] := ingress.write_word;
  ingress.write_pending := false;
  undefine ingress.write_cell;
  undefine ingress.write_word;
end;

rule "last beat rewrites the first word"
  ingress.state = ING_FINISH & ingress.packet.length > 1 & !ingress.fixed & !ingress.write_pending
==>
begin
  ingress.write_pending := true;
  ingress.write_cell := ingress.packet.cell[0];
  ingress.write_word.next := ingress.packet.cell[1];
  ingress.write_word.last := false;
  ingress.write_word.fields := FIELDS_FIRST;
  ingress.fixed := true;
end;

rule "enqueue requested"
  ingress.state = ING_FINISH & enqueue.state = ENQ_NONE
  & (ingress.packet.length = 1 | ingress.fixed)
  & (!ingress.write_pending | WRONG_VARIANT = 4)
==>
var p: packet_t;
begin
  p := ingress.packet;
  for i: index_t do
    if i < p.length then
      expect_last[p.cell[i]] := (i = p.length - 1);
      if p.length = 1 then
        expect_fields[p.cell[i]] := FIELDS_ONLY;
      else
        expect_fields[p.cell[i]] := (i = 0) ? FIELDS_FIRST : FIELDS_SECOND;
      end;
    end;
  end;
  enqueue.state := ENQ_REQUEST;
  enqueue.packet := p;
  enqueue.tail_fields := expect_fields[p.cell[p.length - 1]];
  ingress.state := ING_ENQUEUE;
end;

rule "ingress free for the next packet"
  ingress.state = ING_ENQUEUE & enqueue.state != ENQ_REQUEST & !ingress.write_pending
==>
begin
  undefine ingress;
  ingress.state := ING_IDLE;
  ingress.write_pending := false;
end;

-- The segment free walks the words that ingress wrote, so it starts only
-- after they are granted.
rule "segment free returns a cell"
  ingress.state = ING_SEGMENT & !ingress.write_pending
==>
var c: cell_t; n: cell_t;
begin
  c := ingress.segment_cell;
  assert owner[c] = OWN_INGRESS "segment free of a cell ingress does not hold";
  if c != ingress.packet.cell[ingress.taken - 1] then n := desc[c].next; end;
  payload_written[c] := false;
  push_chain(c);
  refill();
  if c = ingress.packet.cell[ingress.taken - 1] then
    cover "an over-long packet is returned" true;
    undefine ingress;
    ingress.state := ING_IDLE;
    ingress.write_pending := false;
  else
    ingress.segment_cell := n;
  end;
end;

-- QSTATE ENQUEUE

rule "enqueue read granted"
  enqueue.state = ENQ_REQUEST & (!locked[enqueue.packet.queue] | WRONG_VARIANT = 1)
==>
begin
  locked[enqueue.packet.queue] := true;
  enqueue.row := qs[enqueue.packet.queue];
  enqueue.state := ENQ_READ;
end;

rule "enqueue onto an empty queue"
  enqueue.state = ENQ_READ & enqueue.row.empty
==>
var q: queue_t; p: packet_t;
begin
  p := enqueue.packet;
  q := p.queue;
  qs[q].head := p.cell[0];
  qs[q].tail := p.cell[p.length - 1];
  qs[q].tail_fields := enqueue.tail_fields;
  qs[q].empty := false;
  qs[q].cells := enqueue.row.cells + p.length;
  active[q] := true;
  commit(p);
  release_row(q);
  undefine enqueue;
  enqueue.state := ENQ_NONE;
end;

rule "enqueue requests the link write"
  enqueue.state = ENQ_READ & !enqueue.row.empty
==>
var q: queue_t; p: packet_t;
begin
  p := enqueue.packet;
  q := p.queue;
  link.pending := true;
  link.cell := enqueue.row.tail;
  link.word.next := p.cell[0];
  link.word.last := true;
  link.word.fields := enqueue.row.tail_fields;
  enqueue.state := ENQ_LINK;
  if WRONG_VARIANT = 3 then
    qs[q] := enqueue.row;
    qs[q].tail := p.cell[p.length - 1];
    qs[q].tail_fields := enqueue.tail_fields;
    qs[q].cells := enqueue.row.cells + p.length;
    commit(p);
    release_row(q);
    enqueue.state := ENQ_LINKED;
  end;
end;

rule "enqueue writes the linked queue state"
  enqueue.state = ENQ_LINKED & WRONG_VARIANT != 3
==>
var q: queue_t; p: packet_t;
begin
  p := enqueue.packet;
  q := p.queue;
  cover "the lane waits for a link in flight" lane.state = LANE_IDLE & lane.visit & lane.queue = q;
  qs[q] := enqueue.row;
  qs[q].tail := p.cell[p.length - 1];
  qs[q].tail_fields := enqueue.tail_fields;
  qs[q].cells := enqueue.row.cells + p.length;
  commit(p);
  release_row(q);
  undefine enqueue;
  enqueue.state := ENQ_NONE;
end;

-- LANE

ruleset q: queue_t do
  rule "lane read-modify-write read granted"
    lane.state = LANE_IDLE & (lane.visit ? q = lane.queue : active[q])
    & (!locked[q] | WRONG_VARIANT = 1)
  ==>
  begin
    locked[q] := true;
    lane.queue := q;
    lane.visit := true;
    lane.row := qs[q];
    lane.state := LANE_LOCKED;
    assert !lane.row.empty "lane visits an empty queue";
    if lane.ahead.state != ENTRY_NONE & lane.ahead.queue = q then
      assert lane.head.state = ENTRY_NONE "two copies of a head word";
      lane.head := lane.ahead;
      clear_entry(lane.ahead);
      cover "a prefetched tail word is stale at the visit start" lane.head.state = ENTRY_READY & lane.head.no_next & lane.row.tail != lane.row.head;
    end;
    if lane.head.state = ENTRY_NONE then
      if lane.row.head = lane.row.tail then
        tail_entry(lane.head, q, lane.row.head, lane.row.tail_fields);
      else
        read_entry(lane.head, q, lane.row.head);
      end;
    end;
    assert lane.head.cell = lane.row.head "lane copy belongs to another cell";
  end;

  rule "lane prefetches the next active queue"
    lane.ahead.state = ENTRY_NONE & active[q] & lane.visit & q != lane.queue
  ==>
  begin
    assert !qs[q].empty "prefetch of an empty queue";
    if qs[q].head = qs[q].tail then
      tail_entry(lane.ahead, q, qs[q].head, qs[q].tail_fields);
    else
      read_entry(lane.ahead, q, qs[q].head);
    end;
  end;
end;

rule "lane descriptor read granted (head)"
  lane.head.state = ENTRY_READING
==>
begin
  assert !isundefined(desc[lane.head.cell].fields) "lane reads a word that was never written";
  lane.head.word := desc[lane.head.cell];
  lane.head.no_next := false;
  lane.head.state := ENTRY_READY;
end;

rule "lane descriptor read granted (prefetch)"
  lane.ahead.state = ENTRY_READING
==>
begin
  assert !isundefined(desc[lane.ahead.cell].fields) "lane reads a word that was never written";
  lane.ahead.word := desc[lane.ahead.cell];
  lane.ahead.no_next := false;
  lane.ahead.state := ENTRY_READY;
end;

-- A word taken from tail_fields has no next pointer. When the queue state
-- shows another tail, a packet was linked since, and the word is read again.
rule "lane reads a stale tail word again"
  lane.state = LANE_LOCKED & lane.head.state = ENTRY_READY & lane.head.no_next
  & lane.row.tail != lane.row.head & WRONG_VARIANT != 2
==>
begin
  read_entry(lane.head, lane.queue, lane.row.head);
end;

rule "lane sends the head cell"
  lane.state = LANE_LOCKED & lane.head.state = ENTRY_READY & !lane.free_pending
  & !(lane.head.no_next & lane.row.tail != lane.row.head & WRONG_VARIANT != 2)
==>
var q: queue_t; c: cell_t; w: word_t;
begin
  q := lane.queue;
  c := lane.row.head;
  w := lane.head.word;

  -- ownership and order
  assert owner[c] = OWN_QUEUE "lane sends a cell that no queue holds";
  assert owner_queue[c] = q "lane sends a cell of another queue";
  assert fifo[q].count > 0 & fifo[q].cell[0] = c "lane sends out of FIFO order";
  assert payload_written[c] "lane sends a cell whose payload was never written";

  -- data
  assert w.last = expect_last[c] "last flag differs";
  assert w.fields = expect_fields[c] "descriptor fields differ";
  lane.last_in_queue := (lane.row.head = lane.row.tail);
  assert lane.last_in_queue = (fifo[q].count = 1) "lane and queue disagree on the tail";
  if !lane.last_in_queue then
    assert !isundefined(w.next) "lane follows a word that has no next pointer";
    assert w.next = fifo[q].cell[1] "next pointer differs";
    lane.next_head := w.next;
  end;
  lane.packet_end := w.last;

  -- ghost FIFO pop
  for i: position_t do
    if i + 1 < fifo[q].count then fifo[q].cell[i] := fifo[q].cell[i+1]; end;
  end;
  fifo[q].count := fifo[q].count - 1;
  undefine fifo[q].cell[fifo[q].count];
  owner[c] := OWN_FREEING;
  undefine owner_queue[c];
  payload_written[c] := false;

  lane.free_pending := true;
  lane.free_cell := c;
  clear_entry(lane.head);
  lane.state := LANE_SENT;
end;

ruleset leave: boolean do
  rule "lane writes the queue state back"
    lane.state = LANE_SENT & (!leave | (lane.packet_end & !lane.last_in_queue))
  ==>
  var q: queue_t;
  begin
    q := lane.queue;
    qs[q] := lane.row;
    qs[q].cells := lane.row.cells - 1;
    cover "an enqueue waits while the lane empties its queue" lane.last_in_queue & enqueue.state = ENQ_REQUEST & enqueue.packet.queue = q;
    if lane.last_in_queue then
      qs[q].empty := true;
      undefine qs[q].head;
      undefine qs[q].tail;
      undefine qs[q].tail_fields;
      active[q] := false;
      lane.visit := false;
    else
      qs[q].head := lane.next_head;
      if leave then
        lane.visit := false;
      elsif lane.next_head = lane.row.tail then
        tail_entry(lane.head, q, lane.next_head, lane.row.tail_fields);
      else
        read_entry(lane.head, q, lane.next_head);
      end;
    end;
    release_row(q);
    undefine lane.row;
    undefine lane.next_head;
    undefine lane.last_in_queue;
    undefine lane.packet_end;
    if !lane.visit then undefine lane.queue; end;
    lane.state := LANE_IDLE;
  end;
end;

-- PROPERTIES

invariant "free chain holds exactly the chained cells" chain_ok();
invariant "prefetch registers hold exactly the prefetched cells" prefetch_ok();
invariant "every queue matches its packets" forall q: queue_t do queue_ok(q) end;

liveness "every cell can return to the free cells"
  free_cells() = CELLS & ingress.state = ING_IDLE & lane.state = LANE_IDLE;

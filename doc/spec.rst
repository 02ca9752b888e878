===========================
Melospiza-DQE specification
===========================

Melospiza-DQE is the downstream XGEM fragmentation and per-ONU dequeue engine for eight XGS-PON
ports. It is one flat ASAP7 block with a 1.05 GHz core clock (952 ps). The traffic manager sends
packets on a 256-bit stream, tagged with port, ONU and XGEM Port-ID. The block cuts each packet into
32-byte cells, stores the cells in eight banks and links the packet onto one of 128 queues of its port
(one queue per ONU). Four dequeue lanes, each serving two ports, visit the active queues by deficit
round-robin, build XGEM frames with their headers, fragment a packet at the end of a downstream
frame and send the remainder first in the next one. Each port has an asynchronous FIFO into its PON
clock and a 64-bit stream to the framer and FEC. Configuration packets travel in-band on the ingress
stream and are answered on a 32-bit response stream.

The ports, configuration operations and counters are specified in the interface description
(Melospiza-DQE interface). What the chip integrator must honour is in the integration notes.

Main sizes
==========

============================== =========================================================
item                           size
============================== =========================================================
ports                          8 (p = 0 to 7), ports 0-3 on ``clk_pon_a``, 4-7 on ``clk_pon_b``
queues                         128 per port, queue index = ONU index (``ing_onu``)
cells                          2,048 of 32 bytes (64 KiB), 8 banks of 256
cell id                        11 bits, {bank[2:0], row[7:0]}
largest packet                 2,048 bytes (64 cells)
lanes                          ``LANES`` = 4 (lane l serves ports 2l and 2l+1), 8 also supported (lane l serves port l)
macros                         40 (16 payload, 8 descriptor, 16 queue state)
============================== =========================================================

``LANES`` is a parameter of the top module ``melospiza_dqe``. Its default is 4, set from the first
synthesis count (section Planned size). Each lane then serves two ports, and its slots alternate
between them.

Units and pipelines
===================

Each unit is one module in one file. The data path of a cell runs through ingress, a bank, the
crossbar of its lane, the fragmenter and the port FIFO.

====================== ===============================================================================
unit                   function
====================== ===============================================================================
``dqe_ingress``        takes one beat a cycle, admits or drops packets, allocates a cell per beat,
                       writes payload and descriptor words, enqueues the packet, passes configuration
                       beats to ``dqe_cfg``
``dqe_cfg``            configuration registers, queue and port reads, the 8-word response FIFO and
                       its credits
``dqe_link``           eight descriptor memories, the free chain of each bank, two prefetched free
                       cells per bank, link writes, lane descriptor reads, frees, segment frees
``dqe_bank`` (x8)      two payload macros, their input registers, the 256-bit read register and the
                       bank arbiter
``dqe_qstate`` (x8)    queue-state macros A and B of one port, the read-modify-write pipeline with its
                       interlock, the 128-bit active bitmap, the last link write, the initialization
                       sweep
``dqe_lane`` (x LANES) deficit round-robin, the six-cycle cell loop, frame space and the cut context per
                       served port, the 8:1 crossbar read port and three command entries; it contains
                       ``dqe_lane_prefetch`` (the look-ahead of the next four active queues) and ``dqe_frag``
``dqe_frag``           packs XGEM headers and payload into 64-bit words at 4-byte granularity, reading
                       each cell from its command entry, computes the HEC (``dqe_hec``), writes idle
                       frames, 40-byte ones of one port beside the other port's commands
``dqe_port_fifo`` (x8) Gray-coded asynchronous FIFO of 16 words, PON-side output, frame alignment,
                       misalignment count, restart handshake
``dqe_clkrst``         test clock muxes, reset synchronizers, reset status crossings
wrappers               ``dqe_sram_256x128``, ``dqe_sram_256x34``, ``dqe_sram_128x64``, ``dqe_icg``,
                       ``dqe_sync``
====================== ===============================================================================

All SRAMs of the block share one access timing. A request granted in cycle t loads the macro's
input registers at the end of cycle t, the macro acts at the end of cycle t+1, and its read data,
registered beside the macro, is usable in cycle t+3. A macro is single-port, and its accesses act in the
order of their grants. The design relies on that order in place of any bypass.

A request with a grant is held, with its payload, until the grant is high in the same cycle. A grant
may depend combinationally on the request.

Memories and word formats
=========================

======================= ================= ===== ==========================================================
role                    macro             count use
======================= ================= ===== ==========================================================
payload                 fakeram_256x128   16    bank b = macros 2b (cell bytes 0-15) and 2b+1 (bytes 16-31), row = cell row
descriptors, free chain fakeram7_256x34   8     one per bank, one word per cell, row = cell row
queue state             fakeram7_128x64   16    per port, A and B, row = queue
======================= ================= ===== ==========================================================

Payload byte k of a cell (k = 0 first) sits in byte k of the 256-bit beat it came from. Macro 2b
takes ``ing_data[127:0]`` and macro 2b+1 takes ``ing_data[255:128]``, little-endian by byte.

Descriptor word (34 bits):

======= ================================================================================
bits    field
======= ================================================================================
[33:23] next cell id
[22]    last, the cell is the last of its packet
[21:0]  fields, as below
======= ================================================================================

================================================ ==========================================
cell                                             fields[21:0]
================================================ ==========================================
first cell of a packet of two or more cells      {length-1[10:0], pid[10:0]}
second cell                                      {17'b0, pid[15:11]}
later cells                                      0
only cell of a one-cell packet                   {1'b0, length-1[4:0], pid[15:0]}
================================================ ==========================================

The first word thus gives the whole length, and the round-robin decision needs one descriptor
read. A free cell's word holds the next free cell of the same bank in [33:23], with the other bits 0.

The tail cell of a queue has no word in memory while it is the tail. Its fields live in queue state
A as ``tail_fields``. Linking a packet behind it writes the whole word {next = first cell of the new
packet, last = 1, fields = tail_fields}. A descriptor word is always written whole.

Queue state A (64 bits):

======= =========================================================================
bits    field
======= =========================================================================
[10:0]  head cell
[21:11] tail cell
[32:22] fragment offset, payload bytes of the head packet already sent (0 when none)
[54:33] tail_fields[21:0]
[55]    empty
[63:56] spare, written 0
======= =========================================================================

Queue state B (64 bits):

======= =========================================================================
bits    field
======= =========================================================================
[16:0]  deficit in bytes
[32:17] quantum in bytes, at least 2,048
[34:33] key index
[46:35] cells queued in this queue
[62:47] drops, packets of this queue dropped (saturating)
[63]    spare, 0
======= =========================================================================

After a core reset no SRAM content is trusted. The initialization sweep writes all queue-state rows
(128 cycles, all 16 macros together) to A = {empty = 1, rest 0} and B = {quantum = 2,048, rest 0},
and threads the free chains (256 cycles, all eight banks together) with desc[b][r] = {next = {b, r+1}}.
Rows 0 and 1 of each bank start in its two prefetch registers, and the chain of bank b starts at
row 2. ``ing_ready`` stays low until both sweeps are done.

Ingress, admission and drops
============================

Ingress takes at most one beat a cycle. Because ``ing_ready`` is a register, ingress keeps a buffer of
three beats behind the pins, and ``ing_ready`` is set while that buffer holds at most one beat. The
packet length is 32 * (beats - 1) + (32 - ``ing_mty``).

A data packet is admitted at its first beat only if at least 64 cells are free in the whole buffer
and the port's held cells plus 64 stay within the port's cell limit. A port thus never holds more
than its limit, and a stalled port cannot take the buffer from the others. A packet that is not
admitted is taken from the stream and dropped whole, and a DROP operation increments the queue's
drops counter. Each port has at most one DROP pending, and a packet to be dropped waits at its first beat
while its port still has one.

Each beat of an admitted data packet, up to its 64th, gets a cell. The bank is chosen per cell among
the banks that have a prefetched free cell and can take the payload write in this cycle, round-robin
from the bank after the last one used. The port's held-cell count rises by one per allocated cell and
falls by one per cell that the lane of that port frees.

The banks lie up to 400 um from ingress, so the choice is made from each bank's write availability
as registered in the previous cycle, and the write leaves ingress from registers: one 256-bit beat,
a one-hot bank select and a row. The bank's grant comes back registered. A write that the bank
refuses (a lane read took the cycle) is withdrawn for one cycle and presented again in the next, so
this interface does not hold its request until the grant as the other units' interfaces do. The
enqueue waits until every payload write of its packet is known to be granted, and a segment free
until no payload write is outstanding.

The admission check uses no adder in its cycle. Each port keeps its cell limit less 64 and the room
left under it in registers, and the check compares that room with fixed thresholds for the cells
allocated and freed in the last two cycles. A new cell limit therefore needs three cycles to reach the
check, and data first beats wait for three cycles after a SET_LIMIT, so the next data packet sees the
new limit.

The word of cell k is written when cell k+1 is allocated (next = cell k+1, last = 0). Cell 0's first
write has its length field 0, and at the last beat the word of cell 0 is written again whole with
the length, for packets of two or more cells. The last cell's fields go to the enqueue as
tail_fields.

The enqueue (ENQ) request to the port's queue state, {queue, first cell, last cell, tail_fields,
cell count}, is made only after all payload and descriptor writes of the packet have
been granted. A bank serves a waiting write before a lane read of the same row.

Descriptor writes leave ingress through a queue of four entries, and enqueues through an in-order
queue of four entries. Each enqueue waits there until every descriptor write queued before it has
been granted, which keeps the order rule above.

A packet longer than 2,048 bytes is dropped at its 65th beat. Its 64 cells, chained by the words
already written, are returned to the free chains by a segment free in ``dqe_link`` while
``ing_ready`` is held low. The segment free starts only after the packet's descriptor writes have
been granted, because it follows those words, and takes about 4 cycles a cell. The rest of the
packet is taken and discarded up to ``ing_eop``, the queue's drops counter is incremented and the
port's held cells fall by 64.

Link manager and banks
======================

Each bank's free chain is threaded through the next field of its descriptor memory, with a head
register and a count. Two free cells per bank are kept in prefetch registers. A freed cell goes
into an empty prefetch register, otherwise it is pushed on the chain (desc[c] = {next = head},
head = c). Before that, a freed cell waits one cycle in a release register of its bank, so that the
lanes' free requests reach only that register and never the descriptor port in the same cycle. A pop reads the head's word to find the next free cell and refills a prefetch
register. Pushes and pops of one bank are serialized, and no push is made while a pop is in flight.

The descriptor port of each bank is given, in each cycle, to the first of:

#. the initialization sweep,
#. link writes, round-robin among ports,
#. lane descriptor reads, round-robin among lanes,
#. ingress descriptor writes,
#. segment-free reads and pushes,
#. pops.

The payload port of each bank serves lane reads first (round-robin among lanes), then the ingress
write. A waiting ingress write whose row equals a requesting lane's row is served first.

Each cell costs four descriptor accesses (allocate, write, lane read, free), plus one link write per
packet behind a non-empty queue. The total of free cells counts a freed cell two cycles after it
leaves the release register. It can therefore show a few cells too few, never too many, and it is
exact when no cell moves.

The chip enables of all SRAMs are held off while ``test_mode`` is 1, inside the ``dqe_sram_*``
wrappers.

Queue-state pipeline
====================

Each port has one single-port pair of queue-state macros, A and B, accessed together by one read of
both or one write of both per cycle. The operations, highest priority first, are:

#. lane write,
#. lane read, read-modify-write or plain (prefetch),
#. the pending write-back of an ENQ, DROP or SET_QUEUE,
#. the read of a riding ENQ or SET_QUEUE whose queue the lane has let go (see below),
#. SET_QUEUE, as a read-modify-write,
#. ENQ,
#. DROP,
#. GET_QUEUE, as a plain read,
#. the early read of the next ENQ (see below).

A lane write is granted in the cycle it is requested, and it is requested only for a queue that the
lane holds locked. Each port has one ENQ, DROP or SET_QUEUE in flight at a time, from its read grant
to its write grant. While it is in flight, the ENQ that waits next may be read early, and it then
follows in the cycle of that operation's write grant. Any other operation waits for the one in
flight, even when it is for another queue. A waiting SET_QUEUE goes ahead of every ENQ and DROP that
has not started, and no early read is made while a configuration operation waits, so a SET_QUEUE
waits for at most the operation in flight and the ENQ that follows it.

While the port's lane sends a cell every six cycles it takes three of those cycles (a read with the
lock, a prefetch read and a write-back). With one operation in flight and nothing read early, the
ENQs would settle at one every six cycles, the lane's own rate (run probe-1). An early read takes
one of the other three cycles while the operation in flight waits for its data or its write. A port
then takes a run of one-cell packets at about one every 4.0 cycles while its lane sends one cell
every 6.0 (lane throughput bench, row accept_one_cell_port0_l4_s1, run perf-19), and the workload's
third phase builds its backlog (run probe-7).

Early read
  The ENQ at the head of ingress is read early when an operation of its port is in flight, no
  operation rides, no configuration operation waits, and neither the lane nor the operation in
  flight holds the ENQ's queue. From then on the ENQ's queue is locked against the lane's
  read-modify-write reads, and the ENQ stays at the head of ingress until it is granted. In the
  cycle in which the operation in flight is granted its write, the ENQ is granted too and becomes
  the operation in flight, with the lock, if its row is still on its way from the macro, arrives in
  that cycle, or is held in the read register. The read register keeps a row until a lane or
  configuration read returns. Otherwise the early read is dropped, and the ENQ is read again once
  the port is free. A row read early is current until the ENQ's write, since the lock keeps lane
  writes away from it and every other operation waits.

The queue-state interlock replaces forwarding. A read-modify-write read (lane, ENQ, DROP, SET_QUEUE)
of queue q is not granted while another read-modify-write of q is in flight, that is, read granted
and write not yet granted. An ENQ or SET_QUEUE of a queue that the lane holds does not wait for it.
It rides on the lane, as described below, because the lane holds its visited queue from each slot's
read to its write and the next slot's read follows at once. A locked request is skipped by the
arbiter, and the next request in priority order takes the cycle. Otherwise a lane read waiting on a lock would hold the port while the
ENQ that holds the lock waits for a cycle to write. The write of a read-modify-write is granted no
earlier than cycle t+3 for a read granted in cycle t. Plain reads are never locked. With no
forwarding, same-queue operations act in the order in which their reads are granted. A read
granted in the cycle after a write of the same queue sees that write, because the macro acts in
grant order. At most one lane read-modify-write, one operation and one early read are in flight on
a port. The lane's and the operation's locks are registers, each a valid bit and a queue, set at
the read's grant and cleared at the write's grant. The early read's lock is a valid bit, whose
queue is that of the ENQ at the head of ingress.

ENQ
  Read A and B. If A.empty, write A = {head = first, tail = last, fragment offset 0, tail_fields,
  empty = 0}, add the cell count to B.cells and set active[q]. Otherwise request from ``dqe_link`` the
  link write desc[A.tail] = {next = first, last = 1, fields = A.tail_fields}. Once it is granted, write
  A.tail = last, A.tail_fields = the new fields, and B.cells += count. The queue stays locked until
  that write, and no reader can see a new tail whose link has not been granted.

DROP
  B.drops += 1, saturating at 0xFFFF.

SET_QUEUE
  B.quantum and B.key written as a read-modify-write. Configuration answers it once that write is
  done.

Riding ENQ or SET_QUEUE
  An ENQ or SET_QUEUE whose queue the lane holds is accepted at once, without an access, and counts
  as the port's operation in flight. It is applied to the lane's next read-modify-write read of the
  queue whose data comes back after the acceptance. The read register then holds A.tail = last with
  the new tail fields and B.cells plus the count, or for a SET_QUEUE the new quantum and key, and the
  lane's write-back stores them. An ENQ rides only on a read that finds the queue holding packets, so
  the head stays the lane's, and that read also gives the old tail for its link write. The lane may
  see the new tail at once and read the old tail's word, but a lane read waits while a link write to
  its bank is pending, so it reads the link. The operation ends with the lane's write-back and, for
  an ENQ, its link grant. If the lane lets go of the queue before a read has carried the operation,
  the operation makes its own read-modify-write. DROP does not ride and waits for the lock.

Last link write
  The port shows its last granted link write (old tail cell, new next cell) to its lane from the
  grant until the next operation's read returns, or until four cycles after its own operation ends.
  An ENQ that follows an operation ends it in the cycle after that operation's write grant. A lane
  read of A that raced the operation, and so still shows the old tail, mostly returns within that
  time. Where it returns later, the lane refetches the old tail's word as it does for any word
  taken from tail fields, so the last link saves refetches and nothing else depends on it (pipeline
  model, section Model-checked protocol).

GET_QUEUE
  Plain read of A and B. Configuration issues it no earlier than 15 cycles after the grant of a
  SET_QUEUE, and not while a SET_QUEUE write-back is outstanding at any port, so that a GET_QUEUE
  after a SET_QUEUE of the same queue shows the new quantum and key whatever the lane traffic. The
  write-back ranks below the port's lane reads, which can hold it back past the 15 cycles.

Lane read-modify-write
  The lane reads A and B of its queue, computes and writes both back. It may hold the write for as
  long as a descriptor refetch needs, and the queue stays locked meanwhile.

The active bitmap is a register. An ENQ write sets active[q] and a lane write with A.empty = 1 clears
it.

Deficit round-robin
===================

Each port keeps its own round-robin pointer. Queues are visited in increasing index order,
cyclically, starting after the queue last visited, and a queue is visited if its active bit is set.

At a visit start the deficit grows by the quantum. Head packets are sent while their length is at
most the deficit, and the deficit is charged the packet's whole length when its first fragment is
sent. The visit ends when the queue empties, which sets the deficit to 0, or when the next packet is
longer than the deficit, which keeps the deficit in B. Because the quantum is at least 2,048, the
first packet of every visit is eligible. A new quantum written by SET_QUEUE applies from the queue's
next visit start, and a new key index from its next packet start (Melospiza-DQE interface, section
Where requests meet).

The order of visits is fixed when the prefetcher picks the next queue, during the visit before it.
A queue that becomes active after that pick waits for the next round, even if its index lies
between the two. A queue that is the only active one is visited again when its visit ends, and its
deficit grows by the quantum once more.

With ``LANES`` = 4 each lane serves two ports, and its slots alternate between them. A port with no
planned action, or with fewer than 8 free words in its FIFO, is skipped, and the slot goes to the
other port. A port that waits for its restart is skipped in the same way. All per-port state
(round-robin pointer, visit, frame space, cut context, prefetch) is kept per served port. A port
whose framer takes no words from a core reset on has its FIFO filled with idle frames before any
packet arrives, so no cell of its packets leaves. With ``LANES`` = 8 the FIFO's room is not checked
before a slot, so the lane plans such a port's cells into its command entries behind the idle
frames, and up to two cells leave.

The six-cycle lane loop
=======================

A lane starts at most one queue-state read-modify-write per cell, one every six cycles, and sends
one cell per slot. The read, update and write-back of one queue fit in those six cycles. In one
cycle the lane compares the remaining bytes with the deficit, and the header plus remaining bytes
with the frame space, and selects the fragment length and the LF bit. The cell is read through the
crossbar into a command entry, A and B are written back, and the sent cell is freed.

Descriptor reads run ahead of the head cell by up to two words, and the lane holds the word of the
head cell before its slot. Each read-ahead word is checked against the latest tail that the lane has
seen. During a visit the prefetcher searches the queue-state column's active bitmap in one cycle,
then reads A and B and the head's first and second descriptor words of the next four active queues,
one queue at a time, and takes the next entry in the cycle that completes the last one. A queue that
the lane has just left is no candidate for two cycles, because its active bit stays set until the
lane's write that empties it has been taken. Visits of one cell, of two cells and longer ones keep six
cycles a cell across the queue switch, as do visits that end on the deficit with 100-byte packets
(lane throughput bench, run perf-3), and visits of one to four one-cell packets with one busy port a
lane, also once the backlog has thinned to a few tens of packets (run perf-18).

A word taken from A.tail_fields, because its cell was the tail when it was fetched, has no next
pointer. Every such word, whether head word, read-ahead word or prefetched, takes its next cell from
the port's last link write (section Queue-state pipeline) as soon as that links its cell, in place and
whenever it is loaded. The link is granted before the ENQ writes A, and the lane's read-modify-write
read of A comes after that write, so a word whose queue-state read shows a later tail has normally
taken its link already. A link from the tail that the lane recorded means that a later tail exists,
so the read-ahead then waits for the next read of the queue before it passes the linked cell, whose
successor may be the new tail with no word in memory. Where the word missed the link, because it was
formed after the link write's record had gone, the lane reads the descriptor again as soon as a
queue-state read of the visited queue shows a later tail, and the cell step waits for that refetch if
the cell is sent before it returns. The refetch is granted after the link write and returns its
word. A refetch that returns after the head has moved on is dropped.

When the cell step advances the head before the look-ahead word of the new head has arrived, the slot
does not wait. The head's word is fetched, or taken from A.tail_fields when the new head is the
queue's tail, before the port's next plan, and the port is not planned until the word is there. The
cell step still waits for the look-ahead word at the first cell of a packet of two or more cells,
because Port-ID[15:11] is in the second word, and for a refetch as above.

A cell is freed, to ``dqe_link`` and from the port's held cells, when its last byte has been sent,
and A.head advances then. A cut inside a cell keeps the cell, which is read again in the next frame.
Two frees of a lane can wait for the link manager's grant, so a cell step never waits for the grant
of the free before it. A cell step waits only while both are taken.

Command entries
---------------

Each lane has a pool of three command entries, at ``LANES`` = 4 and 8 alike. A slot whose command
carries a cell takes an entry when it starts. The bank read delivers the cell into the entry, the
cell step writes the command, and the entry stays taken until the fragmenter has written the
command's last word, because the fragmenter reads the cell from the entry and keeps no copy of its
own. The entry whose command ends is given again in the same cycle.

A port keeps its commands in order and may hold two that the fragmenter has not yet taken, so a busy
port's next slot never waits for its last command to be taken. An idle frame takes no entry. It waits
in a register of its port, ahead of that port's later commands, and is planned only when the port
has no command waiting. A 40-byte idle frame of a port whose stream stands at a word boundary goes to
the fragmenter's idle frame writer, and other idle frames go to the command path as a command. With two ports the fragmenter is offered the other port's oldest command
whenever the one shown cannot go, for example while the shown port's FIFO lacks room before its frame
start.

The pool stores three cells, as many as release 1.1 held in its two entries and the fragmenter's
copy. Synthesis at commit aec4c87 gives an area of 52,288 um2, against 51,897 um2 for the RTL of
release 1.1.

Slot schedule
-------------

A slot is counted from cycle 0, in which the queue-state read-modify-write read of A and B is
presented. Cycle 5 of one slot plans the next, so slots follow each other every six cycles.

========= ==========================================================================================
cycle     work
========= ==========================================================================================
plan      The one-cycle compare: remaining bytes against the deficit, header plus remaining bytes
          against the frame space, fragment length and LF. It loads the request registers for cycle 0.
          This is cycle 5 of the previous slot, or any idle cycle.
0         Read of A and B presented, waiting here for the grant, and the bank read requested. The
          slot's command entry is taken. The slot's byte counts are worked out.
1         Packet and fragment counters, frame space and frame wrap updated. ``frame_bytes`` is latched
          here when the previous frame closes.
2         Nothing of its own, while the macro reads A and B.
3         A and B arrive and are captured. The cell arrives 3 cycles after its bank grant and goes
          through the 8:1 select into the slot's command entry.
          A bank grant as late as cycle 3 costs no cycle, and one in cycle 4 would cost one, because
          the cell step waits for the request to clear. A bank serves the four lanes round robin, so
          no grant comes after cycle 3 (run perf-3).
4         Cell step, once the bank read has been granted: the tail check (the queue empties, or a
          refetch when a word taken from tail_fields now has a link), the deficit update, the
          write-back values and the head advance, which goes on without the new head's word. The
          command is written into the slot's entry, and the free goes into a free register.
5         Write-back of A and B, the free request to the link manager, the command offered to the
          fragmenter in its port's order, and the plan of the next slot.
========= ==========================================================================================

An interlock stall, when an ENQ is in flight on the visited queue, holds cycle 0 and stretches that
slot. A descriptor refetch, the look-ahead word at the first cell of a packet of two or more cells,
and two frees still waiting for their grant each hold the cell step and the write-back in the same
way.

Frame filling
=============

Each port's frame carries ``frame_bytes`` of XGEM space, which the framer takes in full every 125 us.
The lane writes exactly that many bytes per frame into the port FIFO, as data XGEM frames and, where
nothing is eligible, idle XGEM frames. XGEM frames are packed at 4-byte granularity, and a payload is
padded with zero bytes to a multiple of 4. A downstream frame is a multiple of 8 bytes, starts at
byte 0 of a word, and its first word carries the FIFO's frame-start flag.

Let S be the space left in the current frame, set to the latched ``frame_bytes`` at each frame start.
At each XGEM frame start, let r be the bytes left of the packet to send (a cut remainder first,
otherwise the round-robin choice) and P be r rounded up to a multiple of 4. The lane takes L as the
largest multiple of 4 with L <= min(P, S - 8) and S - 8 - L != 4. The second condition never leaves
4 bytes, which no XGEM frame can fill.

* L = P: the remainder is sent whole, with PLI = r and LF = 1.
* 0 < L < P: a fragment is sent with PLI = L and LF = 0. The rest, r - L bytes, is kept in the port's
  cut context and goes first into the next frame, whatever the round-robin state.
* L = 0: an idle frame of S bytes fills the frame.

When no packet is eligible because no queue is active at all, the lane sends an idle frame of S
bytes if S <= 48, otherwise one of 40 bytes. An idle frame of 40 bytes leaves at least 12 bytes,
because S is a multiple of 4. When a queue is active but not yet prefetched, the lane sends no idle
frame and waits for the prefetch.

Fragmentation and resumption
----------------------------

The cut context of a port holds the queue, Port-ID, bytes left, offset in the cell and key index of
the cut packet. A.fragment_offset keeps the payload bytes already sent, for GET_QUEUE. The remainder
is sent first in the port's next frame under a new header with the same Port-ID and key index. The
deficit was charged the whole length at the first fragment, and the remainder does not count again.

XGEM header and HEC
-------------------

The header is 64 bits, and its first byte on the wire is bits [63:56].

======= ==================================================
bits    field
======= ==================================================
[63:50] PLI, payload length in bytes (14 bits)
[49:48] key index
[47:32] XGEM Port-ID
[31:14] options, 0
[13]    LF, last fragment
[12:0]  HEC
======= ==================================================

The 51 bits h[63:13] are taken as a polynomial m(x) with h[63] the coefficient of x^50. The BCH(63,12)
check is r(x) = m(x) * x^12 mod g(x), with g(x) = x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1. HEC[12:1]
= r, with HEC[12] the coefficient of x^11. HEC[0] makes the parity of all 64 header bits even. The
reference model and the RTL compute the HEC independently.

Idle frames
-----------

An idle XGEM frame has Port-ID 0xFFFF, key index 0, LF = 1, PLI equal to its payload length, and a
zero payload. Its total length is 8 + PLI bytes, from 8 to 48.

Fragmenter commands
-------------------

The lane gives its fragmenter at most one command a cycle. A command names the served port and can
start a frame (its first word gets the flag), begin with an XGEM header, take up to 32 payload
bytes of its entry's cell from a byte offset, and pad the payload with zeros to a multiple of 4 as
the last command of a fragment. An idle frame is one command with its header and 0 to 40 zero
bytes. A command thus carries at most 48 bytes (six words), and it is accepted only while the
port's FIFO can take all of them. The fragmenter writes at most one word a cycle per port.

The idle frame writer of a port writes a 40-byte idle frame, its header (PLI 32) and four zero words,
while the command path writes the other port's words, so that the idle frames of a port without
traffic take none of the command path's cycles. It takes a frame only when the port's stream stands
at a word boundary, no command of that port is in the command path and the FIFO has room for the five
words, and the port's later commands wait until its last word is out. Its header and HEC are
constants.

The commands are restricted as follows, and assertions check it:

* the byte offset in the cell is a multiple of 4,
* the payload length is a multiple of 4, unless the command pads,
* the zero bytes of an idle frame are a multiple of 4,
* a command never carries both payload bytes and zero bytes.

The HEC is computed from the lane's command as the fragmenter takes it, and is captured with the
command, so a header that starts the command's first word costs no cycle. Release 1.1 computed it in
a cycle of its own, and a 40-byte XGEM frame (a header and a whole cell) took six cycles. During a
restart of a port the lane holds the fragmenter's drop input for that port, and the fragmenter
discards the port's partial word.

Port FIFO and frame alignment
=============================

Each port FIFO is Gray-coded and holds 16 words of 64 data bits plus the frame-start flag. Its write
side runs on ``clk_core`` and its read side on the port's PON clock. The storage words are written
through ``dqe_icg`` clock gates.

The PON side has three states. In WAIT, which it enters after its reset, after the core's reset and
after a restart, ``pon<p>_valid`` is low. Non-flagged head words are discarded and a flagged head
word is held. At ``pon<p>_fs`` the port enters RUN and presents that word from the next cycle. In
RUN, words are presented in order, and a flagged head word is presented only after a
``pon<p>_fs``. If the framer's frame is longer than ``frame_bytes``, the port waits with valid low.
FLUSH discards every word during a restart.

At each ``pon<p>_fs`` in RUN the next frame must begin. The frame start is taken as follows:

* A flagged head word is presented from the next cycle.
* An empty FIFO is not a misalignment. The frame start is held until the next word arrives, and
  that word is presented if it is flagged. An unflagged one is a misalignment.
* A non-flagged head word, a second ``pon<p>_fs`` before any word has arrived, or a word still
  untaken in the output register is a misalignment.

The held frame start is needed because a reader as fast as the lane, such as the framer model in
the workload's first phase, empties the FIFO at every frame end. On a misalignment the port counts
it and restarts.

Restart of a port
-----------------

A restart follows a misalignment or a PON reset. On a misalignment the PON side increments its
16-bit misalignment count, which saturates at 0xFFFF, enters FLUSH and raises its flush request.
The PON side and the core side then run a four-phase handshake on two level signals, each through
``dqe_sync``, and the core side tells the lane through restart_req and restart_stop:

#. The flush request reaches the core side, which raises restart_req to the lane.
#. The lane holds the fragmenter's drop for the port and raises restart_stop after 16 cycles with
   no fragmenter output for that port.
#. The core side raises its acknowledge once restart_stop is high, no word is being written and the
   FIFO is empty (the synchronized read pointer equals the write pointer).
#. The PON side sees the acknowledge, enters WAIT and lowers its flush request. It takes no frame
   start while it still sees the acknowledge.
#. The core side lowers the acknowledge and restart_req. The lane then lowers restart_stop and
   starts a new frame.

While the port restarts, the lane drops the packet in progress, including one already planned for
the next slot, and its cut remainder. The packet's remaining cells are freed without being sent,
one per slot, and the queue state is updated as if they had been sent, so the deficit stays
charged. A visit in progress continues after the dropped packet. A packet cut across the misaligned
frame is thus lost whole, and no remainder with LF = 1 goes out without its first fragment.

The misalignment count crosses into ``clk_core`` Gray-coded through ``dqe_sync`` for GET_PORT. A
reset clears it in one step, which the Gray code does not cover. A PON reset clears it at the first
or second PON clock edge after ``rst_pon_x_n`` falls, and the crossing and the core register behind
it add three core cycles, so the value read in the core can be wrong until 20 core cycles after the
fall. A core reset clears it within 30 ns, while the core is still held in reset.

Clocks and resets
=================

================ =========== ================================================================
clock            period      sinks
================ =========== ================================================================
``clk_core``     0.952 ns    ingress, link, banks, queue state, lanes, FIFO write sides, all 40 macros
``clk_pon_a``    6.43 ns     FIFO read sides of ports 0-3
``clk_pon_b``    6.43 ns     FIFO read sides of ports 4-7
``scan_clk``     10 ns       every flop in shift mode, through the clock muxes
================ =========== ================================================================

The four clocks are asynchronous to each other. A clock mux between each functional clock's pin and
its tree selects ``scan_clk`` while ``test_mode`` is 1 (``clk_core_g = test_mode ? scan_clk :
clk_core``, and likewise for the two PON clocks). All flops are on the three muxed clocks. The only
crossings are the FIFO pointers, the misalignment counts, the restart handshake and the reset status
signals, each through a two-flop ``dqe_sync``.

Each domain has one asynchronous, active-low reset pin: ``rst_core_n``, ``rst_pon_a_n`` and
``rst_pon_b_n``. A two-flop synchronizer per domain asserts asynchronously and releases synchronously,
giving core_rst, pon_a_rst and pon_b_rst. These synchronizers are the only flops with an asynchronous
reset. Control flops take a synchronous reset from them, because the ASAP7 scan flops have no
asynchronous reset. Pure data registers (FIFO words, read data, SRAM inputs) have no reset, and no
output is judged while its valid is low. core_rst is synchronized into both PON domains, and pon_a_rst
and pon_b_rst into ``clk_core``.

No port accepts a transfer while the logic behind it is in reset. The reset pins gate the handshake
outputs directly: ``ing_ready`` and ``rsp_valid`` by ``rst_core_n``, and ``pon<p>_valid`` by the
port's ``rst_pon_x_n``.

Core reset alone
----------------

All core state is cleared. Queued and partly received packets are lost, the configuration returns to
its reset values, and the counters kept in the core are cleared. An answer being sent is cut and never
completed. After the release, ingress discards beats up to the next first beat (``ing_sop``), and the
initialization sweeps run with ``ing_ready`` low. On the PON side, the synchronized core reset holds
each FIFO's read pointer at 0 and the port in WAIT, and clears the port's misalignment count.
``pon<p>_valid`` then stays low until the lane writes a new frame and the framer pulses
``pon<p>_fs``.

The core side clears a FIFO's write pointer only after the PON side has seen the core reset, which
is a synchronized round trip of about 28 ns and fits in the 103 ns minimum reset. The PON side thus
never sees the write pointer jump while it reads. The FIFO's free-word count reads 0 to the lane
during a core reset.

PON reset alone
---------------

The ports of the quad stop at once (valid gated low), their read pointers are held at 0, their
misalignment counts are cleared and they wait in WAIT. In the core, the synchronized PON reset
raises restart_req for each of the quad's ports and holds their write pointers at 0. After its
release restart_req stays high, and writes are ignored, until the lane raises restart_stop. The
FIFO's free-word count reads 0 to the lane during that hold. The lane drops the cut or unfinished
packet of each such port, as in a restart, and resumes with a new frame when restart_req falls.
The packets whose words are in the port's FIFO, the FIFO's output register or the port's command
entries are lost as well, all from the heads of the port's queues (up to 17 packets when packets are 1 to 64
bytes long). The packets still queued, configuration and the other quad are not affected.

All resets together
-------------------

The core sweeps and all ports start in WAIT. The first frame of each port goes out at the first
``pon<p>_fs`` after the lane has written that frame's first word.

Minimum reset length
--------------------

Each reset must last at least 16 cycles of every clock that it must clear, with those clocks running.
A reset must reach, through its own synchronizer and the two-flop status crossing, each domain that
shares a FIFO with it, and hold there for at least one cycle of that domain. That takes five cycles of
the slower clock, and 16 leaves a margin for the edge phases.

================ ============================================================ ===============
reset            must last                                                     minimum
================ ============================================================ ===============
``rst_core_n``   16 ``clk_core`` cycles and 16 cycles of each PON clock          103 ns
``rst_pon_a_n``  16 ``clk_pon_a`` cycles and 16 ``clk_core`` cycles              103 ns
``rst_pon_b_n``  16 ``clk_pon_b`` cycles and 16 ``clk_core`` cycles              103 ns
================ ============================================================ ===============

Modes
=====

Two modes are specified and timed.

``func``
  ``test_mode`` = 0 and ``scan_en`` = 0, by case analysis. The functional clocks run, and
  ``scan_out`` is held low by its AND with ``test_mode``.

``shift``
  ``test_mode`` = 1 is held, and ``scan_en`` stays free, timed against ``scan_clk`` with a 3.0 ns
  budget. Shift and capture paths are therefore both timed at 100 MHz, including the FIFO words and
  pointers between clock trees, and no clock gate is seen with its test enable held at 1.

No capture mode is specified, and its paths are not timed separately.

Scan uses 16 chains of mux-D flops (``SDFH*``), swapped after the floorplan and stitched by location
after global placement. Each chain is ordered within one clock tree, with a lockup latch (``DLLx1``)
wherever it passes between trees. No chain ends on a synchronizer's first stage, and ``scan_en`` gets
a buffer tree. The scan ports stand in the RTL with ``scan_in`` unread and ``scan_out`` tied low, and
the layout connects each chain end through an AND with ``test_mode``. The clock gates are ``ICGx*``
cells behind ``dqe_icg`` with their test enable on ``scan_en``.

Floorplan
=========

The trial outline is 440 x 176 um (2.5:1) with the long edge south, derived from the planned 82,000
cells. It is resized at RTL freeze from the synthesized count (section Utilization and outline).

North band, y = 92 to 176 um
  The payload wall, bank 0 west to bank 7 east, one 50-um tile a bank. A tile holds macro 2b flipped
  (pins east), a 13-um channel with the bank's registers and arbiter, and macro 2b+1 (pins west).
  The clock pin of each macro is at its top-left corner.

Middle band, y = 46 to 90 um
  West, 160 um wide, the eight descriptor macros and the link manager. East, 280 um wide, eight
  queue-state columns (A above B) at a 35-um pitch in port order, each with its queue-state logic
  beside it.

South band, y = 0 to 46 um
  West, the ingress input registers at their pins, the cell writer, configuration and the response
  FIFO. Centre, about 215 um wide, the crossbar, the lanes and their fragmenters. East, the eight
  port FIFOs at their pins, port 0 westmost. Only each FIFO's write word (66 wires) runs east from
  the centre.

The south edge holds the traffic manager's pins on the west half and the framer's on the east half,
in the neighbours' pin order (Melospiza-DQE interface, section Pin order). ``clk_core`` and
``scan_clk`` are at the centre of the south edge, ``clk_pon_a`` at the middle of ports 0-3's pins
and ``clk_pon_b`` at the middle of ports 4-7's. Resets and test pins are on the west edge.

Signals route on M1 to M7. M1, M3, M5 and M7 run north-south, and M2, M4 and M6 east-west. The macros
block M1 to M4, so east-west buses over the payload wall and the middle band use M6, and M4 and M6
in the south band. About 2,200 wires cross the cut east of the centre, half its tracks.

The power grid has M1 rails, straps on M2, M5, M6 and M7, and the block's supply pins on M8 and M9
straps. It reaches the M4 supply stripes of all macros. Static IR drop is judged with the block fed at its
supply pins, at the workload's power plus the macros' 76 mW (16 x 3 + 8 x 1.5 + 16 x 1 mW).

Clock trees
===========

Insertion delay is at most 380 ps at the slow corner and skew at most 60 ps per domain at every
corner, macro clock pins included. Macros hang on the register tree of ``clk_core`` with an early
offset of at most 15 ps at the slow corner, inside the skew budget. In ``shift`` the three trees are
balanced to each other within 30 ps. This section describes the trees as built in the layout of
release 1.2, which ``make signoff`` at commit 51621a3 rebuilt from a clean checkout (run whole-8).
Its routed DEF is the same file, byte for byte, as that of the development run flow12-5. The counts
below are read from whole-8's routed DEF, and the timing figures are those of its layout target
scripts.

Structure
---------

Each functional clock enters at its pin on the south edge through a buffer beside the pin
(``BUFx6f``, LVT) and its test clock mux. Synthesis maps each mux to one ``OA222x2`` gate, which the
tree builder makes SLVT, and the flow moves it beside the pin before the trees are built. The root
buffer of each tree sits next to the mux. Every tree buffer is an SLVT ``BUFx8``, ``BUFx12f`` or
``BUFx16f``. A leaf drives at most 48 sinks and is sized for a 45 ps edge at the registers at SS.

=================================== ================ ============= =============
item (whole-8)                      ``clk_core``     ``clk_pon_a`` ``clk_pon_b``
=================================== ================ ============= =============
pin, x on the south edge            245.5 um         307.9 um      428.1 um
root buffer                         ``BUFx16f``      ``BUFx16f``   ``BUFx12f``
tree buffers, root included         2,009            38            23
``BUFx16f``, ``BUFx12f``, ``BUFx8`` 164, 153, 1,692  34, 4, 0      9, 14, 0
buffer levels, root to sink         8 to 11          4             3
leaf buffers                        1,595            29            19
registers and lockup latches        39,272           497           496
sinks of the largest leaf           48               23            40
clock gates                         128              none          none
macro clock pins                    40               none          none
clock wire                          69.3 mm          1.45 mm       1.24 mm
=================================== ================ ============= =============

Counting the root, the registers and latches of ``clk_core`` are reached through eight buffers
(29,405 of them), nine (6,975), ten (2,502) or eleven (390). The 128 clock gates are the word gates
of the port FIFOs' write sides, 16 per port, instantiated as RVT ``ICGx1`` through ``dqe_icg``. The
tree builder has sized them from ``ICGx1`` to ``ICGx8DC``, and 71 of them are SLVT, 54 LVT and 3 RVT
(39 are SLVT ``ICGx3``). Each gate sits five to nine buffers below the root, root included. The
three leaves whose far registers saw more than 55 ps at SS after routing got a copy of their buffer
beside those registers in the ECO.

Each of the 40 macro clock pins has a buffer of its own (``BUFx12f``, LVT) beside it. The macros are
taken off the clock before the tree builder runs, because it would give them a separate and much
earlier tree. Each macro buffer is then driven from the tree net, within 100 um and reached through
buffers only, that brings its pin closest to 3 ps before the mean register arrival. No macro is
behind a clock gate. Counting the root, 27 macros are reached through seven tree buffers and their
own, 11 through eight and 2 through nine.

Since commit b2c2186 the global route stage judges the trees on its own routes, with wire estimates
from the extraction rules, because the tree stage's placement estimates missed the detours of the
routed clock nets by up to 16 ps a level. It evens out the core tree before and after its repairs,
picks each macro's feed again from up to six routed trials (a trial counts twice the delay that it
adds to the net's other loads, and a net takes at most one new macro), gives each macro buffer the
threshold voltage that lands closest to the aim, and balances the trees in shift once more (commit
651e923). On the RTL of release 1.2 this met all three clock targets (runs/route.rst, flow28-2 and
flow28-3). On this round's RTL one branch came 30 to 60 ps late on the routed estimates, so since
commits fa20a21 and 5b5dfd7 a branch with over 30 ps of routed wire is fed through a new buffer
halfway from the net one level up, and each of these steps is a routed trial, taken back where it
leaves the core registers no narrower or the latest one later (flow13-4). Since commit 4b29191 the
shift balance takes a delay cell only into a gap of 40 ps and a BUFx2 only into a gap of 10 ps, and
global routing leaves a fifth of each layer's tracks to the detailed router; the layout flow31-5
meets all three clock targets with 58.3 ps of skew, 354.8 ps of insertion and 3.2 ps of macro
offset (runs/route.rst).

The PON trees have no clock gates and no macros. Their sinks are the read sides of their quad's four
port FIFOs, the quad's reset synchronizer and reset status crossing, and in ``clk_pon_a`` the lockup
latch where a chain leaves that tree.

In ``clk_core``, clock nets above the leaves are routed on M4 to M7, which carry 99% of their wire
(69% on M6 and M7). Leaf nets are routed with the signals from M2 up, and 93% of their wire is on M2
to M4. The PON trees follow the same layer rule. The root of ``clk_core`` stands at (230, 1) um
beside the mux, and its net reaches the second level at (263, 63) um in the middle band, from which
the third level branches west and east. The nets from the pin down to the outputs of the third
level, and three output nets of the fourth, about 1.0 mm of wire, carry the tree
builder's non-default rule, which doubles the spacing at minimum width. The nets between each other
pin and its tree's root, and the ``scan_clk`` feed, carry it too.

Test clock and modes
--------------------

``scan_clk`` has no tree of its own. Its pin sits 1 um east of the ``clk_core`` pin, and the buffer
beside it (``BUFx6f``, LVT) drives the ``scan_clk`` inputs of the core mux directly. It also drives
a second ``BUFx6f`` 2 um away, whose wire runs east to the two PON muxes at x = 308 um and 428 um.
Ahead of each PON mux its ``scan_clk`` side passes the shift balance cells, all RVT:

================ ================================ =====================================
mux              balance cells (whole-8)           placed at
================ ================================ =====================================
``clk_pon_a``    three ``HB1xp67``                 x = 307.9 to 308.3 um, beside the mux
``clk_pon_b``    three ``HB1xp67``, one ``BUFx2``  x = 427.6 to 427.8 um, beside the mux
================ ================================ =====================================

The flow adds them after the trees are built, from its own estimate of the mean register arrival of
each tree in ``shift`` at SS. A tree 20 ps or more short of the longest takes one delay cell a
round. Then a tree still 4 ps or more short of the longest tree, as it stood after the delay cells,
takes one ``BUFx2``, because the delay cells slow down less than the clock buffers from SS to FF and
a tree left short at SS reads earlier still at FF. In whole-8 the estimate started at 388.6 ps for
``clk_core`` and 295.1 ps for both PON trees. Three rounds of delay cells brought ``clk_pon_a`` to
386.4 ps and ``clk_pon_b`` to 383.2 ps, and ``clk_pon_b``, 5.4 ps short, then took the ``BUFx2``
(400.7 ps). In ``shift``, ``scan_clk`` thus reaches all 40,265 registers and latches, the 128 clock
gates and the 40 macros through the three functional trees below the muxes.

The muxes are written in the clock and reset module as ``clk_core_g = test_mode ? scan_clk :
clk_core``, and likewise for the PON clocks. The timer passes both clocks through such a gate
whatever ``test_mode`` holds, so the constraints of each mode make the selection. ``func`` holds
``test_mode`` and ``scan_clk`` at 0, and ``shift`` holds ``test_mode`` at 1 and the three functional
clocks at 0. The flow's own constraints leave ``test_mode`` free and declare ``scan_clk`` logically
exclusive with the functional clocks, so that the flow times and repairs both modes at once.

Insertion delay and skew
------------------------

The figures are those of the layout target scripts in whole-8, with the flow's extracted parasitics
and without the on-chip-variation derates, counted from the clock pin with the constraints' driving
cell. Insertion is the arrival at the latest sink and skew the latest less the earliest, macros
included.

============= ======= ============ ======== ============ ======== ============ ========
clock         mode    insertion    skew     insertion    skew     insertion    skew
                      SS (ps)      SS (ps)  TT (ps)      TT (ps)  FF (ps)      FF (ps)
============= ======= ============ ======== ============ ======== ============ ========
``clk_core``  func    372.7        49.2     297.4        43.6     257.9        41.1
``clk_pon_a`` func    183.5        9.8      144.1        7.8      123.4        6.9
``clk_pon_b`` func    160.6        3.8      121.9        3.1      101.3        3.0
``scan_clk``  shift   372.8        49.2     297.2        53.2     257.5        59.4
============= ======= ============ ======== ============ ======== ============ ========

The macros' typical views serve every corner, so the ``clk_core`` and ``scan_clk`` rows are
estimates. The latest sink of both is a register of port 3's queue-state column in the middle band
(``g_qstate[3].u_qstate.sram_wd_a[27]``), at every corner. The macros' clock pins reach 328.9 to
357.2 ps at SS, the payload macros 334.9 to 351.9 ps. The earliest macro comes 12.3 ps before the
mean register arrival at SS, 10.4 ps at TT and 9.6 ps at FF. In ``shift`` the mean register arrivals
of the three trees, read from the same sessions, lie within 6.4 ps of each other at SS, 16.7 ps at
TT and 28.0 ps at FF. The worst register clock pin sees a 53.9 ps edge at SS and 44.4 ps at TT.

The skew of ``scan_clk`` at FF meets its limit by 0.6 ps. Its earliest sink is ``scan_lockup_1``,
the lockup latch in ``clk_pon_a``'s tree, at 198.2 ps, because that tree's mean stood 2.2 ps short
of ``clk_core``'s in the flow's estimate, under the 4 ps at which the balance adds a ``BUFx2``. The
balance, its steps and the runs that led to it are recorded in the run record Clock trees, routing
and GDS, section flow12-2 to flow12-5.

The plan had a trunk of LVT buffers on M6 and M7 with a non-default rule from the ``clk_core`` pin
north to a spine under the payload wall, because the payload clock pins, about 360 um of route from
the root, would otherwise reach about 380 ps. It was not built. SLVT buffers from ``BUFx8`` up and
leaves of up to 48 registers bring the latest sink to 372.8 ps in whole-8 without it, 7.2 ps inside
the target. A double-width rule on every clock net above the leaves had taken about 17 ps off the
core tree in route-3, but it crowded the lanes' crossing of the queue-state band on M4 and M6, where
the router could not close (Melospiza-DQE design review, DR-13).

Sizes and margins
=================

Bandwidth
---------

=========================================== ==========================================================
quantity                                    value
=========================================== ==========================================================
port line rate                              64 bits x 155.52 MHz = 9.953 Gb/s
XGEM space per port                         135,424 bytes per 125 us = 8.67 Gb/s at the reset ``frame_bytes``
lane rate                                   32 bytes per 6 x 0.952 ns = 44.8 Gb/s
lane margin                                 2.25 x two ports (``LANES`` = 4), 4.5 x one port (``LANES`` = 8)
ingress at line rate, eight ports           79.6 Gb/s = 0.30 cells a cycle (bursts of one a cycle)
ingress of one-beat packets, eight ports    about 0.73 packets a cycle, the ports fed in turn (perf-15)
payload reads, four lanes at full rate      4 / 6 = 0.67 a cycle over 8 banks (1.33 with ``LANES`` = 8)
queue-state accesses per port               one read and one write per cell per 6 cycles (0.33), plus
                                            prefetch reads and two per enqueue
=========================================== ==========================================================

With ``LANES`` = 4, packets of 1 to 4 bytes make one 12-byte XGEM frame per slot, and the slots
alternate between two ports. That is 1.0 byte a cycle per port against the 1.185 that the line rate
needs, so such packets give each port 84% of line rate. The design keeps this case and lists it
(section Open points, and Melospiza-DQE design review, DR-5). With ``LANES`` = 8 the lane sends 2.0
bytes a cycle of such packets, but ingress takes one-beat packets for the eight ports at about 0.73
a cycle (run perf-15), which is 1.09 bytes a cycle per port. Such packets then reach about 92% of
line rate.

Memory sizes
------------

The payload memory is 16 x 256 x 16 bytes = 64 KiB, exactly 2,048 cells. It holds 6.6 us of all eight
ports at line rate. The default cell limit of 256 cells (8 KiB) per port is 6.6 us of one port, and
the eight default limits together equal the buffer. The descriptor memory has one 34-bit word per cell (8 x 256). Queue state is one
128 x 64 pair per port, A and B.

Timing of the SRAM read path
----------------------------

Each SRAM output is registered beside its macro. The budget at the slow corner is:

=============================================== =========
item                                            ps
=============================================== =========
period                                          952
setup uncertainty                               -29
macro clock to output, 218 ps plus 10% derate   -240
5% derate on about 380 ps of clock insertion    -19
register setup                                  -25
left for the wire to the register               about 640
=============================================== =========

The macro's 10% derate applies because its Liberty view is typical only, and the figure is an
estimate. SRAM inputs come from registers in the same tile, and the macro's 50 ps input setup is met
with the same margin. The crossbar is one register-to-register stage. The round-robin search over 128
bits and the one-cycle compare each get a whole cycle.

Hold-buffer budget
------------------

Hold buffers are the cells that hold repair inserts and all delay cells (``HB*``), over all standard
cells without fill, decap or taps. The limit is 7% of standard-cell area, and 5% is planned.

=========================================== ============ ==========================================
share                                       planned      basis
=========================================== ============ ==========================================
macro inputs                                2.0%         3,728 input pins x 0.0729 um2 (``BUFx2``) = 272 um2, 1.0% of 28,500 um2, plus margin
scan chains                                 1.5%         neighbours share leaf buffers, lockup latches take the inter-tree skew
capture paths between trees in shift, rest  1.5%         the three trees balanced in shift
total                                       5.0%         limit 7%
=========================================== ============ ==========================================

The 3,728 macro input pins are 16 x 138 (payload), 8 x 44 (descriptor) and 16 x 73 (queue state),
clock pins not counted. The registers that launch into macro inputs are RVT, whose longer clock-to-output
delay covers more of the macros' 50 ps hold time at the fast corner.

Utilization and outline
-----------------------

================================================================= ================
item                                                              um2
================================================================= ================
payload macros, 16 x 16.72 x 84                                   22,472
descriptor macros, 8 x 8.93 x 42                                  3,000
queue-state macros, 16 x 16.72 x 21.6                             5,778
macros                                                            31,250
standard cells, first synthesis count at ``LANES`` = 4              21,300
grown 1.34 times by scan, taps, repair, clock trees (estimate)    28,500
total                                                             59,750
core at 62% utilization                                           96,400
trial outline 440 x 176                                           77,440 (77%)
================================================================= ================

Utilization counts standard cells (taps included, fill and decap not) and macros over the core, on
the routed layout, and must be 62% within one point. The trial outline was derived from the planned
82,000 cells and is too small for the first count. The outline is fixed at RTL freeze from the
count of the frozen RTL, so that it meets 62%.

Pin counts
----------

====================================== =====
group                                  pins
====================================== =====
ingress, from the traffic manager      292
response, to the traffic manager       35
traffic manager, south-west            327
framer, 8 ports x 67, south-east       536
clocks, south                          4
resets and test, west                  37
total                                  904
====================================== =====

A port has 67 pins (64 data, valid, ready, frame start). The south pins sit on M5, whose pitch is
48 nm. On 220 um, 327 pins take one track in 14 and 536 pins one in 8.

Planned size
------------

About 145,000 synthesized cells are planned at ``LANES`` = 4, plus the 40 macros. The first estimate
was about 82,000, and ``LANES`` was to stay 8 only below about 100,000 synthesized cells, leaving
room for scan and repair within the sign-off fit of about 110,000.

The first synthesis (slow corner, RVT and LVT, every register kept one for one) gave these counts:

=============== ========= ======== ================================
``LANES``       cells     flops    area (um2), 30,443 of macros
=============== ========= ======== ================================
8               174,280   41,129   56,157
4               142,824   35,809   51,728
=============== ========= ======== ================================

One lane thus costs about 7,900 cells and the rest of the block about 111,000. Neither count is
under 100,000, and ``LANES`` = 4 comes nearest the plan, so 4 is the default. Lane l serves ports
2l and 2l+1, and each lane still gives 2.25 times the line rate of its two ports (section
Bandwidth).

The estimate left out much of what does not scale with lanes:

* the eight port FIFOs, 16 words of 65 flops each, about 2,300 cells each,
* the eight queue-state units, about 3,300 cells each,
* the link manager, about 9,500 cells, with its arbitration per bank among 8 lanes and 8 link
  writers,
* the banks' 256-bit input and read registers,
* an inverter behind almost every flop, because the ASAP7 flops that have a scan twin give QN only
  (about 31,000 ``INVx1`` at ``LANES`` = 8).

Synthesized alone at 952 ps, the units come to about these sizes:

============================== ===============
unit                           cells
============================== ===============
``dqe_lane``, two ports        17,900
``dqe_frag``, two ports        2,000
``dqe_qstate``                 3,300
``dqe_link``                   9,500
``dqe_bank``                   1,400 to 1,900
``dqe_port_fifo``              2,300
``dqe_ingress``                6,700
``dqe_cfg``                    4,200
============================== ===============

The lane was counted before its fragmenter was narrowed to 4-byte units. The fragmenter's figure is
the narrowed one.

``LANES`` = 2, below the range, would not bring the block under the 110,000-cell fit either (about
139,000 cells) and would halve the lane rate per port, so it is not used. The memory that the
whole sign-off run needs at this size is an open point (section Open points).

Model-checked protocol
======================

Before the RTL of ``dqe_qstate`` and ``dqe_link``, two Murphi models were checked with Rumur (make
model). Both check ownership (a cell is in exactly one of the free chain, a prefetch register, a
packet of one queue, or in flight), data (each cell's word and next pointer), per-queue FIFO order
and deadlock. Each model also runs with a deliberately wrong variant, chosen by its constant
``WRONG_VARIANT``, and the run fails unless that variant is caught.

Message model
  The messages of allocation, descriptor writes, enqueue, link, dequeue, free and segment free on
  one port with two queues, four cells in one bank and two prefetch registers. Packets have one or
  two cells, and an over-long packet is returned by a segment free. It covers the link of a packet
  onto a queue whose tail the lane is sending, a prefetched tail word that goes stale, and an enqueue
  that waits while the lane empties its queue. It explores 12,750 states in under a second.

Queue-state pipeline model
  The pipeline of one port cycle by cycle, with the macro's grant, act and data cycles, the lock
  table, the active bitmap, the lane (read-modify-write, held write, refetch, read-ahead and
  prefetch), one ENQ, DROP or SET_QUEUE in flight with its link write, the early read of the ENQ
  waiting behind it with its lock, the follow from stage 1, the macro output or the read register,
  and the dropped early read, the riding ENQ and SET_QUEUE with their fall-back, GET_QUEUE, the
  descriptor port, the port's last link write with the lane's words taken from tail fields linked in
  place, its recorded tail and the look-ahead held back after a link from it, and the dropped stale
  refetch. With three cells it explores 2,071,006 states in 63 seconds on four threads.

=============== ======================================================= =========================================
wrong variant   fault                                                   caught as
=============== ======================================================= =========================================
messages 1      interlock off                                           link write on a freed cell
messages 2      no refetch of a tail word after a link                  the lane follows a word with no next pointer
messages 3      ENQ writes A before its link write is granted            a queue whose tail word is not written
messages 4      ENQ requested before the descriptor writes are granted   a queue whose first word lacks its length
pipeline 1      interlock off                                           a queued packet whose link is not written
pipeline 2      no refetch of a prefetched tail word                    the lane follows a word with no next pointer
pipeline 3      a locked read holds the arbiter                         requests wait and nothing moves
pipeline 4      ENQ writes A before its link write is granted            a queued packet whose link is not written
pipeline 5      a lane descriptor read passes a pending link write       a descriptor word read before its link
pipeline 6      a carried ride still makes its own read-modify-write     a link requested twice
pipeline 7      a ride ends before the lane's write-back                 SET_QUEUE answered before its write-back
pipeline 8      an ENQ carried by a read already past the macro          the lane and the queue disagree on the tail
pipeline 9      SET_QUEUE answered when it is accepted                   GET_QUEUE shows an old quantum
pipeline 10     look-ahead not held back after a link from the tail     a read of a word never written
pipeline 11     last link kept after the next operation's read          a next pointer that differs
pipeline 12     a stale refetch applied to the new head                 a next pointer that differs
pipeline 13     the head-word fetch waits for the recorded tail         a missing head word never fetched
pipeline 14     the early read takes no lock                            a link write on a cell that no queue holds
pipeline 15     a held row used after a lane read replaced it           a link write on a cell of another queue
pipeline 16     the follower's queue unlocked at the write-back         a queued packet whose link is not written
=============== ======================================================= =========================================

The models settled these points, which the sections above state:

* A locked read-modify-write request is skipped by the arbiter. Holding the port for it deadlocks
  a lane read against the ENQ write that would release the lock.
* No forwarding is needed. The interlock and the macro's grant-order action give each
  read-modify-write the state written by the one before it on the same queue.
* DROP and SET_QUEUE must take the lock, because each write-back rewrites the whole row of A and B.
* The refetch of a tail word is enough for the lane's copies, and the last link write may stand in
  for it, provided the look-ahead waits for the next read of the queue after a link from the tail
  it recorded, and the head-word fetch does not wait for that read (pipeline variant 13 hangs the
  port otherwise).
* The refetch is granted before the cell is freed. A push on the free chain cannot overwrite the
  word before the lane reads it.
* The enqueue waits for all descriptor writes of the packet, the rewrite of the first word included,
  and a segment free waits for them as well.
* A lane free can be granted before or after the lane's write-back. Both orders are safe.
* An ENQ may be read early while another operation is in flight, if that read locks the ENQ's
  queue (pipeline variant 14), its row is taken from the read register only while no lane or
  configuration read has replaced it (variant 15), and the ENQ keeps the lock from the write-back
  that it follows (variant 16). The last link write only saves refetches, so a follower may end it
  as any operation's read does.
* An ENQ or SET_QUEUE may ride on the lane's read of the queue that the lane holds. The lane may see
  the new tail at once, and its read of the old tail's word waits behind the pending link write,
  because link writes rank first at the cell's bank. The lane cannot send the old tail before it has
  read that link, so a free never meets a pending link of its own cell.

What the models leave out:

* Message model: one ENQ in flight per port (ENQs of different queues do not interact), one bank,
  pops taken as atomic with the allocation that empties a prefetch register, payload writes granted
  with their beat, the round-robin replaced by a free choice of the visit end at a packet boundary,
  no fragments, restart drops, DROP or configuration.
* Pipeline model: one-cell packets only, the free chain and prefetch registers counted together as
  free cells, three cells, so that two ENQs in a row that both write a link are left out and a queue
  holds at most three packets, ingress writes taken as granted before the ENQ request, deficit, key,
  fragment offset
  and tail fields left out, the six-cycle pacing replaced by free delays of the lane, other ports'
  link writes shown as a link grant that may be withheld in any cycle, lane descriptor reads that
  never lose to other lanes, one look-ahead word instead of two, one prefetched word instead of three
  entries, no look-ahead generation tags, and a last link write that lasts a fixed four cycles. The
  lane's descriptor request register may stay busy for any number of cycles. Deadlock is checked in
  each cycle (requests wait while the arbiter grants nothing and no access, link or lane computation
  is in flight), and a missing head word must always be able to arrive (a liveness property).

Each counterexample of wrong variants 1 to 4 of either model is a testbench case (Melospiza-DQE
design review). Variants 5 to 16 of the pipeline model have no testbench case of their own. The lane
throughput bench's rows with enqueues onto the visited queue and its key case drive riding ENQs and
SET_QUEUEs. Two faults could not be shown by the model, since it never reaches them: an ENQ carried
by a read that finds its queue empty (the lane never starts a read-modify-write of an empty queue),
and a free that passes the pending link of its own cell.

Verification
============

The reference model (Python) gives the expected results of the self-checking testbench, which is
written from this specification and the interface description. Its runs and what each covers are
listed in the design review table.

The throughput figure is ``FIGURE lane_cycles_per_cell X``, printed by the workload run. In its first
phase both PON clocks run at the core period with ready always high and all eight ports backlogged,
with packets whose lengths are multiples of 32 bytes and, on some ports, 100-byte packets with
quantum 2,048, so the FIFOs never limit the lanes. X is the number of core cycles in the measured
window divided by the cells sent in it, for the worst lane, and the goal is at most 6.0. A second
phase runs both PON clocks at 6.43 ns under full load for power. The run prints ``FIGURE
power_from_ns T`` at its start, and the power window begins there.

Open points
===========

These are known weaknesses of the design as it stands. Each one is listed with its figure, and none
is hidden by the tests. The lane throughput bench gives 6.000 cycles per cell, or 1.000 byte a cycle a
port for packets of 1 to 4 bytes, in all of its 30 single-window lane and port rows on this RTL, and
no free slot left unused in any of its 18 free-slot rows (run perf-19), so the slow one-cell and
two-cell visits, the lane with one busy port, the enqueues onto the queue being sent and the short
visits are closed (Melospiza-DQE design review, W-1, W-12 to W-28, W-31, W-34, W-35 and W-39).

* A PON frame end cuts a cell into two fragments, and each is sent in a slot of its own, so one slot
  a frame carries no whole cell. Over ten windows of 6,000 cycles, 13 of the 18 ten-window rows have
  a window of 999 cells, 6.006 cycles per cell, with no free slot left unused (run perf-18; design
  review, W-38). A frame of 135,424 bytes takes 3,400 to 5,000 slots with 32- to 100-byte packets,
  one of them for the cut.
* At a queue switch the look-ahead of the new visit waits for the visit's first queue-state read, so
  when its descriptor read is then granted late, the visit's second cell waits a cycle for its word.
  One such cycle showed in the 21 judged lane windows of one ten-window row before the early read
  (run perf-18). With the early read that row has none and no row of the bench shows the case (run
  perf-19), but its cause is unchanged (design review, W-40).
* With the early read, the cell step of lane 0 waits on descriptor refetches in the workload's third
  phase, 22 cycles of 14,880 at seed 3, and port 0 gets a cell every 6.009 to 6.015 cycles at seeds
  3 to 5 (run probe-7; design review, W-41). At the first stall a lane prefetch read granted one
  cycle before an ENQ's write grant returned the old tail after an ENQ that followed had already
  ended the last link write, so the prefetched word lacked its next cell.
* An ENQ that rides on the read which opens a visit has its link granted only after that read, so
  when the visit's first cell is the old tail, the cell step waits one cycle before the link reaches
  the head word. With 1- to 4-byte packets held at 13 a port this cost 3 cycles over the run (run
  perf-17).

* The layout flow32-8 misses the clock skew target by 0.7 ps: 60.7 ps at FF in shift, from a flop of
  port 6's FIFO on clk_pon_b's tree to a flop of port 2's FIFO on the core tree (runs/route.rst). It
  stands in the sign-off pending list.
* With ``LANES`` = 4, packets of 1 to 4 bytes give each port 84% of line rate, and with ``LANES`` = 8
  about 92%, limited by ingress (section Bandwidth).
* The block has about 144,000 synthesized cells (143,774 in flow32-8), against the sign-off fit of about 110,000 on this
  machine (section Planned size). The whole sign-off run needs about 30 GB at this size and takes
  about 100 minutes on four cores of a machine of its own.

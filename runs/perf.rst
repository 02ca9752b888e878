Lane throughput, release 1.1 baseline (perf-1)
==============================================

The lane throughput bench (tests/perf/dqe_perf_tb.sv) drives the block at its ports only. It keeps
chosen queues of each measured port loaded, takes every word at the ports, and checks each packet's
header, HEC, payload and order. It prints the worst lane's cycles per cell for one traffic shape. Run
perf-1 is ``make perf`` at commit 0d441bf on rtl/, which holds the logic of release 1.1 (commit
da3c207). The run took 20 s of wall time, with four runs side by side on one simulator thread each.
It also ran the testbench's workload at seeds 1 to 5 with ``LANES`` = 4, unchanged, and took its
``FIGURE lane_cycles_per_cell`` line. ``make perf`` fails on seven cases, as expected for this RTL,
and tests/perf/open.txt is empty.

Configuration
-------------

Every run starts from a core reset. It sets ``frame_bytes`` and the cell limit of all eight ports
before the PON resets end, so the first frame of every port already has the new length.

* ``frame_bytes`` is 262,136, the largest multiple of 8 that SET_FRAME takes. At 40 bytes or less
  per cell, the warm-up and every window fit in a port's first frame, so no frame end or cut falls
  inside a window. The bench fails a case if one does.
* The cell limit is 2,048 on every port, so the per-port limit never acts. The bench sends a packet
  only while its own count of held cells leaves 80 free cells plus the packet. That count frees a
  packet only when the packet leaves the port, so admission never drops one.
* The quantum stays at its reset value of 2,048, which gives visits of 20 or 21 packets of 100 bytes
  and of 64 packets of 32 bytes.
* Both PON clocks run at the core period. A measured port's framer takes a word in every cycle and
  pulses frame start right after the last word of a frame, so the FIFOs never limit a lane. In the
  ``_one`` cases the lane's other port has no traffic, and its framer takes a word every 7 cycles.
  That is about its line rate (6.43 / 0.952), so its idle frames load the lane as they would in
  service.
* The feeder never tops up the queue that the port is sending from. For the last two packets of a
  visit it also leaves the next queue alone. An enqueue onto the visited queue stalls the lane on the
  queue-state interlock, which is the workload's concern (seed effects below) and not that of these
  shapes.
* A lane's figure is the mean of 1,000 windows of 4,000 cells each, counted from the moment a cell's
  last byte leaves its port. The first window starts 200 cells after the framers start, and each
  later one starts a cell later. Single 2,000-cell windows moved by up to 11 cycles with the words of
  short packets. With them, a one-cell case read 6.0008 where 10,000-cell windows read 6.0000, which
  would fail the check on noise alone.
* A case fails if a measured port holds fewer than 16 cells while a window is open, if a lane's
  windows do not complete, if fewer than 95% of the visits have the intended number of packets, or
  if an idle frame or a frame start falls inside a window.

=============== ======================== ======== ================
case            packets                  queues   packets a queue
=============== ======================== ======== ================
one_cell        1 to 32 bytes            128      1, refilled when sent
two_cell        33 to 64 bytes           96       1, refilled when sent
many_100B       100 bytes                2        topped up to 24
many_32B        32 bytes                 3        topped up to 72
=============== ======================== ======== ================

``_both`` keeps both ports of every lane busy, and ``_one`` keeps ports 0, 2, 4 and 6 busy. With
``LANES`` = 8 a lane has one port, and the lanes are measured two at a time (ports p and p + 4, one
in each quad) in four phases of one run. Eight lanes at six cycles a cell would need 1.33 cells a
cycle against the one beat a cycle that ingress takes. In a trial with four lanes at a time, which was
not committed, ingress waited on ``ing_ready`` in 50% to 63% of the cycles with one-cell packets, and
the ports ran out of backlog.

Results
-------

Cycles per cell of the worst lane, run perf-1:

=============== ================== ================= ==============
case            LANES = 4, both    LANES = 4, one    LANES = 8
=============== ================== ================= ==============
one_cell        6.000              8.205             6.000
two_cell        6.000              8.337             6.000
many_100B       6.001              8.077             6.000
many_32B        6.000              8.485             6.000
=============== ================== ================= ==============

The testbench's workload, ``+test=workload +seed=N`` at ``LANES`` = 4, run perf-1. The figure is
the bench's own, printed to two decimals. The worst lane's NOTE line gives the third.

==== ========= ====================
seed figure    worst lane
==== ========= ====================
1    6.02      lane 0, 6.015
2    6.01      lane 1, 6.010
3    6.00      lane 0, 5.999
4    6.00      lane 2, 6.001
5    6.00      lane 0, 6.002
==== ========= ====================

Lines from the logs::

    many_100B_both_l4: NOTE lane 0: 4000 cells in 24000.0 to 24008.0 cycles, 6.0012 cycles a cell
    one_cell_one_l4:   NOTE lane 2: 4000 cells in 32795.0 to 32846.0 cycles, 8.2055 cycles a cell
    workload_seed1:    NOTE lane 0: 831.2 cells, 6.015 cycles a cell

``make perf`` fails on the four ``_one`` cases, on many_100B_both_l4 and on workload seeds 1 and 2.
One-cell and two-cell visits keep six cycles a cell both with two busy ports a lane and with one port
a lane at ``LANES`` = 8, as long as most of a port's queues are active. The ``_one`` cases take seven
cycles a cell with the idle port stopped, and its idle frames at line rate add 1.1 to 1.5 more. In many_100B_both_l4, lane 0 loses 5 cycles
in 24,000 with no idle frame, frame start or short visit in the window, and that cause was not found.

Side runs with the idle port changed (``+idle_pace=0`` stops its framer after reset, so its FIFO
fills and the lane skips it, and ``+idle_pace=1`` takes a word every cycle):

=============== ================= ================== =================
case            idle port stopped idle at line rate  idle at core rate
=============== ================= ================== =================
one_cell_one    7.000             8.205              15.162
two_cell_one    7.000             8.337              13.390
many_100B_one   7.000             8.077              14.499
many_32B_one    7.000             8.485              12.000
=============== ================= ================== =================

Figures of the documents
------------------------

The specification (section Open points) and the design review (W-1, W-5 and DR-1) give figures
measured in the lane's own testbench. Against this bench:

* One-cell visits, 8.0 cycles per cell: not reproduced. The bench gives 6.000 with both ports of a
  lane busy and at ``LANES`` = 8. In the trial with four lanes at once at ``LANES`` = 8, the lanes
  gave 7.980 once the queues thinned behind ingress, but that run failed its backlog check.
* Two-cell visits, 6.5: not reproduced, 6.000 in every case with both ports busy.
* One busy port, seven cycles a cell for long visits: reproduced only with the idle port stopped
  (7.000 in all four shapes). With the idle port at line rate it is 8.08 to 8.49.
* One busy port, 19.4 for one-cell visits: not reproduced. The bench gives 7.000 with the idle port
  stopped, 8.205 at line rate and 15.162 at core rate.
* 100-byte packets at quantum 2,048, 6.000: reproduced at ``LANES`` = 8 (6.000). With both ports of
  a lane busy at ``LANES`` = 4 the bench gives 6.001.
* Seed 3, 6.013: not reproduced. In the simulator, seed 3 gives 6.00 (worst lane 5.999), and a
  similar excess appears at seed 1 (6.015) and seed 2 (6.010). The seeds draw different traffic here
  than in the sign-off command's Verilator runs, so seed numbers do not carry over.

Not checked
-----------

* The bench checks Port-ID, HEC, payload, length and order. It does not check the key index, the
  counters that GET_QUEUE and GET_PORT return, or the misalignment count.
* Enqueues onto a visited queue are kept out of the bench cases. Their cost is seen only in the
  workload seeds.
* Eight lanes busy at once and ``LANES`` = 8 with more than two lanes per phase were not measured,
  because ingress cannot feed them.
* The bench was run only in the simulator and not in Verilator.
* The workload's figure has two decimals, so the limit check cannot tell 6.004 from 6.000.

Lane throughput, release 1.2 lane (perf-2)
==========================================

Run perf-2 is ``make perf`` at commit 2ba5073 on rtl/, which holds the lane of release 1.2 (command
entry pool, free queue, HEC captured with the command). The run took 32 s of wall time, with four
runs side by side on one simulator thread each. ``make perf-cases`` and ``make perf-key-bad`` passed
at the same commit. Every figure below is from perf-2 unless it names perf-1.

Results
-------

================== ======== ======== =====================================================
case               perf-1   perf-2   note
================== ======== ======== =====================================================
one_cell_both_l4   6.000    6.000
two_cell_both_l4   6.000    6.000
many_100B_both_l4  6.001    6.000    lane 0 no longer loses 5 cycles in 24,000
many_32B_both_l4   6.000    6.000
one_cell_one_l4    8.205    6.000
two_cell_one_l4    8.337    6.000
many_100B_one_l4   8.077    6.000
many_32B_one_l4    8.485    6.000
one_cell_l8        6.000    6.000
two_cell_l8        6.000    6.000
many_100B_l8       6.000    6.000
many_32B_l8        6.000    6.000
key_l4             none     652      packets checked, pass
workload_seed1     6.02     6.00     worst lane 0, 6.004, known failure accepted
workload_seed2     6.01     6.00     worst lane 1, 6.000, known failure accepted
workload_seed3     6.00     6.00     worst lane 2, 5.999, known failure accepted
workload_seed4     6.00     6.00     worst lane 2, 5.999, known failure accepted
workload_seed5     6.00     6.00     worst lane 2, 5.999, known failure accepted
================== ======== ======== =====================================================

The workload now prints its phase-1 figure and then ends with ``BENCH FAIL watchdog: the run did
not finish in time`` in phase 3, which is an open item of the sign-off. The check accepts that
exact line for the five seeds, because tests/perf/known_failures.txt lists it with its reason, and
still holds the figure to 6.0::

    KNOWN workload_seed1: failure accepted, BENCH FAIL watchdog: the run did not finish in time (...)
    PASS workload_seed1: 6.00 cycles a cell

Any other failure line, a failure of an unlisted case, a missing figure or a listed case that
passes fails the check. ``make perf-cases`` shows this on committed logs in tests/cases/perf_known.

Key index
---------

The key case (``+case=key``, ``LANES`` = 4) keeps one queue of port 0 topped up with packets of 33
to 160 bytes at a quantum of 65,535, so one visit lasts several hundred packets. Frames of 264
bytes cut a packet in nearly every frame. The bench sends 200 SET_QUEUE operations, each with the
next key index, 0 to 100 cycles after the previous answer. It decodes the key of every XGEM header
at the port and pairs each header with the lane's cell step that sent it, which is the time it uses
for the rules below. The cell step follows the slot's queue-state read, and the interlock holds the
queue until the write-back, so this time orders the header against the operation. The rules are
the RTL's, which apply the key from the next packet start:

* every later fragment of a packet has the key of its first fragment,
* a packet whose first fragment is sent after the answer of a SET_QUEUE has the new key,
* a packet sent before the SET_QUEUE's beat has the old key, and one sent in between may have
  either.

Run perf-2 passes with 652 packets, 563 of them with one key allowed and 89 sent while a SET_QUEUE
was in flight. Of 244 later fragments, 57 had a SET_QUEUE in flight since their packet's first
fragment. ``make perf-key-bad`` runs the case on two copies of rtl/ made by sed scripts in
tests/cases, and both fail:

================= ==================================================== ===================================================================================
copy              change                                               first failure
================= ==================================================== ===================================================================================
key_every_slot    ``cmd_new.key = rb_key`` in every slot               ``fragment sent at 1953.5 ns has key 1, its packet's first fragment 0``
key_visit_start   key read only at a visit start (two lines)           ``packet sent at 1968.7 ns has key 0, the queue's key was 1``
================= ==================================================== ===================================================================================

Two settings were needed to make the case work. The key port's framer takes a word every three
cycles, so that the lane waits for FIFO room between slots and a SET_QUEUE can reach the queue
between two fragments of a cut packet. With the framer at the core rate, the every-slot copy
passed. Enqueues onto the queue also wait while a SET_QUEUE is in flight. In a trial that kept
them going, a SET_QUEUE was answered only after up to 200 us, because the queue-state arbiter
serves ENQ ahead of configuration and the lane holds the queue's lock in nearly every cycle. With
enqueues paused but the framer at the core rate, answers still took up to 3,259 cycles. In perf-2
they take 5 to 40 cycles. The interface states no bound on that time, and the starvation was not
pursued further.

Bank grant probe
----------------

Every case of the perf bench now counts, per lane, the slots by the slot cycle in which their
payload read was granted, and the cycles in which the cell step (cycle 4) waited with the read
still pending. The request goes out at the slot start, so the count by cycle is also the grant
delay whenever cycle 0 is not stretched by the queue-state interlock.

================================ ================================== ==========
case                             grants in cycles 0/1/2/3/4/5       step waits
================================ ================================== ==========
many_100B_both_l4, lane 3        3239 / 1203 / 486 / 520 / 0 / 0    0
many_100B_both_l4, lane 2        3314 / 1214 / 768 / 152 / 0 / 0    0
two_cell_both_l4, lane 3         4278 / 1305 / 1 / 0 / 0 / 0        0
many_32B_both_l4, lane 0         5494 / 30 / 0 / 0 / 0 / 0          0
``_one`` and ``_l8`` cases       all in cycle 0                     0
many_100B, eight lanes at once   up to 4 in cycle 3, none later     0
================================ ================================== ==========

The last row is a side run at ``LANES`` = 8 with ``+busy=all``, which keeps every lane busy. It
fails its backlog check, because ingress cannot feed eight lanes, and gives no figure. Four lanes
that request one bank are served within four cycles by its round robin, so with ``LANES`` = 4 a
grant can come no later than cycle 3. In no run did a grant fall in cycle 4, and the cell step
never waited for a grant. The claim that a grant in cycle 4 costs no cycle is therefore neither
confirmed nor refuted by a run. The RTL shows that the cell step requires ``rd_req_r`` to be clear,
and ``rd_req_r`` clears in the cycle after the grant, so a grant in cycle 4 would cost one cycle.
A grant in cycle 3 or earlier costs none, and that is all that was seen.

Not checked
-----------

* No run produced a bank grant in cycle 4, so its cost was not measured.
* The key case runs on one queue of one port, at ``LANES`` = 4 only, and with enqueues paused while
  a SET_QUEUE is in flight. A SET_QUEUE that meets a refetch or a PON reset was not tried.
* The quantum written with each key is the same, so the new quantum's start at a visit was not
  checked.
* The workload's phase 3 still does not finish, and what it checks was not run to its end.
* The bench was run only in the simulator and not in Verilator.

Lane throughput, release 1.2 RTL (perf-3)
=========================================

Run perf-3 is ``make perf`` at commit 6dfa5e1, whose rtl/ is the RTL of release 1.2 (commit
aec4c87: the three command entries hold their cell until the fragmenter has written it, the
fragmenter keeps no copy, and idle frames wait in a register of their port). perf-2 ran on the
commit before, where a third entry stood beside the fragmenter's own copy of the cell. The figures
are the same as perf-2's in every case: 6.000 in the twelve throughput cases, 652 packets in the key
case, and 6.00 for the workload at seeds 1 to 5 (worst lanes 6.004, 6.000, 5.999, 5.999, 5.999),
each of the five ending with the accepted phase-3 failure. ``make perf-cases`` and ``make
perf-key-bad`` passed at the same commit.

The 6.004 of seed 1 is one re-read of a head word that was taken from the tail fields. An enqueue's
interlock held the port's early queue-state read until its slot, which then showed a packet linked
onto the head cell, and the cell step waited four cycles for the re-read (seen with a monitor of the
slot starts in the simulator, not committed).

Bank grants
-----------

The probe counts, per lane, the slot cycle in which the slot's payload read was granted, and the
cycles in which the cell step waited for it. In perf-3 no grant came later than cycle 3, and no cell
step waited:

================== =========================================== =================
case               grants in slot cycles 0, 1, 2, 3 (lane 0)   cell step waits
================== =========================================== =================
one_cell_both_l4   5033, 423, 0, 0                              0
two_cell_both_l4   4680, 902, 0, 0                              0
many_100B_both_l4  3560, 1280, 459, 145                         0
many_32B_both_l4   5494, 30, 0, 0                               0
one_cell_one_l4    5326, 0, 0, 0                                0
many_32B_l8        5356, 0, 0, 0                                0
================== =========================================== =================

With ``LANES`` = 4 a bank's round robin serves the four lanes within four cycles, so a grant can
come no later than cycle 3. The specification's claim that a grant as late as cycle 4 costs no
cycle is therefore never exercised, and reading the RTL it is one cycle optimistic: the cell step in
cycle 4 waits until the request register has cleared, which happens in the cycle after the grant.

Enqueue probe and the workload's third phase (probe-1 to probe-5, perf-4 to perf-6)
=====================================================================================

The workload run of the testbench fails in its third phase on release 1.2's RTL (perf-3). The
phase stalls port 1 and feeds port 0 one-cell packets, one at a time as ingress takes them, into
112 of its queues while it holds fewer than 112 cells. It sends a SET_QUEUE and GET_QUEUE pair in
place of every sixteenth packet, but only if port 0 then holds at least 84 cells, and it ends after
200 pairs. ``make perf-probe`` (tests/perf/enqueue_probe.sv, bound into the testbench's top)
counts what port 0's queue-state pipeline does in each core cycle of that phase, from its start
until it ends or for 40,000 cycles. Its rates leave out the first 4,000 cycles, in which port 0
sends what it held when the phase began. The enqueue figure is cycles per ENQ read granted, the
port 0 figure cycles per payload cell in the testbench's own count at the port.

Runs, all at commit 2da9c72 with ``LANES`` = 4: probe-1 on rtl/ (release 1.2); probe-2 on the
rtl/ of commit da3c207, the logic of release 1.1; probe-3 to probe-5 on copies of rtl/ with one of
the queue-state variants below (``PERF_RTL`` names the copy). perf-4 to perf-6 are ``make
perf-sim`` of the lane throughput bench on the same three copies.

========== ============ ======================= ======================= ============= ===========
run        logic        enqueue, cycles         port 0, cycles a cell   pairs run     phase 3
========== ============ ======================= ======================= ============= ===========
probe-1    release 1.2  6.000 to 6.003          6.000 to 6.002          0 to 35       not ended
probe-2    release 1.1  7.040 to 8.053          7.046 to 8.043          200           ends
probe-3    variant A    5.999 to 6.014          6.000 to 6.002          8 to 49       not ended
probe-4    variant B    6.000 to 6.011          6.000 to 6.002          3 to 45       not ended
probe-5    variant C    6.209 to 6.214          6.199 to 6.202          200           ends
probe-6    ab6402e      5.999 to 6.002          6.000 to 6.001          2 to 20       not ended
========== ============ ======================= ======================= ============= ===========

probe-6 is ``make perf-probe`` at commit 9f75c67 on rtl/, with configuration ahead of ENQ and DROP
and the riding operations of perf-9. Port 0 held at most 83 to 92 cells, and the phase stays as in
probe-1.

Ranges are over seeds 1 to 5. "Not ended" means that the phase had not ended after 40,000 cycles,
and the testbench's watchdog ends such a run later. In every run the enqueue rate equals the cell
rate, because held cells are bounded: the phase passes exactly when both are slower than six
cycles, so that the cells that a slow lane leaves behind build up to the testbench's 84. In
probe-1 port 0 holds 81 to 86 cells after the first 4,000 cycles (59 at seed 3, 103 at seed 4), and
the pairs run only when the sixteenth packet happens to meet 84.

Where the cycles go, probe-1 at seed 1, all 40,000 cycles of the phase (one cell and one enqueue per
six cycles are 6,667 of each):

* lane: 6,663 reads with the lock, 6,429 prefetch reads without it, 6,663 write-backs;
* ingress and configuration: 6,499 ENQ reads, 117 SET_QUEUE reads, 6,616 write-backs, 8 GET_QUEUE
  reads;
* idle: 7,005 cycles, while an ENQ request waited in 39,048 cycles, 13,075 of them with no
  operation in flight.

The lane uses three cycles of every six on port 0's pipeline: its read with the lock, a prefetch
read two cycles later, and its write-back five cycles after the read. An ENQ needs its read, its
data two cycles later, and its write-back after that, and the next ENQ may read only after the
write-back, since one operation is in flight at a time. With the lane's cycles fixed, three cycles
of each six are free, and walking them from any start the enqueue reads settle at one a frame: a
read in the second cycle writes in the fifth, the next read waits for the lane's write-back and
lock read and falls in the second cycle again, and the other two starts come back to a read in the
fourth or fifth cycle every six. One enqueue at a time therefore cannot run faster than one per
frame, which is the cell rate, and most idle cycles are those in which the one operation in flight
waits for its data. Variants A and B each remove one delay, and neither changes the rate:

* Variant A writes an operation back in the cycle its read data arrives, when it needs no link
  write (the queue was empty, or a DROP or SET_QUEUE), from the SRAM outputs instead of the
  write-back registers::

      -  assign op_write = op_ready & ~link_wait;
      +  assign direct = stage2_op & ~(op_enq & ~sram_rd_a[55]);
      +  assign op_write = (op_ready & ~link_wait) | direct;
      -  assign op_a = {8'd0, wb_empty, wb_fields, wb_frag, wb_tail, wb_head};
      -  assign op_b = {1'b0, wb_drops, wb_cells, wb_key, wb_quantum, wb_deficit};
      +  assign op_a = direct ? {8'd0, new_empty, new_fields, new_frag, new_tail, new_head}
      +                       : {8'd0, wb_empty, wb_fields, wb_frag, wb_tail, wb_head};
      +  assign op_b = direct ? {1'b0, new_drops, new_cells, new_key, new_quantum, sram_rd_b[16:0]}
      +                       : {1'b0, wb_drops, wb_cells, wb_key, wb_quantum, wb_deficit};

* Variant B serves a waiting write-back or ENQ ahead of a lane read without the lock (the
  prefetch), and a lane read with the lock as before::

      -  assign take_lr = init_done & ~lw_req & lr_ok;
      -  assign take_op = init_done & ~lw_req & ~lr_ok & op_write;
      +  assign lr_win = lr_ok & (lr_rmw | ~(op_write | eq_ok));
      +  assign take_lr = init_done & ~lw_req & lr_win;
      +  assign take_op = init_done & ~lw_req & ~lr_win & op_write;

  with ``lr_win`` for ``lr_ok`` in the other four grants and in the address choice.

* Variant C is both. Its enqueues land in the prefetch's cycle, so they pass the lane: phase 3
  ends at all five seeds, and the whole workload run passes. But the lane then waits for its
  prefetch, and that costs the one-busy-port cases the target:

================== ========= ========= ============== ==========
case               perf-3    perf-4 A  perf-5 B       perf-6 C
================== ========= ========= ============== ==========
one_cell_one_l4    6.000     6.000     6.000          7.142
one_cell_l8        6.000     6.000     6.000          7.240
other ten cases    6.000     6.000     6.000          6.000
key_l4             652       655       652            655
workload, phase 1  6.00 x5   6.00 x5   6.01, 6.00 x4  6.00 x5
================== ========= ========= ============== ==========

In probe-5 port 0 runs at 6.2 cycles a cell, which is why its cells build up. The phase can
therefore pass with the lane at six cycles only if port 0's enqueues run faster than one per
frame, which needs a second operation in flight in the pipeline: a second set of request
registers (queue, cells, first and last cell, fields, quantum, key: 78 bits) and of read data or
write-back registers (119 bits) in each of the eight ports. As scan flops (SDFHx1, 0.3645 um2)
that is about 1,580 flops and 580 um2 before any multiplexer, against 133 um2 left below the
specification's utilization ceiling of 63% (62.86% of 95,224 um2 of core in whole-8); 119 bits
alone would be 350 um2. That is an estimate from the register count, not a synthesis. None of the
three variants is in rtl/, and no synthesis or layout was run on them.

SET_QUEUE among drops, enqueues onto the visited queue and short visits (perf-7 to perf-12)
============================================================================================

Seven rows joined the lane throughput bench (``make perf``):

* ``set_queue_flood_l4`` and ``_l8``: after SET_LIMIT 1 on port 4, one-beat data packets of port 4
  with ``ing_valid`` held high, so each is dropped at its first beat, and among them 64 SET_QUEUE
  and 16 GET_QUEUE or GET_PORT tries on queue 9, also with two- and three-beat packets and idle
  cycles. The figure is the longest SET_QUEUE wait from its beat to its answer, held to the
  row's ``+bound`` (100 cycles, the interface's bound).
* ``ring_one_ports07_l8`` and ``ring_many_ports07_l8``: ports 0 to 2 busy at ``LANES`` = 8, 32-byte
  packets over 128 queues, one or one to four packets a queue, each new packet for a queue half the
  ring away from the queue being sent. ``ring_many_ports05_l4`` is the latter with ports 0 and 2
  busy at ``LANES`` = 4, one busy port a lane.
* ``last_100B_ports05_l4`` and ``last_100B_ports01_l8``: 100-byte packets on queues 0 and 1 of the
  busy ports, each new packet for the queue of the packet last sent, so enqueues land on the
  visited queue.

The new rows keep the bench's largest frame. With ``frame_bytes`` at its reset value a frame cut
falls inside every window, and its extra slot alone gives 6.0015 on ``ring_one``.

============================ ======= ======= ======= ======= ======= =======
row                          perf-7  perf-8  perf-9  perf-10 perf-11 perf-12
============================ ======= ======= ======= ======= ======= =======
set_queue_flood_l4, _l8      2,030   10      14      10      10      14
ring_one_ports07_l8          6.000   6.000   6.000   6.000   6.000   6.000
ring_many_ports07_l8         6.132   6.132   6.132   6.158 b 6.850   6.001
ring_many_ports05_l4         6.129   6.129   6.129   6.127   6.832   6.001
last_100B_ports05_l4         6.516   6.516   6.000   6.000   6.609   6.000
last_100B_ports01_l8         6.857   6.857   6.000   6.000   7.036   6.000
the twelve earlier rows      6.000   6.000   6.000   6.000   a       6.000
key_l4 packets checked       639     639     626     635     639     626
workload, phase 1, seeds 1-5 6.00    6.00    6.00    6.00    6.02    6.00
============================ ======= ======= ======= ======= ======= =======

a: many_100B_both_l4 6.014, many_100B_one_l4 6.061, many_32B_one_l4 6.063, many_100B_l8 6.061,
many_32B_l8 6.062. b: the run also ran out of backlog (port 2 held 15 cells at 24,017 ns).

* perf-7 is release 1.2's RTL (commit 0bc2077) with the new rows. Every SET_QUEUE of the flood
  waited until the flood stopped, ten bounds after its beat; GET_QUEUE and GET_PORT were answered
  within 14 cycles. The queue-state arbiter served configuration last, with one ENQ, DROP or
  SET_QUEUE in flight a port, and the next DROP was requested in the very cycle in which the
  operation in flight ended. ``ring_one`` gave 6.000 here, with three lanes busy and with each of
  four sets of three ports.
* perf-8 is commit 6f012c2 with the new rows: a SET_QUEUE whose queue is free goes ahead of ENQ and
  DROP, and the fragmenter-command hold check of dqe_lane is stated per port.
* perf-9 is commit ab6402e. An ENQ or SET_QUEUE onto the queue that the lane holds now rides on
  the lane's write-back (doc/spec.rst, Queue-state pipeline). Before it, the ENQ waited for the
  end of the visit, the visit drained the queue, and the lane stood until the ENQ had written and
  the queue was fetched again. The flood's longest wait rose from 10 to 14 cycles because a
  SET_QUEUE is now answered after its write-back. The key case answered its SET_QUEUEs onto the
  visited queue 7 to 20 cycles after their beats.
* perf-13 is commit 6a81c52, where the riding operation is applied to the lane's read of the queue
  instead of being merged into its write-back, because that merge cost the layout its clock skew
  (runs/route.rst, flow12-7). Every figure equals perf-9's, except 632 packets checked in the key
  case, whose SET_QUEUEs onto the visited queue were answered 9 to 20 cycles after their beats.
* perf-10 to perf-12 tried to speed up the prefetcher for ``ring_many``, where the lane waited for
  its next entry in 2.3% of the cycles of lane 0, mostly while the head entry's second word was
  being fetched. None is in rtl/.

  - perf-10 (with an earlier form of the ride that carried ENQ only) split the prefetcher into a
    queue-state stage and a descriptor-word stage, so that the next entry's read is made while the
    words of the last are fetched, and showed an entry in the cycle after a pop. It gave 6.127 at
    ``LANES`` = 4, and its ``LANES`` = 8 run ran out of backlog. Synthesis counted 22,050 um2 of
    standard cells against 21,906 without it (+144). Without the ride it also failed
    ``many_32B_l8``, whose feeder then enqueued onto the visited queue.
  - perf-11 (on commit 6f012c2's logic) marked an entry ready after its head word, leaving the
    second word to the lane's own look-ahead. Every many-packet row slowed.
  - perf-12 gave the prefetcher a third entry. Synthesis counted 22,432 um2 against 21,969 for
    commit ab6402e (+463), which the utilization ceiling does not leave, since release 1.2's
    layout left about 133 um2 below 63% (runs/route.rst).

  Both ``ring_many`` rows therefore stand in tests/perf/open.txt with their perf-9 figures.
* perf-14 is commit 6ffacd6, where the riding operations are taken out again (commit da1479d),
  because every routed layout with them exceeded the utilization ceiling (runs/route.rst, flow12-7
  to flow12-9). Every figure equals perf-8's: the flood rows 10 cycles, the key case 639 packets
  with its SET_QUEUEs answered 5 to 36 cycles after their beats, ``ring_many`` 6.132 and 6.129, and
  ``last_100B`` 6.516 and 6.857. tests/perf/open.txt lists these four rows, so ``make perf`` passes
  with them open.

A case of packets of 1 to 4 bytes with enqueues going on, at ``LANES`` = 4 with both ports busy,
PON clocks of 6.40 and 6.46 ns, 16,384-byte frames and at least 8 admitted packets waiting on the
judged port, gave 1.000 byte a cycle for the worst port in each trial on release 1.2's RTL, so the
cost of the head-word refetch was not seen there. That bench was not committed.

Ingress of one-beat packets over eight ports (perf-15)
======================================================

perf-15 is the lane throughput bench's one-cell case with every port busy at ``LANES`` = 8
(``+case=one_cell +busy=all``, the bank grant probe's setting, which is no row of cases.txt) at
commit 63f139d, run by hand: the feeder sends one-beat packets of 1 to 32 bytes to the eight ports in
turn. Ingress took 40,007 beats in 55,072 cycles of open windows, 0.726 a cycle, and waited on
``ing_ready`` in 15,065 of them, and every lane gave 11.00 cycles a cell, since the enqueues cannot
keep eight lanes busy. Packets of 1 to 4 bytes make one 12-byte XGEM frame each, so one-beat packets
at that rate carry 1.09 bytes a cycle to each port, about 92% of the 1.185 that the line rate needs.
The same case at ``LANES`` = 4 with both ports of each lane busy took 20,002 beats in 30,003 cycles
and gave 6.000.

Window rows, riding enqueues, three prefetch entries and the last link write (perf-16, perf-17)
===============================================================================================

Twelve rows joined the lane throughput bench, measured as the specification's throughput figure
defines it: both PON clocks at the core period, busy framers taking every word, the other framers a
word in a cycle with a chance of 0.148, ``frame_bytes`` at its reset value and SET_LIMIT 2,048. After
600 cycles of traffic, a window of 6,000 cycles is divided by the whole cells that left the busy ports
of each lane, and a busy port with fewer than four packets waiting in the window fails the run.

* ``short_visit_one_ports012_l8``: ``LANES`` = 8, ports 0 to 2 busy, one 32-byte packet on each of
  the 128 queues, each new packet for queue (s + 64 + r) mod 128 if that queue holds none.
* ``short_visit_four_*``: the same with each queue kept at one to four packets, at ``LANES`` = 8 and
  at ``LANES`` = 4 with ports 0 and 2 busy.
* ``last_queue_*``: 100-byte packets, 4 to 12 preloaded on queues 0 and 1 of each busy port, each
  new packet onto the queue of the port's last sent packet.
* ``tiny_*``: ``LANES`` = 4, PON clocks at 155.52 MHz, 16,384-byte frames, one-beat packets of 1 to
  4 bytes on eight queues a port, ``ing_valid`` always high, the worst port's bytes a cycle held to
  at least 1.0. ``tiny_short_*`` offer a port's packet only while it has fewer than 12 (or 16)
  packets waiting, and its refetch rows count the cycles in which a cell step waits on a refetch,
  from the framers' start, held to 0. That count reads the lane's internals.

perf-16 ran the new rows on the RTL of release 1.2 (commit 1f1297d), perf-17 the whole bench at
commit f43ba0b (``make perf``, the refetch rows at commit ccd75ca).

==================================== ============== ==============
row                                  perf-16        perf-17
==================================== ============== ==============
short_visit_one_ports012_l8, s1 s2   6.000 6.000    6.000 6.000
short_visit_four_ports012_l8, s1 s2  6.296 6.283    6.006 6.006
short_visit_four_ports02_l4, s1 s2   6.250 6.283    6.061 6.054
last_queue_ports02_l4, s1 s2         a              6.000 6.012
last_queue_ports0_l8, s1 s2          6.224 6.224    6.000 6.000
tiny_1to4B_l4, bytes a cycle         1.000          1.000 b
tiny_short_1to4B_l4, bytes a cycle   1.000          1.000
tiny_short_refetch_l4, hold of 12    28             0
tiny_fall_refetch_l4, hold of 16     94             0
ring_many_ports07_l8                 6.132          6.000
ring_many_ports05_l4                 6.129          6.001
last_100B_ports05_l4, _ports01_l8    6.516 6.857    6.000 6.000
the 13 other lane rows               not run        6.000
key_l4, packets checked              not run        632
set_queue_flood_l4, _l8 (cycles)     not run        14 14
workload, phase 1, seeds 1-5         not run        6.00
==================================== ============== ==============

a: both seeds ran out of waiting packets early in the window (two or three left), because every
enqueue waited behind the one held at the visited queue's lock. b: with enqueues onto the queue being
sent no longer holding ingress back, ingress takes about 0.73 such packets a cycle against the 0.667
that the lanes send, so the pool runs down to 64 free cells and ingress drops about 540 packets a
port, as specified. The bench takes each drop off its expected order (``make perf-drop-bad`` shows it
catching a drop left out).

The report's figures for the window rows were 6.05 to 6.07 for one packet a queue, which perf-16 does
not reproduce (6.000 on both seeds and four variants of the traffic rule), and 0.974 to 0.976 byte a
cycle with 1- to 4-byte packets, also not reproduced. On release 1.2's RTL the refetch stalls of the
tiny traffic came only while the backlog fell, 75 to 77 cycles a lane in the plain tiny run, none in
the window after it, so the refetch rows count from the framers' start.

The changes of perf-17:

* Commit e421d0c brought back the riding ENQ and SET_QUEUE of commit a3c707f, and replaced the
  queue-state lock vector by two lock registers a port. Synthesis gave 20,884 um2 of standard cells
  with the next commit's search change (run w3), against 21,838 without the ride and 22,054 with it
  at a3c707f, so the ride now fits under the utilization ceiling.
* Commit 040708b gave the prefetcher a third entry (21,426 um2 of standard cells in synthesis, run
  w5) and let every word taken from tail fields take its next cell from the port's last link write.
  The first form of that let the look-ahead read the descriptor of a cell that had just become the
  tail, which the tiny rows caught as a data error and the lane's new check as a cell step past the
  tail. The look-ahead now waits for the next read of the queue after such a link.
* Commit f43ba0b closed the hang that the pipeline model found (design review, W-37).

Still above 6.0, and listed in tests/perf/open.txt: at ``LANES`` = 8 the short visits (6.006), where
an ENQ linked behind a prefetched queue's only packet leaves the second packet's word one cycle late
in 2 of about 1,000 slots; at ``LANES`` = 4 with one busy port the short visits (6.054, 6.061), one
enqueue window (6.012) and the ring (6.001), where the lane's fragmenter was busy in 97.7% of the
cycles of lane 0 (3,651 words for the busy port and 675 idle-frame words for the other in 4,428
cycles of short_visit_four_ports02_l4_s1) and the busy port's slots waited for one of the three
command entries in 28 of 779 slot ends. Showing a port without room to the fragmenter was not the
cause: keeping such a port off changed nothing, and the change was not kept. With 1- to 4-byte
packets held at 13 a port, 3 refetch-stall cycles remain over the run, each an ENQ riding on the read
that opens the visit, whose link arrives one cycle after the cell step.

Ten windows, free slots, the idle frame writer and four prefetch entries (perf-18)
==================================================================================

Eighteen rows measure the window cases over ten consecutive windows of 6,000 cycles from 600 cycles
after the framers' start (``+windows=10``). A lane is judged in a window only if each of its busy
ports had at least 16 accepted packets waiting all through it, and the row's figure is the worst
judged window. Eighteen more rows run the same traffic with ``+free_slots`` and count, in each lane's
judged windows, the cycles in which the lane had a free slot and started none, held to 0. That count
reads the lane's internals, as the refetch rows do. The rows are case 1, ``last_queue`` at ``LANES`` =
8 with port 0 busy and at ``LANES`` = 4 with ports 0 and 2 busy; case 2, ``short_visit`` with one to
four packets a queue at ``LANES`` = 4; and case 3, ``short_visit`` with one packet a queue at
``LANES`` = 8, ports 0 to 2 busy, and with one to four at seeds 1 and 2.

The earlier figures are the rows on the RTL of commit 3e4b43e, which is f43ba0b's. perf-18 is
``make perf`` at commit 642f8a0 (76 rows, 0 failures with the rows of tests/perf/open.txt).

===================================== ============================ ============================
row                                   before (cycles a cell; free) perf-18
===================================== ============================ ============================
last_queue_ports0_l8_w10, s1 to s4    6.006 each; 0                6.006 each; 0
last_queue_ports02_l4_w10, s1 to s4   6.018 6.018 6.018 6.024;     6.000 each; 0
                                      96 101 91 117
short_visit_four_ports02_l4_w10       6.073 6.079 6.079 6.079;     6.006 each; 0
                                      1,082 1,093 912 1,005
short_visit_one_ports012_l8_w10       6.006 each; 0                6.006 each; 0
short_visit_four_ports012_l8_w10, s1  6.006; 20                    6.000; 0
short_visit_four_ports012_l8_w10, s2  6.012; 37                    6.006; 1
short_visit_four_ports012_l8, s1 s2   6.006 6.006 (perf-17)        6.000 6.000
short_visit_four_ports02_l4, s1 s2    6.061 6.054 (perf-17)        6.000 6.000
last_queue_ports02_l4_s2              6.012 (perf-17)              6.000
ring_many_ports05_l4                  6.001 (perf-17)              6.000
tiny rows, refetch rows               1.000, 0 (perf-17)           1.000, 0
the other rows                        as perf-17                   as perf-17
===================================== ============================ ============================

Every window that reads 6.006 in perf-18 holds a PON frame end. The cell cut across it is read again
in the next frame, so one slot carries no whole cell and the window gives 999 cells, with no free
slot left unused (design review, W-38). These 13 rows are listed in tests/perf/open.txt, as is the
one free cycle of short_visit_four_ports012_l8_free_s2 (W-40).

The changes of perf-18:

* Commit 30df0ee gave the fragmenter an idle frame writer per port. With one busy port a lane at
  ``LANES`` = 4 the command path had written the idle port's idle frames too, in 98% of the cycles,
  and the busy port's slots waited for a command entry. Synthesis gave 21,462 um2 of standard cells.
  A fourth command entry with three untaken commands a port, tried first, left 6.010 to 6.015 in the
  short-visit rows over 60,000 cycles and was not kept.
* Commit b3fde74 gave the prefetcher a fourth entry and keeps a queue that the lane has just left
  out of the search for two cycles, until its active bit clears (22,152 um2). With the fourth entry
  alone the stale bit made the prefetcher read the left queue, find it empty and then wait at the
  held visit queue, and one port of a lane got fewer slots than the other (0.939 byte a cycle in
  tiny_short_1to4B_l4).
* Commit 0f2d62c takes the next entry in the cycle that completes the last one (22,222 um2).

Tried and not kept: a search that leaves the held visit queue out, which met every row but cost
about 240 um2 more, beyond the utilization ceiling; fuller forms that also handed the prefetched
queue's tail to the lane at a queue switch and carried the new tail in the link record, one of them
with its queue-state reads running ahead of its descriptor reads (1,300 to 1,450 um2 more), which met
every row but ring_many_ports07_l8. There the port's enqueues, which run at the lane's rate with
one-cell packets, fell behind and the bench's backlog ran out, as it does at seeds 3, 4 and 6 of a
copy of that row on the RTL of commit 30df0ee. Handing over the tail cell alone left 6 to 38
free-slot cycles in five rows, since the look-ahead then took the descriptor port from the
prefetcher.

Case 1's slow stretches at ``LANES`` = 8 (6.006 to 6.122 in the report) did not show in the bench:
a copy of the bench with one window of 60,000 cycles, not kept, gave 6.001 at seeds 1 to 40, at
offer delays of 0 to 6 cycles and at ceilings of 64 to 128 cells a port, with no cycle in which the
cell step moved the head before its look-ahead word had arrived. The one such cycle found is W-40,
in a case-3 row.

The early read of the queue-state pipeline (probe-7, perf-19)
=============================================================

The workload run's third phase needs port 0 to build up 84 cells while its lane sends one-cell
visits at six cycles a cell. With one ENQ, DROP or SET_QUEUE in flight a port, the enqueues settled
at the lane's rate (probe-1), so the backlog never built up. The queue-state pipeline now reads the
ENQ that waits at the head of ingress while another operation is in flight, and that ENQ follows in
the cycle of the operation's write grant, with its row from stage 1, from the macro output, or from
the read register that lane and configuration reads load (doc/spec.rst, Queue-state pipeline). The
early read locks its queue against the lane's read-modify-write reads. A follower clears the last
link write as an operation's read does.

Runs on the files of commit 08a85df, ``LANES`` = 4 unless a row says otherwise:

* probe-7 is ``make perf-probe`` at seeds 1 to 5. The probe now counts enqueues by their grants, so
  that a follower counts once, and early reads apart. The phase ends at all five seeds after 18,864
  to 18,924 cycles with its 200 pairs, and port 0 holds 107 to 114 cells once its first 4,000
  cycles are over (81 to 86 in probe-1). The testbench's own check of every run passes.
* perf-19 is ``make perf``, 77 rows: every row meets its limit or bound except the 13 ten-window
  rows of the frame-end cut (W-38), listed as before. The five workload rows pass, so their lines
  left tests/perf/known_failures.txt. The free-slot row short_visit_four_ports012_l8_free_s2
  reads 0 and left tests/perf/open.txt (W-40).
* The new row accept_one_cell_port0_l4_s1 offers port 0 one-cell packets of 1 to 32 bytes, each
  for a queue without a packet, with port 1 idle so that every slot of lane 0 is port 0's. Offers
  pause at 96 waiting packets and resume at 24. The figure is the mean gap between packets taken
  back to back at the pins over 6,000 cycles, held to 5.0 cycles; the lane figure of the same
  window is held to 6.0. ``make perf-accept-bad`` runs it with a slow framer, too few queues and
  two busy ports, where each run must stop on its own line.

============================================ ================= =================
figure                                       before (2009cef)  08a85df
============================================ ================= =================
accept_one_cell_port0_l4_s1, cycles a packet 5.995             3.998
its lane, cycles a cell                      6.000             6.000
workload, third phase, pairs run             0 to 35           200 at seeds 1-5
workload, port 0 held after 4,000 cycles     81 to 86          107 to 114
short_visit_four_ports012_l8_free_s2         1 cycle           0
the other rows                               as perf-18        as perf-18
============================================ ================= =================

Seen in probe-7 and listed (design review, W-41): port 0 gets a cell every 5.999 to 6.002 cycles at
seeds 1 and 2 but every 6.009 to 6.015 at seeds 3 to 5. At seed 3 lane 0 always started in a free
slot, and its cell step waited 22 cycles of 14,880 on descriptor refetches, against none in
110,000 cycles of the same phase on the RTL before. Its read-modify-write reads waited on a lock in
15 cycles, none of them on an early read's lock. A form that kept the last link shown until the
third cycle after a follower's write grant, with its own link cell register, waited 11 and 12
cycles at seeds 3 and 4, and was not kept for its area. The bench's rows show no refetch stall.

The stalls at seed 3 come in 17 episodes over the whole phase, most of them about 1,240 cycles
apart. The first, at cycle 13,332 of the run, was traced with a probe of port 0's pipeline and lane
0 (not kept): queue 6's ENQ read at 13,278 had its link from cell 103 to 1,315 granted at 13,281,
the lane's prefetch read of queue 6 was granted at 13,282, and the ENQ's write at 13,283 took a
follower, whose row from the read register ended the last link at 13,284. The prefetch data arrived
at 13,285 showing 103 as head and tail, so the prefetched word of 103 had no next cell, and at the
visit's cell step at 13,332 the lane waited for its refetch.

Tried and not kept: computing every operation's write-back from the read register, one cycle
later, without the choice between the macro output and the read register. It saved 21 um2 of
synthesized area, and ring_one_ports07_l8, ring_many_ports07_l8 and the ten short_visit_one rows
ran out of backlog or slowed to 6.012, because every enqueue took a cycle longer.

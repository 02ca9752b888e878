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

Mutant check
============

The sign-off mutant check ran on commit 6536aaa with all eleven testbench runs passing (12.7 minutes
at four cores). It caught 23 of the 30 mutants drawn over all modules (76.7%, against a bar of 85%)
and passed the 20 drawn in control logic. The check now runs in continuous integration.

.. list-table:: Survivors
   :header-rows: 1

   * - mutant
     - place
     - what it changes
   * - 0 (all)
     - dqe_bank, write grant
     - bank 4 grants an ingress write in a cycle that a lane read also takes
   * - 3, 27 (all)
     - dqe_lane_prefetch, round-robin search
     - lane 3's search for port 7 picks the wrong next queue for some bitmaps
   * - 26 (all)
     - dqe_lane_prefetch, wrap of the search
     - lane 0's search for port 0 wraps wrongly
   * - 9 (all)
     - dqe_sram_256x128, chip enable
     - bank 5's low payload macro reads in every cycle
   * - 18, 25 (all); 97 (control)
     - dqe_link, round-robin picks
     - fairness of descriptor reads, link writes to bank 6 and frees; the order of service changes
   * - 105 (control)
     - dqe_port_fifo, write-pointer clear
     - port 6 clears its write pointer on port 0's write reset
   * - 107 (control)
     - dqe_cfg, limit hold
     - data first beats no longer wait after a SET_LIMIT

Better tests
------------

The drr run now checks the exact round-robin order against the model on ports 0, 2, 5 and 7, with
all 128 queues of ports 0 and 7 active so that the search wraps and starts from every position, and
visits that end on the deficit; the admission run sends each packet directly behind the SET_LIMIT
that decides it. On commit ba57956 the check caught 26 of 30 over all modules (bar 26) and passed in
control logic, so the pending row was removed. Mutants 3, 26 and 27 (the prefetcher's search) and
107 (the limit hold) are now caught.

.. list-table:: Survivors left at ba57956
   :header-rows: 1

   * - mutant
     - why no run fails
   * - 0 (all)
     - when bank 4's write wins, the lane read of that cycle is not granted and is retried, so only timing changes
   * - 9 (all)
     - the extra reads of bank 5's low macro are never used, since its read register is taken only with a valid read
   * - 18 (all), 25 (all), 97 (control)
     - only the order of service among requesters changes, and the other branch of each pick still serves a lone requester
   * - 105 (control)
     - port 6's write pointer is cleared about two PON cycles late after a core reset; no run resets the core with port 6 in mid-traffic at that moment (a weakness of the reset run, listed)

Core reset behind a full port FIFO
----------------------------------

Mutant 105 shows only when quad b leaves its core reset one PON cycle before it can see the cleared
write pointer, and only if the stale pointer then lets the read side walk onto a flagged word. The
reset_core run now ends with one more core reset for this. A misaligned frame start restarts port 6,
whose framer then stops, so the FIFO fills behind the flagged first word of the new frame. The reset
is released in the core cycle that puts a ``clk_pon_b`` edge between the fall of the synchronized
core reset and the next ``clk_core`` edge, which makes it up to one PON period longer than the
minimum. With the mutant the read pointer stops on the flagged word, and the next write fails the
FIFO's overflow assertion. Released at an arbitrary phase, the same reset caught the mutant in one of
seven trials.

At the bench of this change the check caught 26 of 30 over all modules and 19 of 20 in control logic
(11 minutes at four cores). Mutant 105 is caught by reset_core. The survivors left are 0, 9, 18, 25
and 97, for the reasons given above.

Reads of unwritten payload rows
-------------------------------

Every payload read is a lane read of a queued cell, and that cell's write is granted before its
enqueue. The payload SRAM model now fails the run on a read of a row that has not been written since
the start. It skips its first 16 clock edges, because the bank's chip enable register has no reset.
With mutant 9 applied by hand to a copy of the RTL, all twelve runs fail 16 ns in, on a read of row 0
by the low macro of bank 5. The bench took 97 s for its twelve runs, against 95 s before.

On commit 7c2e5a8 the check caught 27 of 30 mutants over all modules and 19 of 20 in control logic
(9.5 minutes at four cores). Mutant 9 is caught by the config run. The four survivors change only
when a port of a bank serves its requesters.

The model is also read by the scan shift runs and by sign-off's gate-level simulation. On route-11's
netlists of commit c153223 with this model, ``signoff run --only gatesim`` passed 24 of 24 (21
minutes at three cores), and the scan shift on the routed netlist and the hold step's scan shift
with FF delays passed, with the cut chain, the lockup latch of the wrong phase and the late-clocked
hop each failing as before.

.. list-table:: Survivors left at 7c2e5a8
   :header-rows: 1

   * - mutant
     - what it changes
     - why no run fails
   * - 0 (all)
     - bank 4 grants an ingress write in a cycle in which a lane asks to read another row
     - the lane read follows one cycle later, and neither the ports nor the macro pins show that it was waiting
   * - 18 (all)
     - a descriptor port's round-robin pick among the lanes grants none of them, and the lowest lane wins the next cycle
     - descriptor reads run a slot ahead of their cells, so only timing moves, and the wasted cycle reads row 0, which a lane may also read
   * - 25 (all)
     - port 7's link write to bank 6 loses its round-robin turn to lower ports
     - the link write is granted a few cycles later, which no port shows
   * - 97 (control)
     - bank 7 serves the lanes' frees in a fixed order
     - the specification gives no order among frees, so a check that insisted on round-robin would be wrong

The round-robin rules for link writes, descriptor reads and payload reads stand in the
specification, section Link manager and banks, but only the arbiters' requests show whether they are
kept. A checker bound into the SRAM models was tried, and sign-off's design check refused it as a
bench that reaches inside the design. Gatesim also runs the same bench on flat netlists, where no
internal signal keeps its name.

The workload's throughput figure does not separate these mutants from the design either. Runs with
the bench's seed set by hand give the worst lane's cycles a cell below.

.. list-table:: Worst lane in the workload run, cycles a cell
   :header-rows: 1

   * - seed
     - no mutant
     - 0
     - 18
     - 25
     - 97
   * - 1
     - 6.000
     - 6.010
     - 6.010
     - 6.000
     - 6.000
   * - 2
     - 5.999
     - 6.001
     - 5.999
     - 5.999
     - 5.999
   * - 3
     - 6.013
     - 6.026
     - 6.000
     - 6.013
     - 6.013

Mutants 0 and 18 move the figure by no more than the seed does. Note that with seed 3 the design
itself gives 6.013, above the goal of 6.0, while the run that sign-off judges uses seed 1.

Bank port arbitration
---------------------

The mutant check was run again on commit 3ffead8, whose bench is that of 7c2e5a8, with ``signoff run
signoff/melospiza_dqe.toml --only mutants -j 4`` (634 s at four cores). The figures are unchanged::

    PASS  mutants      2 of 2 items passed, 634 s
    all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Its notes name the exact change of each survivor.

.. list-table:: Survivors at 3ffead8
   :header-rows: 1

   * - mutant
     - place
     - change
   * - 0 (all)
     - ``dqe_bank``, line 45, bank 4
     - ``wr_avail`` is stuck at 1 in ``wr_req & wr_avail``. The bank grants the ingress write in a
       cycle in which a lane asks to read another row, so the lane read follows a cycle later and
       the write is never refused.
   * - 18 (all)
     - ``dqe_link``, line 165, descriptor port of bank 3
     - Bit 0 of ``~dr_masked`` is inverted. A pick among lanes above the round-robin pointer grants
       nothing and clears the pointer, so the lowest waiting lane is served one cycle later. The
       wasted cycle reads row 0 for no one.
   * - 25 (all)
     - ``dqe_link``, line 161, link writes to bank 6
     - Port 7's request is left out of the masked set (``lk_hit`` stuck at 0), so port 7 wins only
       when no other port asks.
   * - 97 (control)
     - ``dqe_link``, line 181, bank 7
     - The free pointer moves in every cycle, so the lanes' frees are served in a fixed order.

Each of the first three was applied by hand to a copy of the RTL. The copies give the sign-off
mutants' workload figures exactly (6.010 on lane 2 with mutant 0, on lanes 1 and 3 with mutant 18,
and the design's figures with mutant 25). Lines printed by that copy located every lost cycle.

Mutant 25 can never act. It needs two ports asking for link writes to one bank in the same cycle.
Ingress presents only the head of its enqueue queue, so at most one enqueue is granted in a cycle,
and the link request of an enqueue rises exactly three cycles after that grant. Link writes take a
descriptor port before any other request, so each one is granted in its first cycle. A copy of the
RTL with an assertion that no bank sees two link requests at once passed all twelve runs. A copy
asserting that no link request is made at all failed the collide run, which shows that the assertion
is evaluated. No test can catch this mutant.

Mutants 0 and 18 meet their condition in every run. The table counts, in the design, the ingress
writes of bank 4 that met a lane read of another row, and the cycles in which bank 3's descriptor
port would have granted nothing with mutant 18.

.. list-table:: Conditions of mutants 0 and 18 in the design's runs
   :header-rows: 1

   * - run
     - bank 4 write meets a lane read
     - bank 3 pick above the pointer
     - four lanes ask one bank
   * - workload
     - 42
     - 372
     - 5
   * - workload, line_rate
     - 9
     - 170
     - 0
   * - config
     - 1
     - 44
     - 0
   * - frag
     - 0
     - 41
     - 0
   * - collide
     - 121
     - 632
     - 0
   * - drr
     - 0
     - 95
     - 0
   * - stall
     - 17
     - 278
     - 0
   * - align
     - 40
     - 342
     - 0
   * - admission
     - 7
     - 110
     - 0
   * - reset_core
     - 34
     - 242
     - 0
   * - reset_pon
     - 36
     - 445
     - 0
   * - reset_all
     - 55
     - 334
     - 0

The delay of one cycle never reaches the ports. A slot needs its payload grant by its cycle 3, so
that the cell step in cycle 4 sees the request cleared, and round robin among four lanes leaves a
read at most three cycles of waiting. The write that mutant 0 lets in therefore stretches a slot
only when all four lanes ask bank 4 in that very cycle. In the twelve runs four lanes met at one
bank five times, never at bank 4. Descriptor reads run up to two words ahead of the head cell, and
the prefetcher reads the next queue during the visit before, so the extra cycle of mutant 18 is
absorbed the same way. Note that the specification, section Slot schedule, allows a bank grant as
late as cycle 4. In the RTL the cell step reads the registered request, so a grant in cycle 4 would
cost one cycle. That was read from the RTL and not seen in a run.

In the workload run each of the two mutants loses about nine cycles on one or two lanes. In every
case the lost cycles are a descriptor refetch followed by its look-ahead read, because the shifted
timing lets a packet link onto a lane's head cell. The design shows the same stretch with the
workload's seed 3 (specification, section Open points), and the specification allows it (section
Slot schedule). A check of the figure would thus judge the traffic's timing, not the arbitration.

The specification fixes the rate of a lane only where no enqueue meets a visit: one cell per six
cycles for visits of three cells or more (section The six-cycle lane loop). A trial run of a copy of
the bench checked that case with every queue loaded while the ports were held, the PON clocks at the
core period, and the cells of each lane counted over 1,500 cycles. Over-long packets, whose cells
are written and then returned by a segment free, kept the banks' write ports busy without an
enqueue. The mutants gave the design's figures, apart from a quarter of a cell at a window's edge.

.. list-table:: Worst lane with loaded queues, cycles a cell
   :header-rows: 1

   * - load of every port
     - design
     - 0
     - 18
   * - 60 queues of one 96-byte packet
     - 6.000
     - 6.000
     - 6.000
   * - the same, over-long packets during the window
     - 6.000
     - 6.000
     - 6.000
   * - 22 queues of one 256-byte packet, over-long packets during the window
     - 6.006
     - 6.006
     - 6.000
   * - 120 queues of one 32-byte packet
     - 7.984
     - 7.984
     - 7.984

The 6.006 is a quarter of a cell that the window's edge cut on one lane, and mutant 18 moved that
edge by a cycle. Since the arbiters' orders reach the ports only through such timing, the bench was
not changed, and no run was added.

One busy port of a lane
-----------------------

The same trial runs found a slower case. When only one port of each lane has traffic, with the other
waiting for its first frame start, the lane sends a cell every seven cycles. With two ports to a
lane, each port owns one of the lane's two command entries, so at the end of a slot the busy port's
entry still holds the command before, and the next slot starts a cycle late.

.. list-table:: Worst lane with loaded queues, cycles a cell
   :header-rows: 1

   * - visit
     - both ports of each lane loaded
     - one port of each lane loaded
   * - one cell (32 bytes)
     - 7.984
     - 19.42
   * - two cells (64 bytes)
     - 5.988
     - 7.619
   * - three cells (96 bytes)
     - 6.000
     - 6.993
   * - eight cells (256 bytes)
     - 6.000
     - 7.009

At line rate a port needs a cell about every 27 core cycles, so none of these limits a port. The
figures matter where a lane drains a backlog on one port, and they are not in the specification's
open points.

.. list-table:: Survivors left at 3ffead8
   :header-rows: 1

   * - mutant
     - why no run fails
   * - 0 (all)
     - the lane read follows one cycle later, which the slot absorbs unless all four lanes ask bank
       4 in that cycle, and the spared retry of the write changes only the ingress's timing, for
       which the specification gives no bound
   * - 18 (all)
     - a descriptor read at bank 3 is served one cycle later, which the read-ahead and the
       prefetcher absorb
   * - 25 (all)
     - two link requests never meet, so the round robin among ports never chooses
   * - 97 (control)
     - the specification gives no order among frees

Release 1.2, the runs that pass (mutants-passing-1)
===================================================

Sign-off's mutant check cannot run on release 1.2 either, since every run must pass with no mutant
on. ``make mutants-passing`` runs it on the eleven runs that pass, as for coverage. Run
mutants-passing-1, at commit 04a5391 by hand with files equal to those the target writes, took 902 s
with three jobs:

============ ========= ===================
draw         bar       mutants-passing-1
============ ========= ===================
all          26 of 30  26 of 30
control      14 of 20  18 of 20 (1 more proved equivalent)
============ ========= ===================

The bars are met without the workload run, but with no margin in the draw over all modules. The
survivors are listed misses, each waiting for a better test:

.. list-table:: Survivors of mutants-passing-1
   :header-rows: 1

   * - mutant
     - why no run of the eleven fails
   * - 0 (all)
     - as at release 1.1, a one-cycle delay of bank 4's write that no run times
   * - 4 (all)
     - a prefetch word read may be posted while another descriptor read waits, and none of the
       eleven runs makes that change an output (whether the workload run would is not known)
   * - 18 (all)
     - as at release 1.1, a descriptor read at bank 3 one cycle later
   * - 27 (all)
     - release 1.1's mutant 25 under a new number: two link requests never meet
   * - 97 (control)
     - as at release 1.1, no order among frees is specified
   * - 110 (control)
     - lane 1's shown command port keeps its value through a reset, which changes only which
       port's command the fragmenter is offered first after the reset

Release 1.2 with the riding operations (mutants-passing-2)
==========================================================

Run mutants-passing-2 is ``make mutants-passing`` at commit 2bf6ba6 (634 s at four jobs), on the
eleven runs that pass, with the RTL that adds configuration ahead of ENQ and DROP, the riding ENQ and
SET_QUEUE of dqe_qstate and the per-port command-hold check of dqe_lane:

============ ========= =================== ===================
draw         bar       mutants-passing-1   mutants-passing-2
============ ========= =================== ===================
all          26 of 30  26 of 30            27 of 30
control      14 of 20  18 of 20            18 of 20 (1 more proved equivalent)
============ ========= =================== ===================

The draw changed with the RTL. The survivors are listed misses, each waiting for a better test:

.. list-table:: Survivors of mutants-passing-2
   :header-rows: 1

   * - mutant
     - why no run of the eleven fails
   * - 0 (all)
     - as in mutants-passing-1, a one-cycle delay of bank 4's write that no run times
   * - 18 (all)
     - as in mutants-passing-1, a descriptor read at bank 3 one cycle later
   * - 27 (all)
     - as in mutants-passing-1, two link requests never meet
   * - 97 (control)
     - as in mutants-passing-1, no order among frees is specified
   * - 102 (control)
     - a riding operation of port 2 ends one cycle after the lane's write-back of its queue instead
       of with it, which delays that port's next ENQ, DROP or SET_QUEUE by one cycle and no run
       times it

The run ends ``SIGNOFF FAIL`` only because the pending row for mutants has nothing failing under it
in this copy, as in mutants-passing-1.

Without the riding operations (mutants-passing-3)
=================================================

Run mutants-passing-3 is ``make mutants-passing`` at commit 6ffacd6 (653 s at four jobs), after the
riding operations were taken out again (commit da1479d):

============ ========= =================== =================== ===================
draw         bar       mutants-passing-1   mutants-passing-2   mutants-passing-3
============ ========= =================== =================== ===================
all          26 of 30  26 of 30            27 of 30            26 of 30
control      14 of 20  18 of 20            18 of 20            19 of 20
============ ========= =================== =================== ===================

One more mutant was proved equivalent in the control draw of each run. The survivors are 0, 4, 18
and 27 over all modules and 97 in control logic, each as in mutants-passing-1. The bar over all
modules is met with no margin again.

Riding operations, three prefetch entries and the last link write (mutants-passing-4)
=====================================================================================

Run mutants-passing-4 is ``make mutants-passing`` at commit d0ac9ae, whose RTL is that of commit
f43ba0b (688 s at four jobs): 26 of 30 over all modules, the bar with no margin, and 18 of 20 in
control logic, with one more proved equivalent. The survivors:

* 0 and 18 over all modules and 96 in control logic, as in mutants-passing-1.
* 2: bit 1 of the head pointer of a prefetcher inverted where it picks the second word's valid bit
  of the entry shown to the planner. Why no run sees it was not traced. The lane throughput
  bench's short-visit rows mix queues of one and of several packets, but the mutant check runs only
  the locked testbench.
* 25: the operation lock stuck at 0 in the lock lookup of a riding operation whose queue the lane
  has let go. A riding operation holds no operation lock until its own read is granted, so this
  lookup never sees that lock set, and the mutant is equivalent in function. The checker did not
  prove it so.
* 101 in control logic: the lane write of the riding operation's queue no longer ends the ride in the
  cycle of that write, so the ride ends one cycle later through its registered flag. Only the next
  ENQ of the port waits one cycle longer, which no run measures. The same mutant survived in
  mutants-passing-2.

The run ends ``SIGNOFF FAIL`` only on the pending row, as in mutants-passing-1.

The idle frame writer and four prefetch entries (mutants-passing-5)
===================================================================

Run mutants-passing-5 is ``make mutants-passing`` at commit e197aae, whose RTL is that of commit
0f2d62c (820 s at four jobs): 27 of 30 over all modules and 17 of 20 in control logic. The survivors:

* 0 over all modules and 96 and 101 in control logic, as in mutants-passing-4.
* 19 over all modules: bit 0 of ``~dr_masked`` inverted in the descriptor port's pick of ``dqe_link``,
  the mutant numbered 18 in mutants-passing-1 to mutants-passing-4.
* 26 over all modules: the operation lock stuck at 0 in the lock lookup of a riding operation, the
  mutant numbered 25 in mutants-passing-4, equivalent in function as described there.
* 106 in control logic, new in this draw: the write-side reset inverted in ``wrst & core_rst_seen``
  (``dqe_port_fifo``, line 116) in the logic of port 6's write-pointer clear. Why no run sees it was
  not traced.

The run ends ``SIGNOFF FAIL`` only on the pending row, as in mutants-passing-1.

The early read, every run of the testbench (mutants-6)
======================================================

With the early read of the queue-state pipeline the workload run passes, so sign-off's own mutant
check draws again. Run mutants-6 is the mutants step of a CI run on a clean clone of commit de56a2b
(``make mutants``, 766 s at four jobs): it passed with 28 of 30 mutants caught over all modules
(93.3%, bar 85%) and 17 of 20 in control logic (85%, bar 70%), one more proved equivalent. The
survivors are listed misses, each waiting for a better test:

* 0 over all modules and 101 in control logic, as in mutants-passing-5.
* 18 over all modules: bit 0 of ``~dr_masked`` inverted in the descriptor port's pick of
  ``dqe_link``, the mutant numbered 19 in mutants-passing-5.
* 97 in control logic: ``fr_do[7]`` stuck at 1 as the condition of the update of ``fr_above`` in
  ``dqe_link`` (line 181). Why no run sees it was not traced.
* 106 in control logic: the write-side reset inverted in ``wrst & core_rst_seen`` (``dqe_port_fifo``,
  line 116), as in mutants-passing-5.

===========================
Melospiza-DQE release 1.2
===========================

Release 1.2 builds the layout again with the full flow from the RTL in rtl/, on release 1.1's
floorplan, instead of changing a routed database. Its lane keeps six cycles a cell in 13 of the 17
lane rows of the lane throughput bench; the four others, with one busy port a lane, are open points
(run perf-14). Release 1.2 is not signed off. ``make signoff`` at commit 6ffacd6 (whole-12) built
its layout on the RTL with a SET_QUEUE ahead of ENQ and DROP, which misses the clock skew, insertion
and macro offset targets, and its whole run ended ``SIGNOFF OPEN`` with 23 checks passed and every
open item on the pending list. The testbench's workload run fails in its third phase, so
the release cannot end ``SIGNOFF PASS`` with the locked testbench as it is. Before the two RTL
fixes, whole-9 at commit 076b9f9 met every layout target and ended ``SIGNOFF OPEN``.

What changed
============

RTL:

- Release 1.1's rule moves into rtl/ itself (commit da3c207): configuration holds a GET_QUEUE while
  a SET_QUEUE write-back is outstanding at any port. No patch is applied any more.
- A lane has a pool of three command entries, at ``LANES`` = 4 and 8 alike. An entry holds a command
  that carries a cell until the fragmenter has written the command's last word, because the
  fragmenter reads the cell from the entry and keeps no copy of its own. A port may have two
  commands that the fragmenter has not yet taken, so a busy port's next slot never waits for its
  last command. An idle frame waits in a register of its port. The lane stores as many cells as in
  release 1.1, and synthesis at commit aec4c87 gives 52,288 um2 against 51,897 um2 for the RTL of
  release 1.1.
- Two frees of a lane can wait for the link manager, and a head that advances before its look-ahead
  word has arrived no longer holds the slot (commit a1d9cd0).
- The fragmenter computes the HEC from the lane's command and captures it with the command, so a
  header that starts a command's first word no longer costs a cycle (commit 61368cb).
- The key index rule of the RTL is kept and now stated in the interface description: a new key index
  applies from the queue's next packet start, and every fragment of a packet keeps its first
  fragment's key, also across a frame cut. The reference model already applied this rule.

The specification (sections The six-cycle lane loop, Fragmenter commands and Open points) describes
the lane as it now is.

RTL fixes after whole-9:

- A SET_QUEUE goes ahead of every ENQ and DROP of its port that has not started (commit 4c8e1ff).
  Before, a SET_QUEUE among data packets that were all dropped waited until the data stopped, since
  the next DROP took the port in the very cycle in which the operation in flight ended (design
  review, W-30). The interface now bounds its answer at 100 core cycles for a queue that the lane is
  not sending.
- The lane's fragmenter-command hold check is stated per port (commit 6f012c2). Its earlier form was
  true whatever the lane did at ``LANES`` = 4 (W-33).
- Riding an ENQ or SET_QUEUE onto the queue that the lane holds, on the lane's write-back or on its
  read (commits ab6402e, 6a81c52 and a3c707f), gave 6.000 cycles a cell with enqueues onto the visited
  queue, but every routed layout of it exceeded the utilization ceiling, so it was taken out again
  (commit da1479d). That case and the short visits with one busy port are open points (W-31, W-32).
- The macro clock pins are aimed 2 ps after the mean register arrival instead of 3 ps before it
  (commit 2bf6ba6), since the routed layouts put them 10 to 14 ps earlier than aimed.

Flow and checks:

- ``make route`` runs the full flow from rtl/ on release 1.1's floorplan. The ECO of release 1.1
  (eco/, its make include, its sign-off configuration and the ``eco-*`` and ``signoff-1.0``
  targets) has left the tree. Releases 1.0 and 1.1 are built and checked from their own commits.
- The 40 spare-cell groups of release 1.1 are placed by the flow itself, after global placement and
  before the clock trees (flow/spares.tcl), so that detailed placement legalizes them and the main
  route joins their ties.
- Sign-off's frozen check holds the pins, their order, the outline and the macro places to release
  1.1's floorplan (signoff/floorplan_1_1.def, written by signoff/floorplan_1_1.py from release 1.1's
  layout).
- ``make signoff`` runs the steps route, views, layout-check, scan-check, eq-layout, targets,
  targets-cases, hold, frozen and whole on the flow's layout.
- ``make perf`` runs the lane throughput bench and the testbench's workload at five seeds in CI.

What was run
============

- The lane throughput bench on the RTL of release 1.2 (run perf-3): 6.000 cycles per cell in all
  twelve cases, and 6.00 for the workload at seeds 1 to 5 (worst lanes 6.004, 6.000, 5.999, 5.999
  and 5.999). On the logic of release 1.1, run perf-1 gave 8.08 to 8.49 with one busy port a lane
  and 6.02 and 6.01 at seeds 1 and 2 (Melospiza-DQE design review, W-12 to W-28).
- Sign-off's bench check on the RTL of release 1.2: 17 of its 18 items pass. The workload run fails
  in its third phase on the watchdog, and phases 1 and 2 pass (specification, section Open points).
- The full flow on release 1.1's logic (run flow12-1) and on release 1.2's RTL (flow12-2 to
  flow12-5; run record Clock trees, routing and GDS). flow12-5 is release 1.2's layout: +40.3 ps setup
  and +9.9 ps hold on the flow's extraction, no router marker after the routed ECO stage, 62.86%
  utilization, scan_clk skew 59.4 ps at FF, insertion 372.8 ps at SS, hold buffers 3.81%.
- ``make signoff`` on a clean checkout of 51621a3 (whole-8, 136 minutes): the route rebuilt
  flow12-5 byte for byte; views, layout check, scan shift, routed-netlist proof, target scripts and
  their bad inputs, and the frozen check against release 1.1's floorplan passed. The hold step's
  report and its FF-delay scan shift passed, but the step failed on a bad case that still named
  chain 3, and passed once commit 68525b0 named chain 5. The whole run ended ``SIGNOFF FAIL`` with
  24 checks passed: bench, coverage and mutants open, gatesim's two workload items and the lane goal
  failed, both listed as pending afterwards (sign-off runs record, whole-8). Setup +60.5 ps and
  hold +8.83 ps on sign-off's reading, 264.2 mW, 1.52% drop.
- The enqueue probe in the workload's third phase (``make perf-probe``, runs probe-1 to probe-5,
  Lane throughput record): on release 1.2's RTL port 0's enqueues and cells both run at 6.00 cycles
  in the steady state, so its backlog stays at 81 to 86 cells and the phase runs 0 to 35 of its 200
  pairs in 40,000 cycles; on release 1.1's logic both run at 7.0 to 8.1 cycles and the phase ends.
  Two queue-state variants that enqueue sooner (a write-back from the SRAM output, and enqueues
  ahead of the lane's prefetch) keep the 6.00; both together pass the phase but slow the
  one-busy-port lanes to 7.14 and 7.24 cycles (perf-4 to perf-6). None of them is in rtl/.
- ``make signoff`` of release 1.1 on a clean checkout of b4e4ec7 (whole-10): nine steps passed with
  whole-7's figures; its whole step, killed once for memory when it overlapped release-3, passed
  when run again alone, ``SIGNOFF PASS`` with the lock check's two items.
- Sign-off's lock check on clean checkouts of release 1.1 (b4e4ec7: ``LOCK PASS``, no locked file
  changed) and release 1.0 (c153223: ``LOCK FAIL``, since the testbench and one SRAM model changed
  for release 1.1 after it).
- ``make signoff`` on a clean checkout of 076b9f9 (whole-9, 137 minutes), with all of the pending
  rows: all ten steps passed, the route rebuilt flow12-5 with the same final DEF, and the whole
  run ended ``SIGNOFF OPEN`` with 24 checks passed and bench, coverage, mutants, gatesim and the lane
  goal open, every figure equal to whole-8's (sign-off runs record, whole-9).
- ``signoff run --release`` on whole-9's checkout and build (release-3, 87 minutes): ``SIGNOFF
  FAIL``, 25 checks passed, the record check among them; bench and gatesim failed on the workload
  run, and coverage, mutants and the lane goal could not be judged, because the release bars take no
  pending row.
- Coverage and mutants on the eleven runs that pass (coverage-passing-1, mutants-passing-1): 99.6%
  of lines, 99.15% of branches, 26 of 30 and 18 of 20 mutants.
- CI on clean clones of 51621a3 (17 steps in 38 minutes), 785840e (37 minutes) and 8c47ca3 (34
  minutes), each passing all 17 steps.

- The lane throughput bench with seven new rows (runs perf-7 to perf-14): the SET_QUEUE among
  dropped packets (2,030 cycles and more before 4c8e1ff, 10 after), one busy port a lane with short
  visits (6.132 and 6.129, open) and with enqueues onto the visited queue (6.516 and 6.857, open),
  and three prefetcher trials for the short visits, none kept.
- ``make perf-probe`` on the riding RTL (probe-6): the third phase of the workload stays as in
  probe-1.
- The layouts flow12-6 to flow12-9 (run record Clock trees, routing and GDS): none meets the clock
  skew and insertion targets, and the three with riding operations exceed the utilization ceiling.
- The Murphi models with the arbitration of 4c8e1ff: ``MODEL PASS`` (2,732,640 states on the
  pipeline model). The ride was also modeled, at the write-back and at the read, and passed both
  times before it was taken out.
- Coverage and mutants on the eleven passing runs at commit 2bf6ba6, with the ride
  (coverage-passing-2, mutants-passing-2), and at commit 6ffacd6 without it (coverage-passing-3,
  mutants-passing-3).
- The ingress rate of one-beat packets over eight ports at ``LANES`` = 8 (perf-15): 0.726 a cycle.
- ``make signoff`` on a clean checkout of 6ffacd6 (whole-12, 129 minutes): route, views, layout
  check, scan shift, routed-netlist proof, the target scripts' bad inputs and the frozen check
  passed; the target scripts failed on the clock skew (91.0 ps), insertion (412.4 ps) and macro
  offset (20.5 ps), now listed, and the hold step on its bad case, which passed when run again after
  commit dfc08a0. The whole run ended ``SIGNOFF OPEN`` with 23 checks passed: +35.6 ps setup and
  +7.79 ps hold on sign-off's reading, 263.5 mW, 1.61% drop; bench, coverage, mutants, gatesim and
  the lane goal open as before (sign-off runs record, whole-12).
- CI on a clean clone of 5b69ffb, whose code equals that of 6ffacd6 with the records of this round:
  18 steps in 37 minutes, all passing.

What was not run
================

- The third phase of the workload to its end: 0 to 35 of its 200 SET_QUEUE and GET_QUEUE pairs
  run in its first 40,000 cycles (design review, W-3 and W-29).
- ``make signoff`` of release 1.0 from its own commit: its lock check fails now that the testbench
  is locked (tb/ changed for release 1.1), so it cannot pass; its records stand. Release 1.1's
  ``signoff run --release`` was not repeated.

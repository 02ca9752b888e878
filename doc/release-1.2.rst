===========================
Melospiza-DQE release 1.2
===========================

Release 1.2 builds the layout again with the full flow from the RTL in rtl/, on release 1.1's
floorplan, instead of changing a routed database. Its lane keeps six cycles a cell in every case of
the lane throughput bench (run perf-3). Release 1.2 is not signed off. Its ``make signoff`` run has not been
made, and the layout figures of its RTL are not final.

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
- The full flow on release 1.1's logic (run flow12-1, commit 33d3835, the RTL of commit da3c207),
  with the spare cells placed by the flow: GDS with +2.9 ps setup and +10.4 ps hold on the flow's
  extraction, no router marker, 62.28% utilization and hold buffers at 3.72% of standard-cell area.
  Its layout check, scan shift on the routed netlist, frozen check against release 1.1's floorplan,
  equivalence proof of the routed netlist, floorplan check and early sign-off run pass (run record
  Clock trees, routing and GDS, section flow12-1).

What was not run
================

- The flow on the RTL of release 1.2, so no layout figure of this release is final.
- On flow12-1: the hand-off views, the hold report, the target scripts' bad cases and the whole
  sign-off run.
- Sign-off's coverage and mutant checks, which measure only when every run of the testbench passes.
  They stand in the pending list with the workload run.
- The third phase of the workload, with its SET_QUEUE and GET_QUEUE pairs (design review, W-3 and
  W-29).
- ``make signoff`` on a clean checkout of a release 1.2 commit.

The sign-off figures of release 1.2 will come from that ``make signoff`` run, recorded in the
sign-off runs record and the run table, and the README's table of targets will take them from it.

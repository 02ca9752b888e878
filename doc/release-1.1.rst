===========================
Melospiza-DQE release 1.1
===========================

Release 1.1 is release 1.0's routed layout (route-11) with one functional change and spare cells,
made as an ECO on the routed database so that the closed layout stays where it is. It is commit
b4e4ec7. Its ``make signoff`` run is whole-7 and its release run release-2 (runs/signoff.rst).

What changed
============

- Configuration holds a GET_QUEUE while a SET_QUEUE write-back is outstanding at any port, so that
  a GET_QUEUE after a SET_QUEUE of the same queue shows the new quantum and key whatever the lane
  traffic. Release 1.0 already gave that outcome, because a pending write-back ranks above every
  configuration read, but its documents listed the case as an open point (W-3). The rule now holds
  in configuration itself. The RTL change is eco/rtl.patch, applied to a copy of the frozen RTL.
- The netlist patch (eco/netlist_patch.v, 14 cells) gives one register, ``u_cfg.guard[0]``, its new
  next state. No register is added, and no scan chain or clock tree changes.
- 40 groups of spare cells, one in each 50 um square of standard-cell rows, each of six gates and a
  flop with every input tied low (Melospiza-DQE integration notes, section Spare cells).
- The documents: the specification's and the interface's rule for SET_QUEUE then GET_QUEUE, the
  clock trees as built, the cause of the hold report's port readings, the design review's W-3, and
  a lane with one busy port among the open points.

The ECO, eco/eco.tcl, starts from release 1.0's routed database, which ``make`` rebuilds from the
frozen RTL and flow. It places each new cell in fill beside the logic it joins and moves no cell of
the start. Sign-off's frozen check against route-11 gives 936 cells added (14 of the patch, 280
spare gates and flops, 640 tie cells and 2 buffers of the routed repair), none removed or moved, 2
resized and 780 nets rerouted, with the clock trees (the spare flops excepted), the pins, their
order and the outline unchanged. Setup and hold on the flow's extraction went from +18.5 and +10.1 ps to +18.6 and
+10.1 ps, and on the sign-off extraction stayed at +45.8 and +7.31 ps.

How each release is built
=========================

The targets, files and configurations named in this note (``make signoff-1.0``, ``make eco-route``,
``make eco-views`` and the other ``eco-*`` targets, eco/, tools/eco.mk and
signoff/melospiza_dqe_eco.toml) are those of commit b4e4ec7, as in the table below. Later commits
no longer have them, and each release is now built with ``make signoff`` on a clean checkout of its
own commit (c153223 for release 1.0).

========= ============ ================================================================================
release   commit       build and check
========= ============ ================================================================================
1.0       c153223      ``make signoff-1.0`` (``make route``, then its checks and the whole run of
                       signoff/melospiza_dqe.toml)
1.1       b4e4ec7      ``make signoff`` (``make route``, ``make eco-route``, then the checks and the
                       whole run of signoff/melospiza_dqe_eco.toml)
========= ============ ================================================================================

What was run
============

- ``make signoff`` on a clean checkout of commit b4e4ec7, with an empty build folder (whole-7):
  route-11 again, byte for byte, the ECO to GDS (eco-1 again, byte for byte), ``make eco-views``
  (23,438 comparisons passed, both bad copies failed), the layout check against the pending list
  (both bad copies failed), the scan shift on the routed netlist, the routed netlist's proof against
  the 1.1 RTL, the target scripts and their bad inputs, the hold report with its bad inputs and the
  scan shift with FF delays, and the whole sign-off run with ``--record``. All ten steps passed in
  161 minutes, and the whole run ended ``SIGNOFF PASS melospiza_dqe-eco: 29 passed``, with the frozen
  check, the equivalence with the 1.1 synthesis and RTL, and the gate-level simulation of the twelve
  runs on the ECO's routed netlist among them.
- ``signoff run signoff/melospiza_dqe_eco.toml --release -j 8`` in the same checkout, with the
  pending list empty (release-2): ``SIGNOFF PASS``, 30 checks passed, the frozen and record checks
  among them, with every figure within 2% of runs/signoff.csv.
- The workload run's third phase on the RTL of releases 1.0 and 1.1: it passes on both, and fails on
  an RTL copy with a GET_QUEUE read ranked above the write-back.
- Sign-off's equiv check of release 1.0's routed netlist against the 1.1 synthesis: it fails at
  ``u_cfg.guard[0]`` alone, the register that the patch changes.
- CI (``make ci``) on clean clones: commit b4e4ec7, 16 of 16 steps in 52 minutes beside the
  ``make signoff`` run, and commit 2452aae (the sign-off record), 16 of 16 in 55 minutes beside the
  release run.
- Release 1.0 was not signed off again: ``make route`` rebuilt its layout byte for byte inside
  whole-7, and its own runs whole-6 and release-1 stand.

Listed misses
=============

Sign-off found none. These weaknesses stand in the records, each with its figure:

- Visits of one or two cells cost 8.0 and 6.5 cycles per cell, and the workload with ``+seed=3``
  gives 6.013 on one lane, against the goal of 6.0 that the default seed meets with 6.000.
- A lane with traffic on only one of its ports sends a cell every seven cycles (19.4 for one-cell
  visits), which limits no single port at line rate.
- With ``LANES`` = 4, packets of 1 to 4 bytes give each port 84% of line rate.
- Mutants 0, 18 and 25 of all modules and 97 of the control logic survive the testbench (27 of 30
  and 19 of 20 caught). Mutant 25 can never act, 0 and 18 delay a service by one cycle that the
  slot absorbs, and the specification gives no order among frees (97).
- The hold report reads port outputs below the sign-off run, because the router's timer checks
  hold at an output against the late clock arrival of the budget's reference register and the
  sign-off run against its early arrival (Hold plan and its result, section Port paths against
  the sign-off run).

What was not run
================

- Timing in a capture mode: none is specified, and capture is timed at 100 MHz in ``shift``.
- The SRAM macros have typical views only, so every figure that involves them is an estimate at SS
  and FF.
- The DRC deck checks 200 of the die's 1,000 windows in a draw.
- The scan shift with SDF delays ran at FF only, without on-chip-variation derates.
- The abstract's obstructions were not tried with a router at a top level, and no power or noise
  model was made.
- No metal-only change was tried on the spare cells.

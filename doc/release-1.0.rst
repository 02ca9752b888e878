===========================
Melospiza-DQE release 1.0
===========================

Release 1.0 is the routed block of commit c153223: the RTL frozen at commit d3186ce, the testbench
of commit 3379298 and the flow of commit c54eeb6 (route-11), with the documents and records up to
c153223. Its ``make signoff`` run is whole-6, and its release run release-1 (runs/signoff.rst).

Contents
========

The repository holds the sources and scripts; every view below is built from them and none is
committed.

.. list-table::
   :header-rows: 1

   * - item
     - where it comes from
   * - RTL and testbench
     - rtl/ (frozen at d3186ce), tb/ (as of 3379298)
   * - constraints per mode
     - constraints/func.sdc and constraints/shift.sdc; standalone copies among the views
   * - synthesis, scan, floorplan, power grid, placement, clock tree, routing and ECO scripts
     - tools/ (synthesis script and the layout tool's rules and hooks) and flow/
   * - GDS, abstract (LEF), timing models at SS, TT and FF for func and shift, netlists with and
       without physical cells, parasitics per corner, each mode's SDC, pin order file
     - ``make views`` from the routed layout (doc/integration.rst, Hand-off views)
   * - sign-off configuration and locked limits
     - signoff/; the pending list is empty
   * - run records
     - runs/, with runs/signoff.csv written by the recorded whole run

What was run
============

- ``make signoff`` on a clean checkout of commit c153223, with an empty build folder (whole-6): the
  layout to GDS, ``make views`` (23,438 comparisons passed, both bad copies failed), the layout check
  against the pending list, the scan shift on the routed netlist, the routed netlist's equivalence
  proof, the target scripts and their bad inputs, the hold report with its bad inputs and the scan
  shift with FF delays, and the whole sign-off run with ``--record``. All nine steps passed, and the
  whole run ended ``SIGNOFF PASS`` with 28 checks passed. The runs/signoff.csv that it wrote is the
  committed one.
- ``signoff run signoff/melospiza_dqe.toml --release -j 8`` in the same checkout, with the pending
  list empty (release-1): ``SIGNOFF PASS``, 29 checks passed and the record check among them, with
  every figure within 2% of runs/signoff.csv.
- The kit's DRC deck in the default draw and in two other draws (``--seed 1`` and ``--seed 2``) on
  route-11: no judged marker in any of the three (runs/drc.rst).
- CI (``make ci``) on a clean clone of commit c153223: 14 of 14 steps in 45 minutes, beside the
  ``make signoff`` run.

Listed misses
=============

Sign-off found none. These weaknesses stand in the records, each with its figure:

- Visits of one or two cells cost 8.0 and 6.5 cycles per cell, and the workload with ``+seed=3``
  gives 6.013 on one lane, against the goal of 6.0 that the default seed meets with 6.000
  (the specification, section Open points).
- With ``LANES`` = 4, packets of 1 to 4 bytes give each port 84% of line rate.
- A GET_QUEUE can show the values from before a SET_QUEUE of the same queue when lane reads hold
  back its write-back for more than 15 cycles. Work for release 1.1 found that this case does not
  occur: a pending write-back ranks above every configuration read (record Release 1.1 ECO).
- Five mutants survive the testbench (26 of 30 caught over all modules, 19 of 20 in control logic,
  against bars of 26 and 14). Their reasons are in runs/mutants.rst. A testbench check added after
  the release, at commit 7c2e5a8, catches mutant 9.
- The hold report reads port outputs 6 to 40 ps below the sign-off run at FF and TT with the same
  extraction, and port inputs about 2 ps below. The cause was found after the release: the router's
  timer checks hold at an output against the late clock arrival of the budget's reference register,
  and the sign-off run against its early arrival (runs/hold.rst).
- The planned clk_core trunk and spine were not built. The tree builder's tree meets the insertion
  target with 31 ps to spare (runs/clock.rst).

What was not run
================

- Timing in a capture mode: none is specified, and capture is timed at 100 MHz in ``shift``.
- The SRAM macros have typical views only, so every figure that involves them is an estimate at SS
  and FF (doc/integration.rst).
- The DRC deck checks 200 of the die's 1,000 windows in a draw; three draws cover at most 600.
- The scan shift with SDF delays ran at FF only, without on-chip-variation derates.
- The abstract's obstructions were not tried with a router at a top level, and no power or noise
  model was made.

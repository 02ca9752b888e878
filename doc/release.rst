===========================
Melospiza-DQE release 1.0
===========================

Release 1.0 is the routed block of commit 3ac647d: the RTL frozen at commit d3186ce and the flow of
commit c54eeb6 (route-11), with the documents and records up to 3ac647d.

Contents
========

The repository holds the sources and scripts; every view below is built from them and none is
committed.

.. list-table::
   :header-rows: 1

   * - item
     - where it comes from
   * - RTL and testbench
     - rtl/, tb/ (frozen at d3186ce)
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

- ``make signoff`` on a clean checkout of commit c54eeb6 (the flow of this release): the layout
  to GDS, ``make views`` (23,438 comparisons passed, both bad copies failed), the layout check against
  the pending list, the scan shift on the routed netlist, the routed netlist's equivalence proof, the
  target scripts and their bad inputs, and the hold report. Every step passed but the hold step,
  whose bad SDF no longer failed the scan shift on route-11; the case was replaced at commit caa9178
  and passes on the same layout (runs/hold.rst). The whole sign-off step was cut off by a full disk
  and ran again as ``make whole`` in the same checkout: ``SIGNOFF PASS``, 28 checks passed (whole-5, runs/signoff.rst).
- ``signoff run signoff/melospiza_dqe.toml --release -j 8`` at commit 3ac647d: was still running at the end of the session, with every check reported by then passing.
- The kit's DRC deck in the whole run's default draw and in two other draws (``--seed 1`` and
  ``--seed 2``): no judged marker in any of the three (runs/drc.rst).
- CI (``make ci``) on a clean clone: 14 of 14 steps at commit 909603b in 37 minutes, building route-11 bit for bit.

What was not run
================

- Timing in a capture mode: none is specified, and capture is timed at 100 MHz in ``shift``.
- The SRAM macros have typical views only, so every figure that involves them is an estimate at SS
  and FF (doc/integration.rst).
- The DRC deck checks 200 of the die's 1,000 windows in a draw; three draws cover at most 600.
- The scan shift with SDF delays ran at FF only, without on-chip-variation derates.
- The abstract's obstructions were not tried with a router at a top level, and no power or noise
  model was made.

==============
Sign-off runs
==============

All runs use signoff/melospiza_dqe.toml with two cores (``-j 2``) and three times the default
time-outs. Logs and reports stay in build/signoff/RUN, which is not committed; the lines below are
excerpts.

whole-1, the first whole run
============================

``signoff run signoff/melospiza_dqe.toml -j 2 --out build/signoff/whole1`` on route-1 (layout of
commit 95804de, configuration of commit 315a6d9). The kit's DRC deck checks the GDS in 200 windows,
each about 3.5 minutes and 12.7 GB, so the deck alone needs about 12 hours here. After 2 h 17 min,
with CI, the target scripts and two runs of single groups on the machine as well, the kernel's
out-of-memory killer stopped the run's own process (13 GB). These items had been printed::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    11 of 11 items passed
    FAIL  equiv        5 of 6 items passed
    PASS  placement    4 of 4 items passed
    FAIL  lvs          6 of 7 items passed
    ERROR power        0 of 1 items passed
    ERROR ir           0 of 1 items passed
    PASS  grid         7 of 7 items passed
    FAIL  rtl          4 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     7 of 7 items passed
    FAIL  electrical   6 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  slack        39 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  macros       15 of 15 items passed

Not reached: gatesim, mutants, clocks, sdc, constrained, exceptions, routing, drc, goals, record, levels
and faults. The run wrote no report.json.

Causes, as read from the check folders:

- equiv, rtl, power and ir: one macro clock buffer hung on a net behind a clock gate (route-1 in
  runs/route.rst). The workload on the final netlist failed on port 6's queue keys
  (``ERROR at 2426.990 ns: port 6 queue 20: key 1, expected 0``), so power had no activity and the
  drop no power. The routed netlist of route-2 and of route-5 is proved equal to the RTL, and the
  workload passes on route-5's netlist.
- slack: one path at each corner in func, from the lockup latch of clk_core's tree into a scan input
  in clk_pon_a's (-549 ps at SS). func now bounds these hops by the crossings' wire limit, which the
  early run of route-5 accepts (constrained 19 of 19).
- electrical: slew over the libraries' 320 ps on 130 data pins at SS (19 at FF, 25 at TT) in each
  mode; no capacitance or fanout misses.
- drc: 34 windows finished, each with about 1,300 markers, mostly ``V5.M6.AUX.2``, ``V4.M5.AUX.2``,
  ``V2.M3.AUX.2`` (a via that is not exactly as wide as the metal across it) and ``M4.S.5``,
  ``M5.S.5`` (parallel runs shorter than 44 nm on neighbouring tracks). The router's own checker
  reports none of these.

route-5, timing and layout groups
=================================

``signoff run signoff/melospiza_dqe.toml -D layout=build/flow5 --only timing,layout -j 2`` on the
layout that the committed flow builds, with func as of commit ea4239a::

    PASS  placement    4 of 4      PASS  grid        7 of 7      PASS  macros      15 of 15
    PASS  parasitics   3 of 3      PASS  slack      42 of 42     PASS  corners     11 of 11
    PASS  routing      5 of 5      PASS  constrained 19 of 19    PASS  clocks      16 of 16
    PASS  sdc         25 of 25     N/A   antenna
    FAIL  electrical   6 of 13     FAIL  power        4 of 6     ERROR ir          0 of 1
    FAIL  exceptions   2 of 3
    figures: setup_slack_ns=0.017833 hold_slack_ns=0.006104 die_area_um2=96826 core_area_um2=95224

Setup and hold are met in both modes at every corner. ``lvs`` and ``routing`` on the same layout
(``--only lvs,routing``) pass, 7 of 7 and 5 of 5. What fails:

- electrical: slew over 320 ps on 146 pins at SS, 15 at TT and 9 at FF in each mode (worst
  remap54390/A2, 621 ps), and 49 ports that meet logic with no buffer (the three functional clocks
  among them). Both stand in signoff/pending.
- power and ir: the workload runs the PON clocks at the core period in its first phase, and the check
  takes the clock period over the whole run. The workload itself passes on the routed netlist. Both
  stand in signoff/pending.
- exceptions: the false path on the lockup hops that func then held matched no path. func now bounds
  those hops with the crossings' wire limit, and the early run below passes exceptions (3 of 3).

early-5
=======

``signoff run signoff/melospiza_dqe.toml --early build/flow5/place.def`` after the lockup hops were
bounded: lock, placement, exceptions, constrained (19 of 19) and sdc (25 of 25) pass.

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

drc-5
=====

``signoff run signoff/melospiza_dqe.toml -D layout=build/flow5 --only drc -j 8`` on route-5, alone
on the machine: the deck ran on 200 of the die's 1,000 windows in 17 minutes (each window about half
a gigabyte; whole-1's 3.5 minutes a window came from a machine that other runs shared)::

    OPEN  drc          3 of 4 items passed, 1039 s
            fail rule/V0.M1.AUX.3: 4 of 'V0 must exactly be the same width as M1 along the direction
            perpendicular to the M1 length' at (364.51, 47.38), (325.31, 25.25), (355.73, 24.98) and 1 more
            note: the deck ran on 200 of the die's 1000 windows; --seed draws others
            note: 175351 markers lie in 19 rules that stock blocks break too, and are not judged

The markers that whole-1 counted (the AUX.2 via rules and M4/M5.S.5) are among the rules that stock
blocks break, and are not judged. At each of the four V0.M1.AUX.3 markers the router dropped two
M1-M2 vias 36 nm apart on one pin of an OR2x2, AO21x1 or XOR2x2 cell and joined them with an M1
patch that lies across the cell's own V0. The rule stands in signoff/pending.

power-5
=======

``signoff run signoff/melospiza_dqe.toml -D layout=build/flow5 --only power,ir -j 4`` on route-5,
with the workload run ``+test=workload +line_rate`` (both PON clocks at 6.43 ns from start to end)
and the window from power_from_ns to power_to_ns (2,449.1 to 6,449.1 ns)::

    power 6 of 7, ir 2 of 3: the only failures were the then pending rows for power and ir,
    under which nothing failed any more
    figures: power_mw=264.48 (macros 195.75, internal 160.90, switching 22.24, leakage 5.34,
             clock 18.84) ir_drop_pct=1.53 ir_drop_mv=10.73

The drop is static, with the supplies fed at their 23 pin shapes on M9 each, against 3% per rail.
Macro power is what Liberty and the specification's macro powers give.

whole-2, on route-6 (stopped)
=============================

``signoff run signoff/melospiza_dqe.toml -D layout=build/flow6 -j 8 --out build/signoff/whole2`` on
route-6 (commit 42bb432), alone on the machine but for the route-7 flow. It was stopped after 36
minutes, once route-7 had been built with the fixes for what it had shown, so that the whole run
could be made on route-7. Printed by then::

    PASS  lock, size, design, structure, placement, bench, grid, coverage, equiv, parasitics,
          gatesim (24 of 24), slack (42 of 42), corners, macros, lvs (7 of 7), power, rtl, ir, mutants
    FAIL  crossings    10 of 11: stage 1 of g_port[2].u_fifo.u_wptr_sync.meta[2] feeds
                       g_port[2].u_fifo.u_wptr_sync.q[2] and scan_lockup_1
    OPEN  electrical   6 of 13: slew over 320 ps on 219 pins at SS, 40 at TT, 17 at FF
    OPEN  drc          3 of 4: rule/V0.M1.AUX.3, 5 markers (two at the same places as on route-5)

The crossings failure came from the scan order: a first stage stood last before the lockup latch
where a chain passes from clk_pon_a's tree on. The scan stage now swaps such a flop with the nearest
earlier flop of its tree, and the floorplan check fails on it (seen on route-6's own chain list).

whole-3, the whole run on route-7
=================================

``signoff run signoff/melospiza_dqe.toml -D layout=build/flow7 -j 8 --out build/signoff/whole3`` on
route-7, the layout of commit e6257e1's flow, with the configuration and pending list of commit
8011310; 69 minutes, alone on the machine (about 13 GB for the run itself, up to 30 GB with its
tools). Every check ran::

    PASS  lock 2/2, size 2/2, design 14/14, structure 7/7, placement 4/4, bench 18/18, grid 7/7,
          coverage 7/7, crossings 11/11, equiv 6/6, rtl 7/7, gatesim 24/24, parasitics 3/3,
          slack 42/42, corners 11/11, power 6/6, macros 15/15, ir 2/2, mutants 2/2, lvs 7/7,
          exceptions 3/3, clocks 16/16, constrained 19/19, sdc 25/25, routing 5/5, goals 1/1
    OPEN  electrical   9 of 13: slew over 320 ps on 27 pins at SS and 1 at TT in each mode
                       (worst rebuffer3232/A, 509.8 ps); port buffers pass
    OPEN  drc          3 of 4: rule/V0.M1.AUX.3, 3 markers at (289.77, 46.30), (370.34, 44.41),
                       (323.60, 135.40); 174,557 markers in 17 rules that stock blocks break too
    N/A   rebuilt, frozen, antenna, levels, faults
    ERROR record       runs/signoff.csv has no row for melospiza_dqe: run once with --record
    SIGNOFF FAIL melospiza_dqe (not signed off): 26 passed; failed: record; open: drc, electrical
    figures: setup_slack_ns=0.034729 hold_slack_ns=0.000284 power_mw=265.19 cell_area_um2=27696
             die_area_um2=96826 core_area_um2=95224 synth_cells=1.3799e+05 timed_endpoints=2.0764e+05

Worst paths, setup and hold, in each mode:

- setup func SS +34.7 ps, g_bank[0].u_bank.rd_data[251] to g_lane[0].u_lane.ce_data[251]; shift SS
  +4,476 ps, from scan_lockup_0 into clk_pon_a's tree.
- hold func and shift FF +0.28 ps, g_bank[4].u_bank.sram_addr[6] to the address pin addr_in[6] of
  g_bank[4].u_bank.u_high.u_macro; hold SS +22.1 ps (func) and +21.1 ps (shift), TT +14.6 and +14.5 ps.

The only failure is the record check, which needs a run with --record first; drc and electrical are
open as listed. The macro address hold at FF is met by 0.28 ps only: the flow reads fast-corner hold
5 ps better there than sign-off does.

whole-4, the recorded whole run on route-7
==========================================

``signoff run signoff/melospiza_dqe.toml -D layout=build/flow7 -j 4 --record --out build/signoff/whole4``
on route-7 with the configuration and pending list of commit d0de6b8, beside the CI run of that
commit; 1 h 51 min. runs/signoff.csv is written by this run (``--record``) and is committed as it
came; later runs compare their figures with it::

    PASS  26 checks, as in whole-3 (slack 42/42, clocks 16/16, routing 5/5, lvs 7/7, power 6/6, ...)
    OPEN  electrical   9 of 13: slew over 320 ps on 27 pins at SS and 1 at TT in each mode
    OPEN  drc          3 of 4: rule/V0.M1.AUX.3, the same 3 markers as whole-3
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN melospiza_dqe (not signed off): 26 passed; open: drc, electrical; not applicable:
          frozen, antenna, rebuilt, levels, faults, record

Its figures equal whole-3's. Every failure of the whole run stands in signoff/pending.

drc-d1, signals routed from M2 up
=================================

``signoff run signoff/melospiza_dqe.toml --only drc -D layout=build/exp/d1 -j 4`` on route-7's
placement routed with signals from M2 up (1,790 s, beside flow runs)::

    FAIL  drc          3 of 4 items passed
            fail pending/rule/V0.M1.AUX.3: nothing fails under the pending row
                 melospiza_dqe:drc:rule/V0.M1.AUX.3: remove the row
            note: the deck ran on 200 of the die's 1000 windows; --seed draws others
            note: 176163 markers lie in 14 rules that stock blocks break too, and are not judged

No V0.M1.AUX.3 marker is left, and the row left signoff/pending (runs/drc.rst).

se-8, slack and electrical on route-8
=====================================

``signoff run signoff/melospiza_dqe.toml --only slack,electrical -D layout=build/flow8 -j 4``
(1,248 s)::

    FAIL  electrical   13 of 14: slew and capacitance pass in both modes at SS, TT and FF (worst
                       slew rebuffer4984/A 308.7 ps at SS); the only failure is the pending row
                       melospiza_dqe:electrical:slew/*, under which nothing fails: remove the row
    PASS  slack        42 of 42
    figures: setup_slack_ns=0.009974 hold_slack_ns=0.008143

The slew row left signoff/pending (runs/slew.rst). Hold at sign-off is +8.14 ps against +0.28 ps on
route-7.

sce-10, clocks, slack and electrical on route-10
================================================

``signoff run signoff/melospiza_dqe.toml --only clocks,slack,electrical -D layout=build/flow10 -j 4``
(the clocks check took 2,928 s beside two flow runs)::

    PASS  electrical   13 of 13
    PASS  slack        42 of 42
    FAIL  clocks       14 of 16
            fail slew/func/TT: 110.36 ps (at most 60), g_bank[4].u_bank.rd_data[179]$_DFF_P_/CLK;
                 27 of 39757 pins over
            fail slew/shift/TT: the same
    figures: setup_slack_ns=0.045748 hold_slack_ns=0.004934

The 27 pins are the ones that the clock target's sessions read over 60 ps at TT on route-10, 18 of them
on one leaf (runs/clock.rst). route-11 gives that leaf and one other a second buffer in the ECO, and
the target sessions then read 44.1 ps at the worst register clock pin at TT.

whole-5, make signoff at commit c54eeb6 (route-11)
==================================================

``make signoff`` on a clean clone of commit c54eeb6 (build/ a link to an empty folder, the shared
reference folder read-only beside it), beside the CI run of the same flow. The steps before the
whole run: route (route-11, its final DEF equal to the CI run's), views (23,438 comparisons passed,
both bad copies failed), layout-check, scan-check, eq-layout (equivalent), targets (every target met)
and targets-cases passed. The hold step failed on its bad SDF case only, which no longer failed the
scan shift on route-11 (runs/hold.rst); the case was replaced at commit caa9178 and fails as it must
on the same layout. The first whole step was cut off within a minute by a full disk on the machine,
and ``make whole`` ran again in the same checkout (``signoff run signoff/melospiza_dqe.toml -j 4
--record``, 96 min 40 s, beside a CI run and a DRC draw)::

    PASS  lock 2/2, size 2/2, design 14/14, structure 7/7, placement 4/4, equiv 6/6, bench 18/18,
          crossings 11/11, lvs 7/7, coverage 7/7, grid 7/7, electrical 13/13, parasitics 3/3,
          corners 11/11, slack 42/42, rtl 7/7, power 6/6, macros 15/15, ir 2/2, mutants, gatesim 24/24,
          exceptions 3/3, constrained 19/19, clocks 16/16, sdc 25/25, routing 5/5, drc 3/3, goals 3/3
    N/A   frozen, antenna, rebuilt, levels, faults
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS melospiza_dqe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.045843 hold_slack_ns=0.007313 power_mw=264.46 cell_area_um2=27485
             die_area_um2=96826 core_area_um2=95224 wire_length_um=2.4097e+06 synth_cells=1.3799e+05

- setup func SS +45.8 ps (g_qstate[7]'s queue-state macro output to wb_fields[15]); TT +90.3 ps,
  FF +98.7 ps; shift +4,496 ps at SS.
- hold FF +7.31 ps into g_bank[7].u_bank.u_low.u_macro/wd_in[18] (func and shift); SS +28.0 ps and TT
  +18.3 ps on a scan hop into g_lane[3].u_lane.lw_a[51]. route-7 read +0.28 ps at FF.
- clocks: register clock-pin slew 42.7 ps at TT (limit 60), 0 of 923 core port registers beyond
  22.6 ps of the mean (limit 47.6).
- electrical: worst slew 305.4 ps at SS (rebuffer5177/A), capacitance 12.74 fF of 23.04.
- drc: the deck's 200 windows of the default draw, no judged marker and no V0.M1.AUX.3.
- ir: 1.53% on VDD and 1.52% on VSS (10.7 mV); power 264.5 mW on the line-rate workload at TT.

runs/signoff.csv was written by this run and is committed as it came.

drc-11-s1 and drc-11-s2, other draws of the deck on route-11
=============================================================

``signoff run signoff/melospiza_dqe.toml --only drc -D layout=BUILD/flow --seed 1 -j 3`` on the layout
that ``make signoff`` built (2,221 s, beside the whole run)::

    PASS  drc          3 of 3 items passed
            note: the deck ran on 200 of the die's 1000 windows; --seed draws others
            note: 178555 markers lie in 16 rules that stock blocks break too, and are not judged

The draw with ``--seed 2`` was stopped once beside the whole run to let it finish, and ran again
beside the release run (3,157 s): ``PASS drc 3 of 3``, 175,254 markers in 14 rules that stock blocks
break too, not judged.

whole-6, make signoff at commit c153223 (route-11)
==================================================

``make signoff`` on a clean clone of commit c153223 (build/ a link to an empty folder, the shared
reference folder read-only beside it), beside a CI run of the same commit for its first 45 minutes.
Every one of the nine steps passed, in 152 minutes::

    route (route-11 again), views, layout-check, scan-check, eq-layout, targets, targets-cases,
    hold, whole
    signoff: 9 passed, 0 failed

- hold: six sessions in 41 s, hold cells 13,687 (895.7 um2, 3.26%) with the class totals equal to
  the target script's, both bad session results failed, the scan shift with the FF delays passed
  with no timing-check violation, and the late-clocked hop of chain 3 failed the scan shift
  (139 of 256 bits wrong).
- targets: skew 48.3 ps (scan_clk, shift, FF), insertion 349.0 ps (clk_core, SS), macro early offset
  2.8 ps, hold buffers 3.26%, SLVT 7.66%, utilization 62.12%, and each bad input failed.
- whole (``signoff run signoff/melospiza_dqe.toml -j 4 --record``, about 110 minutes)::

    PASS  lock 2/2, size 2/2, design 14/14, structure 7/7, crossings 11/11, bench 18/18,
          coverage 7/7, equiv 6/6, placement 4/4, grid 7/7, lvs 7/7, rtl 7/7, power 6/6,
          electrical 13/13, parasitics 3/3, gatesim 24/24, slack 42/42, corners 11/11, macros 15/15,
          ir 2/2, exceptions 3/3, constrained 19/19, clocks 16/16, sdc 25/25, routing 5/5,
          mutants 2/2, drc 3/3, goals 3/3
    N/A   rebuilt, frozen, antenna, levels, faults, record
    SIGNOFF PASS melospiza_dqe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals whole-5's, and the runs/signoff.csv that it wrote is the committed one, byte for
byte: setup +45.8 ps (func, SS), hold +7.31 ps (FF, into g_bank[7].u_bank.u_low.u_macro/wd_in[18]),
register clock-pin slew 42.7 ps at TT, worst data slew 305.4 ps at SS, drop 1.53% on VDD, power
264.5 mW, 0 routing violations, and no judged DRC marker in the default draw.

release-1, the release run of commit c153223
============================================

``signoff run signoff/melospiza_dqe.toml --release -j 8 --out build/signoff/release`` in the same
checkout as whole-6, on the layout and runs/signoff.csv that it left, with signoff/pending empty.
It took 80 minutes, beside a CI run for most of them::

    PASS  lock 2/2, size 2/2, placement 4/4, design 14/14, structure 7/7, bench 18/18, grid 7/7,
          coverage 7/7, crossings 11/11, equiv 6/6, gatesim 24/24, lvs 7/7, macros 15/15,
          electrical 13/13, parasitics 3/3, slack 42/42, corners 11/11, rtl 7/7, power 6/6,
          mutants 2/2, drc 3/3, ir 2/2, exceptions 3/3, constrained 19/19, clocks 16/16, sdc 25/25,
          routing 5/5, goals 3/3, record 18/18
    N/A   rebuilt, frozen, antenna, levels, faults
    SIGNOFF PASS melospiza_dqe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared all 16 figures with runs/signoff.csv, each within its 2%, and found none
missing. report.json gives release = true and no check left out. This run makes release 1.0 of
commit c153223.

whole-7, make signoff of release 1.1 at commit b4e4ec7 (eco-1 on route-11)
===========================================================================

``make signoff`` on a clean clone of commit b4e4ec7 (build/ a link to an empty folder, the shared
reference folder beside it), beside a CI run of the same commit for its first 52 minutes. It built
route-11 again from the frozen RTL and flow, with a final.def equal byte for byte to release 1.0's,
and then the ECO (eco-1 again, byte for byte). Every one of the ten steps passed, in 161 minutes::

    route, eco-route, eco-views, eco-layout-check, eco-scan-check, eco-eq-layout, eco-targets,
    eco-targets-cases, eco-hold, eco-whole
    signoff: 10 passed, 0 failed

- eco-views: 23,438 comparisons passed, and the copies with a missing arc and a missing pin failed.
- eco-layout-check: 10 items, none failed, with 40 unclocked pins of spare flops counted apart in each
  mode; the copies with an unrouted net and with an unclocked register of the design failed.
- eco-eq-layout: the ECO's routed netlist against the 1.1 RTL, EQUIVALENT.
- eco-targets: skew 48.3 ps (scan_clk, shift, FF), insertion 348.9 ps (clk_core, SS), macro early
  offset 2.9 ps, hold buffers 3.25%, SLVT 7.62%, utilization 62.19%, and each bad input failed.
- eco-hold: hold cells 13,687 (895.7 um2, 3.25%) with the class totals equal to the target script's,
  both bad session results failed, the scan shift with the FF delays passed with no timing-check
  violation, and the late-clocked hop of chain 3 failed it.
- eco-whole (``signoff run signoff/melospiza_dqe_eco.toml -j 4 --record``, 111 minutes)::

    PASS  lock 1/1, size 2/2, structure 7/7, design 14/14, placement 4/4, grid 7/7, crossings 11/11,
          coverage 7/7, frozen 5/5, equiv 6/6, bench 18/18, lvs 7/7, power 6/6, electrical 13/13,
          parasitics 3/3, slack 42/42, corners 11/11, rtl 7/7, ir 2/2, macros 15/15, gatesim 24/24,
          exceptions 3/3, constrained 19/19, clocks 16/16, sdc 25/25, routing 5/5, drc 3/3,
          mutants 2/2, goals 3/3
    N/A   antenna, rebuilt, levels, faults, record
    SIGNOFF PASS melospiza_dqe-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures against whole-6 on route-11: setup +45.8 ps (func, SS, 45.826 against 45.843), hold +7.31 ps
(FF, into g_bank[7].u_bank.u_low.u_macro/wd_in[18], unchanged), worst data slew 305.4 ps at SS,
drop 1.53% on VDD, power 264.5 mW, wire 2,410,191 um against 2,409,650, 0 routing violations and no
judged DRC marker in the default draw. The frozen check against route-11: cells added 936, removed 0,
resized 2, moved 0, nets rerouted 780, with the clock trees (the 40 spare flops excepted), pins, pin
order and outline unchanged. equiv proved all 39,756 registers' next states equal to the 1.1
synthesis; rtl proved 39,732 and took the rest on its random runs; gatesim ran the twelve runs, the
workload's new phase among them, on the ECO's routed netlist and passed. Mutants 27 of 30 and 19 of
20, coverage 100% of lines and 99.87% of branches, on the 1.1 RTL. The run wrote the rows of
melospiza_dqe-eco into runs/signoff.csv beside those of release 1.0.

release-2, the release run of release 1.1 at commit b4e4ec7
===========================================================

``signoff run signoff/melospiza_dqe_eco.toml --release -j 8 --out build/signoff/release`` in the same
checkout as whole-7, on the layout and runs/signoff.csv that it left, with signoff/pending empty.
It took 72 minutes, beside a CI run of commit 2452aae (16 of 16 steps in 55 minutes)::

    PASS  lock 1/1, size 2/2, placement 4/4, structure 7/7, bench 18/18, design 14/14, grid 7/7,
          coverage 7/7, crossings 11/11, frozen 5/5, equiv 6/6, electrical 13/13, parasitics 3/3,
          slack 42/42, corners 11/11, lvs 7/7, gatesim 24/24, rtl 7/7, mutants 2/2, power 6/6,
          macros 15/15, ir 2/2, drc 3/3, exceptions 3/3, constrained 19/19, clocks 16/16, sdc 25/25,
          routing 5/5, goals 3/3, record 18/18
    N/A   antenna, rebuilt, levels, faults
    SIGNOFF PASS melospiza_dqe-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared the 16 figures of melospiza_dqe-eco with runs/signoff.csv, each within its
2%. report.json gives release = true and no check left out. This run makes release 1.1 of commit
b4e4ec7.

whole-8, make signoff of release 1.2 at commit 51621a3 (flow12-5)
=================================================================

``make signoff`` on a clean clone of commit 51621a3 (build/ a link to an empty folder, the shared
reference folder beside it, read-only), beside two CI runs for its first 80 minutes. It built
release 1.2's layout from rtl/ with a final.def equal byte for byte to flow12-5's. Eight of its ten
steps passed, in 136 minutes::

    route, views, layout-check, scan-check, eq-layout, targets, targets-cases, hold (failed), frozen,
    whole (failed)
    signoff: 8 passed, 2 failed

- views: 23,438 comparisons passed, and the copies with a missing arc and a missing pin failed.
- layout-check: 10 items, none failed, with the 40 spare flops' clock pins counted apart; the copies
  with an unrouted net and with an unclocked register failed.
- scan-check: 16 chains shifted on the routed netlist. eq-layout: EQUIVALENT against rtl/.
- targets: skew 59.4 ps (scan_clk, shift, FF), insertion 372.8 ps (scan_clk, shift, SS), macro
  early offset 12.3 ps, hold buffers 3.81%, SLVT 8.60%, utilization 62.86%; every bad input failed.
- hold: the report passed (16,750 hold cells, 1,073.9 um2, 3.81%, class totals equal to the target
  script's, both bad session results failed) and the scan shift with the FF delays passed with no
  timing-check violation, but the step failed on its bad SDF case, which still named chain 3 while
  release 1.2's stitching put the late-clocked flop in chain 5 (runs/hold.rst). Commit 68525b0
  names chain 5, and ``make hold`` then passed on the same layout.
- frozen: 4 of 4, no pin, pin order, outline or macro place changed against release 1.1's floorplan.
- whole (``signoff run signoff/melospiza_dqe.toml -j 4 --record``, 90 minutes)::

    PASS  lock 3/3, size 2/2, structure 7/7, design 14/14, frozen 4/4, crossings 11/11, placement 4/4,
          equiv 6/6, grid 7/7, lvs 7/7, rtl 7/7, electrical 13/13, parasitics 3/3, slack 42/42,
          corners 11/11, power 6/6, macros 15/15, ir 2/2, exceptions 3/3, clocks 16/16,
          constrained 19/19, sdc 25/25, routing 5/5, drc 3/3
    OPEN  bench 17/18 (run/test=workload), coverage, mutants
    FAIL  gatesim 22/24 (synth/test=workload, final/test=workload), goals 2/3
          (bench_lane_cycles_per_cell: no passing run measured it)
    SIGNOFF FAIL melospiza_dqe (not signed off): 24 passed; failed: gatesim, goals; open: bench,
          coverage, mutants; not applicable: antenna, rebuilt, levels, faults, record

Every failure of the whole run comes from the workload run's phase 3 (specification, section Open
points). gatesim failed exactly on the workload's two items, from all four starts, with the
testbench's watchdog; the goal found no figure because sign-off takes it only from a passing run.
Commits 8c47ca3 and 3fbbfdb list both in signoff/pending, so a run at the current commit
would end OPEN, not FAIL. This was not run again. ``signoff run --release`` was not run, because
the release bars allow nothing open.

Release 1.2 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - whole-7 (release 1.1, eco-1)
     - whole-8 (release 1.2, flow12-5)
   * - setup slack, sign-off, func SS
     - +45.8 ps
     - +60.5 ps, ``ing_cfg`` to ``u_cfg.credits[3]``
   * - hold slack, sign-off, worst corner and mode
     - +7.31 ps (FF), into ``g_bank[7].u_bank.u_low.u_macro/wd_in[18]``
     - +8.83 ps (FF, func and shift), ``g_lane[2].u_lane.at_fields[34]`` to ``lb_w[47]``
   * - hold slack at SS, TT
     - see runs/hold.rst
     - +26.3 ps and +17.9 ps, ``g_bank[3].u_bank.rd_data[75]`` to a queue-state write-data scan input
   * - power, ``+test=workload +line_rate`` window, TT
     - 264.5 mW
     - 264.2 mW
   * - standard-cell area
     - 27,550 um2
     - 28,192 um2 (+2.3%)
   * - synthesized cells
     - 137,587
     - 139,314
   * - wire length
     - 2,410,191 um
     - 2,427,260 um
   * - static IR drop, VDD
     - 1.53%
     - 1.52%
   * - timed endpoints
     - 207,645
     - 210,185

The run wrote the melospiza_dqe rows of runs/signoff.csv (committed with this record, generated by
``--record``). bench_lane_cycles_per_cell has no row now, since no passing run gave it, and the power
window comes from the ``+line_rate`` run. The rows of melospiza_dqe-eco stay as whole-7 wrote them.

open-1, bench, gatesim and goals at commit ed21e69
==================================================

``signoff run signoff/melospiza_dqe.toml --only bench,gatesim,goals -j 4`` on flow12-5 in the
working tree, with the pending rows for gatesim and the lane goal in place (22 minutes)::

    OPEN  bench        17 of 18 items passed
    OPEN  gatesim      22 of 24 items passed (synth/test=workload, final/test=workload)
    ERROR goals        0 of 2 items passed (die_area_um2 and bench_lane_cycles_per_cell measured by no run)

gatesim's two workload items now stand open, as listed. The goals check could not be judged in this
partial run, because the die area comes from checks that ``--only`` left out, so whether the lane
goal's row turns that item open was not seen. A whole run at this commit was not made.

whole-9, ``make signoff`` at commit 076b9f9
============================================

``make signoff`` on a clean clone of commit 076b9f9, with a read-only copy of the reference folder
beside it, in 137 minutes (all ten steps passed). 076b9f9 holds every pending row of release 1.2,
and its RTL, flow, constraints and sign-off configuration are those of whole-8's commit 51621a3
apart from the hold step's bad case (68525b0) and the pending rows. The route rebuilt flow12-5: the
final DEF is identical, and the GDS differs only in the dates of 331 library and structure records
out of 35,180,000 (a record-by-record comparison).

- route, views, layout-check, scan-check, eq-layout, targets, targets-cases: passed, with the same
  figures as whole-8.
- hold: passed, its bad SDF case now failing on chain 5 as it must
  (``hold: the late-clocked hop of chain 5 fails the scan shift``).
- frozen: 4 of 4.
- whole (``signoff run signoff/melospiza_dqe.toml -j 4 --record``, 91 minutes)::

    PASS  lock 3/3, size 2/2, structure 7/7, design 14/14, frozen 4/4, crossings 11/11, equiv 6/6,
          grid 7/7, lvs 7/7, placement 4/4, electrical 13/13, parasitics 3/3, slack 42/42,
          corners 11/11, rtl 7/7, macros 15/15, power 6/6, ir 2/2, exceptions 3/3, constrained 19/19,
          clocks 16/16, sdc 25/25, routing 5/5, drc 3/3
    OPEN  coverage 1/2, bench 17/18, mutants 0/1, gatesim 22/24, goals 2/3
    SIGNOFF OPEN melospiza_dqe (not signed off): 24 passed; open: bench, coverage, mutants, gatesim,
          goals; not applicable: antenna, rebuilt, levels, faults, record

Every item that is not met is on the pending list, so the verdict is OPEN: the workload run, its two
gatesim items, coverage and mutants (which need every run to pass) and the lane goal, which found no
figure because sign-off takes it only from a passing run. The goal's row turns that item open, which
open-1 could not show. Figures are whole-8's to the last digit (setup +60.459 ps, hold +8.834 ps,
264.16 mW, 28,192 um2 of standard cells, 139,314 synthesized cells), and the melospiza_dqe rows that
``--record`` wrote to runs/signoff.csv are the committed ones, unchanged.

release-3, ``signoff run --release`` on whole-9's checkout
==========================================================

``signoff run signoff/melospiza_dqe.toml -j 4 --release --out build/signoff/release`` in the clean
checkout of 076b9f9 that whole-9 built, on its build (87 minutes). The release bars take no pending
row, so every open item of whole-9 fails or cannot be judged::

    PASS  lock 3/3, size 2/2, structure 7/7, design 14/14, grid 7/7, placement 4/4, crossings 11/11,
          frozen 4/4, equiv 6/6, lvs 7/7, parasitics 3/3, electrical 13/13, rtl 7/7, slack 42/42,
          corners 11/11, macros 15/15, power 6/6, ir 2/2, exceptions 3/3, constrained 19/19,
          clocks 16/16, sdc 25/25, routing 5/5, drc 3/3, record 17/17
    FAIL  bench 17/18 (run/test=workload), gatesim 22/24 (synth/ and final/test=workload)
    ERROR coverage 1/2, mutants 0/1 (the workload run does not pass), goals 2/3
          (bench_lane_cycles_per_cell: measured by no run)
    SIGNOFF FAIL melospiza_dqe (not signed off): 25 passed; failed: bench, coverage, mutants,
          gatesim, goals; not applicable: antenna, rebuilt, levels, faults

Every failure is the workload run's watchdog in phase 3 (``ERROR at 120001.000 ns: watchdog: the
run did not finish in time``) or follows from it. The record check compared the 17 committed rows
of runs/signoff.csv with the run's figures and passed. Release 1.2 is therefore not released.

whole-10, ``make signoff`` of release 1.1 at commit b4e4ec7, again
==================================================================

``make signoff`` on a clean clone of b4e4ec7 with a read-only copy of the reference folder beside
it, to show that release 1.1 still builds and signs off from its own commit now that the testbench
is locked. The first nine steps passed in 51 minutes with the figures of whole-7 (skew 48.3 ps,
insertion 348.9 ps, macro early offset 2.9 ps, hold buffers 3.25%, SLVT 7.62%, utilization 62.19%;
both equivalence proofs EQUIVALENT; every bad input failed). Its eco-whole step was started while
release-3 was running, since this rebuild reached it sooner than expected, and with two whole runs
at once the machine ran out of memory and killed the step (``make[2]: *** [Makefile:143: whole]
Killed``). ``make eco-whole`` was then run again alone in the same checkout (93 minutes)::

    PASS  lock 2/2, design 14/14, size 2/2, structure 7/7, placement 4/4, equiv 6/6, crossings 11/11,
          frozen 5/5, grid 7/7, bench 18/18, coverage 7/7, lvs 7/7, rtl 7/7, electrical 13/13,
          parasitics 3/3, slack 42/42, corners 11/11, power 6/6, ir 2/2, macros 15/15, gatesim 24/24,
          exceptions 3/3, constrained 19/19, clocks 16/16, sdc 25/25, routing 5/5, mutants 2/2,
          drc 3/3, goals 3/3
    SIGNOFF PASS melospiza_dqe-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The lock check now has two items, the locked testbench among them, and passes. Every figure equals
whole-7's (setup +45.826 ps, hold +7.313 ps, 264.46 mW, 27,550 um2, lane 6.00 from the workload
run), and the melospiza_dqe-eco rows that ``--record`` wrote are those committed in runs/signoff.csv.
``signoff run --release`` was not repeated for release 1.1. Release 1.0, commit c153223, was not
rebuilt: sign-off's lock check on a clean clone of it fails (``LOCK FAIL``: tb/melospiza_dqe_tb.sv
and tb/sram/fakeram_256x128.sv changed for release 1.1 after it), so its whole run can no longer
pass.

whole-11, ``make signoff`` at commit 2bf6ba6, stopped
======================================================

``make signoff`` on a clean clone of 2bf6ba6, whose RTL rode an ENQ or SET_QUEUE onto the queue that
the lane holds on the lane's read. Its route step built flow12-9, and views, layout-check, scan-check
and eq-layout passed, but its target scripts read 63.31% utilization, 94.3 ps of skew and 411.2 ps of
insertion (runs/route.rst). The run was stopped there, before its hold, frozen and whole steps, and
the riding operations were taken out again (commit da1479d), so no sign-off figure comes from it.

whole-12, ``make signoff`` at commit 6ffacd6
============================================

``make signoff`` on a clean clone of 6ffacd6, whose RTL is release 1.2's with a SET_QUEUE ahead of
ENQ and DROP and the per-port command-hold check, 129 minutes. The clone had no reference folder
beside it, so the lock check was not applicable; ``signoff lock`` in the working tree gave ``LOCK
PASS``. Its steps::

    route, views (23,438 items), layout-check (10 items), scan-check, eq-layout (EQUIVALENT),
    targets-cases, frozen: passed
    targets: failed, clock_skew 91.0 ps, clock_insertion 412.4 ps, macro_early_offset 20.5 ps
             (utilization 62.95%, hold buffers 4.05%, SLVT 7.82% passed)
    hold: failed on its bad SDF case's chain; passed when run again after commit dfc08a0
    signoff: 8 passed, 2 failed

The whole step::

    PASS  size 2/2, design 14/14, structure 7/7, frozen 4/4, placement 4/4, equiv 6/6,
          crossings 11/11, lvs 7/7, grid 7/7, electrical 13/13, parasitics 3/3, slack 42/42,
          corners 11/11, power 6/6, macros 15/15, rtl 7/7, ir 2/2, constrained 19/19,
          exceptions 3/3, clocks 16/16, sdc 25/25, routing 5/5, drc 3/3
    OPEN  bench 17/18, coverage 1/2, mutants 0/1, gatesim 22/24, goals 2/3
    SIGNOFF OPEN melospiza_dqe (not signed off): 23 passed; open: bench, coverage, mutants,
          gatesim, goals; not applicable: lock, antenna, rebuilt, levels, faults, record

Sign-off reads +35.6 ps of setup (func, SS) and +7.79 ps of hold (FF), 263.5 mW, 1.61% of static
drop, 139,111 synthesized cells, 28,270.7 um2 of standard cells and no router or judged DRC marker.
Its own clock checks pass; the project's clock targets, which are tighter, are listed in
signoff/pending. runs/signoff.csv is the file that ``--record`` wrote in this run.

.. list-table::
   :header-rows: 1

   * - figure
     - whole-8 (flow12-5)
     - whole-12 (flow12-10)
   * - setup, hold (sign-off)
     - +60.5 ps, +8.83 ps
     - +35.6 ps, +7.79 ps
   * - power, static drop
     - 264.2 mW, 1.52%
     - 263.5 mW, 1.61%
   * - standard-cell area, utilization
     - 28,192 um2, 62.86%
     - 28,271 um2, 62.95%
   * - clock skew, insertion, macro early offset (target scripts)
     - 59.4, 372.8, 12.3 ps
     - 91.0, 412.4, 20.5 ps

whole-13, ``make signoff`` at commit acbe81f, stopped in its whole step
=======================================================================

``make signoff`` on a clean clone of acbe81f: this round's RTL (riding ENQ and SET_QUEUE, lock
registers, three prefetch entries, the last link write) with the flow of flow28-3. A reference folder
stood beside the clone, so the lock check ran. Its steps::

    route (flow13-3), views, layout-check, scan-check, eq-layout, targets-cases, hold, frozen: passed
    targets: failed, clock_skew 89.4 ps, clock_insertion 413.3 ps, macro_early_offset 33.0 ps
             (utilization 62.11%, hold buffers 3.84%, SLVT 7.32% passed)

The whole step was stopped after 75 minutes, once a better flow for this RTL was known (flow13-4,
runs/route.rst), so that the sign-off of that layout could run within the session. By then it had
given::

    PASS  lock 3/3, size 2/2, structure 7/7, design 14/14, placement 4/4, crossings 11/11,
          frozen 4/4, equiv 6/6, grid 7/7, lvs 7/7, electrical 13/13, parasitics 3/3,
          slack 42/42, corners 11/11, power 6/6, macros 15/15, rtl 7/7, ir 2/2,
          constrained 19/19, exceptions 3/3, sdc 25/25
    OPEN  bench 17/18, coverage 1/2, mutants 0/1, gatesim 22/24 (the workload run, listed)
    FAIL  clocks 13/16: port_skew in func at SS, TT and FF, up to 55.6 ps against 47.6 ps
          (u_ingress.slot_data[1][191], 51 to 59 of 923 port registers over)
    not reached: routing, drc, goals

The port-skew miss follows from the core tree's skew on flow13-3. No ``--record`` file was written.

whole-14, the steps of ``make signoff`` on flow13-4
===================================================

whole-14 ran the steps of ``make signoff`` one by one in a fresh checkout whose RTL and flow are
those of commit 5b5dfd7, with a reference folder beside it: route (flow13-4, from synthesis on, 30
minutes at eight threads), targets, layout-check, scan-check, eq-layout, targets-cases, frozen, hold,
views, then the whole sign-off run::

    route, layout-check, scan-check, eq-layout (EQUIVALENT), targets-cases, frozen, hold, views:
          passed
    targets: failed, clock_skew 61.0 ps (scan_clk, shift, FF); insertion 377.9 ps, macro early
          offset 12.4 ps, utilization 61.96%, hold buffers 3.75%, SLVT 6.38% passed

The whole step::

    PASS  lock 3/3, size 2/2, design 14/14, structure 7/7, placement 4/4, crossings 11/11,
          grid 7/7, frozen 4/4, equiv 6/6, lvs 7/7, rtl 7/7, power 6/6, macros 15/15, electrical 13/13,
          parasitics 3/3, slack 42/42, corners 11/11, ir 2/2, exceptions 3/3, constrained 19/19,
          clocks 16/16, sdc 25/25
    OPEN  bench 17/18, coverage 1/2, mutants 0/1, gatesim 22/24 (the workload run, listed)
    N/A   rebuilt, antenna

    PASS  routing 5/5, drc 3/3 (both after 95 minutes in all)
    OPEN  goals 2/3 (the lane goal, which takes its figure only from a passing workload run)
    SIGNOFF OPEN melospiza_dqe (not signed off): 24 passed; open: bench, coverage, mutants,
          gatesim, goals; not applicable: antenna, rebuilt, levels, faults, record

Sign-off reads +28.1 ps of setup (func, SS) and +7.97 ps of hold (FF), 261.3 mW, 1.54% of static
drop, 139,609 synthesized cells, 27,327.1 um2 of standard cells (61.96%) and no router or judged DRC
marker. Its own port-skew check, which failed on whole-13's layout, passes on flow13-4, and the
project's clock skew target, which is tighter, is listed in signoff/pending. runs/signoff.csv is the
file that ``--record`` wrote in this run.

whole-15, ``make signoff`` on flow31-5
======================================

whole-15 is ``make signoff`` in a checkout of commit 4b29191 whose layout, flow31-5, was already
built by ``make route`` there (runs/route.rst), so the route step found it up to date. Every step of
the project passed::

    route (up to date), views, layout-check, scan-check, eq-layout (EQUIVALENT), targets,
          targets-cases, hold, frozen: passed
    targets: clock skew 58.3 ps, insertion 354.8 ps, macro early offset 3.2 ps, hold buffers 3.43%,
          SLVT 7.47%, utilization 62.89%

The whole step, 127 minutes for all of ``make signoff``::

    PASS  lock 3/3, size 2/2, design 14/14, structure 7/7, placement 4/4, crossings 11/11,
          frozen 4/4, grid 7/7, equiv 6/6, lvs 7/7, electrical 13/13, parasitics 3/3, slack 42/42,
          corners 11/11, macros 15/15, rtl 7/7, power 6/6, ir 2/2, exceptions 3/3, constrained 19/19,
          clocks 16/16, sdc 25/25, routing 5/5, drc 3/3
    OPEN  bench 17/18, coverage 1/2, mutants 0/1, gatesim 22/24 (the workload run, listed),
          goals 2/3 (the lane goal, which takes its figure only from a passing workload run)
    N/A   rebuilt, antenna, levels, faults, record
    SIGNOFF OPEN melospiza_dqe (not signed off): 24 passed; open: bench, coverage, mutants,
          gatesim, goals; not applicable: antenna, rebuilt, levels, faults, record

Sign-off reads +59.6 ps of setup and +8.15 ps of hold, 263.5 mW, 1.52% of static drop (VDD; 1.51% on
VSS), 144,927 synthesized cells, 28,219.3 um2 of standard cells (62.89%) and no router or judged DRC
marker. Its rtl check notes that 27 of its 121,537 compare points, bits of the fragmenters' header
check registers, rest on 20,000 random cycles rather than a proof; the project's own equivalence
steps proved the synthesized and routed netlists against rtl/. runs/signoff.csv is the file that
``--record`` wrote in this run.

whole-16, ``make signoff`` on flow32-8
======================================

whole-16 is ``make signoff`` on a clean clone of commit de56a2b (the early read of the queue-state
pipeline, synthesis at high effort, the flow's new routing reserve on M4 and M6 and clock leaves of
64 registers). Its route step built flow32-8 from synthesis on at eight threads (runs/route.rst), and
a CI run on another clean clone of the same commit rebuilt the same final DEF, byte for byte, and
passed its 21 steps in 70 minutes. The project's steps::

    route, views (23,438 items), layout-check (10 items), scan-check, eq-layout (EQUIVALENT),
          targets-cases, hold, frozen: passed
    targets: failed on clock skew, 60.7 ps against 60 (listed in signoff/pending); insertion
          378.1 ps, macro early offset 7.5 ps, hold buffers 3.68%, SLVT 7.45%, utilization 62.80%

The whole step, 173 minutes for all of ``make signoff`` with its route step::

    PASS  lock 3/3, size 2/2, design 14/14, structure 7/7, grid 7/7, crossings 11/11, frozen 4/4,
          bench 18/18, equiv 6/6, coverage 7/7, lvs 7/7, placement 4/4, power 6/6, rtl 7/7,
          electrical 13/13, parasitics 3/3, slack 42/42, corners 11/11, macros 15/15, ir 2/2,
          gatesim 24/24, exceptions 3/3, constrained 19/19, clocks 16/16, sdc 25/25, routing 5/5,
          drc 3/3, mutants 2/2, goals 3/3
    N/A   rebuilt, antenna, levels, faults, record
    SIGNOFF PASS melospiza_dqe: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off reads +24.4 ps of setup and +7.06 ps of hold, 262.2 mW, 143,730 synthesized cells and
28,127 um2 of standard cells, and the lane goal takes 6.00 from the passing workload run. The
testbench passes every run on the RTL and, in gatesim, on the synthesized and the routed netlists,
where whole-15 had the workload run open. ``make signoff`` as a whole still fails, on its targets
step alone (clock skew, 60.7 ps against 60, listed in signoff/pending), so the design is not signed
off by the requirements' rule, which asks for both. runs/signoff.csv is the file that ``--record``
wrote in this run.

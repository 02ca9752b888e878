=====================
Hold report, route-7
=====================

The hold report of doc/hold.rst was built and run on route-7 (build/flow7, read only), with the
report's output in build/hold and build/hold_gap. Every session reads one corner's libraries, runs
with four threads, and at most two run at a time on the 15-core machine.

Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - command
     - wall time
     - largest memory
     - result
   * - hold-1, first whole report
     - ``PNR=... python3 hold/report.py --db build/flow7/final.odb --sdf build/hold/flow7_FF.sdf``
     - 41 s
     - 2.5 GB a session
     - FAIL: class totals 1,028.1 um2 against the target script's 1,028.2 um2
   * - hold-2, area written to 6 digits, parasitics before constraints
     - as hold-1
     - 49 s
     - 2.5 GB a session
     - PASS, 15,417 cells, 1,028.2 um2, 3.71%
   * - hold-3, ``make hold`` on route-7
     - ``make hold FLOW_OUT=$PWD/build/flow7 -o .../final.odb -o .../final.def -o .../final.spef``
     - 3 min 56 s
     - 3.7 GB (two simulations side by side)
     - report PASS, both bad session results FAIL as they must, scan shift with FF delays PASS,
       shortened hop FAIL on chain 3
   * - hold-4, gap to the sign-off extraction
     - hold-2 with ``--out build/hold_gap --compare-spef build/signoff/whole4/parasitics/SS.spef
       --signoff-timing build/signoff/whole4/timing``
     - 57 s for ten sessions
     - 2.5 GB a session
     - gap table of doc/hold.rst

A session took 8 to 15 s: 1 to 2 s to read the database and libraries, 1 to 3 s for the parasitics
(the sign-off extraction of 440 MB included), 5 to 9 s for the first timing update and about 2 s to
write the 83,644 (``func``) or 123,751 (``shift``) endpoints. The scan shift with SDF took 3 min 50 s
and 1.2 GB alone. The FF SDF is 490 MB.

hold-1: two faults of the report
================================

The class totals missed the target script by 0.1 um2, because each hold cell's area was written with
four decimals and 15,417 roundings added up. The session now writes six, and the totals agree within
the target script's own rounding.

The same run read -1.50 ps at TT in ``shift`` on three port-input endpoints
(``u_ingress.slot_ctl[1][27]`` from ``ing_mty[0]`` the worst), where the sign-off run reads +15.05 ps.
The constraints measure the port budgets from the mean clock arrival as they are read, and the session
read them before the parasitics, so the reference register came from a tree without wires. The session
now reads the parasitics first, as the sign-off run does.

.. list-table::
   :header-rows: 1

   * - port input, worst (ps)
     - SS shift
     - TT shift
     - FF shift
   * - constraints before parasitics (hold-1)
     - 21.19
     - -1.50
     - 2.08
   * - parasitics before constraints (hold-2)
     - 17.18
     - 10.46
     - 5.69
   * - sign-off run, whole-4
     - 21.06
     - 15.05
     - 8.80

Note that the flow's own stages read their constraints before the extracted parasitics too, so the
flow's port budgets rest on the same kind of reference.

An early session was given a relative result path, wrote under its own working folder and ended with
exit 0, leaving no result where the driver looked. The driver now passes absolute paths, removes an old result before a session starts and fails on a
missing one, so a stopped session is never read as a pass.

hold-3 and hold-4: figures
==========================

From ``build/hold/hold.txt`` (hold-3) and ``build/hold_gap/hold.txt`` (hold-4)::

   hold-cell area 1028.2 um2, 3.71% of 27695.9 um2 (limit under 7%)
   PASS hold-cell budget and class totals
   FAIL .../cases/unparsed_line/sessions/main/SS_func.tsv:8: unparsed line 'end ...
   FAIL the class totals (15416 cells, 1028.1 um2) do not add up to the hold-buffer target script's 15417 cells, 1028.2 um2
   SCAN PASS: 16 chains, 256 bits each, 2 lockup latches in phase
   [tchk] timing checks (report-only, unit 1ps): 0 violation(s) on 0 instance(s)
   FAIL chain 3: 70 of 256 bits wrong, output follows scan_in[3] at no delay within 16 cycles of 2485
   [tchk] timing checks (report-only, unit 1ps): 1138 violation(s) on 1 instance(s)

.. list-table::
   :header-rows: 1

   * - figure at FF
     - flow's extraction
     - sign-off extraction
     - sign-off run (whole-4)
   * - worst hold, ``func``
     - +5.71 ps
     - +0.33 ps
     - +0.28 ps
   * - worst scan hop, ``shift``
     - +7.87 ps
     - +7.84 ps
     - +7.83 ps
   * - worst ``scan_clk`` register path
     - +18.54 ps
     - +11.01 ps
     - +13.46 ps

No endpoint is below 0 in any session of hold-2 to hold-4.

Hold margin of the flow
=======================

The flow repaired hold to 5 ps on its own reading up to route-7, where the sign-off run read +0.28 ps
at g_bank[4]'s payload address pin and the flow +5.7 ps. From the gap table the flow's margin is
10 ps from route-8 on, the largest that a class asks for (8.9 ps on capture paths in ``shift``), since
hold repair takes one margin for all paths.

.. list-table::
   :header-rows: 1

   * - layout
     - hold margin
     - flow's hold slack after the ECO
     - sign-off hold slack
     - hold cells
   * - route-7
     - 5 ps
     - +5.7 ps
     - +0.28 ps (whole-4)
     - 3.71%
   * - route-8
     - 10 ps
     - +10.6 ps
     - +8.14 ps (se-8)
     - 4.07%
   * - route-9
     - 10 ps
     - +11.5 ps
     - not run
     - 3.90%
   * - route-11
     - 10 ps
     - +10.1 ps
     - in runs/signoff.rst (whole-5)
     - 3.26%

Not checked
===========

SS was not timed on the sign-off extraction, and the scan shift ran with FF minimum delays only. The port readings of the sign-off run
stay above the report's with the same extraction, at the outputs by the early-to-late spread of the
budget's reference register and at the inputs by about 2 ps. The cause was found on route-11 (section
route-11, port paths against the sign-off run).

route-11, in make signoff
=========================

``make signoff`` at commit c54eeb6 ran the hold report on route-11 in 34 s (six sessions). Worst hold
slack on the flow's extraction: SS +27.91 ps, TT +18.34 ps, FF +10.14 ps (func) and +9.74 ps (shift),
no endpoint below 0. Hold cells 13,687 (895.7 um2, 3.26%), the class totals equal to the target
script's. The spend by class: scan hops within a tree 562.8 um2 (2.05%), payload data inputs 161.2 um2,
queue-state data inputs 75.8 um2, synchronizer first stages 34.9 um2, the rest under 25 um2 each.

.. list-table::
   :header-rows: 1

   * - tightest at FF
     - hold (ps)
     - setup at SS (ps)
   * - g_bank[2].u_bank.u_high.u_macro/addr_in[7]
     - +10.14
     - +688.97
   * - g_bank[7].u_bank.u_low.u_macro/wd_in[18]
     - +10.24
     - +676.89
   * - scan hop g_port[6].u_fifo.mis_gray[14] to mis_bin[11]
     - +10.31
     - n/a
   * - into a lockup latch (scan_lockup_0)
     - +28.72
     - n/a

Both bad session results failed as they must. The scan shift with route-11's FF delays passed with no
timing-check violation, but the bad SDF of route-7 (the launch flop of chain 3's tightest hop with no
clock-to-output delay) no longer failed: on route-11 that hop's capture clock comes before its launch
clock, so the early bit only broke a timing check, which the simulator reports and does not apply. The
hold step of ``make signoff`` failed on it. The bad SDF now clocks the capture flop of that hop 800 ps
late instead, and fails chain 3 on route-11 (139 of 256 bits wrong), while the good SDF still shifts
clean (``make hold-scan-sdf`` on the same layout, commit caa9178).


route-11, in make signoff at c153223
====================================

``make signoff`` on a clean checkout of commit c153223 rebuilt route-11 and ran the hold step in 41 s
of sessions. Every figure above came out the same (SS +27.91 ps, TT +18.34 ps, FF +10.14 ps in func
and +9.74 ps in shift, 13,687 hold cells of 895.7 um2), both bad session results failed, the scan
shift with the FF delays passed with no timing-check violation, and the late-clocked hop failed
chain 3 (139 of 256 bits wrong). The step passed (runs/signoff.rst, whole-6).


route-11, port paths against the sign-off run
=============================================

The hold report of route-11 read its port output rows 5 to 62 ps below the sign-off run of whole-6,
and 6 to 40 ps below with the sign-off extraction at FF and TT. These runs looked for the cause on
the layout, extraction and sign-off timing folder of whole-6 (read only), with the report's output in
build/hold_gap11 and the path queries in build/hold_ports.

.. list-table::
   :header-rows: 1

   * - run
     - what was timed
     - wall time
     - largest memory
     - result
   * - hold-5, report with the sign-off extraction
     - ``python3 hold/report.py`` on route-11 with ``--out build/hold_gap11``, ``--compare-spef`` the
       sign-off extraction and ``--signoff-timing`` whole-6's timing folder
     - 1 min 46 s for ten sessions
     - not measured
     - PASS, gap table by class
   * - hold-6, output paths in the report's sessions
     - the report's order of reading (database, one corner's libraries, sign-off extraction,
       constraints), ``report_checks -path_delay min`` to every output and ``report_arrival`` at the
       sign-off run's reference pins, at SS, TT and FF in both modes
     - 10 to 20 s a session
     - 1.7 GB
     - converted readings within 0.6 ps of the sign-off run
   * - hold-7, the same endpoints in OpenROAD
     - libraries, whole-6's exported layout and the sign-off extraction, then the constraints, in the
       order of the sign-off run's timing script, at FF in ``shift`` and in ``func``
     - 6 min a session
     - 3.9 GB
     - the sign-off run's slack on every path that was queried

Cause
-----

The constraints give each port budget a reference pin, the clock pin of the register nearest the mean
arrival of the port's clock. The router's timer checks hold at an output against that pin's late
arrival, less the reconvergence credit for the tree that the launching register shares with it. The
sign-off run's timer takes the pin's early arrival, the same one from which it launches the inputs,
and gives no credit. The port budgets, the driving cell, the load, the derates and the parasitics
play no part in the difference. The constraints that the report's session holds after reading
(``write_sdc``) and the sign-off run's ``effective.sdc`` at FF in ``shift`` have the same 8 derates,
333 driving cells, 571 loads, 650 input delays and 1,142 output delays with equal values, and no clock
latency. They differ only in the reference pins, because each timer finds its own register nearest
the mean. At FF in ``shift`` on the sign-off extraction, the report's session
reads ``pon6_data[0]``::

   230.979 ^ g_lane[1].u_lane.g_prefetch[0].u_prefetch.ent_second[15]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     8.000  238.979   clock uncertainty
    -2.093  236.887   clock reconvergence pessimism
           -253.689   data arrival time
             16.803   slack (MET)

and OpenROAD, in the sign-off run's order, reads the same endpoint::

   195.784 ^ g_lane[1].u_lane.u_frag.part_data[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     8.000  203.784   clock uncertainty
     0.000  203.784   clock reconvergence pessimism
           -253.651   data arrival time
             49.867   slack (MET)

49.867 ps is the sign-off run's own figure for ``pon6_data[0]``. In the same session the input path
from ``ing_mty[0]`` starts at the same time at that pin (``0.000  195.784 v input external delay``),
and the report's session gives that pin ``(scan_clk ^) r 195.87:230.79``, its early and late
arrivals. At FF in ``func``, ``ing_ready`` reads 69.039 ps in the report's session against the late
231.288 ps at ``g_lane[0].u_lane.rb[1]$_DFFE_PP_/CLK`` with a credit of 20.381 ps, and 83.442 ps in
OpenROAD against the early 196.396 ps at ``g_port[3].u_fifo.g_word[10].stored[54]$_DFF_P_/CLK``, again
the sign-off run's figure.

Figures
-------

A report reading converts to the sign-off run's reference by adding its late reference arrival less
the credit and taking away the early arrival of the sign-off run's reference pin. Worst port output
of each corner and mode, in ps:

.. list-table::
   :header-rows: 1

   * - corner and mode
     - report, flow's extraction
     - report, sign-off extraction
     - converted, sign-off extraction
     - sign-off run (whole-6)
   * - SS ``func``
     - 117.72
     - 115.33
     - 125.59
     - 125.60
   * - TT ``func``
     - 76.97
     - 75.36
     - 83.34
     - 83.35
   * - FF ``func``
     - 53.21
     - 51.98
     - 58.69
     - 58.70
   * - SS ``shift``
     - 60.69
     - 70.64
     - 122.18
     - 122.17
   * - TT ``shift``
     - 30.90
     - 38.41
     - 78.25
     - 78.26
   * - FF ``shift``
     - 9.74
     - 16.64
     - 49.66
     - 49.70

Over all 555 outputs in ``func`` and 571 in ``shift``, at every corner, the converted reading is within
-0.21 to +0.59 ps of the sign-off run's.

The inputs have the same reference in both timers, and their rows stay close. Worst port input of each
corner and mode, in ps (SS was not timed on the sign-off extraction):

.. list-table::
   :header-rows: 1

   * - corner and mode
     - report, flow's extraction
     - report, sign-off extraction
     - sign-off run (whole-6)
   * - SS ``func``
     - 58.26
     -
     - 58.51
   * - SS ``shift``
     - 56.16
     -
     - 56.68
   * - TT ``func``
     - 35.98
     - 33.13
     - 34.62
   * - TT ``shift``
     - 34.31
     - 31.77
     - 33.11
   * - FF ``func``
     - 21.46
     - 18.84
     - 20.17
   * - FF ``shift``
     - 17.61
     - 14.17
     - 16.04

On the sign-off extraction the report reads the inputs up to 17.4 ps below the sign-off run and never
more than 0.01 ps above it, 1.0 to 2.1 ps below in the median. About 1.8 ps of it is the test clock mux
on the capturing register's clock path (``_173961_``, 24.86 ps late in the report's session against
22.95 ps), which neither timer takes out with a reconvergence credit on a port path. The larger
differences come from cell delays after slow edges, as on ``pon7_ready`` into
``g_port[7].u_fifo.out_data[9]`` at FF in ``func`` (``_225655_``, ``AO32x1``, 23.69 ps against 33.54 ps,
40.898 ps against 52.198 ps of slack). Register paths show such differences too (16% of their endpoints
read more than 3 ps lower).

The report and the constraints were left as they are, because the difference is one of reference
between two timers and the report's reading is the lower. doc/hold.rst, section Port paths against
the sign-off run, now gives the cause and the conversion.

Not checked
-----------

The port inputs were not timed at SS on the sign-off extraction. Which ``AO32x1`` table each timer
reads after a slow edge was not traced. With the flow's extraction the stage into the delay cell that
balances the ``clk_pon_b`` tree in ``shift`` reads 46.7 ps at FF against 54.7 ps on the sign-off
extraction, and single port inputs in ``shift`` read up to 40 ps above the sign-off run (median 11 ps
at FF), while the worst of each corner and mode stays within 1.6 ps of it. The query scripts of
hold-6 and hold-7 are not part of the repository.


whole-8, make signoff of release 1.2 at 51621a3
===============================================

``make signoff`` on a clean checkout of commit 51621a3 (whole-8) rebuilt the layout of flow12-5 byte
for byte and ran the hold step on it. The six sessions took 40 s. From the console log::

   hold-cell area 1073.9 um2, 3.81% of 28191.7 um2 (limit under 7%); run time 40 s
   PASS hold-cell budget and class totals
   FAIL .../cases/unparsed_line/sessions/main/SS_func.tsv:8: unparsed line 'end ...
   FAIL the class totals (16749 cells, 1073.9 um2) do not add up to the hold-buffer target script's 16750 cells, 1073.9 um2
   SCAN PASS: 16 chains, 256 bits each, 2 lockup latches in phase
   FAIL chain 5: 124 of 256 bits wrong, output follows scan_in[5] by 2515 cycles
   HOLD FAIL: the late-clocked hop of chain 3 did not fail the scan shift

Worst hold slack on the flow's extraction: SS +26.62 ps, TT +18.19 ps, FF +10.34 ps in ``func`` and
+0.70 ps in ``shift``, no endpoint below 0. The lowest figure is the port output ``pon7_data[16]``,
which the report times against the late arrival of its budget's reference register. The scan shift
with whole-8's FF delays passed with no timing-check violation.

.. list-table::
   :header-rows: 1

   * - figure
     - eco-1, release 1.1 (whole-7)
     - whole-8, release 1.2
   * - worst hold at SS, TT (ps)
     - +27.91, +18.34
     - +26.62, +18.19
   * - worst hold at FF, ``func`` (ps)
     - +10.14 (payload address pin)
     - +10.34 (``clk_core`` register path)
   * - worst port output, FF ``shift`` (ps)
     - +9.22 (``pon6_data[0]``)
     - +0.70 (``pon7_data[16]``)
   * - worst port input, FF ``shift`` (ps)
     - +17.10
     - +10.70
   * - worst scan hop, FF ``shift`` (ps)
     - +10.31
     - +10.53
   * - hold cells
     - 13,687, 895.7 um2 (3.25%)
     - 16,750, 1,073.9 um2 (3.81%)
   * - scan hops within a tree
     - 9,542 cells, 562.8 um2
     - 12,526 cells, 748.1 um2
   * - payload and queue-state data pins
     - 1,944 and 916 cells
     - 2,006 and 803 cells
   * - ``clk_core`` register paths, port inputs
     - 202 and 183 cells
     - 402 and 126 cells

The growth of the scan hops comes with 508 more scan flops (40,257 against 39,749). Its cause was
not traced further.

Failed: the bad SDF case
------------------------

The hold step failed on its bad SDF case. The case clocks ``u_cfg.opq[3][18]`` 800 ps late and
expects chain 3 to fail, which held on route-11 and eco-1. The flow of release 1.2 stitches the
chains anew, and in whole-8 that flop is at position 777 of chain 5, so chain 5 failed (124 of 256
bits wrong) and chain 3 shifted clean. The layout is not at fault, and the good SDF passed. Commit
68525b0 names chain 5 in tests/cases/hold_sdf_short_hop.sed, and ``make hold`` at that commit on
flow12-5 (the same final.def) then passed: the same report, the good SDF with no timing-check
violation, and ``hold: the late-clocked hop of chain 5 fails the scan shift``. The case still names
its chain by hand, so a layout that stitches the chains anew needs it checked again.

Not checked
-----------

The report was not run on the sign-off extraction of whole-8, and whole-8's own sign-off reading of
hold (its whole step) is not in this record. The port output ``pon7_data[16]`` reads +0.70 ps in the
report, while the flow reads no hold path below +9.9 ps. The sign-off run's reading of it was not
compared.

whole-12, release 1.2 with configuration ahead of ENQ and DROP
==============================================================

``make signoff`` on a clean checkout of commit 6ffacd6 (whole-12) built flow12-10, whose hold step
failed on its bad SDF case again: ``u_cfg.opq[3][18]``, clocked 800 ps late, now sits in chain 0,
and chain 0 failed (135 of 256 bits wrong) while the case expected chain 5. The report itself and the
good SDF passed. Commit dfc08a0 looks the chain up in the layout's chain table instead, and
tests/cases/hold_sdf_short_hop.sed names the flop. ``make hold`` with those two files on whole-12's
checkout and layout then passed in 3 min 39 s: the same report, the good SDF with no timing-check
violation, and ``hold: the late-clocked hop of chain 0 fails the scan shift``.

.. list-table::
   :header-rows: 1

   * - figure
     - whole-8, flow12-5
     - whole-12, flow12-10
   * - worst hold at SS, TT (ps)
     - +26.62, +18.19
     - +27.25, +17.54
   * - worst hold at FF, ``func`` (ps)
     - +10.34
     - +10.32 (scan hop)
   * - worst port output, FF ``shift`` (ps)
     - +0.70 (``pon7_data[16]``)
     - **-19.31** (``pon7_data[17]``, 55 of 571 outputs below 0)
   * - worst port input, FF ``shift`` (ps)
     - +10.70
     - +31.58
   * - worst scan hop, FF ``shift`` (ps)
     - +10.53
     - +10.32
   * - hold cells
     - 16,750, 1,073.9 um2 (3.81%)
     - 16,975, 1,145.1 um2 (4.05%)
   * - scan hops within a tree
     - 12,526 cells, 748.1 um2
     - 10,679 cells, 640.4 um2
   * - payload and queue-state data pins
     - 2,006 and 803 cells
     - 2,957 and 1,100 cells

The port outputs at FF in ``shift`` carry the test budget of the shift constraints (output delay 0
against scan_clk), and the report times them against the late arrival of the budget's reference
register. They read 19.31 ps below 0 here, where whole-8 read +0.70 ps, and the flow reads no
hold path below +10.3 ps. Sign-off's own reading of hold is whole-12's whole step (runs/signoff.rst).

whole-13, this round's RTL
==========================

``make signoff`` on a clean checkout of commit acbe81f (whole-13) built flow13-3, and its hold step
passed: the report at every corner and mode, its bad cases, the scan shift with the routed layout's
FF delays (no timing-check violation), and ``hold: the late-clocked hop of chain 2 fails the scan
shift`` on the bad SDF.

.. list-table::
   :header-rows: 1

   * - figure
     - whole-12, flow12-10
     - whole-13, flow13-3
   * - worst hold at SS, TT (ps)
     - +27.25, +17.54
     - +21.50, +17.75
   * - worst hold at FF, ``func`` (ps)
     - +10.32 (scan hop)
     - +10.16 (scan hop)
   * - worst port output, FF ``shift`` (ps)
     - **-19.31** (``pon7_data[17]``, 55 of 571 outputs below 0)
     - +7.71 (``pon7_data[9]``)
   * - worst port input, FF ``shift`` (ps)
     - +31.58
     - +27.50
   * - worst scan hop, FF ``shift`` (ps)
     - +10.32
     - +10.16
   * - hold cells
     - 16,975, 1,145.1 um2 (4.05%)
     - 15,910, 1,054.7 um2 (3.84%)
   * - scan hops within a tree
     - 10,679 cells, 640.4 um2
     - 10,851 cells, 651.0 um2
   * - payload and queue-state data pins
     - 2,957 and 1,100 cells
     - 2,139 and 1,033 cells

The port outputs in shift at FF, which whole-12 read below 0, read +7.71 ps here. The cause of
whole-12's reading was not traced. Sign-off's own reading of hold is whole-13's whole step
(runs/signoff.rst).

whole-14, flow13-4
==================

whole-14 ran the steps of ``make signoff`` one by one on flow13-4 (this round's RTL with the flow of
commit 5b5dfd7, runs/route.rst). Its hold step passed in the same way as whole-13's, with the bad SDF
case's late hop in chain 2.

.. list-table::
   :header-rows: 1

   * - figure
     - whole-13, flow13-3
     - whole-14, flow13-4
   * - worst hold at SS, TT (ps)
     - +21.50, +17.75
     - +26.42, +16.64
   * - worst hold at FF, ``func`` (ps)
     - +10.16 (scan hop)
     - +10.21 (scan hop)
   * - worst port output, FF ``shift`` (ps)
     - +7.71 (``pon7_data[9]``)
     - +2.87 (``pon7_data[9]``)
   * - worst port input, FF ``shift`` (ps)
     - +27.50
     - +23.02
   * - hold cells
     - 15,910, 1,054.7 um2 (3.84%)
     - 15,705, 1,024.3 um2 (3.75%)
   * - scan hops within a tree
     - 10,851 cells, 651.0 um2
     - 10,907 cells, 646.8 um2
   * - payload and queue-state data pins
     - 2,139 and 1,033 cells
     - 2,134 and 922 cells

whole-15, flow31-5
==================

whole-15 is ``make signoff`` on a checkout of commit 4b29191, whose layout is flow31-5 (runs/route.rst).
Its hold step passed: the report at every corner and mode, its two bad cases (each failed with its
FAIL line), the scan shift with the routed layout's FF delays (no timing-check violation), and the
bad SDF case's late hop, which failed chain 0.

.. list-table::
   :header-rows: 1

   * - figure
     - whole-14, flow13-4
     - whole-15, flow31-5
   * - worst hold at SS, TT (ps)
     - +26.42, +16.64
     - +25.58, +20.21
   * - worst hold at FF, ``func`` (ps)
     - +10.21 (scan hop)
     - +10.36 (queue-state macro data pin)
   * - worst port output, FF ``shift`` (ps)
     - +2.87 (``pon7_data[9]``)
     - **-2.71** (``pon6_data[0]``, 5 of 571 outputs below 0)
   * - worst port input, FF ``shift`` (ps)
     - +23.02
     - +23.80
   * - worst scan hop, FF ``shift`` (ps)
     - not in whole-14's record
     - +10.83
   * - hold cells
     - 15,705, 1,024.3 um2 (3.75%)
     - 14,971, 969.1 um2 (3.43%)
   * - scan hops within a tree
     - 10,907 cells, 646.8 um2
     - 10,681 cells, 628.4 um2
   * - payload and queue-state data pins
     - 2,134 and 922 cells
     - 2,267 and 897 cells

The port outputs at FF in ``shift`` carry the test budget (output delay 0 against scan_clk), and the
report times them against the late arrival of the budget's reference register; five of them read
below 0 here, as 55 did in whole-12, while the flow reads no hold path below +10.4 ps. Sign-off's own
reading of hold is whole-15's whole step (runs/signoff.rst).

whole-16, flow32-8
==================

whole-16 is ``make signoff`` on a clean clone of commit de56a2b, whose layout is flow32-8, built by
its own route step (runs/route.rst). Its hold step passed: the report at every corner and mode, its
two bad cases (each failed with its FAIL line), the scan shift with the routed layout's FF delays
(16 chains, no timing-check violation), and the bad SDF case's late hop, which failed chain 0.

.. list-table::
   :header-rows: 1

   * - figure
     - whole-15, flow31-5
     - whole-16, flow32-8
   * - worst hold at SS, TT (ps)
     - +25.58, +20.21
     - +28.80, +21.68
   * - worst hold at FF, ``func`` (ps)
     - +10.36 (queue-state macro data pin)
     - +10.39 (scan hop)
   * - worst port output, FF ``shift`` (ps)
     - -2.71 (``pon6_data[0]``, 5 of 571 outputs below 0)
     - **-2.62** (``pon7_data[38]``, 4 of 571 outputs below 0)
   * - worst port input, FF ``shift`` (ps)
     - +23.80
     - +30.66
   * - worst scan hop, FF ``shift`` (ps)
     - +10.83
     - +10.39
   * - hold cells
     - 14,971, 969.1 um2 (3.43%)
     - 16,156, 1,034.5 um2 (3.68%)
   * - scan hops within a tree
     - 10,681 cells, 628.4 um2
     - 11,602 cells, 685.6 um2
   * - payload and queue-state data pins
     - 2,267 and 897 cells
     - 2,312 and 734 cells

As in whole-15, the port outputs at FF in ``shift`` carry the test budget and are timed against the
late arrival of the budget's reference register; four read below 0 on the report, while the flow
reads no hold path below +10.4 ps. Sign-off's own reading of hold is whole-16's whole step
(runs/signoff.rst).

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
stay above ours by 2 to 54 ps with the same extraction, for reasons we have not found.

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

==========================
Hold plan and its result
==========================

Melospiza-DQE has four clocks, 40 SRAM macros and 16 scan chains, and its hold must be clean at SS,
TT and FF in both modes. Hold repair inserts buffers and delay cells, whose area is limited to 7% of
standard-cell area (Melospiza-DQE specification, section Hold-buffer budget). This note gives the
budget per path class, what the layout of release 1.2 spent on each class, how far the flow's reading
of hold stands from the sign-off reading, and the three hold risks of the design with their figures.
The figures of release 1.2 below are from whole-8, ``make signoff`` of release 1.2 on a clean
checkout of commit 51621a3, whose layout is that of the development run flow12-5. The RTL has
since changed (a SET_QUEUE goes ahead of ENQ and DROP, the riding ENQ and SET_QUEUE, the last link
write, the idle frame writer, four prefetch entries and the early read of the queue-state
pipeline), and its layout flow32-8, whose sign-off steps whole-16 ran, has 16,156 hold cells
(1,034.5 um2, 3.68%), worst hold of +28.80, +21.68 and +10.39 ps at SS, TT and FF on the flow's
extraction, and four port outputs at FF in ``shift`` below 0 on the report's reading, the worst
-2.62 ps (hold run record, section whole-16; whole-15 had read -2.71 ps there). The tables below
were not made again for it.
The gap to the sign-off reading was measured on route-7 and route-11, layouts of release 1.0, and
those figures name their runs. Release 1.1's layout (eco-1) had 13,687 hold cells, as many as
route-11.

How hold is measured
====================

``make hold`` runs the report on the flow's routed layout in ``build/flow``. It runs
``hold/report.py``, which starts one timing session of the layout tool per corner
and mode (SS, TT and FF, each in ``func`` and ``shift``), two at a time with four threads each. Each
session reads the routed database, only its own corner's libraries and the sign-off mode's constraints
(``constraints/func.sdc`` or ``constraints/shift.sdc``). A session that holds several corners would
let a generated clock's latency mix them. The parasitics are read before the constraints, because the
port budgets count from the mean clock arrival that the constraints measure while they are read.

Every timed endpoint is sorted into a class by its worst hold path:

.. list-table::
   :header-rows: 1

   * - class
     - endpoint and start of the worst path
   * - register to register, per clock
     - register to register within one clock (``clk_core``, ``clk_pon_a``, ``clk_pon_b``, ``scan_clk``)
   * - crossbar bank to lane
     - read data from a register in ``g_bank[*]`` into ``g_lane[*]``
   * - register to macro, per macro kind and pin
     - macro input pin: address (``addr_in``), data (``wd_in``), write enable (``we_in``, ``ce_in``)
   * - macro output to register
     - path that starts at a macro's read data
   * - scan hop within a tree
     - scan input (``SI``) of a flop
   * - lockup latch hop
     - into or out of a ``scan_lockup_*`` latch
   * - synchronizer first stage
     - ``D`` of the first flop (``meta``) of a ``dqe_sync`` instance
   * - port input, port output
     - path from an input port, or to an output port

A path goes into the first class that fits, in this order: lockup latch hop, port input, port output,
synchronizer first stage, scan hop, register to macro, macro output to register, crossbar, register to
register. The report gives, per class, the endpoint count, the worst slack, the endpoints below 0 and the
mean of the 100 tightest endpoints. It shows slack as read and does not judge it, because the sign-off
run judges hold. It fails only when the hold cells reach 7% of standard-cell area, when its class
totals do not add up to the hold-buffer target script's figure, or when an input cannot be read.

Hold cells are the cells named ``hold<N>``, the cells in the flow's records
``reports/hold_cells_*.txt`` and every ``HB*`` delay cell, as the target script counts them. Each cell
is followed forward along its nets, through any combinational cell, to the register, macro or port
pins that it feeds. A cell that feeds several endpoints is counted once, in the class of the endpoint
with the least hold slack at FF over both modes. On route-7, 426 cells feed more than one endpoint and
127 of them feed endpoints of two classes. The delay cells that balance the trees in shift (six in
whole-8) feed clock pins and form a class of their own. The ``BUFx2`` that the balance may add beside
them is no hold cell.

Budget and spending
===================

The plan of the specification gives shares of standard-cell area. Whole-8's layout has 182,201
standard cells of 28,191.7 um2, so the shares give the budgets below, and 563.8 um2 up to the limit
stays in reserve. Release 1.1's spending is that of eco-1 in its own ``make signoff`` (whole-7), on
27,549.9 um2 of standard cells.

.. list-table::
   :header-rows: 1

   * - share of the plan
     - classes of the report
     - budget (whole-8)
     - spent on whole-8
     - spent on eco-1 (whole-7)
   * - macro inputs, 2.0%
     - register to macro, every kind and pin
     - 563.8 um2
     - 3,226 cells, 256.8 um2 (0.91%)
     - 3,280 cells, 269.6 um2 (0.98%)
   * - scan chains, 1.5%
     - scan hop within a tree, lockup latch hop
     - 422.9 um2
     - 12,526 cells, 748.1 um2 (2.65%)
     - 9,542 cells, 562.8 um2 (2.04%)
   * - capture paths between trees in shift, and the rest, 1.5%
     - register to register (every clock), synchronizer first stage, ports, the trees' delay cells
     - 422.9 um2
     - 998 cells, 69.1 um2 (0.25%)
     - 865 cells, 63.2 um2 (0.23%)
   * - total, limit 7%
     -
     - 1,409.6 um2 planned
     - 16,750 cells, 1,073.9 um2 (3.81%)
     - 13,687 cells, 895.7 um2 (3.25%)

On whole-8 the class totals equal the target script's 16,750 cells and 1,073.9 um2. Within the rest,
the synchronizer first stages take 458 cells (34.9 um2), ``clk_core`` register paths 402 cells
(24.5 um2), port inputs 126 cells (9.0 um2), ``scan_clk`` capture paths 6 cells (0.35 um2) and the
shift balance 6 delay cells (0.35 um2). The payload data pins (``wd_in`` of ``fakeram_256x128``)
take 2,006 cells (164.5 um2), the most of the macro classes.

The chains spend 1.8 times their share, but the total stays at 3.81%, under the plan's 5%, because
the macro inputs spend under half of theirs. Against eco-1 the hold cells grew by 3,063 cells and
178.2 um2. The scan hops took 2,984 cells and 185.3 um2 more, on 508 more scan flops (40,257
against 39,749), and ``clk_core`` register paths 200 cells more. The queue-state data pins took 113
fewer and the port inputs 57 fewer. The cause of the growth in the scan hops was not traced.

Hold slack on whole-8
=====================

The flow's extraction gives the worst hold slack in ps below, per corner and mode. No endpoint is
below 0 at any corner. A class can be empty at one corner, because an endpoint's class follows its
worst path there (the crossbar at TT).

.. list-table::
   :header-rows: 1

   * - class
     - SS func
     - SS shift
     - TT func
     - TT shift
     - FF func
     - FF shift
   * - register to register ``clk_core``
     - 45.39
     -
     - 32.99
     -
     - 10.34
     -
   * - register to register ``scan_clk``
     -
     - 45.39
     -
     - 32.99
     -
     - 10.34
   * - crossbar bank to lane
     - 168.02
     - 168.02
     - none
     - none
     - 99.76
     - 99.76
   * - register to ``fakeram_256x128`` address
     - 74.38
     - 74.38
     - 33.54
     - 33.54
     - 10.55
     - 10.55
   * - register to ``fakeram_256x128`` data
     - 102.53
     - 102.53
     - 48.76
     - 48.76
     - 16.00
     - 16.00
   * - register to ``fakeram7_256x34`` data
     - 98.28
     - 98.28
     - 47.91
     - 47.91
     - 16.07
     - 16.07
   * - register to ``fakeram7_128x64`` data
     - 91.42
     - 91.42
     - 41.67
     - 41.67
     - 13.13
     - 13.13
   * - scan hop within a tree
     - 26.62
     - 26.62
     - 18.19
     - 18.19
     - 10.53
     - 10.53
   * - lockup latch hop
     - 72.93
     - 72.93
     - 42.19
     - 42.19
     - 28.26
     - 28.26
   * - synchronizer first stage
     -
     - 47.94
     -
     - 39.06
     -
     - 23.01
   * - port input
     - 37.39
     - 34.38
     - 23.69
     - 21.47
     - 12.66
     - 10.70
   * - port output
     - 116.77
     - 66.42
     - 79.76
     - 28.14
     - 55.45
     - 0.70

The whole table of every class and corner is ``build/hold/hold.txt`` (with ``hold.tsv`` beside it).
Against eco-1 in whole-7, the worst slack at SS fell from 27.91 to 26.62 ps and at TT from 18.34 to
18.19 ps. At FF in ``func`` it rose from 10.14 to 10.34 ps. At FF in ``shift`` the port outputs fell
from 9.22 to 0.70 ps, the port inputs from 17.10 to 10.70 ps and the ``scan_clk`` register paths from
18.74 to 10.34 ps.

The ten macro input pins with the least hold slack at FF in whole-8 are address pins of banks 1 to
4 and one data pin of port 1's queue-state macro B. Their setup slack at SS is over 640 ps, so a
delay cell on any of them costs nothing in setup.

.. list-table::
   :header-rows: 1

   * - macro input pin
     - hold at FF, func (ps)
     - setup at SS, func (ps)
   * - ``g_bank[1].u_bank.u_low.u_macro/addr_in[2]``
     - 10.55
     - 690.35
   * - ``g_bank[4].u_bank.u_high.u_macro/addr_in[6]``
     - 11.56
     - 667.10
   * - ``g_bank[3].u_bank.u_high.u_macro/addr_in[7]``
     - 11.96
     - 688.29
   * - ``g_bank[4].u_bank.u_low.u_macro/addr_in[6]``
     - 12.27
     - 666.25
   * - ``g_bank[2].u_bank.u_high.u_macro/addr_in[0]``
     - 12.61
     - 683.30
   * - ``g_bank[3].u_bank.u_low.u_macro/addr_in[7]``
     - 12.80
     - 687.31
   * - ``g_bank[3].u_bank.u_high.u_macro/addr_in[0]``
     - 13.02
     - 685.12
   * - ``g_qstate[1].u_qstate.u_state_b.u_macro/wd_in[48]``
     - 13.13
     - 646.57
   * - ``g_bank[4].u_bank.u_high.u_macro/addr_in[1]``
     - 13.15
     - 662.89
   * - ``g_bank[4].u_bank.u_high.u_macro/addr_in[7]``
     - 13.42
     - 662.55

Gap to the sign-off reading
===========================

The flow repaired hold to a margin of 5 ps on its own extraction up to route-7, and the sign-off run
extracts the layout again. The gap below was measured on route-7, a layout of release 1.0, and has
not been measured on release 1.2's layout. FF and TT were timed in both modes twice with the same
sessions, once with the flow's extraction and once with the sign-off extraction of route-7
(whole-4), and the sign-off run's own slack was read beside them. With the sign-off extraction the report's sessions agree with the sign-off
run within 0.1 ps on the functional register paths, the scan hops and most macro classes (+0.33 ps
against +0.28 ps at the tightest macro pin), and within 1.1 ps on the crossbar and the payload data and
enable pins, so on these classes the gap is the extraction's. In ``shift`` the sign-off run reads the
``scan_clk`` register paths and the first stages 2.3 to 2.5 ps higher than the report's sessions do.

In the table, the gap is the flow's reading less the sign-off extraction's, in ps. The worst gap
compares the worst endpoints of a class, and the mean gap compares the means of the 100 tightest
endpoints of each reading. A positive gap means that the flow reads more hold slack than sign-off.

.. list-table::
   :header-rows: 1

   * - class
     - mode
     - FF worst, flow
     - FF worst, sign-off extraction
     - FF worst gap
     - FF mean gap
     - TT worst gap
     - TT mean gap
     - FF worst, sign-off run
   * - register to register ``clk_core``
     - func
     - 20.45
     - 18.95
     - 1.49
     - 0.75
     - -0.63
     - 0.85
     - 18.99
   * - register to register ``clk_pon_a``
     - func
     - 21.58
     - 21.33
     - 0.26
     - 0.57
     - 0.32
     - 1.12
     - 21.33
   * - crossbar bank to lane
     - func
     - 74.91
     - 72.21
     - 2.70
     - 2.97
     - 1.33
     - 3.90
     - 73.31
   * - register to ``fakeram_256x128`` address
     - func
     - 5.71
     - 0.33
     - 5.37
     - 1.80
     - 6.68
     - 2.70
     - 0.28
   * - register to ``fakeram_256x128`` data
     - func
     - 15.61
     - 13.55
     - 2.06
     - 1.74
     - 3.11
     - 2.54
     - 12.88
   * - register to ``fakeram_256x128`` write enable
     - shift
     - 30.78
     - 27.03
     - 3.74
     - 2.57
     - 6.89
     - 3.98
     - 26.35
   * - register to ``fakeram7_256x34`` data
     - func
     - 9.40
     - 8.69
     - 0.71
     - 1.84
     - 1.60
     - 2.78
     - 8.66
   * - register to ``fakeram7_128x64`` data
     - func
     - 18.30
     - 16.50
     - 1.80
     - 1.81
     - 4.04
     - 2.53
     - 16.45
   * - macro output to register
     - func
     - 154.20
     - 157.41
     - -3.21
     - -0.98
     - -3.33
     - -1.31
     - 157.55
   * - register to register ``scan_clk``
     - shift
     - 18.54
     - 11.01
     - 7.53
     - 5.39
     - 8.79
     - 7.26
     - 13.46
   * - scan hop within a tree
     - shift
     - 7.87
     - 7.84
     - 0.03
     - 0.53
     - 0.27
     - 0.61
     - 7.83
   * - lockup latch hop
     - shift
     - 28.13
     - 27.63
     - 0.50
     - 3.72
     - 0.81
     - 4.91
     - 27.62
   * - synchronizer first stage
     - shift
     - 35.69
     - 27.66
     - 8.03
     - 1.00
     - 8.94
     - 1.63
     - 29.95
   * - port input
     - shift
     - 5.69
     - 6.11
     - -0.43
     - 1.83
     - 0.55
     - 3.38
     - 8.80
   * - port output
     - shift
     - 9.71
     - 13.79
     - -4.08
     - -4.03
     - -3.88
     - -3.63
     - 57.48

The gap is small on the register paths of the functional clocks and on the scan hops, about 2 ps on
the macro inputs in the mean, and large in two places: at the tightest payload address pins (5.4 ps
at FF, 6.7 ps at TT), and on the capture paths of ``shift`` (7.5 to 8.9 ps on register paths and
first stages). The port rows differ from the sign-off run by more than the extraction, because the
two timers take different clock arrivals at the register that a port budget counts from. The section
Port paths against the sign-off run below gives the cause and the figures of route-11.

From the gap these hold margins for the flow are derived:

.. list-table::
   :header-rows: 1

   * - paths
     - largest gap seen
     - margin for the flow
   * - macro input pins
     - 6.9 ps (TT)
     - 8 ps
   * - register paths and first stages in ``shift``
     - 8.9 ps (TT)
     - 10 ps
   * - everything else
     - 2.7 ps
     - 5 ps, as now

With these margins the flow's reading would cover the sign-off reading with about 1 ps to spare.
Hold repair takes one margin for every path, so the flow applies the largest, 10 ps, everywhere
from route-8 on. On route-8 the sign-off run's slack check read +8.14 ps of hold (se-8), against
+0.28 ps on route-7 (whole-4), and on route-9 the hold cells took 3.90% of the standard-cell area
against 3.71% on route-7. The macro pins cost nothing in setup, as shown above, and the ``shift``
paths run at 100 MHz.

The flow's reading on whole-8
-----------------------------

Whole-8's flow reads its worst hold path at +9.9 ps at the fast corner, from ``ing_sop`` to
``u_ingress.slot_ctl[1][33]``. On the same extraction the report's sessions read the flow's tightest
register, scan and macro paths within 0.05 ps of the flow:

.. list-table::
   :header-rows: 1

   * - endpoint (whole-8)
     - flow, fast corner (ps)
     - report, FF (ps)
   * - ``u_ingress.slot_ctl[1][33]`` from ``ing_sop``
     - 9.9
     - 12.66 (``func``), 10.70 (``shift``)
   * - ``g_lane[2].u_lane.lb_w[47]``
     - 10.3
     - 10.34
   * - scan hop into ``g_lane[0].u_lane.lw_a[25]``
     - 10.5
     - 10.53
   * - ``g_bank[1].u_bank.u_low.u_macro/addr_in[2]``
     - 10.6
     - 10.55

The port input reads 0.8 to 2.8 ps higher in the report. The flow times both modes at once with its
own constraints, and the cause of this difference was not traced. The port output ``pon7_data[16]``
reads +0.70 ps at FF in ``shift``, the lowest figure of any session, while the flow reads no hold
path below +9.9 ps. The report times an output against the late arrival of the budget's reference
register (section Port paths against the sign-off run), so its output rows are a bound below the
sign-off reading. Whole-8's sign-off reading of the outputs is not part of this note.

Port paths against the sign-off run
-----------------------------------

Every port budget counts from the clock pin of one register, the one nearest the mean arrival of the
port's clock, which the constraints give as the reference pin of the port's input or output delay.
The budgets themselves (0 ps for hold in both modes), the driving cell, the 10 fF load and the 5%
derates are the same in the report's sessions and in the sign-off run. The two timers differ only in
the arrival that they take at the reference pin:

- At an input port both timers launch the hold path at the reference pin's early clock arrival.
- At an output port the router's timer times the hold check as at a capturing register: against the
  reference pin's late clock arrival, with the 5% late derate on the tree, less the reconvergence
  credit for the part of the tree that the launching register shares with the reference register.
- The sign-off run's timer (OpenROAD's static timer, as the command line in the run's timing folder
  shows) takes the reference pin's arrival on the data path's own side, which for hold is the early
  arrival, and gives no reconvergence credit.

The report's output rows therefore read below the sign-off run by the reference register's spread
between early and late arrival, less the credit. In ``shift`` most outputs are launched from another
branch of the ``scan_clk`` tree than the reference register, so the credit is only 2 to 4 ps and the
gap is about 33 ps at FF, 40 ps at TT and 51 ps at SS. In ``func`` the launching registers share
most of their tree with the reference register, and the gap is 7 to 10 ps in the median. The
worst output of route-11 at FF in ``shift``, timed on the sign-off extraction, shows it:

.. list-table::
   :header-rows: 1

   * - ``pon6_data[0]``, FF ``shift`` (ps)
     - report's session
     - sign-off run's timer
   * - reference pin
     - ``g_lane[1].u_lane.g_prefetch[0].u_prefetch.ent_second[15]$_DFFE_PP_/CLK``
     - ``g_lane[1].u_lane.u_frag.part_data[1]$_DFFE_PP_/CLK``
   * - data arrival time
     - 253.689
     - 253.651
   * - clock arrival at the reference pin
     - 230.979 (late)
     - 195.784 (early)
   * - clock uncertainty
     - 8.000
     - 8.000
   * - clock reconvergence pessimism
     - -2.093
     - 0.000
   * - data required time
     - 236.887
     - 203.784
   * - slack
     - 16.803
     - 49.867

The two timers choose different registers near the mean, whose early arrivals differ by 0.2 ps. The
data arrival agrees within 0.04 ps. A report reading converts to the sign-off run's reference by
adding its late arrival less the credit and taking away the early arrival of the sign-off run's
reference pin. Over every output endpoint of route-11, timed on the sign-off extraction at each corner
and mode, the converted reading agrees with the sign-off run within 0.6 ps:

.. list-table::
   :header-rows: 1

   * - corner and mode
     - outputs
     - report less sign-off, median (ps)
     - report less sign-off, range (ps)
     - converted less sign-off, range (ps)
   * - SS ``func``
     - 555
     - -10.27
     - -22.60 to -0.03
     - -0.13 to +0.28
   * - TT ``func``
     - 555
     - -7.96
     - -17.36 to +0.13
     - -0.16 to +0.22
   * - FF ``func``
     - 555
     - -6.71
     - -14.40 to +0.02
     - -0.11 to +0.13
   * - SS ``shift``
     - 571
     - -51.46
     - -51.65 to -1.28
     - -0.21 to +0.59
   * - TT ``shift``
     - 571
     - -39.82
     - -39.97 to -10.44
     - -0.12 to +0.38
   * - FF ``shift``
     - 571
     - -33.05
     - -33.14 to -8.09
     - -0.12 to +0.34

At the inputs the reference is the same in both timers. On the sign-off extraction the worst port
input of each corner and mode reads 1.3 to 1.9 ps below the sign-off run at FF and TT, and the median
endpoint 1.0 to 2.1 ps below. On ``ing_mty[0]`` at FF in ``shift`` the launch agrees within 0.1 ps,
and the capturing register's clock reads 1.8 ps later in the router's timer, almost all of it at the
test clock mux ``_173961_`` (24.86 ps late, against 22.95 ps). Neither timer gives reconvergence credit
between the reference pin and the capturing register, so the timers' difference at the mux stays in
the slack. On register paths the mux lies on both clock paths, and the credit takes the difference
out. A few inputs read up to 12 ps (FF) and
17 ps (TT) lower, where the timers' cell delays differ after a slow edge (``AO32x1`` after the
``pon7_ready`` buffer tree, 23.7 ps against 33.5 ps at a 34 ps slew). The register paths show such
differences too (16% of their endpoints read more than 3 ps lower), so they are no matter of the port
budgets.

Neither reading is at fault, and the report and the constraints stay as they are. The sign-off run's
reading judges hold, and the report's port output rows are a cautious bound below it. On route-11 the
flow's hold repair read the outputs in the same way as the report and put no hold cell on a port
output path. Whole-8 has no hold cell on a port output path either, although its report reads
``pon7_data[16]`` at +0.70 ps at FF in ``shift`` and its flow no path below +9.9 ps (section The
flow's reading on whole-8).

Port paths carry the whole clock arrival rather than a difference of two, so the flow's extraction
moves them further than register paths. In ``shift`` the stage into the delay cell that balances the
``clk_pon_b`` tree reads 46.7 ps at FF on the flow's extraction and 54.7 ps on the sign-off extraction.
With the flow's extraction the output rows read 5 to 62 ps below the sign-off run in the worst of the
class, and single port inputs in ``shift`` read up to 40 ps above it (median 11 ps at FF), while the
worst port input of each corner and mode stays within 1.6 ps of the sign-off run's.

Hold risks
==========

Short register-to-macro paths beside long ones in the crossbar
---------------------------------------------------------------

The crossbar's own bank-to-lane paths are far from hold (+99.76 ps at FF in whole-8, no hold cell).
The short paths are the address registers in each bank tile, which sit beside their macro. The worst
in whole-8 is ``g_bank[1].u_bank.u_low.u_macro/addr_in[2]`` at +10.55 ps at FF on the flow's
extraction, with +690.35 ps of setup slack at SS. Whole-8 spent 3,226 cells (256.8 um2, 0.91%) on
macro inputs, under half their share. On route-7 this class was the tightest of the design at
sign-off, where whole-4 read +0.28 ps at ``g_bank[4].u_bank.u_high.u_macro/addr_in[6]`` and the flow
+5.71 ps, which set the flow's margin of 10 ps.

Short paths near the crowded south pins
---------------------------------------

The port inputs are tightest at FF. In whole-8 ``u_ingress.slot_ctl[1][33]`` from ``ing_sop`` reads
+12.66 ps in ``func`` and +10.70 ps in ``shift``, and ``u_ingress.slot_data[1][40]`` reads +21.47 ps
at TT in ``shift``. Whole-8 spent 126 cells (9.0 um2) on port inputs. The port outputs read +0.70 ps
at FF in ``shift`` (``pon7_data[16]``), against +9.22 ps on eco-1 (whole-7). The report times a port
output against the late arrival of the budget's reference register and the sign-off run against its
early arrival, which on route-11 put the sign-off run's reading of the outputs about 33 ps higher at FF
in ``shift`` (section Port paths against the sign-off run).

Chains across four clocks
-------------------------

The 16 chains of whole-8 hold 40,257 flops and 2 lockup latches, which gives 40,275 hops with
``scan_in`` and ``scan_out``. At FF in ``shift``, with the 8.00 ps hold uncertainty that
``constraints/shift.sdc`` sets on ``scan_clk`` (read from the worst hop's path), no hop is below 0:

.. list-table::
   :header-rows: 1

   * - hop (whole-8)
     - count
     - worst slack at FF (ps)
   * - from ``scan_in``
     - 16
     - 31.80
   * - within a tree
     - 40,239
     - 10.53
   * - into a lockup latch
     - 2
     - 28.26
   * - out of a lockup latch
     - 2
     - 4,982.46
   * - to ``scan_out``
     - 16
     - 89.11

The worst hop is ``g_bank[2].u_bank.rd_data[18]`` to ``g_lane[0].u_lane.lw_a[25]`` in chain 4. The
chains spent 12,526 cells (748.1 um2, 2.65%), the largest class, so sharing leaf buffers between
neighbours did not spare the hops from hold repair. The capture paths between the trees in ``shift``
are the risk of the sign-off reading. In whole-8 the first stages read +23.01 ps at FF and the
``scan_clk`` register paths +10.34 ps on the flow's extraction. On route-7 the same classes read
+35.69 ps and +18.54 ps on the flow's extraction against +29.95 ps and +13.46 ps in the sign-off run
(whole-4).

The simulator reads SDF, so ``make hold`` also writes the FF delays of the routed database (from the
FF ``shift`` session) and runs the scan shift simulation of the routed netlist with them, minimum
values, timing checks on. The kit models only its RVT cells, so each LVT and SLVT cell takes a copy of
the RVT model with its specify block. In whole-8 every one of the 181,580 instances of the SDF was
annotated, and all 16 chains shift 256 bits with no timing-check violation. A copy of the SDF clocks
the flop ``u_cfg.opq[3][18]`` 800 ps late, so that it takes the bit that its neighbour launches on the
same edge, and its chain must fail. In whole-8 that flop sits at position 777 of chain 5, and chain 5
fails (124 of 256 bits wrong). The case still names chain 3, where the flop sat on route-11 and eco-1,
so the hold step of whole-8 failed on the case and not on the layout.

What was run and what was not
=============================

Run on whole-8 (``make signoff`` of release 1.2 at commit 51621a3): the report at SS, TT and FF in
both modes on the flow's extraction, the report's two bad inputs, which failed as they must, and the
scan shift with the FF delays and its bad SDF. The hold step failed only on the bad SDF's chain
number, as described above. Run on route-7: the report at SS, TT and FF in both modes on the flow's
extraction, the same at FF and TT on the sign-off extraction of whole-4, the report's two bad inputs,
and the scan shift with the FF delays and its bad SDF. Run on route-11: the report with the sign-off
extraction of whole-6 at FF and TT, the report's sessions on every output path at all three corners
on that extraction, and two OpenROAD sessions of single port paths at FF. The records are in the run
record Hold report, route-7.

Not run on whole-8: the report on the sign-off extraction, so the gap table and the conversion of the
port outputs are those of route-7 and route-11, and whole-8's own sign-off reading of hold is not in
this note. Not run on any layout: SS on the sign-off extraction (apart from the output paths of
route-11), the scan shift with SS or TT delays, a simulation of capture in ``shift``, and a flow run
with the margins above. The SDF simulation has no on-chip-variation derate, so it checks the chains'
connectivity and the annotated delays, while the static report carries the 5% derates and the 8 ps
uncertainty. Which table of ``AO32x1`` each timer reads after a slow edge was not traced.

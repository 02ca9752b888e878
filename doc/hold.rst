==========================
Hold plan and its result
==========================

Melospiza-DQE has four clocks, 40 SRAM macros and 16 scan chains, and its hold must be clean at SS,
TT and FF in both modes. Hold repair inserts buffers and delay cells, whose area is limited to 7% of
standard-cell area (Melospiza-DQE specification, section Hold-buffer budget). This note gives the
budget per path class, what route-7 spent on each class, how far the flow's reading of hold stands
from the sign-off reading, and the three hold risks of the design with their figures. Every figure
below is from route-7 (build/flow7) unless it names another run.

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
127 of them feed endpoints of two classes. The four delay cells that balance the trees in shift feed
clock pins and form a class of their own.

Budget and spending
===================

The plan of the specification gives shares of standard-cell area. Route-7 has 179,403 standard cells
of 27,695.9 um2, so the shares give the budgets below, and 553.9 um2 up to the limit stays in reserve.

.. list-table::
   :header-rows: 1

   * - share of the plan
     - classes of the report
     - budget
     - spent on route-7
   * - macro inputs, 2.0%
     - register to macro, every kind and pin
     - 553.9 um2
     - 3,550 cells, 295.9 um2 (1.07%)
   * - scan chains, 1.5%
     - scan hop within a tree, lockup latch hop
     - 415.4 um2
     - 10,567 cells, 629.1 um2 (2.27%)
   * - capture paths between trees in shift, and the rest, 1.5%
     - register to register (every clock), synchronizer first stage, ports, the trees' delay cells
     - 415.4 um2
     - 1,300 cells, 103.3 um2 (0.37%)
   * - total, limit 7%
     -
     - 1,384.8 um2 planned
     - 15,417 cells, 1,028.2 um2 (3.71%)

The class totals equal the target script's 15,417 cells and 1,028.2 um2. Within the rest, the
synchronizer first stages take 566 cells (47.9 um2), ``clk_core`` register paths 551 cells (41.3 um2),
port inputs 146 cells (11.8 um2) and ``scan_clk`` capture paths 32 cells (2.0 um2). The payload data
pins (``wd_in`` of ``fakeram_256x128``) take 2,234 cells (189.8 um2), the most of the macro classes.

The chains spend half again their share, but the total stays at 3.71%, well under the plan's 5%,
because the macro inputs spend about half of theirs.

Hold slack on route-7
=====================

The flow's extraction gives the worst hold slack in ps below, per corner and mode. No endpoint is
below 0 at any corner.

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
     - 43.7
     -
     - 30.5
     -
     - 20.5
     -
   * - register to register ``scan_clk``
     -
     - 42.0
     -
     - 27.8
     -
     - 18.5
   * - crossbar bank to lane
     - 140.1
     - 140.1
     - 100.4
     - 100.4
     - 74.9
     - 74.9
   * - register to ``fakeram_256x128`` address
     - 70.6
     - 70.6
     - 29.6
     - 29.6
     - 5.7
     - 5.7
   * - register to ``fakeram7_256x34`` data
     - 83.0
     - 83.0
     - 36.0
     - 36.0
     - 9.4
     - 9.4
   * - scan hop within a tree
     - 22.1
     - 22.1
     - 14.9
     - 14.9
     - 7.9
     - 7.9
   * - synchronizer first stage
     -
     - 81.1
     -
     - 53.2
     -
     - 35.7
   * - port input
     - 32.7
     - 17.2
     - 20.6
     - 10.5
     - 13.4
     - 5.7

The whole table of every class and corner is ``build/hold/hold.txt`` (with ``hold.tsv`` beside it).

The ten macro input pins with the least hold slack at FF are the address pins of bank 4 and bank 2.
Their setup slack at SS is over 600 ps, so a delay cell on any of them costs nothing in setup.

.. list-table::
   :header-rows: 1

   * - macro input pin
     - hold at FF, func (ps)
     - setup at SS, func (ps)
   * - ``g_bank[4].u_bank.u_low.u_macro/addr_in[3]``
     - 5.71
     - 699.7
   * - ``g_bank[4].u_bank.u_high.u_macro/addr_in[6]``
     - 5.71
     - 631.1
   * - ``g_bank[4].u_bank.u_low.u_macro/addr_in[7]``
     - 6.00
     - 699.0
   * - ``g_bank[2].u_bank.u_high.u_macro/addr_in[3]``
     - 6.24
     - 685.3
   * - ``g_bank[4].u_bank.u_low.u_macro/addr_in[4]``
     - 6.70
     - 697.5
   * - ``g_bank[4].u_bank.u_low.u_macro/addr_in[0]``
     - 6.70
     - 697.9
   * - ``g_bank[2].u_bank.u_high.u_macro/addr_in[0]``
     - 6.72
     - 687.6
   * - ``g_bank[4].u_bank.u_low.u_macro/addr_in[2]``
     - 6.77
     - 697.5
   * - ``g_bank[4].u_bank.u_low.u_macro/addr_in[1]``
     - 7.04
     - 696.4
   * - ``g_bank[4].u_bank.u_low.u_macro/addr_in[5]``
     - 7.09
     - 696.4

Gap to the sign-off reading
===========================

The flow repairs hold to a margin of 5 ps on its own extraction, and the sign-off run extracts the
layout again. FF and TT were timed in both modes twice with the same sessions, once with the flow's
extraction and once with the sign-off extraction of route-7 (whole-4), and the sign-off run's own
slack was read beside them. With the sign-off extraction the report's sessions agree with the sign-off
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
reading judges hold, and the report's port output rows are a cautious bound below it. The flow's hold
repair reads the outputs in the same way as the report, and route-11 has no hold cell on a port output
path.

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

The crossbar's own bank-to-lane paths are far from hold (74.9 ps at FF, no hold cell). The short paths
are the address registers in each bank tile, which sit beside their macro. In the sign-off run's
worst path at FF the macro's clock pin is reached 27 ps after the launching register's. The worst is
``g_bank[4].u_bank.u_low.u_macro/addr_in[3]`` at +5.71 ps at FF on the flow's extraction, and the
sign-off run reads ``g_bank[4].u_bank.u_high.u_macro/addr_in[6]`` at +0.28 ps. Route-7 spent 3,550
cells (295.9 um2, 1.07%) on macro inputs, about half their share, and the same pins keep over 600 ps
of setup slack at SS. This is the tightest class of the design at sign-off.

Short paths near the crowded south pins
---------------------------------------

The port inputs are tightest in ``shift``, where they carry the test budget from the mean arrival of
``scan_clk``: ``u_ingress.slot_ctl[1][27]`` from ``ing_mty[0]`` reads +5.69 ps at FF and +10.46 ps at
TT on the flow's extraction, and +8.80 ps in the sign-off run. In ``func`` the same endpoint reads
+13.43 ps at FF. Route-7 spent 146 cells (11.8 um2) on port inputs. The port outputs read +9.71 ps at
FF in ``shift`` (``pon6_data[0]``), against +57.48 ps in the sign-off run, and +9.74 ps against
+49.70 ps on route-11. The report times a port output against the late arrival of the budget's
reference register and the sign-off run against its early arrival (section Port paths against the
sign-off run).

Chains across four clocks
-------------------------

The 16 chains hold 39,749 flops and 2 lockup latches, which gives 39,767 hops with ``scan_in`` and
``scan_out``. At FF in ``shift``, with the 8.00 ps hold uncertainty that ``constraints/shift.sdc``
sets on ``scan_clk`` (read from the worst hop's path), no hop is below 0:

.. list-table::
   :header-rows: 1

   * - hop
     - count
     - worst slack at FF (ps)
   * - from ``scan_in``
     - 16
     - 33.78
   * - within a tree
     - 39,731
     - 7.87
   * - into a lockup latch
     - 2
     - 28.13
   * - out of a lockup latch
     - 2
     - 4,994.33
   * - to ``scan_out``
     - 16
     - 79.26

The worst hop is ``g_qstate[5].u_qstate.stage2_cfg`` to ``u_cfg.opq[3][18]`` in chain 3. The chains
spent 10,567 cells (629.1 um2, 2.27%), the largest class, so sharing leaf buffers between neighbours
did not spare the hops from hold repair. The capture paths between the trees in ``shift`` are the risk of
the sign-off reading: the first stages read 35.69 ps on the flow's extraction and 29.95 ps in the
sign-off run, and ``scan_clk`` register paths 18.54 ps against 13.46 ps.

The simulator reads SDF, so ``make hold`` also writes the FF delays of the routed database (from the
FF ``shift`` session) and runs the scan shift simulation of the routed netlist with them, minimum
values, timing checks on. The kit models only its RVT cells, so each LVT and SLVT cell takes a copy of
the RVT model with its specify block, and every one of the 179,422 instances of the SDF was annotated.
All 16 chains shift 256 bits with no timing-check violation. On a copy of the SDF in which the
launching flop of the worst hop has no clock-to-output delay, the new bit reaches the next flop within
a picosecond of its clock edge, its setup check fires 1,138 times, and chain 3 fails.

What was run and what was not
=============================

Run on route-7: the report at SS, TT and FF in both modes on the flow's extraction, the same at FF and
TT on the sign-off extraction of whole-4, the report's two bad inputs, and the scan shift with the FF
delays and its bad SDF. Run on route-11: the report with the sign-off extraction of whole-6 at FF and
TT, the report's sessions on every output path at all three corners on that extraction, and two
OpenROAD sessions of single port paths at FF. The records are in runs/hold.rst.

Not run: SS on the sign-off extraction (apart from the output paths of route-11), the scan shift with SS
or TT delays, a simulation of capture in ``shift``, and a flow run with the margins above. The SDF
simulation has no on-chip-variation derate, so it checks the chains' connectivity and the annotated
delays, while the static report carries the 5% derates and the 8 ps uncertainty. Which table of
``AO32x1`` each timer reads after a slow edge was not traced.

=============================
Clock trees, routing and GDS
=============================

The first passes from the placed design to GDS. Each pass runs the stages of tools/pnr.mk from the
placed database: clock trees (cts), setup and hold repair on placement estimates (repair), global
routing with repair on its estimates (grt), detailed routing (route), repair on extracted wires with
an incremental detailed route (eco), extraction and reports (final), and the GDS. Slack is the flow's
own reading with the flow constraints (both modes at once, slow and fast corners, 5% derates, the
limits' uncertainty, hold margin 5 ps), in ps. Clock figures are from the flow's latency report
(slow corner, with the 5% late derate) unless a row names the target scripts, which take the
derates off.

route-1
=======

Commit 95804de, layout in build/flow. The flow reached GDS, and the whole sign-off ran on it once
(see Sign-off runs below).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
     - hold cells added
     - std cells
   * - repair (placement estimates)
     - +13.8
     - 0
     - +5.3
     - 4,433
     - 165,581
   * - grt (global-route estimates)
     - -118.0
     - -1,531
     - +2.8
     - 6,046
     - 173,811
   * - after detailed routing, extracted
     - -28.7
     - -31.7
     - +8.2
     - none yet
     - 173,811
   * - final, after the ECO
     - +9.1
     - 0
     - +8.4
     - 1,599
     - 175,648

- Global-route estimates read setup far worse than the extracted wires: -118 ps against -28.7 ps on
  the same layout. The worst paths at global route were read-data paths from the payload banks to
  the lanes with the capture clock 80 ps earlier than the launch; after extraction the same clocks
  came within about 10 ps of their placement estimates. Repair at global route therefore buys
  little, and the ECO on extracted wires does the last of setup (two cells resized).
- The router left 10 markers (spacing and shorts on M4), all at the seam between the two abutting
  queue-state macros of a port, where a pin at the corner of the lower macro can only be entered
  through the upper one's obstruction. The outline now leaves 2.16 um between the halves.
- The equivalence check of the routed netlist failed: one macro's clock buffer had been hung on a
  net behind a clock gate, which gates that macro. The macro buffers now take only nets that buffers
  alone join to the tree's root.
- With the test mux of clk_core next to its port, the tree builder's two buffers ahead of the mux
  were taken out, and the core tree came to 381-427 ps at its registers (mean 393).

route-2
=======

Commit f77d2b0 with the test mux moved next to its port in the clock-tree stage, layout in
build/flow2. Global placement had put the clk_core test mux at the west edge (22, 93 um) this time,
which, with the buffers ahead of it taken out, left the core tree at 782 ps. The clock-tree stage now
moves every test mux next to its port before the tree is built.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
     - hold cells added
     - std cells
   * - repair (placement estimates)
     - +10.4
     - 0
     - +5.2
     - 8,271
     - n/a
   * - after detailed routing, extracted
     - -36.7
     - -59.2
     - +5.4
     - none yet
     - 178,573
   * - final, after the ECO
     - +4.8
     - 0
     - +13.4
     - 6,099
     - 184,672

- Router markers: none after detailed routing; one corner-spacing marker on M1 after the ECO's
  incremental route of 12,260 nets. The ECO now runs the router a second time when markers are
  left.
- The routed netlist is proved equal to the RTL (scan held off, scan_out not compared).
- Hold repair pads every end that meets its margin narrowly, so the ECO added 6,099 delay cells on a
  layout whose worst hold slack was already +5.4 ps. Hold cells over the three repairs came to
  20,444, about 4.5% of the standard-cell area, under the 7% budget.

route-3 and route-4
===================

Commit 0e7c542 (route-3, build/flow3) added a double-width rule on every clock net above the leaves,
which took about 17 ps off the core tree at placement (registers 386-414 ps, macros 393-407 ps, with
the 5% derate). Detailed routing closed with no marker, but the ECO's router stalled between 38 and
100 markers on M4 and M6 around (280, 110) um, where the lanes' read data crosses the queue-state
band, and the hold repair padded 6,089 ends that already met their margin. route-4 (build/flow4)
repeated the ECO on route-3's routed layout with delay cells only for missed ends: 594 nets were
routed again, but 40 to 75 markers stayed at the same place. The rule was taken off again
(ea4239a); routability counts for more than 17 ps of insertion that still misses its target.

route-5
=======

Commit ea4239a, layout in build/flow5; CI builds the same layout bit for bit (the final DEF of the
CI run at that commit compares equal). This is the layout of the README's figures.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
     - hold cells added
     - std cells
   * - repair (placement estimates)
     - +5.1
     - 0
     - +5.4
     - 8,265
     - n/a
   * - grt (global-route estimates)
     - -193.9
     - -2,501
     - +6.5
     - 6,069
     - n/a
   * - after detailed routing, extracted
     - -18.8
     - -18.8
     - +6.5
     - none yet
     - 176,731
   * - final, after the ECO
     - +8.2
     - 0
     - +6.5
     - 0
     - 176,731

- Detailed routing and the ECO (15 nets) leave no router marker. No macro is illegal, no supply pin
  is open and no net is unrouted; both modes' constraints leave nothing unconstrained.
- Clock trees (target scripts, derates taken off, with the SPEF of the final stage): clk_core
  366.2-411.5 ps at SS with its 40 macros, skew 45.2 ps, mean register arrival 382.4 ps and the
  earliest macro 16.1 ps before it; the PON trees 166.0-181.4 and 184.7-198.1 ps; scan_clk
  406.9-452.2 ps in shift. Skew meets 60 ps at every corner; insertion misses 380 ps and the macro
  offset misses 15 ps by 1.1 ps.
- Hold buffers 3.47% of the standard-cell area (14,598 cells, 958.8 um2), SLVT 5.69% of the cells,
  utilization 62.26% on 492 x 196.8 um.
- The scan shift simulation passes on the routed netlist, and the routed netlist is proved equal to
  the RTL, in CI.
- A trial of slew repair on extracted wires in the ECO (build/flow6) cut the cells over 320 ps of
  slew to a fifth but left setup at -25.8 ps after the reroute, so it was not taken.

route-6
=======

Commit 42bb432, layout in build/flow6. Every data port gets a buffer after global placement
(buffer_ports, and one at each scan output behind its gate), and each clock port one buffer after
the tree, beside the port and its test mux. The ECO first also repaired slew on the extracted wires
(284 slew misses found, 210 buffers): after the reroute the ECO's new nets were slower still, 334 pins
stayed over the limit and setup fell from +15.5 to -76.8 ps with 4 router markers, so that repair
was taken out again and the ECO rerun from the routed database.

- Flow on extracted wires after the ECO: setup +15.5 ps, hold +7.8 ps, no router marker, 180,996
  cells placed. Global-route estimates read -102.8 ps.
- 15 ports still met logic without a buffer: setup repair had taken out the buffer of rsp_ready and
  turned 14 input buffers of ing_data into pairs of inverters.
- The whole run on this layout (whole-2 in signoff.rst) failed crossings: the scan order put the
  first stage of a write-pointer synchronizer last before a lockup latch.

route-7
=======

Commit e6257e1, layout in build/flow7; the CI run at commit d0de6b8 built the same layout bit for bit
(its final DEF compares equal). On route-6: the port buffers are kept out of setup repair's
reach (dont_touch), the scan order keeps a synchronizer's first stage away from a lockup latch, and
global routing repairs slew once more, with a 10% margin, after its second setup repair, which had
sized drivers down and hung long nets on small inverter pairs.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
     - hold cells added
     - std cells
   * - repair (placement estimates)
     - +1.2
     - 0
     - +5.2
     - 8,428
     - 170,709
   * - grt (global-route estimates)
     - -75.5
     - -700
     - -23.1
     - 6,665
     - 179,389
   * - after detailed routing, extracted
     - -62.6
     - -245
     - +0.2
     - none yet
     - 179,389
   * - final, after the ECO
     - +10.0
     - 0
     - +5.7
     - 14
     - 179,403

- Detailed routing and the ECO (38 nets) leave no router marker; no illegal macro, open supply pin or
  unrouted net. Every port that switches meets a buffer (only VDD and VSS do not).
- Slew over 320 ps at SS in the flow's reading: 65 pins after the ECO (route-6: 334; route-5: 231).
  Global routing found 211 and then 216 slew misses and inserted 840 and 300 buffers.
- Target scripts (``make targets TARGETS_LAYOUT=build/flow7/final.def``): clk_core 379.9-441.6 ps at
  SS, skew 61.7 ps (limit 60, missed by 1.7 ps), mean register arrival 402.9 ps and the earliest macro
  15.8 ps before it (limit 15); scan_clk 439.1-500.7 ps in shift; the PON trees 190.4-198.0 and
  208.4-218.3 ps. The latest clk_core registers hang on a branch with one buffer level more than the
  rest (clkbuf_7_113_0, a BUFx8 with one load). Clock slew at most 94.2 ps at SS and 86.8 ps at TT.
- Hold buffers 3.71% of the standard-cell area (15,417 cells, 1,028.2 um2 of 27,695.9 um2), SLVT
  5.61% of the cells, utilization 62.34%.

route-8
=======

Commit d9b2029, layout in build/flow8, from route-7's placement (the placement's inputs did not
change). The changes and their causes are in runs/clock.rst (the clock trees), runs/slew.rst (layer
values, slew margin, repair on extracted wires), runs/drc.rst (signals from M2 up) and runs/hold.rst
(hold margin of 10 ps). The ECO is now the router's own rounds of setup, hold and slew repair on
extracted wires, each routed and extracted again.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
     - hold cells added
     - std cells
   * - repair (placement estimates)
     - +5.3
     - 0
     - +10.2
     - 9,507
     - 170,740
   * - grt (global-route estimates)
     - -168.2
     - -11,021
     - -26.0
     - 6,292
     - 180,995
   * - after detailed routing, extracted
     - -72.6
     - -143
     - -15.9
     - none yet
     - 180,995
   * - final, after the ECO (two rounds)
     - +9.2
     - 0
     - +10.6
     - 17
     - 181,018

- No router marker, no slew or capacitance miss in the flow's reading after the ECO (9 before it).
- The measured layer values make global routing read far worse than before (-168.2 ps against
  -75.5 ps); the extracted wires read -72.6 ps, close to route-7's -62.6 ps.
- Sign-off's slack and electrical checks on this layout (se-8): setup +9.97 ps, hold +8.14 ps,
  no slew or capacitance miss at any corner in either mode.
- Target scripts: skew 93.1 ps, insertion 393.0 ps, macro offset 22.3 ps (runs/clock.rst); hold
  buffers 4.07%, SLVT 7.44%, utilization 62.34%.

route-9
=======

Commit 0b4fd28, layout in build/flow9 (route-8's placement): the clock trees take no BUFx4 or
BUFx6f. Its register clock pins broke sign-off's 60 ps at TT (runs/clock.rst), so ``make signoff``
at this commit was stopped during routing.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
     - hold cells added
     - std cells
   * - repair (placement estimates)
     - +13.7
     - 0
     - +11.7
     - 9,811
     - 171,015
   * - grt (global-route estimates)
     - -84.2
     - -941
     - +6.0
     - 6,260
     - 180,719
   * - after detailed routing, extracted
     - -123.8
     - -596
     - +6.5
     - none yet
     - 180,719
   * - final, after the ECO (one round)
     - +28.5
     - 0
     - +11.5
     - 5
     - 180,735

- No router marker; the ECO's round repaired 31 pins at or over a limit and left none.
- Target scripts: clk_core 324.2 to 391.7 ps at SS (skew 67.5 ps, insertion 391.7 ps), macro offset
  14.2 ps, hold buffers 3.90%, SLVT 8.17% of the cells, utilization 62.35%, standard-cell area
  27,703.4 um2.

route-10 and route-11
=====================

route-10 (build/flow10, route-9's placement) aims the clock leaves at 45 ps at SS in place of 70.
route-11 is route-10's routed database through the ECO of commit c54eeb6, which first gives two
leaves with slow far registers a copy of their buffer (runs/clock.rst). route-11 is the layout that
the committed flow builds from commit c54eeb6 on.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
     - hold cells added
     - std cells
   * - repair (placement estimates)
     - +2.7
     - 0
     - +10.1
     - 7,109
     - 168,361
   * - grt (global-route estimates)
     - -115.3
     - -2,383
     - -16.5
     - 6,359
     - 177,164
   * - after detailed routing, extracted
     - +18.5
     - 0
     - -10.8
     - none yet
     - 177,164
   * - final, after the ECO (route-11, one round)
     - +18.5
     - 0
     - +10.1
     - 25
     - 177,203

- No router marker; the ECO's round repaired 18 pins at or over a limit and left none.
- Sign-off's slack and electrical checks on route-10 (sce-10) pass: no slew or capacitance miss.
- Target scripts on route-11: every clock target passes (skew 48.3 ps, insertion 349.0 ps, macro
  offset 2.8 ps), hold buffers 3.26%, SLVT 7.66% of the cells, utilization 62.12%, standard-cell
  area 27,485.0 um2 in 177,203 cells.


flow12-1
========

Commit 33d3835, layout in build/flow: the full flow of release 1.2 from synthesis to GDS on the RTL
of da3c207 (release 1.1's configuration rule in rtl/), on the fixed floorplan of release 1.1. The
40 spare groups are now placed by the placement stage after global placement (flow/spares.tcl), so
that detailed placement legalizes them and the main route joins their 640 ties. ``make route`` took
16 minutes at eight threads, synthesis included.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
     - hold cells added
     - std cells
   * - repair (placement estimates)
     - +12.5
     - 0
     - +12.8
     - 9,244
     - 170,445
   * - grt (global-route estimates)
     - -107.4
     - -406
     - +5.5
     - 6,422
     - 178,850
   * - after detailed routing, extracted
     - -14.4
     - -14
     - +1.6
     - none yet
     - 178,850
   * - final, after the ECO (one round)
     - +2.9
     - 0
     - +10.4
     - 6
     - 178,861

The worst setup path is a payload read, from ``g_bank[1].u_bank.u_high.u_macro/rd_out[12]`` to
``g_bank[1].u_bank.rd_data[140]``, whose register global placement put at (367.7, 60.2) um, about
240 um from the macro (route-11 had it 125 um away)::

    1   84.4   44.0  239.8  595.4 ^ g_bank[1].u_bank.u_high.u_macro/rd_out[12] (fakeram_256x128)
               58.6  613.2 1208.6 ^ g_bank[1].u_bank.rd_data[140]$_DFF_P_/D (SDFHx2_ASAP7_75t_SL)
                              2.9   slack (MET)

The slack before placement repair also fell, from -56.1 ps at route-11 to -115.4 ps. The cause was
not traced further. The routed ECO split five clock leaves with slow far registers (two at route-11).

.. list-table::
   :header-rows: 1

   * - figure
     - route-11 (release 1.0)
     - eco-1 (release 1.1)
     - flow12-1
   * - setup slack, flow's reading on extracted wires
     - +18.5 ps
     - +18.6 ps
     - +2.9 ps
   * - hold slack, flow's reading on extracted wires
     - +10.1 ps
     - +10.1 ps
     - +10.4 ps
   * - standard cells, with clock trees and hold cells
     - 177,203
     - 178,139
     - 178,861
   * - standard-cell area
     - 27,485.0 um2
     - 27,549.9 um2
     - 27,640.2 um2
   * - utilization, target scripts
     - 62.12%
     - 62.19%
     - 62.28%
   * - hold buffers over standard-cell area
     - 3.26%
     - 3.25% (13,687 cells)
     - 3.72% (15,947 cells)
   * - SLVT share of cells
     - 7.66%
     - 7.62%
     - 7.17%
   * - worst clock skew, every corner
     - 48.3 ps
     - 48.3 ps (scan_clk, FF)
     - 50.1 ps (scan_clk, FF)
   * - clock insertion at SS
     - 349.0 ps
     - 348.9 ps
     - 341.3 ps (scan_clk)
   * - early offset of the macros at SS
     - 2.8 ps
     - 2.9 ps
     - 7.1 ps
   * - worst slew in the clock trees, for information
     - not recorded
     - 86.2 ps (clk_core, TT)
     - 98.1 ps (scan_clk, TT, at a shift balance buffer)
   * - router markers
     - 0
     - 0
     - 0

- Layout check: 10 items, none failed. The 40 spare flops' clock pins are listed apart in each mode
  (clock tied low), and the target scripts see 40 register clock pins with no clock in every
  session, so the spare flops are not clock sinks. The bad copies with an unrouted net and with an
  unclocked register failed as they must.
- Scan shift on the routed netlist: 16 chains of 2,484 or 2,485 flops, 256 bits each, ``SCAN
  PASS``. The cut chain and the lockup latch of the wrong phase failed as they must.
- Spare cells: 280 gates and flops and 640 ties in the routed DEF, all placed, each inside its
  group's 50 um square. The flow's placement checks passed in the placement, repair and global-route stages.
- Sign-off's frozen check against release 1.1's floorplan (``make frozen``): pins, pin order,
  outline and placement 0 changes each, so the 40 macros kept their places.
- The routed netlist proves equal to the RTL (``make eq-layout``, exit 0), spare flops included.
- The floorplan check on the placed design passes, and sign-off's early run on it (``make early``)
  passes its placement, exceptions, constrained and sdc checks.

Not run: the hand-off views, the hold report, the target scripts' bad cases and the whole sign-off.
The worst slew at a register or macro clock pin in the target scripts' TT sessions is 45.5 ps
(44.2 ps on eco-1), under sign-off's 60 ps at TT, but sign-off itself has not judged this layout.

flow12-2 to flow12-5, release 1.2's RTL
=======================================

The same flow on the RTL of release 1.2, layout in build/flow, each run at eight threads.

- flow12-2 ran the RTL of commit ff9d97b, where a third command entry stood beside the
  fragmenter's own copy of the cell. Placement read 61.55% utilization against 60.57% for
  flow12-1, which pointed to about 63.3% on the routed layout, above the band of 62 +- 1%. The run
  was stopped in detailed routing, and the RTL was changed so that the fragmenter reads the cell from
  the entry (commit aec4c87, synthesis 52,288 um2 against 52,685).
- flow12-3 ran commit 04a5391 to GDS: setup +18.6 ps and hold +6.6 ps on the flow's extraction,
  utilization 62.79%, and every target met except scan_clk's skew in shift at FF, 61.1 ps against
  60. Its earliest register was a clk_pon_b synchronizer at 195.6 ps, 20.8 ps before the earliest
  clk_core register, while the shift balance had left clk_pon_b's mean 5.4 ps short of clk_core's at
  the slow corner. The delay cells slow down less than the clock buffers from the slow to the fast
  corner, so a tree left short at SS reads earlier still at FF.
- flow12-4 added a fine step to the shift balance: one BUFx2 on the scan_clk side of a tree still 4
  ps or more short. It aimed at the longest tree of each round, so once clk_pon_b had its buffer and
  stood 12 ps above clk_core, clk_core and clk_pon_a took one too, and every shift insertion rose by
  about 27 ps. It was stopped after the repair stage.
- flow12-5 (commit 51621a3) aims the fine step at the longest tree as it stood after the delay
  cells, so only clk_pon_b took a BUFx2 (7 balance cells in all). It is release 1.2's layout.

The main route of flow12-5 ended with 94 markers after its eight rounds, and the routed ECO stage
cleared them (22, 8, 2, then 0 in its passes, no marker left by the window repair). Setup at global
route read -119.0 ps, on a payload read into a lane's command entry, as in flow12-1 and flow12-2::

    g_bank[3].u_bank.rd_data[135]$_DFF_P_/QN -> six rebuffer inverters -> g_lane[0].u_lane.ce_data[647]

After detailed routing and the ECO the worst setup path is an input budget, ``ing_cfg`` to
``u_cfg.credits[3]``, at +40.3 ps, and the worst hold path ``ing_sop`` to
``u_ingress.slot_ctl[1][33]`` at +9.9 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - eco-1 (release 1.1)
     - flow12-1
     - flow12-3
     - flow12-5 (release 1.2)
   * - setup slack, flow's reading on extracted wires
     - +18.6 ps
     - +2.9 ps
     - +18.6 ps
     - +40.3 ps
   * - hold slack, same reading
     - +10.1 ps
     - +10.4 ps
     - +6.6 ps
     - +9.9 ps
   * - standard cells
     - 178,139
     - 178,861
     - 181,769
     - 182,201
   * - standard-cell area
     - 27,550 um2
     - 27,640 um2
     - 28,119 um2
     - 28,192 um2
   * - utilization (target scripts)
     - 62.19%
     - 62.28%
     - 62.79%
     - 62.86%
   * - scan_clk skew in shift, FF
     - 48.3 ps
     - 50.1 ps
     - 61.1 ps
     - 59.4 ps
   * - insertion at SS (target scripts)
     - 348.9 ps
     - 341.3 ps
     - 372.4 ps
     - 372.8 ps
   * - hold cells, share of standard-cell area
     - 3.25%
     - 3.72%
     - 3.71%
     - 3.81%
   * - SLVT share
     - 7.62%
     - 7.17%
     - 8.19%
     - 8.60%

The skew of flow12-5 meets its limit by 0.6 ps. Its earliest register is now ``scan_lockup_1`` of
clk_pon_a's tree at 198.2 ps, whose mean the balance left 2.2 ps short of clk_core's, under the fine
step's 4 ps. Insertion rose by about 31 ps from flow12-1, with about 510 more registers than at release 1.1.
The cause was not traced.

flow12-6 to flow12-9, configuration ahead of ENQ and DROP, and the riding operations
====================================================================================

``make route`` on the RTL fixes of this round, on release 1.1's floorplan and with the flow of
flow12-5, followed by ``make targets``:

- flow12-6: commit 6f012c2 (a SET_QUEUE ahead of ENQ and DROP, the per-port command-hold check).
  Built twice, once in a working tree and once on a clean checkout, with the same figures.
- flow12-7: commit ab6402e, an ENQ or SET_QUEUE onto the queue that the lane holds merged into the
  lane's write-back.
- flow12-8: commit 6a81c52, the same operations applied to the lane's read of the queue instead.
- flow12-9: commit 2bf6ba6, with the read multiplexer's late select removed (a3c707f) and the macro
  clock pins aimed 2 ps late instead of 3 ps early. This is the route step of ``make signoff``
  (whole-11), which was stopped after its target scripts.

.. list-table::
   :header-rows: 1

   * - figure
     - flow12-5
     - flow12-6
     - flow12-7
     - flow12-8
     - flow12-9
   * - setup, hold (ps, flow's reading)
     - +40.3, +9.9
     - +23.4, +6.1
     - +49.8, +7.9
     - +14.4, +9.0
     - +14.5, +7.3
   * - standard-cell area
     - 28,192 um2
     - 28,017 um2
     - 28,436 um2
     - 28,408 um2
     - 28,613 um2
   * - utilization (limit 62% within one point)
     - 62.86%
     - 62.68%
     - 63.12%
     - 63.09%
     - 63.31%
   * - worst skew, every corner (limit 60 ps)
     - 59.4 ps
     - 72.6 ps (clk_core, func, SS)
     - 117.5 ps (scan_clk, shift, SS)
     - 57.4 ps (scan_clk, shift, FF)
     - 94.3 ps (scan_clk, shift, FF)
   * - insertion at SS (limit 380 ps)
     - 372.8 ps
     - 395.0 ps
     - 421.6 ps
     - 385.1 ps
     - 411.2 ps
   * - early offset of the macros at SS (limit 15 ps)
     - 12.3 ps
     - 14.0 ps
     - 6.1 ps
     - 17.0 ps
     - 13.2 ps
   * - hold buffers over standard-cell area
     - 3.81%
     - 3.50%
     - 3.80%
     - 3.53%
     - 4.06%

Every riding layout exceeds the utilization ceiling. Against flow12-6, flow12-9 has 344 um2 more
logic, 183 um2 more hold buffers (2,641 cells), 65 um2 more clock buffers and 78 um2 more rebuffering
(from the cell names and LEF sizes of both routed DEFs). The hold buffers sit on the new short paths
from the operation registers into the read registers, and the logic on the read multiplexers and the
arbitration. In flow12-7 the critical path ran from ``op_cells`` through a ripple of full adders to
``sram_wd_b`` (+49.8 ps), and the tree builder clocked 184 registers of that merge (``lw_a``,
``sram_wd_b``, ``wb_fields``) more than 60 ps after the mean, which is the skew of 117.5 ps. flow12-8
moved the merge to the read register, which cleared that skew, and synthesis then built its
multiplexers from AO32 cells for a late select on the macro's empty flag (17,721 against 16,052),
which a3c707f removed. The riding operations were taken out again at commit da1479d, and the
enqueues onto the visited queue are an open point of the specification.

flow12-10 is the route step of whole-12 at commit 6ffacd6, the RTL of flow12-6 with the macro aim
of flow12-9: +16.2 ps setup and +10.3 ps hold on the flow's reading, 28,271 um2, 62.95% utilization,
4.05% hold buffers, 7.82% SLVT, and no router marker after the main route. Its target scripts read
91.0 ps of skew (clk_core, func, SS), 412.4 ps of insertion (bank 3's low payload macro) and a macro
early offset of 20.5 ps (bank 7's descriptor macro). The macros' clock pins reach 20.5 ps before to
53.9 ps after the mean register arrival of 358.5 ps at SS, while the tree stage had placed them within
16 ps of its aim on placement estimates, and the registers alone reach 321.4 to 400.4 ps.

The clock targets are not met on any of these layouts. flow12-6, with only the small RTL change of
6f012c2, reads 72.6 ps of skew and 395.0 ps of insertion, where flow12-5 met both by 0.6 ps and 7.2
ps. The core tree's latest registers are those in the payload wall's channels far from the root,
behind up to eleven buffer levels with 36 to 51 ps a level on the upper ones (flow12-8, bank 5's
``rd_data[19]``: 344.5 ps of clock latency at the flow's slow corner, 68.8 ps of it up to the root
buffer's output, through the port buffer and the test multiplexer). The trunk that
the specification plans for clk_core was never built, and the tree builder's own tree leaves the
targets to the run's placement. The macro aim of flow12-9 brought the early offset back under its
limit (13.2 ps against 17.0 ps in flow12-8).

flow28-1 to flow28-3, the core tree evened out on routed estimates
==================================================================

The same RTL and floorplan as flow12-10 (commit 6ffacd6) at eight threads. flow28-1 and flow28-2
were restarted from flow12-10's repair stage and flow28-3 from its placement.

Cause
-----

The tree stage builds the core tree and picks each macro's feed on placement estimates. Per
register, flow12-10's extracted clock arrivals below the leaf buffers were within 1.3 ps (one
standard deviation) of the tree stage's estimate, but the arrivals at the leaf buffers' inputs had
moved by 14.2 ps. The branch that feeds the middle of the die came 11.5 ps late at its fifth level,
because its route from ``clkbuf_4_1_0`` at (295, 88) um to the next buffer at (275, 113) um went
south to y = 53 um and back on M6 and M7 (115 um of wire for 46 um between the pins). The branches
to both ends of the die came 8 to 12 ps early. The registers between x = 200 and 350 um were thus 10
to 16 ps later than estimated and those west of 150 um and east of 350 um 9 to 18 ps earlier, which
spread the registers over 84 ps in the flow's reading where the tree stage had 34 ps. The macro
feeds, picked on the same estimates, ended 20 ps early to 54 ps late.

Global routing already shows these detours. With the estimates taken from the extraction rules,
flow12-10's global routes gave the registers' clock arrivals within 4.4 ps (one standard deviation)
of the extracted ones, against 11.6 ps and a mean 57 ps late with the layers' unit values.

Fix
---

The global route stage now judges and mends the tree on its own routes (commit b2c2186, with the
hooks of c5b4554):

- Wire estimates are taken from the extraction rules from the first global route on, for its
  repairs too.
- The tree builder's rounds that even out a standing tree, by skew alone, run before the repairs and
  once more after them, because the repairs' incremental routes also take clock nets round crowded
  places. In flow28-1 the latest register went from 413 to 463 ps in the flow's reading between the
  two.
- Each macro buffer is tried on up to six tree nets within 60 um, all macros at once, each trial
  routed and timed, and the best one is kept. A trial counts twice the delay that the new branch
  adds to the net's other loads, and a net takes at most one new macro. Macros still more than 10 ps
  late try nets up to 120 um away. Each macro buffer then takes the threshold voltage, of the same
  footprint, that brings its clock pin closest to the aim.

Two tries of the macro step were stopped at global routing. A feed picked from the arrival at the
candidate net's nearest load missed its aim by 10 to 30 ps and did not settle in four rounds, and
trials that ignored the other loads put up to five macros on one net, whose registers then came up
to 70 ps late. A try that also hung the 80 leaves furthest from the mean on other nets was stopped
there too, with registers up to 478.8 ps.

Runs
----

- flow28-1: the evening and the macro step before the repairs only. The final layout has registers
  at 358.6 to 432.2 ps and macros at 366.7 to 440.3 ps in the flow's reading (flow12-10: 349.9 to
  434.0 and 365.7 to 446.7). The target scripts were not run on it.
- flow28-2: commit b2c2186. The global route stage reads 361.5 to 412.1 ps at the registers and
  381.0 to 401.9 ps at the macros after the macro step, and the final layout 351.5 to 406.0 ps and
  372.4 to 401.3 ps. The target scripts pass every target.
- flow28-3: commit 651e923, which also balances the trees in shift once more at global routing. On
  the routed estimates clk_pon_b stood 26 ps short of the core tree in shift, and its earliest
  register was the earliest sink in shift at FF (196.8 ps against 212.5 ps for clk_core). One
  ``HB1xp67`` on its ``scan_clk`` side brings it to 209.4 ps there. A first try kept the fine step,
  whose ``BUFx2`` took clk_pon_a 26 ps past the core tree for a gap of 5 ps, and was stopped in
  detailed routing. The core tree and the macros are as in flow28-2.

The target scripts on flow28-3 (flow28-2 where it differs)::

    clock_skew          51.4ps(scan_clk/shift/SS)      <=60ps          PASS   (56.9 ps, shift FF)
    clock_insertion     374.3ps(scan_clk/shift/SS)     <=380ps@SS      PASS
    macro_early_offset  9.6ps(clk_core/func/SS)        <=15ps@SS       PASS
    hold_buffer_area    3.79%                          <7%             PASS
    utilization         62.58%                         62+-1%          PASS

.. list-table::
   :header-rows: 1

   * - figure
     - flow12-10
     - flow28-2
     - flow28-3
   * - worst skew, every corner and mode (limit 60 ps)
     - 91.0 ps (clk_core, func, SS)
     - 56.9 ps (scan_clk, shift, FF)
     - 51.4 ps (clk_core and scan_clk, SS)
   * - insertion at SS (limit 380 ps)
     - 412.4 ps (bank 3's low payload macro)
     - 374.2 ps (a register of bank 4)
     - 374.3 ps (the same register)
   * - early offset of the macros at SS (limit 15 ps)
     - 20.5 ps (bank 7's descriptor macro)
     - 9.6 ps (bank 2's high payload macro)
     - 9.6 ps
   * - clk_core registers, macros at SS (func)
     - 321.4 to 400.4 ps, 338.0 to 412.4 ps
     - 322.9 to 374.2 ps, 344.1 to 370.3 ps
     - the same
   * - setup, hold (flow's reading)
     - +16.2 ps, +10.3 ps
     - +29.4 ps, +10.2 ps
     - +29.8 ps, +10.1 ps
   * - standard cells, area
     - 183,759, 28,271 um2
     - 180,908, 27,925 um2
     - 180,918, 27,925 um2
   * - utilization (limit 62% within one point)
     - 62.95%
     - 62.58%
     - 62.58%
   * - hold buffers over standard-cell area
     - 4.05%
     - 3.79%
     - 3.79%
   * - SLVT share
     - 7.82%
     - 6.54%
     - 6.54%
   * - router markers
     - 0
     - 0
     - 0

The standard cells fell by 346 um2 from flow12-10, all of it in the global route stage, whose
repairs added 516 um2 against 864 um2 now that they see the clock within a few picoseconds of the
extracted one. The hold buffers fell by about 86 um2, to 16,058 cells and 1,059 um2.

What stays open or unchecked:

- Insertion meets its limit by 5.7 ps. The earliest register is ``g_port[6].u_fifo.restart_req`` at
  322.9 ps, as in flow12-10, and the latest are read registers of the payload banks, so further gains
  in skew and insertion both lie at the late end of the core tree.
- The far feeds of the macro step leave long branches. The worst slew in the clock trees is 117.6 ps
  at TT (128.2 ps at SS) at the input of ``macro_clkbuf_3``, the buffer of bank 1's low payload
  macro, where flow12-1 read 98.1 ps at a shift balance buffer. The clock pins themselves stay at
  41.6 ps (registers), 51.9 ps (clock gates) and 22.0 ps (macros) at TT, against sign-off's 60 ps.
- The global route estimates read the PON trees about 11 ps earlier than the extraction, so the
  shift balance there aims with that error.
- Sign-off, the hold report, the scan shift check, the equivalence check and the hand-off views were
  not run on these layouts, and the trunk that the specification plans for clk_core is still not
  built.

flow13-1 to flow13-3, this round's RTL
======================================

The RTL of commits e421d0c to f43ba0b (riding ENQ and SET_QUEUE, lock registers, three prefetch
entries, the last link write) on release 1.1's floorplan:

- flow13-1: commit 040708b with the flow of flow12-10, at four threads.
- flow13-2: commit f43ba0b with the global route stage of flow28-2 (b2c2186), at four threads.
- flow13-3: the route step of whole-13, ``make signoff`` on a clean checkout of commit acbe81f, the
  flow of flow28-3, at eight threads.

.. list-table::
   :header-rows: 1

   * - figure
     - flow12-10
     - flow13-1
     - flow13-2
     - flow13-3
   * - setup, hold (ps, flow's reading)
     - +16.2, +10.3
     - +8.3, +6.4
     - +9.0, +10.1
     - +11.8, +10.2
   * - standard-cell area
     - 28,271 um2
     - 27,262 um2
     - 27,470 um2
     - 27,472 um2
   * - utilization (limit 62% within one point)
     - 62.95%
     - 61.89%
     - 62.11%
     - 62.11%
   * - worst skew, every corner (limit 60 ps)
     - 91.0 ps
     - 72.1 ps (clk_core, func, SS)
     - 100.8 ps (scan_clk, shift, FF)
     - 89.4 ps (clk_core and scan_clk, SS)
   * - insertion at SS (limit 380 ps)
     - 412.4 ps
     - 391.5 ps
     - 415.0 ps
     - 413.3 ps
   * - early offset of the macros at SS (limit 15 ps)
     - 20.5 ps
     - 16.1 ps
     - 33.4 ps
     - 33.0 ps
   * - hold buffers over standard-cell area
     - 4.05%
     - 2.73%
     - 3.83%
     - 3.84%
   * - worst clock-net slew at TT (for information)
     - 96.9 ps
     - 81.3 ps
     - 174.5 ps
     - 174.0 ps

The RTL takes about 1,000 um2 of standard cells less than flow12-10's, mostly the 128-bit lock vectors
and search copies that became registers of a few bits, so utilization falls by about a point, and the
riding operations fit. None of the three layouts meets the clock targets. The global route stage of
flow28-2 and flow28-3, which met them on the previous RTL, does worse here: in flow13-3 the macro step
left four macros (``macro_clkbuf_12`` to ``_15``) 40 to 45 ps late, with no routed trial that helped
them, while others stayed 12 to 18 ps early, and the latest registers, bank 5's SRAM input registers
(``sram_wd``), reached 413.3 ps at SS. The worst clock-net slew is at the input of ``clkbuf_5_3_0``
(178.9 ps at SS). The cause was not traced further in this record.

flow28-4 to flow28-6, the core tree on this round's RTL
=======================================================

This round's RTL (queue state, lane and prefetcher) has about 1,000 um2 less standard-cell area than
that of flow28-3. Its netlist and floorplan are those of flow13-2, a run of b2c2186 without 651e923,
and flow28-4 to flow28-6 start from flow13-2's repair stage, whose scripts at this commit differ only
in default arguments that the stage does not use. The flow before b2c2186 gave 72.1 ps of skew,
391.5 ps of insertion and a macro early offset of 16.1 ps on this RTL (flow13-1), and flow13-2 gave
100.8 ps, 415.0 ps and 33.4 ps.

Cause
-----

The first global-route reading of flow13-2 put the core registers at 368.4 to 462.2 ps, where the
repair stage had 379.7 to 403.0 ps on placement estimates. The late registers are those below one
branch of the tree, in the middle third of the die (flow's reading, slow corner)::

    buffer          place (um)      input (ps)  registers   their arrival (ps)
    clkbuf_4_0_0    (178.4, 99.1)   174.3       11,077      368.4 to 391.4
    clkbuf_4_1      (284.5, 104.0)  175.6        3,296      406.6 to 441.7
    clkbuf_5_2_0    (240.9, 36.7)   251.0        8,584      402.6 to 417.5
    clkbuf_5_3_0    (370.1, 135.0)  284.9        2,599      427.7 to 462.2
    clkbuf_4_3_0    (408.9, 33.5)   186.7        3,283      370.4 to 386.7

``clknet_4_2_0`` drives ``clkbuf_5_2_0`` and ``clkbuf_5_3_0`` from (298.7, 86.4) um. The tree builder
placed its two loads 107 and 120 um away on either side, and flow13-2's routed net is 289 um long on M6
and M7. On the routed estimates it takes 35.1 and 69.1 ps of wire, so that these two buffers have their
input at 251.0 and 284.9 ps where the other level-5 buffers have theirs at 207.7 to 212.5 ps. The
edge at ``clkbuf_5_3_0`` is the 174.5 ps clock slew of flow13-2's target scripts. The evening rounds could not mend this. In flow13-2 their first
round made the skew worse and was undone. The macro step then aimed at a mean that this branch had
pulled late. The macros in that part of the wall stood 40 to 46 ps late, and the nets that the far
ones took lay on the late branch itself, which made the latest register 16 ps later (464.4 to 480.2
ps). The buffer of queue state 3's second macro moved to ``clknet_7_23_0``, below the 43.8 ps branch
from ``clkbuf_leaf_0``, where it read 3.3 ps from its aim at global routing, and the macro was 33.4
ps early after extraction.

Fix
---

- Long clock branches (commit fa20a21). A buffer whose input sees more than 30 ps of routed wire from
  its driver is fed instead from the net one level up, through a new ``BUFx16f`` halfway, which keeps
  its level count and cuts out the detour. Each change is a routed trial, kept only where the range
  of the core registers narrows. Of the four branches found, ``clkbuf_5_2_0`` was kept (registers
  367.3 to 435.9 ps), because ``clkbuf_4_2_0`` then drives ``clkbuf_5_3_0`` alone. Feeding
  ``clkbuf_5_3_0`` itself from ``clknet_3_1_0`` overshot to 336.1 ps and was undone.
- Trials for the later clock steps (commit 5b5dfd7). An evening round is kept only where the core
  registers end in a narrower range with their latest no later. The macro step is taken back where
  it makes the latest register more than 2 ps later while the earliest macro already stands within
  10 ps of the mean register arrival, and the balance in shift where the latest tree ends more than
  2 ps later. After the shortcut, the first evening made every register about 10 ps later (377.3 to
  445.3 ps). The macro step's incremental routes moved other clock nets and took the latest register
  from 432.2 to 486.3 ps. The balance in shift gave each tree a delay cell in turn, because each round
  aims at the tree that is then the longest, and made all three about 40 ps later.

A repeater halfway along each long branch, on the same net, was tried first (flow28-4). It gained
1.4 ps at the latest register, because the new buffer cost about as much as the wire it saved.

Runs
----

- flow28-4: the repeaters, with the evening and macro step of b2c2186. The evening was kept this time
  and the global route stage ended with the registers at 384.6 to 460.9 ps and setup at -180.4 ps.
  Stopped after global routing.
- flow28-5: commit fa20a21. The global route stage ended with the registers at 378.2 to 482.8 ps
  and the core tree in shift at 420.6 to 525.3 ps, after the macro step and the balance in shift.
  Stopped in detailed routing.
- flow28-6: commit 5b5dfd7. The global route stage ends with the registers at 367.3 to 432.2 ps and
  the macros at 375.8 to 425.8 ps, and the final layout reads 353.2 to 407.2 ps and 362.6 to 406.5 ps.
  The target scripts were run on it.

The target scripts on flow28-6::

    clock_skew          61.0ps(scan_clk/shift/FF)      <=60ps          FAIL   (51.4 ps at SS)
    clock_insertion     377.9ps(scan_clk/shift/SS)     <=380ps@SS      PASS
    macro_early_offset  12.4ps(clk_core/func/SS)       <=15ps@SS       PASS
    clock_slew          88.9ps(clk_core/func/TT)       none(signoff_60ps@TT)  INFO
    hold_buffer_area    3.75%                          <7%             PASS
    utilization         61.96%                         62+-1%          PASS

.. list-table::
   :header-rows: 1

   * - figure
     - flow13-2
     - flow28-6
   * - worst skew, every corner and mode (limit 60 ps)
     - 100.8 ps (scan_clk, shift, FF)
     - 61.0 ps (scan_clk, shift, FF)
   * - worst skew at SS
     - 90.7 ps (clk_core, func)
     - 51.4 ps (clk_core, func)
   * - insertion at SS (limit 380 ps)
     - 415.0 ps (bank 5's ``sram_wd[17]``)
     - 377.9 ps (queue state 3's second macro)
   * - early offset of the macros at SS (limit 15 ps)
     - 33.4 ps (queue state 3's second macro)
     - 12.4 ps
   * - worst clock slew at TT
     - 174.5 ps (``clkbuf_5_3_0``)
     - 88.9 ps (``clkbuf_6_2_0``)
   * - setup, hold (flow's reading)
     - +9.0 ps, +10.1 ps
     - +11.9 ps, +7.5 ps
   * - standard cells, area
     - 180,800, 27,470 um2
     - 179,527, 27,327 um2
   * - utilization (limit 62% within one point)
     - 62.11%
     - 61.96%
   * - hold buffers over standard-cell area
     - 3.83%
     - 3.75%
   * - SLVT share
     - 7.32%
     - 6.38%
   * - router markers
     - 0
     - 0

The skew in shift at FF misses its limit by 1.0 ps. Its earliest sink is ``scan_lockup_1``, the
lockup latch on clk_pon_a's tree, at 197.9 ps, and its latest is the clock pin of queue state 3's
second macro at 258.9 ps, which is also the latest sink at SS. With the balance in shift taken back
at global routing, clk_pon_a stood 11 ps and clk_pon_b 23 ps short of the core tree there, under
the balance's step of one delay cell (about 37 ps on the routed estimates). The macro step was taken
back too, so the macros hang where the tree stage put them and reach 362.6 to 406.5 ps in the flow's
final reading, against 353.2 to 407.2 ps for the registers.

flow28-7 let the macro buffers take their best threshold voltage even where the macro step is taken
back. It met skew (58.2 ps in shift at FF) and insertion (378.5 ps) but missed the macro early offset
(16.2 ps), with +2.9 ps of hold and 87.2 ps of slew at a clock gate's clock pin at TT, and was not
kept in the flow.

flow13-4, the flow of flow28-6 from a clean start
=================================================

flow13-4 is ``make route`` and ``make targets`` at eight threads on a checkout whose RTL and flow are those of commit 5b5dfd7,
from synthesis on: the flow of flow28-6 on this round's RTL, without flow28-6's restart from another
run's repair stage. It gives the same figures as flow28-6: skew 61.0 ps (scan_clk, shift, FF, over the
60 ps limit by 1.0 ps; 51.4 ps at SS), insertion 377.9 ps, macro early offset 12.4 ps, 88.9 ps of
clock-net slew at TT, utilization 61.96%, hold buffers 3.75%, SLVT 6.38%, setup +11.9 ps and hold
+7.5 ps on the flow's reading, 27,327 um2 of standard cells, no router marker. It took 30 minutes.

flow31-1 to flow31-3, the new lane logic
========================================

flow31-1 is ``make route`` at eight threads on a checkout of commit 30df0ee (the idle frame writer),
with the flow of commit 5b5dfd7. Its placement holds 26,753 um2 of standard cells (26,284 in
flow13-4) and reads a worst slack of -259.2 ps before repair (-94.0 ps). Global routing stopped on
GRT-0116: 6% of the die asked for more than detailed routing can fill, up to 146% at (327.2, 114.0)
um, in the channel between queue state 3's and 4's macros under bank 5's and 6's payload macros,
where the placement's vertical demand had risen from about 0.70 to 0.84 to 0.88 of the tracks.
Routability-driven global placement gave the same placement, since its own estimate showed no
overflow there.

flow31-2 and flow31-3 are ``make route`` and ``make targets`` at seven threads each, side by side, on
commit b3fde74 (the four-entry prefetcher), flow31-2 with the flow's global-route adjustment of 0.25
and flow31-3 with 0.20. Both routed without a router marker, and the placement held 27,132 um2 of
standard cells (61.31% at placement).

================================ ===================== =====================
target                           flow31-2 (0.25)       flow31-3 (0.20)
================================ ===================== =====================
utilization                      62.94%                62.83%
clock skew (scan_clk, shift, FF) 77.7 ps               66.9 ps
clock insertion (SS)             392.8 ps              378.4 ps
macro early offset (SS)          10.2 ps               12.4 ps
hold buffers                     3.49%                 3.50%
SLVT share                       7.17%                 5.61%
================================ ===================== =====================

In flow31-3 the earliest sink in shift at FF is a read pointer flop of port 4's FIFO on clk_pon_b at
193.4 ps, and the latest a payload write flop of bank 4 at 260.3 ps. The balance in shift at global
routing was taken back, as in flow13-4: clk_pon_b stood 30 ps short of the core tree on the routed
estimates (354.9 against 384.8 ps), and its one delay cell took it to 391.2 ps, past the core tree.
The repair stage's fine step, a BUFx2 at the test mux, had moved each PON tree by about 17.5 ps on
the placement estimates.

flow31-4, the shift balance's fine step on routed estimates
===========================================================

flow31-4 is ``make route`` and ``make targets`` at eight threads on commit 0f2d62c with the flow of
flow31-3 (adjustment 0.20) and the balance in shift at global routing given a fine step: a delay cell
only into a gap of 40 ps or more, a BUFx2 into a gap of 10 ps or more. On the routed estimates the
core tree stood at 383.6 ps, clk_pon_a at 359.9 and clk_pon_b at 353.9; one BUFx2 each took them to
378.6 and 372.1 ps, and the balance was kept. The target scripts read:

============================== ================================== =========
target                         flow31-4                           limit
============================== ================================== =========
clock skew                     40.9 ps (scan_clk, shift, SS);     60 ps
                               38.0 ps in shift at FF
clock insertion (SS)           366.7 ps                           380 ps
macro early offset (SS)        2.8 ps                             15 ps
clock-net slew (TT)            88.1 ps                            none
hold buffers                   3.41%                              7%
SLVT share                     6.50%                              35%
utilization                    **63.01%, not met**                62 +- 1%
============================== ================================== =========

The flow read +11.0 ps of setup and +11.0 ps of hold on the extracted wires and 28,330.6 um2 of
standard cells, with no router marker. The earliest sink in shift at FF is a read pointer flop of
port 4's FIFO at 204.0 ps, and the latest a word flop of port 1's FIFO at 242.0 ps. The utilization
missed by 0.01 point, and commit 799de13 took 47 um2 out of the prefetcher's synthesized logic.

flow31-5, this RTL's layout
===========================

flow31-5 is ``make route`` and ``make targets`` at eight threads on commit 4b29191, whose RTL is the
compact form of the prefetcher's next-entry taking (commit 799de13, 22,175 um2 of synthesized standard
cells) and whose flow is that of flow31-4. On the routed estimates the core tree stood at 369.1 ps,
clk_pon_a at 352.2 and clk_pon_b at 346.3; the BUFx2 of the fine step took clk_pon_a to 376.5 ps,
7.4 ps past the core tree, and the balance was taken back. The layout meets every target:

============================== ================================== =========
target                         flow31-5                           limit
============================== ================================== =========
clock skew                     58.3 ps (scan_clk, shift, FF);     60 ps
                               40.7 ps for clk_core at FF
clock insertion (SS)           354.8 ps                           380 ps
macro early offset (SS)        3.2 ps                             15 ps
clock-net slew (TT)            83.2 ps                            none
hold buffers                   3.43%                              7%
SLVT share                     7.47%                              35%
utilization                    62.89%                             62 +- 1%
============================== ================================== =========

The earliest sink in shift at FF is an output flop of port 7's FIFO on clk_pon_b at 186.2 ps, and the
latest a read-data flop of bank 5 at 244.5 ps. The flow read +5.9 ps of setup and +10.4 ps of hold on
the extracted wires, 185,246 standard cells in 28,219.3 um2, no router marker, no unrouted net and no
open supply pin. doc/layout.png is its picture. The route step of a CI run on a clean clone of
commit 4b29191 (eight threads) wrote the same final DEF, byte for byte, and its layout-check,
scan-check and eq-layout steps passed on it.

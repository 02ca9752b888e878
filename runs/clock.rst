=============================
Clock distribution, route-11
=============================

Before
======

route-7 missed three clock targets of the specification's clock section at SS: clk_core reached its
registers 379.9 to 441.6 ps after the port (skew 61.7 ps, limit 60; insertion limit 380), scan_clk
439.1 to 500.7 ps in shift, and the earliest macro came 15.8 ps before clk_core's mean register
arrival (limit 15). The PON trees reached 198.0 and 218.3 ps. Figures are the target scripts'
(``make targets``) on the flow's extraction, at SS without derates.

Cause
=====

- The tree builder aimed its leaves at a 37.5 ps edge at the registers (its log, LPN-0154), so a leaf
  drove about 25 registers and the core tree took 13 levels and 2,756 LVT buffers. Every level cost
  35 to 70 ps at SS. The registers came 460 ps after the root in the tree builder's own estimate.
- The tree builder also built a tree of ten buffers on scan_clk to its six mux inputs and balanced
  them, so the core mux, which sits beside scan_clk's pin, waited for the far PON muxes. In shift the
  core tree came 27 ps later than in func at the tree stage and 59 ps later at sign-off.
- Once routed, the clock wires loaded the smallest tree buffers (BUFx4 and BUFx6f) far more than
  the tree builder's estimate, and the branches under them came late.
- A leaf edge of 70 ps at SS, which took the core tree to 390 ps, became up to 97 ps at the routed
  clock pins (81.5 ps at TT), and sign-off allows 60 ps at TT on ASAP7 clock pins. Dense clusters of
  registers under one leaf also need a long route on M2 and M3, whose resistance slows the far
  registers' edge whatever the leaf's drive (up to 112.6 ps at SS and 105.9 ps at TT on one leaf of
  route-10).

Trials at the tree stage
========================

Each trial built the tree on route-7's placement and read the latency at placement estimates, so
they compare with each other, not with the routed figures. SLVT share stayed under 9% throughout.

.. list-table::
   :header-rows: 1

   * - trial
     - tree buffers, root
     - leaf edge, leaf size
     - register arrival (ps)
     - spread (ps)
   * - route-7's tree
     - LVT BUFx4 to BUFx12f, BUFx16f
     - 37.5 ps, about 25
     - 419.9 to 459.8
     - 39.9
   * - e1
     - SLVT, same sizes
     - as route-7
     - 399.2 to 414.8
     - 15.7
   * - e2
     - SLVT, same sizes
     - 70 ps, 48
     - 348.1 to 372.3
     - 24.2
   * - e3
     - LVT, same sizes
     - 70 ps, 48
     - 392.0 to 427.9
     - 35.9
   * - e4
     - SLVT with BUFx16f, BUFx24 root
     - 100 ps, 64
     - 348.7 to 386.9
     - 38.2
   * - e5
     - as e4, non-default rule on all levels
     - 70 ps, 48
     - 345.0 to 371.8
     - 26.9

e2 became the flow's tree. A tighter skew limit for the tree builder (20 ps in place of 30, e6)
built the same tree. Later, on route-9's placement with the measured layer values and without BUFx4
and BUFx6f, leaves at 45 ps read 347.8 to 376.0 ps (route-10) and at 50 ps 376.2 to 422.0 ps.

Fixes and routed attempts
=========================

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - clk_core at SS (ps)
     - skew (ps, worst domain)
     - insertion (ps)
     - macro offset (ps)
   * - route-7 (before)
     - none
     - 379.9 to 441.6
     - 61.7
     - 500.7 (scan_clk)
     - 15.8
   * - route-8
     - e2's tree (SLVT, leaves at 70 ps and 48 registers); scan_clk's tree removed and the PON muxes
       fed by a buffer of their own
     - 307.7 to 392.9
     - 93.1 (scan_clk)
     - 393.0 (scan_clk)
     - 22.3
   * - route-8 with repair_clock_tree in the ECO
     - the router's own evening of the routed tree before the routed repair
     - the flow read 347.8 to 431.3 (83.5) against route-8's 338.4 to 427.0 (88.5); dropped
     - not measured
     - not measured
     - not measured
   * - route-9
     - route-8 without BUFx4 and BUFx6f in the tree
     - 324.2 to 391.7
     - 67.5 (clk_core)
     - 391.7 (clk_core)
     - 14.2
   * - route-10
     - route-9 with leaves at 45 ps
     - 306.1 to 361.0
     - 60.0 (scan_clk)
     - 361.0 (clk_core)
     - 2.8
   * - route-11
     - route-10, and the ECO gives a leaf whose far registers see more than 55 ps at SS a copy of its
       buffer beside them (two leaves)
     - 306.1 to 349.0
     - 48.3 (scan_clk at FF); 42.9 clk_core at SS
     - 349.0 (clk_core), 348.9 (scan_clk)
     - 2.8

route-9 also broke sign-off's clock-pin slew: 22 register clock pins over 60 ps at TT (81.5 ps worst).
route-10 left 27 over it (105.9 ps worst), 18 of them on one leaf whose 48 registers sit in a 17 by 13
um cluster between g_bank[3] and g_bank[4]. Its net has 5.1 kohm of wire resistance for 28.3 fF.
On route-11 the worst register clock pin reads 44.1 ps at TT, 54.1 ps at SS and 40.1 ps at FF,
and the worst pin of any tree 86.2 ps at TT.

On route-11 scan_clk reaches the core tree within 0.3 ps of clk_core, and the PON trees reach
175.4 and 198.0 ps at SS. Skew is 37.1 ps at TT and 34.8 ps at FF on clk_core, and scan_clk reads
47.9, 44.4 and 48.3 ps at SS, TT and FF. Hold buffers take 3.26% of the standard-cell area and SLVT
7.66% of the cells.

Latency at SS
=============

Registers of clk_core in func, counts per 10 ps, from the target scripts' sessions
(``python3 targets/latency_histogram.py FOLDER``):

.. list-table::
   :header-rows: 1

   * - arrival (ps)
     - route-7
     - route-11
   * - 300 to 310
     - 0
     - 2,340
   * - 310 to 320
     - 0
     - 16,896
   * - 320 to 330
     - 0
     - 16,738
   * - 330 to 340
     - 0
     - 2,512
   * - 340 to 350
     - 0
     - 278
   * - 370 to 380
     - 8
     - 0
   * - 380 to 390
     - 5,550
     - 0
   * - 390 to 400
     - 8,995
     - 0
   * - 400 to 410
     - 17,642
     - 0
   * - 410 to 420
     - 2,303
     - 0
   * - 420 to 430
     - 3,202
     - 0
   * - 430 to 440
     - 917
     - 0
   * - 440 to 450
     - 147
     - 0

The macros' clock pins reach 387.2 to 437.1 ps on route-7 and 317.5 to 349.0 ps on route-11. In
shift, scan_clk's registers reach 301.0 to 345.3 ps on route-11 and 439.1 to 500.7 ps on route-7.
The PON trees sit within 10 ps in both.

What is left
============

Every clock target passes on route-11. The specification's clock section plans a clk_core trunk from
the south edge's centre to a spine under the payload wall on M6 and M7 with a non-default rule. It
was not built, since the tree builder's own tree meets insertion with 31 ps to spare once its
leaves, buffers and scan feed were set as above. The latest registers are still those in the channels
of the payload wall farthest from the root, and a trunk is where further insertion would come from.

Release 1.2, whole-8
====================

Release 1.2 builds the trees again with the full flow on its own RTL, on release 1.1's floorplan
(run record Clock trees, routing and GDS, sections flow12-1 and flow12-2 to flow12-5). ``make
signoff`` on a clean checkout of commit 51621a3 (whole-8) rebuilt the routed DEF of flow12-5 byte
for byte, and its layout target scripts read::

   TARGET  clock_skew          59.4ps(scan_clk/shift/FF)   <=60ps       PASS
   TARGET  clock_insertion     372.8ps(scan_clk/shift/SS)  <=380ps@SS   PASS
   TARGET  macro_early_offset  12.3ps(clk_core/func/SS)    <=15ps@SS    PASS

The skew of ``scan_clk`` at FF was the one target that flow12-3 missed (61.1 ps). The shift balance
had left ``clk_pon_b`` 5.4 ps short of ``clk_core`` at SS, under the 20 ps that takes a delay cell,
and the delay cells slow down less than the clock buffers from SS to FF, so that tree's
synchronizers came first at FF.
The balance now gives a tree still 4 ps or more short one ``BUFx2`` on its ``scan_clk`` side, aimed
at the longest tree as it stood after the delay cells. In whole-8 only ``clk_pon_b`` took one, and
the skew is 59.4 ps with ``scan_lockup_1`` of ``clk_pon_a``'s tree the earliest sink (198.2 ps).
That tree stood 2.2 ps short in the flow's estimate, under the 4 ps step, so the margin is thin.

Insertion rose by 23.9 ps against eco-1. The core tree has 508 more registers, 266 more buffers
and up to eleven buffer levels where release 1.0 and 1.1 had eight or nine. Its latest sink is now a
register of port 3's queue-state column (``g_qstate[3].u_qstate.sram_wd_a[27]``, 372.7 ps at SS) and
no longer bank 4's descriptor macro. The cause of the deeper tree was not traced. The earliest macros
are the descriptor macros of the middle band (``u_link.g_bank[3].u_desc.u_macro`` at 328.9 ps against
a mean of 341.2 ps), 12.3 ps early, where eco-1 had 2.9 ps.

.. list-table::
   :header-rows: 1

   * - figure, target scripts unless noted
     - eco-1 (release 1.1)
     - whole-8 (release 1.2)
   * - worst skew, every corner
     - 48.3 ps (``scan_clk``, FF)
     - 59.4 ps (``scan_clk``, FF)
   * - ``clk_core`` skew at SS
     - 42.9 ps
     - 49.2 ps
   * - insertion at SS
     - 348.9 ps
     - 372.8 ps (``scan_clk``), 372.7 ps (``clk_core``)
   * - early offset of the macros at SS
     - 2.9 ps
     - 12.3 ps
   * - ``clk_core`` registers and latches, tree buffers (routed DEF)
     - 38,764 and 1,743 (route-11's trees, kept by the ECO)
     - 39,272 and 2,009
   * - shift balance cells (routed DEF)
     - four ``HB1xp67``
     - six ``HB1xp67`` and one ``BUFx2``
   * - worst slew at a register clock pin, TT
     - 44.2 ps
     - 44.4 ps
   * - worst slew in the trees, for information
     - 86.2 ps (``clk_core``, TT)
     - 91.1 ps (``clk_core``, TT)
   * - hold buffers over standard-cell area
     - 3.25%
     - 3.81%
   * - SLVT share of cells
     - 7.62%
     - 8.60%

Every clock target passes on whole-8. The figures rest on the typical-only views of the SRAM
macros and are estimates for ``clk_core`` and ``scan_clk``. Sign-off's own clock checks on this
layout belong to whole-8's whole step, which had not finished when this record was written.

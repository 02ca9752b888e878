===============
Release 1.1 ECO
===============

Release 1.1 is release 1.0's routed layout (route-11) with one functional change and 40 groups of
spare cells, made by a script on the routed database (eco/eco.tcl) so that no cell of the start
moves. The frozen RTL and flow in rtl/ and flow/ rebuild release 1.0, and the RTL change stands as a
patch (eco/rtl.patch) applied to a copy in build/eco.

The change
==========

The specification's open point W-3 said that a GET_QUEUE issued 15 cycles after a SET_QUEUE's grant
could show the old quantum and key when the port's lane reads held the SET_QUEUE's write-back back.
The workload run gained a third phase to show it: 200 SET_QUEUE and GET_QUEUE pairs of one queue on
port 0, with port 1 stalled so that every slot of lane 0 goes to port 0, about one packet of 1 to 32
bytes in each of 112 queues, and both PON clocks at the core period. It passes on the release 1.0
RTL::

    PASS test=workload 2.3s FIGURE lane_cycles_per_cell 6.00 FIGURE power_from_ns 7229.1 FIGURE power_to_ns 11229.1
    NOTE port 0: 200 queue writes read back among 3000 packets

It fails, as it must, on an RTL copy in which a GET_QUEUE read ranks above the pending write-back
and follows the SET_QUEUE's grant by one cycle::

    ERROR at 12238.536 ns: answer word 2: got 00000800, expected 0000e1ce (mask ffffffff)

A probe bound into the queue-state module of the release 1.0 RTL, run by hand and not kept, read at
most 4 cycles from a SET_QUEUE's read grant to its write-back grant in the new phase (193 of 309 took
4 and 116 took 3) and 3 cycles in every other run. Lane accesses filled up to 42% of port 0's
queue-state cycles and never more than two in a row. The arbiter explains the result: from the third
cycle after the grant the write-back is pending, and a pending write-back ranks above every
configuration read, so the GET_QUEUE cannot be read before it. The case of W-3 does not occur in
release 1.0, and the 15-cycle wait was not what kept it away.

Release 1.1 still makes configuration wait for the write-back itself, so that the rule no longer
rests on the arbiter's ranks. Each queue-state port reports a SET_QUEUE write-back outstanding
(``op_busy & op_set_queue``), and configuration's guard stays at 1 while any port has one. The
change alters the next state of one register, ``u_cfg.guard[0]``, and adds an assertion that no
GET_QUEUE request meets an outstanding SET_QUEUE write-back. No register is added.

The netlist patch
=================

The patch was derived from the RTL change by hand and checked three ways.

* The sign-off equivalence check of release 1.0's routed netlist against the synthesis of the 1.1
  RTL fails at exactly one register, the one that the RTL change names::

      FAIL  equiv        5 of 6 items passed, 353 s
          fail registers: 1 of 39756 registers' next states differ from the synthesised netlist: u_cfg.guard[0]

* The new next state is the old one or ``hold``, where ``hold`` is guard = 1, no core reset and a
  SET_QUEUE write-back outstanding at any port. eco/netlist_patch.v maps it onto 14 cells of the
  kit, fed from the output pins of the 16 queue-state flops, the four guard flops and the core
  reset synchronizer, which eco/netlist_patch.pins names. The old next-state net drives the last
  OR gate, which drives the guard flop's D pin in its place.
* The ECO's routed netlist proves equal to the 1.1 RTL in the project's own proof (``make
  eco-eq-layout``, 1 min), and the 1.1 synthesis proves equal to the 1.1 RTL (``make eco-eq``).
  Both verdicts are EQUIVALENT with exit status 0, with ``scan_en`` held at 0.

  The same proof of release 1.0's routed netlist against the 1.1 RTL ends with no answer (exit 2),
  which fails.

The patch is therefore complete: a missing or wrong cell would leave the guard's next state or
another register different from the 1.1 RTL.

The stage
=========

eco/eco.tcl reads route-11's final database, reads the patch and its pin bindings, and places each
new cell in a run of fill nearest the mean of the pins that it joins, taking out only the fill under
it. A reset input takes the nearest net of the same value in the reset buffer tree. The touched
nets lose their wires and are routed again by incremental global and detailed routing, with the new
nets. The flow's routed repair rounds then run on extracted wires, the router mends its markers,
fill goes back into the gaps, and the final stage extracts, reports and writes the netlists and the
GDS in build/eco.

Spare cells
-----------

For each 50 x 50 um square of the core with standard-cell rows, a group of ``INVx2``, ``BUFx2``,
``NAND2x1``, ``NOR2x1``, ``AOI22x1``, ``OAI22x1`` and one ``DFFHQNx1`` (RVT) is placed near the
square's centre, 40 groups in all. Each input pin has a ``TIELOx1`` of its own beside the gate, because
the routed repair buffers a tie cell that drives several pins (a first pass with one tie for each
group drew 320 extra tie cells, and one with a tie for each gate 480 buffers). Outputs are left open.
The spare flops' clock pins are tied low, and the layout check counts their 40 unclocked pins apart
from the design's (``--spare-cells 'spare_*'``; a copy of the report with one register of the design
unclocked fails).

Figures
=======

eco-1 is the stage run in the working tree of the ECO commit, four minutes for the stage and the
final stage at eight threads, and five for the GDS.

.. list-table::
   :header-rows: 1

   * - figure
     - route-11 (release 1.0)
     - eco-1 (release 1.1)
   * - setup slack, flow's reading on extracted wires
     - +18.5 ps
     - +18.6 ps
   * - hold slack, flow's reading on extracted wires
     - +10.1 ps
     - +10.1 ps
   * - standard cells, with clock trees and hold cells
     - 177,203
     - 178,139
   * - standard-cell area
     - 27,485.0 um2
     - 27,549.9 um2
   * - router markers
     - 0
     - 0

Sign-off's frozen check on eco-1 against route-11: cells added 936, removed 0, resized 2, moved 0,
nets rerouted 780; the pins, the pin order and the outline have no change. The cells added are the
14 of the patch, 280 spare gates and flops, 640 tie cells and 2 buffers of the routed repair, which
also resized two buffers on nets with a slew over the limit (``rebuffer3842`` from ``INVx4`` RVT to
``INVx1`` SLVT and ``load_slew27541`` from ``BUFx3`` RVT to ``BUFx2`` LVT). The nets rerouted are
the 22 nets that the patch touched, the 14 new ones, the 640 tie nets and those of the repair.

Sign-off
========

``make signoff`` at commit b4e4ec7 (whole-7, runs/signoff.rst) built route-11 and then eco-1 again
from a clean clone, both byte for byte, passed its ten steps and ended ``SIGNOFF PASS
melospiza_dqe-eco: 29 passed``. Its frozen check gave the figures above, its equiv check proved all
39,756 next states equal to the 1.1 synthesis, and its gate-level simulation passed the twelve runs
on the ECO's routed netlist, the workload's third phase among them. Setup on the sign-off extraction
is +45.8 ps and hold +7.31 ps, as on route-11 in whole-6.

Not done: no metal-only change was tried on the spare cells, and the spare cells' ties and open
outputs were judged by the sign-off checks only as a whole layout (structure, LVS, DRC), not one by
one.

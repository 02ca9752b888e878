===================================
Router DRC: V0.M1.AUX.3, route-11
===================================

Before
======

The kit's deck, as the sign-off run applies it to 200 of the die's 1,000 windows, found three markers
of V0.M1.AUX.3 on route-7 (whole-3 and whole-4), at (289.77, 46.30), (370.34, 44.41) and
(323.59, 135.40) um, and four on route-5. The deck's sample holds a fifth of the die, so the layout
held about fifteen. The router's own checker reported none.

Cause
=====

The router was allowed to route signals on M1 (``-bottom_routing_layer M1``). At each marker it had
entered one cell pin (OR2x2, AO21x1 and XOR2x2 pins) with two M1-M2 vias 36 nm apart and joined them
with an M1 patch that crosses the cell's own V0. The rule wants V0 exactly as wide as M1 along the
wire, which the patch breaks. The same M1 wires were also slow: on the 15 nets behind whole-4's slew
misses, M1 carried 43% of the wire against 1% over the whole design (runs/rc_correlation.rst).

Fix
===

Signals are routed from M2 up, in global and in detailed routing and in the ECO's routing
(``route_bottom_layer`` in the route settings). M1 is left to the cells' pins, which the router
still enters from M2. Signal routing stays within M1-M7.

After
=====

.. list-table::
   :header-rows: 1

   * - layout
     - deck run
     - windows
     - V0.M1.AUX.3
     - other judged rules
   * - route-7 (signals from M1)
     - whole-4
     - 200 of 1,000, default draw
     - 3
     - pass
   * - route-7's placement, signals from M2 (drc-d1)
     - ``signoff run ... --only drc -D layout=build/exp/d1 -j 4``, 1,790 s
     - 200 of 1,000, default draw
     - 0
     - pass

On drc-d1 the deck reported "nothing fails under the pending row", so the row for V0.M1.AUX.3 left
the pending list. The same layout stages, from the same placement, also read setup +52.3 ps after
the ECO where route-7 read +10.0 ps, because the M1 detours were gone.

On route-11, the layout that the committed flow builds, the deck ran in three draws of 200 windows:

.. list-table::
   :header-rows: 1

   * - draw
     - run
     - V0.M1.AUX.3
     - judged rules
   * - default
     - whole-5 (``make signoff`` at c54eeb6)
     - 0
     - pass (3 of 3)
   * - ``--seed 1``
     - drc-11-s1, 2,221 s
     - 0
     - pass (3 of 3)
   * - ``--seed 2``
     - drc-11-s2, 3,157 s
     - 0
     - pass (3 of 3)

Each draw reports about 178,500 markers in 16 rules that stock blocks break too, which are not
judged.


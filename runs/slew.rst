=========================
Slew at sign-off, route-8
=========================

Before
======

whole-4 read 27 pins over the libraries' 320 ps at SS and one at TT on route-7 (worst
rebuffer3232/A at 510 ps), where the flow's global-route estimate had read none of them. The flow's
own extraction after the ECO read all 27, and 65 pins in all, but the ECO did not repair slew.

Cause
=====

The correlation of the flow's wires with the sign-off extraction of route-7 is in
runs/rc_correlation.rst. The flow's extraction matches sign-off's resistance within 4% and gives
more capacitance on 99% of the nets, so the ECO's reading was not the gap. The gap lay between the
global-route estimate and the routed wires, for two reasons:

- The 27 pins sit on 15 nets whose routed wire is 2.5 to 6.2 times the span of their pins. Ten of them
  leave the 13 um channel between g_bank[6]'s payload macros, and 43% of their wire is on M1. No
  estimate or margin foresees such a detour.
- The estimate's layer values (the platform's) give M1 no capacitance and M2 to M7 5 to 17% too
  little. On long nets sign-off's capacitance exceeded the estimate's by 30% at the 90th
  percentile, so the 10% margin at global routing was a guess that fell short.

Fix
===

- Signals are routed from M2 up (runs/drc.rst), which removes the M1 detours.
- The estimates take the measured layer values (``layer_rc`` and ``via_rc`` in the route settings),
  which match sign-off's resistance within 1% on 99% of the nets. The slew margin at global routing
  is 15%, the 90th percentile of sign-off's capacitance over the measured estimate on nets of 50 um
  and more.
- The ECO repairs slew and capacitance on the extracted wires too, in rounds that are routed and
  extracted again and are taken back where timing loses. On route-8 its first round repaired 9 pins.

The wire length was not bounded at design repair. Once the nets stayed off M1, the ECO's reading
found nine pins over the limit, and the ECO's rounds cleared them at no cost in setup.

After
=====

.. list-table::
   :header-rows: 1

   * - layout
     - flow, global route
     - flow, extracted, after the ECO
     - sign-off SS
     - sign-off TT
     - sign-off FF
   * - route-7 (whole-4)
     - 216 found, all repaired
     - 65
     - 27 (worst 510 ps)
     - 1
     - 0
   * - route-8 (se-8)
     - 669, then 446 found and repaired; 89 left after the last reroute
     - 0
     - 0 (worst rebuffer4984/A 308.7 ps)
     - 0 (268.5 ps)
     - 0 (257.5 ps)

se-8 is ``signoff run signoff/melospiza_dqe.toml --only slack,electrical -D layout=build/flow8 -j 4``
(1,248 s). Capacitance passes at every corner in both modes (worst hold59874/Y 12.55 fF of 23.04),
and the libraries set no fanout limit. Its only failure is the pending row for slew, which no longer
matches a miss, so the row left signoff/pending.

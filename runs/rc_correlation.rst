=============================================
Wire RC of the flow against sign-off, route-7
=============================================

The whole sign-off run whole-4 found 27 pins over the libraries' 320 ps slew limit at SS on route-7
(timing/func/SS/max_slew.rpt, worst rebuffer3232/A at 510 ps). Three views of the wires of that layout
were compared, net by net and layer by layer:

- the flow's extraction of route-7 (build/flow7/final.spef, written by the final stage),
- the sign-off extraction of the same DEF (whole-4's SS parasitics, of which FF and TT are
  byte-identical copies), made with the same rules file after the cut layers get 17.2, 11.8 and
  8.2 ohm,
- the layer RC of the platform's setRC.tcl, which the flow's estimates use at placement and global
  routing.

flow/rc_correlation.py takes from the routed DEF each net's wire length on M1 to M7, its vias per cut
layer and the span of its pins, and from each SPEF the net's total resistance (sum of its resistors)
and total capacitance (ground and coupling). It was run as::

    python3 flow/rc_correlation.py > build/rc/rc_correlation.txt

Its defaults name route-7 and whole-4. The three files are read side by side in three processes. The
run took about 15 s (37 s of CPU) with 310 MB at most in one process. It stops with an error on a
line that it cannot read, as seen on a truncated SPEF and on a DEF with an unknown word in a wire,
and exits with 1 when a routed net is missing from either extraction or a pin has no net. The comparison covers the 180,484
routed signal nets. The 3,013 clock nets are compared but not fitted, and 281 nets of one pin have no
wire and stand in neither extraction.

The fits are non-negative least squares over the signal nets, with the model

- R = sum over layers of length x r(layer) + sum over cut layers of vias x r(via),
- C = sum over layers of length x c(layer) + pins x c(pin).

Both SPEFs say ``PIN_CAP NONE``, so C is wire only. The per-pin term fits to zero in both. R fits to
0.2% (median over the nets), C only to 13% (37% at the 90th percentile), because a wire's
capacitance depends on its neighbours. As a check on the C fit, the last column below gives the
median unit C of the nets that run at least half their length on one layer (20 um and longer, the
other layers taken at the fitted values).

Flow extraction against sign-off
================================

The two extractions agree on resistance and differ on capacitance.

===============  ======  =====  =====  =====  =====  =====  =====
signal nets      count   R p50  R p90  R p99  C p50  C p90  C p99
===============  ======  =====  =====  =====  =====  =====  =====
all              180484  1.020  1.028  1.041  0.861  0.934  0.999
mostly on M1     380     1.008  1.014  1.018  0.914  0.952  0.971
mostly on M2     69384   1.022  1.031  1.047  0.828  0.889  0.936
mostly on M3     80722   1.020  1.028  1.039  0.866  0.923  0.951
mostly on M4     14012   1.016  1.025  1.031  0.916  0.946  0.989
mostly on M5     6856    1.012  1.021  1.027  0.929  0.950  0.975
mostly on M6     7162    1.011  1.018  1.026  0.961  1.007  1.057
mostly on M7     1968    1.012  1.024  1.029  0.982  1.024  1.079
clock nets       3013    1.022  1.026  1.032  0.837  0.929  1.008
===============  ======  =====  =====  =====  =====  =====  =====

The table gives the ratio sign-off over flow, per net, at the 50th, 90th and 99th percentile. Over
all signal nets the flow's extraction holds 83.2 Mohm and 467 pF, the sign-off one 84.6 Mohm and
433 pF. Coupling is 36% of the flow's capacitance and 59% of the sign-off's.

- The flow's extraction already carries via resistance: its vias fit to 16.9 to 17.2 ohm on V1 to V3
  against the sign-off's 17.5 to 17.8. The final stage sets the platform's layer RC before it
  extracts, and the via values of setRC.tcl reach the extractor, so the tech LEF's cut layers without
  resistance do not turn route-7's vias into shorts. The layer resistances of both extractions are
  those of the rules file (M2 29.7, M3 31.3 ohm/um).
- The flow's extraction gives more capacitance than sign-off on 99% of the nets. The flow therefore
  reads slew on extracted wires higher than sign-off does. On the 27 pins it read 9 to 40 ps more
  (median 30 ps), and all 27 are among the 65 pins that its final report lists over the limit.

Estimate against sign-off
=========================

Unit values of the estimate (setRC.tcl), of the fits to each extraction, and of the one-layer nets.
R is in ohm/um, a via's R in ohm, C in fF/um.

=====  =====  ======  =====  ======  ======  ======  =========  =========
layer  R est  R flow  R so   C est   C flow  C so    C so       wire (mm)
                                                     one-layer
=====  =====  ======  =====  ======  ======  ======  =========  =========
M1     70.42  31.25   31.32  0       0.1071  0.0949  0.1483     23.8
M2     46.23  29.76   29.68  0.1845  0.2600  0.2173  0.2192     287.9
M3     36.33  31.30   31.27  0.1540  0.1760  0.1628  0.1673     502.2
M4     20.31  18.03   18.03  0.1894  0.2216  0.2070  0.2080     427.5
M5     19.30  18.99   18.99  0.1716  0.1984  0.1827  0.1917     404.2
M6     11.86  11.88   11.88  0.1761  0.1937  0.1911  0.1891     498.1
M7     12.53  12.51   12.50  0.1470  0.1760  0.1764  0.1758     196.4
V1     17.20  17.23   17.54
V2     17.20  16.89   17.83
V3     17.20  17.05   17.71
V4     11.80  11.69   12.22
V5     11.80  11.66   12.23
V6     8.20   8.08    8.60
=====  =====  ======  =====  ======  ======  ======  =========  =========

The estimate's resistance is too high on the lower layers (M1 by 2.25 times, M2 by 1.56, M3 and M4
by 1.13 to 1.16) and right on M5 to M7. Its capacitance is low on every layer: M2 by 15%, M7 by 17%,
the others by 5% to 9%, and M1 has none at all (1e-10 in the platform file, which its own comment
says was raised from a negative fit). The one-layer nets agree with the fit within 5% on M2 to M7.
On M1 they give 0.148 fF/um against the fit's 0.095, so M1's value is the least certain one.

Applied to the routed lengths, the models give this ratio sign-off over model per net. The measured
set takes R and the vias from the sign-off fit and C from the one-layer nets.

==================================  =====  =====  =====  =====  =====  =====
signal nets, model                  R p50  R p99  C p50  C p90  C p99  count
==================================  =====  =====  =====  =====  =====  =====
all, estimate                       0.920  1.002  1.071  1.321  1.609  180484
50 um and longer, estimate          0.957  1.006  1.119  1.295  1.510  15249
all, measured set                   0.999  1.007  0.942  1.167  1.423  180484
50 um and longer, measured set      1.000  1.001  1.003  1.154  1.271  15249
==================================  =====  =====  =====  =====  =====  =====

The pins over the limit
=======================

The 27 pins sit on 15 nets. Slew is at SS in ps, R in ohm, C in fF of wire, lengths in um, with the
wire on M1 and M5, the two layers that carry most of it. Span is the half perimeter of the net's
cell origins.

========  ==========  ====  ====  ===  ===  ====  =====  ====  =====  =====  ====  ======
net       worst slew  span  wire  M1   M5   vias  R est  R so  C est  C set  C so  C flow
          so, flow
========  ==========  ====  ====  ===  ===  ====  =====  ====  =====  =====  ====  ======
net3231   510, 533    34    176   0    148  26    3653   3576  30.1   33.7   29.9  31.7
net3287   435, 471    38    180   151  0    20    12248  5934  5.1    28.4   23.1  25.6
net23603  400, 417    39    144   73   9    24    7482   4389  11.5   23.4   22.1  23.7
_062967_  398, 430    31    189   78   74   28    8006   4892  19.5   33.0   22.9  25.2
net3233   394, 407    32    140   52   1    18    6649   4256  14.1   23.0   21.5  23.1
net6123   388, 396    47    117   0    49   22    2495   2337  19.3   21.9   22.5  23.3
net4591   371, 406    35    150   31   88   26    4818   3504  20.8   27.7   22.0  24.4
net3241   365, 395    30    157   125  4    24    9704   4767  5.4    24.5   20.1  22.3
_020752_  364, 401    39    156   106  13   40    9392   4990  8.8    25.6   19.4  21.9
net3544   359, 391    31    160   100  11   30    8843   4769  10.4   26.3   19.9  22.0
net21350  358, 376    40    132   0    18   20    4298   3809  21.2   23.1   20.5  22.2
_020635_  327, 351    40    153   90   24   41    8387   4732  10.8   25.2   18.1  19.7
net5904   326, 355    32    133   86   18   30    7611   4048  8.3    22.1   18.5  20.6
net3504   325, 355    42    142   76   18   48    7607   4435  11.7   24.2   18.2  20.1
net21355  320, 349    43    128   7    15   122   5920   5097  20.6   24.1   23.2  25.6
========  ==========  ====  ====  ===  ===  ====  =====  ====  =====  =====  ====  ======

The script's output also gives every pin and the wire on each layer. These are long nets on small
drivers, mostly INVx1 and INVx2 pairs that setup repair inserted, and what makes them long is the
route, not the distance. Their wire is 2.5 to 6.2 times the span of their pins, where the two-pin
signal nets of 20 um span and more have a median of 1.02 and a 99th percentile of 4.20. Ten of the
fifteen leave the 13 um channel between g_bank[6]'s two payload macros (x 364.5 to 377.5 um, above
y = 111.5 um) for cells just south-west of it. net3287, for one, climbs out of the channel to
y = 196 um and comes back down the west edge of g_bank[6].u_bank.u_low on M1 (86 um along
x = 347 um). M1 carries 43% of the wire of these nets and 1% of all signal wire. That is where the
estimate is furthest off, and on net3287 it gives 5.1 fF where sign-off extracts 23.1.

Recommendation
==============

- Layer RC for the estimates: the measured set, which the script prints as ``set_layer_rc`` lines in
  the libraries' units. In ohm/um and fF/um it is M1 31.3 and 0.148, M2 29.7 and 0.219, M3 31.3 and
  0.167, M4 18.0 and 0.208, M5 19.0 and 0.192, M6 11.9 and 0.189, M7 12.5 and 0.176, with vias of
  17.5 to 17.8 ohm (V1 to V3), 12.2 (V4, V5) and 8.6 (V6). M1's capacitance matters most, since the
  flow routes signals on M1 and the estimate gives M1 none. On the 15 nets above the measured set
  reads 21.9 to 33.7 fF, above sign-off on 14 of them (net6123 reads 21.9 against 22.5).
- Slew margin on the estimates: 15% with the measured set. Its R matches sign-off within 1% on 99%
  of the nets, so the slew it reads is low by at most the C ratio, which is 1.154 at the 90th
  percentile of the nets of 50 um and longer (1.271 at the 99th). With setRC's values as now, the
  same coverage would take about 30% (C ratio 1.295), and the nets with long M1 runs would still
  escape it.
- Slew margin on extracted wires: none needed, 5% at most. Sign-off R exceeds the flow's by 4.1% at
  the 99th percentile, and its C is lower on 99% of the nets. A slew repair on the flow's extracted
  wires would have caught all 27 pins, since the flow read each of them over the limit.
- No RC value or margin covers a detour that appears after the estimate. The channel between
  g_bank[6]'s payload macros needs a look in its own right.

Not checked
===========

- The estimate was applied to the routed lengths, not to the global-routing guides, which the DEF
  does not carry. Whether global routing already took these detours is not known.
- No flow stage was run with the measured set, so its effect on slew repair, setup and cell count
  is not measured.
- The sign-off vias fit 0.3 to 0.9 ohm above the values that the sign-off script gives the cut
  layers. This is 1.6% of all signal resistance and stays unexplained.
- The pin at TT over the limit, the 355,021 patch rectangles in the DEF's nets (not counted in the
  lengths) and the clock nets' own unit values were not looked at.

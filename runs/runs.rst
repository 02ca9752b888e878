====
Runs
====

Every synthesis and layout run that decided something, newest last. Slack is setup at the slow
corner (SS, 5% derates, the SDC's uncertainty) in ps; at synthesis it is the synthesis estimate
before any repair, at placement the placed design with scan flops and clock gates, after global
placement with estimated wires. From route-1 on, slack is the flow's reading on extracted wires after
the ECO (both modes, slow and fast corners), overflow is at global routing and DRC is the router's
markers; the kit's DRC deck is in signoff.rst.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - std-cell area (um2)
     - cells
     - record
   * - synth-1, LANES = 8
     - before the first RTL commit
     - synthesis
     - -209
     - n/a
     - not run
     - n/a
     - n/a
     - 25,714
     - 174,280
     - synth_first_count.rst
   * - synth-2, LANES = 4 trial
     - before the first RTL commit
     - synthesis
     - -394
     - n/a
     - not run
     - n/a
     - n/a
     - 21,286
     - 142,824
     - synth_first_count.rst
   * - place-1, LANES = 8, 520 x 208 um
     - 4db7160 (units as then)
     - global placement
     - -189.8
     - -19,931
     - not run
     - 0
     - not run
     - 31,799
     - 223,110 placed
     - placement.rst
   * - place-2, LANES = 4, 520 x 208 um
     - a8c9551, with queue state, link and banks as committed before 446360d
     - global placement
     - -108.5
     - -7,274
     - not run
     - 0
     - not run
     - 26,117
     - 175,825 placed
     - placement.rst
   * - place-3, LANES = 4, queue state, link and banks retimed
     - 446360d
     - global placement
     - -135.4
     - -4,391
     - not run
     - 0
     - not run
     - 25,385
     - 167,933 placed
     - placement.rst
   * - place-4, LANES = 4, 492 x 196.8 um, setup repair at placement
     - 446360d plus the outline and repair of the next commit
     - global placement
     - +40.8 (-198.4 before repair)
     - 0
     - not run
     - 0
     - not run
     - 25,724
     - 168,106 placed (135,278 synthesized)
     - placement.rst
   * - place-5, all eleven testbench runs passing (the CI run)
     - d3186ce
     - global placement
     - +42.3 (-130.8 before repair)
     - 0
     - not run
     - 0
     - not run
     - 26,351
     - 172,919 placed (138,034 synthesized)
     - placement.rst
   * - route-1, first pass to GDS
     - 95804de
     - GDS, whole sign-off
     - +9.1
     - 0
     - +8.4
     - 0
     - 10
     - 27,428
     - 175,648 placed
     - route.rst, signoff.rst
   * - route-2, gap between the queue-state halves
     - f77d2b0 with the test mux by its port
     - GDS
     - +4.8
     - 0
     - +13.4
     - 0
     - 1
     - 27,988
     - 184,672 placed
     - route.rst
   * - route-3 and route-4, double-width clock trunk
     - 0e7c542, b0159d2
     - ECO (stopped)
     - n/a
     - n/a
     - n/a
     - 0
     - 38 to 100
     - n/a
     - n/a
     - route.rst
   * - route-5
     - ea4239a
     - GDS, sign-off groups
     - +8.2
     - 0
     - +6.5
     - 0
     - 0
     - 27,617
     - 176,731 placed
     - route.rst, signoff.rst
   * - route-6, port buffers
     - 42bb432
     - GDS, whole sign-off (stopped)
     - +15.5
     - 0
     - +7.8
     - 0
     - 0
     - 27,842
     - 180,997 placed
     - route.rst, signoff.rst
   * - route-7
     - e6257e1
     - GDS, whole sign-off
     - +10.0
     - 0
     - +5.7
     - 0
     - 0
     - 27,696
     - 179,403 placed
     - route.rst, signoff.rst
   * - route-8
     - d9b2029
     - GDS, sign-off slack and electrical
     - +9.2
     - 0
     - +10.6
     - 0
     - 0
     - 27,692
     - 181,018 placed
     - route.rst, clock.rst, slew.rst, drc.rst
   * - route-9
     - 0b4fd28
     - GDS, target scripts
     - +28.5
     - 0
     - +11.5
     - 0
     - 0
     - 27,703
     - 180,735 placed
     - route.rst, clock.rst
   * - route-11, the committed flow (the CI layout)
     - c54eeb6
     - GDS, whole sign-off
     - +18.5
     - 0
     - +10.1
     - 0
     - 0
     - 27,485
     - 177,203 placed
     - route.rst, clock.rst, signoff.rst
   * - eco-1, release 1.1's ECO on route-11
     - 01667e7
     - GDS, target scripts, whole sign-off
     - +18.6
     - 0
     - +10.1
     - n/a
     - 0
     - 27,550
     - 178,139 placed
     - eco.rst, signoff.rst
   * - flow12-1, release 1.2's full flow with the spare cells in placement
     - 33d3835
     - GDS, layout and scan checks, target scripts, frozen check
     - +2.9
     - 0
     - +10.4
     - 0
     - 0
     - 27,640
     - 178,861 placed
     - route.rst
   * - flow12-3, release 1.2's RTL, first full run
     - 04a5391
     - GDS, target scripts (skew 61.1 ps failed)
     - +18.6
     - 0
     - +6.6
     - 0
     - 0
     - 28,119
     - 181,769 placed
     - route.rst
   * - flow12-5, release 1.2's layout
     - 51621a3
     - GDS, target scripts
     - +40.3
     - 0
     - +9.9
     - 0
     - 0
     - 28,192
     - 182,201 placed
     - route.rst, perf.rst
   * - flow12-6, configuration ahead of ENQ and DROP
     - 6f012c2
     - GDS, target scripts
     - +23.4
     - 0
     - +6.1
     - 0
     - 0
     - 28,017
     - 180,177
     - route.rst
   * - flow12-7, ENQ and SET_QUEUE merged into the lane's write-back
     - ab6402e
     - GDS, target scripts
     - +49.8
     - 0
     - +7.9
     - 0
     - 0
     - 28,436
     - not kept
     - route.rst
   * - flow12-8, ENQ and SET_QUEUE applied to the lane's read
     - 6a81c52
     - GDS, target scripts
     - +14.4
     - 0
     - +9.0
     - 0
     - 0
     - 28,408
     - not kept
     - route.rst
   * - flow12-9, whole-11's route step
     - 2bf6ba6
     - GDS, target scripts
     - +14.5
     - 0
     - +7.3
     - 0
     - 0
     - 28,613
     - 186,511
     - route.rst
   * - flow12-10, release 1.2's layout, whole-12's route step
     - 6ffacd6
     - GDS, target scripts, whole sign-off
     - +16.2
     - 0
     - +10.3
     - 0
     - 0
     - 28,271
     - 183,759
     - route.rst, signoff.rst
   * - flow28-1, the core tree evened out at global routing before the repairs
     - 6ffacd6 with a global route stage that was not kept
     - GDS
     - +36.8
     - 0
     - +10.3
     - 0
     - 0
     - 27,971
     - 181,268
     - route.rst
   * - flow28-2, the tree also evened after the repairs, macro feeds from routed trials
     - b2c2186
     - GDS, target scripts
     - +29.4
     - 0
     - +10.2
     - 0
     - 0
     - 27,925
     - 180,908
     - route.rst
   * - flow28-3, the trees balanced in shift once more at global routing
     - 651e923
     - GDS, target scripts
     - +29.8
     - 0
     - +10.1
     - 0
     - 0
     - 27,925
     - 180,918
     - route.rst
   * - flow13-1, this round's RTL with the flow of flow12-10, four threads
     - 040708b
     - GDS, target scripts
     - +8.3
     - 0
     - +6.4
     - 0
     - 0
     - 27,262
     - 177,484
     - route.rst
   * - flow13-2, this round's RTL with the flow of flow28-2, four threads
     - f43ba0b with b2c2186
     - GDS, target scripts
     - +9.0
     - 0
     - +10.1
     - 0
     - 0
     - 27,470
     - 180,800
     - route.rst
   * - flow13-3, route step of whole-13, this round's RTL with the flow of flow28-3
     - acbe81f
     - GDS, target scripts, whole sign-off
     - +11.8
     - 0
     - +10.2
     - 0
     - 0
     - 27,472
     - 180,830
     - route.rst
   * - flow28-4, this round's RTL, a repeater on each long clock branch
     - 762738f with a global route stage that was not kept
     - global route (stopped)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - n/a
     - route.rst
   * - flow28-5, long clock branches fed from one level up
     - fa20a21
     - detailed route (stopped)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - n/a
     - route.rst
   * - flow28-6, the later clock steps of global routing as trials
     - 5b5dfd7
     - GDS, target scripts
     - +11.9
     - 0
     - +7.5
     - 0
     - 0
     - 27,327
     - 179,527
     - route.rst
   * - flow13-4, this round's RTL with the flow of flow28-6, from synthesis on
     - 5b5dfd7
     - GDS, target scripts
     - +11.9
     - 0
     - +7.5
     - 0
     - 0
     - 27,327
     - 179,527
     - route.rst
   * - flow32-1, the early read with its own last-link register, default synthesis effort
     - 08a85df's flow, RTL not kept
     - GDS, target scripts
     - +24.2
     - 0
     - +10.1
     - 0
     - 0
     - 28,486
     - 189,464
     - route.rst
   * - flow32-2, flow32-1 with a hold margin of 8 ps
     - not kept
     - GDS
     - +18.1
     - 0
     - +8.4
     - 0
     - 0
     - 28,491
     - 189,380
     - route.rst
   * - flow32-3, flow32-1 with area recovery after global routing
     - not kept
     - detailed route (stopped)
     - -58.5 at global route
     - -91.8
     - -0.4
     - 0
     - n/a
     - 28,451
     - 188,812
     - route.rst
   * - flow32-4, the early read at the default synthesis effort
     - 08a85df
     - global route (overflow)
     - n/a
     - n/a
     - n/a
     - 3,410 nets over 3,060 tracks
     - n/a
     - 28,125 at repair
     - 183,225
     - route.rst
   * - flow32-5, the early read at high synthesis effort
     - eea5a00 and 08a85df
     - global route (overflow)
     - n/a
     - n/a
     - n/a
     - 3,260 nets over 3,150 tracks
     - n/a
     - 27,724 at repair
     - 178,811
     - route.rst
   * - flow32-6, flow32-5 with 15% of the tracks left
     - not kept
     - GDS, target scripts
     - +21.8
     - 0
     - +10.2
     - 0
     - 0
     - 28,245
     - 186,248
     - route.rst
   * - flow32-7, flow32-5 with a tenth of M4 and M6 left
     - de56a2b with leaves of 48
     - GDS, target scripts
     - +20.3
     - 0
     - +10.1
     - 0
     - 0
     - 28,194
     - 185,943
     - route.rst
   * - flow32-8, route step of whole-16, leaves of 64
     - de56a2b
     - GDS, target scripts, whole sign-off
     - +8.3
     - 0
     - +10.4
     - 0
     - 0
     - 28,127
     - 185,197
     - route.rst, signoff.rst

====
Runs
====

Every synthesis and layout run that decided something, newest last. Slack is setup at the slow
corner (SS, 5% derates, the SDC's uncertainty) in ps; at synthesis it is the synthesis estimate
before any repair, at placement the placed design with scan flops and clock gates, after global
placement with estimated wires. No run has reached clock trees or routing yet, so hold, overflow at
detailed routing and DRC are not measured (global-route overflow at placement is given).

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

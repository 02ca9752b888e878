Mutants, first run
==================

The sign-off mutant check ran on commit 6536aaa with all eleven testbench runs passing (12.7 minutes
at four cores). It caught 23 of the 30 mutants drawn over all modules (76.7%, against a bar of 85%)
and passed the 20 drawn in control logic. The check now runs in continuous integration, and the
miss stands in signoff/pending.

.. list-table:: Survivors
   :header-rows: 1

   * - mutant
     - place
     - what it changes
   * - 0 (all)
     - dqe_bank, write grant
     - bank 4 grants an ingress write in a cycle that a lane read also takes
   * - 3, 27 (all)
     - dqe_lane_prefetch, round-robin search
     - lane 3's search for port 7 picks the wrong next queue for some bitmaps
   * - 26 (all)
     - dqe_lane_prefetch, wrap of the search
     - lane 0's search for port 0 wraps wrongly
   * - 9 (all)
     - dqe_sram_256x128, chip enable
     - bank 5's low payload macro reads in every cycle
   * - 18, 25 (all); 97 (control)
     - dqe_link, round-robin picks
     - fairness of descriptor reads, link writes to bank 6 and frees; the order of service changes
   * - 105 (control)
     - dqe_port_fifo, write-pointer clear
     - port 6 clears its write pointer on port 0's write reset
   * - 107 (control)
     - dqe_cfg, limit hold
     - data first beats no longer wait after a SET_LIMIT

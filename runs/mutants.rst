Mutant check
============

The sign-off mutant check ran on commit 6536aaa with all eleven testbench runs passing (12.7 minutes
at four cores). It caught 23 of the 30 mutants drawn over all modules (76.7%, against a bar of 85%)
and passed the 20 drawn in control logic. The check now runs in continuous integration.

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

Better tests
------------

The drr run now checks the exact round-robin order against the model on ports 0, 2, 5 and 7, with
all 128 queues of ports 0 and 7 active so that the search wraps and starts from every position, and
visits that end on the deficit; the admission run sends each packet directly behind the SET_LIMIT
that decides it. On commit ba57956 the check caught 26 of 30 over all modules (bar 26) and passed in
control logic, so the pending row was removed. Mutants 3, 26 and 27 (the prefetcher's search) and
107 (the limit hold) are now caught.

.. list-table:: Survivors left at ba57956
   :header-rows: 1

   * - mutant
     - why no run fails
   * - 0 (all)
     - when bank 4's write wins, the lane read of that cycle is not granted and is retried, so only timing changes
   * - 9 (all)
     - the extra reads of bank 5's low macro are never used, since its read register is taken only with a valid read
   * - 18 (all), 25 (all), 97 (control)
     - only the order of service among requesters changes, and the other branch of each pick still serves a lone requester
   * - 105 (control)
     - port 6's write pointer is cleared about two PON cycles late after a core reset; no run resets the core with port 6 in mid-traffic at that moment (a weakness of the reset run, listed)

Core reset behind a full port FIFO
----------------------------------

Mutant 105 shows only when quad b leaves its core reset one PON cycle before it can see the cleared
write pointer, and only if the stale pointer then lets the read side walk onto a flagged word. The
reset_core run now ends with one more core reset for this. A misaligned frame start restarts port 6,
whose framer then stops, so the FIFO fills behind the flagged first word of the new frame. The reset
is released in the core cycle that puts a ``clk_pon_b`` edge between the fall of the synchronized
core reset and the next ``clk_core`` edge, which makes it up to one PON period longer than the
minimum. With the mutant the read pointer stops on the flagged word, and the next write fails the
FIFO's overflow assertion. Released at an arbitrary phase, the same reset caught the mutant in one of
seven trials.

At the bench of this change the check caught 26 of 30 over all modules and 19 of 20 in control logic
(11 minutes at four cores). Mutant 105 is caught by reset_core. The survivors left are 0, 9, 18, 25
and 97, for the reasons given above.

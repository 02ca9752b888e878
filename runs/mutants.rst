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

Reads of unwritten payload rows
-------------------------------

Every payload read is a lane read of a queued cell, and that cell's write is granted before its
enqueue. The payload SRAM model now fails the run on a read of a row that has not been written since
the start. It skips its first 16 clock edges, because the bank's chip enable register has no reset.
With mutant 9 applied by hand to a copy of the RTL, all twelve runs fail 16 ns in, on a read of row 0
by the low macro of bank 5. The bench took 97 s for its twelve runs, against 95 s before.

On commit 7c2e5a8 the check caught 27 of 30 mutants over all modules and 19 of 20 in control logic
(9.5 minutes at four cores). Mutant 9 is caught by the config run. The four survivors change only
when a port of a bank serves its requesters.

The model is also read by the scan shift runs and by sign-off's gate-level simulation. On route-11's
netlists of commit c153223 with this model, ``signoff run --only gatesim`` passed 24 of 24 (21
minutes at three cores), and the scan shift on the routed netlist and the hold step's scan shift
with FF delays passed, with the cut chain, the lockup latch of the wrong phase and the late-clocked
hop each failing as before.

.. list-table:: Survivors left at 7c2e5a8
   :header-rows: 1

   * - mutant
     - what it changes
     - why no run fails
   * - 0 (all)
     - bank 4 grants an ingress write in a cycle in which a lane asks to read another row
     - the lane read follows one cycle later, and neither the ports nor the macro pins show that it was waiting
   * - 18 (all)
     - a descriptor port's round-robin pick among the lanes grants none of them, and the lowest lane wins the next cycle
     - descriptor reads run a slot ahead of their cells, so only timing moves, and the wasted cycle reads row 0, which a lane may also read
   * - 25 (all)
     - port 7's link write to bank 6 loses its round-robin turn to lower ports
     - the link write is granted a few cycles later, which no port shows
   * - 97 (control)
     - bank 7 serves the lanes' frees in a fixed order
     - the specification gives no order among frees, so a check that insisted on round-robin would be wrong

The round-robin rules for link writes, descriptor reads and payload reads stand in the
specification, section Link manager and banks, but only the arbiters' requests show whether they are
kept. We tried a checker bound into the SRAM models, and sign-off's design check refused it as a bench
that reaches inside the design. Gatesim also runs the same bench on flat netlists, where no internal
signal keeps its name.

The workload's throughput figure does not separate these mutants from the design either. Runs with
the bench's seed set by hand give the worst lane's cycles a cell below.

.. list-table:: Worst lane in the workload run, cycles a cell
   :header-rows: 1

   * - seed
     - no mutant
     - 0
     - 18
     - 25
     - 97
   * - 1
     - 6.000
     - 6.010
     - 6.010
     - 6.000
     - 6.000
   * - 2
     - 5.999
     - 6.001
     - 5.999
     - 5.999
     - 5.999
   * - 3
     - 6.013
     - 6.026
     - 6.000
     - 6.013
     - 6.013

Mutants 0 and 18 move the figure by no more than the seed does. Note that with seed 3 the design
itself gives 6.013, above the goal of 6.0, while the run that sign-off judges uses seed 1.

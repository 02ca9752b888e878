RTL coverage
============

The sign-off coverage check builds the RTL with line and branch coverage, runs all eleven testbench
runs and needs 90% of the lines and 90% of the branches. It was run at four cores with
``signoff run signoff/melospiza_dqe.toml --only coverage``. The whole group takes about 2.4 minutes,
most of it in the instrumented build, and the runs themselves take about 12 seconds together.

.. list-table::
   :header-rows: 1

   * - bench
     - lines
     - branches
   * - before this change
     - 99.88% (1,680 of 1,682)
     - 98.63% (791 of 802)
   * - at the bench of this change
     - 100% (1,675 of 1,675)
     - 99.87% (794 of 795)

Both bars were already met. The eleven points that were missed fell into four groups:

- The three clock muxes never selected ``scan_clk``, because no run raised ``test_mode``.
- The drop of an over-long packet never waited for its last descriptor or payload write, and its
  segment walk never waited for a descriptor read or a free. The admission run sent its over-long
  packets only while the ports were held in reset, so the lanes left the banks idle.
- Four points that no input reaches (below).
- The saturation of the misalignment count.

Stimulus
--------

- The reset_all run starts with 40 ns of ``test_mode`` = 1 while every reset is held, so every flop
  is first clocked by ``scan_clk``.
- The admission run sends 24 over-long packets (2,049 to 3,452 bytes) to ports 2 to 7 while the
  lanes drain the full buffer. Their drops are checked exactly by GET_QUEUE at the end. The bench now
  counts one drop for every over-long packet, admitted or not, where it left the count open before.

These cover the clock muxes, the wait for outstanding writes before a segment free
(``dqe_ingress``) and both waits of the segment walk (``dqe_link``).

Exclusions
----------

The exclusions stand in the section COVERAGE of the sign-off configuration. An exclusion takes
the whole line, so the covered arm of each excluded ``if`` and ``?:`` leaves the count too.

.. list-table::
   :header-rows: 1

   * - module
     - point
     - why no input reaches it
   * - dqe_lane_prefetch
     - ``default`` of the fetch sequence
     - the sequence has seven states in a 3-bit code, and the eighth is never assigned
   * - dqe_lane
     - slot cycle 3 waiting for A and B
     - queue-state read data arrives exactly three cycles after its grant, and cycle 3 of a slot
       comes three or more cycles after it
   * - dqe_ingress
     - segment-free request not granted
     - the request is made only with the descriptor-write queue empty and no walk in progress, and
       nothing is pushed while ingress waits, so the link grants it at once
   * - dqe_link
     - segment of a single cell
     - a segment is always the 64 distinct cells of an over-long packet

Not covered
-----------

The saturation of the 16-bit misalignment count in ``dqe_port_fifo`` is still missed. It needs
65,535 misalignments on one port, each a full restart of several hundred nanoseconds, which is far
beyond the time the runs may take. It is not excluded, because an input can reach it.

Release 1.2, the runs that pass (coverage-passing-1)
====================================================

Sign-off's coverage check cannot run on release 1.2, because it measures only when every bench run
passes and the workload run fails in its phase 3 (listed in signoff/pending). ``make
coverage-passing`` runs the same check with a copy of the design file that leaves that run out and
a copy of the configuration that names it. Run coverage-passing-1 is that check at commit 04a5391
(release 1.2's RTL), made by hand with files equal to those the target writes, on the eleven runs
that pass:

============ ========= ===================
measure      limit     coverage-passing-1
============ ========= ===================
lines        90%       99.6% (1,741 of 1,748)
branches     90%       99.15% (818 of 825)
============ ========= ===================

The four exclusions above each matched their points again. The run ends ``SIGNOFF FAIL`` only
because the pending row for coverage has nothing failing under it in this copy, which is expected.
The workload's own contribution to coverage is not measured.

Release 1.2 with the riding operations (coverage-passing-2)
===========================================================

Run coverage-passing-2 is ``make coverage-passing`` at commit 2bf6ba6, whose RTL adds configuration
ahead of ENQ and DROP, the riding ENQ and SET_QUEUE of dqe_qstate and the per-port command-hold
check of dqe_lane (130 s at four jobs):

============ ========= =================== ===================
measure      limit     coverage-passing-1  coverage-passing-2
============ ========= =================== ===================
lines        90%       99.6% (1,741/1,748) 99.44% (1,772/1,782)
branches     90%       99.15% (818/825)    98.93% (831/840)
============ ========= =================== ===================

No line or branch of dqe_qstate is left unreached, so the eleven runs reach every line and branch of
the riding operations. The nine branches not reached are in dqe_lane's look-ahead words (lines 558,
880, 1005 and 1036), dqe_frag's command capture (148, 163) and dqe_port_fifo's frame-start hold and
saturating misalignment count (251, 262, 328); the ten lines include dqe_lane's 1005 to 1007 and
1036.
The run ends ``SIGNOFF FAIL`` only because the pending row for coverage has nothing failing under it
in this copy, as in coverage-passing-1.

Without the riding operations (coverage-passing-3)
==================================================

The riding operations were taken out again at commit da1479d. Run coverage-passing-3 is ``make
coverage-passing`` at commit 6ffacd6, whose RTL is that of 6f012c2 (configuration ahead of ENQ and
DROP, the per-port command-hold check): 99.60% of lines (1,748 of 1,755) and 99.16% of branches (823
of 830), 144 s at four jobs. The run ends ``SIGNOFF FAIL`` only on the pending row, as above.

Riding operations, three prefetch entries and the last link write (coverage-passing-4)
======================================================================================

Run coverage-passing-4 is ``make coverage-passing`` at commit a9dc5b6, whose RTL is that of commit
f43ba0b (the riding ENQ and SET_QUEUE back, lock registers, three prefetch entries, words taken from
tail fields linked from the port's last link write): 99.45% of lines (1,816 of 1,826) and 98.96% of
branches (853 of 862), 144 s at four jobs. The nine branches not reached are dqe_lane's look-ahead
words (lines 573, 906, 1042 and 1073, the last two being a look-ahead word that arrives in the very
cycle of the cell step and a missing head word that is the queue's tail), dqe_frag's command capture (148, 163) and
dqe_port_fifo's frame-start hold and saturating misalignment count (251, 262, 328). No line or
branch of dqe_qstate or dqe_lane_prefetch is left unreached. The run ends ``SIGNOFF FAIL`` only on the
pending row, as above.

The idle frame writer and four prefetch entries (coverage-passing-5)
====================================================================

Run coverage-passing-5 is ``make coverage-passing`` at commit e197aae, whose RTL is that of commit
0f2d62c (the fragmenter's idle frame writer, four prefetch entries, a queue just left held out of the
search for two cycles, the next entry taken as the last completes): 99.46% of lines and 99.09% of
branches, 178 s at four jobs. The points not reached are dqe_frag's command capture (lines 158, 173),
dqe_lane's head word taken from the tail fields (909, 1076), dqe_lane_prefetch's queue state read
empty (242), and dqe_port_fifo's frame-start hold and saturating misalignment count (251, 262, 328).
The run ends ``SIGNOFF FAIL`` only on the pending row, as above.

The early read, every run of the testbench (coverage-6)
=======================================================

With the early read of the queue-state pipeline the workload run passes, so sign-off's own coverage
check measures again. Run coverage-6 is the coverage step of a CI run on a clean clone of commit
de56a2b (``make coverage``, 146 s at four jobs): it passed with 99.47% of lines (1,874 of 1,884) and
99.12% of branches (899 of 907). The points not reached are dqe_frag's command capture (lines 158
and 173), dqe_lane's head word taken from the tail fields (909, 1076), dqe_lane_prefetch's queue
state read empty (249), and dqe_port_fifo's frame-start hold and saturating misalignment count (251,
262, 328), as in coverage-passing-5. Every line and branch of the early read is reached.

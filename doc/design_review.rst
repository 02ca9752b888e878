===========================
Melospiza-DQE design review
===========================

The architecture was reviewed before design work by reviewers who had only the requirements and the
architecture. They worked concrete cases through it and reported the faults they could show, each
with its failing case. A second review of the architecture added four cases (R2-1 to R2-4). Each
fix below is part of the Melospiza-DQE specification, and no requirement was eased.

The testbench runs are named by their plusarg (``+test=NAME``). The Murphi models run with make model,
and each of them is also run with the wrong variant that shows its case failing. A row whose test has not yet run says so; the
testbench runs pass at commit d3186ce. On the RTL of release 1.2 the workload failed in its third
phase (W-29), and with the early read of the queue-state pipeline every run passes again. The known
weaknesses that remain after the RTL are listed in the second table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - case
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - DR-1
     - 100-byte packets, quantum 2,048. A visit ends with deficit 48, and the next packet's length sat
       in a second descriptor word, so the stay-or-leave decision needed two serial reads and lost a
       slot per visit (6.08 cycles per cell).
     - serious
     - The first word holds the whole length and Port-ID[10:0], the second Port-ID[15:11]. The lane
       prefetches A and the first words of the next two active queues. The lane throughput bench
       gives 6.001 cycles per cell with these packets at ``LANES`` = 4 and 6.000 at ``LANES`` = 8 on
       the logic of release 1.1 (run perf-1), and 6.000 in both on the RTL of release 1.2 (run
       perf-3).
     - ``+test=workload`` (figure at most 6.0 with these packets in its first phase) and
       ``+test=drr``. Passes (commit d3186ce). The bench cases of 100-byte packets (W-14, W-18 and
       W-22).
   * - DR-2
     - A 2,048-byte packet meets 104 bytes of frame space. Cells 0 to 2 go out and are freed, and
       with them the only copies of its Port-ID and length.
     - serious
     - One cut context per port (queue, Port-ID, bytes left, offset in the cell, key index). The
       remainder goes first in the next frame, and the deficit is charged at the first fragment.
     - ``+test=frag``, every cell offset, remainder header and HEC against the model. Passes (commit
       d3186ce).
   * - DR-3
     - The lane is on tail cell t when a 3-cell packet's last beat arrives. The new tail reached the
       lane before the link write of t was granted, so the lane read t's old free-chain pointer and
       threaded free cells into the queue.
     - serious
     - The ENQ keeps its queue locked until its link write is granted and it has written A. There is
       no forwarding. A bank serves a waiting write before a lane read of the same row, and the ENQ
       waits for all writes of its packet.
     - Murphi message model (wrong variants 3 and 4 fail) and queue-state pipeline model (wrong
       variant 4 fails), passed. ``+test=collide``, every cycle offset, passes (commit d3186ce).
   * - DR-4
     - With ``rsp_ready`` low, two 4-word answers fill the 8-word response FIFO, and a third read beat
       at the head of the in-order stream can be neither taken nor passed. Refusing only configuration
       beats needs a combinational ``ing_cfg`` to ``ing_ready`` path, 20 to 30 ps short at the slow
       corner.
     - serious
     - ``ing_ready`` is a register. A configuration beat reserves credits for its whole answer, and
       all beats wait once fewer than 4 credits remain. The integration notes require that
       ``rsp_ready`` never waits on ``ing_ready``.
     - ``+test=config``, ``rsp_ready`` stalls with reads and data interleaved. Passes (commit
       d3186ce).
   * - DR-5
     - With ``LANES`` = 4, packets of 1 to 4 bytes give one 12-byte XGEM frame per slot for two ports,
       1.0 byte a cycle per port against 1.185 needed (84%).
     - minor
     - None. The case needs packets far smaller than real traffic, and the specification lists the
       figure (sections Bandwidth and Open points).
     - Arithmetic only. It applies, because the first synthesis count set ``LANES`` = 4.
   * - DR-6
     - Framer 0 holds ready low. After about 51 us (13 us for a whole quad) fewer than 64 cells are
       free and the packets of all ports are dropped.
     - serious
     - A per-port count of held cells and a cell limit (default 256) in admission.
     - ``+test=stall``, one framer then a whole quad under full load, the other ports at line rate.
       ``+test=admission``. Passes (commit d3186ce).
   * - DR-7
     - After a core reset a queue can read non-empty with its tail on a free chain. The first enqueue
       joins the chain to the queue and cells are allocated twice. A quantum of 0 starves a queue.
     - serious
     - The initialization sweep writes all queue-state rows and threads all free chains with
       ``ing_ready`` low.
     - ``+test=reset_all`` from a random start state, ``+test=reset_core``. Passes (commit d3186ce).
   * - DR-8
     - ``rst_core_n`` falls 0.2 ns after an edge with ``ing_valid`` and the registered ``ing_ready``
       high. At the next edge the traffic manager counts a beat taken while ingress is cleared.
     - serious
     - The reset pins gate ``ing_ready``, ``rsp_valid`` and ``pon<p>_valid`` directly. Ingress
       discards beats up to the next first beat after a core reset, and a reset cuts an answer.
     - ``+test=reset_core`` and ``+test=reset_pon``, a reset in every cycle of a transfer and an
       access in the first cycle after. Passes (commit d3186ce).
   * - DR-9
     - ``pon0_fs`` comes 29 words early. The port discards 29 words, releases the next flagged word at
       once and is 29 words off again at each later frame start.
     - serious
     - After any discard, a restart and the other side's reset, the port waits for a flagged word at a
       frame start. With ``LANES`` = 4 the lane skips a waiting port.
     - ``+test=align``, early and late frame starts, then steady frames without misalignment. Passes
       (commit d3186ce).
   * - DR-10
     - With ``scan_en`` held at 1 in shift mode, its tree into the scan-enable pins is not timed,
       and no edge is timed through a clock gate whose test enable is held at 1, so those chain hops
       get no hold repair.
     - serious
     - Shift mode holds only ``test_mode`` = 1. ``scan_en`` is free with a 3.0 ns budget on
       ``scan_clk``, so capture paths between trees are timed too.
     - Shift-mode slack at sign-off and the scan shift simulation through every chain. Not yet run.
   * - DR-11
     - A misalignment count read from ``clk_core`` can tear. A PON reset with its clock stopped leaves
       the read pointer stale.
     - minor
     - The count crosses Gray-coded. Each reset lasts 16 cycles of each clock that it clears, with
       those clocks running.
     - ``+test=reset_pon`` and ``+test=reset_all`` at the minimum length, passes (commit d3186ce). The
       clock-domain crossing check at sign-off, not yet run.
   * - DR-12
     - At x = 250 um about 3,850 east-west wires must cross against about 4,430 tracks on M2, M4 and
       M6, because M5 and M7 run north-south and the middle band's macros block M1 to M4.
     - serious
     - The fragmenters sit beside their lanes in the centre, so only 66 wires per port run east
       (about 2,200 in all).
     - Global-route congestion map at placement (runs place-1 to place-4): no overflow, peak routing
       demand of a 10 um bin 0.97.
   * - DR-13
     - A 40 ps early macro offset leaves 20 ps of the 60 ps skew for 25,000 flops, shrinks to about
       24 ps at the fast corner where macro hold binds, and the far payload clock pins reach about
       380 ps in RVT.
     - serious
     - Offset at most 15 ps at the slow corner, RVT launch registers into macro inputs, one hold
       buffer per macro input budgeted (1.7%), an LVT tree with a trunk on M6 and M7. The trunk was
       not built. The tree builder's own tree of SLVT buffers from ``BUFx8`` up, with leaves of up
       to 48 registers at a 45 ps edge, reaches its latest sink at 349.0 ps at SS on route-11, and
       the payload clock pins at 318.7 to 325.1 ps. A double-width rule on the nets above the leaves
       (route-3) crowded the lanes' crossing of the queue-state band on M4 and M6, where the router
       could not close (specification, section Clock trees).
     - The layout target scripts on route-11 (run record Clock distribution, route-11): skew at most
       48.3 ps (``scan_clk`` at FF), insertion 349.0 ps and macro offset 2.8 ps at SS. Hold buffers
       3.26% of standard-cell area.
   * - DR-14
     - The east half of the middle band has 8,800 um2, less 5,778 um2 of macros, for about 1,900 um2
       of queue-state logic plus adders, search and buffers, which puts it at 70 to 80%.
     - serious
     - The middle band is split 160 um west (descriptors, link manager) and 280 um east (queue-state
       columns at a 35-um pitch).
     - Placement density map (runs place-1 to place-4): peak cell density of a 10 um bin 0.69.
   * - DR-15
     - About 17,000 flops do not scale with ``LANES``, so the two size estimates cannot both hold, and
       the fallback to 4 lanes was keyed to 82,000 cells instead of the 110,000-cell sign-off fit.
     - minor
     - ``LANES`` stays 8 only below about 100,000 synthesized cells. Pure data registers have no
       reset. The planned size is corrected from the first count.
     - First synthesis count, recorded in the run table: 174,280 cells with ``LANES`` = 8 and
       142,824 with ``LANES`` = 4. ``LANES`` = 4 is set, and the planned size is corrected to about
       145,000 cells (specification, section Planned size). The memory of the sign-off run at this
       size stays open (W-4).
   * - R2-1
     - Queue Q2 holds one one-cell packet in cell c. While serving Q1 the lane prefetches Q2 and, c
       being the tail, takes its word from tail_fields without a next pointer. A packet with first
       cell d is then linked behind c. At the switch the lane sends c and takes an arbitrary cell as
       the new head, so the new packet is lost and other queues' cells are sent.
     - serious
     - When the lane sends a cell whose word came from tail_fields and A shows another tail, it reads
       the descriptor again before its write-back and before the free. No comparison of link writes
       with the lane's copies is needed, because only the lane moves a head.
     - Murphi message and pipeline models (wrong variant 2 of each fails), passed. ``+test=collide``,
       link after prefetch, passes (commit d3186ce).
   * - R2-2
     - Queue Q holds only cell c. An enqueue reads A and finds tail c, and its link write waits behind
       other accesses of the bank. The lane meanwhile sends c, writes Q back as empty and frees c.
       The link write then lands on the freed cell, and Q starts at a freed cell.
     - serious
     - The enqueue locks Q from its read until its write, which waits for the link grant, so the
       lane's read of Q waits. If the lane empties Q first, the enqueue reads an empty queue and
       starts it with the new packet.
     - Murphi message and pipeline models (wrong variant 1 of each fails), passed. ``+test=collide``,
       delayed link write on a tail the lane frees, passes (commit d3186ce).
   * - R2-3
     - After a misalignment the PON side discards a frame's last words, among them the first fragment
       of a cut packet. The lane is not told and sends the remainder with LF = 1 in the next frame,
       which the ONU takes as a whole packet.
     - serious
     - A misalignment starts the restart handshake. The lane drops the cut or unfinished packet whole
       and resumes with a new frame, as after a PON reset.
     - ``+test=align``, misalignment restart drops the cut packet whole. Passes (commit d3186ce).
   * - R2-4
     - At 6.43 ns a port takes a cell every 27 core cycles and the FIFO holds four cells, so a lane
       needing 20 cycles per cell keeps the FIFO full. Counting only cycles with room passes it, and
       counting cycles with the FIFO not full fails a correct lane.
     - serious
     - The figure is measured with both PON clocks at the core period and ready held high, counting
       all core cycles of the window over the cells sent. A second phase at 6.43 ns gives the power
       activity. A reader that fast empties the FIFO at every frame end, so a frame start that finds
       the FIFO empty is held until the next word and is no misalignment.
     - ``+test=workload``, first phase: 6.00 cycles per cell at commit d3186ce (W-5 for other seeds).

Known weaknesses
================

These were found after the RTL was written and measured. W-2 is a property of the RTL, open, and
listed in the specification (section Open points), as is the size of W-4. W-1 and W-5
were found on the RTL of release 1.0 and are closed by run perf-3 on the RTL of release 1.2. W-12 to
W-28 are the cases of the lane throughput bench, each with its figure on the logic of release 1.1
(run perf-1) and on the RTL of release 1.2 (run perf-3). A bench figure is the worst lane's cycles
per cell, the mean over 1,000 windows of 4,000 cells, and the goal is at most 6.0. A workload
figure is the testbench's own, to two decimals, with the worst lane's third decimal beside it. W-3
was found not to occur, and release 1.1 makes its rule hold by construction. W-4 and W-6 to W-11
came from the layout, and the status column gives the run that closed each one.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - case
     - failing case
     - severity
     - status
     - covered by
   * - W-1
     - Queues that each hold one or two cells. The documents of releases 1.0 and 1.1 gave 8.0 cycles
       per cell for one-cell visits and 6.5 for two-cell visits, from a lane testbench that is not in
       the repository.
     - minor
     - Closed by run perf-3. Run perf-1 reproduced neither figure on the logic of release 1.1 and
       gave 6.000 for both with both ports of a lane busy and at ``LANES`` = 8. Run perf-3 gives
       6.000 for both on the RTL of release 1.2, also with one busy port a lane (W-12, W-13, W-16,
       W-17, W-20 and W-21).
     - ``make perf``, the one-cell and two-cell cases.
   * - W-2
     - With ``LANES`` = 4, packets of 1 to 4 bytes give each port 84% of line rate (DR-5).
     - minor
     - Open, listed with its figure.
     - Arithmetic only.
   * - W-3
     - A GET_QUEUE follows a SET_QUEUE of the same queue. Configuration reads at least 15 cycles after
       the SET_QUEUE's grant, but the write-back ranks below the port's lane reads. If they delay it
       longer, the answer shows the old quantum and key.
     - minor
     - Closed. The case does not occur in release 1.0: from the third cycle after the SET_QUEUE's
       grant its write-back is pending, and a pending write-back ranks above every configuration
       read, so the GET_QUEUE is read after it whatever the lane traffic. Release 1.1 has
       configuration itself wait while a SET_QUEUE write-back is outstanding at any port, so the rule
       no longer rests on the arbiter's ranks (the specification, section Queue-state pipeline).
     - ``+test=workload``, third phase: 200 SET_QUEUE and GET_QUEUE pairs on one port while its lane
       reads its queue state as often as it can. Passes on the RTL of release 1.0 and of release 1.1,
       and in the gate-level simulation of the ECO's routed netlist (record Release 1.1 ECO). On the
       RTL of release 1.2 the phase stopped before its queue writes (W-29). With the early read all
       200 pairs run again (run probe-7).
   * - W-4
     - The block has about 145,000 synthesized cells at ``LANES`` = 4, against the sign-off fit of
       about 110,000. ``LANES`` = 2 would still give about 139,000 and halve the lane rate per port.
     - serious
     - Closed in practice. The first whole run was stopped by the out-of-memory killer after 2 h
       17 min, with other runs on the machine. With the deck at about half a gigabyte a window on a
       machine of its own, the whole runs whole-5 and whole-6 finished in 97 and about 110 minutes at
       four cores, at 177,203 placed cells.
     - The whole sign-off run whole-1 (runs/signoff.rst).
   * - W-5
     - The workload's first phase with other seeds. With ``+seed=3`` one lane gave 6.013 cycles per
       cell in a run by hand: an enqueue's interlock holds the lane's early read until
       its slot, which then finds a packet linked onto the head cell, so a descriptor refetch and
       the next read-ahead run back to back (about 10 cycles once in the window).
     - minor
     - Closed by run perf-3. Under the simulator the seeds draw other traffic: run perf-1 gave 6.00
       at seed 3 but 6.02 and 6.01 at seeds 1 and 2, from a free waiting for its grant and from a
       refetch followed by a look-ahead read. Release 1.2 keeps two frees waiting and lets the head
       advance before its look-ahead word, and run perf-3 gives 6.00 at seeds 1 to 5 (W-24 to
       W-28). A late refetch still holds the cell step for about four cycles (specification,
       section Open points).
     - ``make perf``, the workload at seeds 1 to 5.
   * - W-6
     - Clock insertion at SS. The core tree reaches its latest sink at 411.5 ps and scan_clk at
       452.2 ps, against 380 ps. The tree has about ten levels from the test mux at the south port.
     - moderate
     - Closed on route-11 (W-11): the latest sink of clk_core, the clock pin of bank 4's descriptor
       macro, at 349.0 ps and of scan_clk at 348.9 ps at SS. A double-width rule on the nets above
       the leaves had taken 17 ps off but crowded the lanes' crossing of the queue-state band, where
       the router then failed to close.
     - The target scripts on route-5 (targets/README.rst).
   * - W-7
     - Macro clock offset. The earliest macro comes 16.1 ps (route-5) and 15.8 ps (route-7) before
       its tree's mean register arrival at SS, against 15 ps.
     - minor
     - Closed on route-11: the earliest macro comes 2.8 ps before the mean register arrival at SS.
       Each macro buffer is aimed 3 ps early at placement, and routing moves them by about 10 ps
       either way.
     - The target scripts on route-5.
   * - W-8
     - Data slew. 146 pins at SS saw more than the libraries' 320 ps on route-5, on long nets that
       setup repair hangs on small inverter pairs; 27 still do on route-7. Slew repair in the ECO
       mended most of them but cost 26 ps and 92 ps of setup in two trials.
     - moderate
     - Closed from route-8: signals routed from M2, measured layer RC in the estimates, a 15% slew
       margin and slew repair on extracted wires in the ECO. Sign-off reads no pin over 320 ps on
       route-11 (worst 305.4 ps at SS, whole-6).
     - The sign-off electrical check on route-5 and in whole-3.
   * - W-9
     - The kit's DRC deck finds markers that the router's checker does not know. Those of whole-1
       (``V*.M*.AUX.2``, ``M4.S.5``, ``M5.S.5``) are in rules that stock blocks break too and are not
       judged; what remains is ``V0.M1.AUX.3`` at 3 places on route-7, where the router put two
       M1-M2 vias 36 nm apart on one cell pin and joined them with M1 across the cell's own V0.
     - moderate
     - Closed on route-9: signals are routed from M2 up, and M1 is left to the cells' pins.
     - The sign-off DRC check of drc-5 and whole-3, 200 windows of 1,000; drc-d1 on route-7's
       placement with signals from M2, and the draws on route-9 in runs/drc.rst.
   * - W-10
     - Hold into the macros at FF. The address pin of one payload macro meets hold by 0.28 ps at
       sign-off, where the flow reads it 5 ps better; the flow's hold margin is 5 ps.
     - moderate
     - Closed from route-8: the flow's hold margin is 10 ps, set from the gap to the sign-off
       extraction per path class; sign-off reads +8.14 ps on route-8.
     - The sign-off slack check in whole-3 and se-8; the hold report's gap table.
   * - W-11
     - Clock skew and insertion. clk_core's registers spread over 61.7 ps at SS on route-7 (45.2 ps on
       route-5), against the 60 ps target, and came 441.6 ps after the pin against 380.
     - moderate
     - Closed on route-11: SLVT tree buffers from BUFx8 up, leaves at a 45 ps edge, scan_clk's own
       tree removed, and slow leaves split in the ECO; skew 48.3 ps, insertion 349.0 ps.
     - The target scripts on route-7 to route-11 (runs/clock.rst).
   * - W-12
     - Lane throughput bench, case one_cell_both_l4: one-cell visits (packets of 1 to 32 bytes, one
       a queue on 128 queues), both ports of every lane busy, ``LANES`` = 4.
     - none, met at perf-1
     - Closed by run perf-3: 6.000 (run perf-1: 6.000).
     - ``make perf``, case one_cell_both_l4.
   * - W-13
     - Lane throughput bench, case two_cell_both_l4: two-cell visits (packets of 33 to 64 bytes, one
       a queue on 96 queues), both ports of every lane busy, ``LANES`` = 4.
     - none, met at perf-1
     - Closed by run perf-3: 6.000 (run perf-1: 6.000).
     - ``make perf``, case two_cell_both_l4.
   * - W-14
     - Lane throughput bench, case many_100B_both_l4: 100-byte packets at quantum 2,048 on two
       queues, visits that end on the deficit, both ports of every lane busy, ``LANES`` = 4.
     - minor
     - Closed by run perf-3: 6.000 (run perf-1: 6.001).
     - ``make perf``, case many_100B_both_l4.
   * - W-15
     - Lane throughput bench, case many_32B_both_l4: long visits of 32-byte packets on three queues,
       both ports of every lane busy, ``LANES`` = 4.
     - none, met at perf-1
     - Closed by run perf-3: 6.000 (run perf-1: 6.000).
     - ``make perf``, case many_32B_both_l4.
   * - W-16
     - Lane throughput bench, case one_cell_one_l4: one-cell visits, one port of every lane busy and
       its neighbour idle at line rate, ``LANES`` = 4.
     - minor
     - Closed by run perf-3: 6.000 (run perf-1: 8.205).
     - ``make perf``, case one_cell_one_l4.
   * - W-17
     - Lane throughput bench, case two_cell_one_l4: two-cell visits, one port of every lane busy and
       its neighbour idle at line rate, ``LANES`` = 4.
     - minor
     - Closed by run perf-3: 6.000 (run perf-1: 8.337).
     - ``make perf``, case two_cell_one_l4.
   * - W-18
     - Lane throughput bench, case many_100B_one_l4: 100-byte packets at quantum 2,048, one port of
       every lane busy and its neighbour idle at line rate, ``LANES`` = 4.
     - minor
     - Closed by run perf-3: 6.000 (run perf-1: 8.077).
     - ``make perf``, case many_100B_one_l4.
   * - W-19
     - Lane throughput bench, case many_32B_one_l4: long visits of 32-byte packets, one port of
       every lane busy and its neighbour idle at line rate, ``LANES`` = 4.
     - minor
     - Closed by run perf-3: 6.000 (run perf-1: 8.485).
     - ``make perf``, case many_32B_one_l4.
   * - W-20
     - Lane throughput bench, case one_cell_l8: one-cell visits, ``LANES`` = 8.
     - none, met at perf-1
     - Closed by run perf-3: 6.000 (run perf-1: 6.000).
     - ``make perf``, case one_cell_l8.
   * - W-21
     - Lane throughput bench, case two_cell_l8: two-cell visits, ``LANES`` = 8.
     - none, met at perf-1
     - Closed by run perf-3: 6.000 (run perf-1: 6.000).
     - ``make perf``, case two_cell_l8.
   * - W-22
     - Lane throughput bench, case many_100B_l8: 100-byte packets at quantum 2,048, ``LANES`` = 8.
     - none, met at perf-1
     - Closed by run perf-3: 6.000 (run perf-1: 6.000).
     - ``make perf``, case many_100B_l8.
   * - W-23
     - Lane throughput bench, case many_32B_l8: long visits of 32-byte packets, ``LANES`` = 8.
     - none, met at perf-1
     - Closed by run perf-3: 6.000 (run perf-1: 6.000).
     - ``make perf``, case many_32B_l8.
   * - W-24
     - The testbench's workload, first phase, ``+seed=1``, ``LANES`` = 4, under the simulator.
     - minor
     - Closed by run perf-3: 6.00, worst lane 6.004 (run perf-1: 6.02, worst lane 6.015).
     - ``make perf``, case workload_seed1.
   * - W-25
     - The testbench's workload, first phase, ``+seed=2``, ``LANES`` = 4, under the simulator.
     - minor
     - Closed by run perf-3: 6.00, worst lane 6.000 (run perf-1: 6.01, worst lane 6.010).
     - ``make perf``, case workload_seed2.
   * - W-26
     - The testbench's workload, first phase, ``+seed=3``, ``LANES`` = 4, under the simulator.
     - none, met at perf-1
     - Closed by run perf-3: 6.00, worst lane 5.999 (run perf-1: 6.00, worst lane 5.999).
     - ``make perf``, case workload_seed3.
   * - W-27
     - The testbench's workload, first phase, ``+seed=4``, ``LANES`` = 4, under the simulator.
     - minor
     - Closed by run perf-3: 6.00, worst lane 5.999 (run perf-1: 6.00, worst lane 6.001).
     - ``make perf``, case workload_seed4.
   * - W-28
     - The testbench's workload, first phase, ``+seed=5``, ``LANES`` = 4, under the simulator.
     - minor
     - Closed by run perf-3: 6.00, worst lane 5.999 (run perf-1: 6.00, worst lane 6.002).
     - ``make perf``, case workload_seed5.
   * - W-29
     - The testbench's workload, third phase, on the RTL of release 1.2. The phase sends a queue
       write only when port 0 holds 84 cells, while port 1 is stalled and the testbench feeds port 0
       one-cell packets one at a time as ingress takes them. The lane now sends them as fast as they
       are enqueued (6.00 cycles each in the steady state, run probe-1), so port 0 holds 81 to 86
       cells, the phase runs 0 to 35 of its 200 pairs in 40,000 cycles, and the run ends on the
       watchdog. Phases 1 and 2 pass and give the figures. Two queue-state variants that enqueue
       sooner leave the rate unchanged, and both together pass the phase only by slowing the
       one-busy-port lanes to 7.14 and 7.24 cycles (probe-3 to probe-5, perf-4 to perf-6).
     - moderate
     - Closed by the early read of the queue-state pipeline (specification, section Queue-state
       pipeline): while an operation is in flight the next ENQ is read, and it follows in the cycle
       of that operation's write. Port 0 then holds 103 to 114 cells through the phase, and the
       phase ends with its 200 pairs at seeds 1 to 5 (run probe-7). The lane throughput bench keeps
       every figure (run perf-19).
     - ``+test=workload`` in sign-off's bench check; ``make perf``, rows workload_seed1 to 5.
   * - W-30
     - A SET_QUEUE among data packets of its port that are all dropped (SET_LIMIT 1, ``ing_valid``
       held high). The queue-state arbiter served configuration last, and the next DROP was
       requested in the very cycle in which the operation in flight ended, so the SET_QUEUE waited
       until the data stopped (2,030 cycles and more, run perf-7).
     - serious
     - Closed by commit 4c8e1ff: a SET_QUEUE goes ahead of every ENQ and DROP not yet started. The
       longest wait is 14 cycles (run perf-9), and the interface bounds it at 100.
     - ``make perf``, rows set_queue_flood_l4 and set_queue_flood_l8.
   * - W-31
     - Enqueues onto the queue being sent, one busy port a lane (100-byte packets on two queues,
       each new packet for the queue last sent). The ENQ waited on the lane's lock until the visit
       drained the queue, every later enqueue of every port waited behind it, and the lane then
       stood until the queue was fetched again: 6.516 cycles a cell at ``LANES`` = 4 and 6.857 at
       ``LANES`` = 8 (run perf-7), and 6.22 at ``LANES`` = 8 or a backlog that ran out at
       ``LANES`` = 4 in the window rows (run perf-16).
     - moderate
     - Closed by commit e421d0c: such an ENQ, and a SET_QUEUE, rides on the lane's read of the queue,
       as at commit a3c707f. The locks became two queue registers in the same commit, which pays for
       the ride under the utilization ceiling. The rows give 6.000 but for one window at
       ``LANES`` = 4, 6.012 (W-35, run perf-17).
     - ``make perf``, rows last_100B_ports05_l4, last_100B_ports01_l8 and last_queue_*.
   * - W-32
     - Visits of one to four one-cell packets with one busy port a lane (ring of 128 queues, each
       new packet half the ring away, or each queue kept at one to four packets). The lane waited
       for its two-entry prefetcher after short visits: 6.132 cycles a cell at ``LANES`` = 8 and 6.129
       at ``LANES`` = 4 (run perf-9), 6.28 to 6.30 in the window rows (run perf-16).
     - minor
     - Closed by commit 040708b: the prefetcher keeps three entries, paid for by a search without
       its two 128-bit copy registers a port. 6.000 at ``LANES`` = 8 on the ring, 6.006 in the window
       rows (W-34) and 6.001 to 6.061 at ``LANES`` = 4 (W-35, run perf-17).
     - ``make perf``, rows ring_many_* and short_visit_*.
   * - W-33
     - The fragmenter-command hold check of dqe_lane began with ``PPL > 1 ||``, so in the delivered
       build (``LANES`` = 4) it held whatever the lane did.
     - minor
     - Closed by commit 6f012c2: the check is stated per port, and the ``PPL`` = 1 form is kept.
     - ``make perf-hold-bad``, where a copy of the RTL that drops an untaken command stops on it.
   * - W-34
     - Visits of one to four one-cell packets with one busy port a lane at ``LANES`` = 8. An ENQ
       linked behind the only packet of a prefetched queue gives the lane the second cell, but the new
       tail is seen only at the visit's first read, one cycle late for the second packet's word.
     - minor
     - Closed by commit b3fde74: the prefetcher keeps four entries, and a queue that the lane has
       just left is no candidate for two cycles. 6.000 in both rows (run perf-18).
     - ``make perf``, rows short_visit_four_ports012_l8_s1 and _s2.
   * - W-35
     - One busy port a lane at ``LANES`` = 4 with the bench's busy framer at a word a cycle. The
       fragmenter writes the other port's idle frames too and is busy in 98% of the cycles, and the
       busy port's slots wait for one of the three command entries.
     - minor
     - Closed by commit 30df0ee: the fragmenter writes a port's 40-byte idle frames beside the other
       port's commands. 6.000 in all four rows (run perf-18), and no cycle with a free slot and no
       start in the ten-window rows.
     - ``make perf``, rows short_visit_four_ports02_l4_*, last_queue_ports02_l4_*,
       ring_many_ports05_l4 and the matching free-slot rows.
   * - W-36
     - A head word taken from the tail fields whose cell is linked by an ENQ while the queue waits
       in a prefetch entry or in the lane: the cell step waited for a descriptor refetch once the
       queue-state read showed the later tail, 28 to 94 cycles over a run of 1- to 4-byte packets in
       short queues on the release 1.2 RTL (run perf-16).
     - minor
     - Closed by commit 040708b: every word taken from tail fields takes its next cell from the port's
       last link write. 0 cycles in both rows, and 3 cycles over a run at a hold of 13 (section Open
       points of the specification).
     - ``make perf``, rows tiny_short_refetch_l4 and tiny_fall_refetch_l4; ``make perf-short-bad``.
   * - W-37
     - Found by the queue-state pipeline model: a link from the lane's recorded tail cleared at_ok
       while the head word was missing, and the head-word fetch waited for at_ok, which only the
       port's next read sets, while that read waited for a plan that waited for the head word. The
       port hung.
     - serious
     - Closed by commit f43ba0b: the head-word fetch goes without at_ok.
     - ``make model``, the pipeline model's hang check.
   * - W-38
     - A PON frame end cuts a cell into two fragments, and each takes a slot of its own, so one slot
       a frame carries no whole cell. A 6,000-cycle window that holds a frame end gives 999 cells.
     - minor
     - Open: 6.006 cycles a cell in 13 of the 18 ten-window rows, with no cycle with a free slot and
       no start in any of their judged windows (run perf-18).
     - ``make perf``, the ``_w10`` rows, listed in tests/perf/open.txt, and the ``_free`` rows.
   * - W-39
     - One-cell visits of one-packet queues at ``LANES`` = 8 once the backlog has thinned to a few
       tens of packets. The prefetcher read one queue state at a time and took the next entry only in
       the cycle after the last one was done, so after a lost cycle its read met the slot that had
       just started and it gave one entry every eight cycles until a longer visit let it get ahead.
     - minor
     - Closed by commit 0f2d62c: the next entry is taken in the cycle that completes the last one.
       The judged window of 6.036 cycles a cell (994 cells) in short_visit_four_ports012_l8_w10_s1
       gives 6.000, and its free-slot row 0 cycles (run perf-18).
     - ``make perf``, rows short_visit_four_ports012_l8_w10_s1 and _free_s1.
   * - W-40
     - A queue switch with one busy port a lane at ``LANES`` = 8. The look-ahead of the new visit waits
       for the visit's first queue-state read, and when its descriptor read is then granted late, the
       word of the visit's second cell arrives after the cell step, which waits a cycle for it.
     - minor
     - Open: one cycle with a free slot and no start in the 21 judged lane windows of
       short_visit_four_ports012_l8_free_s2, with no cell lost (run perf-18). With the early read
       that row reads 0 and no row shows the case (run perf-19). Why the row changed was not
       traced, and the cause is unchanged.
     - ``make perf``, the ``_free`` rows.
   * - W-41
     - The workload's third phase with the early read of the queue-state pipeline. Port 0 gets a
       cell every 6.009 to 6.015 cycles at seeds 3 to 5 (5.999 to 6.002 at seeds 1 and 2). At seed 3
       the cell step of lane 0 waits 22 cycles of 14,880 on descriptor refetches, where the RTL
       before the early read waited none. Traced at the first stall: an ENQ of queue 6 has its link
       from cell 103 granted, the lane's prefetch read of queue 6 is granted in the next cycle, one
       cycle before the ENQ's write, and the ENQ's write grant takes a follower, whose row from the
       read register ends the last link the cycle after. The prefetch data, which still shows 103 as
       the tail, arrives a cycle later, so the prefetched word of 103 has no next cell, and the cell
       step waits for its refetch about 50 cycles on.
     - minor
     - Open, listed with its figure (run probe-7). Keeping the last link until the third cycle after
       a follower's write grant halved the stalls and cost its own register, and was not kept. Not
       following while a lane read of the written queue is one cycle old, which needs no register,
       also left 12 stall cycles at seeds 3 and 4 in simulations of a copy of rtl/ (no layout),
       the rest from riding ENQs whose link is granted after the read that opens the visit.
     - ``make perf-probe``; not a row of ``make perf``, whose rows show no refetch stall.

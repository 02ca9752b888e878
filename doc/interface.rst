=======================
Melospiza-DQE interface
=======================

The block has three kinds of port. The traffic manager sends packets and configuration operations on
the ingress stream and takes answers on the response stream, both on ``clk_core``. Each of the eight
PON ports sends a 64-bit word stream to the framer and FEC on its quad's PON clock. The remaining
ports are clocks, resets and test controls. A transfer happens in a cycle in which valid and ready
are both high, on the ingress, response and PON streams alike.

What happens inside (cells, queues, round-robin, frame filling, headers) is specified in the
Melospiza-DQE specification. This document gives what can be seen and checked at the ports.

Ports
=====

=================================== ==== ===== ============ ===================================================================
port                                dir  width clock        meaning
=================================== ==== ===== ============ ===================================================================
``clk_core``                        in   1                  core clock, 0.952 ns
``clk_pon_a``                       in   1                  PON clock of ports 0-3, 6.43 ns
``clk_pon_b``                       in   1                  PON clock of ports 4-7, 6.43 ns
``scan_clk``                        in   1                  scan clock, 10 ns, shift mode only
``rst_core_n``                      in   1     async        core reset, active low
``rst_pon_a_n``                     in   1     async        reset of the ports 0-3 read side, active low
``rst_pon_b_n``                     in   1     async        reset of the ports 4-7 read side, active low
``ing_valid``                       in   1     clk_core     beat valid
``ing_ready``                       out  1     clk_core     beat ready, registered, gated low by ``rst_core_n`` directly
``ing_data``                        in   256   clk_core     packet byte k of the beat (k = 0 first) at ``ing_data[8k+7:8k]``
``ing_sop``                         in   1     clk_core     first beat of a packet
``ing_eop``                         in   1     clk_core     last beat of a packet
``ing_mty``                         in   5     clk_core     empty bytes at the top of the last beat, valid with ``ing_eop``
``ing_cfg``                         in   1     clk_core     the packet is a configuration operation, valid with ``ing_sop``
``ing_port``                        in   3     clk_core     port, valid with ``ing_sop``
``ing_onu``                         in   7     clk_core     queue (ONU index), valid with ``ing_sop``
``ing_pid``                         in   16    clk_core     XGEM Port-ID, valid with ``ing_sop``
``rsp_valid``                       out  1     clk_core     response word valid, gated low by ``rst_core_n`` directly
``rsp_data``                        out  32    clk_core     response word
``rsp_last``                        out  1     clk_core     last word of an answer
``rsp_ready``                       in   1     clk_core     response ready
``pon0_data`` .. ``pon7_data``      out  64    pon a/b      frame word, first byte on the wire at [63:56]
``pon0_valid`` .. ``pon7_valid``    out  1     pon a/b      word valid, gated low by the port's ``rst_pon_x_n`` directly
``pon0_ready`` .. ``pon7_ready``    in   1     pon a/b      the framer takes the word
``pon0_fs`` .. ``pon7_fs``          in   1     pon a/b      frame start, a one-cycle pulse in the cycle before the framer takes a frame's first word
``test_mode``                       in   1                  1 selects ``scan_clk`` on all clock trees and holds the SRAMs off
``scan_en``                         in   1     scan_clk     scan shift enable
``scan_in``                         in   16    scan_clk     chain inputs
``scan_out``                        out  16    scan_clk     chain outputs, low while ``test_mode`` is 0
=================================== ==== ===== ============ ===================================================================

Ports 0-3 use ``clk_pon_a`` and ``rst_pon_a_n``, and ports 4-7 use ``clk_pon_b`` and ``rst_pon_b_n``.

``rsp_valid``, ``rsp_data`` and ``rsp_last``, like ``pon<p>_valid`` and ``pon<p>_data``, stay steady
until the word is taken, unless a reset or, on a PON port, a misalignment withdraws the word.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers. Minimum input and output delays
are 0. Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs drive 10 fF.

======================================================== ====== ========== ==============
ports                                                    mode   clock      budget outside
======================================================== ====== ========== ==============
``ing_*`` inputs, ``rsp_ready``                          func   clk_core   430 ps input delay
``ing_ready``, ``rsp_*`` outputs                         func   clk_core   380 ps output delay
``pon<p>_data``, ``pon<p>_valid``                        func   pon a/b    2.6 ns output delay
``pon<p>_ready``, ``pon<p>_fs``                          func   pon a/b    2.9 ns input delay
``scan_in``, ``scan_en``                                 shift  scan_clk   3.0 ns input delay
``scan_out``                                             shift  scan_clk   3.0 ns output delay
======================================================== ====== ========== ==============

The resets are asynchronous. Their paths into the synchronizers are bounded to one core period.

Ingress stream
==============

A packet is a run of beats from a beat with ``ing_sop`` to a beat with ``ing_eop`` (both on a one-beat
packet). Its length is 32 * (beats - 1) + (32 - ``ing_mty``) bytes. The tag fields ``ing_cfg``,
``ing_port``, ``ing_onu`` and ``ing_pid`` count only on the first beat, and ``ing_mty`` only on the last.
Byte k of the packet is byte k mod 32 of beat k div 32.

Ingress takes at most one beat a cycle. One-beat data packets sent to the eight ports in turn are
taken at about 0.73 a cycle with ``LANES`` = 8 (lane throughput bench, run perf-15).

``ing_ready`` is low in the following cases:

* while ``rst_core_n`` is low (combinationally, from the pin),
* after a core reset, until the initialization sweeps are done (256 cycles),
* while a segment free returns the cells of an over-long packet,
* in every cycle that follows a cycle whose response credits, after that cycle's reservations, are
  below 4 (section Response flow),
* while the three-beat buffer behind the pins holds more than one beat, because a bank, the
  descriptor port, a port's enqueue or drop, or a queued SET_LIMIT holds beats back.

A port has one enqueue in flight at a time, and the next one may be read while it waits. With
``LANES`` = 4 and the other port of its lane idle, a run of one-cell packets for one port, each for
a queue that holds no packet, is accepted at least once every 5.0 core cycles on average while the
lane sends one cell every six, so the port's backlog grows (Melospiza-DQE specification, section
Queue-state pipeline).

A data packet's first beat waits inside the block while a SET_LIMIT is queued and for one cycle
after it (section Where requests meet). That is the only case in which data waits with response
credits available.

The traffic manager must hold a beat and its fields steady while ``ing_valid`` is high and
``ing_ready`` is low.

Data packets
------------

Packets of 1 to 2,048 bytes are carried. A data packet is admitted at its first beat if both hold:

* at least 64 cells are free in the whole buffer (``free_cells`` >= 64),
* the port's held cells plus 64 are within the port's cell limit (``port_cells`` + 64 <= ``cell_limit``).

Otherwise the whole packet is taken from the stream and dropped, and the drops counter of queue
(``ing_port``, ``ing_onu``) is incremented. A packet longer than 2,048 bytes is dropped at its 65th
beat, the rest of it is taken and discarded up to ``ing_eop``, and the queue's drops counter is
incremented. A packet takes ceil(length / 32) cells. ``port_cells`` counts the cells allocated to the
port and not yet freed, and a cell is freed when its last byte has been written toward the port FIFO.
A port whose framer takes no words, with its FIFO full of idle frames, frees none of its cells when
the top module's parameter ``LANES`` is 4 (the default) and at most two when it is 8.

An admitted packet is sent on port ``ing_port`` as one or more XGEM frames with Port-ID ``ing_pid`` and
the key index of its queue. The packets of one queue leave in the order of their first beats.

Configuration operations
========================

A packet with ``ing_cfg`` = 1 on its first beat is a configuration operation. Only its first beat
counts, and further beats up to ``ing_eop`` are taken and discarded. The operation addresses queue
(``ing_port``, ``ing_onu``) or port ``ing_port``. ``ing_pid`` is ignored.

============== ========================================
beat bits      field
============== ========================================
[3:0]          opcode
[15:8]         tag, returned in the answer
[63:32]        value
others         ignored
============== ========================================

==== ============ ===== ======================================================================== ===========================================
op   name         words action                                                                   refused (status 1) if
==== ============ ===== ======================================================================== ===========================================
0    NOP          1     none
1    SET_QUEUE    1     quantum = value[15:0], key index = value[17:16] of queue (port, onu)     value[15:0] < 2,048
2    SET_FRAME    1     frame_bytes of the port = value[17:0], from the port's next restart      value[17:0] not a multiple of 8, or below 64
3    SET_LIMIT    1     cell limit of the port = value[11:0]                                     value[11:0] = 0 or above 2,048
4    GET_QUEUE    4     read queue (port, onu)
5    GET_PORT     4     read the port's counters
6-15              1     unknown, status 2, nothing done
==== ============ ===== ======================================================================== ===========================================

Only the value bits named above count. A refused or unknown operation changes nothing. A new
quantum applies from the queue's next visit start, and a new key index from the queue's next packet
start (section Where requests meet).

A SET_QUEUE is answered once its quantum and key are written. It goes ahead of every ENQ and DROP of
its port that has not started, whatever data follows it, so it waits for at most the one operation of
its port in flight and the enqueue that follows that operation. With no other configuration operation ahead of it and ``rsp_ready`` high, its
answer leaves within 100 core cycles of its beat's transfer, or of the end of the segment free of an
over-long packet ahead of it.

Reset values
------------

After a core reset each queue has quantum 2,048 and key index 0, its deficit, drops, cells queued and
fragment offset are 0, and it is empty. Each port has ``frame_bytes`` = 135,424 and ``cell_limit`` =
256. ``free_cells`` is 2,048 and all ``port_cells`` are 0 once the sweeps are done. The misalignment
count of a port is cleared by its PON reset and by the core reset.

Response words
==============

Each answer starts with word 0, and ``rsp_last`` is 1 on its last word.

======= ===========================================
bits    word 0 field
======= ===========================================
[31:28] opcode
[27:24] status, 0 done, 1 refused, 2 unknown
[23:16] tag
[15:0]  value0, 0 unless given below
======= ===========================================

GET_QUEUE answer:

==== ============================================================================
word content
==== ============================================================================
w0   value0 = {4'b0, cells_queued[11:0]}
w1   {15'b0, deficit[16:0]}
w2   {14'b0, key[1:0], quantum[15:0]}
w3   {drops[15:0], empty, 4'b0, fragment_offset[10:0]}
==== ============================================================================

GET_PORT answer:

==== ============================================================================
word content
==== ============================================================================
w0   value0 = {4'b0, port_cells[11:0]}
w1   {14'b0, frame_bytes[17:0]}
w2   {4'b0, free_cells[11:0], 4'b0, cell_limit[11:0]}
w3   {16'b0, misalignments[15:0]}
==== ============================================================================

Counters and read values
------------------------

==================== ===== ================ ===================================================================
name                 bits  kept per         meaning
==================== ===== ================ ===================================================================
cells_queued         12    queue            cells of the queue's packets not yet freed by the lane
deficit              17    queue            deficit in bytes, as last written back by the lane
quantum, key         16, 2 queue            as set by SET_QUEUE
drops                16    queue            packets of the queue dropped (admission or over-long), saturating at 0xFFFF
empty                1     queue            the queue holds no packet
fragment_offset      11    queue            payload bytes of the head packet already sent (0 when none)
port_cells           12    port             cells allocated to the port and not yet freed
frame_bytes          18    port             the value last set by SET_FRAME, even before it takes effect
free_cells           12    block            free cells in all banks, three or more cycles late after a free (never too many)
cell_limit           12    port             as set by SET_LIMIT
misalignments        16    port             misaligned frame starts (section PON ports), saturating at 0xFFFF
==================== ===== ================ ===================================================================

The misalignment count is cleared in one step by a reset. GET_PORT returns a right count if its beat
is accepted 20 or more core cycles after the port's ``rst_pon_x_n`` falls, or if its last word is
taken before that fall. A core reset never makes it return a wrong count, because the count is
cleared while the core is still in reset.

Response flow
=============

Answers come back in the order in which their beats were accepted. The response FIFO holds 8 words.
A configuration beat reserves credits for its whole answer (1 or 4 words) when it is accepted, and a
credit returns when its word is taken. ``ing_ready`` is low in every cycle that follows a cycle whose
remaining credits, after that cycle's reservations, are below 4. All beats, data or configuration,
are held off then, so data waits only behind a possible configuration beat with no room for its
answer, and an accepted configuration beat always has room. With ``rsp_ready`` held low, two GET
answers (8 words) or up to five one-word answers are accepted before ``ing_ready`` falls.

The traffic manager must never make ``rsp_ready`` wait on ``ing_ready``, or both streams stop.

PON ports
=========

Each port sends exactly ``frame_bytes`` / 8 words per downstream frame. ``pon<p>_data[63:56]`` is the
first byte on the wire. The words carry XGEM frames back to back at 4-byte granularity, so a header
can start at byte 0 or byte 4 of a word, and each downstream frame starts at byte 0 of its first
word. The header, HEC, padding, fragmentation and idle frames are specified in the Melospiza-DQE
specification, sections XGEM header and HEC, Frame filling and Idle frames.

The framer pulses ``pon<p>_fs`` for one cycle in the cycle before it takes a frame's first word, and
it takes ``frame_bytes`` / 8 words per frame. It may hold ``pon<p>_ready`` low in the cycle after the
pulse, and the port then keeps the frame's first word until it is taken. After a reset, a restart or
the other side's reset, the port holds ``pon<p>_valid`` low until a frame's first word is waiting and
``pon<p>_fs`` comes, and presents that word from the next cycle. A ``pon<p>_fs`` that comes then with
no frame's first word waiting is ignored. Within a frame the port presents the frame's words in
order and holds the next frame's first word back until the next ``pon<p>_fs``. If the framer's frame
is longer than ``frame_bytes``, the port waits with valid low for the rest of it.

A ``pon<p>_fs`` that finds no word waiting is not a misalignment. The port holds the frame start
until the next word arrives and presents that word from the next cycle if it is a frame's first
word. Each of these is a misalignment:

* a ``pon<p>_fs`` that finds a word of the current frame waiting or still untaken at the output,
* a second ``pon<p>_fs`` before any word has arrived,
* a word that arrives after a held frame start and is not a frame's first word.

The port then counts the misalignment and restarts. It loses the packet that was being sent or was
cut and the packets whose words are in its FIFO, the FIFO's output register or its command entries,
and waits for a new frame and the next ``pon<p>_fs``. Packets still queued are kept.

The order of packets from different queues of one port follows the round-robin of the
specification, section Deficit round-robin, and depends on when each packet was enqueued relative to
the lane's visits. The lane picks the next queues as soon as they are active, also while the port
waits for its first frame, so the first visits follow the order in which the queues became active.
With all queues backlogged, the order of that section holds at the latest from the third visit that
starts after the last of them became active.

Where requests meet
===================

============================================== =================================================================================
requests                                       outcome
============================================== =================================================================================
enqueue and dequeue of one queue               Ordered by the queue-state interlock, or applied to the lane's next read of a
                                               queue that it is sending. The queue's packets leave in the order of their first
                                               beats whichever comes first, and none is lost or sent twice.
two packets for one queue                      Sent in the order of their first beats.
drop and enqueue of one queue                  Ordered by the interlock. drops and cells_queued both count each packet.
SET_QUEUE and a lane visit of the queue        Applied to the lane's next read of the queue. The new quantum applies
                                               from the queue's next visit start. The new key index applies from the packet
                                               that starts in the lane slot of that read, also within the visit in progress,
                                               so never before the beat and at the latest from the first packet whose first
                                               fragment is sent after the answer. Every fragment of a packet carries its first
                                               fragment's key index, also across a frame cut.
SET_FRAME and the port's frames                Applies from the first frame after the port's next restart, which a PON reset
                                               of its quad or a misalignment causes. During traffic the lane takes the value
                                               when it plans the XGEM frame that closes its current frame, up to a full FIFO
                                               and two commands ahead of the framer, so the new length comes at a frame that the
                                               framer cannot tell. A new value is therefore written before traffic and
                                               followed by a PON reset of the port's quad.
SET_LIMIT and packets of the port              Applies to the first data packet whose first beat follows the operation's beat.
                                               Data first beats wait while a SET_LIMIT is queued and for one cycle after it.
                                               Cells already held above a lowered limit are kept.
GET_QUEUE and an enqueue or dequeue            The order is free. The answer shows the queue before or after each of them, never
                                               a mix within one operation, because A and B are read together.
SET_QUEUE and a later GET_QUEUE of the queue   The GET_QUEUE shows the new quantum and key, whatever the lane traffic.
GET_PORT and traffic                           The order is free. Each word holds a value that its counter had between the
                                               acceptance of the beat and the word's transfer.
admission and a free in flight                 The order is free. A checker must accept either outcome for a packet whose
                                               admission depends on cells freed in the 64 cycles before its first beat.
configuration beat and a full response FIFO    The beat waits with ``ing_ready`` low until credits return (section Response
                                               flow). So do data beats behind it.
core reset and an ingress beat                 No beat transfers while ``rst_core_n`` is low. Beats accepted before the reset
                                               are lost unless their packet was enqueued, and then it is lost with the queues.
                                               After the reset, beats up to the next ``ing_sop`` are discarded.
core reset and an answer                       No word transfers while ``rst_core_n`` is low. An answer being sent is cut and
                                               never completed, and answers not yet sent are lost.
PON reset and a PON word                       No word transfers while the port's ``rst_pon_x_n`` is low. Each port of the quad
                                               drops its cut or unfinished packet whole, with the packets whose words are in its
                                               FIFO, the FIFO's output register or its command entries, and restarts with a new
                                               frame.
core reset and PON ports                       Each port holds ``pon<p>_valid`` low from the synchronized core reset until a new
                                               frame waits and ``pon<p>_fs`` comes. Its misalignment count is cleared.
lane read and ingress write of one bank row    The waiting write is served first. Not visible at the ports.
============================================== =================================================================================

Pin order
=========

The traffic manager and the framer abut the south edge. Their pins are listed west to east, one row
per pin or bus, with a bus written in the order of its bits from west to east. ``clk_core`` and
``scan_clk`` sit between the two tables at the centre of the edge, ``clk_pon_a`` at the middle of
ports 0-3 and ``clk_pon_b`` at the middle of ports 4-7. The resets, ``test_mode``, ``scan_en``,
``scan_in`` and ``scan_out`` are on the west edge. The pin order file is generated from these two
tables.

.. csv-table:: Traffic manager pin order
   :header: "order", "neighbour pin", "block port"

   1, tm_rsp_ready, rsp_ready
   2, tm_rsp_valid, rsp_valid
   3, tm_rsp_last, rsp_last
   4, tm_rsp_data[0:31], rsp_data[0:31]
   5, tm_xgem_ready, ing_ready
   6, tm_xgem_valid, ing_valid
   7, tm_xgem_sop, ing_sop
   8, tm_xgem_eop, ing_eop
   9, tm_xgem_mty[0:4], ing_mty[0:4]
   10, tm_xgem_cfg, ing_cfg
   11, tm_xgem_port[0:2], ing_port[0:2]
   12, tm_xgem_onu[0:6], ing_onu[0:6]
   13, tm_xgem_pid[0:15], ing_pid[0:15]
   14, tm_xgem_data[0:255], ing_data[0:255]

.. csv-table:: Framer pin order
   :header: "order", "neighbour pin", "block port"

   1, fec0_tx_data[63:0], pon0_data[63:0]
   2, fec0_tx_valid, pon0_valid
   3, fec0_tx_ready, pon0_ready
   4, fec0_tx_fs, pon0_fs
   5, fec1_tx_data[63:0], pon1_data[63:0]
   6, fec1_tx_valid, pon1_valid
   7, fec1_tx_ready, pon1_ready
   8, fec1_tx_fs, pon1_fs
   9, fec2_tx_data[63:0], pon2_data[63:0]
   10, fec2_tx_valid, pon2_valid
   11, fec2_tx_ready, pon2_ready
   12, fec2_tx_fs, pon2_fs
   13, fec3_tx_data[63:0], pon3_data[63:0]
   14, fec3_tx_valid, pon3_valid
   15, fec3_tx_ready, pon3_ready
   16, fec3_tx_fs, pon3_fs
   17, fec4_tx_data[63:0], pon4_data[63:0]
   18, fec4_tx_valid, pon4_valid
   19, fec4_tx_ready, pon4_ready
   20, fec4_tx_fs, pon4_fs
   21, fec5_tx_data[63:0], pon5_data[63:0]
   22, fec5_tx_valid, pon5_valid
   23, fec5_tx_ready, pon5_ready
   24, fec5_tx_fs, pon5_fs
   25, fec6_tx_data[63:0], pon6_data[63:0]
   26, fec6_tx_valid, pon6_valid
   27, fec6_tx_ready, pon6_ready
   28, fec6_tx_fs, pon6_fs
   29, fec7_tx_data[63:0], pon7_data[63:0]
   30, fec7_tx_valid, pon7_valid
   31, fec7_tx_ready, pon7_ready
   32, fec7_tx_fs, pon7_fs

The traffic manager's table holds 327 pins (292 ingress and 35 response) and the framer's 536 (67
for each port).

===============================
Melospiza-DQE integration notes
===============================

Melospiza-DQE abuts the traffic manager and the framer on its south edge and runs on four
asynchronous clocks. The rules below are what the chip must honour for the block to behave as its
interface description (Melospiza-DQE interface) states. Port budgets, formats and reset values are
given there and in the Melospiza-DQE specification.

Hand-off views
==============

The block is handed to chip integration as the views below. ``make views`` builds all of them from
the flow's routed layout in ``build/flow/views`` and then reads them back with
``tests/check_views.py``, which fails the target when they disagree. None of them is kept in the
repository. The figures in this section are from whole-8, ``make signoff`` of release 1.2 at
commit 51621a3 on a clean checkout, whose layout is that of the development run flow12-5. Its views
step wrote every view within about 1.5 minutes of the routed GDS (by the files' times), with two
layout sessions of four threads at a time. Its check passed all 23,438 comparisons and failed, as it
must, on both bad copies.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corners and modes
   * - layout
     - ``melospiza_dqe.gds``
     - none
   * - abstract
     - ``melospiza_dqe.lef``
     - none
   * - timing models
     - ``melospiza_dqe_<mode>_<corner>.lib``
     - SS, TT and FF, each for ``func`` and ``shift``
   * - netlists
     - ``melospiza_dqe.v``, ``melospiza_dqe_physical.v``
     - none
   * - parasitics
     - ``melospiza_dqe_<corner>.spef.gz``
     - SS, TT and FF, one extraction
   * - constraints
     - ``melospiza_dqe.<mode>.sdc``
     - ``func`` and ``shift``
   * - pin order
     - ``melospiza_dqe.pin_order.txt``
     - none

How each view is made:

* The GDS is the flow's merged GDS, copied. The SRAM macros of the kit have no layout, so their
  cells are empty in it and the chip must place the memories' own layouts there.
* The abstract is 492 x 196.8 um with 867 signal pins on M5 along the south edge and 37 on M4 along
  the west edge. M1 to M7 are obstructed over the whole die except a notch that leaves one track
  pitch (48 nm) around every pin on its own layer. The layout tool's abstract obstructs whole layers,
  pins included, where a router can't reach the pins, so a flow script writes the obstructions instead.
  M8 and M9 carry only the supply straps, and all of them are the ``VDD`` and ``VSS`` pins, which the
  script checks before it writes the view. Implant layers and antenna data are left out.
* Each timing model is written in a session of its own that holds only its corner's libraries and
  its corner's parasitics. With several corners loaded the fast model would take the slow
  clock-to-output times and hide hold at the top. The session reads the mode's flattened
  constraints without their ``set_driving_cell`` lines, because the boundary's driving cell would
  otherwise be counted into every arc.
* The logical netlist leaves out taps, fill and decap, and is the same file as the flow's routed
  netlist. The physical netlist keeps them, with every supply connection and ``VDD`` and ``VSS`` as
  ports.
* The flow extracts the routed layout once, with the kit's one set of extraction rules, so the three
  parasitics files are copies of that extraction under each corner's name. The corners share it, as
  they do in the sign-off run (whole-4 reads 443.1 pF of wire capacitance at SS, TT and FF alike).
* Each mode's constraints are read on the routed layout with the flow's slow and fast corners and
  written out flat. The written file sources nothing and names no path. It is read back into a new
  mode and written again, and the two must be equal. The port budgets name, with ``-reference_pin``, the register
  nearest the mean clock arrival of this layout, so the constraints belong to this netlist.
* The pin order file lists every signal pin in the order of the interface description's pin order
  tables (south edge west to east, then the west edge south to north), with its edge, layer and the
  centre of its shape in um from the die's lower left corner, as read from the routed DEF.

The check holds the abstract's pins, each model's pins, both netlists' ports and the pin order file
to each other, with the same directions and, for the pin order file, the same edges, layers,
positions and order along each edge. Every data input that a mode times against a clock must have
setup and hold arcs against that clock's port in each of the mode's models, and every data output a
clock-to-output arc. The ports that a mode leaves without a clock are listed in the check:

.. list-table::
   :header-rows: 1

   * - port
     - mode
     - reason
   * - ``rst_core_n``, ``rst_pon_a_n``, ``rst_pon_b_n``
     - both
     - asynchronous reset, bounded only by a wire delay of one core period
   * - ``test_mode``
     - both
     - held at 0 in ``func`` and at 1 in ``shift``
   * - ``scan_en``
     - func
     - held at 0
   * - ``scan_in[15:0]``
     - func
     - held at 0, and reaches only unselected scan inputs
   * - ``scan_clk``
     - func
     - held at 0, where it clocks nothing
   * - ``scan_out[15:0]``
     - func
     - held low while ``test_mode`` is 0
   * - ``clk_core``, ``clk_pon_a``, ``clk_pon_b``
     - shift
     - held at 0, shut out at the test clock muxes

Using the models:

* The arcs count from the clock ports, so they include the clock tree's insertion delay, which each
  model also gives as its clock tree path. In whole-8's ``func`` model at SS the hold arcs of the
  ingress inputs ask for 75.8 to 298.8 ps after the ``clk_core`` edge at the port over their tables
  (an estimate, see below), because the tree reaches the registers later than the data does.
* The input setup and hold checks carry the block's 5% derate, and the clock-to-output arcs do not.
  The chip should derate the models' delays as it derates any cell's.
* The models leave out the exceptions that name ``-through`` or ``-to`` points. The reset-to-valid
  arcs (``rst_core_n`` to ``ing_ready`` and ``rsp_valid``, each PON reset to its four
  ``pon<p>_valid``) therefore stand in them as combinational arcs, although the block's constraints
  cut these paths. The chip should cut them as well.
* The SRAM macros have a typical view only, which serves every corner. The ``clk_core`` and
  ``scan_clk`` trees drive the 40 macro clock pins, and their latest sinks are macros, so every figure
  of these two clocks is an estimate.

Not made:

* Parasitics of each corner's own, since the kit has one set of extraction rules.
* Models or constraints of capture on the functional clocks, which is not specified.
* Power, noise or current-source models, SDF and a power intent file (the block has one supply).
* The SRAM layouts in the GDS and antenna data in the abstract, as above.

Streams from the traffic manager
================================

* ``rsp_ready`` must never wait on ``ing_ready``. A configuration beat is accepted only with room for
  its answer, so ``ing_ready`` can fall until response words are taken. A traffic manager that holds
  ``rsp_ready`` low until it can send stops both streams permanently.
* A packet starts with ``ing_sop`` and ends with ``ing_eop``, and the next first beat follows a last
  beat. The tag fields must be valid on the first beat and ``ing_mty`` on the last.
* A beat and its fields must stay steady while ``ing_valid`` is high and ``ing_ready`` is low.
* Packets of 1 to 2,048 bytes are carried. Longer ones are dropped and counted.
* After a core reset the traffic manager should resend from a packet boundary. The block discards
  beats up to the next ``ing_sop``, and a partly received answer (words since the last ``rsp_last``)
  will never be completed.

Framer and frame start
======================

* ``frame_bytes`` must be agreed with the framer. The framer takes exactly ``frame_bytes`` / 8 words
  between two ``pon<p>_fs`` pulses. The reset value is 135,424 bytes. A different value is written by
  SET_FRAME before traffic starts and then followed by a PON reset of the port's quad, because a new
  value applies from the first frame after the port's next restart. Without that reset the first
  frame after a core reset has the reset length. A SET_FRAME during traffic takes effect at a frame
  that the framer cannot tell.
* ``pon<p>_fs`` is a one-cycle pulse in the cycle before the framer takes a frame's first word, once
  per 125 us, with the 2.9 ns input budget on the PON clock. ``pon<p>_ready`` may be low in the cycle
  after the pulse, and the port then keeps the frame's first word until it is taken.
* A framer frame longer than ``frame_bytes`` costs nothing, because the port waits with valid low for
  the rest of it. A shorter one, or a frame start at any other time, is a misalignment. The port then drops
  the packet that was being sent and those in its FIFO and command entries, counts the event (GET_PORT, word 3) and realigns at the next frame
  start. A frame start that finds the port's FIFO empty is held until the next word arrives, and it
  is a misalignment only if that word is not a frame's first word. A framer that reads as fast as
  the block writes thus loses nothing at frame ends.
* ``pon<p>_ready`` may be low for any time, for example during FEC parity. A port whose framer stops
  for long keeps its packets only up to its cell limit (default 256 cells), so the other ports keep
  their share of the buffer.

Clocks and resets
=================

* The four clocks are asynchronous to each other and need no phase relation. ``clk_core`` runs at
  1.05 GHz, both PON clocks at 155.52 MHz and ``scan_clk`` at 100 MHz in shift mode only.
* Each reset must last at least 103 ns with the clocks running. That is 16 cycles of every clock that
  it clears (for ``rst_core_n`` both PON clocks as well, and for ``rst_pon_a_n`` and ``rst_pon_b_n``
  ``clk_core`` as well). A reset given while a clock is stopped may leave a FIFO pointer uncleared.
* Each reset may be asserted alone at any time. A PON reset affects only the four ports of its quad.
  Each of them loses the packet that it was sending or had cut and the packets whose words are in its
  FIFO, the FIFO's output register or its command entries, all from the heads of its queues (up to 17
  packets when packets are 1 to 64 bytes long). A core reset loses all queued
  packets, returns the configuration to its reset values and clears the misalignment counts.
* No port transfers while the logic behind it is in reset, because the reset pins gate
  ``ing_ready``, ``rsp_valid`` and ``pon<p>_valid`` directly. The reset pins therefore reach the port
  logic combinationally, and the chip's reset distribution must meet the block's one-period bound on
  its reset inputs.

Clock insertion as built
========================

Each clock enters through a buffer beside its pin and the test clock mux, and then its own tree.
``scan_clk`` reaches all three trees through the muxes in ``shift``, with the core mux on a short feed
and the two PON muxes on a buffer of their own and the shift balance cells (Melospiza-DQE
specification, section Clock trees). The table gives the arrival at the register and macro clock
pins, counted from the clock pin with the constraints' driving cell, at each corner on the flow's
extraction, as the layout target scripts of whole-8 read them. The SRAM macros have a typical view
only, so the ``clk_core`` and ``scan_clk`` rows, whose trees drive the 40 macros, are estimates at
every corner.

========== ===== ====== ========== ======== =========== ========
clock      mode  corner sinks      mean ps  earliest ps latest ps
========== ===== ====== ========== ======== =========== ========
clk_core   func  SS     39,312     341.2    323.6       372.7
clk_core   func  TT     39,312     267.4    253.9       297.4
clk_core   func  FF     39,312     228.4    216.9       257.9
clk_pon_a  func  SS     497        182.0    173.8       183.5
clk_pon_a  func  TT     497        142.8    136.3       144.1
clk_pon_a  func  FF     497        122.1    116.5       123.4
clk_pon_b  func  SS     496        158.5    156.8       160.6
clk_pon_b  func  TT     496        120.1    118.8       121.9
clk_pon_b  func  FF     496        99.6     98.3        101.3
scan_clk   shift SS     40,305     341.2    323.7       372.8
scan_clk   shift TT     40,305     266.7    244.0       297.2
scan_clk   shift FF     40,305     227.4    198.2       257.5
========== ===== ====== ========== ======== =========== ========

The mean is taken over the registers, and the earliest and latest include the macros. Every clock
meets the specification's 380 ps at SS, and every domain's skew is within 60 ps at each corner, with
``scan_clk`` at FF closest to the limit (59.4 ps). The port budgets of the constraints count from a
register near the mean, so a chip that aligns its clocks at the block's pins must allow for these
insertion delays, which the timing models carry as their clock tree paths. Release 1.0's layout
(route-11) reached 349.0 ps at SS on ``clk_core``, so the release 1.2 models carry about 24 ps more
insertion on that clock.

Two instances in a 16-port OLT
==============================

* The 16-port OLT carries two instances. Instance i serves OLT ports 8i to 8i+7, and the traffic
  manager sends a packet for OLT port n to instance n div 8 with ``ing_port`` = n mod 8. Each instance
  has its own ingress and response streams and its own configuration.
* The four SerDes quads drive ``clk_pon_a`` and ``clk_pon_b`` of the two instances, one quad each.
  ``clk_core`` may be shared. The resets may be shared or separate.
* Both instances are placed without a flip about the vertical axis, because the pin order runs west
  to east along the south edge. Each faces its own traffic manager and framer slices.
* Each instance draws its workload power plus 76 mW of macros at full rate. The block's static IR
  drop limit of 3% per rail is measured from its own supply pins on M8 and M9, and the chip grid's drop
  up to those pins adds to it, so the chip must keep its share within the rest of the rail's budget.

Supply pins
===========

``VDD`` and ``VSS`` are pins of the abstract on M8 and M9, and every strap on these layers is part of
them. In whole-8's abstract each net has 23 vertical straps on M9 from 1.071 um to 195.489 um and 9
horizontal straps on M8 from 1.08 um to 490.914 um, all 1.6 um wide at a 21.6 um pitch. The first
``VSS`` strap lies at 4.28 um and the first ``VDD`` strap at 7.48 um, on both layers. The chip grid
should connect to the M9 straps, where the sign-off run feeds each net at its 23 straps.

The static drop in the sign-off run whole-5 on route-11, the layout of release 1.0, is 1.53% (10.7 mV
of the 0.7 V typical supply) on the worse rail, against the block's 3% per rail (1.53% on route-7 in
whole-4 as well). It is an estimate, because about 196 mW of the 264.5 mW behind it are the macros,
whose power comes from their typical view scaled to the specification's macro powers. The chip grid's
own drop up to the block's pins adds to this figure and must stay within the rest of the rail's
budget (1.47% with this estimate).

Scan and modes
==============

* Two modes are timed. In ``func``, ``test_mode`` and ``scan_en`` must be 0. In ``shift``,
  ``test_mode`` is 1 and ``scan_en`` is free, with a 3.0 ns budget on ``scan_clk`` like ``scan_in`` and
  ``scan_out``.
* ``test_mode`` = 1 puts ``scan_clk`` on all three clock trees and holds all SRAM chip enables off. Scan
  does not reach the memory contents.
* Each instance has 16 chains, ``scan_in[15:0]`` to ``scan_out[15:0]``. ``scan_out`` is low while
  ``test_mode`` is 0.
* Capture with ``scan_clk`` is timed within the shift mode, because ``scan_en`` is free there. No
  capture on the functional clocks is specified, and its paths are not timed.

Spare cells
===========

The block has 40 groups of spare cells for later changes in metal only, one near the centre of each
50 x 50 um square of the core that has standard-cell rows. Each group holds an ``INVx2``, a
``BUFx2``, a ``NAND2x1``, a ``NOR2x1``, an ``AOI22x1``, an ``OAI22x1`` and a ``DFFHQNx1``, all RVT,
named ``spare_<column>_<row>_<kind>`` (``spare_3_1_nand2``, say). Every input pin is tied low by a
``TIELOx1`` of its own beside the gate (``spare_3_1_nand2_tie_a``), and every output is open. The
spare flops' clock pins are tied low, so a timing tool lists 40 unclocked register pins, all of them
spare, and they are no sinks of the clock trees. A change that uses a spare cell cuts its tie's net
and routes the new connections.

The flow places the groups itself, after global placement and before the clock trees, so that
detailed placement legalizes them with the other cells and the main route joins their ties.
Release 1.1 had the same groups, placed by its ECO on the routed layout of release 1.0.

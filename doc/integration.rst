===============================
Melospiza-DQE integration notes
===============================

Melospiza-DQE abuts the traffic manager and the framer on its south edge and runs on four
asynchronous clocks. The rules below are what the chip must honour for the block to behave as its
interface description (Melospiza-DQE interface) states. Port budgets, formats and reset values are
given there and in the Melospiza-DQE specification.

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
  SET_FRAME before traffic starts and takes effect at the port's next frame start.
* ``pon<p>_fs`` is a one-cycle pulse in the cycle before the framer takes a frame's first word, once
  per 125 us, with the 2.9 ns input budget on the PON clock.
* A framer frame longer than ``frame_bytes`` costs nothing, because the port waits with valid low for
  the rest of it. A shorter one, or a frame start at any other time, is a misalignment. The port then drops
  the packet that was being sent, counts the event (GET_PORT, word 3) and realigns at the next frame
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
* Each reset may be asserted alone at any time. A PON reset affects only the four ports of its quad,
  and each of them loses at most the packet that it was sending. A core reset loses all queued
  packets, returns the configuration to its reset values and clears the misalignment counts.
* No port transfers while the logic behind it is in reset, because the reset pins gate
  ``ing_ready``, ``rsp_valid`` and ``pon<p>_valid`` directly. The reset pins therefore reach the port
  logic combinationally, and the chip's reset distribution must meet the block's one-period bound on
  its reset inputs.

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

Hand-off views
==============

The block is delivered as GDS, LEF, Liberty per corner, the netlist, SPEF, one SDC per mode
(``func`` and ``shift``) and the pin order file generated from the interface description's pin
order tables.

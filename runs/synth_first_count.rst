First synthesis count
=====================

Commit: the units as first written, before their first commit; ``LANES = 4`` was set in
commit 4db7160 from this count.

The first complete RTL was synthesized at the slow corner (RVT and LVT, no SLVT) against the
functional constraints, with every register kept one for one and stored in its own polarity.
The netlist has 174,280 cells, 41,129 of them flops, and 56,157 um2 of cell area, of which
30,443 um2 are the 40 macros. The default ``LANES = 8`` was used.

.. table:: Cells by kind, LANES = 8

   ==========  ======  ==========
   kind         cells  area (um2)
   ==========  ======  ==========
   flop        41,129      11,997
   logic       96,843      11,976
   buffer      36,138       1,707
   clock gate     128          34
   tie              2         0.1
   macro           40      30,443
   ==========  ======  ==========

Of the 174,240 standard cells, 91.3% are RVT and 8.7% LVT. Most of the buffer row is
31,771 INVx1 cells behind flops: the ASAP7 flops that have a scan twin give QN only, so a
register that is read in its own polarity takes an inverter.

A trial with ``LANES = 4`` (the parameter overridden in a scratch copy of the script) gave
142,824 cells and 35,809 flops, so one lane costs about 7,900 cells and the rest of the block
about 111,000. Both counts stand above the sign-off fit of about 110,000 synthesized cells, and
the first also above the specification's ceiling of 164,000.

.. table:: LANES = 8 against LANES = 4

   ==========  ========  ========
   figure      LANES=8   LANES=4
   ==========  ========  ========
   cells       174,280   142,824
   flops        41,129    35,809
   area (um2)   56,157    51,728
   ==========  ========  ========

Registers by unit (LANES = 8): lanes 17,192, port FIFOs 9,936, queue state 5,696, banks 4,432,
ingress 1,587, link manager 1,250, configuration 1,022, clocks and resets 14.

The estimate missed the 952 ps clock by 209 ps. The worst path ran from a lane's ``ce_rd``
register through about 25 XOR levels of the header check in the fragmenter into its header
register. Because one path missed by this much, synthesis relaxed the whole clock, so the other
slacks of this run are not final. The fragmenter now computes the header check from registered
fields in a cycle of its own (commit c1142c5). Nothing was placed in this run, and the count moved
with the RTL, which was still changing (a later run gave 176,659 cells).

Decision
--------

Neither count comes under the 100,000 cells below which the plan keeps eight lanes, so ``LANES``
is 4, the value nearest the planned 82,000. The planned size is corrected in the specification
(section Planned size) with its reasons.

Placement at full size
======================

The synthesized netlist was taken through floorplan, macro and pin placement, power grid, scan swap
and stitching, and global placement with the layout stages of flow/, and the placed design was timed
at the slow corner with 5% derates, the SDC's uncertainty, scan flops and clock gates in. The target
is a worst setup slack no worse than -48 ps (5% of 952 ps).

First run, eight lanes
----------------------

With ``LANES = 8`` (place-1) the placed design held 223,110 cells and missed by 189.8 ps (TNS
-19.9 ns) on a 520 x 208 um outline at 59.2% utilization. The failing paths were the queue state's
read register into its drop counter, the ingress admission flag into the far east bank's address
register, the banks' read data into the lanes' crossbar, and, in earlier netlists, the fragmenter's
header check (up to -427 ps). Global routing showed no overflow. The count led to ``LANES = 4``
(synth_first_count.rst).

Four lanes, RTL fixes
---------------------

The fragmenter now computes the HEC from registered fields (c1142c5), ingress chooses the bank from
registered state (a8c9551), and the queue state, link manager and banks register their SRAM inputs
and compute write-backs straight from the SRAM outputs (446360d). Across place-2 and place-3 the
failing endpoints fell from 313 to 152 and TNS from -7.3 ns to -4.4 ns; the worst path moved to the
ingress admission compare (a ripple adder on the port's cell count), and the rest lie in the lanes,
from the FIFO's free-word count through the lane's planning logic. Run-to-run spread of the worst
slack was about 60 ps, because synthesis relaxes the whole clock when one path misses by much.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
     - placed cells
     - utilization
   * - place-2
     - -108.5
     - -7,274
     - 313
     - 175,825
     - 53.9%
   * - place-3
     - -135.4
     - -4,391
     - 152
     - 167,933
     - 53.2%
   * - place-4
     - +40.8 (-198.4 before repair)
     - 0
     - 0
     - 168,106
     - 59.8%
   * - place-5 (d3186ce)
     - +42.3 (-130.8 before repair)
     - 0
     - 0
     - 172,919
     - 60.5%

Outline and repair
------------------

At four lanes the 520 x 208 um outline gave 53% at placement. The outline was sized again from the
placed area (25,400 um2 of standard cells with scan flops, taps and repair, and 31,250 um2 of macros)
to 492 x 196.8 um, which gives 59.8% at placement and leaves about three points for the clock trees and
hold buffers. Setup repair after placement (place-4) then closes every path, and the summary keeps
the slack before repair (-198.4 ps) so that the RTL causes stay visible: the ingress admission
compare and the lanes' planning logic. The admission compare lost its adder in d9f8a84, and place-5,
the continuous-integration run at d3186ce with every testbench run passing, starts repair from
-130.8 ps and ends at +42.3 ps. Its congestion and density maps are place5_congestion.png and
place5_density.png beside this record, and the layout picture is the README's. Global-route overflow was zero
in every run; the peak routing demand of a 10 um bin was 0.97 and its peak cell density 0.69.
What was not run: clock trees, hold, detailed routing, DRC, and the IR drop with the workload's
activity (the early figure uses default activity and is an indication only).

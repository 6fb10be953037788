First placement
===============

The RTL at commit 02de7d2 was synthesized (43,068 cells, 16,635 registers)
and taken through the floorplan, power grid, scan swap, global placement,
scan stitching and detailed placement of the base outline at 8 threads, with
the flow at commit 413b10d and no timing repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Narrow
   * - Core (um)
     - 355.3 x 198.7
     - 325.7 x 198.7
   * - Utilization after placement
     - 44.1%
     - 48% (outline rule)
   * - Setup WNS / TNS, slow corner, ideal clocks
     - -54.0 ps / -448.8 ps
     - -0.4 ps
   * - Hold WNS, ideal clocks
     - +1.4 ps
     - 
   * - Cells by Vt (synthesis)
     - LVT 18,086, RVT 24,253, SLVT 713 (1.7%)
     - same netlist
   * - M7 bands
     - 12, a third of the tracks
     - 11, at the same places

Every failing endpoint was in the input unit: the pixel entering the head
(17 endpoints), the padding counter (5), the color buffer count (3), and one
in the output unit. The worst path, from ``color_count[2]`` back to itself,
ran through an ``INVx1`` that drove 17 fF with a 264 ps slew. The depth pin
registers on the east edge feed the pairing logic about 200 um away, so that
path crosses half the die in about ten gate levels. A trial of design repair
and setup repair in a scratch database gave +34.8 ps and no negative slack for
31 um2 more area, so repair was added to the placement stage (see the table of
runs for the figures that followed).

The scan swap took the cell area from 6,852 um2 to 8,225 um2, which used the
whole growth allowance of 1.2 that sized the outline, so the allowance is set
from the routed growth instead.

Scan stitching gave 31 chains of 532 or 533 flops in the ``clk`` domain. The
``s_axi_aclk`` domain has 118 flops, so its one chain is 78% shorter than the
others. Balance within 10% cannot be reached without mixing the domains in a
chain, which the plan forbids; the miss is listed as open.

The equivalence check proved the placed netlist equal to the RTL in about
11 s. Early sign-off passed lock, taps, constraints, constrained endpoints and
exceptions.

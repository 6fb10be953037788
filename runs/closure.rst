Closure after the first sign-off
================================

The first whole sign-off run (commit 62469ed) passed the base revision with
+11.0 ps of setup and +0.8 ps of hold, and failed the narrow revision's drc on
two markers of V0.M1.AUX.3. The runs below took both revisions to the layouts
of the second sign-off: signals off M1, the skew between the two clock pins
constrained, and hold repaired on the extracted wires.

Signal wiring on M1
-------------------

The route stage let the router use M1 to M7 for signals. The routed base DEF
of commit 62469ed held 25,471 signal wire segments and 155 patches on M1,
and the two narrow markers sat on V0 vias of such wiring. With signals on M2
to M7, M1 carries only the cells' shapes and the feet of the vias to their
pins. The route and ECO stages now count signal wires, patches and V0 vias
on M1 in the routed DEF and stop on any. The count on the earlier DEF is the
failing case of that count.

.. list-table::
   :header-rows: 1

   * - Layout
     - M1 wires
     - M1 patches
     - V0 vias
   * - Base, commit 62469ed
     - 25,471
     - 155
     - 0
   * - Base and narrow, signals on M2 to M7
     - 0
     - 0
     - 0

The narrow drc of the sign-off command (slack, electrical and drc, run
``so-narrow-1``) then found nothing under the pending row of V0.M1.AUX.3, and
the row was taken off. The base layout passed drc with another draw of windows
(``--seed 2``, run ``so-base-drc2``).

Skew between the clock pins
---------------------------

Both modes now carry 40 ps of inter-clock uncertainty on top of the clock
margins, 67 ps for setup and 48 ps for hold, on the paths between ``clk`` and
``s_axi_aclk`` in both directions. Read on the routed base database of
commit 62469ed, the new constraints put 59 endpoints under 8 ps of hold at the
fast corner, the worst at -24.2 ps (settings registers of the core and the
read data registers of the register slave). The flow repairs them with the
other hold paths once the constraints carry the allowance.

Hold at the scan inputs
-----------------------

The path from ``scan_in[12]`` to the head of its chain held by 0.8 ps in the
first sign-off. It runs from the port through its input buffer straight to
the ``SI`` pin of a flop whose gated clock branch arrives 18 ps after the
register that the port budget counts from, at the fast corner. The route
stage repairs hold on the global routes, and there the router's estimate of
that path was 10.7 ps kinder than the extracted wires:

.. list-table::
   :header-rows: 1

   * - Wires
     - Reference arrival
     - Capture arrival
     - Input buffer to ``SI``
     - Hold slack
   * - Global routes
     - 172.2 ps
     - 188.5 ps
     - 14.8 ps
     - +13.7 ps
   * - Extracted
     - 158.5 ps
     - 176.8 ps
     - 9.8 ps
     - +2.9 ps

The repair, with a margin of 10 ps, saw 13.7 ps and left the path alone, and
a margin of 15 ps added only the 1.3 ps that it saw missing. The fault lies in
where the repair looks, not in the port buffer or the flop. A hold ECO stage
(``flow/6_eco.tcl``) now reads the extracted wires of the routed layout, puts
delay buffers in front of every endpoint under 8 ps, with ``scan_en`` free so
that the shift paths count, legalizes them and wires the touched nets again.
On the routed base database of commit 62469ed with the new constraints, the
stage put 86 buffers in front of the 59 endpoints under the margin, moved 5
instances and wired 154 nets again.

Checks of the views
-------------------

``make views`` now also holds every port's direction in the LEF, the three
Liberty models and the pin order to the netlist, the M7 shapes of the GDS and
the open stretches of the abstract's M7 obstruction to the bands of the
layout, and the narrow revision's pin order to the base revision's. On the
views of the second sign-off's layouts::

   pass  gds with 0 of its 11170 M7 shapes inside a band
   pass  M7 open in the lef exactly over the 12 bands of the layout
   (narrow)
   pass  gds with 0 of its 12196 M7 shapes inside a band
   pass  M7 open in the lef exactly over the 11 bands of the layout
   pass  base revision: 209 north, south and west pins in place and on their layers
   pass  base revision: 17 east pins in the same order

``make check-views-broken`` on the base views (a wire in a band of the GDS,
``color_tvalid`` turned into an output, a band closed in the abstract, and a
base pin order with ``clk`` and ``rst_n`` moved and two east pins swapped,
among others) failed 12 checks, of which::

   FAIL  gds with 1 of its 11171 M7 shapes inside a band, at: 15.008 102.680 15.040 104.680
   FAIL  lef directions agree with the netlist on 226 ports, differ: color_tvalid output
   FAIL  M7 open in the lef exactly over the 12 bands of the layout, also open: 0.000-20.016, closed: 10.032-20.016
   FAIL  base revision: 17 east pins in the same order, out of order: depth_tdata[0] for depth_tdata[1], ...

Scan balance
------------

The floorplan and scan check holds the chains of each clock domain within 10%
of each other and the longest chain within 5% of the scan flops divided by
32. On the final layouts of both revisions::

   pass  clk: 31 chains of 533 to 534 flops, 0.2% apart, target 10%
   pass  s_axi_aclk: 1 chains of 118 to 118 flops, 0.0% apart, target 10%
   pass  longest chain 534 flops, 2.6% over the even share of 520.5, target 5%

``make check-scan-balance-test`` moves 100 flops from chain 0 to chain 1 in a
copy of the placed base layout, and the check refuses it::

   FAIL  clk: 31 chains of 433 to 634 flops, 31.7% apart, target 10%
   FAIL  longest chain 634 flops, 21.8% over the even share of 520.5, target 5%

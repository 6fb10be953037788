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

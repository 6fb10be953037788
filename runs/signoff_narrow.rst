Sign-off of the narrow revision
===============================

Second sign-off, at commit 354a9e6
----------------------------------

The frozen netlist was laid out in the narrow outline with the flow of the
base revision's second sign-off, and run through the whole sign-off command
with ``-D variant=narrow --record`` and the ten-run bench, in 11 min 40 s at
12 cores. The hold ECO stage found two scan inputs at 7.7 and 7.9 ps on the
extracted wires and put one buffer in front of each::

   PASS  gatesim      20 of 20 items passed, 472 s
   PASS  slack        36 of 36 items passed, 110 s
   PASS  drc          3 of 3 items passed
           note: the deck ran on 143 of the die's 714 windows; --seed draws others
   PASS  lvs          7 of 7 items passed, 192 s
   PASS  ir           2 of 2 items passed, 615 s
   SIGNOFF PASS dea-narrow: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off (62469ed)
     - Second sign-off (354a9e6)
   * - Verdict
     - FAIL, drc (2 markers of V0.M1.AUX.3)
     - PASS
   * - Setup slack, worst mode and corner
     - +37.9 ps
     - +29.5 ps (SS, ``depth_tvalid`` into the depth input word)
   * - Hold slack, worst mode and corner
     - +7.2 ps
     - +8.5 ps (FF, a shift path of window row 11 into row 10)
   * - Die, utilization
     - 68,472 um2, 47.7%
     - 68,584 um2 (330.75 x 207.36 um), 47.9%
   * - Placed cells
     - 50,391
     - 52,126
   * - Clock skew, latency, slew
     - 44 ps
     - 47 ps, 321 ps, 34 ps
   * - Power on the workload, of it the SRAMs, leakage
     - 137.2 mW
     - 137.1 mW, 101.2 mW, 2.1 mW
   * - Static IR drop
     - 0.78%
     - 0.80% (5.6 mV)

First sign-off, at commit 62469ed
---------------------------------

The routed narrow layout (same netlist and flow as the base revision) was run
through the whole sign-off command with ``-D variant=narrow --record`` from
the worktree at commit 62469ed.

::

   FAIL  drc          3 of 4 items passed, 674 s
           fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1
           along the direction perpendicular to the M1 length' at (180.48, 111.92)
           in dea, (245.46, 76.81) in dea; stock blocks have none
   SIGNOFF FAIL dea-narrow (not signed off): 27 passed; failed: drc

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, hold slack
     - +37.9 ps, +7.2 ps
   * - Core
     - 325.9 x 203.0 um (29.7 um narrower, same height)
   * - Utilization
     - 47.7%
   * - Placed cells
     - 50,391
   * - Clock skew
     - 44 ps
   * - Static IR drop
     - 0.78%
   * - Power on the workload
     - 137.2 mW
   * - Router violations, DRC
     - 0, 2 markers

Both markers sit on V0 vias of signal wiring on M1, which the router's own
design rules allow and the KLayout deck does not. The base run drew 152 of its
756 windows and found none, so the base layout may hold the same kind of via
outside the windows drawn. The fix planned is a scripted ECO stage on the
routed database that destroys the wiring of the nets at the markers and
reroutes them with M1 left out, followed by a DRC run with other window
draws on both revisions. It was not run before this record was written.

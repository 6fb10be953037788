Sign-off of the narrow revision
===============================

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

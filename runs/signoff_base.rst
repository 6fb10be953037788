Sign-off of the base revision
=============================

Second sign-off, at commit 354a9e6
----------------------------------

The frozen netlist (runs/frozen_netlist.rst) was laid out with signals on M2
to M7, the 40 ps allowance between the clock pins and the hold ECO stage, and
run through the whole sign-off command with ``--record`` and the ten-run
bench, in 12 min 44 s at 12 cores::

   PASS  bench        14 of 14 items passed, 152 s
   PASS  gatesim      20 of 20 items passed, 521 s
   PASS  mutants      2 of 2 items passed, 629 s
   PASS  slack        36 of 36 items passed, 113 s
   PASS  drc          3 of 3 items passed, 732 s
           note: the deck ran on 156 of the die's 777 windows; --seed draws others
   PASS  lvs          7 of 7 items passed, 196 s
   PASS  ir           2 of 2 items passed, 760 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS dea-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off (62469ed)
     - Second sign-off (354a9e6)
   * - Setup slack, worst mode and corner
     - +11.0 ps
     - +48.9 ps (SS, ``depth_tvalid`` into the depth input word)
   * - Hold slack, worst mode and corner
     - +0.8 ps (``scan_in[12]``)
     - +7.5 ps (FF, ``s_axi_wdata[10]`` into the write data register)
   * - Clock skew, latency, slew
     - 31 ps, 299 ps, 28 ps
     - 34 ps, 317 ps, 33 ps
   * - Port skew
     - 13 ps
     - 14 ps
   * - Placed cells, synthesized cells (sign-off count)
     - 52,009, 43,104
     - 52,795, 43,528
   * - Die, utilization
     - 74,631 um2, 43.9%
     - 74,754 um2, 43.9%
   * - Wire on M1
     - 25,471 segments
     - 0 um
   * - Power on the workload, of it the SRAMs, leakage
     - 137.8 mW, 101.1 mW
     - 137.4 mW, 101.4 mW, 2.1 mW
   * - Static IR drop
     - 0.75%
     - 0.93% (6.5 mV)
   * - Line and branch coverage
     - 99.7%, 99.4%
     - 99.7%, 99.7%
   * - Mutants caught, general and control
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20

The base layout also passed drc with another draw of 156 windows
(``--seed 2``, run ``so-base-drc2``). The worst setup path between the two
clocks has +116.6 ps at the slow corner (``scan_in[17]``, the input of the
``s_axi_aclk`` chain, timed against ``clk``), and no path between them is
among the worst hold paths of the report.

The ``rtl`` check rests 5 of 52,254 compare points (bits 7 and 8 of the cost
key of candidate -8, bits 8 to 10 of that of +8) on 20,000 random cycles and
says that it is not a full proof. The equivalence check of the placed netlist against the RTL
(``make equivalence``) proves every register and output with ``scan_en`` at 0.

First sign-off
--------------

The routed base layout of the flow at commit 4afd8e4 (netlist from the RTL at
commit f24228c) was run through the whole sign-off command twice, from a
clean worktree at the commits named below, with the testbench of eight runs.

First run, at commit 658dc32
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

27 checks passed and two failed::

   FAIL  structure    4 of 6 items passed, 41 s
           fail constant_output: 13 constant outputs not listed under [[allow]]
           fail unread_input: 21 unread inputs not listed under [[allow]]
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dea-base

The constant outputs are the low bits of the two AXI response codes (OKAY or
SLVERR) and eleven read data bits that no register can set. The unread
inputs are the write data bits 31 to 13 and the upper two byte strobes,
because no writable field lies above bit 12. Both are what the register map
specifies, so they were listed under ``[[allow]]`` with that reason at commit
62469ed. The record had no row yet.

Second run, at commit 62469ed, with ``--record``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dea-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +11.0 ps
   * - Hold slack, worst mode and corner
     - +0.8 ps
   * - Clock skew, latency, slew at typical
     - 31 ps, 299 ps, 28 ps
   * - Port skew
     - 13 ps
   * - Placed cells, synthesized cells
     - 52,009, 43,104
   * - Utilization
     - 43.9%
   * - Power on the workload (typical corner)
     - 137.8 mW, of which the SRAMs 101.1 mW
   * - Static IR drop
     - 0.75% (5.3 mV)
   * - Router violations, DRC violations
     - 0, 0 (120,685 markers in rules that stock blocks also break)
   * - Line and branch coverage
     - 99.7%, 99.4%

Notes that the command printed: paths that touch the SRAMs are estimates,
because their timing view is typical only; the DRC deck ran on 152 of the
756 windows of the die; the ``rtl`` check rests 4 of 52,188 compare points
(bits of candidate +8's cost key) on 20,000 random cycles.

Hold passes by 0.8 ps at the input ``scan_in[12]`` into a scan input of the
window, whose budget counts from the mean clock arrival. Any change of the
layout needs a new run.

The bench then grew to ten runs (commit 7342c5f). Those ran in the bench,
coverage and mutant checks on the RTL, but gate-level simulation of the two
new runs on the final netlist was not repeated.

Synthesis count and the half-width
==================================

The first full synthesis of the RTL at commit 02de7d2 was repeated at every
accepted ``HALF_WIDTH``, with the project's synthesis script at the slow
corner and registers kept by name. The counts are standard cells plus the
SRAMs, before scan, clock tree and repair.

.. list-table::
   :header-rows: 1

   * - ``HALF_WIDTH``
     - Cells
     - Registers
     - Area (um2, SRAMs included)
     - SRAMs
     - Estimated slack at 889 ps
   * - 7
     - 36,967
     - 14,141
     - 25,143
     - 14
     - 0 ps
   * - 8
     - 43,068
     - 16,635
     - 28,867
     - 16
     - 0 ps
   * - 9
     - 50,017
     - 19,557
     - 32,740
     - 18
     - 4 ps
   * - 10
     - 56,499
     - 22,408
     - 36,573
     - 20
     - 3 ps

The window grows with the square of ``HALF_WIDTH`` and the cost unit
linearly, about 6,500 cells a step.

``HALF_WIDTH`` stays at 8. It is the value that gives the sixteen row SRAMs
of the requirements, and the synthesized 43,068 cells grow by the scan swap
(area only), the clock tree, hold buffers for 16,635 flops and timing repair,
which on ASAP7 add several thousand cells, so the signed-off netlist comes
nearest 50,000 at 8. At 9 the synthesized count alone reaches 50,017, and the
routed one would pass 55,000 with eighteen SRAMs, which the floorplan's two
banks of eight cannot hold. The latency budget holds at 8 with 42 clocks
against 48. The routed count is in the table of runs.

The slowest path at every value runs from the window's select register into
the first stage of the cost unit (the color gradients).

First routed layouts
====================

The half-width 8 netlist (43,068 cells, 16,635 registers, and 43,120 cells
after the register slave's held response codes were given a reset) was taken
from the floorplan through placement repair, the clock trees, routing and
fill in both outlines at 8 threads. The routed base design was then checked by the sign-off
command for slack, electrical rules and clocks, and the narrow one after it.
Timing figures are at the slow corner for setup and the worse of the slow and
fast corners for hold, in the functional mode.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Timing from
     - Setup WNS
     - TNS
     - Hold
     - Overflow
     - Router violations
     - Utilization
   * - Base, growth factor 1.2, placement repair
     - detailed placement
     - placement, ideal clocks
     - +34.0 ps
     - 0
     - +2.1 ps
     - 
     - 
     - 44.2%
   * - Base, growth factor 1.2, first route
     - fill
     - global routes, ideal clocks
     - +40.2 ps
     - 0
     - +11.4 ps
     - 0
     - 0
     - 44.9%
   * - Base, growth factor 1.3, names with brackets
     - sign-off
     - sign-off, not read
     - 
     - 
     - 
     - 0
     - 0
     - 43.9%
   * - Base, growth factor 1.3
     - sign-off
     - sign-off
     - +15.1 ps
     - 0
     - -4.0 ps, 4 endpoints
     - 0
     - 0
     - 43.9%
   * - Base, propagated clocks on the global routes, port buffers
     - sign-off
     - sign-off
     - +23.3 ps
     - 0
     - +5.8 ps
     - 0
     - 0
     - 43.8%
   * - Base, later netlist (a slew fails)
     - sign-off
     - sign-off
     - +23.1 ps
     - 0
     - +3.3 ps
     - 0
     - 0
     - 43.9%
   * - Base, later netlist, final flow
     - sign-off
     - sign-off
     - +11.0 ps
     - 0
     - +0.8 ps
     - 0
     - 0
     - 43.9%
   * - Narrow, later netlist, final flow
     - sign-off
     - sign-off
     - +37.9 ps
     - 0
     - +7.2 ps
     - 0
     - 0
     - 47.7%

Placement
---------

Before repair the placed base design missed setup by 54 ps in the input
unit. Design repair after stitching and setup repair after legalization took
it to +34 ps for 0.1% more area. The placer's own buffering had strung
``scan_en`` into a chain 26 cells deep, so the net is kept out of global
placement and buffered by the design repair instead (15 levels).

Clock trees
-----------

The tree of ``s_axi_aclk`` (118 registers) came out at 80 ps against 300 ps
for ``clk``, and hold between the two domains missed by up to 194 ps.
Thirteen buffers at its root now put its registers within a few ps of those
of ``clk``.

The row memories were first hung on the register tree wherever a tree buffer
was early enough, which gave 57 ps of lead at the slow corner. Some taps lay
far away (memory 7 hung on the root buffer), so the lead was made of wire
delay, which does not scale with the corner, and memory 7 missed its input
hold at the fast corner by 58 ps on its write data pins. Each memory now hangs
on an early buffer of the free tree through repeaters every 30 um, and delay
buffers trim the lead to between 46 and 67 ps. At the fast corner the worst
memory input then met hold unrepaired but for 14 pins at -1.3 ps.

Hold repair with ``scan_en`` free first took 10,179 buffers. Of the shift
paths that missed, 2,922 of 2,953 joined registers behind different clock
gates, whose branches of the tree reach them up to 48 ps apart at the fast
corner once the derates are counted. The chains are now ordered so that
registers of one gate follow each other within 10 um bands of rows. That cut
the links between gated branches from 7,200 to 2,871, for 8,500 um more scan
wire, and the hold buffers after the tree to 3,574.

Routing
-------

Global routing used M1 to M7 without overflow. The busiest layer, M3, is 12%
used and no more than 0.2% of the die, in the pin channels between the
memories, asks for more than the detailed router fills with ease, so no layer
is derated. Detailed routing ended with no violation in both outlines.

Sign-off
--------

The first check could not read its own extraction::

   error run: openroad exited with 1: [ERROR STA-1670] build/signoff-route/parasitics/SS.spef line 55036, syntax error

The failing line was the name of a memory clock net that the flow had made
from the escaped instance name. The clock stage now names its buffers and
nets plainly (``memory3_clock``).

The second check failed slack and electrical::

   fail hold/func/FF: -0.003985 ns (at least 0), u_window.window_row[13].pixels[176]$_DFF_P_/QN
        to u_row_buffer.memory[10].inner.cascade_word[32]$_DFF_P_/SI; 4 of 35550 endpoints miss, by 0.01116 ns in all
   fail port_buffers: 72 ports meet logic with no buffer or pad between: color_tdata[0], color_tdata[10], ...

The routing stage had read the constraints without marking the tree as
built, so its repair on the global routes timed ideal clocks and left shift
paths between gated branches a few ps short. It now reads them with
propagated clocks, as the clock stage does. Port buffers are added before
design repair in placement. With both changes every item of the three checks
passed (+23.3 ps setup, +5.8 ps hold).

The netlist then changed, and the third check failed the slew limit on one
net of the ``scan_en`` tree::

   fail slew/func/SS: 33 pins over; worst u_window.window_row[2].u_clock_gate.gate/SE 0.3297 ns (at most 0.32)

One buffer drove 32 clock gate and register enables across 90 um. The case
analysis of ``scan_en`` gives its tree no slew in the flow's timing, so the
design repair never saw the net. Design repair now runs with ``scan_en`` free,
in placement and on the global routes, the latter with a tenth of each slew
limit in hand. A trial with a hold margin of 15 ps on the global routes
added 1,500 hold buffers and moved the worst hold by 0.5 ps only, since the
worst end is the input path from ``scan_in[12]``, whose budget counts from
the mean clock arrival; the margin stays at 10 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Narrow
   * - Setup slack (worst path)
     - +11.0 ps (``depth_weight`` into the cost unit)
     - +37.9 ps (``depth_tvalid`` to its pin register)
   * - Hold slack, fast corner
     - +0.8 ps (``scan_in[12]`` to the first flop of its chain)
     - +7.2 ps (shift path)
   * - Clock latency, skew
     - 299 ps, 31 ps
     - 305 ps, 44 ps
   * - Port register skew
     - 13 ps, limit 44 ps
     - 18 ps, limit 44 ps
   * - Clock slew at registers (typical)
     - 28 ps, limit 60 ps
     - 33 ps, limit 60 ps
   * - Memory clock lead, slow corner
     - 46 to 67 ps
     - 50 to 67 ps
   * - Hold buffers (tree, global routes)
     - 4,292 and 1,508
     - 3,220 and 1,337
   * - Cells (no taps or fill)
     - 52,009
     - 50,391

The routed netlists of both outlines were proved equal to the RTL, and the
floorplan and scan check passes on both. On the base layout before the last
netlist change, placement, macros, grid and routing also passed (no router
marker, open or short, 10,000 um of wire on M1). The slack of paths through
the row memories is an estimate, since their timing view is typical only.

Not checked
-----------

DRC, LVS, antennas, power, IR drop and the function checks were not run on
these layouts, and the placement, grid and routing checks not on the final
ones. The hold slack of the base layout, +0.8 ps, leaves no room for a
change of the netlist without a new check.

Integration notes
=================

``dea`` is one flat hard block. It takes the ISP's color stream on its west
edge and the depth engine's depth and label stream on its east edge, and
drives the bokeh renderer from its south edge. The register interface, the
clocks, the resets and the scan pins are on the north edge. The behaviour at the ports is in the interface
specification, and the port budgets, drivers and loads are in the plan,
section Clocks.

Figures marked as measured come from the routed layouts of both revisions
that went through the whole sign-off command at commit 354a9e6, as recorded
in the run records Sign-off of the base revision and Sign-off of the narrow
revision. Their views were written from the same layouts.

Clocks
------

``clk`` runs at 1.125 GHz. ``s_axi_aclk`` must be the divide-by-two of
``clk`` from the same source, rising with every other rising edge of ``clk``.
The block has no synchronizer between the two clocks, and every path between
them is a single-cycle path. Any other relation between the clocks is not
supported.

A divided clock and its source cannot reach two pins with zero skew. The
coinciding rising edges of ``clk`` and ``s_axi_aclk`` must arrive at their
pins within 40 ps of each other, in either order and at every corner. The
functional constraints time every path between the two clocks with an
inter-clock uncertainty of 40 ps, for setup and for hold and in both
directions (``clk`` to ``s_axi_aclk`` and back), so the block's timing covers
any skew within that figure.

Inside the block the tree of ``s_axi_aclk`` is delayed at its root until its
registers are clocked with those of ``clk``. The mean insertion delays below
were measured at the registers of each clock. The Liberty models carry them in
their arcs, so top-level timing with the models needs no latency figure. The
port budgets count from the mean arrival at the registers of the block, so
the SoC registers on these interfaces should be clocked at about the same
time.

.. list-table::
   :header-rows: 1

   * - Clock
     - Revision
     - Slow
     - Typical
     - Fast
   * - ``clk``
     - base
     - 295 ps
     - 219 ps
     - 177 ps
   * - ``s_axi_aclk``
     - base
     - 317 ps
     - 231 ps
     - 180 ps
   * - ``clk``
     - narrow
     - 296 ps
     - 218 ps
     - 175 ps
   * - ``s_axi_aclk``
     - narrow
     - 321 ps
     - 233 ps
     - 182 ps

While scan chains shift, both clocks are driven from the tester clock at
100 MHz.

Resets
------

``rst_n`` resets the core on ``clk`` and ``s_axi_aresetn`` resets the
register slave on ``s_axi_aclk``. Both are synchronous and active low, and
each must be driven from a register on its own clock. No register of the
block has an asynchronous reset, so both clocks must run while a reset is
asserted. ``rst_n`` must stay low for at least 4 ``clk`` cycles and
``s_axi_aresetn`` for at least 4 ``s_axi_aclk`` cycles.

Either reset can be asserted alone. A core reset loses the frame in flight and
keeps the register settings. The unit then discards each input stream up to
its next start-of-frame pixel. A slave reset returns every register to its
reset value while the core runs on with the settings of the running frame. It
counts as a write of the reset values, which reaches a frame as the interface
specification gives in its section Settings and the frame boundary. The readys of each domain are low from the first edge
of its reset, as the interface specification gives in its section Resets.

Streams
-------

With ``HW`` the search half-width and ``W`` the stripe width, the sources
must leave a vertical blanking of at least ``2 HW W + 32`` clocks between
frames, with ``W`` the width of the frame that ends (16,416 clocks for a
1,024-pixel stripe at ``HW`` = 8), counted from the last pair of a frame to
the first cycle in which the next start-of-frame pair is offered. With less, the unit still works, but holds the
sources while it flushes. The latency bound of ``2 HW`` lines plus 48 clocks
holds when the sources pause only between lines and the renderer is ready.

Settings
--------

Settings for a frame must be written, with their write responses received,
before its start-of-frame pixels are offered. A write made while a frame runs
applies from the next frame. The interface specification gives the exact
rule in its section Settings and the frame boundary.

Pins
----

Every signal pin lies on the die edge. The pin order file of each revision
lists every pin with its layer and the position of its center. The positions
below are pin centers in microns, measured on the die of each revision.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Pitch
     - Span
   * - West
     - ``color_*`` (25 pins)
     - M4
     - 0.96 um
     - y from 91.692 to 114.732
   * - East
     - ``depth_*`` (17 pins)
     - M4
     - 0.96 um
     - y from 95.532 to 110.892
   * - South
     - ``out_*`` (17 pins)
     - M5
     - 0.96 um
     - x from 173.004 to 188.364
   * - North
     - ``s_axi_*``, ``s_axi_aclk``, ``s_axi_aresetn``, ``clk``, ``rst_n``
       (102 pins)
     - M5
     - 0.768 um
     - x from 141.996 to 219.564
   * - North
     - ``scan_en``, ``scan_in[31:0]``, ``scan_out[31:0]`` (65 pins), on both
       sides of the group above
     - M5
     - 3.648 or 3.696 um
     - x from 4.140 to 325.740

.. list-table::
   :header-rows: 1

   * - Revision
     - Die (measured)
     - East pins at
   * - Base
     - 360.50 x 207.36 um
     - x = 360.50
   * - Narrow
     - 330.75 x 207.36 um
     - x = 330.75

The narrow revision keeps every north, south and west pin at the same
position and layer, and the two pin order files agree on those edges. Its east
pins keep their order and their heights on the new edge. The scan pins lie
within the narrow outline in both revisions. The sign-off configuration of
the narrow revision holds its pins to the base layout: every north, south and
west pin shape equal, and every edge in the same order.

Routing layers and reserved bands
---------------------------------

Signals use M2 to M7, and the clock trees M4 to M7. M1 holds only the cells' own shapes and the feet of the vias to their pins. M8 and M9 carry the upper
mesh of the power grid. The LEF abstract closes M1 to M8 over the whole die,
except for the reserved bands on M7, and holds only the supply pins on M9.

A third of the M7 tracks is reserved for SoC routes that cross the block from
north to south. The reserved tracks form vertical bands over the full die
height, one band in every 30 um. Each band is 156 tracks of 64 nm, 9.984 um
wide. The block draws nothing on M7 inside a band, supplies included, and the
abstract leaves the bands open. The bands were laid out over the base die, so
the narrow revision keeps each band at the same place and loses the last one.

.. list-table::
   :header-rows: 1

   * - Revision
     - Bands
     - Reserved M7 tracks
   * - Base
     - 12
     - 1,872 of 5,633 (33.2%)
   * - Narrow
     - 11
     - 1,716 of 5,168 (33.2%)

The west edges of the bands lie at x = 10.032, 40.048, 70.128, 100.144,
130.160, 160.240, 190.256, 220.336, 250.352, 280.368 and 310.448 um, and in
the base revision also at 340.464 um. Each band ends 9.984 um further east.

.. figure:: routed_narrow.png
   :width: 480

   The measured narrow layout, drawn by ``flow/picture.tcl`` with the eleven
   bands shaded, the SRAMs in two banks and the pins on all four edges.
   Wires, supply straps and fill cells are left out.

Supplies and IR drop
--------------------

``VDD`` and ``VSS`` are pins on M9, as vertical straps 1.6 um wide up to
y = 205.209 um, from y = 2.151 um (``VDD``) and 1.217 um (``VSS``). Each net has a strap every 21.6 um. The ``VSS``
straps begin at x = 6.36 um and the ``VDD`` straps at x = 17.16 um (west
edges). The base revision has 16 ``VDD`` and 17 ``VSS`` straps, and the narrow
one 15 of each. The SoC grid lands on these straps.

The specification allows a static IR drop of 2% of the supply on each rail.
That is the share of the chip's budget that the block takes, from its M9
pins to its cells with every SRAM at 3 mW. The drop of the SoC grid up to the
M9 pins adds to it and must fit in the rest of the budget. The drops below
are estimates, because the SRAM power is the figure of the specification and
not a characterized one.

.. list-table::
   :header-rows: 1

   * - Figure (measured)
     - Base
     - Narrow
   * - Static IR drop, ``VDD``
     - 0.74% (5.2 mV)
     - 0.73% (5.1 mV)
   * - Static IR drop, ``VSS``
     - 0.93% (6.5 mV)
     - 0.80% (5.6 mV)
   * - Power on the workload bench, typical corner
     - 137.4 mW
     - 137.1 mW
   * - Of which the SRAMs, from their Liberty view
     - 101.4 mW
     - 101.2 mW

Test
----

Every register of the block is a scan flop on one of 32 chains, from
``scan_in[i]`` to ``scan_out[i]``. Each chain lies within one clock domain.
The chains are numbered from west to east, as their pins are. In the measured
layouts of both revisions, 31 chains of the ``clk`` domain hold 533 or 534
flops and one chain, the only chain of the ``s_axi_aclk`` domain, holds 118
(16,657 flops in all, traced with the floorplan and scan check
``make check-floorplan CHECK_LAYOUT=final``).

The scan flop of the kit has only an inverted output, so every stage of a
chain inverts, and repair can add inverters to a chain. The trace script
(``scripts/trace_scan_chains.tcl``) counts the inverting stages of every chain
of a netlist, and the scan shift check (``make scan-shift``) uses that count.

Chains shift at 100 MHz with ``scan_en`` high and both clocks from the tester
clock. ``scan_en`` drives the test enable of every clock gate, so while it is
high every gate passes the clock and every register shifts. With ``scan_en``
low the gates follow their functional enables, in capture as in normal
operation. ``scan_en`` must be held low in the functional mode. The shift mode
gives every port a budget of 4 ns.

Views
-----

Each revision is delivered with the files below. ``make views`` writes them
for the base revision and ``make views VARIANT=narrow`` for the narrow one,
from the routed database, and then checks them against the final DEF and GDS
with ``scripts/check_views.tcl``. With ``RELEASE=1.1`` the same targets write
and check those of release 1.1 from the database of the functional ECO, in
``build/eco/VARIANT/views``. Release 1.1 keeps every pin, the outline, the
clock trees and every other cell of release 1.0 in place, so its views
differ from those of release 1.0 only in the cells and wires of the change
and the timing through them. ``make check-views-broken`` shows that
check failing on views with a wrong abstract size, a port missing from a
model and a pin listed twice.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``dea.gds``
     - The layout with the layouts of the standard cells and an empty cell for each
       SRAM.
     - KLayout, which merges the final DEF with the cell GDS of the kit
       (``flow/stream.py``).
   * - ``dea.lef``
     - The abstract with the signal pins, the supply pins on M9, and
       obstructions over the die on M1 to M8 that leave the M7 bands open.
     - The abstract writer of the router, with every used layer closed over the
       die, after which ``flow/abstract.tcl`` opens the bands and removes the
       obstruction on M9.
   * - ``dea_slow.lib``, ``dea_typical.lib``, ``dea_fast.lib``
     - Timing models of the ``func`` mode, one corner each.
     - ``flow/timing_model.tcl``, one session for each corner with only the
       libraries of that corner loaded.
   * - ``dea_slow.spef``, ``dea_typical.spef``, ``dea_fast.spef``
     - Parasitics of the routed block.
     - Extraction by the router, in the same session as the model of the
       corner.
   * - ``dea.v``
     - The scan-inserted netlist, without tap, fill and decap cells.
     - Written with the final DEF (``flow/7_final.tcl``).
   * - ``dea_func.sdc``, ``dea_shift.sdc``
     - The constraints of both modes, with each port budget counted from a
       register clock pin of the routed block.
     - ``flow/constraints.tcl``, which reads the slow parasitics and the
       constraints of the mode with propagated clocks and writes them out.
   * - ``dea_pin_order.txt``
     - Every signal pin by edge, in order along it (west and east edges from
       south to north, south and north edges from west to east), with its
       direction, its layer and the position of its center in microns.
     - ``flow/pin_order.tcl``, from the final DEF.

A session with several corners loaded gives every model the slow corner's
clock to output, which is why each model has a session of its own. The models
are written without the input driving cells of the block's constraints, so
the top counts its own drivers once.

The Liberty models are of the ``func`` mode alone, since
``flow/timing_model.tcl`` reads only the functional constraints and
``make views`` builds no model of the ``shift`` mode. The functional mode
times the scan ports too, against tighter budgets than shift, so in the models
``scan_in`` and ``scan_out`` have arcs against the clock of their chain.
``scan_en`` has its pin capacitance and no arc, because the functional mode
holds it at 0. The shift mode runs at 10 ns with 4 ns at every port, and the
block meets it in its own sign-off. The top needs only to keep its scan paths
to the pins within those budgets. Where it must time them against the block,
it can use the netlist, the SPEF and ``dea_shift.sdc``.

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs of the kit have a typical timing view only. Every model and both
constraint files time the SRAM arcs from that view at every corner, with a
10% derate in place of the 5% of the other cells. Figures that rest on it are
estimates.

The kit has a single set of extraction rules, so the three SPEF files carry
the same wires, and the corners differ only in their cells. The wires of the
slow corner are therefore not worst-case wires.

The kit has no layout for the SRAM, so in the GDS each SRAM is an empty cell
named ``fakeram_256x128`` at its place, and the wires end at its pin
positions.

The netlist leaves out the tap, fill and decap cells, which the GDS and the
DEF contain.

Speed grade 1.25 GHz
--------------------

The grade ``dea_1g25`` has the ports, pins, pin order, outline, supply
pins, bands, scan chains and behaviour of release 1.1 in each revision, at
``clk`` 0.8 ns and ``s_axi_aclk`` 1.6 ns. ``make final views GRADE=1g25
RELEASE=1.1`` (``VARIANT=narrow`` for the other revision) writes its views,
the same files as above, in ``build/1g25/VARIANT/views`` and checks them
against its final DEF and GDS. Its cells, clock trees and wires are new, so
every figure below is the grade's own, measured on the layouts that the
clean-clone ``make signoff`` run signed off (runs/grade_1g25.rst).

Port budgets of the grade, counted from the mean clock arrival at the
block's registers, as before:

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block (input delay or output delay, max)
     - Worst setup slack inside, base / narrow
   * - ``depth_t*`` inputs
     - 400.8 ps (50.1% of 0.8 ns)
     - +15.6 / +16.3 ps (``depth_tvalid`` into the depth input word)
   * - ``color_t*`` inputs, ``out_tready``, ``rst_n``
     - 360 ps (45%)
     - more than the depth inputs' (``depth_tvalid`` is the worst stream
       input of both revisions)
   * - ``color_tready``, ``depth_tready``, ``out_t*`` outputs
     - 320 ps (40%)
     - +233.6 / +203.8 ps (flow's timer)
   * - ``s_axi_*`` inputs and outputs
     - 801.6 ps (50.1% of 1.6 ns)
     - +538.5 / +514.3 ps (flow's timer)
   * - Every port, ``shift``
     - 4 ns
     - more than +5.6 ns

The slack of the depth inputs is the sign-off command's figure; the other
rows are the flow's timer on the same layouts (``make path-classes``), and
the input delays' ``-min`` stay 0. Mean insertion delays at the registers of
each clock (``make insertion-delays``, one session a corner, with the
parasitics of the views):

.. list-table::
   :header-rows: 1

   * - Clock
     - Revision
     - Slow
     - Typical
     - Fast
   * - ``clk``
     - base
     - 276.9 ps
     - 205.8 ps
     - 166.0 ps
   * - ``s_axi_aclk``
     - base
     - 286.0 ps
     - 208.1 ps
     - 162.3 ps
   * - ``clk``
     - narrow
     - 282.8 ps
     - 210.0 ps
     - 169.1 ps
   * - ``s_axi_aclk``
     - narrow
     - 302.6 ps
     - 220.6 ps
     - 172.2 ps

The same method gives 294.0, 218.1 and 175.5 ps for ``clk`` of release 1.1
base, so the grade's trees are about 17 ps shorter at the slow corner. As in
the part, the Liberty models carry these delays in their arcs. The 40 ps
rule between the two clock pins is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure (measured)
     - Base
     - Narrow
   * - Static IR drop, ``VDD``
     - 0.89% (6.2 mV)
     - 0.76% (5.4 mV)
   * - Static IR drop, ``VSS``
     - 1.10% (7.7 mV)
     - 0.82% (5.7 mV)
   * - Power on the workload bench at 0.8 ns, typical corner
     - 147.2 mW
     - 146.3 mW
   * - Of which the SRAMs, from their Liberty view and the 3 mW each of the
       limits
     - 106.5 mW
     - 106.3 mW

Scan: 16,657 flops in 32 chains, 31 of the ``clk`` domain of 533 or 534 and
one of 118 for ``s_axi_aclk``, as in the part; the chains are stitched anew
on the grade's placement.

Spare base and release 1.2
--------------------------

The spare base and release 1.2 of the grade keep the grade's ports, pins,
pin order, outline, supply pins, bands and port budgets in each revision.
``make final views GRADE=1g25 RELEASE=1.1 SPARES=1`` writes the spare base's
views in ``build/1g25/spare/VARIANT/views``, and ``make final views GRADE=1g25
RELEASE=1.2`` those of release 1.2 in ``build/1g25/metal/VARIANT/views``,
each checked against its final DEF and GDS. The netlist of either view set
holds the spare cells. Their outputs are open and their inputs tied, so the
SoC's netlist checks must accept open outputs on instances named
``spareG_N_CELL`` and ties named ``spareG_tieN``.

Spare population, for a later metal change:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Narrow
   * - Groups (with register slave flops in reach)
     - 46 (4)
     - 49 (3)
   * - Spare cells, free after release 1.2
     - 870, 828
     - 899, 857
   * - Spare flops, free after release 1.2 (``clk``, ``s_axi_aclk``)
     - 100, 97
     - 104, 101
   * - Farthest logic cell from a spare of each type
     - 43.5 um
     - 33.0 um

Release 1.2 changed these masks against the spare base (``make
metal-changes``): M1, only by the pads of the V1 vias to the pins of the taken
cells, V1, M2 to M7 and V2 to V6. V7, M8, V8 and M9, the supply masks above
the signal stack, and every base layer are unchanged, which the sign-off
``frozen`` check confirms. 121 (base) and 126 (narrow) signal nets are
rerouted.

Port timing of release 1.2 (flow's timer on the extracted wires, worst
setup slack of each class; the sign-off worst is inside the block, +22.2 ps
base):

.. list-table::
   :header-rows: 1

   * - Ports
     - Base
     - Narrow
   * - Stream inputs
     - +42.8 ps (``color_tvalid``)
     - +42.5 ps (``out_tready``)
   * - Stream outputs and readys
     - +249.2 ps
     - +187.6 ps
   * - ``s_axi_*``
     - +537.0 ps
     - +505.3 ps

Mean insertion delays of release 1.2 at the registers of each clock (``make
insertion-delays GRADE=1g25 RELEASE=1.2``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Revision
     - Slow
     - Typical
     - Fast
   * - ``clk``
     - base
     - 298.7 ps
     - 221.3 ps
     - 177.7 ps
   * - ``s_axi_aclk``
     - base
     - 311.2 ps
     - 226.9 ps
     - 177.2 ps
   * - ``clk``
     - narrow
     - 283.9 ps
     - 211.0 ps
     - 170.1 ps
   * - ``s_axi_aclk``
     - narrow
     - 304.7 ps
     - 221.8 ps
     - 173.0 ps

The spare flops are leaves of the trees, so the trees are about 22 ps (base)
and 1 ps (narrow) longer at the slow corner than the grade's. The 40 ps rule
between the two clock pins is unchanged. Scan: 16,757 (base) and 16,761
(narrow) flops in 32 chains, the spare flops among them.

Derivative at half-width 10
---------------------------

The derivative ``dea_hw10`` has the ports, pin edges and layers, port
budgets, clocks, resets, scan ports and behaviour of release 1.2 at the
1.125 GHz part's clocks, with ``HALF_WIDTH`` 10: the ID register's low byte
reads 10, and the sources must leave a vertical blanking of at least
``2 HW W + 32`` clocks between frames, with ``W`` the width of the frame that
ends (20,512 clocks for a 1,024-pixel stripe). The latency bound is 20 lines plus 48 clocks. ``make final views
DERIVATIVE=hw10`` writes the same view files as above in
``build/hw10/base/views`` and checks them against its final DEF and GDS.
Figures here are of the layout that the derivative's whole sign-off run
judged (runs/dea_hw10.rst).

Its outline is its own: die 413.586 x 228.960 um (94,695 um2), core
409.266 x 224.640 um inside a 2.16 um margin, with the color pins in the
middle of the west edge on M4, depth in the middle of the east edge on M4,
the output stream on M5 south under the spine, and the register slave,
clocks and resets on M5 north over the spine, flanked by the scan pins
spread along the north edge. The M7 bands are fourteen, each 154 of 462
tracks of its 29.5 um period (33.4% of the layer), full height, laid out as
in the part.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block (input delay or output delay, max)
     - Worst setup slack inside
   * - ``color_t*`` and ``depth_t*`` inputs, ``out_tready``, ``rst_n``
     - 400 ps (color), 445 ps (depth)
     - +34.9 ps (``color_tvalid`` into the color input word)
   * - ``color_tready``, ``depth_tready``, ``out_t*`` outputs
     - 355 ps
     - +282.0 ps
   * - ``s_axi_*`` inputs and outputs
     - 890 ps
     - +609.5 ps
   * - Every port, ``shift``
     - 4 ns
     - more than +5.5 ns

The slacks are the flow's timer on the routed layout with its extracted
wires (``make path-classes DERIVATIVE=hw10``). Mean insertion delays at the
registers of each clock (``make insertion-delays DERIVATIVE=hw10``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``clk``
     - 307.2 ps
     - 227.5 ps
     - 182.9 ps
   * - ``s_axi_aclk``
     - 320.6 ps
     - 233.4 ps
     - 181.9 ps

The trees are about 13 ps longer than those of release 1.1 base at the slow
corner (294.0 ps for ``clk``), for a core 14% larger. The 40 ps rule between
the two clock pins is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure (measured)
     - Derivative
   * - Static IR drop, ``VDD``
     - 0.73% (5.1 mV)
   * - Static IR drop, ``VSS``
     - 0.82% (5.8 mV)
   * - Power on the workload bench, typical corner
     - 176.0 mW
   * - Of which the SRAMs, from their Liberty view and the 3 mW each of the
       limits
     - 127.8 mW

Scan: 22,559 flops in 32 chains, 31 of the ``clk`` domain of 705 to 724
flops and one of 125 for ``s_axi_aclk``, the six spare flops of the three
groups near the register slave among them, so a pattern takes about 725
shift cycles.

Spares: 60 groups with the spare base's mix, three of them near the
register slave, 1,086 spare cells and 129 ties (144.6 um2, 1.6% of the
logic and spare cells). Every logic cell lies within 43.6 um of a spare of
each type. As in the spare base, the SoC's netlist checks must accept open
outputs on instances named ``spareG_N_CELL`` and ties named
``spareG_tieN``.

Low-power build of the grade
----------------------------

The low-power build ``dea_1g25_lp`` keeps release 1.2's ports, pins, pin
order, outline, supply pins, bands, port budgets and behaviour in each
revision, and ``VERSION`` reads 0x00000102, so firmware cannot tell it from
release 1.2. ``make final views GRADE=1g25 RELEASE=1.2 LOWPOWER=1`` writes
its views in ``build/1g25/lp/VARIANT/views`` and checks them against its
final DEF and GDS. Its netlist holds spare groups as the spare base's does,
with the same names. Figures here are of the layouts that its whole
sign-off runs judged (runs/dea_1g25_lp.rst).

Each row SRAM is clocked through a clock gate of its own, so its clock pin
sees a rising edge only in the clocks in which its ``ce_in`` is high (74.9%
of the clocks on the workload). The SRAM clocks still lead their input
registers, by 47 to 76 ps at SS and 32 to 54 ps at FF, and every SRAM input
meets its 50 ps hold. The insertion delays at the SRAM clock pins and at the
registers of each clock (``make memory-clocks`` and ``make
insertion-delays`` with ``GRADE=1g25 RELEASE=1.2 LOWPOWER=1``):

.. list-table::
   :header-rows: 1

   * - Pins
     - Revision
     - Slow
     - Typical
     - Fast
   * - SRAM clock pins
     - base
     - 249.6 to 280.7 ps
     - 182.2 to 200.0 ps
     - 141.5 to 158.4 ps
   * - SRAM clock lead over the SRAM's input registers
     - base
     - 47.2 to 73.4 ps
     - 38.8 to 59.1 ps
     - 32.0 to 52.7 ps
   * - ``clk`` registers, mean
     - base
     - 296.7 ps
     - 219.6 ps
     - 176.3 ps
   * - ``s_axi_aclk`` registers, mean
     - base
     - 304.2 ps
     - 220.3 ps
     - 171.0 ps
   * - SRAM clock pins
     - narrow
     - 244.2 to 276.3 ps
     - 175.0 to 202.3 ps
     - 136.6 to 160.7 ps
   * - SRAM clock lead over the SRAM's input registers
     - narrow
     - 46.9 to 76.0 ps
     - 39.5 to 61.6 ps
     - 33.8 to 54.4 ps
   * - ``clk`` registers, mean
     - narrow
     - 293.7 ps
     - 218.6 ps
     - 176.4 ps
   * - ``s_axi_aclk`` registers, mean
     - narrow
     - 295.7 ps
     - 214.4 ps
     - 166.9 ps

The 40 ps rule between the two clock pins is unchanged.

Port timing (flow's timer on the extracted wires, worst setup slack of each
class, ``make path-classes``):

.. list-table::
   :header-rows: 1

   * - Ports
     - Base
     - Narrow
   * - Stream inputs
     - +24.4 ps (``color_tvalid``)
     - +19.8 ps (``depth_tvalid``)
   * - Stream outputs and readys
     - +198.9 ps
     - +215.1 ps
   * - ``s_axi_*``
     - +542.4 ps
     - +539.3 ps

Power on the workload bench at the typical corner, with the 3 mW of each
SRAM that the limits add, by group of the power report (``make power``):

.. list-table::
   :header-rows: 1

   * - Group
     - Base
     - Narrow
   * - Row SRAMs (Liberty)
     - 43.30 mW
     - 43.32 mW
   * - Clock trees
     - 11.00 mW
     - 10.98 mW
   * - Window
     - 20.38 mW
     - 20.36 mW
   * - Cost unit, spares, rest
     - 5.61 mW
     - 5.51 mW
   * - Liberty power
     - 80.29 mW
     - 80.18 mW
   * - With 3 mW for each SRAM
     - 128.3 mW
     - 128.2 mW
   * - Static IR drop, ``VDD``, ``VSS``
     - 0.73%, 0.87%
     - 0.73%, 0.81%

Spare population, for a later metal change:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Narrow
   * - Groups (with register slave flops in reach)
     - 49 (6)
     - 48 (4)
   * - Spare cells and ties
     - 965 and 116
     - 904 and 108
   * - Spare flops
     - 110
     - 104
   * - Farthest logic cell from a spare of each type
     - 44.6 um
     - 41.4 um

Scan: 16,818 (base) and 16,812 (narrow) flops in 32 chains, 31 of the
``clk`` domain of 538 or 539 flops and one of ``s_axi_aclk`` (131 and 127),
with the spare flops among them.

Derivative with eight 256 x 256 row memories
--------------------------------------------

The derivative ``dea_1g25_m8`` keeps release 1.2's ports, pins, pin order,
outline, supply pins, bands, port budgets and behaviour in each revision, so
firmware cannot tell it from release 1.2 or the low-power build. ``make
final views DERIVATIVE=m8`` writes its views in ``build/1g25/m8/VARIANT/views``
and checks them against its final DEF and GDS. Figures here are of the
layouts that its whole sign-off runs judged (runs/dea_1g25_m8.rst).

Its macros are eight ``fakeram7_256x256`` (33.25 x 84 um), four a bank in
two columns and two macro rows, named
``u_row_buffer.sram[k].u_row_memory.u_memory`` for k = 0 to 7. SRAM k holds
the buffer's rows 2k and 2k + 1. A memory test collar or repair register of
the SoC attaches to these eight instances. Each SRAM clock passes its own gate
(``u_row_buffer.sram[k].u_row_memory.u_clock_gate``), whose test enable is
``scan_en``.

Insertion delays at the SRAM clock pins and at the registers of each clock
(``make memory-clocks`` and ``make insertion-delays`` with ``DERIVATIVE=m8``):

.. list-table::
   :header-rows: 1

   * - Pins
     - Revision
     - Slow
     - Typical
     - Fast
   * - SRAM clock pins
     - base
     - 229.9 to 255.9 ps
     - 168.3 to 185.6 ps
     - 131.7 to 146.2 ps
   * - SRAM clock lead over the SRAM's input registers
     - base
     - 57.0 to 79.4 ps
     - 47.4 to 61.1 ps
     - 40.8 to 50.1 ps
   * - ``clk`` registers, mean
     - base
     - 280.4 ps
     - 207.9 ps
     - 167.2 ps
   * - ``s_axi_aclk`` registers, mean
     - base
     - 291.5 ps
     - 211.5 ps
     - 164.4 ps
   * - SRAM clock pins
     - narrow
     - 219.5 to 247.2 ps
     - 156.2 to 175.7 ps
     - 121.1 to 134.8 ps
   * - SRAM clock lead over the SRAM's input registers
     - narrow
     - 50.9 to 77.9 ps
     - 47.3 to 66.2 ps
     - 42.3 to 59.5 ps
   * - ``clk`` registers, mean
     - narrow
     - 270.1 ps
     - 201.9 ps
     - 163.8 ps
   * - ``s_axi_aclk`` registers, mean
     - narrow
     - 270.7 ps
     - 196.2 ps
     - 152.6 ps

Every SRAM input meets its 50 ps hold, by +14.5 ps (base) and +16.4 ps
(narrow) at FF.

Port timing (flow's timer on the extracted wires, worst setup slack of each
class, ``make path-classes``):

.. list-table::
   :header-rows: 1

   * - Ports
     - Base
     - Narrow
   * - Stream inputs
     - +49.7 ps (``out_tready``)
     - +38.2 ps (``depth_tvalid``)
   * - Stream outputs and readys
     - +209.2 ps
     - +232.1 ps
   * - ``s_axi_*``
     - +512.3 ps
     - +554.1 ps

Power on the workload bench at the typical corner, by group of the power
report (``make power``). The sign-off adds 6 mW for each SRAM. The kit's
view charges each 256 x 256 the clock energy of a 256 x 128, and the second
SRAM figure doubles it:

.. list-table::
   :header-rows: 1

   * - Group
     - Base
     - Narrow
   * - Row SRAMs, kit's view
     - 21.86 mW
     - 21.92 mW
   * - Row SRAMs, clock energy scaled by the bits of an access
     - 42.02 mW
     - 42.07 mW
   * - Clock trees
     - 10.64 mW
     - 10.08 mW
   * - Window
     - 20.22 mW
     - 20.24 mW
   * - Cost unit, spares, rest
     - 5.52 mW
     - 5.51 mW
   * - Liberty power, kit's view
     - 58.25 mW
     - 57.74 mW
   * - With 6 mW for each SRAM, kit's view
     - 106.2 mW
     - 105.7 mW
   * - With 6 mW for each SRAM, scaled clock energy
     - 126.4 mW
     - 125.9 mW
   * - Static IR drop, ``VDD``, ``VSS``
     - 0.69%, 0.70%
     - 0.77%, 0.70%

Spare population, for a later metal change:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Narrow
   * - Groups (with register slave flops in reach)
     - 61 (6)
     - 53 (4)
   * - Spare cells and ties
     - 1,169 and 140
     - 989 and 118
   * - Spare flops
     - 134
     - 114
   * - Farthest logic cell from a spare of each type
     - 32.7 um
     - 29.0 um

Scan: 16,834 (base) and 16,814 (narrow) flops in 32 chains, 31 of the
``clk`` domain of 538 or 539 flops and one of ``s_axi_aclk`` (131 and 127),
with the spare flops among them.

Errata of release 1.2
---------------------

Release 1.2's function has two errata, corrected in every level that
carries it: the grade's release 1.2, the low-power build and the eight-SRAM
derivative in both revisions, and the derivative at half-width 10. A depth
boundary near a sharp color edge ended one pixel short of it, and a first
line lost from one input stream left the two streams a frame apart for
every later frame. The corrected levels keep their ports, pins, pin order,
outlines, supply pins, bands, port budgets and ``VERSION`` (0x00000102),
so firmware and the SoC's netlist see no change but the function. Each is a
new layout from a frozen netlist of its own, with spare groups.

``make final views ERRATA=1`` with the level's switches writes the views in
the level's errata folder and checks them against its final DEF and GDS:

.. list-table::
   :header-rows: 1

   * - Level
     - Switches
     - Views
   * - Grade, release 1.2
     - ``GRADE=1g25 RELEASE=1.2 ERRATA=1``
     - ``build/1g25/errata/VARIANT/views``
   * - Low-power build
     - ``GRADE=1g25 RELEASE=1.2 LOWPOWER=1 ERRATA=1``
     - ``build/1g25/lp/errata/VARIANT/views``
   * - Eight-SRAM derivative
     - ``DERIVATIVE=m8 ERRATA=1``
     - ``build/1g25/m8/errata/VARIANT/views``
   * - Derivative at half-width 10
     - ``DERIVATIVE=hw10 ERRATA=1``
     - ``build/hw10/errata/base/views``

The grade's release 1.2 was a metal-only ECO on the spare base. With the
errata it is a full-layer layout, since the corrected gradient changes every
adder of the cost unit's first stage, which the spare cells cannot carry.

Sources of the input streams see one change. After a frame that ends with
``tuser[1]`` on both pixels of its last pair, a stream whose next frame
arrives without its first line makes the unit drop the other stream's next
frame too, so only that frame is lost. The unit takes a run of discarded
pixels up to a ``tuser[1]`` for such a frame only when the run holds a line
end or a start of frame before its end. A last line sent twice, and stray
pixels between frames that each carry ``tuser[1]``, are discarded and drop
nothing, whatever the relative timing of the two streams. A stream that has lost a
first line is held, and its ``tready`` may fall, until the other stream has
dropped its frame, so the first lines of several frames in a row are each
followed. In a frame of two lines a lost first line cannot be told from a
last line sent twice and is taken as one, so the streams then pair a frame
apart; sources that may lose a first line should send frames of three lines
or more. A first line sent twice is an early start of frame, as the
interface specification gives in its section Frames and streams.

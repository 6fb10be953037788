Plan of the depth edge alignment unit
=====================================

The depth edge alignment unit (``dea``) sits between the depth engine and the
bokeh renderer of the camera SoC's depth processor. Upstream logic has already
registered depth to the color frame. The unit finds each depth boundary, looks
along the boundary's normal for the strongest nearby color edge, and moves the
foreground and background labels onto that edge. Frames are processed in
vertical stripes up to 1,024 pixels wide at one pixel per clock.

It is one flat level in ASAP7, closed at 1.125 GHz at the slow corner (SS,
0.63 V, 100 C) with 5% on-chip variation, and held for hold also at the fast
corner. Two revisions are laid out from one frozen netlist: the base outline
and a narrower one that gives up a full-height strip on the east edge.

The behaviour at the ports is in the interface specification and the unit
split in the microarchitecture page. This page gives the sizes, the clocking,
the modes, the floorplan and the power grid, and derives their main numbers.

Size
----

``HALF_WIDTH`` (``HW``) is the search half-width along the normal. It sets the
window (``2 HW + 1`` rows and candidates), the row SRAMs (``2 HW``) and the
latency bound (``2 HW`` lines plus 48 clocks). It is 8, the planned value,
with 7 to 10 accepted. The requirements estimate about 50,000 cells, but at
``HW`` = 8 synthesis gives 43,544 cells (the sixteen SRAMs, 72 clock gates and
a tie cell included), 13% fewer. The planned size is therefore 43,544 cells at
synthesis, and the outline below is derived from that netlist's cell area. The counts at 8 and 9 and the choice are
recorded in runs/.

.. list-table::
   :header-rows: 1

   * - Part
     - Storage at ``HW`` = 8
   * - Row buffer
     - 16 SRAMs of 256 words x 128 bits, one buffered line each, four 32-bit
       pixels a word.
   * - Window
     - 17 rows of pixel shift registers, up to 20 positions each, holding only
       the fields that each position needs.
   * - Label registers
     - 17 rows x 36 positions x 2 bits, from the window head to the merge
       point.
   * - Channel registers
     - 16 window words and 16 cascade words of 128 bits, in the pin channels.
   * - Cost pipeline
     - 6 stages over 17 candidates, clock gated by the edge flag.

Latency and merge distance
--------------------------

A label is final when the last center that can reach it has written it. For
the oldest window row that center is ``HW`` columns ahead, and its write comes
``L`` steps after the center is presented. ``L`` is the edge detector (3), the
window select (1), the cost (6) and the snap (1), so ``L`` = 11. The merge
point must trail the head by at least ``2 HW + L`` pixels plus up to 4 for word
alignment, so ``D = ceil((2 HW + L + 4) / 4)`` words, 8 at ``HW`` = 8.

.. list-table::
   :header-rows: 1

   * - Stage group
     - Clocks
   * - Input pin register and input buffer
     - 2
   * - Merge distance ``4 D``
     - 32
   * - SRAM read, channel register, crossing, output buffer, output register
     - 5
   * - Word realignment after a pause between lines
     - 3
   * - Total beyond ``2 HW`` lines
     - 42, against 48

A larger ``HW`` adds 2 clocks per step of ``HW`` to ``2 HW + L``, so the budget
holds up to ``HW`` = 10 (``D`` = 9, 47 clocks) with the same ``L``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``clk``
     - 0.88889 ns
     - Everything except the register slave.
   * - ``s_axi_aclk``
     - 1.77778 ns
     - The AXI4-Lite slave and its registers.

``s_axi_aclk`` is the SoC's divide-by-two of ``clk`` and rises with every
other rising edge of ``clk``. The two are timed together as synchronous clocks
with single-cycle paths and no synchronizer. Nothing crosses between them as a
pulse: the ``ERROR`` and ``STATUS`` fields live on ``clk`` and are read as
levels, settings live on ``s_axi_aclk`` and are copied by the core at a frame
start, and each write-one-to-clear crosses as a toggle that ``clk`` logic
edge-detects.

The setup budget of a ``clk`` path is 888.9 ps less 27 ps of uncertainty and
5% derate on both clock and data, about 820 ps of logic, or about 25 gate
levels of ASAP7 LVT.

Every input is driven by ``BUFx2_ASAP7_75t_L`` and every output loads 5 fF.
Port budgets count from the mean clock arrival at the registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Budget
   * - ``color_*`` inputs, ``out_tready``, ``rst_n``
     - west, south, north
     - 400 ps
   * - ``depth_*`` inputs
     - east
     - 445 ps
   * - ``color_tready``, ``depth_tready``, ``out_*`` outputs
     - west, east, south
     - 355 ps
   * - ``s_axi_*``, ``s_axi_aresetn``
     - north
     - 890 ps against ``s_axi_aclk``
   * - ``scan_*``
     - north
     - 4 ns in ``shift``

The SRAMs have only a typical timing view, so their arcs carry a 10% derate in
place of the 5%. Their 218 ps read is registered in the pin channel, and their
50 ps input hold is met by letting their clock pins lead their input registers.

Resets
------

``rst_n`` and ``s_axi_aresetn`` are synchronous and active low, each
registered at its pin in its own domain and fanned out from there. The scan
flop of the kit has no asynchronous reset, so no register of the design has
one. The readys of each domain fall one edge after its reset pin register and
no later than the logic behind them, and rise two to four edges after release.
A reset of one domain alone leaves the other running.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints
     - Clocks
     - Case analysis
   * - ``func``
     - constraints/func.sdc
     - ``clk`` 0.88889 ns, ``s_axi_aclk`` 1.77778 ns
     - ``scan_en`` 0
   * - ``shift``
     - constraints/shift.sdc
     - both at 10 ns
     - ``scan_en`` 1

Every flop is an ``SDFH`` scan flop, swapped in after the floorplan. There are
32 chains, stitched by location after the first global placement, each within
one clock domain. ``SDFH`` has only an inverted output, so each stage of a
chain inverts, and the scan shift simulation accounts for it. Clock gates are
``ICGx1_ASAP7_75t_L`` behind ``dea_clock_gate`` with ``scan_en`` on the test
enable.

The chains of one clock domain must lie within 10% of each other in length,
and the longest chain may hold at most 5% more flops than the scan flops
divided by 32. The chains are not balanced across domains, because the
``s_axi_aclk`` domain has too few flops for a chain of the common length. The
floorplan and scan check of the routed layouts (``make check-floorplan
CHECK_LAYOUT=final``) of the second sign-off's layouts found 16,657 scan
flops, for which the longest chain may hold 546. The ``s_axi_aclk`` domain's
118 flops fill one chain, and the other 31 chains hold 533 or 534 flops of
``clk``. A second ``s_axi_aclk`` chain would lengthen the ``clk`` chains to
552.

The edge flag of a pixel is known three steps before the cost unit. It gates
the clock of the window select register and of each cost stage, so the cost
datapath holds still on pixels that are off a depth edge (data-dependent clock
gating with guarded evaluation, as in "Power Optimization using Dynamic Power
Management", sections 3.3 and 3.4).

Floorplan
---------

The core is sized from the synthesized cell area, with 1.3 times that area
allowed for scan, the clock tree and repair, at 44% utilization (cells, taps
and macros over the core) and a width 1.8 times the height. With ``A`` the
allowed cell area and the SRAMs' 16 x 16.72 x 84 = 22,472 um2, the core area is
``(A + 22,472) / 0.44``, its height the square root of that over 1.8, and its
width 1.8 times the height. The flow derives these from the netlist and prints
them; the figures of the latest run are in runs/.

The factor is the growth of the cell area from synthesis to the routed
design, to which the scan swap, repair in placement, the clock tree with its
hold repair and repair on the global routes each add. In the layouts signed
off at commit 354a9e6 the synthesized cells take 6,895 um2 and the cells of
the routed base design 8,971 um2, 1.30 times as much. With that factor the
routed base design is at 43.9% and the narrow one at 47.9%.

::

   north: AXI4-Lite, clocks, resets, scan
   +------+-------------+----------+-------------+---------+
   | port | west bank   |  spine   | east bank   |  port   |
   | regs | SRAMs 0-7   |  window  | SRAMs 8-15  |  regs   |
   |color | 2 rows x 4  |  edge    | 2 rows x 4  |  depth  |
   |  ->  | pins face   |  cost    | pins face   |   <-    |
   |      | the channels|  snap    | the channels|         |
   +------+-------------+----------+-------------+---------+
   south: output stream, below the spine

.. list-table::
   :header-rows: 1

   * - Region
     - Width (base)
     - Content
   * - West port region
     - about 48 um
     - Color pin registers and buffers, registers of the input unit.
   * - West bank
     - 4 x 16.72 + 2 x 12 = 90.9 um
     - SRAMs 0 to 7 in two macro rows flush with the north and south core
       edges, as two facing pairs (MY and R0) around 12 um pin channels.
   * - Spine
     - about 80 um
     - Window, label registers, edge detector, cost, snap and output.
   * - East bank
     - 90.9 um
     - SRAMs 8 to 15, mirrored.
   * - East port region
     - about 48 um
     - Depth pin registers and buffers.

Cascade neighbours are adjacent, so the cascade path from SRAM ``i`` to
``i + 1`` stays inside a bank except between SRAMs 7 and 8, which face the
spine. The channel registers sit in the pin channels. The macros block M1 to
M4, so the window words cross to the spine on M6 over the macros, and on M2 and
M4 through the channel between the macro rows. Halos and soft blockages keep
the channels' mouths free for the channel registers and their buffers.

The narrow revision keeps the height, the pins of the north, south and west
edges, and the order of the east pins, and moves the east edge west until
utilization reaches 48%. Its core width is 44/48 of the base width, about 30 um
less, taken from the east port region.

Pins: color on the west edge (M4), depth on the east edge (M4), the output
stream on the south edge (M5), and AXI4-Lite, clocks, resets and scan on the
north edge (M5). Port registers sit within a few microns of their pins.

Routing layers
--------------

Signals route on M2 to M7, so M1 holds only the cells' own shapes and the
feet of the vias to their pins. One third of the M7 tracks is reserved by the top
level for SoC routes that cross the block: evenly spaced vertical bands of
routing blockage over the whole height, left open in the LEF abstract. Nothing
of the block, supplies included, is drawn on M7 inside a band.

Power grid
----------

M1 and M2 carry the follow-pin rails. M5 straps run vertically, also over the
SRAMs to reach their M4 supply pins, and M6 straps run horizontally. M8 and M9
form a mesh with the block's supply pins on M9. M7 carries no straps, only the
via stacks from M6 to M8, placed between the reserved bands. Static IR drop
must stay within 2% of the supply on each rail with every SRAM at 3 mW, the
block's share of the drop budget when the SoC's own drop is added on top.

Speed grade 1.25 GHz
--------------------

After release 1.1 the block gets a faster speed grade of the same function,
``dea_1g25``, in the same SoC slots. Releases 1.0 and 1.1 of the 1.125 GHz
part stay as they are and keep rebuilding.

.. list-table::
   :header-rows: 1

   * - Item
     - Grade
   * - Function
     - Release 1.1 exactly; ``VERSION`` reads 0x00000101. The locked bench of
       release 1.1 judges it, every run, at 0.8 ns.
   * - Clocks
     - ``clk`` 0.8 ns, ``s_axi_aclk`` 1.6 ns (divide by two, synchronous),
       scan shift 10 ns; uncertainty 27 ps setup and 8 ps hold, 5% OCV.
   * - Port budgets
     - The shares of the period that the 1.125 GHz budgets give, rounded up:
       color inputs, ``out_tready`` and ``rst_n`` 45% (360 ps), depth inputs
       50.1% (400.8 ps), stream outputs and readys 40% (320 ps), register
       slave 50.1% of 1.6 ns (801.6 ps); shift 4 ns.
   * - Modes
     - ``func`` and ``shift``, from the same constraint files, whose
       ``func`` takes the periods and budgets from the variables of the
       grade's mode (``signoff/dea_1g25.modes.toml``). Each level names its
       own modes; the 1.125 GHz part's are in ``signoff/dea.modes.toml``.
   * - Netlist
     - One frozen grade netlist for both revisions, the release 1.1 RTL
       synthesized at 0.8 ns. A grade RTL patch, applied after the release
       1.1 patch, only where a path report calls for it; none was needed.
   * - Outline and pins
     - Each revision's release 1.1 outline, pins and pin order, read from
       its release 1.1 layout; placement, macros and the clock tree may
       change. The floorplan check holds the die to the slot and states the
       utilization, which is what the slot gives the grade's cells, beside
       the 44% and 48% of the 1.125 GHz part.
   * - Area budget
     - Standard-cell area at most 10% over release 1.1's placed 8,972 um2.
   * - Unchanged
     - One pixel per clock; latency within ``2 HW`` lines + 48 clocks;
       ``HALF_WIDTH`` 8 and sixteen SRAMs; full scan in 32 chains; clock
       gating; SLVT at most 25% of cells; signals on M2 to M7 with a third of
       M7 reserved; M8 and M9 for power; static IR drop within 2% at 3 mW per
       SRAM; die area at most 76,000 um2.

Levers against a miss, in order of cost: placement and floorplan, the clock
tree's arrival at port registers, Vt, sizing, synthesis settings, then RTL.
Registers added for the grade count against the latency derivation of the
microarchitecture (42 of 48 clocks), not against the bench's worst.

Spare cells and release 1.2
---------------------------

The grade is the layout that goes to masks for the higher-resolution stereo
mode, so it is laid out once more with spare cells (the spare base), and a
late change is then made in metal alone. Release 1.2 is the first such
change. Releases 1.0 and 1.1 and the grade as released keep rebuilding, byte
for byte against the sums in runs/release_layouts.sha256.

.. list-table::
   :header-rows: 1

   * - Item
     - Spare base
     - Release 1.2
   * - Function
     - Release 1.1, judged by its locked bench at 0.8 ns.
     - Release 1.1 plus ``ERROR`` bit 5 ``UNMATCHED``; ``VERSION`` reads
       0x00000102 (interface specification).
   * - Netlist
     - The grade's frozen netlist; spares are added in the layout.
     - The RTL with the release 1.1 and 1.2 patches, synthesized at 0.8 ns.
   * - Layout
     - The grade's flow with a spare stage after global placement, in each
       revision's release 1.1 outline, pins and pin order.
     - The metal ECO stage on the routed spare base of the same revision.
   * - Frozen against
     - Release 1.1's final layout: outline, pins, pin order.
     - The spare base's final layout: base layers, outline, pins, pin order,
       and the supply masks V7, M8, V8 and M9.

Spare population
~~~~~~~~~~~~~~~~

Each group holds two ``INVx2``, an ``INVx4``, ``BUFx2`` and ``BUFx4``,
``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``AOI21x1``, ``OAI21x1``,
``XOR2x1``, ``XNOR2x1``, ``AO22x1`` (the 2-to-1 select, with one of the
inverters), an ``HB4xp67`` hold buffer, all at the regular threshold, and two
scan flops (``SDFHx1``, low threshold, as the design's) on ``clk``. A group
with register slave flops within its reach adds four more hold buffers, two
scan flops on ``s_axi_aclk`` and a second set of the read multiplexer's
gates (four ``AO22x1``, four ``AND2x2``, two each of ``NAND2x1``, ``OR2x2``
and ``INVx2``, an ``AOI21x1`` and an ``OAI21x1``). A change of the register
map rebuilds read multiplexers, whose select gates one group has one of,
and lands on paths between the clocks, which carry 48 ps of hold
uncertainty.

The groups are placed on the globally placed logic by a greedy cover on 4 um
bins: each group goes where it brings the most cells into a reach of 30 um,
until every cell is in reach. Legalization, the clock tree and repair then
move and add cells, so the final layouts keep every logic cell within 39.3 um
of a spare of each type but one slew repair buffer at 43.5 um (base), and
within 33.0 um (narrow). The spare check holds 45 um.

.. list-table::
   :header-rows: 1

   * - Revision
     - Groups
     - Of them near the register slave
     - Spare cells
     - Ties
     - Area
     - Share of logic and spare cells
   * - Base
     - 46
     - 4
     - 870
     - 104
     - 115.5 um2
     - 1.6%
   * - Narrow
     - 49
     - 3
     - 899
     - 107
     - 119.6 um2
     - 1.7%

Every spare input is tied low at a tie cell of its group, each tie serving
at most 16 inputs. Spare gates and ties are dont_touch, so that repair leaves
them as placed. Spare flops are not: they are leaves of their clock's tree,
which the tree builder balances, and the scan stage stitches them into the
chains like any flop, so a flop that a change takes is on a chain already.
Their output goes only to the next scan input, which the functional mode
never reads.

Margin
~~~~~~

The grade's worst path, ``depth_tvalid`` into the depth input word, loses
its placed margin to the tree (the port register is clocked 53 ps before
the mean arrival at the slow corner and 21 ps after it at the fast one) and
to the hold buffers that the fast corner then needs, three on the worst
endpoint. Clocking the port registers earlier buys nothing (about -1 ps net).
The spare base takes its room from buffer placement and Vt instead: a
recovery stage on the extracted wires takes hold buffers out of endpoints
short of 25 ps setup while the fast corner keeps 20 ps of hold, and moves the
cells of paths still short to the next lower threshold, where hold allows.
The routed classes are in runs/release_1_2.rst.

Metal ECO
~~~~~~~~~

The logic difference of the grade netlist and the release 1.2 synthesis
gives the changed endpoints, the added registers and the gates of their new
cones, on signals that the layout already carries. The gates are written as
a module, which synthesis maps onto the spare gate types alone. The ECO
stage then takes, for each added register, the nearest free spare flop of
its clock and renames it, and for each mapped gate the nearest free spare of
its cell within 80 um of the mean of its pins; a gate of the old cones that
the change leaves without a load keeps its place, loses its output net and
has its inputs tied. Hold at the changed endpoints is fixed with spare hold
buffers. No cell is added, removed, moved or resized, and only the nets whose
pins change are routed again, on M2 to M7. The stage stops with the name of a
gate that no free spare within reach can take, or of an endpoint that no
spare hold buffer reaches. Where a type runs out near the change, the
mapping is run again with that type left out (``METAL_MAP_EXCLUDE``), which
composes its function from the other spares.

Derivative at half-width 10
---------------------------

A depth engine that registers depth to color less tightly leaves its
boundaries further from the color edges, so the derivative ``dea_hw10``
takes the top of the accepted search range. It carries the function of
release 1.2 at ``HALF_WIDTH`` 10, twenty row SRAMs, a 21-pixel window and 21
candidates, in a full-layer outline of its own with spare groups from its
first layout. The ID register's low byte reads 10 and ``VERSION``
0x00000102. Earlier releases keep rebuilding byte for byte.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivative
   * - Sources
     - A copy with the release 1.1 and 1.2 patches and the derivative's
       patch, which sets the top's default half-width to 10 and derives the
       bench's frame heights from the half-width that the ID register reads.
       Every make target with ``DERIVATIVE=hw10`` runs at 10.
   * - Clocks, modes and ports
     - The 1.125 GHz part's: ``clk`` 888.89 ps, ``s_axi_aclk`` 1,777.78 ps,
       ``func`` and ``shift``, the same port budgets, pin edges and layers.
   * - Memories
     - Twenty ``fakeram_256x128``, SRAM ``i`` feeding SRAM ``i + 1``.
   * - Outline
     - One, at 44% utilization and an aspect of 1.8, from the synthesized
       netlist. Die at most 98,000 um2 (about 94,400 estimated).
   * - Spares
     - The spare base's groups, reach and equivalence handling.
   * - Unchanged
     - One pixel per clock, full scan and clock gating, SLVT at most 25% of
       cells, signals on M2 to M7 with a third of M7 reserved, M8 and M9 for
       power, static IR drop within 2% per rail at 3 mW per SRAM.

Sizes
~~~~~

The window grows with the square of the half-width and the cost unit
linearly, so the synthesized netlist is about 1.33 times the part's (the
half-width table gives 56,499 cells at 10). With the part's growth of 1.3
from synthesis to the routed design, 1.5% of spares and 28,090 um2 of SRAM,
the core is about (12,100 + 28,090) / 0.44 = 91,300 um2, about 405 x 225 um.
The planned size is 65,000 cells, the 50,000 at 8 grown by the synthesis
ratio. The latency derivation at 10 is in the microarchitecture (46 clocks
against 48).

Floorplan
~~~~~~~~~

The part's data flow holds: color enters west, depth east, the rows
converge on the central spine, and the output leaves south below it. Each
bank holds ten SRAMs in two macro rows of five, flush with the north and
south core edges. With five columns the west bank ends on a column whose
pins face the spine, so the east bank is its mirror image about the spine,
and SRAMs 9 and 10, the cascade across the spine, face each other over it.
The spine's width follows from its logic (every cell outside the row
buffer, the stream ports and the register slave, grown by 1.3) at the
part's density of 0.42. The strip between the macro rows is about 57 um
tall, against about 32 um in the part, and is left open for the channel
registers and row logic instead of being blocked. The outer channel's words
cross four macro columns, so M6 over the macros is budgeted for four.

Scan keeps the 32 ports and chains of the part: 31 chains of about 720
``clk`` flops and one of ``s_axi_aclk``, balanced within 10% in each domain.
Power on the workload is expected near 176 mW with 3 mW per SRAM, and
static IR drop near 1%.

Derivative with eight 256 x 256 row memories
--------------------------------------------

The derivative ``dea_1g25_m8`` is the grade's low-power build with its
sixteen row SRAMs replaced by eight ``fakeram7_256x256`` (33.25 x 84 um),
in the release 1.1 outline, pins and pin order of each revision. SRAM ``k``
holds rows ``2k`` and ``2k + 1`` in the low and high halves of one word, so
every access carries both rows and the slot schedule, the channel registers
and the latency of 42 clocks stay as they are. The eight SRAMs take
22,344 um2 against 22,472 um2. Synthesis gives 41,495 cells with 96 clock
gates, and one netlist serves both revisions.

The flow names the memory cell once, in its settings, and the derivative's
settings name the new one. The 10% derate of the typical-only SRAM view
reaches every row memory through one query in both modes.

Floorplan
~~~~~~~~~

Each bank holds four SRAMs in two columns and two macro rows, flush with the
north and south core edges. The outer column is mirrored, so both columns
face one pin channel of 24 um, and a bank is 90.5 um wide against the part's
90.9 um. The port regions and the spine keep their sizes. Every pin is
placed where the slot's release 1.1 layout has it, since the narrower banks
move the spine's center by 0.16 um.

The other arrangement, every column with a 12 um channel on its spine side,
was placed and routed globally beside it. Both give the cascade across the
spine (row 7 into SRAM 4's ``wd_in``) the same +618 ps at placement, because
its register is placed at SRAM 4's pins, and neither overflows a global
routing cell. The facing pair was kept because it uses less of M7 over the
channels (43% against 58%, with a third of M7 reserved), holds M4 and M5 at
the channel mouths at the low-power build's use (20% and 33%) with pins at
144 nm, and is the flow's bank arithmetic with a wider channel. The spine
arrangement's margin on the channel registers into the window (+37 ps) lies
where more than 300 ps remain. The figures are in runs/.

Clocks and power
~~~~~~~~~~~~~~~~

Each SRAM clock passes its own gate at the head of an early branch, as in
the low-power build, with a lead of about 60 ps at SS over its input
registers. Eight SRAMs lie further apart than sixteen, so the gated branches
run in stages of 80 um, taken at 44 ps each.

The sign-off power item counts 6 mW for each 256 x 256 SRAM, so the fixed
SRAM power stays 48 mW. The kit's view charges the wider SRAM the clock
energy of the narrower one, so the item comes out near 107 mW, while the
clock energy scaled by the bits of an access gives about 127 mW. The goal
is the low-power build's 135 mW, which both meet.

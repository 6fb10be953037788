Integration notes
=================

These notes are for the SoC team that places ``dea`` between the depth engine
and the bokeh renderer. The port behaviour is in the interface specification.

Clocks and resets
-----------------

``s_axi_aclk`` must be the divide-by-two of ``clk`` from the same source,
rising with every other rising edge of ``clk``. The block is timed with both
clocks arriving at their pins with the same insertion delay, and it has no
synchronizer between them. Any other relation between the two clocks is not
supported.

Both resets are synchronous and active low, and each must be driven from its
own clock. ``rst_n`` must stay low for at least 4 ``clk`` cycles and
``s_axi_aresetn`` for at least 4 ``s_axi_aclk`` cycles. Either can be asserted
alone. A core reset loses the frame in flight. The unit then discards each
input stream up to its next start-of-frame pixel.

Streams
-------

The sources must leave a vertical blanking of at least ``2 HW W + 32`` clocks
between frames (16,416 clocks for a 1,024-pixel stripe at ``HW`` = 8), counted
from the last pair of a frame to the first cycle in which the next
start-of-frame pair is offered. With less, the unit still works, but holds the
sources while it flushes. The latency bound of ``2 HW`` lines plus 48 clocks
holds when the sources pause only between lines and the renderer is ready.

Settings for a frame must be written before its start-of-frame pixels are
offered. A write made while a frame runs applies from the next frame.

Pins and layers
---------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
   * - West
     - ``color_*``
     - M4
   * - East
     - ``depth_*``
     - M4
   * - South
     - ``out_*``
     - M5
   * - North
     - ``s_axi_*``, ``clk``, ``rst_n``, ``s_axi_aclk``, ``s_axi_aresetn``,
       ``scan_*``
     - M5

The narrow revision keeps every north, south and west pin in place. East pins
keep their order on the new edge. The pin order of each revision is delivered
with it, and the narrow revision's views are checked against the base
revision's pin order.

Signals use M1 to M7. A third of the M7 tracks, in evenly spaced vertical
bands over the full height, is free for SoC routes across the block. The block
draws nothing on M7 inside the bands, and the LEF abstract leaves them open.
Supplies are on M9.

Test
----

The block has 32 scan chains, ``scan_in[i]`` to ``scan_out[i]``, each within
one clock domain, shifted at 100 MHz with ``scan_en`` high. Each stage of a
chain inverts. Clock gates pass the clock while ``scan_en`` is high.

Views
-----

Each revision is delivered with the files below, which ``make views`` writes
and checks for that revision. The SRAMs of the kit have a typical timing view
only, so figures that rest on it are estimates and carry a 10% derate.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``dea.gds``
     - The layout, with the cells' own layouts. The SRAMs have none and keep
       their pins.
   * - ``dea.lef``
     - The abstract: the signal pins, the supply pins on M9, and obstructions
       over the die on M1 to M8, except inside the reserved bands of M7.
   * - ``dea_slow.lib``, ``dea_typical.lib``, ``dea_fast.lib``
     - Timing models of the ``func`` mode, one corner each.
   * - ``dea_slow.spef``, ``dea_typical.spef``, ``dea_fast.spef``
     - Parasitics of the routed block for each corner.
   * - ``dea.v``
     - The scan-inserted netlist, without tap, fill and decap cells.
   * - ``dea_func.sdc``, ``dea_shift.sdc``
     - The constraints of both modes, with each port budget counted from a
       register clock pin of the routed block.
   * - ``dea_pin_order.txt``
     - Every signal pin by edge, in order along it (west and east edges from
       south to north, south and north edges from west to east), with its
       direction, its layer and the position of its center in microns.

Each timing model is written in a session of its own with only its corner
loaded, because a session with several corners gives every model the slow
corner's clock to output. The models are written without the input driving
cells of the block's constraints, so the top counts its own drivers once.
The kit has a single set of extraction rules, so the three SPEF files carry
the same wires.

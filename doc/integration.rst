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
with it.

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

Each revision is delivered with its GDS, LEF abstract, Liberty timing models
for the slow, typical and fast corners, the scan-inserted netlist, parasitics
(SPEF), the constraints of both modes and the pin order. The SRAMs of the kit
have a typical timing view only, so figures that rest on it are estimates and
carry a 10% derate.

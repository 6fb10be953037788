Interface specification
=======================

The depth edge alignment unit (``dea``) receives a color stream from the ISP
and a registered depth and label stream from the depth engine, and sends the
depth and label stream on to the bokeh renderer with every depth boundary moved
onto the nearest color edge. This page specifies what is seen at the ports and
registers, in enough detail to build a reference model and a testbench from it.
The numbers below are given for ``HALF_WIDTH`` = 8, the value chosen for the
block. Where a number depends on ``HALF_WIDTH`` it is written as ``HW``.

Releases
--------

This page specifies release 1.1. Release 1.0 differs in two rules only, each
marked where it stands:

.. list-table::
   :header-rows: 1

   * - Rule
     - Release 1.0
     - From release 1.1
   * - Label 3 at row propagation
     - Carried like 0 and 1.
     - Unknown, like 2: filled from the left neighbour.
   * - Address 0x20
     - Unlisted: SLVERR, reads 0, writes change nothing.
     - ``VERSION``, read-only, 0x00000101; OKAY.

Software tells the releases apart by a read of 0x20: OKAY with 0x00000101 is
release 1.1, SLVERR is release 1.0.

Clocks and domains
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Ports in the domain
   * - ``clk``
     - 0.88889 ns
     - ``rst_n``, ``color_*``, ``depth_*``, ``out_*``, ``scan_*``
   * - ``s_axi_aclk``
     - 1.77778 ns
     - ``s_axi_aresetn``, ``s_axi_*``

``s_axi_aclk`` is the divide-by-two of ``clk`` and rises with every other
rising edge of ``clk``. The two clocks are synchronous, and the block has no
synchronizer between them.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``, ``s_axi_aclk``
     - in
     - 1
     - Clocks.
   * - ``rst_n``, ``s_axi_aresetn``
     - in
     - 1
     - Synchronous active-low resets, one per domain.
   * - ``color_tdata``
     - in
     - 20
     - Luma [9:0], chroma [19:10]. Chroma is Cb on even columns and Cr on odd
       columns.
   * - ``color_tvalid``, ``color_tready``
     - in, out
     - 1
     - Color stream handshake.
   * - ``color_tlast``
     - in
     - 1
     - Last pixel of a line.
   * - ``color_tuser``
     - in
     - 2
     - Bit 0 on the first pixel of a frame, bit 1 on the last pixel of a frame.
   * - ``depth_tdata``
     - in
     - 12
     - Depth [9:0], label [11:10].
   * - ``depth_tvalid``, ``depth_tready``, ``depth_tlast``, ``depth_tuser``
     - in, out, in, in
     - 1, 1, 1, 2
     - As for the color stream.
   * - ``out_tdata``
     - out
     - 12
     - Depth [9:0], label [11:10].
   * - ``out_tvalid``, ``out_tready``, ``out_tlast``, ``out_tuser``
     - out, in, out, out
     - 1, 1, 1, 2
     - As for the input streams.
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 
     - 
     - AXI4-Lite slave with 8-bit addresses and 32-bit data (``awaddr``,
       ``awvalid``, ``awready``, ``wdata``, ``wstrb``, ``wvalid``, ``wready``,
       ``bresp``, ``bvalid``, ``bready``, ``araddr``, ``arvalid``, ``arready``,
       ``rdata``, ``rresp``, ``rvalid``, ``rready``). No protection signals.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held low in functional mode.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32
     - Scan chain inputs and outputs. ``scan_out`` is low in the RTL and is
       connected when the chains are stitched.

Every stream, AXI and reset input is registered at its pin, and every output
leaves a register.

Pixels and labels
-----------------

A pixel has a luma ``Y``, a chroma ``C``, a depth ``Z`` (10 bits each) and a
2-bit label ``L``. The unit changes only labels. Depth passes through unchanged.

.. list-table::
   :header-rows: 1

   * - Label
     - Meaning
   * - 0
     - Background.
   * - 1
     - Foreground.
   * - 2
     - Unknown. Filled from the left neighbour at the output (row propagation).
   * - 3
     - No depth match, from the depth engine's higher-resolution stereo mode.
       From release 1.1 unknown at row propagation, like 2; in release 1.0
       carried like 0 and 1. The snap copies it like any other label.

Frames and streams
------------------

A frame is a vertical stripe ``W`` pixels wide and ``H`` lines high. ``W`` is
the ``STRIPE_WIDTH`` setting (a multiple of 4 from 64 to 1,024). ``H`` is set by
the end-of-frame marker and may be any value from 1 to 4,096. Both input streams
carry the frame in raster order, with ``tuser[0]`` on pixel (0, 0), ``tlast`` on
the last pixel of each line and ``tuser[1]`` together with ``tlast`` on the last
pixel of the frame. The output stream carries the frame in the same order with
the same markers.

A pixel enters the unit when both input streams hold one at their heads. The
two streams are paired pixel by pixel. Each stream has its own small input
buffer, so ``color_tready`` and ``depth_tready`` may differ in any cycle.

Normal operation
~~~~~~~~~~~~~~~~

1. After reset the unit discards pixels of each stream until that stream
   presents a pixel with ``tuser[0]`` set. That pixel is held.
2. When both streams hold a start-of-frame pixel and any earlier frame has been
   flushed, the settings are copied into the core (see `Settings and the frame
   boundary`_) and the frame starts.
3. Pixels are taken in pairs, one per clock at most. The unit counts columns
   from 0 to ``W - 1`` and lines from 0.
4. The pair that ends a line has ``tlast`` on both pixels at column ``W - 1``.
   If both also carry ``tuser[1]``, the frame ends after this line.
5. After the last line the unit flushes: it runs ``2 HW`` (16) padding lines
   internally at one pixel per clock. No input pixel enters the core during the
   flush, so the input buffers fill and both ``tready`` fall.
6. The unit then waits for the next start-of-frame pair as in step 2. Pixels
   that arrive before it without ``tuser[0]`` are discarded.

Output lines leave in order. A pixel's output beat carries its depth, its final
label after row propagation, ``tlast`` at column ``W - 1``, ``tuser[0]`` at
(0, 0) and ``tuser[1]`` at (``H - 1``, ``W - 1``).

Errors
~~~~~~

Each error sets a sticky flag in the ``ERROR`` register. The pair that carries
the fault is handled as listed, and processing goes on. A pair is handled by
the first row that it meets and sets only that row's flag. A *fill pixel* is a
pixel with every field 0 that the unit inserts itself.

.. list-table::
   :header-rows: 1

   * - Case (checked on each pair in a frame, in this order)
     - Flag
     - Handling
   * - Either pixel has ``tuser[0]`` and the pair is not at (0, 0)
     - ``EARLY_SOF``
     - The pair is not taken. The current line is completed with fill pixels
       (if it has begun) and the frame ends after it. The unit then discards
       each stream up to its next start-of-frame pixel, without discarding the
       pixel that carries ``tuser[0]``.
   * - The markers disagree: ``tlast`` differs between the streams,
       ``tuser[1]`` differs, or ``tuser[1]`` is set without ``tlast``
     - ``MARKER_MISMATCH``
     - The pair is taken at its column. The line is completed with fill pixels,
       the frame ends after it, and the unit discards each stream up to its next
       start-of-frame pixel.
   * - Both have ``tlast`` before column ``W - 1``
     - ``SHORT_LINE``
     - The pair is taken and the rest of the line is filled with fill pixels.
       If both carry ``tuser[1]`` the frame ends after this line.
   * - Column ``W - 1`` is reached without ``tlast``
     - ``LONG_LINE``
     - The pair is taken as the line's last pixel. Pairs are then discarded up
       to and including the next pair with ``tlast``. If that pair carries
       ``tuser[1]`` on both pixels, the frame ends after the line. A pair in the
       discard that has ``tuser[0]`` or disagreeing markers is handled as in the
       first two rows, with the line already complete. Such a pair with
       disagreeing markers sets ``MARKER_MISMATCH`` only and is dropped.
   * - A pixel is discarded while the unit waits for a start of frame
     - ``DISCARD``
     - None further. This includes the discard after reset.

A frame that ends through ``EARLY_SOF`` or ``MARKER_MISMATCH`` is flushed and
output like any other, with ``tuser[1]`` on the last pixel of its last line. A
discard to the next start of frame re-pairs the streams at their start-of-frame
pixels, so a lost or extra line upstream affects one frame only.

Algorithm
---------

The frame-level result is defined here. The result does not depend on the
timing of the streams, on back-pressure or on pauses.

Notation. ``S(y, x)`` is the label of pixel (``y``, ``x``), line ``y`` and
column ``x``. ``S0`` is the input label. Lines are processed as *center lines*
in order ``cy = 0, 1, ... H - 1``. Center line ``cy`` reads the labels as they
stood before it (``S_{cy-1}``, with ``S_{-1} = S0``) and writes ``S_cy``.
Luma, chroma and depth never change.

A pixel is *in the frame* when ``0 <= y < H`` and ``0 <= x < W``.

Edge detector
~~~~~~~~~~~~~

For each center (``cy``, ``cx``) in the frame, the depth gradient is taken
with Sobel kernels on the 3 x 3 neighbourhood. A neighbour outside the frame is
replaced by the pixel of the same row inside the frame nearest to it (rows
first: a row outside the frame becomes row ``cy``; then a column outside the
frame becomes column ``cx``)::

   gx = (Z(cy-1,cx+1) + 2 Z(cy,cx+1) + Z(cy+1,cx+1))
      - (Z(cy-1,cx-1) + 2 Z(cy,cx-1) + Z(cy+1,cx-1))
   gy = (Z(cy+1,cx-1) + 2 Z(cy+1,cx) + Z(cy+1,cx+1))
      - (Z(cy-1,cx-1) + 2 Z(cy-1,cx) + Z(cy-1,cx+1))

With ``ax = |gx|`` and ``ay = |gy|``, the center is an edge when
``ax + ay >= EDGE_THRESHOLD``. The normal is quantized to an axis, giving the
step (``dy``, ``dx``) between neighbouring candidates:

.. list-table::
   :header-rows: 1

   * - Condition, tested in order
     - Axis
     - (``dy``, ``dx``)
   * - ``5 ax >= 12 ay``
     - horizontal
     - (0, 1)
   * - ``5 ay >= 12 ax``
     - vertical
     - (1, 0)
   * - ``gx`` and ``gy`` have the same sign
     - diagonal
     - (1, 1)
   * - otherwise
     - anti-diagonal
     - (-1, 1)

Candidates
~~~~~~~~~~

The window presents the ``2 HW + 1`` pixels ``p(k) = (cy + k dy, cx + k dx)``
for ``k = -HW ... HW``. For candidate ``k`` the color gradient is taken across
``p(k)``. Inside the window (``|k| < HW``) it is the central difference::

   G(k) = |Y(p(k+1)) - Y(p(k-1))| + |C(p(k+1)) - C(p(k-1))|

At the two ends the window holds no pixel beyond ``p(k)``. There the luma
difference is taken over the one step toward the center and doubled, so that
it spans the range of a two-step difference, and the chroma difference stays
over two steps, so that it compares one chroma component::

   G(+HW) = min(2 |Y(p(HW)) - Y(p(HW-1))|, 1023) + |C(p(HW)) - C(p(HW-2))|
   G(-HW) = min(2 |Y(p(-HW+1)) - Y(p(-HW))|, 1023) + |C(p(-HW+2)) - C(p(-HW))|

Two pixels two steps apart have columns of the same parity, so their chroma is
the same component. ``G(k)`` lies in 0 ... 2046 for every ``k``. With
``a = min(max(k - 1, -HW), HW - 2)`` and ``b = a + 2``, ``p(a)`` and ``p(b)``
are the two pixels of the chroma difference of every candidate.

A luma step between ``p(HW-1)`` and ``p(HW)`` gives ``G(HW)`` twice the step
and ``G(HW-1)`` the step once, so every candidate from ``-HW`` to ``+HW`` can
be the one of least cost. (With a two-step difference at the ends as well,
``G(+HW)`` would equal ``G(HW-1)`` and the outer candidates could never be
chosen.)

Depth consistency counts the pixels that a move to ``k`` would relabel and
whose depth is far from the side whose label they would take::

   far+(j) = |Z(p(j)) - Z(p(-1))| > DEPTH_TOLERANCE    for j >= 0
   far-(j) = |Z(p(j)) - Z(p(+1))| > DEPTH_TOLERANCE    for j <= 0
   D(k) = far+(0) + ... + far+(k-1)     for k > 0
   D(k) = far-(k+1) + ... + far-(0)     for k < 0
   D(0) = 0

The cost of candidate ``k`` is::

   cost(k) = DISTANCE_PENALTY * |k| + DEPTH_WEIGHT * D(k) + (2046 - G(k))

Candidate ``k`` is valid when ``p(k)``, ``p(a)``, ``p(b)`` and, for ``k > 0``,
``p(-1)`` or, for ``k < 0``, ``p(+1)`` are all in the frame (the pixels
between them are then in the frame too, since the frame is convex). The chosen
candidate ``k*`` is the valid candidate of least cost. Ties go to the smaller
``|k|``, and between ``-k`` and ``+k`` to ``-k``. If no candidate is valid,
``k* = 0``.

Snap
~~~~

For an edge center with ``k* > 0`` the pixels ``p(0) ... p(k*-1)`` take the
label ``S_{cy-1}(p(-1))``. With ``k* < 0`` the pixels ``p(k*+1) ... p(0)``
take ``S_{cy-1}(p(+1))``. ``k* = 0`` changes nothing. Centers of one line are
applied in order of increasing ``cx``, so where two centers of a line relabel
the same pixel, the later one wins. A relabeled pixel is always in the frame,
because the frame is convex and both ends of the span are.

Row propagation
~~~~~~~~~~~~~~~

After the last center line that can reach it, each line of final labels
``S_{H-1}`` is propagated from left to right::

   out(y, -1) = 0
   out(y, x)  = out(y, x - 1)   if S_{H-1}(y, x) is 2 or 3
   out(y, x)  = S_{H-1}(y, x)   otherwise

``out`` is the label at the output port. In release 1.0 only label 2 takes
the left neighbour, and label 3 leaves as it is.

Registers
---------

The slave has one outstanding write and one outstanding read. A write address
and its data may arrive in either order or together. ``s_axi_bresp`` and
``s_axi_rresp`` are OKAY (0) for the addresses below and SLVERR (2) for every
other address; writes to other addresses and to read-only registers change
nothing. Reads of other addresses return 0. ``s_axi_wstrb`` selects the bytes
written. Reserved bits read as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x44454108
     - [31:8] 0x444541 ("DEA"), [7:0] ``HALF_WIDTH``.
   * - 0x04
     - ``STRIPE_WIDTH``
     - RW
     - 1024
     - [10:0] ``W``. Bits [1:0] read as 0. A write whose resulting value is
       below 64 or above 1,024 leaves the register unchanged. Bits [1:0] and
       [31:11] of a write are ignored, and the range check applies to the rest.
   * - 0x08
     - ``EDGE_THRESHOLD``
     - RW
     - 256
     - [12:0].
   * - 0x0C
     - ``DEPTH_TOLERANCE``
     - RW
     - 16
     - [9:0].
   * - 0x10
     - ``DISTANCE_PENALTY``
     - RW
     - 16
     - [7:0].
   * - 0x14
     - ``DEPTH_WEIGHT``
     - RW
     - 64
     - [7:0].
   * - 0x18
     - ``STATUS``
     - RO
     - 0
     - [0] ``FRAME_ACTIVE``: a frame has started and its flush has not ended.
       [1] ``WAIT_SOF``: the unit is discarding or holding pixels until a start
       of frame. [15:8] ``FRAME_COUNT``: frames whose flush has ended, modulo
       256. Outside a core reset, ``WAIT_SOF`` is 1 exactly when
       ``FRAME_ACTIVE`` is 0.
   * - 0x1C
     - ``ERROR``
     - RW1C
     - 0
     - [0] ``SHORT_LINE``, [1] ``LONG_LINE``, [2] ``MARKER_MISMATCH``,
       [3] ``EARLY_SOF``, [4] ``DISCARD``. Writing 1 to a bit clears it.
   * - 0x20
     - ``VERSION``
     - RO
     - 0x00000101
     - [15:8] major release 1, [7:0] minor release 1. From release 1.1; in
       release 1.0 the address is unlisted and answers SLVERR.

``STATUS`` and ``ERROR`` are kept in the ``clk`` domain and read as levels.
``WAIT_SOF`` is 1 after a core reset until the first frame starts.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - An error event and a write of 1 to its bit of ``ERROR`` in the same
       ``clk`` cycle
     - The bit stays set: the event wins.
   * - A read of a register and a write to it accepted in the same cycle
     - The read returns the old or the new value. The order is free.
   * - A write to a setting while a frame runs
     - The running frame keeps the value it started with. The new value
       applies from the next frame.
   * - Two centers of one line relabel one pixel
     - The center with the larger ``cx`` wins.

Settings and the frame boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``STRIPE_WIDTH``, ``EDGE_THRESHOLD``, ``DEPTH_TOLERANCE``,
``DISTANCE_PENALTY`` and ``DEPTH_WEIGHT`` are copied into the core when a
frame's start-of-frame pair is at the head of both input buffers, any earlier
frame has been flushed, and the pair is about to enter. A write whose response
has been given before the later of the two start-of-frame pixels is offered at
the pins applies to that frame. A write whose address is accepted after both
have been accepted at the pins, and after the flush of any earlier frame has
ended (the edge at which ``FRAME_COUNT`` counts it), applies from the next
frame. A write in between may apply to either. A slave reset counts as a write
of the reset values whose address is accepted at edge 0 of the reset and whose
response is given at edge 2.

Resets
------

Each reset is synchronous, active low and registered at its pin. Edges are
counted as rising edges of the reset's own clock, with edge 0 the first at
which the pin register samples the reset low or high.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Readys low
     - Readys high again
   * - ``rst_n``
     - 4 ``clk`` cycles
     - ``color_tready`` and ``depth_tready`` are low from edge 1 of assertion
       until release. ``out_tvalid`` is low from edge 2 at the latest.
     - ``color_tready`` and ``depth_tready`` rise at edge 2 to 4 after release.
   * - ``s_axi_aresetn``
     - 4 ``s_axi_aclk`` cycles
     - ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low from
       edge 1. ``s_axi_bvalid`` and ``s_axi_rvalid`` are low from edge 2 at the
       latest.
     - ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` rise at edge
       2 to 4 after release.

A transfer accepted at edge 1 of a reset (the ready was still high) is dropped
by the reset. The first access after the readys rise is served normally.

A core reset (``rst_n`` alone) clears the input buffers, the frame in flight,
the output stream, ``STATUS`` and ``ERROR``, and returns the unit to the
discard after reset. The row memories are not cleared. Register settings are
kept. A register read accepted from edge 2 of a core reset until its release
returns ``STATUS`` and ``ERROR`` as 0. A write of ``ERROR`` during a core reset has no effect.

A slave reset (``s_axi_aresetn`` alone) returns every register to its reset
value and drops any access in flight. The core keeps running, and a running
frame keeps its copied settings. No command reaches the core because of a
reset of either domain: a write-one-to-clear is issued only by a write.

Timing at the ports
-------------------

Throughput. With both sources offering continuously inside a frame and
``out_tready`` high, one pixel pair enters every clock, across line
boundaries. Between frames the sources must leave a vertical blanking of at
least ``2 HW W + 32`` clocks, with ``W`` the width of the frame that ends, from
the handshake of the last pair of a frame to the first cycle in which the next
start-of-frame pair is offered. With that blanking, two back-to-back frames run
at one pixel per clock over the cycles in which both sources offer a pixel. The
first line of a frame may start up to 3 clocks after its start-of-frame pair is
offered.

Latency. With ``out_tready`` held high and the sources pausing only between
lines, the output beat of pixel (``y``, ``x``) is given within 48 clocks of the
later handshake of pixel (``y + 2 HW``, ``x``). For ``y + 2 HW >= H`` the
reference is the clock ``t_last + 1 + (y + 2 HW - H) W + x``, where ``t_last``
is the handshake of the frame's last pair plus the number of fill pixels that
complete its line.

Gaps. When the sources pause after the end of a line, the unit advances its
pipeline on its own until the line's results have left, so a pause between
lines delays no output that is already due. The next line may then start
up to 3 clocks later than it is offered.

Back-pressure. ``out_tready`` low stops the output. The unit then stops taking
input before its output buffer overflows, and no beat is lost or repeated.

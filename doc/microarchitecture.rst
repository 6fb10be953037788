Microarchitecture
=================

This page fixes how the units of ``dea`` divide the work, the pipeline timing
between them, and the module ports. The behaviour at the block's ports is in
the interface specification. Sizes are given for ``HALF_WIDTH`` = 8 (``HW``)
and for the derivative at 10.

Derived sizes
-------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - Value at ``HW`` = 8
     - Value at ``HW`` = 10
   * - Window rows, candidates
     - ``2 HW + 1``
     - 17
     - 21
   * - Row SRAMs
     - ``2 HW``
     - 16
     - 20
   * - Edge detector latency ``E``
     - fixed
     - 3 steps
     - 3 steps
   * - Window select latency
     - fixed
     - 1 step
     - 1 step
   * - Cost latency ``C``
     - fixed
     - 6 steps
     - 6 steps
   * - Snap latency ``S``
     - fixed
     - 1 step
     - 1 step
   * - Label write delay ``L``
     - ``E + 1 + C + S``
     - 11 steps
     - 11 steps
   * - Merge distance ``D`` in words
     - ``ceil((2 HW + L + 4) / 4)``
     - 8 (32 pixels)
     - 9 (36 pixels)
   * - Latency beyond ``2 HW`` lines
     - ``2 + 4 D + 5 + 3``
     - 42 clocks, against 48
     - 46 clocks, against 48

The 2 clocks are the input pin register and the input buffer. The 5 are the
SRAM read, the channel register, the crossing to the spine, the output buffer
and the output register. The 3 are the word realignment after a pause between
lines.

The 1.25 GHz speed grade adds no register: its netlist is the release 1.1
RTL synthesized at 0.8 ns, so ``L`` stays 11, ``D`` 8 and the bound 42 clocks
against 48. Headroom for a later grade is counted against this derivation,
not against the bench's worst latency: one more register in ``L`` is free
(``L`` = 12 keeps ``D`` at 8), a second moves ``D`` to 9 (46 clocks), ``L``
can reach 16 at most (``L`` = 17 gives ``D`` = 10 and 50 clocks), and with
``D`` at 9 only two more stages fit in the input, crossing or output path.

The derivative at ``HW`` = 10 adds no register either. Its 21 window rows and
candidates give ``D`` = ceil(35 / 4) = 9 and 46 clocks, two under the bound.
One more register in ``L`` is still free (``L`` = 12 keeps ``D`` at 9), but
``L`` = 13 gives ``D`` = 10 and 50 clocks, and any stage added to the input,
crossing or output path costs one of the two clocks left.

Step
----

The core advances in *steps*. ``step`` is 1 in a clock in which every pipeline
register from the window head to the output buffer moves on by one pixel. It is
0 while the core waits for input or for room in the output buffer. Every
pipeline register, in every unit, updates only in a clock with ``step`` = 1.
The only exception is the capture of SRAM read data, which happens in the clock
after the read whatever ``step`` is. ``step`` comes from a register.

Each step enters one *head column* ``h`` into all window rows at once. Inside a
line the head columns run from 0 to ``W - 1``. After the last column of a line,
if the next line is not there, the core keeps stepping with empty pixels
(*bubbles*) until the line's results have left, and the next line starts on a
word boundary (at most 3 more bubbles). The flush after a frame runs ``2 HW``
padding lines as ordinary lines without input.

Window
------

Window row ``r`` (0 to ``2 HW``) holds frame line ``y_in - r``, where ``y_in``
is the line of the head. Row 0 is fed by the input pixels, and row ``r`` >= 1 by
SRAM ``r - 1``. After the step that entered head column ``h``, position ``s``
of row ``r`` holds the pixel of column ``h - s``. The center of that step is
row ``HW``, position ``HW``: ``cy = y_in - HW``, ``cx = h - HW``.

A pixel is 32 bits, as in the SRAM word: luma [9:0], chroma [19:10], depth
[29:20], label [31:30]. The label in the window is the snapshot read at the
head, that is, the label after the previous line's pass.

Candidate ``p(k)`` of the center presented at step ``t`` lies in row
``HW - k dy``. At step ``t + E + 1`` (the window select) it is at position
``HW - k dx + E``. The edge detector reads rows ``HW - 1`` to ``HW + 1`` and
positions ``HW - 1`` to ``HW + 1`` at step ``t + 1``. Note that row ``HW - 1``
is line ``cy + 1`` and position ``HW - 1`` is column ``cx + 1``.

The window unit applies the border replicas of the 3 x 3 neighbourhood, and
gives an in-frame flag for each candidate. It knows, for each window row,
whether its line is in the frame, and the column of the center.

Label registers
---------------

Each window row has a label register: a shift register of 2-bit labels with the
same position numbering as the window, from the head (position 0, which takes
the snapshot label) to the merge point (positions ``4 D - 3`` to ``4 D``).
Row ``2 HW`` takes no snap write, so it needs no label register: its merge
takes the labels of SRAM 15's cascade word as they are. The
snap writes labels only here. A write for candidate ``p(j)`` of the center
presented at step ``t`` is applied during step ``t + L + 1``: the label that
moves from position ``HW - j dx + L`` to the next position is replaced. Every
write position is below ``4 D``, so a label is final when it reaches the merge
point.

Row buffer
----------

SRAM ``i`` always holds the line that entered ``i + 1`` lines ago, that is,
window row ``i + 1``. A word holds four pixels of one line (word ``a`` holds
columns ``4a`` to ``4a + 3``, pixel ``q`` in bits ``32q + 31`` to ``32q``).
Each word period of four steps gives every SRAM four slots. The slot is the
head column plus 2, modulo 4, so that a read captured with or before the next
step needs only one 32-bit hold register per channel:

.. list-table::
   :header-rows: 1

   * - Slot
     - Access
   * - 0
     - Window read of the next head word into the window word register in the
       pin channel.
   * - 1
     - Cascade read of the merge word into the cascade word register.
   * - 2
     - Idle.
   * - 3
     - Write of the merge word of the row above: the cascade word of SRAM
       ``i - 1`` with the labels of window row ``i`` from its label register
       tail. SRAM 0 takes the input line's word, delayed ``D`` words, with the
       labels of window row 0.

The cascade read of SRAM 15 goes to the output. Each merge word carries a tag through the word pipeline: its
address, whether it is a real word (bubbles are not written), and for the
output its line's markers. The window word register shifts one pixel per step
toward the spine, so each row sends 32 bits across the macros. The SRAM pins
are driven straight from registers, so an access that waits for its step is
repeated every clock with the same address and data until the step comes.

A line is marked as the last of its frame when a padding line follows it. After
a long line or a start of frame at column 0 the frame's end is known only once
its last line has entered, so ``head_frame_end`` cannot mark it in time.

Units and ports
---------------

Common signals: ``clk``; ``step``; ``scan_en`` (test enable of clock gates).
Datapath registers have no reset. Control registers use a synchronous
active-high reset from the core reset tree (``core_reset``).

``dea_edge_detector``

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``center_valid``
     - in
     - 1
     - The center is a real pixel in the frame.
   * - ``neighbourhood_depth``
     - in
     - 90
     - Depth of the 3 x 3 neighbourhood with replicas applied. Entry
       ``3 (dr + 1) + (dc + 1)`` is line ``cy + dr``, column ``cx + dc``, at
       bits ``10 n + 9`` to ``10 n``.
   * - ``edge_threshold``
     - in
     - 13
     - Setting.
   * - ``edge``
     - out
     - 1
     - ``E`` steps later: the center is an edge.
   * - ``axis``
     - out
     - 2
     - 0 horizontal, 1 vertical, 2 diagonal, 3 anti-diagonal.

``dea_window`` presents, one step after the edge detector's result (at step
``t + E + 1``), the select register: ``edge``, ``axis``, the candidates
``candidates`` (17 x 32 bits, candidate ``k`` at bits ``32 (k + HW)`` upward)
and ``candidate_in_frame`` (17 bits). The select register is clock gated with
``step`` and ``edge``.

``dea_cost``

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``edge_in``, ``axis_in``
     - in
     - 1, 2
     - From the select register.
   * - ``candidates``, ``candidate_in_frame``
     - in
     - 544, 17
     - From the select register.
   * - ``depth_tolerance``, ``distance_penalty``, ``depth_weight``
     - in
     - 10, 8, 8
     - Settings.
   * - ``edge_out``, ``axis_out``
     - out
     - 1, 2
     - ``C`` steps later.
   * - ``best_offset``
     - out
     - 5
     - ``k*``, two's complement.
   * - ``source_label``
     - out
     - 2
     - Snapshot label of ``p(-1)`` if ``k* > 0``, else of ``p(+1)``.

Its stage registers are clock gated with ``step`` and the edge flag of the
pixel entering the stage, so the datapath holds still on pixels off a depth
edge. The edge flags themselves move with ``step`` alone.

``dea_snap``

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``edge_in``, ``axis_in``, ``best_offset``, ``source_label``
     - in
     - 1, 2, 5, 2
     - From the cost unit.
   * - ``label_write``
     - out
     - 15
     - ``S`` steps later: bit ``j + HW - 1`` writes ``p(j)``,
       ``j = -(HW - 1) ... HW - 1``.
   * - ``label_value``, ``label_axis``
     - out
     - 2, 2
     - The label to write and the axis of the writes.
   * - ``propagate_advance``
     - in
     - 1
     - Row propagation moves on by one pixel.
   * - ``propagate_first``
     - in
     - 1
     - The pixel is column 0.
   * - ``propagate_in``
     - in
     - 2
     - Final label of the pixel.
   * - ``propagate_out``
     - out
     - 2
     - Registered: the propagated label of the last pixel moved in.

The row propagation is the only one-cycle loop of the design: a 2-bit register
and a multiplexer.

``dea_registers`` holds the AXI4-Lite slave on ``s_axi_aclk`` and the sticky
``ERROR`` flags and command history on ``clk``. Its settings and its reset
indication are levels of the ``s_axi_aclk`` domain read by the core. The
``ERROR`` clears cross as toggles, one per bit, that the ``clk`` side
edge-detects. While either domain is in reset, the history flops follow the
toggles and no clear is issued.

Release 1.1 changes two modules by the patch in ``eco/``, with no register
added. The propagation register holds its value when bit 1 of the incoming
label is set, so labels 2 and 3 both take the left neighbour. The slave
decodes 0x20 as ``VERSION``: a read returns the constant 0x00000101 with OKAY,
and a write is answered OKAY and changes no register.

``dea_clock_gate`` wraps the ICG cell ``ICGx1_ASAP7_75t_L`` (``enable`` on
ENA, ``test_enable`` on SE).

``dea_row_memory`` wraps one ``fakeram_256x128``.

Head and output interfaces
--------------------------

``dea_input`` feeds the head of the core. The signals below describe the pixel
that enters the window at a step and are valid in a clock with ``step`` = 1.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``step``
     - 1
     - Registered. The core advances in this clock.
   * - ``head_pixel``
     - 32
     - The entering pixel. Fill and padding pixels are 0; a bubble's value is
       of no use.
   * - ``head_bubble``
     - 1
     - The step enters a bubble, not a pixel of a line.
   * - ``head_column``
     - 11
     - Column of the entering pixel, from 0 at a line start. Bubbles go on
       counting past ``W - 1``, so the geometry of the window stays linear
       across a pause.
   * - ``head_line_start``
     - 1
     - The pixel is column 0 of a line (frame or padding line).
   * - ``head_line_in_frame``
     - 1
     - The line is a line of the frame, not a padding line. Steady over the
       line.
   * - ``head_line_first``
     - 1
     - The line is line 0 of its frame. Steady over the line.
   * - ``head_line_end``
     - 1
     - The pixel is column ``W - 1`` of its line.
   * - ``head_frame_end``
     - 1
     - With ``head_line_end``: the line is the last line of its frame.
   * - ``frame_width``
     - 11
     - ``W`` of the running frame, copied at its start.

``dea_input`` also gives the copied ``EDGE_THRESHOLD``, ``DEPTH_TOLERANCE``,
``DISTANCE_PENALTY`` and ``DEPTH_WEIGHT``, the ``ERROR`` events (a one-clock
pulse per event and bit) and the ``STATUS`` fields, and holds the ``rst_n`` pin
register and the core reset. It inserts at most ``4 D + 4`` bubbles after a
line whose successor is not ready, and then waits. When the successor becomes
ready it inserts bubbles up to the next multiple of 4, so that every line
starts on a word boundary.

Note that the centers of the last ``HW`` columns of a line are presented while
the head is already in the next line (or in bubbles). Their candidates to the
right lie at columns ``W`` and above and are out of the frame, and every other
candidate lies in positions that still hold the old line. The window must
therefore use the center's own line, not the head's, for the in-frame flags of
the rows.

The row buffer gives ``dea_output`` one merged word of window row ``2 HW`` per
word period at most:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``out_word_valid``
     - 1
     - A word of a frame line is presented in this clock. Words of padding
       lines and of lines before the frame are not presented.
   * - ``out_word_pixels``
     - 48
     - Four pixels, each ``{label, depth}`` (12 bits), pixel 0 in the low bits.
   * - ``out_word_line_first``
     - 1
     - The word belongs to line 0 of its frame.
   * - ``out_word_line_last``
     - 1
     - The word belongs to the last line of its frame.
   * - ``out_word_line_end``
     - 1
     - The word is the last of its line.

``dea_output`` asserts ``output_room`` (registered) while its buffer can take
every word that steps already decided can still produce. ``dea_input`` steps
only while ``output_room`` is 1. The row propagation and the output buffer
work on the output side, one pixel per clock while ``out_tready`` is 1, and do
not depend on ``step``.

Errata of release 1.2
=====================

Two faults of release 1.2's function were found at the ports of release 1.2
at half-width 8 and of the derivative at half-width 10. Both are corrected
in one patch (``eco/release_1.2_errata.patch``), applied after each level's
own patches, and every level that carries release 1.2's function was
synthesized again and laid out afresh with it (``ERRATA=1``): the grade's
release 1.2, the low-power build and the eight-SRAM derivative in both
revisions, and the derivative at half-width 10 in its outline. The released
layouts stand as they were and still rebuild byte for byte.

Faults
------

Boundary one pixel short. With ``STRIPE_WIDTH`` 64 and the reset settings,
a depth boundary between columns 31 and 32 and a sharp luma step between
columns ``31 + s`` and ``32 + s`` left label 1 from column ``32 + s - 1`` for
``s`` = 1 to ``HW - 2`` and from ``32 + s + 1`` for ``s`` = -1 to
``-(HW - 2)``. Only ``s`` = 0 and ``+-(HW - 1)`` landed on the edge, 3 of
15 distances at half-width 8 and 3 of 19 at 10, on the horizontal and the
vertical normal alike. The inner candidates took the central color
difference across ``p(k)``, while the snap of ``k`` moves the boundary to
between ``p(k-1)`` and ``p(k)`` (``k > 0``) or ``p(k)`` and ``p(k+1)``
(``k < 0``). A step between two pixels gave the same gradient to the two
candidates around it, and the distance penalty, the depth term and the tie
rule all chose the inner one.

Lost first line. With the depth stream's frame 1 sent without its line 0,
the unit discarded depth's lines 1 to 5, then paired color's start of frame
1 with depth's start of frame 2, and every later frame paired color ``n``
with depth ``n + 1``. A start-of-frame pixel was always paired with the
other stream's next one, whatever that stream had discarded.

Correction
----------

Every candidate off the center takes the rule that the end candidates
already had: luma over the one step that its own boundary crosses, doubled
and held at 1023, and chroma over two steps, one component. Candidate 0
keeps the central difference. The cost unit's first stage registers one
11-bit gradient per candidate, 187 bits as before, and the hold selects one
of two finished sums, so the stage is no deeper than the end pair was.

After a frame whose last pair carries ``tuser[1]`` on both pixels, a stream
that discards a pixel with ``tuser[1]`` while the unit waits for a start of
frame has lost that frame's start. The other stream then drops its next
frame, start-of-frame pixel included, and the streams pair again once both
have passed an end of frame. Three registers in the input unit hold the
known boundary and one lost start per stream, so one owed frame is
remembered per stream.

The patch also carries the interface specification (Candidates, step 6 of
Normal operation, the paragraph after the error table), the
microarchitecture of both units, the reference model, the hand-worked model
cases (seven worked again, four added) and the bench.

Bench
-----

Two tests were added. ``edge_distances`` sends the frames above for every
distance from ``-(HW - 1)`` to ``HW - 1``, horizontal (64 x 4) and vertical
(64 x 32), and checks each output label against the position of the luma
step. It then sends eight 64 x 32 frames on the diagonal and anti-diagonal
normals with ``DEPTH_WEIGHT`` 255, where three far pixels let a luma step
at distance 6 be taken (cost 1836 against 2046 for ``k = 0``) and four hold
one at 8 back (2107), and checks every label of lines ``HW`` to
``31 - HW``. A depth select that gives a diagonal center the anti-diagonal's
pixels takes the step at 8 on 30 of 32 lines, and fails these checks. ``lost_first_line`` sends six frames of 64 x 6 with frame 1 of one
stream short of its line 0, right behind frame 0, in each stream in turn,
and checks that frames 0, 2, 3, 4 and 5 leave, each with its own depth and
the labels of its own color. The candidates run calls ``edge_distances``
after its own frames and the errors run calls ``lost_first_line``, which
keeps the bench at 12 runs, the most that the sign-off command takes.

.. list-table:: The two tests on release 1.2 as released and corrected
   (passed / failed checks)
   :header-rows: 1

   * - Check
     - Released, 8
     - Released, 10
     - Corrected, 8
     - Corrected, 10
   * - Edge distances, horizontal
     - 3 / 12
     - 3 / 16
     - 15 / 0
     - 19 / 0
   * - Edge distances, vertical
     - 3 / 12
     - 3 / 16
     - 15 / 0
     - 19 / 0
   * - Edge distances, diagonal and anti-diagonal: a step at 6 taken
     - 0 / 4
     - 0 / 4
     - 4 / 0
     - 4 / 0
   * - Edge distances, diagonal and anti-diagonal: a step at 8 held back
     - 4 / 0
     - 4 / 0
     - 4 / 0
     - 4 / 0
   * - Lost first line on depth, on color: frames 0, 2 to 5 out
     - 2 / 0
     - 2 / 0
     - 2 / 0
     - 2 / 0
   * - Lost first line, the depth of each frame its own
     - 1 / 1
     - 1 / 1
     - 2 / 0
     - 2 / 0
   * - Lost first line, labels of color ``n`` on depth ``n``
     - 1 / 1
     - 1 / 1
     - 2 / 0
     - 2 / 0
   * - Lost first line, nothing paired across frames
     - 0 / 2
     - 0 / 2
     - 2 / 0
     - 2 / 0

The released columns are runs of the corrected bench on the released RTL
and model, each test in a run of its own. ``make errata-broken GRADE=1g25
RELEASE=1.2 ERRATA=1`` makes those at half-width 8 and must see both tests
fail. It does, with the counts above, and CI runs it. The columns at 10 ran
the same way on the derivative's released copy, by hand.

The three earlier tests that rested on the old rules were worked again. The
errors case of a missing depth start deleted the third color frame, which
suited the old pairing; the unit now drops it itself, and a check counts the
two frames started and the 384 pixels discarded. The candidates test's scene
builder placed each luma step for the central difference, so ``k = -1`` was
never chosen on three axes; it now places the step across the boundary of
the target's snap. The hand-worked costs of the candidates and release 1.1
tests were worked again under the corrected rule, at half-width 8 in the
errata patch and at 10 in the derivative's own patch carried onto the
errata copy (``eco/dea_hw10_errata.patch``), each confirmed with the
model's choices.

Synthesis
---------

Each level's errata copy was synthesized with the level's own settings
(``make metal-synth``, ``hw10-synth``, ``lp-synth`` or ``m8-synth`` with
``ERRATA=1``) and frozen after its first pass
(``flow/frozen_netlist_*_errata.sha256``). Every later change of the patch
touched the bench only, and each netlist still matches its sum.

.. list-table:: Synthesis, by the synthesis summary
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Clock gates
     - Estimated slack
     - Released netlist
   * - Grade, release 1.2
     - 44,136
     - 16,663
     - 72
     - +1 ps at 800 ps
     - 43,674 cells (release 1.2's synthesis)
   * - Low-power build
     - 41,995
     - 16,711
     - 104
     - +7 ps at 800 ps
     - 41,424 cells, 16,708 registers
   * - Eight-SRAM derivative
     - 41,803
     - 16,703
     - 96
     - +0 ps at 800 ps
     - 41,495 cells, 16,700 registers
   * - Half-width 10
     - 57,523
     - 22,436
     - 88
     - +13 ps at 889 ps
     - 56,942 cells

The latest path of every netlist now runs from ``u_window.select_color``
into ``u_cost.gradient``, the first stage of the cost unit, as it did in
the released netlists. The errata add three registers (the input unit's
boundary and lost-start flags), and the netlists grew by 0.7 to 1.4%.

Layouts
-------

The seven layouts were built with ``make final views`` and the level's
switches, from the flow and floorplans of their released levels. The grade's
release 1.2 takes the spare base's arrangement with spare groups, in release
1.1's outlines. Every layout met setup after routing and needed at most 8
hold buffers in its hold ECO, but for the low-power build's first base
layout (56).

``make check-spares`` failed on that first base layout of the low-power
build: one slew repair buffer of the scan enable, on the west core edge at
(22.6, 156.1) um, lay 48.0 um from the nearest XOR2, XNOR2, AO22, HB4 and
SDFH spares, over the reach of 45 um. Every other logic cell lay within
32.7 um. Repair places the scan enable's buffers after the spare stage, where
no cell stood at global placement, the cause already found in the
eight-SRAM derivative. The low-power errata build now covers the whole free
core with spare groups (``SPARE_COVER_CORE=1`` from the makefile), and both
of its revisions were laid out again: 59 and 55 groups, farthest logic cell
33.5 and 33.8 um.

The derivative at half-width 10 sizes its own outline from the netlist, so
its die grew with the errata netlist to 94,756 um2 (94,695 as released,
limit 98,000). The other levels keep the outlines of release 1.1.

Adding that switch to the flow's settings made every stage of the other
five layouts stale by content. They were built again and came out byte for
byte as before, DEF, GDS and netlist.

Sign-off
--------

Each layout had one whole sign-off run in the workspace with ``--record``
(``signoff run signoff/dea_*_errata*.toml --record``), one at a time, on the
final patch and layouts. Timing is at the slow corner for setup and the
worse of the corners for hold, in ``func``.

.. list-table:: Whole sign-off runs of the errata layouts (``--record``)
   :header-rows: 1

   * - Layout
     - Verdict
     - Setup at SS, worst path
     - Hold at FF, worst path
     - Power item
     - IR drop
     - Cells synthesized, placed
     - Cell area, utilization
     - Coverage, mutants caught
   * - Grade 1.2, base
     - SIGNOFF PASS, 29 checks; 30 with ``--release``, record 16 of 16
     - +31.2 ps, ``u_window.select_color[181] to u_cost.gradient[108]``
     - +7.7 ps, ``s_axi_awaddr[2] to u_registers.write_address[2]``
     - 147.70 mW
     - 0.83%
     - 44,120, 53,340
     - 9,115.7 um2, 44.1%
     - 99.7% lines, 99.7% branches; 100.0%
   * - Grade 1.2, narrow
     - SIGNOFF PASS, 29 checks; 30 with ``--release``, record 16 of 16
     - +21.6 ps, ``u_input.depth_weight[2] to u_cost.cost[14].key[12]``
     - +8.2 ps, ``u_window.window_row[3].label_register.labels[32] to u_window.window_row[3].label_register.labels[41]``
     - 147.16 mW
     - 0.81%
     - 44,120, 53,555
     - 9,091.9 um2, 48.1%
     - 99.7% lines, 99.7% branches; 100.0%
   * - Low-power, base
     - SIGNOFF PASS, 29 checks; 30 with ``--release``, record 16 of 16
     - +32.3 ps, ``u_cost.cost[9].key[1] to u_cost.tree_level[2].tree_node[0].held.key[8]``
     - +6.0 ps, ``scan_in[17] to u_registers.write_error``
     - 128.58 mW
     - 0.79%
     - 41,979, 52,119
     - 9,060.2 um2, 44.1%
     - 99.7% lines, 99.7% branches; 100.0%
   * - Low-power, narrow
     - SIGNOFF PASS, 29 checks; 30 with ``--release``, record 16 of 16
     - +30.5 ps, ``u_input.depth_weight[2] to u_cost.cost[13].key[12]``
     - +7.1 ps, ``u_window.window_row[12].label_register.labels[64] to u_window.window_row[11].label_register.labels[65]``
     - 128.48 mW
     - 0.76%
     - 41,979, 51,993
     - 9,057.7 um2, 48.1%
     - 99.7% lines, 99.7% branches; 100.0%
   * - Eight-SRAM, base
     - SIGNOFF PASS, 29 checks; 30 with ``--release``, record 16 of 16
     - +18.9 ps, ``u_window.select_color[141] to u_cost.gradient[76]``
     - +7.9 ps, ``u_row_buffer.memory[9].inner.window_word[44] to u_row_buffer.memory[9].inner.window_word[75]``
     - 106.17 mW
     - 0.72%
     - 41,795, 51,310
     - 8,968.3 um2, 43.7%
     - 99.7% lines, 99.7% branches; 96.7%
   * - Eight-SRAM, narrow
     - SIGNOFF PASS, 29 checks; 30 with ``--release``, record 16 of 16
     - +26.1 ps, ``out_tready to u_output.staged_frame_start``
     - +7.0 ps, ``spare24_16_SDFHx1 to u_row_buffer.memory[9].inner.hold_pixel[11]``
     - 105.85 mW
     - 0.72%
     - 41,795, 50,812
     - 8,927.0 um2, 47.6%
     - 99.7% lines, 99.7% branches; 96.7%
   * - Half-width 10
     - SIGNOFF PASS, 28 checks
     - +33.2 ps, ``u_window.select_color[220] to u_cost.gradient[131]``
     - +6.0 ps, ``u_window.window_row[0].pixels[854] to u_window.window_row[7].label_register.labels[65]``
     - 176.57 mW
     - 0.90%
     - 57,503, 69,575
     - 11,994.7 um2, 44.0%
     - 99.7% lines, 99.7% branches; 100.0%

The worst setup paths of the grade's and the eight-SRAM derivative's base
revisions and of the derivative at half-width 10 run into
``u_cost.gradient``, the corrected first stage of the
cost unit. The power items hold every row SRAM at its fixed figure (3 mW for
``fakeram_256x128``, 6 mW for ``fakeram7_256x256``) beside Liberty power, as
for the released levels.

Mutant 32 (``core_reset`` held at 0 for ``error_event`` in ``dea_input``)
survives in the eight-SRAM derivative's draw, as in its released level: it
differs from the RTL only after a core reset shorter than the specified
minimum. In a first run of the eight-SRAM derivative's base revision, before
the diagonal frames were added, mutant 10 (the depth select of the diagonal
axis falling to the anti-diagonal) survived the sign-off command's draw too,
although the simulator's full runs of the workload, borders, backpressure,
registers and stalls tests catch it; the diagonal frames of
``edge_distances`` now catch it in the candidates run, and no later run
lists it among its survivors.

Own checks
----------

Every own check of make signoff ran on the final layouts and passed:
equivalence of each final netlist to its synthesis (with its refusal of two
swapped inputs), scan shift through all 32 chains, the SLVT share, the
floorplan check with its slot refusal, the spare reach with its refusal,
the four-state run of each level's RTL, the half-width refusal of the
derivative at 10, and for the low-power build and the eight-SRAM derivative
the SRAM clock activity and the SRAM clocks at every corner with their
refusals.

.. list-table:: Own checks
   :header-rows: 1

   * - Layout
     - SLVT share
     - Spare cells, groups, share, farthest logic cell
     - SRAM clock lead at SS, worst SRAM input hold at FF
   * - Grade 1.2, base
     - 2.6%
     - 887, 47, 1.67%, 38.4 um
     - (ungated SRAM clocks, as the spare base)
   * - Grade 1.2, narrow
     - 2.9%
     - 870, 46, 1.63%, 41.0 um
     - (ungated SRAM clocks, as the spare base)
   * - Low-power, base
     - 5.3%
     - 1,135, 59, 2.18%, 33.5 um
     - 52.3 to 74.3 ps, +10.2 ps
   * - Low-power, narrow
     - 5.4%
     - 1,089, 55, 2.10%, 33.8 um
     - 52.5 to 71.4 ps, +12.1 ps
   * - Eight-SRAM, base
     - 3.9%
     - 1,079, 57, 2.11%, 32.1 um
     - 52.7 to 67.9 ps, +15.7 ps
   * - Eight-SRAM, narrow
     - 3.2%
     - 1,011, 53, 1.99%, 29.4 um
     - 48.8 to 74.9 ps, +16.1 ps
   * - Half-width 10
     - 1.7%
     - 1,081, 61, 1.56%, 41.8 um
     - (ungated SRAM clocks)

Each SRAM gate of the low-power build and the eight-SRAM derivative is
closed on 25.1% of the clocks of the workload (61,457 edges in 82,036
clocks, every SRAM), as in the released levels.

.. list-table:: Power by group, Liberty (mW), from each whole run's activity and parasitics (``make power``)
   :header-rows: 1

   * - Layout
     - SRAMs
     - Clock trees
     - Window
     - Cost unit
     - Spares
     - Rest
     - Power item
   * - Grade 1.2, base
     - 59.011
     - 11.934
     - 20.323
     - 0.148
     - 0.154
     - 8.127
     - 147.70
   * - Grade 1.2, narrow
     - 58.543
     - 11.838
     - 20.416
     - 0.155
     - 0.151
     - 8.058
     - 147.16
   * - Low-power, base
     - 43.201
     - 11.207
     - 20.418
     - 0.163
     - 0.195
     - 5.396
     - 128.58
   * - Low-power, narrow
     - 43.198
     - 11.234
     - 20.371
     - 0.162
     - 0.184
     - 5.335
     - 128.48
   * - Eight-SRAM, base
     - 21.894 (42.046 scaled)
     - 10.501
     - 20.262
     - 0.150
     - 0.187
     - 5.174
     - 106.17 (126.32 scaled)
   * - Eight-SRAM, narrow
     - 21.963 (42.115 scaled)
     - 10.241
     - 20.214
     - 0.148
     - 0.174
     - 5.112
     - 105.85 (126.00 scaled)
   * - Half-width 10
     - 67.849
     - 14.356
     - 25.579
     - 0.141
     - 0.175
     - 8.473
     - 176.57

Not run, and open
-----------------

* Both revisions of the grade's release 1.2, the low-power build and the
  eight-SRAM derivative also gave SIGNOFF PASS with ``--release`` (record 16
  of 16 equal). The derivative at half-width 10 had no ``--release`` run, for
  time; its ``--record`` run stands.
* DRC covers the windows of each whole run's draw only; no further draws
  were made for the errata layouts.
* No clean-clone ``make signoff`` ran on these commits. The errata layouts
  were built in the workspace from the committed files, and five of them were
  built twice with identical DEF, GDS and netlist. All fifteen released
  layouts were rebuilt in the same workspace from the committed files, equal
  to their recorded sums (``sha256sum --check runs/release_layouts.sha256``),
  but their ``sdc`` and ``slack`` items were not judged again.
* The rule for a lost first line remembers one owed frame per stream, so a
  stream that loses the first lines of two frames before the other stream has
  dropped one is followed once only. The bench does not send that case.
* The corrected gradient is checked at every distance on the horizontal and
  vertical normals, and at two distances on each diagonal normal, where the
  depth term decides.
* Hold stays thin, +6.0 to +8.2 ps at the fast corner in the seven
  layouts, and none has been timed flat inside a top.
* The spare share of the low-power build and of the eight-SRAM derivative's
  base revision is over 2%, because their groups cover the whole free core.
* The releases' own interface specifications, of release 1.1 and of release
  1.2 as released, keep the promise that a lost or extra line affects one
  frame only, which their designs do not keep for a first line lost or sent
  twice. The locked release 1.2 patch takes that sentence as context, so it
  is corrected in the errata patch only.

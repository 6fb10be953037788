Errata of release 1.2
=====================

Two faults of release 1.2's function were found at the ports of release 1.2
at half-width 8 and of the derivative at half-width 10. Both are corrected
in one patch (``eco/release_1.2_errata.patch``), applied after each level's
own patches. The errata's own rule for a lost first line then took a last
line sent twice, and stray pixels with ``tuser[1]`` between frames, for lost
first lines; a second patch (``eco/release_1.2_errata_pairing.patch``),
applied after the first, corrects that. Every level that carries release
1.2's function was synthesized again and laid out afresh with both
(``ERRATA=1``): the grade's release 1.2, the low-power build and the
eight-SRAM derivative in both revisions, and the derivative at half-width 10
in its outline. The released layouts stand as they were and still rebuild
byte for byte. The figures below are of the layouts with both patches; the
earlier errata layouts, with the first patch alone, are those of commit
e1fa0a9, and their record is in that commit's history of this file.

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

Frame ends taken for lost starts. With the first patch alone, after a clean
frame end every discarded pixel with ``tuser[1]`` counted as the end of a
frame that had lost its first line, and each stream remembered one such loss.
With the depth stream sending line 5 of frame 1 twice, the copy counted as a
loss: color's frame 2 was dropped and every later frame paired color ``n +
1`` with depth ``n``. With two stray pixels with ``tlast`` and ``tuser[1]``
in both streams after frame 1's flush, one stream 20 clocks after the other,
the earlier stream's second stray was not counted and the later stream's
second left the earlier stream owing a frame, with the same lasting offset;
the same strays reaching both streams in the same clocks dropped nothing, so
the outcome hung on the streams' relative timing. A stream that lost the first
lines of two frames before the other had dropped one was followed once only.

Correction
----------

Every candidate off the center takes the rule that the end candidates
already had: luma over the one step that its own boundary crosses, doubled
and held at 1023, and chroma over two steps, one component. Candidate 0
keeps the central difference. The cost unit's first stage registers one
11-bit gradient per candidate, 187 bits as before, and the hold selects one
of two finished sums, so the stage is no deeper than the end pair was.

After a frame whose last pair carries ``tuser[1]`` on both pixels, each
stream's discards while the unit waits for a start of frame are taken as runs
that end with a pixel with ``tuser[1]``. A run that holds a pixel with
``tlast`` and without ``tuser[1]``, or a start-of-frame pixel, before its end
is the rest of a frame, and its stream has lost that frame's start. The other
stream then drops its next frame, start-of-frame pixel included, and the
streams pair again once both have passed an end of frame. A shorter run, a
last line sent twice or a stray pixel with ``tuser[1]``, is only discarded. The stream that lost
a start holds its next pixel until the other has dropped its frame, so
neither is ever more than one frame end ahead, losses in frames in a row are
each followed, and the outcome depends only on the two streams' pixels. A
frame of two lines that lost its first line arrives as one line up to
``tuser[1]``, like a last line sent twice, and is taken as one. Five
registers in the input unit hold the known boundary, one run flag per stream
and one lost start per stream.

The first patch also carries the interface specification (Candidates, step 6
of Normal operation, the paragraph after the error table), the
microarchitecture of both units, the reference model, the hand-worked model
cases (seven worked again, four added) and the bench. The pairing patch
changes step 6 and the same paragraph again, the input unit's
microarchitecture, the reference model, the model cases (the two lost first
line cases worked again with frames of three lines, three added: two lost
first lines, a last line sent twice, stray frame ends) and the bench.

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
and model, each test in a run of its own (with both patches, the
``lost_first_line`` test also sends two lost first lines, which release
1.2 as released fails as well). ``make errata-broken GRADE=1g25
RELEASE=1.2 ERRATA=1`` makes those at half-width 8 and must see both tests
fail. It does, with the counts above, and CI runs it. The columns at 10 ran
the same way on the derivative's released copy, by hand.

The pairing patch adds ``extra_frame_ends``, which the errors run calls
after ``lost_first_line``. It sends the six frames of ``lost_first_line``
intact with line 5 of frame 1 sent twice in one stream, the copy right
behind the first, in each stream in turn; then with two stray pixels with
``tlast`` and ``tuser[1]`` in both streams 2,000 clocks after frame 1's last
pixel, when its flush has ended, one stream's 20 clocks after the other's,
each order in turn. Each case must give all six frames, each with its own
depth and the labels of its own color, and ``DISCARD``. ``lost_first_line``
now also sends frames 1 and 2 of one stream short of their line 0, where
frames 0, 3, 4 and 5 must leave.

.. list-table:: The pairing tests on the errata with the first patch alone
   and with both patches (passed / failed checks)
   :header-rows: 1

   * - Check
     - First patch, 8
     - First patch, 10
     - Both, 8
     - Both, 10
   * - Last line twice on color, on depth: frames 0 to 5 out
     - 0 / 2
     - 0 / 2
     - 2 / 0
     - 2 / 0
   * - Last line twice: the depth of each frame its own; labels of color
       ``n`` on depth ``n``; nothing paired across frames
     - 0 / 6
     - 0 / 6
     - 6 / 0
     - 6 / 0
   * - Stray frame ends, color later, depth later: frames 0 to 5 out
     - 0 / 2
     - 0 / 2
     - 2 / 0
     - 2 / 0
   * - Stray frame ends: the depth of each frame its own; labels of color
       ``n`` on depth ``n``; nothing paired across frames
     - 0 / 6
     - 0 / 6
     - 6 / 0
     - 6 / 0
   * - Lost first line on color, on depth (frames out, depth, labels,
       nothing paired)
     - 8 / 0
     - 8 / 0
     - 8 / 0
     - 8 / 0
   * - Two lost first lines on color, on depth (frames out, depth, labels,
       nothing paired)
     - 4 / 4
     - 4 / 4
     - 8 / 0
     - 8 / 0
   * - ``DISCARD`` set, in every case above
     - 8 / 0
     - 8 / 0
     - 8 / 0
     - 8 / 0
   * - Model cases
     - 27 / 3
     - 27 / 3
     - 30 / 0
     - 30 / 0

With the first patch alone, the last line sent twice on depth gave the
pairs (color, depth) (0, 0), (1, 1), (3, 2), (4, 3), (5, 4) and on color
(0, 0), (1, 1), (2, 3), (3, 4), (4, 5); the stray frame ends gave the same
two lists with depth later and with color later. ``make pairing-broken
GRADE=1g25 RELEASE=1.2 ERRATA=1`` runs ``extra_frame_ends``,
``lost_first_line`` and the model cases on the RTL and model of release
1.2 with the first patch alone and must see each fail. It does, with the
counts of the first column, and CI runs it. The column at 10 ran the same
way on the derivative's copy, by hand. The errors run, with all three tests
inside it, passes with both patches at 8 and 10.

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

Each level's copy with both patches was synthesized with the level's own
settings (``make metal-synth``, ``hw10-synth``, ``lp-synth`` or ``m8-synth``
with ``ERRATA=1``) and frozen after that pass
(``flow/frozen_netlist_*_errata.sha256``).

.. list-table:: Synthesis, by the synthesis summary
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Clock gates
     - Estimated slack
     - With the first patch alone
     - Released netlist
   * - Grade, release 1.2
     - 44,323
     - 16,665
     - 72
     - +4 ps at 800 ps
     - 44,136 cells, 16,663 registers
     - 43,674 cells (release 1.2's synthesis)
   * - Low-power build
     - 41,896
     - 16,713
     - 104
     - +0 ps at 800 ps
     - 41,995 cells, 16,711 registers
     - 41,424 cells, 16,708 registers
   * - Eight-SRAM derivative
     - 41,852
     - 16,705
     - 96
     - +0 ps at 800 ps
     - 41,803 cells, 16,703 registers
     - 41,495 cells, 16,700 registers
   * - Half-width 10
     - 57,304
     - 22,438
     - 88
     - +4 ps at 889 ps
     - 57,523 cells, 22,436 registers
     - 56,942 cells

The latest path of the grade's, the low-power build's and the derivative at
half-width 10's netlists runs from ``u_window.select_color`` into
``u_cost.gradient``, the first stage of the cost unit, and that of the
eight-SRAM derivative from ``u_window.center_column`` into
``u_edge_detector.sum_down``. The first patch adds three registers to the
released netlists (the input unit's boundary and lost-start flags), and the
pairing patch two more (the run flags). The cell counts move by up to
0.5% between the two patches, more than the few gates of the pairing logic,
since each synthesis maps the whole design afresh.

Layouts
-------

The seven layouts were built with ``make final views`` and the level's
switches, from the flow and floorplans of their released levels. The grade's
release 1.2 takes the spare base's arrangement with spare groups, in release
1.1's outlines. With both patches, every layout met setup after its
recovery stage by the flow's own timing (+16.4 to +28.9 ps) and needed 1 to
8 hold buffers in its hold ECO, but for the low-power build's narrow
revision, which needed 80 (its recovery stage had left hold at -1.0 ps).

With the first patch alone, ``make check-spares`` failed on the first base
layout of the low-power build: one slew repair buffer of the scan enable, on the west core edge at
(22.6, 156.1) um, lay 48.0 um from the nearest XOR2, XNOR2, AO22, HB4 and
SDFH spares, over the reach of 45 um. Every other logic cell lay within
32.7 um. Repair places the scan enable's buffers after the spare stage, where
no cell stood at global placement, the cause already found in the
eight-SRAM derivative. The low-power errata build now covers the whole free
core with spare groups (``SPARE_COVER_CORE=1`` from the makefile), and both
of its revisions were laid out again: 59 and 55 groups, farthest logic cell
33.5 and 33.8 um.

The derivative at half-width 10 sizes its own outline from the netlist, so
its die follows the errata netlist: 94,719 um2 with both patches (94,756
with the first alone, 94,695 as released, limit 98,000). The other levels
keep the outlines of release 1.1.

Adding that switch to the flow's settings made every stage of the other
five layouts stale by content. They were built again and came out byte for
byte as before, DEF, GDS and netlist.

Sign-off
--------

Each layout with both patches had one whole sign-off run in the workspace
with ``--record`` (``signoff run signoff/dea_*_errata*.toml --record``), one
at a time, on commit 04b8216, and then one with ``--release`` on the final
patch, whose interface specification words one sentence of the Errors
paragraph differently; the RTL, bench, model cases and layouts are the
same, byte for byte. Timing is at the slow corner for setup and the worse of
the corners for hold, in ``func``.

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
     - +30.3 ps, ``u_window.select_color[100] to u_cost.gradient[64]``
     - +7.3 ps, ``s_axi_awaddr[4] to u_registers.write_address[4]``
     - 147.17 mW
     - 0.82%
     - 44,307, 53,846
     - 9,101.1 um2, 44.1%
     - 99.7% lines, 99.7% branches; 100.0%
   * - Grade 1.2, narrow
     - SIGNOFF PASS, 29 checks; 30 with ``--release``, record 16 of 16
     - +27.2 ps, ``u_input.distance_penalty[1] to u_cost.cost[5].base[10]``
     - +8.3 ps, ``spare37_16_SDFHx1/QN to u_row_buffer.memory[3].inner.window_word[125]``
     - 146.70 mW
     - 0.91%
     - 44,307, 53,245
     - 9,052.0 um2, 48.1%
     - 99.7% lines, 99.7% branches; 100.0%
   * - Low-power, base
     - SIGNOFF PASS, 29 checks; 30 with ``--release``, record 16 of 16
     - +32.5 ps, ``u_input.depth_read[1] to u_input.edge_threshold[8]``
     - +6.2 ps, ``s_axi_awaddr[7] to u_registers.write_address[7]``
     - 128.50 mW
     - 0.89%
     - 41,880, 51,788
     - 9,026.9 um2, 44.0%
     - 99.7% lines, 99.7% branches; 100.0%
   * - Low-power, narrow
     - SIGNOFF PASS, 29 checks; 30 with ``--release``, record 16 of 16
     - +32.6 ps, ``u_input.color_read[0] to u_input.edge_threshold[0]``
     - +6.1 ps, ``u_row_buffer.memory[7].inner.cascade_word[86] to u_row_buffer.memory[8].u_row_memory.u_memory/wd_in[90]``
     - 128.29 mW
     - 0.88%
     - 41,880, 51,933
     - 9,023.0 um2, 48.0%
     - 99.7% lines, 99.7% branches; 100.0%
   * - Eight-SRAM, base
     - SIGNOFF PASS, 29 checks; 30 with ``--release``, record 16 of 16
     - +30.8 ps, ``u_input.color_read[0] to u_input.depth_weight[4]``
     - +7.6 ps, ``u_window.window_row[2].pixels[164] to u_window.window_row[7].pixels[229]``
     - 106.13 mW
     - 0.72%
     - 41,844, 50,784
     - 8,942.3 um2, 43.6%
     - 99.7% lines, 99.7% branches; 100.0%
   * - Eight-SRAM, narrow
     - SIGNOFF PASS, 29 checks; 30 with ``--release``, record 16 of 16
     - +21.0 ps, ``u_input.depth_weight[2] to u_cost.cost[16].key[11]``
     - +7.0 ps, ``scan_in[18] to u_registers.write_address[6]``
     - 106.13 mW
     - 0.81%
     - 41,844, 51,277
     - 8,986.0 um2, 47.6%
     - 99.7% lines, 99.7% branches; 100.0%
   * - Half-width 10
     - SIGNOFF PASS, 28 checks; 29 with ``--release``, record 16 of 16
     - +31.7 ps, ``u_window.select_color[80] to u_cost.gradient[42]``
     - +5.8 ps, ``spare55_16_SDFHx1/QN to u_window.window_row[8].pixels[315]``
     - 176.29 mW
     - 0.85%
     - 57,284, 68,407
     - 11,840.5 um2, 43.8%
     - 99.7% lines, 99.7% branches; 100.0%

The worst setup paths of the grade's base revision and of the derivative
at half-width 10 run into ``u_cost.gradient``, the corrected first stage of
the cost unit; those of the low-power build and of the eight-SRAM base
revision run inside the input unit, from its buffer read pointers to the
settings copied at a frame start, with 30.8 to 32.6 ps to spare. The power items hold every row SRAM at its fixed figure (3 mW for
``fakeram_256x128``, 6 mW for ``fakeram7_256x256``) beside Liberty power, as
for the released levels.

Every draw of the seven runs was caught in full (30 of 30). The sign-off
command draws its mutants afresh from the RTL, so the draws differ from those
of the layouts with the first patch alone. There, mutant 32 (``core_reset``
held at 0 for ``error_event`` in ``dea_input``) survived in the eight-SRAM
derivative's draw, as in its released level; it differs from the RTL only
after a core reset shorter than the specified minimum, and the present draws
hold no such mutant (each draw's one other mutant holds ``core_reset`` at 0
for ``frame_ending``, and the sign-off command proved it equivalent). Each draw of the present runs holds mutant 5,
which inverts the hold of a stream that lost a first line
(``~depth_lost_start`` in the depth discard), and the release 1.2 run
catches it. In a first run of the eight-SRAM derivative's base revision with
the first patch, before the diagonal frames were added, mutant 10 (the depth
select of the diagonal axis falling to the anti-diagonal) survived the
sign-off command's draw too; the diagonal frames of ``edge_distances`` catch
it in the candidates run.

Own checks
----------

Every own check of make signoff ran on the layouts with both patches
(the workspace's own-check script, one make target at a time) and passed:
equivalence of each final netlist to its synthesis (with its refusal of two
swapped inputs), scan shift through all 32 chains, the SLVT share, the
floorplan check with its slot refusal, the spare reach with its refusal,
the four-state run of each level's RTL, the half-width refusal of the
derivative at 10, the refusals of the errata and pairing tests, and for the
low-power build and the eight-SRAM derivative the SRAM clock activity and the
SRAM clocks at every corner with their refusals.

.. list-table:: Own checks
   :header-rows: 1

   * - Layout
     - SLVT share
     - Spare cells, groups, share, farthest logic cell
     - SRAM clock lead at SS, worst SRAM input hold at FF
   * - Grade 1.2, base
     - 3.3%
     - 916, 50, 1.70%, 33.7 um
     - (ungated SRAM clocks, as the spare base)
   * - Grade 1.2, narrow
     - 3.4%
     - 882, 48, 1.66%, 34.6 um
     - (ungated SRAM clocks, as the spare base)
   * - Low-power, base
     - 3.8%
     - 1,130, 60, 2.19%, 33.2 um
     - 40.5 to 76.6 ps, +8.5 ps
   * - Low-power, narrow
     - 3.2%
     - 1,028, 54, 1.98%, 31.9 um
     - 35.9 to 69.7 ps, +7.9 ps
   * - Eight-SRAM, base
     - 4.6%
     - 1,169, 61, 2.31%, 31.3 um
     - 44.2 to 71.0 ps, +10.6 ps
   * - Eight-SRAM, narrow
     - 3.6%
     - 994, 52, 1.94%, 29.5 um
     - 50.7 to 67.2 ps, +11.7 ps
   * - Half-width 10
     - 1.9%
     - 1,169, 61, 1.71%, 42.2 um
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
     - 58.681
     - 11.706
     - 20.323
     - 0.156
     - 0.162
     - 8.138
     - 147.17
   * - Grade 1.2, narrow
     - 58.396
     - 11.642
     - 20.260
     - 0.160
     - 0.155
     - 8.090
     - 146.70
   * - Low-power, base
     - 43.179
     - 11.368
     - 20.272
     - 0.153
     - 0.196
     - 5.335
     - 128.50
   * - Low-power, narrow
     - 43.139
     - 11.144
     - 20.336
     - 0.159
     - 0.178
     - 5.336
     - 128.29
   * - Eight-SRAM, base
     - 21.968 (42.120 scaled)
     - 10.480
     - 20.171
     - 0.154
     - 0.201
     - 5.159
     - 106.13 (126.28 scaled)
   * - Eight-SRAM, narrow
     - 21.951 (42.103 scaled)
     - 10.532
     - 20.163
     - 0.153
     - 0.171
     - 5.156
     - 106.13 (126.28 scaled)
   * - Half-width 10
     - 67.899
     - 14.231
     - 25.426
     - 0.138
     - 0.181
     - 8.411
     - 176.29

Not run, and open
-----------------

* All seven layouts with both patches also gave SIGNOFF PASS with
  ``--release`` on the final patch (record 16 of 16 equal): 30 checks each, and 29 for the derivative at
  half-width 10, one more than each ``--record`` run, which leaves the record
  check out.
* DRC covers the windows of each whole run's draw only; no further draws
  were made for the errata layouts.
* No clean-clone ``make signoff`` ran on these commits. The errata layouts
  were built in the workspace from the committed files. The released levels'
  inputs are unchanged by the pairing patch, which make applies only with
  ``ERRATA=1``; their layouts were not rebuilt again.
* A frame of two lines that lost its first line is taken as a last line sent
  twice, as the interface specification of the errata states, and the
  streams then pair a frame apart. The bench sends frames of six lines only.
* The stream that lost a first line holds its next pixel until the other has
  dropped its frame, so its ``tready`` may fall for up to a frame.
* The corrected gradient is checked at every distance on the horizontal and
  vertical normals, and at two distances on each diagonal normal, where the
  depth term decides.
* Hold stays thin, +5.8 to +8.3 ps at the fast corner in the seven layouts,
  and none has been timed flat inside a top. The worst SRAM input hold at FF
  is +7.9 ps (low-power build, narrow), against at least +10.2 ps in the
  layouts with the first patch alone.
* The spare share of the low-power build's base revision (2.19%) and of the
  eight-SRAM derivative's base revision (2.31%) is over 2%, because their
  groups cover the whole free core.
* The releases' own interface specifications, of release 1.1 and of release
  1.2 as released, keep the promise that a lost or extra line affects one
  frame only, which their designs do not keep for a first line lost or sent
  twice. The locked release 1.2 patch takes that sentence as context, so it
  is corrected in the errata patches only.

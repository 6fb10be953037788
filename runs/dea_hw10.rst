Derivative at half-width 10
===========================

The derivative ``dea_hw10`` is release 1.2 with ``HALF_WIDTH`` 10: twenty
row SRAMs, a 21-pixel window and 21 candidates, at the 1.125 GHz part's
clocks and port budgets, in one outline of its own with spare groups from
its first layout (``make final views DERIVATIVE=hw10``). Its sources are a
copy with the release 1.1 and 1.2 patches and ``eco/dea_hw10.patch``, which
sets the top's default half-width to 10 and derives the bench's
half-width-dependent frames from the ID register.

Synthesis
---------

First synthesis at 888.9 ps (``make hw10-synth``), beside the plan's
estimate and the half-width table (Synthesis count and the half-width):

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Standard-cell area (um2)
     - SRAMs
     - Estimated slack
   * - Derivative, first synthesis
     - 56,962
     - 22,433
     - 8,528 (Liberty), 9,099 (LEF)
     - 20
     - +6 ps
   * - Plan's estimate
     - about 57,000
     - about 22,400
     - about 9,150
     - 20
     -
   * - Half-width table at 10
     - 56,499
     - 22,408
     - 8,483 (Liberty)
     - 20
     - +3 ps

The count is within 0.1% of the plan. The area is 7% under the plan's
9,150 um2 by the synthesis summary (Liberty areas) and 0.6% under it by
the floorplan's LEF areas, which the plan's figure was scaled from. The
latest path at synthesis runs from ``u_window.select_color[253]`` into
``u_cost.gradient[142]``, the class that sets the part's margin. The
netlist was frozen after the first full pass below
(``flow/frozen_netlist_hw10.sha256``) and has not changed since.

Floorplan
---------

Every width comes from the netlist in the floorplan stage:

.. code-block:: text

   outline: cells 9099.2 um2 (x 1.30 = 11828.9), macros 28089.6 um2
   outline: height 224.640 um (832 rows), base width 409.266 um (aspect 1.822)
   spine: logic 7201.5 um2 (x 1.30), density 0.42, width 99.360 um
   banks: west 37.584 to 157.888, spine 157.888 to 257.472, east 257.472 to 377.872 um
   banks: port regions 35.424 and 33.554 um
   bands: 14 on M7, 154 of 462 tracks each (33.4% of the layer)
   utilization: 42.6% now, 43.8% planned

The spine's logic is every cell outside the row buffer, the stream ports
and the register slave, grown by 1.3 and held at the part's density of
0.42, which its 80 um spine gives for the part's netlist. Each bank has
five macro columns, so the east bank mirrors the west about the spine and
SRAMs 9 and 10 face each other across it with their pins toward it. The
strip between the macro rows, 56.6 um tall, is left open for the channel
registers. Die 413.586 x 228.960 um, 94,695 um2 against at most 98,000.

Placement and global route
--------------------------

Standard-cell area by region (``scripts/region_density.tcl``; a bank's
figure counts its strip and pin channels and leaves the macros out; the
spine here runs between the innermost macro columns, its 12 um pin
channels included):

.. list-table::
   :header-rows: 1

   * - Region
     - Global placement
     - Detailed placement
     - Routed (fill left out)
   * - West port region
     - 0.9%
     - 1.0%
     - 1.1%
   * - West bank (strip)
     - 22.9% (23.1%)
     - 23.5% (23.6%)
     - 24.6% (24.6%)
   * - Spine, 123.7 um
     - 23.7%
     - 24.3%
     - 25.7%
   * - East bank (strip)
     - 20.6% (21.6%)
     - 21.2% (22.3%)
     - 22.6% (23.2%)
   * - East port region
     - 0.9%
     - 1.0%
     - 1.0%

The spine holds 38,445 of the 70,926 placed instances at global placement,
and the strips about 15,200, so the channel logic sits in the strips as
planned. Placed slack with ideal clocks was +33.1 ps (tns 0), hold +18.0
ps.

Global route (first pass, ``6_route``): the first routes overflowed on
12,887 gcell edges and the repair loops brought that to one track on one
edge; after timing repair the final report has no overflow on any layer.
Usage by layer: M2 3.7%, M3 11.4%, M4 9.8%, M5 7.2%, M6 8.2%, M7 8.4%. The
tightest area, (100.3, 150.5) um, in the west bank's second pin channel
(north row),
asks 117% of what detailed routing can fill, on 0.2% of the die. Over the
twenty macros the routed M6 carries 27,681 um of wire, 6.3% of its
tracks, against 11.7% over the sixteen of the 1.25 GHz grade
(``scripts/macro_wiring.py``). The four macro columns of H5 therefore do
not crowd M6. The strip, open here and blocked in the part, takes the
rest of the crossing wires.

Worst setup paths by class (``make path-classes DERIVATIVE=hw10``):

.. list-table::
   :header-rows: 1

   * - Class
     - Placed, ideal clocks
     - Routed, extracted
   * - Stream inputs to registers
     - +219.9 ps
     - +34.9 ps
   * - Window select into the cost unit
     - +89.7 ps
     - +28.7 ps
   * - Row memory read data
     - +546.4 ps
     - +491.8 ps
   * - Channel registers into the window
     - +467.7 ps
     - +278.4 ps
   * - Outer channels (rows 0 and 19) into the window
     - +560.9 ps
     - +333.3 ps
   * - Clock gate enables
     - +470.2 ps
     - +213.0 ps
   * - Crossings from ``clk``
     - +409.4 ps
     - +216.4 ps
   * - All paths
     - +80.8 ps
     - +28.1 ps

The channel-to-spine crossings keep over 270 ps, so the longer runs from
the outer channels cost nothing that binds. The margin is set, as in the
part, by the window select into the cost unit and by the cost unit's
comparison tree.

First full pass
---------------

Scan chains, tree, routing, recovery, hold ECO and GDS in one pass,
about five minutes at eight threads:

.. code-block:: text

   scan: 32 chains, clk 22434 flops in 31, s_axi_aclk 125 flops in 1, lengths 125 to 724
   spare groups: 60 for 58153 logic cells in 2384 bins, farthest cell 28.5 um, 3 with register slave flops in reach
   spares: 1086 cells and 129 ties, 144.6 um2, 1.51% of 72141 instances
   extracted: worst slack max 14.74, min -0.74
   recover: 4 hold buffers taken out before 4 register inputs
   recover: 43 cells to a lower threshold
   hold ECO: 9 buffers in front of 9 endpoints
   extracted: worst slack max 28.13, min 8.35

The ``clk`` chains hold 705 to 724 flops, 2.7% apart, and the
``s_axi_aclk`` chain its 125 flops, the six spare flops of the three
groups near the register slave among them. Routing left no violation, and no
signal wire or V0 via on M1.

The whole sign-off of that layout (``signoff run signoff/dea_hw10.toml``)
gave SIGNOFF FAIL with 24 checks passed, on the bench alone:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 249 s
   FAIL  bench        14 of 16 items passed, 257 s
     fail run/test=stalls,seed=8: holds that stopped the input: 7 holds stopped the input
     fail run/test=candidates,seed=9: candidates: 10 offsets never chosen on the vertical axis
   FAIL  gatesim      20 of 24 items passed, 1124 s
   PASS  drc          3 of 3 items passed, 1534 s
   PASS  ir           2 of 2 items passed, 1607 s

Coverage and mutants stopped on the same ``stalls`` run. Setup +34.2 ps
at SS, hold +7.8 ps at FF, power 176.0 mW, IR drop 0.82%, DRC 0 in the
drawn windows. Both bench failures are the bench's, not the design's: the
candidates run's frames are too short for a vertical window at 10 (H2),
and the stalls run's frames of 32 lines give fewer line-end holds once
the window takes 21 lines. Both are fixed in the derivative's patch
(Bench at half-width 10).

Bench at half-width 10
----------------------

The derivative's patch derives from the half-width that the ID register
reads the ``candidates`` run's frame heights (``2 HW + 1`` lines for the
straight axes, ``4 HW + 1`` for the diagonals) and ramp positions, places
the hand-worked outer-candidate bands at ``HW`` (frames of ``4 HW + 8``
lines), adds a check that those bands choose offsets ``HW - 2`` or ``HW``
on every column, and makes the ``stalls`` run's frames ``2 HW + 16`` lines
tall (8 holds stop the input at 8, 9 at 10). At 8 every frame but the
horizontal ramps is the same as before.

.. code-block:: text

   HALF_WIDTH 10, read from the ID register
   candidates: vertical, k = -10 to 10 chosen 140 9 201 73 9 9 73 73 9 9 9 9 9 73 73 9 9 73 201 9 137
   check C1 every offset chosen, axis 0..3        passed 1  failed 0   (each)
   check hand-worked outer candidates chosen      passed 6  failed 0

The same bench passes on release 1.2 at 8 (a copy with the top's default at
8, 16 of 16 bench items). With the heights set back to 17 and 33 lines at 10
the run fails ("10 offsets never chosen on the vertical axis"), with the
bands at their places for 8 the new check fails six times, and with the
stalls frames at 32 lines the stalls run fails with 7 holds. At 10, lines
99.7% (637 of 639) and branches 99.7% (336 of 337) are covered, 29 of 30
mutants are caught, and 20 of 20 control mutants are caught. The sign-off
run's mutants/mutants.csv gives mutant 29 (``dea_input.v:256``,
``core_reset`` held at 0 for ``error_event``) the verdict ``survived``. It
differs from the RTL only after a core reset of one clock, below the
specified minimum of 4, and no bench check catches it, so it is listed as a
surviving mutant. A further mutant, 21 (``dea_input.v:209``, ``core_reset``
held at 0 for ``frame_ending``), was proved equivalent and is not counted
among the 30.
The worst latency the bench saw at 10 is 42 clocks beyond 20 lines, against
46 by the derivation and 48 allowed.

Sign-off
--------

The whole sign-off of the frozen layout with ``--record`` gave SIGNOFF PASS
dea-hw10 with 28 checks passed (frozen, antenna, rebuilt, levels, faults
and record not applicable):

.. code-block:: text

   figures: bench_pixels_per_clock=1 bench_cycles=90232 synth_cells=56942 die_area_um2=94695
            cell_area_um2=11779 power_mw=176.04 setup_slack_ns=0.034171 hold_slack_ns=0.007843
   SIGNOFF PASS dea-hw10: 28 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative
   * - Setup, slow corner
     - +34.2 ps, ``u_window.select_color[385]`` to ``u_cost.gradient[197]``
   * - Hold, fast corner
     - +7.8 ps, ``u_window.window_row[0].pixels[440]`` to the scan input of
       ``u_window.window_row[8].label_register.labels[67]``
   * - Cells, synthesized and placed
     - 56,942 (sign-off count), 67,561 placed
   * - Die, utilization
     - 94,695 um2 (413.586 x 228.960 um), 43.8%
   * - SLVT share
     - 2.5% (1,687 of 67,561 cells, ``make check-vt``)
   * - Power, IR drop
     - 176.0 mW, 0.73% ``VDD`` and 0.82% ``VSS``
   * - DRC
     - 0 violations in six draws (seeds 1 to 5 and the whole run's), 459 of
       966 windows (47.5%), listed in runs/drc_windows_hw10.txt

The same layout with ``--release`` (``signoff run signoff/dea_hw10.toml
--release``, own ``--out``) gave SIGNOFF PASS dea-hw10 with 29 checks: the
28 above with the same figures (setup 0.034171 ns, hold 0.007843 ns,
176.04 mW) and ``record``, 16 of 16 items equal to the record. Its DRC drew
the whole run's 194 windows again (no new window, 0 violations;
runs/drc_windows_hw10.txt lists it).

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dea-hw10: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks on the final netlist and layout, all passing: ``make
frozen-equivalence DERIVATIVE=hw10`` (EQUIVALENT register by register, the
126 unused spare flops listed and counted) and its refusal of swapped
inputs (NOT-EQUIVALENT, exit 1); ``make scan-shift`` through all 32 chains
(125 to 724 flops, 1,450 cycles); ``make four-state``; ``make check-vt``;
``make check-floorplan`` and its refusal of the part's netlist at 8; ``make
check-spares`` (every logic cell within 43.6 um of each spare type, reach
45 um) and its refusal of the layout with its spares taken out; ``make
views`` with its checks; ``make power``.

Clean-clone ``make signoff``
----------------------------

``make signoff`` ran in a fresh clone of commit 7ff296a, beside the lock
folder, with an empty build folder and an empty home folder, in 8,943 s
(149 min 3 s), with the derivative's ``--release`` run of the workspace
beside it for its first 20 minutes: 114 steps passed, 0 failed.

.. code-block:: text

   == signoff hw10/base
   figures: bench_pixels_per_clock=1 bench_cycles=90232 synth_cells=56942 die_area_um2=94695
            cell_area_um2=11779 power_mw=176.04 setup_slack_ns=0.034171 hold_slack_ns=0.007843
   SIGNOFF PASS dea-hw10: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: 114 passed, 0 failed
   exit 0 after 8943 s

It synthesized the derivative to the frozen netlist (56,962 cells, 22,433
registers, the sum in ``flow/frozen_netlist_hw10.sha256``) and built its
layout with the same DEF and netlist as the workspace, byte for byte; its
GDS differs only in the date stamps of its library and structure records.
Its whole run with ``--record`` gave the figures above, which are those of
the workspace runs, and rewrote runs/signoff.csv with no change. The
derivative's own checks in that run: views with their checks (liberty
delays slow 455.6, typical 326.4, fast 252.0 ps), four-state, power by
group, frozen equivalence (126 unused spare flops) and its refusal
(NOT-EQUIVALENT), scan shift (32 chains of 125 to 724 flops, 1,450 cycles
intact), check-vt (SLVT 2.5% of 67,561 cells), check-floorplan (43.82%,
aspect 1.822, 20 SRAMs), check-spares (1,086 cells in 60 groups, farthest
logic cell 43.6 um), the refusal of the layout without spares and the
refusal of the part's netlist at 8 (16 SRAMs in the netlist). The same run
rebuilt every earlier release: the six released layouts equal their
recorded sums, their ``sdc`` and ``slack`` figures equal the record, and
the spare base and release 1.2 of both revisions gave SIGNOFF PASS (29
checks) with the recorded slacks.


Release notes
=============

Errata of release 1.2
---------------------

Release 1.2's function has two errata, found at the ports of release 1.2
and of the derivative at half-width 10, and corrected in every level that
carries it: the grade's release 1.2, the low-power build and the eight-SRAM
derivative in both revisions, and the derivative at half-width 10. Each is
a new layout from a frozen netlist of its own (``ERRATA=1``). Ports, pins,
pin order, outlines, port timing and ``VERSION`` (0x00000102) are kept, and
the released layouts stand as they were.

* A depth boundary near a sharp color edge ended one pixel short of it for
  every distance but 0 and ``+-(HW - 1)``. Each candidate's color gradient
  is now taken across the boundary that its own snap makes: luma over that
  one step, doubled and held at 1023, with chroma over two steps, and the
  central difference for ``k = 0``. The bench sees the boundary land on
  the edge at every distance on the horizontal and the vertical normal.
* A first line lost from one stream paired every later frame of that stream
  with the other stream's next one. After a frame that ends normally, the
  unit now drops the other stream's partner frame, so only the frame that
  lost its line is lost. It takes a discarded run up to a ``tuser[1]`` for
  such a frame only when the run holds a line end or a start of frame, so a
  last line sent twice and stray pixels between frames that each carry
  ``tuser[1]`` are discarded and drop nothing, whatever the relative timing
  of the streams.
  The stream that lost the line is held until the other has dropped its
  frame, so losses in several frames in a row are each followed. In a frame
  of two lines a lost first line is taken as a last line sent twice. A first
  line sent twice stays an early start of frame.

The grade's release 1.2 was a metal-only ECO on the spare base; its errata
level is a full-layer layout with spare groups, because the gradient change
reworks every adder of the cost unit's first stage. The run record is
runs/errata.rst, and the interface specification that the errata patch
gives states both rules.

.. list-table::
   :header-rows: 1

   * - Layout
     - Sign-off (``--record``)
     - Setup (slow), hold (fast)
     - Power on the workload
   * - Grade, release 1.2, base
     - SIGNOFF PASS, 29 checks
     - +30.3 ps, +7.3 ps
     - 147.2 mW (as released: 147.0 mW)
   * - Grade, release 1.2, narrow
     - SIGNOFF PASS, 29 checks
     - +27.2 ps, +8.3 ps
     - 146.7 mW (as released: 147.8 mW)
   * - Low-power build, base
     - SIGNOFF PASS, 29 checks
     - +32.5 ps, +6.2 ps
     - 128.5 mW (as released: 128.3 mW)
   * - Low-power build, narrow
     - SIGNOFF PASS, 29 checks
     - +32.6 ps, +6.1 ps
     - 128.3 mW (as released: 128.2 mW)
   * - Eight-SRAM derivative, base
     - SIGNOFF PASS, 29 checks
     - +30.8 ps, +7.6 ps
     - 106.1 mW (as released: 106.2 mW)
   * - Eight-SRAM derivative, narrow
     - SIGNOFF PASS, 29 checks
     - +21.0 ps, +7.0 ps
     - 106.1 mW (as released: 105.7 mW)
   * - Derivative at half-width 10
     - SIGNOFF PASS, 28 checks
     - +31.7 ps, +5.8 ps
     - 176.3 mW (as released: 176.0 mW)

Derivative with eight 256 x 256 row memories
--------------------------------------------

The derivative ``dea_1g25_m8`` is the low-power build of the 1.25 GHz grade
with its sixteen ``fakeram_256x128`` row SRAMs replaced by eight
``fakeram7_256x256``, each holding two rows of the buffer in one word. It
carries release 1.2's function, ports, pins, pin order, outlines and port
timing, and ``VERSION`` reads 0x00000102, so firmware cannot tell it from
release 1.2 or the low-power build. Both revisions are new full-layer layouts
from one frozen netlist (``make final views DERIVATIVE=m8``), with spare
groups over the whole free core.

Each bank holds its four SRAMs in two columns that face one 24 um pin
channel. The SRAMs keep the slot schedule of the row buffer and their clock
gates, so each gate is closed in 25.1% of the clocks, as before, and each
SRAM clock keeps its lead over its input registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Narrow
   * - Sign-off
     - SIGNOFF PASS, 29 checks (``--record``), 30 (``--release``)
     - SIGNOFF PASS, 29 checks (``--record``), 30 (``--release``)
   * - Macros
     - 8 ``fakeram7_256x256``, 22,344 um2
     - 8 ``fakeram7_256x256``, 22,344 um2
   * - Power on the workload, kit's SRAM view (goal 135 mW)
     - 106.2 mW (low-power build: 128.3 mW)
     - 105.7 mW (low-power build: 128.2 mW)
   * - The same with the SRAM clock energy scaled by the bits of an access
     - 126.4 mW
     - 125.9 mW
   * - Setup, hold
     - +22.5 ps (slow), +8.1 ps (fast)
     - +32.9 ps (slow), +6.6 ps (fast)
   * - SRAM clock lead at SS, worst SRAM input hold at FF
     - 57.0 to 79.4 ps, +14.5 ps
     - 50.9 to 77.9 ps, +16.4 ps
   * - Cells synthesized, in the final netlist
     - 41,495, 50,695
     - 41,495, 50,360
   * - Utilization, SLVT share
     - 43.7%, 3.9%
     - 47.6%, 3.7%
   * - IR drop, ``VDD`` and ``VSS``
     - 0.69%, 0.70%
     - 0.77%, 0.70%

The kit's SRAM view charges the 256 x 256 the clock energy of the 256 x 128,
so the sign-off power counts eight SRAM clocks at the old energy. The second
power figure doubles that energy and is the one to plan a power budget with.
The integration notes (Derivative with eight 256 x 256 row memories) give
the SRAM clock insertion delays and the other figures for the SoC, and the
run record is runs/dea_1g25_m8.rst. The figures are of the sign-off runs at
commit 45cac92, which ``make signoff`` in a clean clone of that commit gave
again (68 of 68 steps, 115 min).

Low-power build of the 1.25 GHz grade
-------------------------------------

The low-power build ``dea_1g25_lp`` carries release 1.2's function, ports,
pins, outlines and timing, and ``VERSION`` reads 0x00000102, so firmware
cannot tell it from release 1.2. It draws 128.3 mW (base) and 128.2 mW
(narrow) on the workload, against release 1.2's 147.0 and 147.8 mW, in a
new full-layer layout of both revisions with spare groups as in the spare
base.

Two measures make the saving. Each row SRAM is clocked through a gate of
its own, enabled by a copy of the chip-enable register, so it sees no clock
edge in the idle slot of its word period or in a slot with a bubble (25.1%
of the clocks on the workload). The gate stands at the head of the SRAM's
early clock branch, so the SRAM keeps its clock lead over its input
registers and every SRAM input meets its hold. The window word registers in
the pin channels load once a word period behind a four-way pixel select
instead of shifting every step. Neither adds a stage: the latency stays 42
clocks by the derivation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Narrow
   * - Sign-off
     - SIGNOFF PASS, 29 checks (``--record``)
     - SIGNOFF PASS, 29 checks (``--record``)
   * - Power on the workload (goal 135 mW)
     - 128.3 mW (release 1.2: 147.0 mW)
     - 128.2 mW (release 1.2: 147.8 mW)
   * - Saving of the SRAM clock gates, of the window words
     - 15.2 mW, 2.6 mW
     - 15.0 mW, 2.6 mW
   * - Setup, hold
     - +28.1 ps (slow), +7.9 ps (fast)
     - +21.3 ps (slow), +6.6 ps (fast)
   * - SRAM clock lead at SS, worst SRAM input hold at FF
     - 47.2 to 73.4 ps, +8.2 ps
     - 46.9 to 76.0 ps, +11.2 ps
   * - Cells synthesized, in the final netlist
     - 41,424, 50,988
     - 41,424, 51,085
   * - Utilization, SLVT share
     - 44.0%, 4.7%
     - 47.9%, 3.0%
   * - IR drop, ``VDD`` and ``VSS``
     - 0.73%, 0.87%
     - 0.73%, 0.81%

The SRAM clock pins' insertion delays and the other figures for the SoC are
in the integration notes (Low-power build of the grade), and the run record
is runs/dea_1g25_lp.rst.

Derivative ``dea_hw10``
-----------------------

The derivative carries release 1.2's function at a search half-width of 10:
twenty row SRAMs, a 21-pixel window and 21 candidates, at the 1.125 GHz
part's clocks, port budgets, pin edges and layers, in an outline of its own
with 60 groups of spare cells. The ID register's low byte reads 10 and
``VERSION`` 0x00000102. Sources must leave ``2 HW W + 32`` clocks of
vertical blanking (20,512 for a 1,024-pixel stripe), and the latency bound
is 20 lines plus 48 clocks (46 by the derivation).

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative
   * - Sign-off
     - SIGNOFF PASS, 28 checks (``--record``), 29 (``--release``)
   * - Setup, hold
     - +34.2 ps (slow), +7.8 ps (fast)
   * - Cells, synthesized and placed
     - 56,942 and 67,561
   * - Die, utilization
     - 413.586 x 228.960 um (94,695 um2), 43.8%
   * - Power, IR drop
     - 176.0 mW with 3 mW per SRAM, 0.82%

The figures come from runs/dea_hw10.rst: the clean-clone ``make signoff``
of commit 7ff296a (114 of 114 steps, 149 min), which built the layout byte
for byte as the workspace did, and the ``--release`` run of that layout.

The release 1.2 interface specification now states that a write to
``ERROR`` takes effect at the third rising edge of ``clk`` after the write
is taken, and that an event at that edge keeps its bit. The RTL and the
released layouts are unchanged.

Release 1.2 of the 1.25 GHz grade
---------------------------------

Release 1.2 adds the ``UNMATCHED`` flag, ``ERROR`` bit 5, set by every depth
pixel with label 3 that the depth input accepts, which the depth engine's
higher-resolution stereo mode gives a pixel without a depth match. It is
cleared and read like bits 0 to 4, and ``VERSION`` reads 0x00000102
(interface specification). Everything else is release 1.1's at 0.8 ns.

It is the first change made in metal alone. The grade was laid out once more
with spare cells (the spare base), and release 1.2 takes 42 of them in each
revision: three spare flops for the new registers, renamed to their release
1.2 names, 38 spare gates for the new logic and one spare hold buffer. No cell is added, removed, moved or resized, and twelve gates of the
old read multiplexers keep their places with their inputs tied.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Narrow
   * - Spare base against the grade as released
     - setup +22.2 against +15.6 ps, hold +6.6 against +7.6 ps, cell area
       9,092.9 against 9,017.8 um2 (+0.8%), 147.0 against 147.2 mW
     - setup +28.8 against +16.3 ps, hold +6.6 against +7.0 ps, 9,094.4
       against 8,920.6 um2 (+1.9%), 147.8 against 146.3 mW
   * - Spares
     - 870 cells in 46 groups, 115.5 um2, 0.15 mW
     - 899 cells in 49 groups, 119.6 um2, 0.16 mW
   * - Release 1.2
     - SIGNOFF PASS; setup +22.2 ps, hold +6.5 ps; 147.0 mW
     - SIGNOFF PASS; setup +28.8 ps, hold +6.7 ps; 147.8 mW
   * - Masks changed by release 1.2
     - M1 (the pads of the V1 vias to the taken cells' pins), V1, M2 to M7
       and V2 to V6; V7, M8, V8 and M9 kept; 121 nets rerouted
     - the same layers; 126 nets rerouted
   * - Views
     - ``build/1g25/spare/VARIANT/views`` and ``build/1g25/metal/VARIANT/views``
       (integration notes, Spare base and release 1.2)
     - 

The figures come from the whole sign-off runs in runs/release_1_2.rst. The
grade as released, releases 1.0 and 1.1 stay as they were, and make
rebuilds their layouts byte for byte against runs/release_layouts.sha256.

Open in release 1.2:

- The sign-off command counts the three renamed registers as three cells
  removed and three added, which the release's goals allow; by type and
  place nothing is added or removed.
- Hold at the fast corner stays near the grade's (+6.5 to +6.7 ps).
- One slew repair buffer of base lies 43.5 um from a spare of four types,
  above the 40 um planned.
- DRC covers the windows that the draws reach (runs/release_1_2.rst).

Speed grade 1.25 GHz
--------------------

The grade ``dea_1g25`` is release 1.1's function at ``clk`` 0.8 ns and
``s_axi_aclk`` 1.6 ns, for the depth engine's higher-resolution stereo mode.
Ports, pins, pin order, outline, registers and behaviour are release 1.1's
in each revision; ``VERSION`` reads 0x00000101. The release 1.1 RTL was
synthesized again at 0.8 ns into a netlist frozen for both revisions, and
each revision was laid out afresh in its release 1.1 outline. It met 0.8 ns
on the first layout, with the flow of the 1.125 GHz part, so the grade has
no RTL change and no register more than release 1.1. Releases 1.0 and 1.1
stay as they were: make rebuilds their layouts byte for byte.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Figures
     - ``make signoff`` in a clean clone of the grade's commit, and
       ``--release`` runs of the same layouts (runs/grade_1g25.rst)
   * - Netlist
     - release 1.1 RTL at 0.8 ns, 43,797 cells, SHA-256
       ``7470495dfb00f24a4c2563a2a03ffa06ea1c159fff9e94ce37b735f2a5d00ad2``
   * - Base revision
     - SIGNOFF PASS (29 checks) with the grade's limits; setup +15.6 ps,
       hold +7.6 ps; 52,299 cells placed, SLVT 7.4%; utilization 44.0%;
       147.2 mW on the workload; IR drop 1.10% (estimates)
   * - Narrow revision
     - SIGNOFF PASS (29 checks); setup +16.3 ps, hold +7.0 ps; 51,897 cells,
       SLVT 2.9%; utilization 47.9%; 146.3 mW; IR drop 0.82%
   * - Constraints
     - The 1.125 GHz part's shares of the period: color inputs 360 ps,
       depth inputs 400.8 ps, stream outputs 320 ps, register slave
       801.6 ps of 1.6 ns; 27 ps setup and 8 ps hold uncertainty, 5% OCV
   * - Views
     - ``build/1g25/VARIANT/views`` (integration notes, Speed grade 1.25 GHz)

Open in the grade:

- Setup margins are thin beside the part's (+15.6 and +16.3 ps against
  +48.2 and +29.3 ps), on the depth input port path in both revisions. No
  lever of the plan was needed to pass, and none was used.
- Paths through the SRAMs, power and IR drop rest on the SRAMs'
  typical-only views and stated power, and are estimates.
- DRC covers the windows that the draws reach: six draws on each revision,
  44.9% of base and 48.2% of narrow, with no violation.

Release 1.1
-----------

Release 1.1 treats label 3, which the depth engine's higher-resolution
stereo mode gives a pixel without a depth match, as unknown at row
propagation, like label 2, and adds the read-only ``VERSION`` register at
0x20, which reads 0x00000101 (interface specification, Releases). Software
tells the releases apart by a read of 0x20: OKAY with 0x00000101 is release
1.1, SLVERR is release 1.0. Nothing else changes at the ports or in their
timing.

The change is a functional ECO on each revision's routed release 1.0
database. Release 1.0 stays as it was and make still builds and signs it off.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Figures
     - ``make signoff`` in a clean clone of commit c6055de, and
       ``--release`` runs of the same layouts (runs/release.rst)
   * - RTL
     - release 1.0 with ``eco/release_1.1.patch``, synthesized to 43,516
       cells, SHA-256
       ``edfabd762e6921beabbc07f507210af1855d01358730fdb15fbd21539babcb24``
   * - Logic difference
     - 6 registers with a new function, 18 gates added
   * - Base revision
     - SIGNOFF PASS (29 checks), and PASS with the release bars (30); 20 cells
       added, 16 removed, none moved, 89 nets rerouted
   * - Narrow revision
     - SIGNOFF PASS (29 checks), and PASS with the release bars (30); 21 cells
       added, 15 removed, none moved, 90 nets rerouted
   * - Release 1.0, rebuilt in the same run
     - SIGNOFF PASS for both revisions, with unchanged figures

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Base 1.1 (1.0)
     - Narrow 1.1 (1.0)
   * - Setup slack at 1.125 GHz, SS, with 40 ps between the clock pins
     - >= 0
     - +48.2 ps (+49.0 ps)
     - +29.3 ps (+29.5 ps)
   * - Hold slack, every corner
     - >= 0
     - +7.8 ps (+7.5 ps)
     - +8.5 ps (+8.5 ps)
   * - Die area
     - at most 76,000 um2
     - 74,754 um2
     - 68,584 um2
   * - Utilization
     - about 44% and 48%
     - 43.9%
     - 47.9%
   * - Static IR drop (estimate)
     - 2% per rail
     - 0.93%
     - 0.80%
   * - Power on the workload (estimate)
     - 
     - 137.4 mW
     - 137.1 mW
   * - Placed cells
     - 
     - 52,799 (52,795)
     - 52,132 (52,126)
   * - Line and branch coverage, mutants caught
     - 90%, 26 of 30 and 14 of 20
     - 99.7%, 99.7%, 30 of 30 and 20 of 20
     - same RTL

Also in this release:

- The narrow revision has its own sign-off configuration, whose ``frozen``
  table holds its pins to the base layout.
- The targets that prove a final netlist against its release's synthesized
  netlist are named ``frozen-equivalence`` and ``frozen-equivalence-broken``.
- The planned size is stated as the 43,544 cells of the frozen netlist, from
  which the outline is derived. Release 1.0 gave 43,286.
- DRC was drawn eight times on base and nineteen times on narrow, with no
  violation (runs/eco.rst).

Open in release 1.1:

- The sign-off ``rtl`` check rests 3 (base) and 4 (narrow) of 52,254
  compare points on random cycles, in the clean-clone runs of c6055de and
  2d73ab5. ``equiv`` proves the ECO netlist against the synthesis in full.
- Paths through the SRAMs, power and IR drop rest on the SRAMs'
  typical-only views and stated power, and are estimates.
- DRC covers the windows that the draws reach, 46.8% of base in eight draws
  and 65.4% of narrow in nineteen, and one added cell of narrow lies in a
  window that no draw reached (runs/eco.rst).
- The testbench meets label 3 with the snap on a wide stripe in one place
  only (columns 198 to 201 of a stripe of 256), and its pairs of a read and
  a write on one edge rely on this slave's ready pattern (runs/eco.rst).

Release 1.0
-----------

Release 1.0 delivers the depth edge alignment unit ``dea`` as a hard block in
two revisions, the base outline and the narrow outline, laid out from one
frozen netlist. Both pass the whole sign-off command.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - RTL
     - frozen at commit 7098899
   * - Frozen netlist
     - synthesis of that RTL with the constraints of commit c528e64, SHA-256
       ``e3292b0a7844e7f9adc46921cfa9bc26a64f36a94cf45d76016c988f64e63ae3``
       (43,544 cells, 16,657 registers; release 1.0 gave 43,286, a figure that no
       report of the netlist gives)
   * - Figures
     - whole sign-off runs at commit 354a9e6, repeated from a clean clone by
       ``make signoff`` at commit fb56d8f with the same figures
   * - Base revision
     - SIGNOFF PASS, and PASS with the release bars (``--release``)
   * - Narrow revision
     - SIGNOFF PASS, and PASS with the release bars (``--release``)

The runs are recorded in runs/signoff_base.rst, runs/signoff_narrow.rst,
runs/frozen_netlist.rst and runs/release.rst.

Targets and results
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Base
     - Narrow
   * - Setup slack at 1.125 GHz, SS, with 40 ps between the clock pins
     - >= 0
     - +48.9 ps
     - +29.5 ps
   * - Hold slack, every corner
     - >= 0
     - +7.5 ps
     - +8.5 ps
   * - Die area
     - at most 76,000 um2
     - 74,754 um2
     - 68,584 um2
   * - Utilization
     - about 44% and 48%
     - 43.9%
     - 47.9%
   * - Static IR drop
     - 2% per rail
     - 0.93% (estimate)
     - 0.80% (estimate)
   * - DRC, LVS, routing
     - no violation
     - none
     - none
   * - Throughput, latency beyond 16 lines
     - 1 pixel per clock, 48 clocks
     - 1.0, 38 clocks
     - same RTL
   * - Scan
     - 32 chains, a domain's chains within 10%, the longest within 5% of an
       even share
     - 533 to 534 (``clk``), 118 (``s_axi_aclk``), longest 2.6% over
     - same figures
   * - SLVT share of cells
     - at most 25%
     - 3.9%
     - 4.0%
   * - Line and branch coverage, mutants caught
     - 90%
     - 99.7%, 99.7%, 30 of 30 and 20 of 20
     - same RTL

Changes since the first sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The color gradient of the outer candidates is taken over one luma step
  toward the center, doubled, so every candidate from -8 to +8 can be
  chosen (interface specification, section Candidates). The bench chooses
  each of them on every axis.
- Signals are routed on M2 to M7, and no signal wire lies on M1.
- Both modes carry 40 ps of skew between the two clock pins as inter-clock
  uncertainty (integration notes, section Clocks).
- A hold ECO stage repairs hold on the extracted wires of the routed layout.
- The scan chains of each domain are held within 10% of each other and the
  longest within 5% of an even share.
- Each final netlist is proved equal to the frozen netlist, and the floorplan
  stage stops on any other netlist.
- The views check holds the narrow revision's pin order to the base
  revision's, the port directions of every view to the netlist, and the M7
  bands of the GDS and the abstract to those of the layout.
- Power by group and the saving of the cost unit's clock gates are reported
  (doc/power.rst).

Open
~~~~

- The sign-off ``rtl`` check rests 5 of 52,254 compare points, bits of the
  cost keys of candidates -8 and +8, on random cycles. The equivalence check
  of the placed netlist against the RTL proves them.
- Paths through the SRAMs, and power and IR drop, rest on the SRAMs'
  typical-only views and stated power, and are estimates. The kit has one set
  of extraction rules.
- The DRC deck draws about a fifth of the windows in a run. Base passed two
  draws, narrow one.
- ``HALF_WIDTH`` stays 8, which keeps the sixteen SRAMs, for 43,544 cells at
  synthesis and 52,795 placed in the base revision.
- The sign-off command's ``frozen`` check cannot follow scan stitched during
  layout, so the checksum and the proofs against the frozen netlist stand in
  for it.

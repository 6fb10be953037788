Functional ECO of release 1.1
=============================

Release 1.1 treats label 3 as unknown at row propagation and adds the
read-only ``VERSION`` register at 0x20 (interface specification, Releases).
The release 1.0 RTL, model, testbench, scripts and frozen netlist are
unchanged. The change is ``eco/release_1.1.patch``, which make applies to a
copy of the RTL, model and testbench under ``build/eco/source``, and the copy
is synthesized with the same script and settings (``make eco-synth``,
SHA-256 of ``build/eco/synth/dea.v``
``edfabd762e6921beabbc07f507210af1855d01358730fdb15fbd21539babcb24``).
Each revision's routed release 1.0 database then takes the change by the
scripted stage ``flow/8_functional_eco.tcl`` (``make final views
RELEASE=1.1``).

Logic difference
----------------

``scripts/eco_diff.py`` simulates both syntheses and the layout's netlist with
32,768 random patterns a net, with ports, registers, clock gates and SRAM
outputs drawn by name and ``scan_en`` held at 0, and compares every register,
clock gate and SRAM input and every output port. Synthesis restructures more
than the patch touches (the release 1.1 netlist has 28 cells fewer, mostly in
the cost unit), but only six endpoints compute a different function:

.. list-table::
   :header-rows: 1

   * - Register
     - Change
   * - ``u_snap.propagate_out[1:0]``
     - holds on label 3 as on label 2
   * - ``u_registers.read_data[0]``, ``read_data[8]``
     - the set bits of ``VERSION``
   * - ``u_registers.read_error``, ``write_error``
     - OKAY at 0x20

Each changed cone is rebuilt from the release 1.1 gates, and every signal
that a gate reads is taken from the layout where a net there computes it
(41 signals), so only 18 gates are new. A net whose patterns are almost all
equal (fewer than 64 ones or zeros) is never taken, since its patterns say
too little of its function. The proofs below are what show the result right.

.. list-table::
   :header-rows: 1

   * - Figure
     - Syntheses
     - Base layout
     - Narrow layout
   * - Endpoints compared, changed
     - 35,813, 6
     - 35,813, 6
     - 35,813, 6
   * - New gates
     - 18
     - 18
     - 18
   * - Gates left without a load
     - 11
     - 16
     - 15
   * - Existing nets whose pins change
     - 46
     - 48
     - 49

The layouts lose more gates than the synthesis, because the hold buffers
(five in base, four in narrow) and one repair buffer of base stood on the
old cones.

Bounds of the ECO
-----------------

The ECO's sign-off configurations (``signoff/dea_eco_base.toml``,
``signoff/dea_eco_narrow.toml``) hold the frozen figures to these goals
(``signoff/dea_eco.goals.toml``), each derived from the synthesis difference
above:

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - Bound
     - Base
     - Narrow
   * - ``cells_added``
     - 18 new gates, and a hold buffer for each of the 6 changed registers
     - 24
     - 20
     - 21
   * - ``cells_removed``
     - 11 gates left without a load, and a hold buffer in front of each of
       the 6 changed registers
     - 17
     - 16
     - 15
   * - ``cells_moved``, ``cells_resized``
     - no release 1.0 cell moves or changes size
     - 0
     - 0
     - 0
   * - ``nets_rerouted``
     - the output nets of the added (24) and removed (17) cells, and the 46
       nets whose pins change with half as many again for the buffered
       segments of the layout and the neighbours that the router moves (69)
     - 110
     - 89
     - 90

``nets_rerouted`` counts new, removed and rewired nets. In base the 89 are 20
new, 16 removed and 53 rewired, of which 48 changed pins and 5 were
neighbours that the detailed router moved (``_046408_``, ``net2028``,
``net2119``, ``net3783``, ``net431``). Narrow has 21, 15 and 54, with 5
neighbours.

The stage
---------

The stage reads the routed database and extracted parasitics of release 1.0,
removes the fill, creates the patch's nets and gates, and moves each changed
register's D pin to its new cone. From the old net of each changed register
it then queries the layout driver by driver, and removes every gate that has
lost every load, with its output nets. It stops unless these are exactly the
gates that ``eco_diff.py`` predicted. The new gates are placed at the middle
of the pins they reach and legalized with every release 1.0 cell locked. Hold
at the changed registers is estimated on the global routes with 11 ps in hand
for the estimate's shortfall against extraction (runs/closure.rst), and
delay buffers are added in front of a register below 19 ps. The touched nets
lose their wires and are routed again incrementally, the fill is restored and
the wires are extracted. The stage stops if any release 1.0 cell moved or a
changed register misses hold on the extracted wires.

The first trial left the two hold buffers of base off the site grid, since
the legalizer moves only cells whose status is ``PLACED``, and the detailed
router stopped with 38 violations beside them. With the buffers set to
``PLACED`` before legalization the route closed in three passes (14, 1 and 0
violations). tools/README.rst has the router's messages.

.. list-table::
   :header-rows: 1

   * - Figure, from the stage's log
     - Base
     - Narrow
   * - Gates added, removed
     - 18, 16
     - 18, 15
   * - Hold buffers at the changed registers
     - 2, both at ``read_data[8]``
     - 3, all at ``read_data[8]``
   * - Nets wired again
     - 68
     - 70
   * - Largest move of a new gate from its pins' middle
     - 8.4 um
     - 6.1 um
   * - Changed registers on the extracted wires, worst setup and hold
     - +84.4 ps (``propagate_out[0]``), +8.4 ps (``read_data[8]``)
     - +65.4 ps, +12.5 ps
   * - Whole design on the extracted wires, setup and hold
     - +46.4 ps, +8.3 ps
     - +26.9 ps, +8.3 ps
   * - Time at 8 threads
     - about 30 s
     - about 30 s

Sign-off
--------

The four whole sign-off runs of ``make signoff`` from a clean clone at commit
c6055de (runs/release.rst) give SIGNOFF PASS for both releases of both
revisions, with the lock compared. The ECO's configurations pass 29 checks,
``frozen`` and its goals among them. The layouts of the clone were byte for
byte those of the workspace, release 1.0 and 1.1 alike.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.0
     - Base 1.1
     - Narrow 1.0
     - Narrow 1.1
   * - Verdict
     - PASS, 28 checks
     - PASS, 29 checks
     - PASS, 29 checks
     - PASS, 29 checks
   * - Setup slack
     - +49.0 ps
     - +48.2 ps
     - +29.5 ps
     - +29.3 ps
   * - Hold slack
     - +7.5 ps
     - +7.8 ps
     - +8.5 ps
     - +8.5 ps
   * - Synthesized cells (the command's count)
     - 43,528
     - 43,500
     - 43,528
     - 43,500
   * - Placed cells
     - 52,795
     - 52,799
     - 52,126
     - 52,132
   * - Cell area
     - 8,971.4 um2
     - 8,972.0 um2
     - 8,961.8 um2
     - 8,962.5 um2
   * - Cells added, removed, moved, nets rerouted
     - 
     - 20, 16, 0, 89
     - 
     - 21, 15, 0, 90
   * - Wire length
     - 508,465 um
     - 508,832 um
     - 494,665 um
     - 495,027 um
   * - Power on the workload (estimate)
     - 137.446 mW
     - 137.447 mW
     - 137.111 mW
     - 137.112 mW
   * - Static IR drop (estimate)
     - 0.93%
     - 0.93%
     - 0.80%
     - 0.80%

Setup at the changed registers stays far from the worst path of the design,
which is the same path in both releases. The sign-off ``equiv`` check proves
each ECO netlist against the synthesis of the patched RTL (6 of 6 items), and
``rtl`` against the patched RTL. ``rtl`` leaves some compare points to
random cycles, and their number differs between the revisions: in the
clean-clone run of c6055de, 3 of 52,254 in base (``u_cost.cost[0].key[7]``,
``u_cost.cost[16].key[10]``, ``u_cost.cost[16].key[8]``) and 4 in narrow
(``u_cost.cost[0].key[7]``, ``u_cost.cost[16].key[10]``,
``u_cost.cost[16].key[7]`` and one more), against 5 and 5 in release 1.0 in
the same run. A later clean-clone run of 2d73ab5 gave the same four counts. ``make frozen-equivalence RELEASE=1.1`` proves
each ECO netlist against the same synthesis, register by register, in
``make signoff``.

Bench of release 1.1
--------------------

The patched bench keeps every release 1.0 run, updated where 1.1 behaves
otherwise (0x20 in the ``registers`` run, three hand-worked model cases that
expected label 3 to pass), and adds the run ``release_1_1``: label 3 at
column 0, after a 2, after a 3, a run of 3s to the end of a line, label 3 at
the source of a snap and copied by the snap into a span, and ``VERSION`` read,
written, beside other registers, at 0x24 and the addresses next to it, in a
core reset and after a slave reset. The ``candidates`` run repeats each axis
twice more (review row E1).

Two frames of ``release_1_1`` put label 3 on wide stripes. On a stripe of 256
the snap of the 64-pixel frame, moved 180 columns to the right, copies a 3
into columns 198 to 201. On a stripe of 1,024, the widest that
``STRIPE_WIDTH`` allows, depth and luma are flat, so no center is an edge and
row propagation sees the labels as sent. Its six lines hold a known label
followed by 3s to the end of the line, a whole line of 3s after a line that
ends in 1, 3s after a 2 at column 300 and at column 0, and 3s broken by known
labels at columns 65, 511, 512, 700 and 1,000. Each of the 23 label cases is
checked twice, the model against hand-worked labels and the design against
the model.

Ten pairs in ``release_1_1`` offer a read and a write together, and the
bench checks that the slave takes the read address, the write address and the
write data on one edge. While a channel is idle its readys toggle, so the
bench offers the pair after a falling edge on which all three readys are low,
and first realigns ``arready`` with a read when it is out of step with
``awready``. The pairs are a ``VERSION`` read with a ``VERSION`` write (three
data and strobe patterns), a ``VERSION`` read with a write to
``EDGE_THRESHOLD``, ``STRIPE_WIDTH`` or ``DEPTH_WEIGHT``, and a read of
``ID``, ``EDGE_THRESHOLD``, ``DEPTH_TOLERANCE`` or ``ERROR`` with a
``VERSION`` write. The specification leaves the order of a read and a write
in one cycle free, so the read may return the value before or after the
write. For ``VERSION`` both are 0x00000101. Both responses must be OKAY, and
every register is read back after each pair.

In the ``resets`` run ``VERSION`` is one of the nine addresses of the
background reads, and every answered read of it must be OKAY with
0x00000101, in a reset of either domain too. Since those reads rarely fall in
a reset, the run also offers a ``VERSION`` read in each cycle from two cycles
before a core, slave or joint reset until after its release, 72 reads in all.
A slave reset may drop such a read, and any other must be answered OKAY with
0x00000101. At least one read must be taken from edge 2 of a core reset and
one after a slave release.

With the RTL hunks left out of the patch, so that the 1.1 bench runs on the
1.0 RTL, the simulator's run of ``+test=release_1_1 +seed=10`` fails all 23
label cases, all six earlier ``VERSION`` checks and all ten pairs of a read
and a write (``VERSION read in the cycle of a VERSION write: write of
0xffffffff to 0x20 answered 2``). Its run of ``+test=resets +seed=6`` fails all 132 background
``VERSION`` reads and 64 of the 72 reads around resets. The other 8 were
dropped by a slave reset, as allowed. Four checks that the 1.0 RTL cannot
fail were each shown failing once with a temporary change that was not kept.

.. list-table::
   :header-rows: 1

   * - Temporary change
     - Check that failed
   * - The read of a pair expected to return the written data
     - The three checks of a read and a write in one cycle, 10 of 20 items
   * - The read of a pair offered one cycle after the write
     - ``read and write taken on one edge``, 10 of 10
   * - The reads around resets stopped before the reset
     - ``VERSION reads taken in a core reset and after a slave reset``
   * - A model that keeps label 3 from column 64 on
     - The 9 wide label cases, the model against the hand-worked labels

The figures below come from the whole sign-off run of release 1.1 base in
the clean-clone ``make signoff`` of commit c6055de (runs/release.rst). The
narrow run gave the same, and so did the runs with ``--only design,bench`` and
``--only coverage,mutants`` on the same patch before it.

.. list-table::
   :header-rows: 1

   * - Check of the patched sources
     - Result
   * - ``design``, ``bench``
     - 14 of 14, 15 of 15 (11 runs, 7.9 s of simulation)
   * - Coverage, lines and branches
     - 99.7%, 99.7% (``dea_window.v`` lines 68 and 69 not reached)
   * - Mutants
     - 30 of 30, 20 of 20, no survivor

The bench still has these gaps.

- The background ``VERSION`` reads of ``resets`` fell in no reset with seed
  6, in the simulator and in the sign-off run alike. The reads offered in
  each cycle of a reset carry that case.
- The same-cycle ``EDGE_THRESHOLD`` case of the ``registers`` run offers the
  read and the write together but does not check that the slave takes them
  on one edge. All four did in the simulator's run of ``+test=registers
  +seed=7``.
- The pairs rely on this slave's readys, which are high for one cycle and
  toggle while idle. A slave that held them otherwise would fail
  ``read and write taken on one edge`` until the bench's alignment were
  changed to match it.
- Label 3 meets the snap on a wide stripe in one place only, columns 198 to
  201 of the 256 stripe. No snap runs on the 1,024 stripe, nor within
  ``HALF_WIDTH`` of a right border beyond column 64.

DRC draws
---------

Each release 1.1 layout was drawn with ``signoff run ... --only drc --seed N``,
each seed with its own ``--out``: seeds 1 to 6 on base and 1 to 17 on narrow,
with more draws on narrow to try to reach every added cell. The whole runs
draw too: those of the clean-clone ``make signoff`` of commit c6055de added
windows of their own, and the ``--release`` runs drew the same windows as
those. The run folders of seeds 1 to 13 and of the base seeds were on a
machine that is no longer there, so ``scripts/drc_windows.py`` counts them
from the earlier lists and adds the later runs. It lists the windows of each
draw by their centres in runs/drc_windows_base.txt and
runs/drc_windows_narrow.txt, and which added cells lie inside a drawn window.

.. list-table::
   :header-rows: 1

   * - Revision
     - Draws
     - Windows a draw
     - Windows covered
     - Violations
     - Added cells inside a drawn window
   * - Base
     - 8
     - 156 of 777
     - 364 (46.8%)
     - 0
     - 20 of 20
   * - Narrow
     - 19
     - 143 of 714
     - 467 (65.4%)
     - 0
     - 20 of 21

The draws overlap more with each seed (new windows fell from 156 to 16 in
base and from 143 to 7 in narrow), so a few windows more cost a draw each. No draw found a violation, so there was nothing to fix, in release 1.1
or in release 1.0. ``eco_cell_0`` of narrow, at (188.9, 27.5) um, lies in a
window that no draw reached, and its DRC rests on the router's own check
(0 violations) alone. In the whole runs' draw the markers of the rules that
stock blocks break too, which the command does not judge, rose by 5 from
release 1.0 to 1.1 in base (3 ``V5.M6.AUX.2`` and 2 ``M4.S.5`` at about
(248, 5) um, beside the new wires of ``propagate_out``), of 119,548.

Corrections from the reading of release 1.0
--------------------------------------------

The targets that prove a final netlist against its release's synthesized
netlist are now ``frozen-equivalence`` and ``frozen-equivalence-broken``, so
that only tools/ names the equivalence checker. For release 1.1 they prove
the ECO netlist against the synthesis of the patched RTL.

The narrow revision has a sign-off configuration of its own
(``signoff/dea_narrow.toml``) whose ``frozen`` table starts from the base
revision's final DEF and keeps ``pins`` and ``pin_order``. Without an
exception ``pins`` failed on exactly the 17 east pins, which moved with the
edge (``depth_tdata[0] (was M4 360.42 95.52 360.504 95.544, is M4 330.666
95.52 330.75 95.544)`` and 16 more), and ``pin_order`` passed. With
``depth_*`` excepted both pass, so the command now judges every north, south
and west pin shape and the order on every edge, and the views check no
longer compares the two pin order files. It keeps what the command does not
judge: the views against the layout, the netlist and each other.

The synthesized cell count of the frozen netlist is 43,544, from its
synthesis report and its instances; release 1.0 stated 43,286. The plan now
states 43,544 cells at synthesis as the planned size from which the outline
is derived, 13% under the requirements' estimate of about 50,000.

Open
----

- The sign-off ``rtl`` check rests 3 (base) and 4 (narrow) of 52,254
  compare points of release 1.1 on random cycles, and 5 and 5 in release
  1.0, in the clean-clone runs of c6055de and of 2d73ab5; ``equiv`` proves
  the ECO netlist against the release 1.1 synthesis in full.
- Paths through the SRAMs, power and IR drop rest on the SRAMs'
  typical-only views, and are estimates.
- DRC has covered 46.8% of the base windows and 65.4% of the narrow ones,
  and one added cell of narrow lies in a window no draw reached.

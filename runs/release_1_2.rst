Spare base and release 1.2
==========================

The spare base is the grade's frozen netlist laid out afresh with spare
cells in each revision's release 1.1 outline. Release 1.2 adds ``ERROR``
bit 5 ``UNMATCHED`` and reads ``VERSION`` 0x00000102, made as a metal-only
ECO on each revision's routed spare base. Both take the grade's limits
(``signoff/dea_1g25.limits.toml``), included by each of the four
configurations. Timing is at the slow corner for setup and the worse of the
slow and fast corners for hold, in ``func``.

Spare population
----------------

The first spare stage placed groups of one gate each per type, with a reach
of 36 um on the globally placed cells (32 groups in base, 556 cells). Two
things decided the final population.

- Reach. On the final base layout the spare check read 45.8 to 48.8 um from
  the farthest logic cell to a spare of each type, against about 40 um.
  Legalization, the tree and repair move and add cells after the spare
  stage. With a reach of 30 um at global placement (46 groups in base, 49 in
  narrow), every logic cell of the final layouts lies within 39.3 um of each
  type but one slew repair buffer in the west port region of base
  (``load_slew2030``), at 43.5 um. The check holds 45 um.
- Mix. The first logic difference of release 1.2, mapped onto the spare
  types, needed 38 gates: 15 ``AND2x2``, 9 ``AO22x1``, 5 ``OR2x2`` and 9
  others, nearly all for the read multiplexers of bits 0, 1 and 5. Within
  80 um of the register slave there were 7 groups, so 7 of each type. Richer
  types (``AND3``, ``AO21``, ``AO32``) brought the count to 26 to 29 but
  still needed 13 or more of one type. Groups with register slave flops in
  reach (4 in base, 3 in narrow) therefore carry a second set of the
  multiplexer's gates (four ``AO22x1``, four ``AND2x2``, two each of
  ``NAND2x1``, ``OR2x2`` and ``INVx2``, an ``AOI21x1``, an ``OAI21x1``) beside
  their five hold buffers and two ``s_axi_aclk`` flops.

``make check-spares GRADE=1g25 RELEASE=1.1 SPARES=1``, on the final layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Narrow
   * - Groups, of them with register slave flops in reach
     - 46, 4
     - 49, 3
   * - Spare cells and ties
     - 870 and 104
     - 899 and 107
   * - Spare flops (``clk``, ``s_axi_aclk``)
     - 100 (92, 8)
     - 104 (98, 6)
   * - Hold buffers (``HB4xp67``)
     - 62
     - 61
   * - Spare area (ties aside)
     - 115.5 um2
     - 119.6 um2
   * - Share of the logic and spare cells
     - 1.6%
     - 1.7%
   * - Farthest logic cell from a spare, worst type
     - 43.5 um (``AO22x1``, ``HB4xp67``, ``SDFHx1``, ``XNOR2x1``)
     - 33.0 um (``INVx2``)

Every spare flop is a leaf of its clock's tree: the ``CLK`` pins of all 100
(base) and 104 (narrow) spare flops are on ``clknet_leaf`` nets of the
tree builder, and the sign-off ``clocks`` check passes. ``make
check-spares-broken`` runs the check on the grade's final layout and sees it
fail with ``FAIL  no spare cells``.

Margin of the spare base
------------------------

The first spare base (reach 36 um, no recovery) kept +3.4 ps of setup at
sign-off (``--only slack,electrical``) against the grade's +15.6 ps, and the
flow's timer read +0.16 ps base and +0.93 ps narrow, all on ``depth_tvalid``
into the depth input word. The path in the grade's base layout, at the slow
corner:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Grade base
     - Spare base, after recovery
   * - Launch (mean ``clk`` arrival) and input delay
     - 299.6 + 400.8 ps
     - 321.6 + 400.8 ps
   * - Input buffer, enable ``AND2`` (17 loads), inverter (15 loads)
     - 35.7 + 61.0 + 30.6 ps (R, R, SL)
     - 23.6 + 37.8 + 27.9 ps (SL, SL, SL)
   * - ``AO32`` select into the register
     - 56.5 ps
     - 53.5 ps
   * - Hold buffers in front of the register
     - 3, 101.3 ps
     - 2, 83.4 ps
   * - Capture register's clock, against the mean
     - 246.6 ps, 53 ps early
     - 269.3 ps, 52 ps early
   * - Setup slack (flow's timer, worst depth endpoint)
     - +13.7 ps (``depth_pin_word[14]``)
     - +72.0 ps (``depth_pin_word[11]``)

The time goes to the capture register's early clock (about 53 ps, which the
port budget counts from the mean arrival) and to the hold buffers (83 to
101 ps at the slow corner). At the fast corner the same register is clocked
about 21 ps after the mean, and the input delay's minimum is 0, so the
``depth_tdata`` paths through the same ``AO32`` need the buffers for hold:
33.1 ps of hold slack in the grade with three. Clocking the port registers
earlier would cost setup one for one at the slow corner and gain hold at
the fast one only by the insertion ratio, so it was not used.

The recovery stage (``flow/6_recover.tcl``, spare base only) works on the
extracted wires after routing. On endpoints short of 25 ps setup it takes
hold buffers out, from the register back, while the fast corner's hold
less 1.2 times the buffer's delay stays over 20 ps, and routes the merged
nets again; on paths still short it moves the cells to the next lower
threshold where the endpoint keeps 20 ps of hold. The hold ECO that follows
found no endpoint under its 8 ps margin.

.. list-table::
   :header-rows: 1

   * - Layout
     - Hold buffers out
     - Cells to a lower threshold
     - Setup, flow's timer
     - Setup, sign-off
     - SLVT
   * - Grade base, grade narrow
     - 
     - 
     - +12.7, +10.0 ps
     - +15.6, +16.3 ps
     - 7.4%, 2.9%
   * - First spare base (base)
     - 
     - 
     - +0.16 ps
     - +3.4 ps
     - 
   * - First spare base with recovery (base)
     - 17 before 16 inputs
     - 55
     - +25.6 ps
     - not run
     - 
   * - Spare base, base
     - 6 before 5 inputs
     - 253
     - +18.7 ps
     - +22.2 ps
     - 2.7%
   * - Spare base, narrow
     - 0
     - 53
     - +25.1 ps
     - +28.8 ps
     - 4.1%

Worst setup slack by class (``make path-classes GRADE=1g25 RELEASE=1.1
SPARES=1``), placed with ideal clocks and routed, against the grade's
(runs/grade_1g25.rst):

.. list-table::
   :header-rows: 1

   * - Class
     - Grade base, placed / routed
     - Spare base, placed / routed
     - Grade narrow, placed / routed
     - Spare narrow, placed / routed
   * - Stream inputs to registers
     - +142.9 / +16.5 ps
     - +161.0 / +42.8 ps
     - +170.8 / +10.0 ps
     - +143.0 / +42.5 ps
   * - Registers to stream outputs
     - +317.7 / +233.6 ps
     - +337.9 / +249.2 ps
     - +291.1 / +203.8 ps
     - +253.2 / +187.7 ps
   * - Register slave ports
     - +619.8 / +538.5 ps
     - +632.6 / +537.0 ps
     - +588.2 / +514.3 ps
     - +588.2 / +505.1 ps
   * - Register slave registers
     - +1,028.6 / +936.6 ps
     - +989.5 / +878.3 ps
     - +958.9 / +836.9 ps
     - +958.9 / +830.5 ps
   * - Crossings ``clk`` to ``s_axi_aclk``
     - +379.7 / +259.1 ps
     - +376.8 / +215.0 ps
     - +401.6 / +211.1 ps
     - +356.7 / +235.1 ps
   * - Crossings ``s_axi_aclk`` to ``clk``
     - +522.0 / +203.7 ps
     - +521.8 / +279.3 ps
     - +522.7 / +304.7 ps
     - +522.6 / +197.5 ps
   * - Window select into the cost unit
     - +59.1 / +60.1 ps
     - +57.7 / +25.8 ps
     - +57.1 / +15.3 ps
     - +57.2 / +40.3 ps
   * - Row SRAM read data
     - +467.0 / +394.8 ps
     - +467.0 / +403.6 ps
     - +467.0 / +400.7 ps
     - +467.0 / +398.3 ps
   * - Clock gate enables
     - +400.5 / +200.0 ps
     - +403.3 / +188.4 ps
     - +432.7 / +188.9 ps
     - +425.1 / +187.2 ps
   * - All paths
     - +43.1 / +12.7 ps
     - +57.7 / +18.7 ps
     - +57.1 / +10.0 ps
     - +57.2 / +25.1 ps

The stream inputs gained about 26 and 32 ps routed. The worst routed path
of both spare bases is now inside the cost unit (``u_input.depth_weight``
into a cost key), which the sign-off run reads as the worst too.

Sign-off of the spare base
--------------------------

Whole sign-off with ``--record`` in the workspace:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (``dea-1g25-spare-base``)
     - Narrow (``dea-1g25-spare-narrow``)
   * - Verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - Setup, slow corner
     - +22.2 ps, ``u_input.depth_weight[2]`` to ``u_cost.cost[13].key[12]``
     - +28.8 ps, ``u_input.depth_weight[0]`` to ``u_cost.cost[12].key[12]``
   * - Hold, fast corner
     - +6.6 ps, ``s_axi_aresetn`` to ``u_registers.slave_reset_pin``
     - +6.6 ps, ``color_tdata[5]`` to ``u_input.color_pin_word[5]``
   * - Placed cells, cell area, utilization of the slot
     - 53,271, 9,092.9 um2, 44.1%
     - 53,312, 9,094.4 um2, 48.1%
   * - Power on the workload at 0.8 ns, typical corner (estimate)
     - 147.0 mW
     - 147.8 mW
   * - Static IR drop, worse rail (estimate)
     - 0.94% (``VSS``)
     - 1.00% (``VSS``)
   * - ``frozen`` against release 1.1's final layout
     - outline, pins, pin order: 0 changes
     - outline, pins, pin order: 0 changes

``signoff run CONFIG --release`` (own ``--out``) of the same layouts gave
SIGNOFF PASS with 30 checks in both revisions, with every recorded figure
within its bound (record 16 of 16) and the same slacks.

The first whole run stopped at ``frozen``: the netlist reader refused
``spare0_tie0`` as a cell because a net had the same name. The tie nets are
now named ``spareG_lowN``.

Power by group (``make power GRADE=1g25 RELEASE=1.1 SPARES=1``, Liberty at
the typical corner, SRAMs at their Liberty power alone, so below the sign-off
total): the spares take 0.151 mW of 99.0 mW in base and 0.159 of 99.8 mW in
narrow, nearly all the internal power of the spare flops' clock pins;
their leakage is 0.35 uW at the typical corner and 3.3 uW at the slow one.
The clock trees take 11.8 and 12.9 mW, against 10.3 mW in the 1.125 GHz part
at its lower frequency.

Release 1.2: the change and its synthesis
-----------------------------------------

The patch (``eco/release_1.2.patch``, after ``eco/release_1.1.patch``)
widens the clear toggle, the clear history and the flags of the register
slave to six bits, with bit 5's event taken from the depth pin register
(``depth_pin_valid`` and label bits 11:10 at 3), and reads ``VERSION`` as
0x00000102. It updates the interface specification, the reference model,
the hand-worked model case ``discard_to_sof`` (whose two accepted label-3
pixels now set bit 5), the error checks of the testbench (bits 0 to 5), and
adds the run ``+test=release_1_2 +seed=11``. The testbench's reset tasks
drive their requests at the falling edge, because Verilator gave 3 low edges
for a reset of 4 with the locked tasks, below the specified minimum.

``release_1_2`` fails on the release 1.1 RTL (``VERSION`` read 0x00000101,
``UNMATCHED`` never set, the core reset cases) and passes on release 1.2's.
Each of its checks was seen to fail once on a temporary change to a private
copy, not kept: the expected ``VERSION`` flipped, label 3 in the frames of
labels 0 to 2, the clear dropped, a write of 0 made 0x20, the race's clear
aimed at another bit, the slave reset in place of the core reset, and the
model case's flags put back to 16.

Synthesis at 0.8 ns: 43,674 cells, 16,660 registers (the grade: 43,797 and
16,657), area 28,931.8, 0 ps to spare by the estimate. The logic difference
against the grade's netlist (``scripts/metal_diff.py``, on 32,768 random
patterns a net, ``scan_en`` at 0) gives three changed endpoints (read data
bits 0, 1 and 5) and three added registers (``clear_toggle[5]`` on
``s_axi_aclk``, ``clear_seen[5]`` and ``error_flags[5]`` on ``clk``), whose
cones need 23 gates of the release 1.2 netlist on 45 signals that the layout
carries. Mapped onto the spare gate types alone, they are 38 gates: 15
``AND2x2``, 9 ``AO22x1``, 5 ``OR2x2``, 3 ``AOI21x1``, 2 ``INVx2``, 2
``OAI21x1``, a ``NAND2x1`` and an ``XOR2x1``. Twelve gates of the old cones
(ten read multiplexer gates and two hold buffers) lose every load.

Release 1.2: the metal ECO
--------------------------

``flow/8_metal_eco.tcl`` on each revision's routed spare base. Hold at the
fast corner of the six endpoints, as the stage reports it after connecting
the spares and before any wire is routed (its estimate before the change),
and on the extracted wires after the ECO, with the setup slack of the
extracted wires:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Base, estimate
     - Base, extracted (setup)
     - Narrow, estimate
     - Narrow, extracted (setup)
   * - ``read_data[0]``
     - +59.3 ps
     - +40.2 ps (+64.5)
     - +34.9 ps
     - +27.1 ps (+248.3)
   * - ``read_data[1]``
     - +24.4 ps
     - +16.5 ps (+277.1)
     - +18.3 ps
     - +19.9 ps (+355.4)
   * - ``read_data[5]``
     - +99.0 ps
     - +80.2 ps (+157.7)
     - +55.8 ps
     - +54.0 ps (+336.1)
   * - ``clear_seen[5]``
     - +53.5 ps
     - +39.4 ps (+377.0)
     - -5.3 ps
     - +35.2 ps (+393.2)
   * - ``clear_toggle[5]``
     - +72.6 ps
     - +61.1 ps (+970.0)
     - +73.6 ps
     - +60.9 ps (+886.2)
   * - ``error_flags[5]``
     - +87.6 ps
     - +44.2 ps (+286.6)
     - +118.9 ps
     - +69.7 ps (+259.5)

On the global routes the stage gave the endpoints under 19 ps (its 8 ps
margin and 11 ps for the estimate's shortfall) spare ``HB4xp67`` buffers
from the groups near the slave: one in each revision, in front of
``clear_seen[5]``. The estimate before routing leaves the new nets without
wires, and the global routes add them, so the two estimates differ. Each
revision's ECO took 42 spares and rerouted only the nets whose pins changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Narrow
   * - Spares taken (flops, gates, hold buffers)
     - 42 (3, 38, 1)
     - 42 (3, 38, 1)
   * - Old gates tied off
     - 12
     - 12
   * - Cells by type and place added, removed (``make metal-changes``)
     - 0, 0 (3 renamed)
     - 0, 0 (3 renamed)
   * - Signal nets rerouted (39 new and 12 removed in each)
     - 121
     - 126
   * - Layers changed
     - M1 (V1 via pads only), V1 to V6, M2 to M7
     - the same
   * - Layers unchanged
     - V7, M8, V8, M9
     - V7, M8, V8, M9
   * - Router violations, signal wiring on M1
     - 0, 0
     - 0, 0

Both refusals of the stage were seen (``make metal-eco-broken``): a patch
whose first gate asks for ``FAx1_ASAP7_75t_R`` stops with ``no free spare
FAx1_ASAP7_75t_R within 80 um of gate 0``, and a patch whose hold buffer has
no spare stops with ``u_registers.clear_seen[5]$_DFF_P_/D runs out of hold
delay at -21.6 ps``.

The first whole run of base failed ``goals`` only: the command counts cells
by name, so the three registers renamed from spare flops count as 3 cells
added and 3 removed, against bounds of 0. The goals now allow those three
(``signoff/dea_metal.goals.toml``), beside 0 moved and resized and at most
150 nets rerouted, which the patch derives (48 existing nets whose pins
change, 38 new ones, up to 20 tie nets and 12 hold buffer nets, and a
quarter more).

The first metal layouts of the workspace and those of a first clean-clone run
differed in one input of one gate (``rebuffer585`` or ``_049809_``, two nets
with the same function): the logic difference took the first such net that
its walk over Python sets met, and the order of a set changes with the hash
seed of each run. The Makefile now runs the difference and the patch with a
fixed seed, two runs give the same files, and the layouts and figures here
are of that patch (121 and 126 nets; the first base layout had 123, with two
hold buffers).

Sign-off of release 1.2
-----------------------

The first whole runs in the workspace were made on the first metal layouts
(base with goals of 0 cells added and removed, which it failed alone;
narrow SIGNOFF PASS, +28.7 ps, 125 nets). The figures below are of the
layouts of the fixed patch, which the clean clone built byte for byte, from
the ``--release`` runs in the workspace (``signoff run CONFIG --release``,
own ``--out``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (``dea-1g25-metal-base``)
     - Narrow (``dea-1g25-metal-narrow``)
   * - Verdict with ``--release``
     - SIGNOFF PASS, 30 checks (record 16 of 16)
     - SIGNOFF PASS, 30 checks (record 16 of 16)
   * - Setup, slow corner
     - +22.2 ps, ``u_input.depth_weight[2]`` to ``u_cost.cost[13].key[12]``
     - +28.8 ps, ``u_input.depth_weight[0]`` to ``u_cost.cost[12].key[12]``
   * - Hold, fast corner
     - +6.5 ps, ``s_axi_aresetn`` to ``u_registers.slave_reset_pin``
     - +6.7 ps, ``color_tdata[5]`` to ``u_input.color_pin_word[5]``
   * - ``frozen`` against the spare base
     - base layers, outline, pins, pin order, V7, M8, V8, M9: 0 changes
     - the same, 0 changes
   * - Figures of ``frozen``: cells added, removed, moved, resized; nets
       rerouted
     - 3, 3, 0, 0; 121
     - 3, 3, 0, 0; 126
   * - ``equiv`` against the release 1.2 synthesis, ``bench`` at 0.8 ns
     - pass (6 of 6), pass (16 of 16, ``release_1_2`` included)
     - the same
   * - Port registers from the mean arrival (``clk``, slow corner)
     - 20.8 ps
     - 17.9 ps
   * - Power on the workload, IR drop, worse rail (estimates)
     - 147.0 mW, 0.94%
     - 147.8 mW, 1.00%

Clean-clone ``make signoff``
----------------------------

``make signoff`` ran in a fresh clone of commit b708624, beside the lock
folder, with an empty build folder, in 8,956 s (149 min 16 s), with the
``--release`` runs and DRC draws of the workspace beside it for most of that
time: 101 steps passed, 0 failed. The whole runs of the spare base and
release 1.2 with ``--record`` gave SIGNOFF PASS, 29 checks each, with the
slacks of the workspace runs (setup and hold 0.022205 and 0.006573,
0.028828 and 0.006572 spare base; 0.022187 and 0.006516, 0.028763 and
0.00674 release 1.2), and every own check passed (four-state, power and its
refusal, the metal ECO's refusals, frozen equivalence and its refusal, scan
shift, Vt, floorplan and slot refusal on each level, spare reach and its
refusal, metal changes). It built the six released layouts
byte-identical to runs/release_layouts.sha256 and the spare base and release
1.2 of both revisions byte-identical to the workspace's (final DEF SHA-256
``96a19d90...`` and ``afc53599...`` spare base, ``9be093d9...`` and
``97d17058...`` release 1.2). ``--only sdc,slack`` of the six released
configurations passed both checks with every slack equal to runs/signoff.csv:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup, hold (ns)
   * - ``dea-base``, ``dea-narrow``
     - 0.048953, 0.007475; 0.029534, 0.008456
   * - ``dea-eco-base``, ``dea-eco-narrow``
     - 0.048232, 0.007826; 0.029302, 0.008456
   * - ``dea-1g25-base``, ``dea-1g25-narrow``
     - 0.01556, 0.0076; 0.016289, 0.006965

The clean-clone ``make signoff`` of commit 7ff296a, which adds the
derivative (runs/dea_hw10.rst; 114 of 114 steps in 8,943 s), built the
same spare base and release 1.2 DEFs, gave the same four SIGNOFF PASS
verdicts and slacks, the same ``sdc`` and ``slack`` figures of the six
released configurations, and rewrote runs/signoff.csv with no change.

ERROR clear edge and the UNMATCHED race
---------------------------------------

The release 1.2 testbench swept a label 3 pixel across a write of 1 to
``ERROR`` bit 5 and passed when the outcome changed once, from cleared to
kept, on both ``clk`` phases. It never checked where the change fell. A
register slave whose clear beats an event in the same cycle, or whose clear
arrives one ``clk`` cycle later, moves the change by one clock and still
passed. The interface specification did not say at which ``clk`` edge a write
to ``ERROR`` takes effect, so the race rule ("the event wins") had no cycle to
refer to.

The register slave registers the address and data pins, so a write is known
one ``s_axi_aclk`` edge after the later of its two handshakes. The toggle of
the clear changes at that edge, and the clear reaches the flags one ``clk``
edge later. Counted on ``clk`` from the handshake edge ``T``, the flags clear
at ``T + 3``, and a flag set at that edge stays set. For ``UNMATCHED`` this
means that a pixel accepted at ``T + 2`` keeps the bit and one accepted at
``T + 1`` is cleared. The specification now gives this rule in the ``ERROR``
row of the register table, defines the edge at which a write is taken, and
states the race in terms of that edge. The RTL is unchanged.

The ``release_1_2`` test keeps its sweep and now requires the change at
exactly that offset. A second part issues twelve writes of 1 to bit 5, with
address and data together, the address last and the data last. It watches the
AXI pins at the falling ``clk`` edge and places a label 3 pixel at 0 to 3
clocks after the handshake, so that the crossing is tested on both ``clk``
phases. Each trial checks that the handshake and the pixel landed where they
were planned before it judges the bit.

.. list-table::
   :header-rows: 1

   * - RTL
     - Testbench before
     - Testbench after
   * - Release 1.2
     - BENCH PASS
     - BENCH PASS (``build/signoff-r12b-bench``)
   * - Clear wins over an event in the same cycle
     - BENCH PASS (``build/signoff-r12b-oldbench-clearwins``)
     - BENCH FAIL, 5 errors (``build/signoff-r12b-clearwins-same-cycle``)
   * - Clear one ``clk`` cycle later
     - not run
     - BENCH FAIL, 5 errors (``build/signoff-r12b-clearwins-one-later``)
   * - Clear one ``clk`` cycle earlier
     - not run
     - BENCH FAIL, 5 errors (``build/signoff-r12b-clearwins-one-earlier``)
   * - Release 1.1
     - BENCH FAIL, 28 errors (``build/signoff-r12-bench-rtl11``)
     - BENCH FAIL, 44 errors (``build/signoff-r12b-rtl11``)

On release 1.2 the ``release_1_2`` run reads::

   UNMATCHED sweep: pixels taken from 2 clocks after the clear keep the flag, up to 1 are cleared
   check UNMATCHED set at the clk edge of its clear stays set       passed 3        failed 0
   check UNMATCHED set one clk edge before its clear is cleared     passed 3        failed 0

With the clear winning in the same cycle it reads::

   UNMATCHED sweep: pixels taken from 3 clocks after the clear keep the flag, up to 2 are cleared
   ERROR cycle 16434, UNMATCHED racing its clear by pixel-to-handshake offset: pixel taken 2 clocks after the handshake: UNMATCHED read 0
   ERROR cycle 16822, UNMATCHED set at the clk edge of its clear stays set: shape 0: pixel taken 2 clocks after the handshake at cycle 16746, ERROR read 0x10

Release 1.1 has no bit 5. There the checks that expect the bit kept fail and
those that expect it cleared pass, which says nothing about the clear edge.

After the patch was regenerated, the rtl files of the release 1.2 copy are
byte-identical to those of the earlier build, so the released layouts keep
their DEFs. The run ``build/signoff-r12b-full`` (lock, design, bench,
coverage, mutants) passed: 635 of 637 lines and 336 of 337 branches were
covered, and 30 of 30 mutants and 20 of 20 control mutants were caught. These
are the figures of the release run before the change.

The ``errors`` test sweeps bits 0 to 4 against their clear in the same loose
way. With the clear winning in the same cycle that run still passed, so the
edge is tested for bit 5 alone. Bits 0 to 4 share the flag register and its
clear with bit 5.

DRC draws
---------

``signoff run CONFIG --only drc --seed N --out build/so-NAME-drcN`` beside
the whole runs' own draw, listed by ``scripts/drc_windows.py`` (with
``--nets``, against the rerouted nets that ``make metal-changes`` lists):

.. list-table::
   :header-rows: 1

   * - Layout
     - Draws
     - Windows covered
     - Violations
     - Rerouted nets wholly, partly, not in a drawn clip
   * - Spare base, base
     - seeds 1 to 5 and the whole run's
     - 356 of 777 (45.8%)
     - 0
     - 
   * - Spare base, narrow
     - seeds 1 to 5 and the whole run's
     - 345 of 714 (48.3%)
     - 0
     - 
   * - Release 1.2, base
     - seeds 1, 3 and 4 and the whole run's
     - 301 of 777 (38.7%), was 238 (30.6%)
     - 0
     - 24, 84, 0 of 108 with wiring (13 removed), was 19, 84, 5
   * - Release 1.2, narrow
     - seeds 2 to 5 and the whole run's
     - 325 of 714 (45.5%), was 143 (20.0%)
     - 0
     - 28, 85, 0 of 113 with wiring (13 removed), was 18, 86, 9

Further draws were run on the release 1.2 layouts one after another with
``signoff run CONFIG --only drc --seed N -j 4 --out build/so-metal-LAYOUT-drcN``
until every rerouted net lay in at least one drawn clip. Base took seeds 3
and 4, and narrow took seeds 2 to 5. Seed 2 of base and seed 1 of narrow were
not used, because their folders hold draws that were stopped before the check
finished. Every draw passed with 0 violations on 156 windows of base or 143 of
narrow. A draw took 17 to 21 minutes on 4 cores beside other runs (1041 s to
1273 s in the drc check).

The nets that no earlier draw reached were first reached by these draws:

.. list-table::
   :header-rows: 1

   * - Layout
     - Net
     - First reached by
     - In the drawn clips now (points)
   * - base
     - ``metal_eco_6``
     - seed 3
     - partly (9 of 10)
   * - base
     - ``metal_eco_7``
     - seed 3
     - wholly (4 of 4)
   * - base
     - ``metal_eco_8``
     - seed 3
     - wholly (10 of 10)
   * - base
     - ``spare40_low0``
     - seed 4
     - partly (78 of 81)
   * - base
     - ``spare40_low1``
     - seed 4
     - wholly (52 of 52)
   * - narrow
     - ``metal_eco_25``
     - seed 2
     - partly (21 of 22)
   * - narrow
     - ``metal_eco_7``
     - seed 3
     - wholly (4 of 4)
   * - narrow
     - ``metal_eco_8``
     - seed 3
     - partly (30 of 32)
   * - narrow
     - ``metal_eco_10``
     - seed 3
     - wholly (4 of 4)
   * - narrow
     - ``spare22_low0``
     - seed 3
     - wholly (49 of 49)
   * - narrow
     - ``spare40_low2``
     - seed 3
     - partly (58 of 61)
   * - narrow
     - ``spare40_low3``
     - seed 3
     - partly (51 of 52)
   * - narrow
     - ``metal_eco_33``
     - seed 4
     - wholly (4 of 4)
   * - narrow
     - ``spare37_low0``
     - seed 5
     - partly (68 of 69)

A net counts as inside by the points of its DEF wiring (ends and bends), so
a partly covered net still has wiring in windows that no draw checked. That
wiring, on 84 nets of base and 85 of narrow, and the 476 windows of base and
389 of narrow that were never drawn rest on the router's own check and on the
sign-off ``routing`` check. The lists are in
runs/drc_windows_1g25_spare_base.txt, runs/drc_windows_1g25_spare_narrow.txt,
runs/drc_windows_1g25_metal_base.txt and runs/drc_windows_1g25_metal_narrow.txt.

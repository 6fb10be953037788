Low-power build of the 1.25 GHz grade
=====================================

The low-power build ``dea_1g25_lp`` is release 1.2 of the grade with gated
row memory clocks and window words that load once a word period
(``make final views GRADE=1g25 RELEASE=1.2 LOWPOWER=1``). Its sources are a
copy with the release 1.1 and 1.2 patches and ``eco/dea_1g25_lp.patch``,
synthesized at 0.8 ns into a frozen netlist of its own, and laid out afresh
in each revision's release 1.1 outline with spare groups as in the spare
base. Its goal is at most 135 mW on the workload in each revision.

Power of the spare base and the estimates
-----------------------------------------

The estimates were written from the spare base's power by group before the
rtl changed. Figures are from the power report of the spare base's whole
sign-off runs (``make power GRADE=1g25 RELEASE=1.1 SPARES=1``, typical
corner, 0.8 ns, workload activity), and from the same run's power summed by
register name (one session on ``build/signoff/dea-1g25-spare-VARIANT``,
instance power at the typical corner).

.. list-table:: Liberty power of the spare base by group (mW)
   :header-rows: 1

   * - Group
     - Base
     - Narrow
   * - Row SRAMs
     - 58.485
     - 58.326
   * - Clock trees
     - 11.794
     - 12.864
   * - Window
     - 20.307
     - 20.251
   * - Cost unit
     - 0.145
     - 0.153
   * - Spares
     - 0.151
     - 0.159
   * - Rest
     - 8.115
     - 8.095
   * - All
     - 98.996
     - 99.848

With the fixed 3 mW of each of the sixteen SRAMs, the sign-off power item
gives 147.0 mW (base) and 147.8 mW (narrow).

SRAM clock gating
~~~~~~~~~~~~~~~~~

The SRAM view charges 1.345 pJ on each edge of its clock whatever
``ce_in`` is, 3.36 mW per SRAM at 1.25 GHz and 53.8 mW for sixteen. In the
workload activity ``ce_in`` of every SRAM is high in 74.91% of the clocks,
so a gate enabled by a copy of the chip-enable register closes on 25.09%:

.. list-table:: Estimate of the SRAM clock gates, each revision (mW)
   :header-rows: 1

   * - Item
     - Change
   * - SRAM clock pins, 53.8 x 25.09%
     - -13.49
   * - SRAM clock branches (base 0.549, narrow 0.462), a quarter
     - -0.14, -0.12
   * - Sixteen gates and the repeater that each gate drives
     - +0.5
   * - Net
     - -13.1

Window words loaded once a word period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window word registers in the pin channels (2,000 flops: 15 words of
128 bits and the oldest row's 80) shift one pixel every step, so their
clocks run in every clock. A word that is loaded by its capture alone, with
a two-bit pixel select in front of the channel's outgoing pixel, clocks in
one clock of four, like the cascade words beside it.

.. list-table:: Estimate of the window word measure, each revision
   :header-rows: 1

   * - Item
     - Base
     - Narrow
   * - Window word flops now, per flop
     - 3.656 mW, 1.83 uW
     - 3.598 mW, 1.80 uW
   * - Cascade word flops, clocked once a word period, per flop
     - 0.85 uW
     - 0.85 uW
   * - Flops, 2,000 x (now - cascade)
     - -1.96 mW
     - -1.90 mW
   * - Their clock pins on the gated leaf nets, three clocks of four
     - about -0.7 mW
     - about -0.7 mW
   * - Pixel selects, 512 four-way selects switching every step
     - about +0.3 mW
     - about +0.3 mW
   * - Net
     - about -2.3 mW
     - about -2.3 mW

The select adds no stage: the outgoing pixel comes from the word register
through the select instead of straight from its low bits, in the same clock,
so the latency derivation stays at 42 clocks.

Other candidates were read and left out. The window rows' pixel and label
registers (9,756 flops, 18.2 mW) shift with every step and are already
gated on it, and the workload steps in 81,920 of its 82,036 clocks. The
clock trees differ by 1.07 mW between the revisions, but no cause in the
spare base's trees was found that a setting of the tree builder would
remove with an estimate of its own.

.. list-table:: Expected power on the workload (mW)
   :header-rows: 1

   * - Revision
     - Spare base
     - SRAM gates
     - Window words
     - Expected
     - Goal
   * - Base
     - 147.0
     - -13.1
     - -2.3
     - 131.6
     - 135
   * - Narrow
     - 147.8
     - -13.1
     - -2.3
     - 132.4
     - 135

Synthesis
---------

The copy with the three patches passes the locked bench of release 1.2 at
0.8 ns before synthesis (``signoff run signoff/dea_1g25_lp.toml --only
lock,design,bench``: 16 of 16 items). First synthesis at 0.8 ns (``make
lp-synth GRADE=1g25 RELEASE=1.2 LOWPOWER=1``), frozen after the first full
pass below (flow/frozen_netlist_1g25_lp.sha256):

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Clock gates
     - Standard-cell area (um2, Liberty)
     - Estimated slack
   * - Release 1.2
     - 43,674
     - 16,660
     - 72
     - 28,931.8
     - 0 ps
   * - Low-power build
     - 41,424
     - 16,708
     - 104
     - 28,820.5
     - +3 ps

The 48 new registers are the sixteen chip-enable copies and the sixteen
two-bit pixel selects, and the 32 new gates are the sixteen SRAM clock gates
and the sixteen window word gates. The cells fall by 2,250, because the
2,000 window word flops lose the two-way shift select in front of each, for
512 four-way pixel selects. The latest path at synthesis is still the
window select into the cost unit's gradient.

Clock tree and memory clocks
----------------------------

The tree builder's stage takes each SRAM's gate off the tree with the SRAM
(``flow/5_clock_tree.tcl``, in the low-power build only). A branch is
chosen with 55 ps allowed for the gate and the repeater beside it, with
repeaters 60 um apart and 38 ps a stage; the delay buffers behind the gate
then trim the lead at the pin. In the first attempt the gate, hung at an
early buffer with repeaters every 30 um, drove the first span of wire
itself: its slow edge made the branches 20 to 30 ps later than estimated,
and two SRAMs of each revision found no buffer early enough (``no buffer of
the free tree is early enough``). With the repeater beside the gate and
longer spans every SRAM found a branch, and a branch that comes out more
than 12 ps short of the 60 ps lead is hung again on an earlier buffer when
there is one. That happened once in each revision (SRAM 12 narrow went from
46.7 to 66.7 ps). The leads at SS after the stage are 50.1 to 67.9 ps
(base) and 49.6 to 67.1 ps (narrow), against 47.9 to 67.3 ps and 50.5 to
64.7 ps in the spare base.

On the final layouts, with the extracted wires of each corner (``make
memory-clocks``, one session a corner):

.. list-table::
   :header-rows: 1

   * - Corner
     - Revision
     - SRAM clock insertion
     - Lead over the input registers
     - Worst SRAM input hold
     - Worst clock transition
     - Worst gate enable setup, hold
   * - SS
     - base
     - 249.6 to 280.7 ps
     - 47.2 to 73.4 ps
     - +39.7 ps
     - 62.4 ps
     - +257.8, +273.9 ps
   * - TT
     - base
     - 182.2 to 200.0 ps
     - 38.8 to 59.1 ps
     - +19.1 ps
     -
     -
   * - FF
     - base
     - 141.5 to 158.4 ps
     - 32.0 to 52.7 ps
     - +8.2 ps (``wd_in[94]`` of SRAM 4)
     - 39.9 ps
     - +498.7, +146.9 ps
   * - SS
     - narrow
     - 244.2 to 276.3 ps
     - 46.9 to 76.0 ps
     - +47.4 ps
     - 71.3 ps
     - +237.7, +263.7 ps
   * - TT
     - narrow
     - 175.0 to 202.3 ps
     - 39.5 to 61.6 ps
     - +24.1 ps
     -
     -
   * - FF
     - narrow
     - 136.6 to 160.7 ps
     - 33.8 to 54.4 ps
     - +11.2 ps (``wd_in[95]`` of SRAM 6)
     - 49.4 ps
     - +479.3, +142.8 ps

Every SRAM clock pin is driven through its own gate and 5 to 7 buffers
(the repeater beside the gate, the span repeaters, the ``BUFx6f`` and the
delay buffers), and no gate drives an SRAM pin. The worst transition at an
SRAM clock pin is 71.3 ps, against the SRAM view's 227 ps. The check
refuses the spare base of each revision, whose 16 SRAMs are clocked without
gates (``make memory-clocks-broken``: 16 failures).

Routing and closure
-------------------

Both revisions routed with no overflow and no violation left by the
router, and needed no closure beyond the spare base's stages (flow's timer,
extracted wires):

.. list-table::
   :header-rows: 1

   * - Stage
     - Base setup, hold
     - Narrow setup, hold
   * - After the clock tree, placement estimate
     - +4.7, +10.0 ps
     - +13.0, +10.0 ps
   * - Routed and extracted
     - +4.5, +6.1 ps
     - +5.5, +4.1 ps
   * - Setup recovery (10 hold buffers taken out, 21 cells to a lower
       threshold; 216 cells narrow)
     - +27.0, +5.6 ps
     - +17.4, +5.2 ps
   * - Hold ECO (4 and 2 buffers)
     - +27.0, +8.0 ps
     - +17.4, +8.4 ps

Worst setup slack of each class of paths after the hold ECO against the
spare base (``make path-classes``):

.. list-table::
   :header-rows: 1

   * - Class
     - Spare base, base
     - Low-power, base
     - Spare base, narrow
     - Low-power, narrow
   * - Stream inputs to registers
     - +42.8 ps
     - +24.4 ps
     - +42.5 ps
     - +19.8 ps
   * - Window select into the cost unit
     - +25.8 ps
     - +44.1 ps
     - +40.3 ps
     - +25.6 ps
   * - Row memory read data
     - +403.6 ps
     - +325.4 ps
     - +398.3 ps
     - +351.0 ps
   * - Clock gate enables
     - +188.4 ps
     - +150.2 ps
     - +187.2 ps
     - +186.3 ps
   * - All paths
     - +18.7 ps
     - +24.4 ps
     - +25.1 ps
     - +17.3 ps

The channel registers into the window, a class that now starts at the pixel
selects, keep +118.0 ps (base) and +89.6 ps (narrow). The SRAM read data
lose 53 to 78 ps because the SRAM clocks now arrive later by the gate's
delay while the channel registers are clocked as before; they keep more
than +325 ps.

Power measured against the spare base
-------------------------------------

Power was measured on the first routed layout of each revision before any
closure beyond the spare base's stages (``signoff run CONFIG --only power
--out build/signoff-lp-power-VARIANT``): 128.29 mW (base) and 128.18 mW
(narrow), 6.7 and 6.8 mW under the goal. The layouts were then signed off
unchanged, and the whole runs give the same figures. The report by group
(``make power GRADE=1g25 RELEASE=1.2 LOWPOWER=1``) against the spare base's
(Liberty power, typical corner, mW):

.. list-table::
   :header-rows: 1

   * - Group
     - Spare base, base
     - Low-power, base
     - Spare base, narrow
     - Low-power, narrow
   * - Row SRAMs
     - 58.485
     - 43.295
     - 58.326
     - 43.323
   * - Clock trees
     - 11.794
     - 11.002
     - 12.864
     - 10.982
   * - Window
     - 20.307
     - 20.380
     - 20.251
     - 20.359
   * - Cost unit
     - 0.145
     - 0.153
     - 0.153
     - 0.144
   * - Spares
     - 0.151
     - 0.164
     - 0.159
     - 0.157
   * - Rest (row buffer channels, input, output, register slave)
     - 8.115
     - 5.294
     - 8.095
     - 5.213
   * - All
     - 98.996
     - 80.288
     - 99.848
     - 80.178
   * - Power item, with 3 mW for each SRAM
     - 147.0
     - 128.3
     - 147.8
     - 128.2

Each measure's estimate beside its measured saving. The measured items are
sums of the instance power that the power runs list
(``power/instances.tsv``), by instance name: the SRAMs, their clock branches
(``memoryN_clock``, ``memoryN_delay``), the SRAM gates and chip-enable
copies, the window word flops, pixel selects and their gates. What the
clock trees and the rest of the row buffer change otherwise is listed on its
own.

.. list-table::
   :header-rows: 1

   * - Item (mW)
     - Estimate
     - Base
     - Narrow
   * - SRAM clock gates: the SRAMs
     - -13.49
     - -15.19
     - -15.00
   * - SRAM clock gates: branches, gates and chip-enable copies
     - +0.36
     - -0.01
     - +0.04
   * - Window words: word flops, select flops, gates and the selects
     - -2.3 with their leaf nets
     - -2.55
     - -2.62
   * - Clock trees otherwise (the word gates' leaf nets, and the tree)
     - about -0.7
     - -0.76
     - -1.89
   * - Rest of the row buffer's registers
     - 0
     - -0.30
     - -0.29
   * - Window, cost unit and spares
     - 0
     - +0.09
     - +0.10
   * - All
     - -15.4
     - -18.71
     - -19.67

The SRAMs' internal power fell by 13.50 mW in each revision, as estimated.
Their switching power fell by another 1.69 mW (base) and 1.51 mW (narrow):
the power run's activity comes from the kit's Verilog model of the SRAM,
which sets the read data unknown on an edge with ``ce_in`` low, and the
spare base's run counted those edges as read data toggles. With the gates
no such edge reaches the SRAM. The rest of the row buffer's registers lose
about 0.3 mW for the same reason: the cascade and window words no longer
capture the unknown data. The narrow revision's clock tree comes out
1.89 mW under the spare base's, against 0.76 mW in base: the spare base's
narrow tree had 118 more cells than base's, and the low-power build's has
49 fewer (1,191 against 1,240 cells).

Every SRAM gate is closed in 25.09% of the clocks of the workload
(``memory_gating.tsv`` of the power report): its enable is high in 74.91%,
the same share as the SRAM's ``ce_in``. The gate-level check on the final
netlist (``make sram-clock``) counts the same: 61,457 rising edges at each
SRAM clock pin in 82,036 clocks, equal to the clocks with ``ce_in`` high,
16 of 16 SRAMs in each revision, closed share 25.1%. Its refusal (``make
sram-clock-broken``) fails on SRAM 0 alone in a copy with that gate's
enable tied high (82,036 edges, 20,579 of them with ``ce_in`` not high).

Sign-off
--------

The whole sign-off of each revision with ``--record`` (``signoff run
signoff/dea_1g25_lp.toml --record`` and ``dea_1g25_lp_narrow.toml``) gave
SIGNOFF PASS with 29 checks passed (antenna, rebuilt, levels, faults and
record not applicable), the power goal of at most 135 mW among the goals:

.. code-block:: text

   figures: bench_pixels_per_clock=1 bench_cycles=82036 synth_cells=41408 die_area_um2=74754 core_area_um2=72320
            cell_area_um2=9002.6 wire_length_um=5.0714e+05 power_mw=128.29 period_ns=0.8 setup_slack_ns=0.028147
            hold_slack_ns=0.007873 timed_endpoints=71832 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS dea-1g25-lp-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: bench_pixels_per_clock=1 bench_cycles=82036 synth_cells=41408 die_area_um2=68584 core_area_um2=66278
            cell_area_um2=8961.3 wire_length_um=5.0818e+05 power_mw=128.18 period_ns=0.8 setup_slack_ns=0.021337
            hold_slack_ns=0.006606 timed_endpoints=71820 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS dea-1g25-lp-narrow: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Narrow
   * - Setup at SS, worst path
     - +28.1 ps, ``u_input.depth_read[0]`` to ``u_input.frame_width[2]``
     - +21.3 ps, ``u_input.depth_weight[2]`` to ``u_cost.cost[13].key[12]``
   * - Hold at FF, worst path
     - +7.9 ps, ``u_input.frame_count[5]`` to
       ``u_registers.read_data[13].held.value``
     - +6.6 ps, ``u_row_buffer.memory[5].inner.hold_pixel[31]`` to the SI
       pin of ``u_row_buffer.memory[5].inner.window_word[46]``
   * - Port skew of ``clk`` at SS (limit 40 ps)
     - 21.7 ps
     - 16.8 ps
   * - Power on the workload (goal 135 mW)
     - 128.29 mW
     - 128.18 mW
   * - Static IR drop, ``VDD`` and ``VSS`` (limit 2%)
     - 0.73%, 0.87%
     - 0.73%, 0.81%
   * - Cells, synthesized (sign-off count) and in the final netlist
     - 41,424 (41,408) and 50,988
     - 41,424 (41,408) and 51,085
   * - Die, utilization (floorplan check)
     - 360.504 x 207.360 um = 74,754 um2, 43.99%
     - 330.750 x 207.360 um = 68,584 um2, 47.92%
   * - SLVT share (limit 25%)
     - 4.7% (2,413 of 50,988 cells)
     - 3.0% (1,544 of 51,085 cells)
   * - Spare groups, cells and ties
     - 49, 965 and 116
     - 48, 904 and 108

The same layouts with ``--release`` gave SIGNOFF PASS with 30 checks in each
revision (antenna, rebuilt, levels and faults not applicable), ``record``
finding 16 of 16 items equal to the figures above.

Own checks on both final netlists and layouts, all passed (``make ...
GRADE=1g25 RELEASE=1.2 LOWPOWER=1 CHECK_NETLIST=build/1g25/lp/VARIANT/final.v
CHECK_LAYOUT=final``):

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Narrow
   * - ``frozen-equivalence`` against the build's synthesis, spare flops
       listed and left out
     - equivalent, 110 unused spare flops
     - equivalent, 104 unused spare flops
   * - ``frozen-equivalence-broken`` (two inputs swapped)
     - not equivalent, exit 1
     - not equivalent, exit 1
   * - ``scan-shift``
     - 32 chains of 131 to 539 flops, 16,818 flops, intact
     - 32 chains of 127 to 539 flops, 16,812 flops, intact
   * - ``check-floorplan``: chains of ``clk``
     - 31 of 538 to 539 flops, 0.2% apart
     - 31 of 538 to 539 flops, 0.2% apart
   * - ``check-floorplan-slot-broken`` (the other revision's slot)
     - refused
     - refused
   * - ``check-spares``, farthest logic cell (reach 45 um)
     - 44.6 um (from an ``SDFHx1``)
     - 41.4 um
   * - ``check-spares-broken`` (the grade's layout without spares)
     - refused
     - refused
   * - ``sram-clock``, ``sram-clock-broken``
     - 16 of 16, closed 25.1%; refused
     - 16 of 16, closed 25.1%; refused
   * - ``memory-clocks`` at SS, TT and FF, ``memory-clocks-broken``
     - passed; refused
     - passed; refused
   * - ``four-state`` of the patched RTL, ``lp-patch-broken``
     - passed; refused
     - (same sources)

The ``sram-clock`` run is the locked bench's workload on the final netlist
with the kit's cell models, and the bench passes on it too (``BENCH
PASS``).

DRC draws
---------

Each revision's layout was checked by the DRC deck in five draws: the whole
runs' draw (the same windows with ``--record`` and ``--release``) and
``signoff run CONFIG --only drc --seed N --out build/so-lp-VARIANT-drcN``
for seeds 1 to 4, beside other runs. No draw found a violation
(scripts/drc_windows.py lists the windows of each draw):

.. list-table::
   :header-rows: 1

   * - Revision
     - Draws
     - Windows drawn each
     - Windows covered
     - List
   * - Base
     - 5
     - 156
     - 313 of 777 (40.3%)
     - runs/drc_windows_1g25_lp_base.txt
   * - Narrow
     - 5
     - 143
     - 305 of 714 (42.7%)
     - runs/drc_windows_1g25_lp_narrow.txt

The windows not drawn, 59.7% (base) and 57.3% (narrow) of each die, are
unchecked by the deck. The router reported no violation in either layout.

Clean-clone ``make signoff``
----------------------------

``make signoff`` ran in a fresh clone of commit 5adc6d0, beside the lock
folder, with an empty build folder and an empty home folder, in 13,398 s
(223 min), with the ``--release`` runs, DRC draws and CI of the workspace
beside it: 147 steps passed, 0 failed. It built both revisions of the
low-power build with final DEFs and netlists byte-identical to the
workspace's (DEF SHA-256 ``38dfb9ab...`` base, ``5a4a665b...`` narrow), and
the spare base, release 1.2 and the derivative byte-identical to theirs,
so the clock tree stage's low-power switch left the earlier builds as they
were. The six released layouts equalled their recorded sums. The whole runs
with ``--record`` gave SIGNOFF PASS on the low-power build of both
revisions (29 checks) with the figures above, and rewrote runs/signoff.csv
with no change against the workspace's record. Its power reports gave
80.288 and 80.178 mW of Liberty power, and every own check of the
low-power build passed with the figures above, each refusal failing as it
should.

Eight-SRAM derivative of the 1.25 GHz grade
===========================================

The derivative ``dea_1g25_m8`` is the low-power build with its sixteen
``fakeram_256x128`` row SRAMs replaced by eight ``fakeram7_256x256``
(33.25 x 84 um). SRAM k holds row 2k in bits 127:0 and row 2k+1 in bits
255:128 of one word, at one address, and keeps the slot schedule of the row
SRAMs. In every word period slot 0 reads the window word of both rows, slot 1
reads their cascade word, slot 2 is idle and slot 3 writes the whole word.
The window word, cascade word and label tail registers stay per row. Each
SRAM has one clock gate, enabled by a copy of the chip-enable register kept
for that SRAM, so eight gates and eight copies take the place of sixteen.
Both revisions are built with ``make final views DERIVATIVE=m8 VARIANT=base``
or ``VARIANT=narrow`` and signed off with signoff/dea_1g25_m8.toml and
signoff/dea_1g25_m8_narrow.toml. The goal is at most 135 mW on the workload
in each revision, as for the low-power build.

Power estimate
--------------

The estimate was written from the measured power of the low-power build
before the RTL changed. Its figures come from the power report by group of
the low-power build's whole sign-off runs (``make power GRADE=1g25
RELEASE=1.2 LOWPOWER=1 VARIANT=...`` on ``build/signoff/dea-1g25-lp-base``
and ``dea-1g25-lp-narrow``, typical corner, 0.8 ns, workload activity), and
from the instance power and pin activity of the same runs
(``power/instances.tsv`` and ``activity/activity.tcl``).

The sign-off power item adds a fixed power for each SRAM to the Liberty
power. That is 16 x 3 mW in the low-power build and 8 x 6 mW in the
derivative, 48 mW in both, so the item moves with the Liberty power alone.

Row SRAMs
~~~~~~~~~

The two Liberty views differ in word width and area only (1,375.9 and
2,751.9 um2). Both charge 1.345 pJ on each edge of ``clk``, rise and fall,
0.013 pJ on each transition of an input pin and 128.9 uW of leakage. Each
SRAM clock pin of the low-power build sees 1.873e9 edges a second, two in
each of the 74.91% of clocks in which its gate is open.

The internal power of every SRAM in the power run is that of its clock pin
plus the transitions of ``ce_in`` and ``we_in`` at 0.013 pJ (SRAM 3 draws
2.5352 mW = 2.5190 + 0.0081 + 0.0081). The bus pins ``addr_in`` and
``wd_in`` are charged nothing, although the views give them the same energy.
At their activity they would add 0.36 and 1.41 mW to the low-power build.
Their count of transitions stays about the same for ``wd_in`` and halves for
``addr_in`` in the derivative.

The SRAM group scales as follows:

* Clock pins. Eight pins see the same 1.873e9 edges a second. The kit's view
  gives them 20.152 mW, half the power of sixteen. With the clock energy
  scaled by the bits of an access (2.690 pJ an edge) they draw 40.304 mW, the
  same as sixteen.
* ``ce_in`` and ``we_in``. Each SRAM keeps the enables of the row SRAMs with
  their transitions, on half the pins.
* Read data. SRAM k reads at the address and in the slots in which rows 2k
  and 2k+1 were read, so each of the 2,048 read data bits carries the
  sequence it had, in half the reads at twice the width. The loads in the
  channels stay, and the switching is taken as about the same. The wires
  from the pins of the wider macro are a judgement.
* Leakage. The view gives 128.9 uW for each SRAM, 1.031 mW for eight with
  either clock energy. If leakage were scaled by the bits as well, the
  second figure would gain 1.03 mW.

.. list-table:: Estimate of the SRAM group, typical corner (mW)
   :header-rows: 1

   * - Part
     - Low-power build, 16 SRAMs
     - Kit's view, 8 SRAMs
     - Scaled clock energy, 8 SRAMs
   * - Clock pins
     - 40.304
     - 20.152
     - 40.304
   * - ``ce_in`` and ``we_in``
     - 0.260
     - 0.130
     - 0.130
   * - Read data switching, base and narrow
     - 0.669, 0.697
     - about 0.67, 0.70
     - about 0.67, 0.70
   * - Leakage
     - 2.062
     - 1.031
     - 1.031
   * - Group, base
     - 43.295
     - 21.98
     - 42.13
   * - Group, narrow
     - 43.323
     - 22.01
     - 42.16
   * - Change
     -
     - -21.31
     - -1.16

The read data switching is what remained after the gates removed the
unknown read data of closed clocks (Low-power build of the 1.25 GHz grade,
Power measured against the spare base). The derivative keeps the gate share
of 25.09%, so no such toggles return.

Clock trees and row buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every SRAM clock pin is driven through its gate and a branch of buffers
(``memoryN_clock`` and ``memoryN_delay``). The sixteen branches take
0.462 mW (base) and 0.420 mW (narrow) in their buffers, and the sixteen gates
0.033 mW. Eight branches and eight gates are taken as half of that, about
-0.25 mW (base) and -0.23 mW (narrow). The tree to the channel registers is
otherwise unchanged. Note that a new placement can move the clock trees
further than this. The spare base's trees came out 0.40 mW under and
1.45 mW over those of the grade with nearly the same leaves (Power, Spare base
and release 1.2).

The row buffer's channel registers are counted in the rest, because the
power report groups registers by the unit in their name (``u_row_buffer``),
and the window group holds the window unit alone. The channels keep their
register count. The ``clock_enable`` copies fall from 16 to 8 and save
0.022 mW (base) and 0.021 mW (narrow) of their measured 0.044 and 0.043 mW.
Eight SRAMs also load their drivers with half the ``addr_in``, ``ce_in`` and
``we_in`` pins (5 fF each), about 0.03 mW less switching at the activity of
these pins, while the 2,048 ``wd_in`` nets stay. The rest is taken as about
-0.05 mW. The window, the cost unit and the spares do not change.

Expected power
~~~~~~~~~~~~~~

.. list-table:: Expected power on the workload, typical corner (mW)
   :header-rows: 1

   * - Group
     - Low-power, base
     - Derivative, base, kit's view
     - Derivative, base, scaled clock energy
     - Low-power, narrow
     - Derivative, narrow, kit's view
     - Derivative, narrow, scaled clock energy
   * - Row SRAMs
     - 43.295
     - 21.98
     - 42.13
     - 43.323
     - 22.01
     - 42.16
   * - Clock trees
     - 11.002
     - about 10.75
     - about 10.75
     - 10.982
     - about 10.75
     - about 10.75
   * - Window
     - 20.380
     - 20.38
     - 20.38
     - 20.359
     - 20.36
     - 20.36
   * - Cost unit
     - 0.153
     - 0.15
     - 0.15
     - 0.144
     - 0.14
     - 0.14
   * - Spares
     - 0.164
     - 0.16
     - 0.16
     - 0.157
     - 0.16
     - 0.16
   * - Rest (row buffer channels, input, output, register slave)
     - 5.294
     - about 5.24
     - about 5.24
     - 5.213
     - about 5.16
     - about 5.16
   * - All (Liberty)
     - 80.288
     - 58.68
     - 78.83
     - 80.178
     - 58.59
     - 78.74
   * - Power item, with 48 mW of fixed SRAM power
     - 128.29
     - 106.7
     - 126.8
     - 128.18
     - 106.6
     - 126.7

With the kit's view the derivative comes to about 107 mW in each revision,
28 mW under the goal of 135 mW. The sign-off power item is computed with
that view and should come out near it. With the clock energy scaled by the
bits of an access it comes to about 127 mW, 8 mW under the goal, and that is
the figure to judge the goal by, because a 256 x 256 macro senses and writes
twice the columns on each access. The 20.15 mW between the two figures is
SRAM clock energy alone.

Synthesis
---------

The copy with the memory patch, synthesized at 0.8 ns (``make m8-synth
DERIVATIVE=m8``), gives 41,495 cells with 16,700 registers and 96 clock gates,
against the low-power build's 41,424 cells, 16,708 registers and 104 gates.
The eight ``clock_enable`` copies and eight SRAM gates fewer are the only
register and gate changes. Standard-cell area is 6,479.0 um2 (28,823.0 with
the 22,344 um2 of SRAMs), against 6,348.8 um2. The netlist was frozen after
its first pass (flow/frozen_netlist_1g25_m8.sha256). The locked bench passed
on the patched RTL before any layout (``signoff run signoff/dea_1g25_m8.toml
--only lock,design,bench``: lock 3 of 3, design 14 of 14, bench 16 of 16,
one pixel a clock over 82,036 cycles).

With the row memory cell named in the flow's settings and one derate query
for every row memory, the earlier netlists were synthesized again and
reproduce their frozen sums (1.0, the grade, the derivative at half-width 10
and the low-power build), and release 1.1's and 1.2's syntheses their
earlier files byte for byte. The low-power build's base layout, rebuilt from
its frozen netlist with the changed flow in a separate folder, gave a final
DEF equal to its recorded sum.

Floorplan
---------

Both arrangements of the plan were placed in the base outline and routed
globally (``make channel-congestion``, ``make path-classes``):

* Facing pair. Each bank holds two columns, the outer one mirrored, around
  one pin channel of 24 um, so the four SRAMs of a bank put their pins on
  the same channel. A bank is 90.5 um wide.
* Columns toward the spine. Every column has a 12 um channel on its spine
  side, so SRAMs 3 and 4 face each other over the spine and the outer
  column's words cross the inner column.

The congestion figures are the global router's use of each layer's capacity
in the pin channels, beside the pins and in the 4 um at each mouth toward the
strip between the macro rows, on the placed layouts. The low-power build's
four 12 um channels are read the same way. No global routing cell overflows
in any of the three.

.. list-table:: Arrangements on the placed base layout (setup at SS, ideal clocks)
   :header-rows: 1

   * - Figure
     - Low-power build
     - Facing pair, 24 um
     - Toward the spine, 2 x 12 um
   * - Cascade across the spine (row 7 into SRAM 4's ``wd_in``)
     - +612.9 ps
     - +617.7 ps
     - +617.7 ps
   * - Channel registers into the window
     - +331.8 ps
     - +333.9 ps
     - +371.3 ps
   * - Outer channels into the window
     - +393.3 ps
     - +395.4 ps
     - +393.8 ps
   * - SRAM inputs
     - +461.1 ps
     - +500.9 ps
     - +548.6 ps
   * - M4 at the pins, at the mouths
     - 25.6%, 19.8%
     - 22.6%, 19.7%
     - 25.8%, 18.3%
   * - M5 at the pins, at the mouths
     - 42.9%, 47.4%
     - 39.2%, 32.7%
     - 39.9%, 32.7%
   * - M7 at the pins, at the mouths
     - 53.2%, 59.6%
     - 43.3%, 40.3%
     - 58.0%, 52.0%

The cascade register that feeds SRAM 4 is placed next to its pins in both
arrangements, so the cross-spine wire lies on the read side, which has a
clock to itself, and the two come out equal. The 144 nm pins leave M4 and M5
at the mouths no busier than the low-power build's 288 nm pins: the wider
macros carry the same bits on half the channel edges.

The facing pair was chosen. It gives the same cascade margin, and the spine
arrangement's gain on the channel registers (+37 ps) lies where the margin is
over 300 ps. In the facing pair every word to the spine crosses the inner
column on M6, while the spine arrangement lets half of them reach the spine
directly and sends the other half over a column and a channel. The facing
pair uses less of M7 over the channels (43% against 58%), which leaves more
of the tracks that the reserved bands spare, and M4 and M5 at the mouths are
alike in both. It is also the flow's bank arithmetic with a wider channel,
where the other needs an orientation rule of its own.

The first clock tree of each arrangement stopped on one SRAM: no buffer of
the free tree reached it with the gate's delay and 38 ps a 60 um stage
(sram[6] of the spine arrangement in base, sram[2] and then sram[6] of the
facing pair in narrow, 2 to 18 ps short of the target). Eight SRAMs lie
further apart than sixteen, so their branches are longer. The derivative's
settings give the gated branches 80 um stages with 44 ps each, and a memory
that no buffer reaches may use the 10 ps that the target keeps in hand, which
still lands the lead near the plan's. Both arrangements then built their
trees, with leads of 51 to 66 ps at SS in the spine arrangement.

The narrower banks move the spine's center by 0.16 um, which moved 148 of
the north and south pins by one 0.144 um track against release 1.1's slot,
and the sign-off's ``frozen`` item refused the first layout for it. The
derivative places every pin where its slot's release 1.1 layout has it
(``pins_from_slot``), and the floorplan log and the ``frozen`` item show the
226 signal pins unchanged.

Layout and sign-off
-------------------

Both revisions were laid out from the frozen netlist with the chosen
floorplan (``make final views DERIVATIVE=m8``) and met timing on their first
routed layout. The first layouts were changed twice before sign-off, each
time for a cause that the own checks or the sign-off command named:

* The pins. The ``frozen`` item of the first whole run of base failed on 148
  pins one track off the slot (see Floorplan). Every pin is now placed where
  the slot's layout has it.
* The spare reach. ``make check-spares`` failed on narrow at 46.3 um, and on
  both revisions at 45.3 um after a shorter reach of the spare cover at
  global placement (27 um). The cells out of reach were buffers of the scan
  enable's tree, which repair lays along the west core edge after the spare
  stage, where no cell stood when the groups were placed. The spare cover now
  takes the whole free core, on a 4 um grid, besides the cells: 61 (base)
  and 53 (narrow) groups, 32.7 and 29.0 um to the farthest logic cell.

The power of the first routed layout of each revision was measured before
these changes (``signoff run ... --only power``, own output folders):
105.5 mW (base) and 105.74 mW (narrow), against the estimate of 106.7 and
106.6 mW. The power of the final layouts is in the table below.

The figures are of the whole sign-off runs of the final layouts in the
workspace (``signoff run signoff/dea_1g25_m8.toml --record`` and
``signoff/dea_1g25_m8_narrow.toml``), which the clean-clone ``make
signoff`` gave again figure for figure, the own checks on the same layouts, and the
flow's timer on the extracted wires for the path classes (``make
path-classes``).

.. list-table:: Sign-off of the derivative
   :header-rows: 1

   * - Figure
     - Base
     - Narrow
   * - Verdict (``--record``, ``--release``)
     - SIGNOFF PASS, 29 checks; 30 with ``--release``, record 16 of 16
     - SIGNOFF PASS, 29 checks; 30 with ``--release``, record 16 of 16
   * - Power item (goal 135 mW)
     - 106.25 mW
     - 105.74 mW
   * - Setup at SS, worst path
     - +22.5 ps, ``u_input.depth_read[0]`` to ``u_input.depth_weight[7]``
     - +32.9 ps, ``u_input.color_read[1]`` to ``u_input.depth_tolerance[4]``
   * - Hold at FF, worst path
     - +8.1 ps, ``s_axi_aresetn`` to ``u_registers.slave_reset_pin``
     - +6.6 ps, ``s_axi_awaddr[0]`` to ``u_registers.write_address[0]``
   * - Cascade across the spine (flow's timer)
     - +411.2 ps
     - +437.8 ps
   * - SRAM read, clock to ``rd_out``, with the 10% derate
     - 239.8 ps
     - 239.8 ps
   * - Cells synthesized, placed
     - 41,495, 50,695
     - 41,495, 50,360
   * - Standard-cell area, utilization
     - 8,961.8 um2, 43.7%
     - 8,928.2 um2, 47.6%
   * - SLVT share
     - 3.9%
     - 3.7%
   * - IR drop, ``VDD`` and ``VSS``
     - 0.69%, 0.70%
     - 0.77%, 0.70%
   * - Coverage, mutants
     - 99.7% lines, 99.7% branches; 29 of 30 and 20 of 20
     - the same RTL and bench

The one mutant that survives (32, ``core_reset`` held at 0 for
``error_event`` in ``dea_input``) differs from the RTL only after a core
reset shorter than the specified minimum, as the same mutant of the
derivative at half-width 10 does. The locked bench does not catch it.

Clean-clone ``make signoff``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=8`` in a clean clone of commit 45cac92, with an empty
build folder and an empty home folder, passed 68 steps, 0 failed, in
6,928 s (1:55:28 wall clock, 36,307 s of processor time, 13.9 GB at most;
a CI run shared the machine for its first 32 min). In order:

* synthesis of every level and both patch checks' refusals (1 min);
* the layouts of every level, 15 in all (22 min), and the thirteen
  released final DEFs equal to runs/release_layouts.sha256;
* ``--only sdc,slack`` of each released layout, 13 of 13 with both items
  passed (57 min);
* the whole sign-off of ``dea-1g25-m8-base`` and ``dea-1g25-m8-narrow``
  with ``--record``, SIGNOFF PASS with 29 checks each, which rewrote
  runs/signoff.csv with its committed figures unchanged (27 min);
* four-state, power by group in both revisions and the power report's
  refusal of a workload without the cost unit's gate activity, then in each
  revision equivalence and its refusal, scan shift, check-vt, the floorplan
  check, the spare reach and its refusal, the SRAM clock activity and the
  SRAM clocks with their refusals, and the slot refusal, each with the
  figures given in this record (8 min).

The final DEFs that it built have these SHA-256 sums:

* ``build/1g25/m8/base/final.def``:
  751b5aea7ca615381aa2f579a34d4f4589bd9430c9b85e67edcdc214e008e5e0
* ``build/1g25/m8/narrow/final.def``:
  0161fdf165b1738fd0378c8b54e2abbe2187838307503210572fef33613d484f

An earlier clean-clone ``make signoff``, of commit 1f9a57c, built both DEFs
byte for byte as the workspace did and gave the same whole sign-off
figures. A machine stop ended it before its last own checks, so it stands
as incomplete and is not counted. The workspace's build folder was lost
with that machine. The ``--release`` runs and the DRC draws ran on the
workspace's layouts, whose sign-off figures are the same.

Power by group
~~~~~~~~~~~~~~

``make power DERIVATIVE=m8`` on the whole runs, typical corner, against the
low-power build of the same revision and the estimate (kit's view):

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - Group
     - Low-power, base
     - Estimate, base
     - Derivative, base
     - Low-power, narrow
     - Estimate, narrow
     - Derivative, narrow
   * - Row SRAMs, kit's view
     - 43.295
     - 21.98
     - 21.864
     - 43.323
     - 22.01
     - 21.919
   * - Row SRAMs, clock energy scaled by the bits
     - 43.295
     - 42.13
     - 42.016
     - 43.323
     - 42.16
     - 42.071
   * - Clock trees
     - 11.002
     - about 10.75
     - 10.643
     - 10.982
     - about 10.75
     - 10.077
   * - Window
     - 20.380
     - 20.38
     - 20.223
     - 20.359
     - 20.36
     - 20.236
   * - Cost unit
     - 0.153
     - 0.15
     - 0.149
     - 0.144
     - 0.14
     - 0.148
   * - Spares
     - 0.164
     - 0.16
     - 0.201
     - 0.157
     - 0.16
     - 0.173
   * - Rest
     - 5.294
     - about 5.24
     - 5.167
     - 5.213
     - about 5.16
     - 5.185
   * - All (Liberty), kit's view
     - 80.288
     - 58.68
     - 58.247
     - 80.178
     - 58.59
     - 57.738
   * - Power item, kit's view (sign-off)
     - 128.29
     - 106.7
     - 106.25
     - 128.18
     - 106.6
     - 105.74
   * - Power item, clock energy scaled by the bits
     - 128.29
     - 126.8
     - 126.40
     - 128.18
     - 126.7
     - 125.89

The scaled figure multiplies each SRAM's clock pin power, measured in the
power run as the drop in its internal power with its clock held still
(20.152 mW for the eight), by 256 / 128. Both figures meet the goal. The
clock trees came out 0.36 mW (base) and 0.91 mW (narrow) under the low-power
build's, more than estimated for the branches alone: the narrow tree has
919 cells against the low-power build's 1,240. The spares draw more with
their 134 and 114 flops.

Every SRAM gate is closed on 25.09% of the clocks (enable and ``ce_in``
high in 74.90%), as in the low-power build. ``make sram-clock`` counts
61,457 rising edges at each SRAM in 82,036 clocks, equal to its clocks with
``ce_in`` high, 8 of 8 in both revisions, and ``make sram-clock-broken``
fails on SRAM 0 alone in a copy with its gate bypassed.

SRAM clocks
~~~~~~~~~~~

``make memory-clocks DERIVATIVE=m8``, one session a corner on the views'
parasitics:

.. list-table:: SRAM clock lead over the input registers, and input hold
   :header-rows: 1

   * - Figure
     - Base
     - Narrow
   * - Lead at SS, TT, FF
     - 57.0 to 79.4, 47.4 to 61.1, 40.8 to 50.1 ps
     - 50.9 to 77.9, 47.3 to 66.2, 42.3 to 59.5 ps
   * - Worst SRAM input hold at FF
     - +14.5 ps (SRAM 0, ``wd_in[223]``)
     - +16.4 ps (SRAM 7, ``wd_in[94]``)
   * - Worst SRAM clock transition at SS (limit 227 ps)
     - 75.2 ps
     - 64.2 ps
   * - Worst gate enable setup at SS
     - +274.1 ps
     - +198.0 ps

``make memory-clocks-broken`` refuses the spare base's ungated SRAMs (16
``FAIL`` lines in each revision).

Own checks
~~~~~~~~~~

DRC: five draws in each revision, the whole runs' draw and seeds 1 to 4
(``signoff run ... --only drc --seed N``), 0 violations. They cover 317 of
777 windows (40.8%) of base and 288 of 714 (40.3%) of narrow, listed in
runs/drc_windows_1g25_m8_base.txt and runs/drc_windows_1g25_m8_narrow.txt.

On both final netlists and layouts, each passing and each refusal seen
failing: ``frozen-equivalence`` (equivalent, with 134 and 114 unused spare
flops listed and counted) and its swapped-input refusal (not equivalent);
``scan-shift`` (32 chains of 127 to 539 flops, 1,080 cycles); ``check-vt``;
``check-floorplan`` with the slot refusal (``check-floorplan-slot-broken``);
``check-spares`` and its refusal of a copy without spares; ``sram-clock``
and ``memory-clocks`` with their refusals; ``four-state`` on the patched RTL.
``make m8-patch-broken`` refuses a memory patch that changes the bench
(``FAIL  tb/dea_tb.sv (changed)``).

Channel congestion after the clock tree of the final layouts (``make
channel-congestion``), against the low-power build's, at the pins and at the
mouths:

.. list-table:: Layer use in the pin channels at global route
   :header-rows: 1

   * - Layer
     - Low-power, base
     - Derivative, base
     - Low-power, narrow
     - Derivative, narrow
   * - M4
     - 26.2%, 20.2%
     - 23.4%, 19.2%
     - 26.1%, 22.2%
     - 23.4%, 20.6%
   * - M5
     - 43.8%, 48.2%
     - 40.3%, 34.1%
     - 43.2%, 47.5%
     - 40.3%, 34.5%
   * - M7
     - 53.5%, 60.1%
     - 44.0%, 40.1%
     - 53.4%, 60.2%
     - 44.6%, 41.4%

No global routing cell overflows on any layer.

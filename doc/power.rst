Power
=====

Most of the power of ``dea`` is drawn by the sixteen row SRAMs and by the
clock pins of the window's registers. The cost unit, which holds the largest
datapath of the block, draws almost nothing on the sign-off workload, because
its six pipeline stages are clock gated by the edge flag and the gates are
open in only 2.8% of the clocks.

The figures on this page come from the whole sign-off run ``dea-base`` of
commit 354a9e6 (folder ``build/signoff/dea-base``). Its layout is the routed
base revision of the frozen netlist, which was synthesized from the RTL of
commit 7098899. The workload is the testbench run ``test=workload``, seed 1.
It takes 82,036 clocks of ``clk`` at 0.889 ns (72.9 us) for 49,152 pixels in
two frames, with 2,290 edge centers.

Release 1.1 changes 18 gates of each revision, and its reports by group in
the clean-clone ``make signoff`` run of commit c6055de (runs/release.rst)
equal those of release 1.0 within 0.01 mW in every group: 89.45 mW of
Liberty power in base and 89.11 mW in narrow for both releases.

Power by group
--------------

Power is computed by OpenSTA for every cell of the routed layout, with the
extracted parasitics of the typical corner (TT, 0.7 V, 25 C, nominal RC) and
the activity of every pin from the simulation of the workload on the final
netlist. These are the corner and the inputs of the sign-off power item.
Dynamic power is internal plus switching power. The switching power of a net
is counted in the cell that drives it.

.. list-table:: Power on the workload, TT (mW)
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Dynamic
     - Leakage
     - Total
     - Share
   * - Row SRAMs
     - 16
     - 48.648
     - 2.676
     - 51.324
     - 2.062
     - 53.386
     - 59.7%
   * - Clock trees
     - 1,084
     - 3.382
     - 6.915
     - 10.297
     - 0.003
     - 10.299
     - 11.5%
   * - Window (``u_window``)
     - 26,082
     - 16.435
     - 1.840
     - 18.276
     - 0.028
     - 18.304
     - 20.5%
   * - Cost unit (``u_cost``)
     - 6,817
     - 0.089
     - 0.031
     - 0.120
     - 0.018
     - 0.139
     - 0.2%
   * - Rest
     - 18,812
     - 5.918
     - 1.380
     - 7.298
     - 0.020
     - 7.318
     - 8.2%
   * - All
     - 52,811
     - 74.472
     - 12.842
     - 87.314
     - 2.132
     - 89.446
     - 100%

The groups are formed as follows.

* The row SRAMs are the 16 ``fakeram_256x128`` macros, with the switching
  power of their read data nets.
* The clock trees are every buffer, inverter and clock gate that is reached
  from the ``clk`` and ``s_axi_aclk`` ports over clock nets, a clock gate by
  its clock pin only. They contain 1,086 nets and 72 clock gates (6 in the
  cost unit, 18 in the window and 48 in the row buffer). The internal power of
  a register's clock pin is counted with the register, not with the tree.
* The netlist is flat, and only registers, clock gates and macros keep their
  hierarchical names. A register belongs to the unit in its name. Every other
  cell, buffers and hold buffers included, belongs to the unit that most of its
  loads belong to, resolved backwards from the registers. A load on a port
  counts for the rest. The 774 cells whose loads are split equally between two
  units, such as inverters of SRAM read data that feed both the row buffer and
  the window, are counted in the rest.
* The rest is every other unit (input, output, row buffer, edge detector,
  snap and register slave) and the top level.

Registers take 16.791 mW of the window's 18.304 mW, and logic 1.513 mW. Of the
cost unit's 0.139 mW, registers take 0.074 mW and logic 0.065 mW.

The sign-off power item reports 137.4 mW for the same run. That is the 89.4 mW
of this table plus the 3.0 mW that the specification's limits add for each
row SRAM. The sum over the groups equals the power item's sum over its cells
in internal, switching and leakage power, and the clock trees' 10.299 mW equal
its clock figure.

Speed grade 1.25 GHz
--------------------

The grade's reports by group come from its whole sign-off runs
(``build/signoff/dea-1g25-base`` and ``dea-1g25-narrow``, ``make power
GRADE=1g25 RELEASE=1.1``), on the same workload at 0.8 ns (82,036 clocks,
65.6 us). The 1.125 GHz figures are release 1.1's, which equal release 1.0's
above within 0.01 mW in every group (base 89.45 mW, narrow 89.11 mW).

.. list-table:: Power on the workload, TT (mW)
   :header-rows: 1

   * - Group
     - Base, 1.125 GHz
     - Base, 1.25 GHz
     - Narrow, 1.25 GHz
   * - Row SRAMs
     - 53.386
     - 58.495
     - 58.329
   * - Clock trees
     - 10.299
     - 12.189 (1,246 cells)
     - 11.418 (1,134 cells)
   * - Window (``u_window``)
     - 18.304
     - 20.212
     - 20.315
   * - Cost unit (``u_cost``)
     - 0.139
     - 0.171
     - 0.144
   * - Rest
     - 7.318
     - 8.168
     - 8.110
   * - All (Liberty)
     - 89.446
     - 99.235
     - 98.316
   * - Sign-off power item (with 3 mW per SRAM)
     - 137.4
     - 147.2
     - 146.3

Dynamic power follows the clock: 11% more clocks a second give 10.9% (base)
and 10.3% (narrow) more Liberty power. The grade's clock trees are new trees
on a new placement and take 12.19 and 11.42 mW, against 10.30 mW in the base
revision at 1.125 GHz. The
cost unit's gates are closed on 97.2% of the clocks as before, and gating
saves 1.75 mW (base) and 1.72 mW (narrow), 90.2% and 91.4% of the cost unit
with its gated clocks. The 3 mW per SRAM that the limits add does not scale
with the clock, so the sign-off total grows 7.1% (base, 137.4 to 147.2 mW)
and 6.7% (narrow, 137.1 to 146.3 mW).

Spare base and release 1.2
--------------------------

The spare base's reports come from its whole sign-off runs
(``build/signoff/dea-1g25-spare-base`` and ``dea-1g25-spare-narrow``, ``make
power GRADE=1g25 RELEASE=1.1 SPARES=1``), on the same workload at 0.8 ns. The
spare cells and their ties are a group of their own.

.. list-table:: Power on the workload, TT (mW)
   :header-rows: 1

   * - Group
     - Base, grade
     - Base, spare base
     - Narrow, grade
     - Narrow, spare base
   * - Row SRAMs
     - 58.495
     - 58.485
     - 58.329
     - 58.326
   * - Clock trees
     - 12.189 (1,246 cells)
     - 11.794 (1,182 cells)
     - 11.418 (1,134 cells)
     - 12.864 (1,300 cells)
   * - Window (``u_window``)
     - 20.212
     - 20.307
     - 20.315
     - 20.251
   * - Cost unit (``u_cost``)
     - 0.171
     - 0.145
     - 0.144
     - 0.153
   * - Spares (974 and 1,006 cells with their ties)
     - 
     - 0.151
     - 
     - 0.159
   * - Rest
     - 8.168
     - 8.115
     - 8.110
     - 8.095
   * - All (Liberty)
     - 99.235
     - 98.996
     - 98.316
     - 99.848
   * - Sign-off power item (with 3 mW per SRAM)
     - 147.2
     - 147.0
     - 146.3
     - 147.8

The spares' power is almost all the internal power of the spare flops' clock
pins, since their data and every spare gate's inputs are tied. Their leakage
is 0.35 uW (base) and 0.37 uW (narrow) at TT and 3.3 and 3.4 uW at SS. The
clock trees differ from the grade's by their new placement more than by the
spare flops, which add 100 and 104 leaves to about 16,700: base's tree is
0.40 mW smaller and narrow's 1.45 mW larger. Release 1.2 takes spare cells
that were tied, and its sign-off power item reads 147.0 mW in base, the
spare base's figure.

Derivative at half-width 10
---------------------------

The derivative's report comes from its whole sign-off run
(``build/signoff/dea-hw10``, ``make power DERIVATIVE=hw10``), on its own
workload at 888.9 ps, beside the part's release 1.0 base above.

.. list-table:: Power on the workload, TT (mW)
   :header-rows: 1

   * - Group
     - Part, release 1.0 base
     - Derivative
     - Ratio
   * - Row SRAMs
     - 53.386 (16)
     - 67.828 (20)
     - 1.27
   * - Clock trees
     - 10.299 (1,084 cells)
     - 14.021 (1,456 cells)
     - 1.36
   * - Window (``u_window``)
     - 18.304
     - 25.421
     - 1.39
   * - Cost unit (``u_cost``)
     - 0.139
     - 0.141
     - 1.01
   * - Spares (1,215 cells with their ties)
     -
     - 0.174
     -
   * - Rest
     - 7.318
     - 8.457
     - 1.16
   * - All (Liberty)
     - 89.446
     - 116.043
     - 1.30
   * - Sign-off power item (with 3 mW per SRAM)
     - 137.4
     - 176.0
     - 1.28

The window grows with its 21 rows of 21 positions, against 17 of 17, and
takes registers for nearly all of it (23.695 of 25.421 mW). The cost unit's
gates close on 97.5% of the clocks, as in the part, so the cost unit stays
near 0.14 mW. Gated against held open, the six gates save 1.911 mW (1.6% of
the block's Liberty figure, 92.3% of the cost unit with its gated clocks).
The leakage at SS is 3.292 mW. The figures match the plan's estimate of
about 176 mW and about 116 mW of Liberty power.

Leakage at the sign-off corner
------------------------------

Leakage is computed again from the slow corner's Liberty (SS, 0.63 V, 100 C),
at which timing is signed off, with the same pin states. The row memory has a
typical view only, so its leakage stands in at both corners. The SRAM figure
at SS is therefore low by an unknown factor.

.. list-table:: Leakage (mW)
   :header-rows: 1

   * - Group
     - TT
     - SS
   * - Row SRAMs (typical view at both)
     - 2.062
     - 2.062
   * - Clock trees
     - 0.003
     - 0.027
   * - Window
     - 0.028
     - 0.261
   * - Cost unit
     - 0.018
     - 0.125
   * - Rest
     - 0.020
     - 0.174
   * - All
     - 2.132
     - 2.649

The standard cells leak 0.587 mW at SS, 8.4 times their 0.070 mW at TT.

Clock gating of the cost unit
-----------------------------

Each of the six cost stages is clocked through its own ``ICGx1_ASAP7_75t_L``
(``u_cost.gate[1].stage_gate.gate`` to ``gate[6]``). A gate is enabled in a
clock with ``step`` = 1 in which the pixel entering its stage is an edge, as
described in the microarchitecture (Units and ports). The share of clocks in
which a gate is closed is taken from the workload's activity as one minus the
toggle rate of the gated clock (GCLK) over that of the gate's clock input
(CLK). The enable's share of time high (ENA) gives the same figure.

.. list-table:: Cost stage gates on the workload
   :header-rows: 1

   * - Gate
     - CLK toggles per second
     - GCLK toggles per second
     - Enable high
     - Closed
   * - ``gate[1]`` to ``gate[6]``, each
     - 2.250e9
     - 6.280e7
     - 2.8%
     - 97.2% of clocks

The six gates show the same activity, because every pixel passes every stage.
A gate is open in 2.791% of the 82,036 clocks, which is 2,290 clocks, one for
each edge center of the workload.

Saving of the gates
-------------------

The saving is found in a scratch case on the same run's data, which does not
ship. The enables of the six cost gates are held high, and every pin on the
gated clock nets takes the activity of the gate's clock input. The 834 cost
registers on these nets then clock on every cycle, and their data pins keep
the activity of the workload.

That the data pins need no change follows from the activity. Over the 834
registers, the data pins toggle 1.0001 times as often as the outputs. A gated
register therefore takes every new value of its data pin, and with the gate
held open it would take the same sequence of values and toggle as often.
This holds because the window's select register, which feeds the cost unit,
is gated by the same edge flag and keeps its gate in the scratch case. The
saving of the select register's own gate is not counted here.

.. list-table:: Gates held open against gated, TT (mW)
   :header-rows: 1

   * - Part
     - Gated
     - Held open
     - Saving
   * - The six cost gates and their clock nets
     - 0.016
     - 0.489
     - 0.472
   * - Cost unit
     - 0.139
     - 1.224
     - 1.086
   * - Cost unit with its gated clocks
     - 0.155
     - 1.713
     - 1.558 (91.0%)
   * - Block, Liberty figure
     - 89.446
     - 91.004
     - 1.558 (1.7%)

The saving is the power of the cost registers' clock pins and of the six gated
clock nets. It is 1.1% of the power item's 137.4 mW.

Eight-SRAM derivative
---------------------

The derivative ``dea_1g25_m8`` has eight ``fakeram7_256x256`` row SRAMs in
place of sixteen ``fakeram_256x128``, each behind its own clock gate, and
the power item adds 6 mW for each of them, 48 mW in all as before. The kit's
Liberty view charges the wider SRAM the same 1.345 pJ on each clock edge as
the narrower one, so eight SRAMs show half the clock power of sixteen. A
memory of twice the width senses and writes twice the columns on each
access, so the report gives the SRAM group a second time with each SRAM's
clock pin power multiplied by its word bits over 128. That power is measured
in the run as the drop in the SRAM's internal power with its clock held
still, and the power item is formed again with it (``sram_scaled.tsv``).

.. list-table:: Power on the workload, TT (mW)
   :header-rows: 1

   * - Group
     - Base
     - Narrow
   * - Row SRAMs, kit's view
     - 21.864
     - 21.919
   * - Row SRAMs, clock energy scaled by the bits
     - 42.016
     - 42.071
   * - Clock trees
     - 10.643
     - 10.077
   * - Window
     - 20.223
     - 20.236
   * - Cost unit, spares, rest
     - 5.517
     - 5.506
   * - Block, Liberty figure (kit's view)
     - 58.247
     - 57.738
   * - Power item, kit's view, scaled clock energy
     - 106.25, 126.40
     - 105.74, 125.89

The goal of 135 mW holds with either figure. The low-power build's figures,
the estimate written before the RTL changed and the saving by group are in
runs/.

Making the figures
------------------

``make power`` runs ``scripts/power.tcl`` in OpenROAD on a sign-off run folder
(``POWER_RUN``, by default ``build/signoff/dea-$(VARIANT)``), which must hold
the layout, the parasitics, the activity and the port constraints of the power
item. The script stops if the activity of a cost gate's pins is missing, and
``make power-broken`` shows that on a copy of the activity without them. The
tables are written to ``build/power/$(VARIANT)/`` (``groups.tsv``,
``gating.tsv``, ``open_gates.tsv`` and ``power.log``). Every new layout needs a
new sign-off run and a new ``make power``.

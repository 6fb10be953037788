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

Release runs
============

Release 1.1: rebuild from a clean clone
---------------------------------------

``make signoff`` was run in a fresh clone of commit c6055de, beside the lock
folder and with an empty build folder. It synthesized the frozen netlist and
built both revisions of release 1.0 to GDS and views, applied the patch of
release 1.1 to a copy, synthesized it and built both revisions of release 1.1
by the functional ECO, and then ran the whole sign-off command on all four
with ``--record`` and the project's own checks, in 135 min 59 s. DRC draws
with other seeds ran beside it for most of the sign-off runs, which took 21
to 32 min each::

   == build 1.0/base
   == build 1.0/narrow
   == build 1.1/base
   == build 1.1/narrow
   == signoff 1.0/base
   SIGNOFF PASS dea-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   == signoff 1.0/narrow
   SIGNOFF PASS dea-narrow: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   == signoff 1.1/base
   SIGNOFF PASS dea-eco-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   == signoff 1.1/narrow
   SIGNOFF PASS dea-eco-narrow: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   == four-state 1.0
   == power 1.0/base
   == power 1.0/narrow
   == four-state 1.1
   == power 1.1/base
   == power 1.1/narrow
   == power-refusal
   == functional-eco-refusal
   == frozen-equivalence 1.0/base
   ...
   == check-floorplan 1.1/narrow
   signoff: 36 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Step
     - Done after
   * - Synthesis, the frozen netlist again
     - 7 s
   * - Release 1.0, base to GDS
     - 2 min 05 s
   * - Release 1.0, both revisions with their views checked
     - 9 min 43 s
   * - Synthesis of the patched RTL
     - 11 min 30 s
   * - Release 1.1, base to GDS
     - 12 min 31 s
   * - Release 1.1, both revisions with their views checked
     - 17 min 18 s
   * - Sign-off of release 1.0, base and narrow
     - 48 min 49 s, 69 min 45 s
   * - Sign-off of release 1.1, base and narrow
     - 91 min 49 s, 114 min 31 s
   * - The own checks
     - 135 min 59 s

Commit c6055de differs from the earlier clean-clone run of commit eee8f46
(81 min 33 s, the same 36 steps passed) by the patched testbench, whose run
``release_1_1`` now also puts label 3 on stripes of 256 and 1,024 and pairs a
read with a write on one edge, and whose ``resets`` run reads ``VERSION``
around resets (runs/eco.rst). Every figure of the earlier run came out the
same, including the bench's workload of 82,036 clocks.

The synthesized netlist had the frozen checksum, and every final DEF of the
clone equals the workspace's byte for byte. The figures of both release 1.0
runs equal those of runs/signoff_base.rst and runs/signoff_narrow.rst, and
the command recorded the two release 1.1 runs into runs/signoff.csv, whose
release 1.0 rows it left unchanged. The figures are compared in runs/eco.rst.

The own checks gave the same results on all four layouts, except for the
cell counts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state simulation of the 1.0 and of the patched RTL
     - no control output unknown after reset, 256 beats out
   * - Each final netlist against its release's synthesized netlist
     - proved equivalent, register by register, with ``scan_en`` at 0; the
       copy with two inputs swapped refused (exit 1)
   * - Scan shift
     - 32 chains of 118 to 534 flops shifted 1,070 cycles intact
   * - SLVT share
     - 3.9% of 52,795 and of 52,799 cells (base 1.0, 1.1), 4.0% of 52,126 and
       of 52,132 cells (narrow 1.0, 1.1)
   * - Floorplan and scan targets
     - all met, longest chain 534 flops, 2.6% over the even share
   * - Functional ECO on a patch with a predicted removal left out
     - the stage stopped: the layout query removed a gate the patch did not
       name
   * - Power by group
     - 89.45 and 89.11 mW of Liberty power in release 1.0, 89.45 and 89.11 mW
       in release 1.1 (doc/power.rst)

Release 1.1: release bars
-------------------------

``signoff run signoff/dea_eco_base.toml --release`` and the same of
``signoff/dea_eco_narrow.toml`` were run one after the other from the
workspace on the release 1.1 layouts of commit c6055de, equal to the clone's,
with the lock compared, signoff/pending empty and runs/signoff.csv as the
clean-clone run recorded it (unchanged from the run of eee8f46)::

   PASS  frozen       7 of 7 items passed, 459 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dea-eco-base: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  frozen       7 of 7 items passed, 384 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dea-eco-narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults

The runs took 42 min 14 s, with DRC draws beside it, and 24 min 08 s alone
(runs ``so-release-eco-base`` and ``so-release-eco-narrow``). Their figures
equal those of the clean-clone runs.

Release 1.0: rebuild from a clean clone
---------------------------------------

``make signoff`` was run in a fresh clone of commit fb56d8f with no build
folder. Its flow inputs are those of commit 354a9e6, at which the whole
sign-off runs of both revisions were made (runs/signoff_base.rst,
runs/signoff_narrow.rst). It synthesized the netlist, built both revisions to
GDS and views, ran the whole sign-off command on each with ``--record`` and
then the project's own checks, in 27 min 34 s::

   == build base
   == build narrow
   == signoff base
   SIGNOFF PASS dea-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   == signoff narrow
   SIGNOFF PASS dea-narrow: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   == four-state
   == (the proof against the frozen netlist and its refusal) base
   == scan-shift base
   == check-vt base
   == check-floorplan base
   == (the proof against the frozen netlist and its refusal) narrow
   == scan-shift narrow
   == check-vt narrow
   == check-floorplan narrow
   signoff: 15 passed, 0 failed

The two proof steps then had targets named after the equivalence checker;
they are now ``frozen-equivalence`` and ``frozen-equivalence-broken``.

.. list-table::
   :header-rows: 1

   * - Step
     - Done after
   * - Synthesis, the frozen netlist again
     - 4 s
   * - Base revision to GDS
     - 1 min 56 s
   * - Both revisions to GDS, with their views checked
     - 4 min 13 s
   * - Sign-off of both revisions and the own checks
     - 27 min 34 s

The clone lies outside the project's workspace, so the sign-off command found
no lock folder beside it and judged the ``lock`` check not applicable. The
runs of commit 354a9e6 in the workspace passed it.

Every figure that the command recorded equals that of the runs of commit
354a9e6, so runs/signoff.csv is unchanged by it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Narrow
   * - Setup slack
     - +48.9 ps
     - +29.5 ps
   * - Hold slack
     - +7.5 ps
     - +8.5 ps
   * - Die area
     - 74,754 um2
     - 68,584 um2
   * - Cell area
     - 8,971.4 um2
     - 8,961.8 um2
   * - Power on the workload
     - 137.45 mW
     - 137.11 mW
   * - Wire length
     - 508,470 um
     - 494,660 um

The own checks gave, for base and narrow in turn (the proof equivalent, its
refusal not equivalent)::

   scan shift: 32 chains of 118 to 534 flops shifted 1070 cycles intact
   vt: SLVT is 3.9% of 52795 cells, within 25%
   pass  longest chain 534 flops, 2.6% over the even share of 520.5, target 5%
   all floorplan and scan targets met

   scan shift: 32 chains of 118 to 534 flops shifted 1070 cycles intact
   vt: SLVT is 4.0% of 52126 cells, within 25%
   pass  longest chain 534 flops, 2.6% over the even share of 520.5, target 5%
   all floorplan and scan targets met

The power report (``make power``) joined ``make signoff`` after this run, at
commit 55afd7d. It was run on the sign-off folder of the base run of commit
354a9e6, and its figures are in doc/power.rst.

Release 1.0: release bars
-------------------------

``signoff run signoff/dea.toml --release`` was run on each revision's layouts
of commit 354a9e6 from the workspace, where the lock is compared, with
signoff/pending empty. With the release bars the ``record`` check compares
the run's figures with runs/signoff.csv::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dea-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dea-narrow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The runs took 12 min 55 s and 13 min 10 s at 12 cores (runs
``so-release-base`` and ``so-release-narrow``).

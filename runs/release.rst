Release 1.0 runs
================

Rebuild from a clean clone
--------------------------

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
   == eqcheck-frozen base
   == eqcheck-frozen-broken base
   == scan-shift base
   == check-vt base
   == check-floorplan base
   == eqcheck-frozen narrow
   == eqcheck-frozen-broken narrow
   == scan-shift narrow
   == check-vt narrow
   == check-floorplan narrow
   signoff: 15 passed, 0 failed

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

The own checks gave, for base and narrow in turn::

   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register, ... scan_en=0
   Verdict: NOT-EQUIVALENT (exit 1)
   scan shift: 32 chains of 118 to 534 flops shifted 1070 cycles intact
   vt: SLVT is 3.9% of 52795 cells, within 25%
   pass  longest chain 534 flops, 2.6% over the even share of 520.5, target 5%
   all floorplan and scan targets met

   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register, ... scan_en=0
   Verdict: NOT-EQUIVALENT (exit 1)
   scan shift: 32 chains of 118 to 534 flops shifted 1070 cycles intact
   vt: SLVT is 4.0% of 52126 cells, within 25%
   pass  longest chain 534 flops, 2.6% over the even share of 520.5, target 5%
   all floorplan and scan targets met

The power report (``make power``) joined ``make signoff`` after this run, at
commit 55afd7d. It was run on the sign-off folder of the base run of commit
354a9e6, and its figures are in doc/power.rst.

Release bars
------------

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

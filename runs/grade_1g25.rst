Speed grade 1.25 GHz
====================

The grade is release 1.1's function at ``clk`` 0.8 ns and ``s_axi_aclk``
1.6 ns, synthesized again into a frozen netlist of its own and laid out
afresh in each revision's release 1.1 outline, with the grade's limits
(``signoff/dea_1g25.limits.toml``). Timing is at the slow corner for setup
and the worse of the slow and fast corners for hold, in ``func``, with 5% OCV
and 27 ps of setup uncertainty, as for the 1.125 GHz part.

Settings
--------

- Modes: ``signoff/dea_1g25.modes.toml`` gives ``func`` the variables
  ``CLK_PERIOD_PS`` 800, ``AXI_PERIOD_PS`` 1600, ``STREAM_INPUT_PS`` 360
  (45% of 800, color inputs, ``out_tready``, ``rst_n``, scan inputs),
  ``DEPTH_INPUT_PS`` 400.8 (50.1%), ``STREAM_OUTPUT_PS`` 320 (40%) and
  ``AXI_BUDGET_PS`` 801.6 (50.1% of 1,600). ``constraints/func.sdc`` reads
  them, with the 1.125 GHz part's figures as defaults. Make passes the same
  variables to synthesis and to every layout stage.
- Releases 1.0 and 1.1 keep their figures: after the constraint file took
  the variables, the release 1.0 synthesis gave the frozen netlist again
  (SHA-256 ``e3292b0a...3e3``), and ``make final views`` rebuilt all four
  release layouts byte-identical to the sums recorded at their release
  (``runs/release_layouts.sha256``, from the clean-clone run of c6055de).
- Design description: ``build/1g25/design.json``, written by
  ``scripts/grade_design.py`` from the patched copy's description with only
  the two clocks changed (0.8 and 1.6 ns, as period and target).
- Outline: the floorplan stage reads the die areas of the two release 1.1
  final layouts (``OUTLINE``), so height, both widths, banks, spine, pins and
  bands come from the same figures as in release 1.1: base 360.504 x
  207.360 um, narrow 330.750 x 207.360 um.

Releases 1.0 and 1.1 under the new configurations
-------------------------------------------------

In the clean-clone ``make signoff`` run of 5e9841f, ``signoff run CONFIG
--only sdc,slack`` of the four release configurations, which now take their
modes from ``signoff/dea.modes.toml``, passed both checks, with every slack
equal to runs/signoff.csv as recorded at release 1.1:

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``sdc``, ``slack``
     - Setup, hold (ns)
     - Recorded
   * - ``dea-base``
     - pass, pass
     - 0.048953, 0.007475
     - 0.048953, 0.007475
   * - ``dea-narrow``
     - pass, pass
     - 0.029534, 0.008456
     - 0.029534, 0.008456
   * - ``dea-eco-base``
     - pass, pass
     - 0.048232, 0.007826
     - 0.048232, 0.007826
   * - ``dea-eco-narrow``
     - pass, pass
     - 0.029302, 0.008456
     - 0.029302, 0.008456

Release 1.1 at 0.8 ns, before any work
--------------------------------------

The release 1.1 layouts, read by the flow's timer (``flow/path_classes.tcl``
with the grade's variables, extracted wires, propagated clocks), worst setup
slack of each class:

.. list-table::
   :header-rows: 1

   * - Class
     - Base
     - Narrow
   * - Stream inputs to registers
     - +1.7 ps (``depth_tvalid`` to the depth input word)
     - -21.4 ps (same path)
   * - Registers to stream outputs
     - +165.5 ps
     - +222.2 ps
   * - Register slave ports
     - +527.9 ps
     - +539.0 ps
   * - Register slave registers
     - +859.9 ps
     - +856.3 ps
   * - Crossings ``clk`` to ``s_axi_aclk``, and back
     - +104.2 ps, +259.8 ps
     - +203.5 ps, +306.5 ps
   * - Window select into the cost unit
     - -31.1 ps
     - -58.3 ps
   * - Row SRAM read data into the channel registers
     - +351.3 ps
     - +276.7 ps
   * - Clock gate enables
     - +62.3 ps
     - +145.4 ps
   * - All paths
     - -31.1 ps (window select to cost)
     - -59.0 ps (``u_input.depth_weight`` to a cost key)

So the 1.125 GHz netlist misses 0.8 ns in the window-to-cost logic of both
revisions and at the depth input port of narrow, as the plan expected.

First synthesis at 0.8 ns
-------------------------

``make grade-synth GRADE=1g25 RELEASE=1.1``, the project's synthesis script
on the release 1.1 RTL with the grade's constraints:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 at 0.889 ns
     - Grade at 0.8 ns
   * - Cells
     - 43,516
     - 43,797 (+0.6%)
   * - Registers
     - 16,657
     - 16,657
   * - Standard-cell area (total less the sixteen SRAMs, 22,471.7 um2)
     - 6,442.2 um2
     - 6,466.6 um2 (+0.4%)
   * - Synthesis estimate of the clock
     - met with 3 ps to spare
     - met with 2 ps to spare
   * - Latest path by the estimate
     - ``u_window.select_color[55]`` to ``u_cost.gradient[31]``
     - ``u_input.depth_weight[3]`` to ``u_cost.cost[3].key[12]``

The area grows far less than the 10% budget, so the layout went ahead.
SHA-256 of the netlist, frozen in ``flow/frozen_netlist_1g25.sha256``:
``7470495dfb00f24a4c2563a2a03ffa06ea1c159fff9e94ce37b735f2a5d00ad2``.

First layout
------------

The first layout of each revision, with the flow of releases 1.0 and 1.1
unchanged (same placement density, port-register regions, clock tree,
repairs and hold ECO), met 0.8 ns, and it is the grade's layout: no fix was
needed, so none of the levers of the plan (placement of the port registers
on the early side of the clock window, Vt, sizing, synthesis settings, RTL)
was used, and the grade has no RTL patch of its own. Flow figures (``make
final views GRADE=1g25 RELEASE=1.1``, 8 threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - Base
     - Narrow
   * - Placement (ideal clocks)
     - +11.8 ps setup, +11.0 ps hold
     - +24.4 ps, +8.1 ps
   * - Clock tree, repaired
     - +23.3 ps, +9.9 ps
     - +0.5 ps, +10.0 ps
   * - Global route: overflow of the first routes, at the end
     - 25,339 tracks, 1 track
     - 32,241 tracks, 2 tracks
   * - Routed and extracted, after the hold ECO (no buffer needed)
     - +12.7 ps, +8.6 ps
     - +12.8 ps, +8.2 ps
   * - Router violations, signal wiring on M1
     - 0, 0
     - 0, 0

The layout pictures (``build/1g25/VARIANT/routed.png``) show the same
arrangement as release 1.1: the logic gathers in the spine and in the strips
between the SRAM rows, with the port regions of the west and east edges
nearly empty.

Worst setup slack by class in the grade's layouts (``make path-classes
GRADE=1g25 RELEASE=1.1``), placed with ideal clocks and routed:

.. list-table::
   :header-rows: 1

   * - Class
     - Base placed
     - Base routed
     - Narrow placed
     - Narrow routed
   * - Stream inputs to registers
     - +142.9 ps
     - +16.5 ps (``depth_tvalid``)
     - +170.8 ps
     - +10.0 ps (``depth_tvalid``)
   * - Registers to stream outputs
     - +317.7 ps
     - +233.6 ps
     - +291.1 ps
     - +203.8 ps
   * - Register slave ports
     - +619.8 ps
     - +538.5 ps
     - +588.2 ps
     - +514.3 ps
   * - Register slave registers
     - +1,028.6 ps
     - +936.6 ps
     - +958.9 ps
     - +836.9 ps
   * - Crossings ``clk`` to ``s_axi_aclk``
     - +379.7 ps
     - +259.1 ps
     - +401.6 ps
     - +211.1 ps
   * - Crossings ``s_axi_aclk`` to ``clk``
     - +522.0 ps
     - +203.7 ps
     - +522.7 ps
     - +304.7 ps
   * - Window select into the cost unit
     - +59.1 ps
     - +60.1 ps
     - +57.1 ps
     - +15.3 ps
   * - Row SRAM read data into the channel registers
     - +467.0 ps
     - +394.8 ps
     - +467.0 ps
     - +400.7 ps
   * - Clock gate enables
     - +400.5 ps
     - +200.0 ps
     - +432.7 ps
     - +188.9 ps
   * - All paths
     - +43.1 ps
     - +12.7 ps
     - +57.1 ps
     - +10.0 ps

Scan shift, at 10 ns, is far from any limit: the sign-off ``slack`` check of
base reads +5.60 ns setup in ``shift`` at the slow corner.

The placed classes of the input port paths lie far from the routed ones
because placement times with ideal clocks, while the routed layout has the
tree's insertion delay on the capturing register and the port budget counts
from the mean arrival. The worst routed path of both revisions is the one
that the plan named first, ``depth_tvalid`` into the depth input word; the
sign-off clocks check keeps the port registers within 17.3 ps (base, slow
corner) of the mean arrival, inside the 40 ps allowed.

Sign-off
--------

Whole sign-off of both configurations with ``--record``, in the workspace
on the layouts that the clean-clone run below built again byte for byte
(final DEF SHA-256 ``7015f11c...2263`` base, ``2ae34696...1d464`` narrow).
Base, ``signoff run signoff/dea_1g25.toml --record``: SIGNOFF PASS, 29
checks::

   figures: bench_pixels_per_clock=1 bench_cycles=82036 synth_cells=43781 die_area_um2=74754
   core_area_um2=72320 cell_area_um2=9017.8 wire_length_um=5.0218e+05 power_mw=147.24
   period_ns=0.8 setup_slack_ns=0.01556 hold_slack_ns=0.0076 timed_endpoints=71344
   exceptions=2 excepted_endpoints=0
   SIGNOFF PASS dea-1g25-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

- setup +15.6 ps, ``depth_tvalid`` to ``u_input.depth_pin_word[14]``; hold
  +7.6 ps at the fast corner, ``s_axi_awvalid`` to
  ``u_registers.address_held``.
- ``rtl`` proved every compare point (16,657 of 16,657 registers' next
  states), with no point left to random cycles in this run.
- IR drop 0.89% (``VDD``) and 1.10% (``VSS``), estimates.
- Standard-cell area 9,017.8 um2, 0.5% over release 1.1's 8,972 um2 and
  within the 10% budget (9,869 um2).

Narrow, ``signoff run signoff/dea_1g25_narrow.toml --record``: SIGNOFF PASS,
29 checks::

   figures: bench_pixels_per_clock=1 bench_cycles=82036 synth_cells=43781 die_area_um2=68584
   core_area_um2=66278 cell_area_um2=8920.6 wire_length_um=5.0191e+05 power_mw=146.32
   period_ns=0.8 setup_slack_ns=0.016289 hold_slack_ns=0.006965 timed_endpoints=71344
   exceptions=2 excepted_endpoints=0
   SIGNOFF PASS dea-1g25-narrow: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

- setup +16.3 ps, ``depth_tvalid`` to ``u_input.depth_pin_word[5]``; hold
  +7.0 ps at the fast corner, on a scan input inside ``u_window``
  (``window_row[1].pixels[124]`` to ``window_row[2].label_register.labels[54]``
  ``SI``).
- ``rtl`` proved every compare point.
- IR drop 0.76% (``VDD``) and 0.82% (``VSS``), estimates.
- Standard-cell area 8,920.6 um2.

Both: ``sdc`` 21 of 21 at 0.8 ns and 1.6 ns (``period_ns`` 0.8), ``clocks``
with the port registers within 17.3 ps (base) and 14.9 ps (narrow) of the
mean arrival at the slow corner, ``frozen`` with 0 changes of outline, pins
and pin order against the release 1.1 layouts, bench 15 of 15 and gate-level
22 of 22 at 0.8 ns, coverage 99.7% of lines and branches, mutants 30 of 30
and 20 of 20, ``goals`` (one pixel per clock, die area).

Release bars
------------

``signoff run CONFIG --release --out build/so-release-1g25-VARIANT`` on the
same layouts, with the lock beside and the records of both configurations
committed::

   SIGNOFF PASS dea-1g25-base: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dea-1g25-narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` passed 16 of 16 items in each (every main figure within 2% of
runs/signoff.csv), ``frozen`` 3 of 3 and ``goals`` 2 of 2; nothing is open.

Own checks
----------

On the final netlists and layouts (``make ... GRADE=1g25 RELEASE=1.1``):

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Narrow
   * - ``frozen-equivalence`` (final netlist against the grade's netlist,
       register by register, ``scan_en`` at 0) and its refusal of two
       swapped inputs
     - equivalent; not equivalent on the swap (exit 1)
     - same
   * - ``scan-shift``
     - 32 chains of 118 to 534 flops shifted 1,070 cycles intact
     - same
   * - ``check-vt``
     - SLVT 7.4% of 52,299 cells
     - SLVT 2.9% of 51,897 cells
   * - ``check-floorplan`` (die equal to the release 1.1 slot, scan targets)
     - met; utilization 43.98% planned, 44.01% as placed
     - met; 47.97% planned, 47.85% as placed
   * - ``check-floorplan-slot-broken`` (the other revision's slot must fail)
     - ``FAIL  die`` as required
     - ``FAIL  die`` as required
   * - ``four-state`` (release 1.1 RTL, as the grade's)
     - no control output unknown after reset
     - same RTL
   * - ``insertion-delays``, ``clk`` slow / typical / fast
     - 276.9 / 205.8 / 166.0 ps
     - 282.8 / 210.0 / 169.1 ps
   * - ``power``, Liberty power by group (doc/power.rst)
     - 99.235 mW (1.125 GHz base 89.446 mW)
     - 98.316 mW (1.125 GHz narrow 89.11 mW)

The grade's views are written and checked by ``make views`` in the build of
each revision (12 views, every check of ``scripts/check_views.tcl`` passed).

DRC draws
---------

The deck checks a random draw of about a fifth of the die's windows in each
run. Each grade layout had five draws with their own seed (``signoff run
CONFIG --only drc --seed N --out build/so-1g25-VARIANT-drcN``, N = 1 to 5)
and the draw of the whole runs, which is the same in the ``--record``, the
``--release`` and the clean-clone runs (the ``--release`` run of base drew no
new window). ``scripts/drc_windows.py`` lists the windows of each draw in
runs/drc_windows_1g25_base.txt and runs/drc_windows_1g25_narrow.txt:

.. list-table::
   :header-rows: 1

   * - Revision
     - Draws
     - Violations
     - Windows covered
   * - Base
     - seeds 1 to 5, whole run (and the ``--release`` run, no new window)
     - 0 in each
     - 349 of 777 (44.9%); new windows per draw 156, 81, 40, 29, 27, 16
   * - Narrow
     - seeds 1 to 5, whole run (and the ``--release`` run, no new window)
     - 0 in each
     - 344 of 714 (48.2%); new windows per draw 143, 76, 46, 30, 36, 13

With no marker, there was nothing to fix. The windows left out rest on the
router's own check (0 violations) and on the sign-off ``routing`` check.

Clean-clone ``make signoff``
----------------------------

``make signoff`` was run in a fresh clone of commit 5e9841f, beside the lock
folder, with an empty build folder, in 9,549 s (159 min 9 s), with the
``--release`` runs and DRC draws of the workspace running beside it for most
of that time. It synthesized the three netlists (release 1.0, the patched
release 1.1, the grade at 0.8 ns), built releases 1.0, 1.1 and the grade of
both revisions to GDS and checked views, compared the four release layouts
with runs/release_layouts.sha256 (all OK), ran ``--only sdc,slack`` of the
four release configurations (figures equal to the record, above), the whole
sign-off of both grade revisions with ``--record`` and the project's own
checks::

   == build 1.0/base ... == build 1g25/narrow          (6 builds)
   == release layouts                                   build/base/final.def: OK ... build/eco/narrow/final.def: OK
   == signoff sdc,slack 1.0/base ... 1.1/narrow         (4 runs, sdc and slack pass)
   == signoff 1g25/base
   SIGNOFF PASS dea-1g25-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   == signoff 1g25/narrow
   SIGNOFF PASS dea-1g25-narrow: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   == four-state 1.0, 1.1, 1g25; power 1g25/base, 1g25/narrow; power-refusal; functional-eco-refusal
   == frozen-equivalence, frozen-equivalence-broken, scan-shift, check-vt, check-floorplan (each of six layouts)
   == slot-refusal 1g25/base, 1g25/narrow
   signoff: 55 passed, 0 failed

The grade's final DEFs of the clone equal the workspace's (SHA-256
``7015f11c...2263`` base, ``2ae34696...1d464`` narrow), and its sign-off
figures equal the workspace runs above in every figure.


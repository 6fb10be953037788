Mutant survivors
================

The mutant check at commit f24228c passed its bars with four survivors. Each
was answered with a test, and the check was run again on the bench of
commit 7342c5f (``signoff run --only bench,coverage,mutants``). Survivor 26
was caught only once the outer candidates could be chosen, as described
below.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Caught by
   * - 6
     - A luma bit of the first row memory's window word stuck at 1.
     - Run ``candidates``: output beats and "hand-worked costs at the outer
       candidates".
   * - 22
     - A depth bit of one position of window row 2 stuck at 1.
     - Run ``candidates``: output beats.
   * - 106
     - The output stage's staged-valid flag stuck at 1.
     - Run ``stalls``: "buffered beats leave back to back after a hold".
   * - 26
     - Bit 0 of the constant in candidate +8's cost inverted.
     - Run ``candidates``: output beats, since the end rule for the outer
       candidates.

Outer candidates
----------------

Survivor 26 changed nothing at the ports. Candidates +7 and +8 took their
color gradient from the same pair of pixels and were valid at the same
positions, so the cost of +8 was that of +7 plus the distance penalty plus the
depth weight times one flag, and +7 won every tie. Candidate +8 was never
chosen, and a cost one higher could not be seen. The same held for -8.

The interface specification (section Candidates) now takes the luma
difference of the two ends over the one step toward the center, doubled and
held at 1023, and keeps the chroma difference over two steps. Commit 7098899
carries the rule in the cost unit. The reference model follows the
specification, and seven of its hand-worked cases were worked again by hand.
In five an outer candidate now wins. In ``tie_rule`` and ``snapshot_labels``
the color moved into chroma, because a doubled luma step at the ends would
have hidden what they test. A case of a doubled step below the hold was
added (``outer_doubled``).

Run ``candidates`` keeps its three hand-worked frames and adds one frame for
each axis. Depth ramps across the axis put one edge center on each ramp
pixel, and the color along each center's line makes the centers choose the
offsets from -8 to +8 in turn. The first pass wins by wide margins, the
second by one or by a tie, and the third on steps whose bits reach the luma
and chroma terms of the ends. The ramp pixel carries label 3, so every offset
relabels a different set of pixels and the output beats tell the offsets
apart. The run counts the model's choices on each axis and raises an error
when an offset is never chosen on an axis. ``make candidates-broken`` runs it
with a model that lacks the end rule, and the run fails with two offsets never
chosen on each axis.

The end rule brought survivor 22 back. In the second hand-worked frame +8 won
by 47 against k = 0, more than the 40 of the far pixel that the stuck depth
bit adds at offset 6, so the choice no longer moved. The luma of rows 0 to 7
and 32 to 39 was lowered from 240 to 232, which leaves +8 a margin of 39, and
the mutant again moves the choice to k = 0.

Run
---

The check was run on the RTL of commit 7098899 with the new model and bench
(``signoff run signoff/dea.toml -j 4 --only lock,design,bench,coverage,mutants``)::

   PASS  bench        14 of 14 items passed, 112 s
   PASS  coverage     3 of 3 items passed, 114 s
   PASS  mutants      2 of 2 items passed, 168 s
   all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   26,all,caught,"test=candidates,seed=9","rtl/dea_cost.v:211: bit 0 of a constant
      inverted in '{5'b00000, distance_penalty} * STEPS + 13'd2046', in the logic
      of u_cost.cost[16].base_next (Yosys's $add, pin B, bit 0 of 11)"

Offsets chosen in run ``candidates``, from k = -8 to +8 (the vertical axis
includes the hand-worked frames)::

   horizontal     3   3   3   3   3   3   3   3   3   3   3   3   3   3   3   3   3
   vertical     132   4 196  68   4   4  68  68   4  68  68   4   4  67 195   3 131
   diagonal       2   2   2   2   2   2   2   2  33   2   2   2   2   2   1   1   1
   anti-diag.     2   2   2   2   2   2   2   2  34   2   2   2   2   2   1   1   1

.. list-table::
   :header-rows: 1

   * - Figure
     - Bench of commit 7342c5f
     - RTL of commit 7098899, same bench
     - RTL of commit 7098899, new model and bench
   * - Run ``candidates``
     - pass, 10,952 clocks
     - fail, 256 output beats differ (in the simulator by hand)
     - pass, 21,652 clocks
   * - Ten runs
     - 371,610 clocks in about 2 s
     - not run
     - 382,310 clocks in 2.9 s
   * - Mutants, general draw
     - 29 of 30 (one proved equivalent)
     - not run
     - 30 of 30 (one proved equivalent)
   * - Mutants, control logic
     - 20 of 20
     - not run
     - 20 of 20
   * - Line and branch coverage
     - not recorded here
     - not run
     - 99.7 %, 99.7 %

The draw is a sample. Ten further changes to the end terms, made by hand in
a copy of the cost unit, were each caught by run ``candidates`` in the
simulator: the cost of +8 or of -8 one higher, the hold at 1023 removed, a
bit of the luma or chroma end term stuck at 0 or at 1, the luma difference
taken in the wrong direction, and the end sum one lower. Gate-level runs,
synthesis, equivalence and layout of commit 7098899 were not part of this
check.

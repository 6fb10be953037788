Mutant survivors
================

The mutant check at commit f24228c passed its bars with four survivors. Each
was answered with a test, and the check was run again on the bench of
commit 7342c5f (``signoff run --only bench,coverage,mutants``).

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
     - Not caught.

Survivor 26 changes nothing at the ports. Candidates +7 and +8 take their
color gradient from the same pair of pixels and are valid at the same
positions, so the cost of +8 is that of +7 plus the distance penalty plus
the depth weight times one flag, and +7 wins every tie. Candidate +8 is
therefore never chosen, and a cost one higher cannot be seen. The command's
prover did not settle it within its time, so it stays a survivor. The same
holds for candidate -8. The RTL was changed after this record, at commit
7098899, so that the outer candidates can be chosen.

After the two new runs, 29 of 30 mutants of the general draw were caught
(one proved equivalent) and 20 of 20 in control logic. The ten runs simulate
371,610 clocks in about 2 s.

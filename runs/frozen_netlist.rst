Frozen netlist
==============

Both revisions are laid out from one synthesized netlist. It is the output of
``make synth`` on the RTL of commit 7098899, where the outer candidates'
gradient changed, with the constraints of commit c528e64, which added the
skew allowance between the clock pins. Neither the RTL, the constraints nor
the synthesis script has changed since.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - SHA-256 of ``build/synth/dea.v``
     - ``e3292b0a7844e7f9adc46921cfa9bc26a64f36a94cf45d76016c988f64e63ae3``
   * - Cells, of them registers
     - 43,544, 16,657
   * - Cell area, the SRAMs included
     - 28,910.4 um2

The cell count and area are those of the synthesis report of this netlist
(``build/synth/results.txt``), and 43,544 is also the count of instances in
the file. Release 1.0 gave 43,286 cells and 28,906.6 um2 here, figures that no
report of this netlist gives, and they are corrected.

Synthesis wrote the same file at 8 and at 4 threads. ``flow/frozen_netlist.sha256``
holds the checksum, and the floorplan stage of either revision stops unless
``build/synth/dea.v`` has it.

Proofs
------

``make frozen-equivalence`` proves a revision's final netlist, with its scan
chains, clock trees, repair and ECO buffers, against the frozen netlist, with
``scan_en`` held at 0 and ``scan_out`` taken off both, register by register.
``make frozen-equivalence-broken`` swaps ``color_tdata[0]`` and ``color_tdata[1]``
in a copy of the final netlist and requires the proof to fail. Both were run
on the final netlists of the layouts of the second sign-off runs:

.. list-table::
   :header-rows: 1

   * - Revision
     - ``frozen-equivalence``
     - ``frozen-equivalence-broken``
   * - Base
     - proved equivalent, 16 SRAMs compared at their pins
     - refused, not equivalent (exit 1)
   * - Narrow
     - proved equivalent, 16 SRAMs compared at their pins
     - refused, not equivalent (exit 1)

Each proof holds ``scan_en`` at 0 and compares the 16 SRAMs at their pins.
With two clocks it runs without the check of glitches on the clocks and
resets. The checker's own verdict line is quoted in tools/README.rst,
section Equivalence.

The sign-off command's ``frozen`` check was tried with the frozen netlist as
its start and ``keep = ["ports", "logic"]`` (run ``so-frozen-base``). It
counted 16,689 changes on the base layout, the ``SI`` connection of every
scan flop and the ``scan_out`` drivers, because scan is stitched during
layout and its logic check allows only sizes, buffers, inverter pairs, cloned
gates and swaps of like pins. The configuration therefore names no
``[frozen]`` section, the check is not applicable in the sign-off runs, and
the two proofs above stand in for it.

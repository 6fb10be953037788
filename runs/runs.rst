Runs
====

Every run that decided something, in order. Timing is at the slow corner for
setup and the worse of the slow and fast corners for hold, in ``func``.
Records: synthesis_half_width, first_placement, first_route, signoff_base,
signoff_narrow, mutant_survivors, closure, frozen_netlist, release, eco,
grade_1g25, release_1_2, dea_hw10, dea_1g25_lp, dea_1g25_m8, errata.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - Synthesis at ``HALF_WIDTH`` 7 to 10
     - synthesis
     - 0 to +4 ps (estimate)
     - 
     - 
     - 
     - 
     - 5,800 to 14,100
     - synthesis_half_width
   * - Base, no repair
     - detailed placement
     - -54.0 ps
     - -448.8 ps
     - +1.4 ps
     - 
     - 
     - 8,225
     - first_placement
   * - Base, placement repair
     - detailed placement
     - +34.0 ps
     - 0
     - +2.1 ps
     - 
     - 
     - 8,251
     - first_route
   * - Base, first route, ideal clocks on the global routes
     - sign-off slack
     - +15.1 ps
     - 0
     - -4.0 ps
     - 0
     - 0 router
     - 8,920
     - first_route
   * - Base, propagated clocks, port buffers
     - sign-off slack
     - +23.3 ps
     - 0
     - +5.8 ps
     - 0
     - 0 router
     - 8,920
     - first_route
   * - Base, final flow, first whole sign-off
     - SIGNOFF FAIL (structure, record)
     - +11.0 ps
     - 0
     - +0.8 ps
     - 0
     - 0
     - 8,920
     - signoff_base
   * - Base, final flow, whole sign-off with record
     - SIGNOFF PASS
     - +11.0 ps
     - 0
     - +0.8 ps
     - 0
     - 0
     - 8,920
     - signoff_base
   * - Narrow, final flow
     - sign-off slack
     - +37.9 ps
     - 0
     - +7.2 ps
     - 0
     - 0 router
     - 8,780
     - first_route
   * - Narrow, final flow, whole sign-off with record
     - SIGNOFF FAIL (drc)
     - +37.9 ps
     - 0
     - +7.2 ps
     - 0
     - 2 markers
     - 8,780
     - signoff_narrow
   * - Base at 62469ed with the clock pin allowance read in, hold ECO trial
     - hold ECO
     - 
     - 
     - -24.2 ps before, 59 endpoints under 8 ps, 86 buffers
     - 
     - 
     - 8,920
     - closure
   * - Base, signals on M2 to M7, allowance, hold ECO (354a9e6)
     - SIGNOFF PASS
     - +48.9 ps
     - 0
     - +7.5 ps
     - 0
     - 0, two draws
     - 8,971
     - signoff_base
   * - Narrow, same flow (354a9e6)
     - SIGNOFF PASS
     - +29.5 ps
     - 0
     - +8.5 ps
     - 0
     - 0
     - 8,962
     - signoff_narrow
   * - Both revisions from a clean clone, ``make signoff`` (fb56d8f)
     - SIGNOFF PASS, both
     - +48.9, +29.5 ps
     - 0
     - +7.5, +8.5 ps
     - 0
     - 0
     - 8,971, 8,962
     - release
   * - Functional ECO of release 1.1 on base, first trial, hold buffers left
       off the site grid
     - detailed route, stopped
     - 
     - 
     - 
     - 0
     - 38 router violations
     - 
     - eco
   * - Release 1.1 base, functional ECO (c6055de)
     - SIGNOFF PASS
     - +48.2 ps
     - 0
     - +7.8 ps
     - 0
     - 0, eight draws
     - 8,972
     - eco
   * - Release 1.1 narrow, functional ECO (c6055de)
     - SIGNOFF PASS
     - +29.3 ps
     - 0
     - +8.5 ps
     - 0
     - 0, nineteen draws
     - 8,962
     - eco
   * - Both releases of both revisions from a clean clone, ``make signoff``
       (c6055de)
     - SIGNOFF PASS, all four
     - +49.0, +29.5, +48.2, +29.3 ps
     - 0
     - +7.5, +8.5, +7.8, +8.5 ps
     - 0
     - 0
     - 8,971, 8,962, 8,972, 8,962
     - release
   * - Release 1.1 layouts read at 0.8 ns with the grade's constraints, by
       the flow's timer
     - routed (release 1.1)
     - -31.1 ps base, -59.0 ps narrow
     - 
     - 
     - 
     - 
     - 8,972, 8,962
     - grade_1g25
   * - Grade synthesis at 0.8 ns
     - synthesis
     - +2 ps (estimate)
     - 
     - 
     - 
     - 
     - 6,467 (synthesis)
     - grade_1g25
   * - Grade base, first layout, kept
     - SIGNOFF PASS
     - +15.6 ps
     - 0
     - +7.6 ps
     - 1 track at global route, 0 after routing
     - 0, whole run and seeds
     - 9,018
     - grade_1g25
   * - Grade narrow, first layout, kept
     - SIGNOFF PASS
     - +16.3 ps
     - 0
     - +7.0 ps
     - 2 tracks at global route, 0 after routing
     - 0, whole run and seeds
     - 8,921
     - grade_1g25
   * - Spare base, first groups (reach 36 um, one gate a type), base
     - routed, ``--only slack,electrical``
     - +3.4 ps
     - 0
     - +8.1 ps
     - 
     - 
     - 
     - release_1_2
   * - Spare base, groups at 30 um with the slave mix, recovery, base
     - SIGNOFF PASS
     - +22.2 ps
     - 0
     - +6.6 ps
     - 
     - 0, whole run
     - 9,093
     - release_1_2
   * - Spare base, same, narrow
     - SIGNOFF PASS
     - +28.8 ps
     - 0
     - +6.6 ps
     - 
     - 0, whole run
     - 9,094
     - release_1_2
   * - Release 1.2 synthesis at 0.8 ns
     - synthesis
     - 0 ps (estimate)
     - 
     - 
     - 
     - 
     - 43,674 cells (synthesis)
     - release_1_2
   * - Release 1.2 base, first patch, goals of 0 cells added and removed
     - SIGNOFF FAIL (goals: 3 renamed registers)
     - +22.2 ps
     - 0
     - +6.5 ps
     - 
     - 0, whole run
     - 9,093
     - release_1_2

   * - Release 1.2 narrow, first patch, goals from the patch
     - SIGNOFF PASS
     - +28.7 ps
     - 0
     - +6.5 ps
     - 
     - 0, whole run
     - 9,094
     - release_1_2
   * - Release 1.2 base, patch with a fixed hash seed, kept
     - SIGNOFF PASS (``--release``)
     - +22.2 ps
     - 0
     - +6.5 ps
     - 
     - 0, whole run and seed 1
     - 9,093
     - release_1_2
   * - Release 1.2 narrow, patch with a fixed hash seed, kept
     - SIGNOFF PASS (``--release``)
     - +28.8 ps
     - 0
     - +6.7 ps
     - 
     - 0, whole run
     - 9,094
     - release_1_2
   * - Derivative at half-width 10, first synthesis
     - synthesis
     - +6 ps (estimate)
     -
     -
     -
     -
     - 8,528
     - dea_hw10
   * - Derivative, first full pass and sign-off (``--record``)
     - sign-off, SIGNOFF PASS
     - +34.2 ps
     - 0
     - +7.8 ps
     - 0
     - 0, six draws
     - 11,779
     - dea_hw10
   * - Derivative, the same layout with ``--release``
     - sign-off, SIGNOFF PASS (record 16 of 16)
     - +34.2 ps
     - 0
     - +7.8 ps
     - 0
     - 0, whole run's draw again
     - 11,779
     - dea_hw10
   * - Clean-clone ``make signoff`` of 7ff296a, every level with the
       derivative (114 of 114 steps, 149 min)
     - sign-off, SIGNOFF PASS on the spare base, release 1.2 and the
       derivative
     - +34.2 ps (derivative)
     - 0
     - +7.8 ps
     - 0
     - 0, whole run's draw
     - 11,779
     - dea_hw10
   * - Low-power build, first synthesis at 0.8 ns
     - synthesis
     - +3 ps (estimate)
     -
     -
     -
     -
     - 28,821 (Liberty)
     - dea_1g25_lp
   * - Low-power build, clock tree with the gates on the early branches,
       first attempt (repeaters every 30 um)
     - clock tree, stopped: no buffer of the free tree early enough for two
       SRAMs in each revision
     -
     -
     -
     -
     -
     -
     - dea_1g25_lp
   * - Low-power build, first full pass, base and narrow, ``--only power``
     - power, 128.29 and 128.18 mW
     -
     -
     -
     -
     -
     -
     - dea_1g25_lp
   * - Low-power build, base, sign-off (``--record``)
     - sign-off, SIGNOFF PASS
     - +28.1 ps
     - 0
     - +7.9 ps
     - 0
     - 0, whole run's draw
     - 9,003
     - dea_1g25_lp
   * - Low-power build, narrow, sign-off (``--record``)
     - sign-off, SIGNOFF PASS
     - +21.3 ps
     - 0
     - +6.6 ps
     - 0
     - 0, whole run's draw
     - 8,961
     - dea_1g25_lp
   * - Low-power build, both revisions, ``--release``
     - sign-off, SIGNOFF PASS (record 16 of 16)
     - +28.1, +21.3 ps
     - 0
     - +7.9, +6.6 ps
     - 0
     - 0, whole run's draw and four more each
     - 9,003, 8,961
     - dea_1g25_lp
   * - Clean-clone ``make signoff`` of 5adc6d0, every level with the
       low-power build (147 of 147 steps, 223 min)
     - sign-off, SIGNOFF PASS on the spare base, release 1.2, the
       derivative and the low-power build
     - +28.1, +21.3 ps (low-power)
     - 0
     - +7.9, +6.6 ps
     - 0
     - 0, whole run's draw
     - 9,003, 8,961
     - dea_1g25_lp
   * - Eight-SRAM derivative, synthesis at 0.8 ns
     - synthesis, frozen
     -
     -
     -
     -
     -
     - 6,479 (41,495 cells)
     - dea_1g25_m8
   * - Eight-SRAM derivative, base, facing pair and spine-facing arrangements placed and globally routed
     - global route
     - +69.2, +63.4 ps (ideal clocks)
     - 0
     -
     - 0
     -
     - 8,900 (placed)
     - dea_1g25_m8
   * - Eight-SRAM derivative, base, first routed layout, first whole run
     - sign-off, ``frozen`` failed on 148 pins off the slot
     - +29.9 ps
     - 0
     - +8.1 ps
     - 0
     - 0, whole run's draw
     -
     - dea_1g25_m8
   * - Eight-SRAM derivative, both revisions, spare reach at 27 um
     - own check ``check-spares`` failed at 45.3 um
     - +25.0, +26.4 ps (flow)
     - 0
     -
     - 0
     -
     -
     - dea_1g25_m8
   * - Eight-SRAM derivative, base, sign-off (``--record``)
     - sign-off, SIGNOFF PASS
     - +22.5 ps
     - 0
     - +8.1 ps
     - 0
     - 0, whole run's draw
     - 8,962
     - dea_1g25_m8
   * - Eight-SRAM derivative, narrow, sign-off (``--record``)
     - sign-off, SIGNOFF PASS
     - +32.9 ps
     - 0
     - +6.6 ps
     - 0
     - 0, whole run's draw
     - 8,928
     - dea_1g25_m8
   * - Eight-SRAM derivative, both revisions, ``--release``
     - sign-off, SIGNOFF PASS (record 16 of 16)
     - +22.5, +32.9 ps
     - 0
     - +8.1, +6.6 ps
     - 0
     - 0, whole run's draw and four more each
     - 8,962, 8,928
     - dea_1g25_m8
   * - Clean-clone ``make signoff`` of 45cac92, every level with the
       eight-SRAM derivative (68 of 68 steps, 115 min)
     - sign-off, SIGNOFF PASS on both revisions of the eight-SRAM
       derivative, thirteen released layouts equal to their sums
     - +22.5, +32.9 ps
     - 0
     - +8.1, +6.6 ps
     - 0
     - 0, whole run's draw
     - 8,962, 8,928
     - dea_1g25_m8
   * - Errata levels, first layouts, flow's timer on extracted wires
     - routed, hold ECO
     - +10.5 to +27.5 ps
     - 0
     - +6.8 to +8.8 ps
     - 0
     - 
     - 
     - errata
   * - Errata, low-power build, spare cover over the whole core
     - routed, ``check-spares`` 33.5 and 33.8 um (first base layout 48.0 um)
     - 
     - 
     - 
     - 0
     - 
     - 
     - errata
   * - Errata, grade's release 1.2, base, sign-off (``--record``)
     - sign-off, SIGNOFF PASS
     - +31.2 ps
     - 0
     - +7.7 ps
     - 0
     - 0, whole run's draw
     - 9,116
     - errata
   * - Errata, grade's release 1.2, narrow, sign-off (``--record``)
     - sign-off, SIGNOFF PASS
     - +21.6 ps
     - 0
     - +8.2 ps
     - 0
     - 0, whole run's draw
     - 9,092
     - errata
   * - Errata, low-power build, base, sign-off (``--record``)
     - sign-off, SIGNOFF PASS
     - +32.3 ps
     - 0
     - +6.0 ps
     - 0
     - 0, whole run's draw
     - 9,060
     - errata
   * - Errata, low-power build, narrow, sign-off (``--record``)
     - sign-off, SIGNOFF PASS
     - +30.5 ps
     - 0
     - +7.1 ps
     - 0
     - 0, whole run's draw
     - 9,058
     - errata
   * - Errata, eight-SRAM derivative, base, sign-off (``--record``)
     - sign-off, SIGNOFF PASS
     - +18.9 ps
     - 0
     - +7.9 ps
     - 0
     - 0, whole run's draw
     - 8,968
     - errata
   * - Errata, eight-SRAM derivative, narrow, sign-off (``--record``)
     - sign-off, SIGNOFF PASS
     - +26.1 ps
     - 0
     - +7.0 ps
     - 0
     - 0, whole run's draw
     - 8,927
     - errata
   * - Errata, derivative at half-width 10, sign-off (``--record``)
     - sign-off, SIGNOFF PASS
     - +33.2 ps
     - 0
     - +6.0 ps
     - 0
     - 0, whole run's draw
     - 11,995
     - errata
   * - Errata with the pairing patch, grade release 1.2, base, sign-off (``--record``)
     - sign-off, SIGNOFF PASS
     - +30.3 ps
     - 0
     - +7.3 ps
     - 0
     - 0, whole run's draw
     - 9,101
     - errata
   * - Errata with the pairing patch, grade release 1.2, narrow, sign-off (``--record``)
     - sign-off, SIGNOFF PASS
     - +27.2 ps
     - 0
     - +8.3 ps
     - 0
     - 0, whole run's draw
     - 9,052
     - errata
   * - Errata with the pairing patch, low-power build, base, sign-off (``--record``)
     - sign-off, SIGNOFF PASS
     - +32.5 ps
     - 0
     - +6.2 ps
     - 0
     - 0, whole run's draw
     - 9,027
     - errata
   * - Errata with the pairing patch, low-power build, narrow, sign-off (``--record``)
     - sign-off, SIGNOFF PASS
     - +32.6 ps
     - 0
     - +6.1 ps
     - 0
     - 0, whole run's draw
     - 9,023
     - errata
   * - Errata with the pairing patch, eight-SRAM derivative, base, sign-off (``--record``)
     - sign-off, SIGNOFF PASS
     - +30.8 ps
     - 0
     - +7.6 ps
     - 0
     - 0, whole run's draw
     - 8,942
     - errata
   * - Errata with the pairing patch, eight-SRAM derivative, narrow, sign-off (``--record``)
     - sign-off, SIGNOFF PASS
     - +21.0 ps
     - 0
     - +7.0 ps
     - 0
     - 0, whole run's draw
     - 8,986
     - errata
   * - Errata with the pairing patch, derivative at half-width 10, sign-off (``--record``)
     - sign-off, SIGNOFF PASS
     - +31.7 ps
     - 0
     - +5.8 ps
     - 0
     - 0, whole run's draw
     - 11,841
     - errata

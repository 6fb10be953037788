Design review
=============

Before design work the plan was read against the requirements, with no
other document at hand, and its sizes, budgets, clocking, power plan and
hazards were worked through with concrete cases. Each row below is a fault
that such a case showed, the fix that the plan or the specification now
carries, and the test or run that covers it. Rows S1 to S5 came from a second
reading of the plan against the requirements, rows C1 to C6 from a reading
of the first signed-off layout, its constraints and its run records, rows
E1 to E3 from working cases through the release 1.1 change and its ECO, and
rows G1 to G4 from working the 1.25 GHz speed grade through the sign-off
configurations, the design description, the latency derivation and the
outline, rows M1 to M5 from working the spare base and the release 1.2
change through the hold budget, the margin, the reset rules, the
equivalence proofs and the clock tree, and rows H1 to H5 from working the
half-width 10 derivative through the limits, the synthesis table, the
latency derivation, the RTL's use of ``HALF_WIDTH``, the bench and the
makefile, rows P1 to P4 from working the grade's low-power build
through the clock tree stage, the SRAM clock pin, the power estimate and the
bench, and rows W1 to W3 from working the derivative with eight 256 x 256
row SRAMs through its constraints and views, its power goal and its limits.

Bench runs are named by their ``+test`` plusarg. Checks inside a run are named
after the review row.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A flush of 16 rows left the last 40 pixels of the last line inside the
       buffer until the next frame pushed them out, outside the latency bound,
       and a width change at the next frame read them at a wrapped address.
     - high
     - The flush runs ``2 HW`` padding lines and the core then steps with
       bubbles until the last line's tail has left. Settings are copied only
       after the flush. A start of frame in mid-frame ends the frame and runs
       the same flush.
     - Bench ``random`` and ``workload``: check "R1 one frame then idle
       sources" and "R1 width 1024 then 64 in back-to-back frames". Bench
       ``errors``: "R1 start of frame in mid-frame ends the frame and starts
       the next".
   * - R2
     - A cascade write in slot 2 could not use the word read in slot 1, so
       SRAMs 1 to 15 held their lines ``D`` words out of place from line 2 on.
     - high
     - The write uses slot 3, from the cascade word register, with the label
       tail merged in the channel.
     - Bench: every frame of every run against the model ("R2 multi-line
       frames against the model" in ``workload``). Routed timing of the
       channel register to SRAM paths in the sign-off run (runs/).
   * - R3
     - The spine was too small, and the read bus was routed on M4 over macros
       that block M1 to M4.
     - high
     - Spine about 80 um, crossing on M6 over the macros, and each window word
       shifted out one pixel a clock so 512 wires cross instead of 2,048.
     - First placement and global route: spine density, overflow and
       congestion per layer (runs/).
   * - R4
     - The latency budget left out the input stages and used a fixed reach, so
       it gave 49 to 52 clocks against 48.
     - medium
     - Reach ``2 HW``, ``4 D >= 2 HW + L + 4``, input and realignment stages
       counted. At ``HW`` = 8 the budget is 42 clocks.
     - Bench: "R4 latency of lines inside the frame" and "R1 latency of lines
       completed by the flush" on every pixel of clean frames with the
       renderer ready (``workload``, ``random``, ``borders``).
   * - R5
     - One-clock pulses between ``clk`` and ``s_axi_aclk`` were lost or seen
       twice.
     - medium
     - Sticky flags live on ``clk`` and are read as levels. Clears cross as
       toggles edge-detected on ``clk``.
     - Bench ``errors``: "R5 error flag N raised on both clk phases" and "R5
       event and clear in the same cycle keep the flag".
   * - R6
     - Registered readys accepted transfers while the logic behind them was
       already in reset.
     - medium
     - Each ready falls one edge after its reset pin register and no later
       than the logic behind it. The specification gives the edges.
     - Bench ``resets``: the "R6" checks of readys and valids in and after
       each reset, transfers at reset edge 1, and the first access after each
       release, for each reset alone and both together.
   * - R7
     - Relabels outside the frame hit older lines, and column replicas swapped
       Cb and Cr.
     - medium
     - A candidate is valid only with its span, its gradient pair and its
       source pixel in the frame. Gradient pairs lie two steps apart, so their
       chroma is always of one component. Replicas are used only for the
       depth neighbourhood of the edge detector.
     - Bench ``borders``: "R7 snaps within HALF_WIDTH of a border, axis N"
       for every axis.
   * - R8
     - The flush stalled the sources at every frame, so back-to-back frames ran
       below one pixel per clock.
     - medium
     - The interface requires a vertical blanking of ``2 HW W + 32`` clocks.
       The figure counts accepted pixels over the clocks in which both sources
       offer one.
     - Bench ``workload``: "R8 workload pixels per clock" and ``FIGURE
       pixels_per_clock``, held to 1.0 by the sign-off goal.
   * - R9
     - Raster-order label reads needed a second one-cycle loop.
     - low
     - Decisions read the snapshot labels taken at the window head. The later
       center wins a pixel.
     - Bench ``borders``: "R9 adjacent edge centers with overlapping
       spans", against the model.
   * - S1
     - A core reset in mid-frame with one stream a pixel ahead left color and
       depth one line apart in every later frame.
     - high
     - After a core reset, a marker mismatch or a start of frame in mid-frame,
       each stream is discarded up to its own next start of frame, and the
       pair restarts there.
     - Bench ``resets``: "core reset with one stream a pixel ahead re-pairs
       at start of frame". Bench ``errors``: a lost line and an extra line.
   * - S2
     - With pauses between lines the last pixels of each row waited for the
       next line and missed the bound.
     - high
     - After a line whose successor is not ready, the core steps with bubbles
       until the line's results have left, and restarts on a word boundary
       (3 clocks at most).
     - Bench ``borders``: "pauses of 100 clocks between lines keep the
       latency bound".
   * - S3
     - Settings written after reset or between frames missed the next frame,
       because the copy happened at the end of a flush.
     - medium
     - Settings are copied when the next frame's start-of-frame pair is about
       to enter, after any flush.
     - Bench ``registers``: "settings written right after reset apply" and
       "STRIPE_WIDTH written after a flush applies to the next frame".
   * - S4
     - A reset of one domain after an odd number of clears made the toggle
       crossing issue a clear that nobody wrote.
     - medium
     - While either domain is in reset the history flops follow the toggles
       and no clear is issued.
     - Bench ``resets``: "R5 slave reset after an odd number of clears keeps
       every flag" and "R5 core reset after an odd number of clears issues no
       clear". The second cannot see a clear at the release, because the
       flags are already 0 then.
   * - S5
     - Power via stacks in the M7 bands reserved for SoC routes would short to
       those routes at the top level.
     - medium
     - M6 to M8 stacks stand only between the bands, and the grid is sized for
       that.
     - Floorplan check in CI: no M7 shape of the block, supplies included,
       inside a band.
   * - C1
     - Candidates +8 and -8 took their color gradient from the same pixels as
       +7 and -7 and cost at least as much, so they were never chosen. A
       mutant that added one to the cost of +8 changed nothing at the ports.
     - medium
     - At the two ends the luma difference is taken over the one step toward
       the center, doubled and held at 1023. The chroma difference stays
       over two steps, so that it compares one chroma component.
     - Bench ``candidates``: "C1 every offset chosen, axis N" for every axis,
       which fails unless each offset from ``-HW`` to ``+HW`` is chosen, with
       the output beats of those frames against the model. The check fails
       on a model without the end rule (``make candidates-broken``). Mutant
       26 of the mutant check (record Mutant survivors).
   * - C2
     - The router wired signals on M1, and the V0 vias of that wiring broke
       rule V0.M1.AUX.3 at two places of the narrow layout. The deck draws a
       fifth of the windows, so the base layout could hold the same fault
       unseen.
     - high
     - Signals are routed on M2 to M7 in both revisions, so M1 carries only
       the cells' shapes and the feet of the vias to their pins.
     - The route and ECO stages stop on any signal wire, patch or V0 via on
       M1 in the routed DEF, and print the count. The drc item of the sign-off
       runs of both revisions (runs/).
   * - C3
     - The block was timed with ``clk`` and ``s_axi_aclk`` reaching their pins
       with no skew between them, which no SoC delivers for a divided clock
       and its source, so the paths between the domains held only by the
       flow's margins.
     - high
     - The integration notes allow 40 ps of skew between the two clock pins
       either way. Both modes' constraints carry it as inter-clock uncertainty
       on the paths between the clocks, setup and hold, both directions, and
       the views' constraints carry it to the top.
     - Setup and hold of the sign-off runs of both revisions with the
       allowance in force (runs/).
   * - C4
     - Hold from ``scan_in[12]`` to the head of its chain passed by 0.8 ps. The
       route stage repairs hold on the global routes, whose estimate of that
       path was 10.7 ps kinder than the extracted wires, so a larger repair
       margin moved it by 0.5 ps only.
     - medium
     - A hold ECO stage on the extracted wires of the routed layout puts
       delay buffers in front of every endpoint under 8 ps and wires them
       again incrementally, in both revisions.
     - The ECO stage's report of endpoints under the margin before and after,
       and the hold slack of the sign-off runs (runs/).
   * - C5
     - The 10% balance target was set over all 32 chains, while chains never
       mix the clock domains and the ``s_axi_aclk`` domain fills only one
       short chain, so the target could not be met and measured nothing that
       costs test time.
     - low
     - The plan holds the chains of one clock domain within 10% of each other
       and the longest chain within 5% of the scan flops divided by 32.
     - Floorplan and scan check of both revisions, and its refusal of a
       layout with 100 flops moved between two chains, in CI.
   * - C6
     - Nothing stopped a revision from being built from a netlist other than
       the frozen one, and the final netlists were proved against the RTL
       alone.
     - medium
     - The checksum of the frozen netlist is committed. The floorplan stage
       stops on any other netlist, and each revision's final netlist, with
       its scan chains and buffers, is proved against the frozen netlist with
       ``scan_en`` at 0.
     - ``make frozen-equivalence`` and its refusal of two swapped inputs, for both
       revisions, in ``make signoff`` (runs/).
   * - E1
     - Under release 1.1 the ramp pixels of the ``candidates`` frames carry
       label 3, which the output now fills from the left, so on every axis a
       move to ``k`` = -1 or +1 gives the same output as ``k`` = 0. A snap
       unit that dropped the span of ``k`` = +1 passed on three axes, and one
       that dropped ``k`` = -1 passed on the vertical axis.
     - medium
     - The run repeats each axis with the ramp pixels labelled like the
       pixel before them, then like the pixel after them.
     - ``candidates`` run of the patched bench; both hand edits of the snap
       unit fail it on every axis.
   * - E2
     - A functional ECO that copies the changed cones from the new synthesis
       can leave gates of the old cones, or remove gates that other logic
       still reads, without any check of the layout noticing.
     - high
     - The stage removes only gates that lose every load, found by a query
       of the layout from the old nets of the changed registers, and stops
       unless they are exactly the gates that the logic difference of the two
       syntheses predicts. The ECO netlist is proved against the synthesis
       of the patched RTL, and no other release 1.0 cell may move or go.
     - ``equiv``, ``rtl`` and ``frozen`` of the ECO's sign-off, and
       ``make frozen-equivalence RELEASE=1.1`` (runs/eco.rst).
   * - E3
     - Software that reads 0x20 on release 1.0 gets SLVERR and 0, so a driver
       that took a read of 0 as release 1.0 would also take a bus fault as
       one.
     - low
     - The interface specification states that OKAY with 0x00000101 marks
       release 1.1 and SLVERR marks release 1.0.
     - ``registers`` run of the 1.0 bench (SLVERR at unlisted addresses) and
       ``release_1_1`` run of the patched bench (VERSION value, OKAY, SLVERR
       at 0x24, a read and a write on one edge) and ``resets`` run of the
       patched bench (VERSION read in each cycle of a reset).
   * - G1
     - The grade's sign-off would read the 1.125 GHz constraints: the
       configuration that every release shared defined ``func`` with ``clk``
       at 888.89 ps, included configurations only add up, so the grade's
       ``sdc`` check fails at 0.8 ns, and moving that constraint file to
       0.8 ns would retime releases 1.0 and 1.1 to about -41 and -60 ps (the
       flow's timer read the release 1.1 layouts at -31.1 and -59.0 ps with
       the grade's constraints).
     - high
     - The modes left the shared configuration: ``signoff/dea.modes.toml``
       serves releases 1.0 and 1.1, ``signoff/dea_1g25.modes.toml`` the grade.
       The functional constraints take both periods and the port budgets
       from the mode's variables, whose defaults are the 1.125 GHz part's;
       synthesis and the flow get the grade's variables from the same file.
     - Whole sign-off of both grade configurations (``sdc`` and ``slack`` at
       0.8 ns); ``--only sdc,slack`` of the four release configurations in
       ``make signoff`` with their slack as recorded; the release 1.0
       synthesis byte-identical to the frozen netlist and the four release
       layouts byte-identical to the sums recorded at their release
       (runs/grade_1g25.rst).
   * - G2
     - The bench, gate-level simulation and the power workload would run at
       1.125 GHz and pass, since the sign-off command takes the period from
       the design description's first clock and both descriptions gave
       0.88889 ns; power would read 137 mW and nothing would flag it.
     - medium
     - ``scripts/grade_design.py`` writes the grade's description from the
       patched copy's (locked description and release 1.1 patch) with only the
       two clocks changed, as period and target, taken from the grade's mode
       variables.
     - ``--only lock,design,bench`` of ``signoff/dea_1g25.toml`` in CI; the
       grade's whole sign-off (``period_ns`` 0.8, gate-level runs and power at
       0.8 ns) against the part's power (doc/power.rst).
   * - G3
     - The latency headroom was overstated as 10 clocks from the bench's worst
       of 38. The microarchitecture's bound is 42 clocks with ``L`` at 11 and
       ``D`` at 8; a second register in ``L`` moves ``D`` to 9 (46 clocks),
       and ``L`` at 17 makes ``D`` 10 (50 clocks, over 48).
     - medium
     - Headroom is counted against the derivation: ``L`` at most 16, and with
       ``D`` at 9 at most two more stages elsewhere. The grade adds no
       register, which the microarchitecture states.
     - The bench's latency check on every pixel at 0.8 ns in the grade's
       sign-off; the derivation in the microarchitecture.
   * - G4
     - A fixed outline cannot take an unbounded netlist: release 1.1's
       floorplan check holds narrow to 48 +/- 0.5% planned utilization, which
       about 4% more standard-cell area already breaks, and a 10% faster
       clock with pipelining can grow it more.
     - medium
     - The floorplan stage takes each revision's outline from its release 1.1
       layout, the sign-off configurations hold outline, pins and pin order to
       that layout by ``[frozen]``, the grade's floorplan check holds the
       die to the slot and states utilization beside 44% and 48%, and the
       first synthesis at 0.8 ns is read against the 10% area budget.
     - ``frozen`` of the grade's sign-off; ``make check-floorplan`` of the
       grade and its refusal of the other revision's slot
       (``make check-floorplan-slot-broken``); the first synthesis record
       (runs/grade_1g25.rst) and utilization in the README.
   * - M1
     - Too little spare hold delay where the change lands. Four of the five
       changed endpoints (``clear_seen[5]``, ``error_flags[5]``, read data
       bits 5, 0 and 1) are on paths between the clocks with 48 ps of hold
       uncertainty, release 1.1's one changed read bit took two hold buffers
       in base and three in narrow, and one hold buffer a group leaves the
       slave's region with one or two in reach against six to ten needed.
     - high
     - Groups with register slave flops in reach carry five hold buffers
       (``HB4xp67``, about 42 ps at the fast corner against 21 ps of a
       ``BUFx2``). The ECO stage reports the hold of every changed endpoint
       on the spare base's wires before it fixes any, and stops with the
       endpoint's name when no spare hold buffer is in reach.
     - The changed endpoints' hold at the fast corner in both metal layouts
       and their estimates before the change (runs/release_1_2.rst);
       ``make metal-eco-broken`` shows the stop on a patch whose hold buffer
       has no spare.
   * - M2
     - Clocking the depth port registers earlier gives about 0 ps. It costs
       setup one for one at the slow corner and gains hold at the fast one
       by the insertion-delay ratio, so about two of the four hold buffers go
       for about -1 ps net.
     - medium
     - Lever dropped. The spare base's recovery stage takes hold buffers out
       where setup is short and hold has room, and moves the cells of short
       paths to a lower threshold.
     - Path classes of the spare base placed and routed against the grade's,
       and the ``depth_tvalid`` path read in both (runs/release_1_2.rst).
   * - M3
     - The reset rule of ``UNMATCHED`` contradicted bits 0 to 4. The plan said
       a reset never clears it, while the interface specification and the RTL
       clear the flags on a core reset and keep them only across a slave
       reset.
     - medium
     - A core reset clears it, a slave reset never does, and it reads 0
       while the core is in reset (interface specification).
     - ``+test=release_1_2`` in the release 1.2 patch: bit 5 set, then each
       reset alone at its minimum length, with reads in and after it.
   * - M4
     - The project's own equivalence of final and synthesized netlists would
       refuse both new layouts. Spare flops with D tied have no partner and
       nothing reads them in functional mode, and a change's registers on
       spare instances keep spare names.
     - medium
     - Registers taken from spares are renamed to their release 1.2 names.
       The unused spare flops leave the proof's copy of the final netlist,
       listed with their reason, and their count must be the spare base's
       spare flops less those that the change took.
     - ``make frozen-equivalence`` of both spare bases and both metal layouts,
       and ``make frozen-equivalence-broken`` (swapped inputs) of each.
   * - M5
     - dont_touch on spare flops stops the clock tree builder.
     - low
     - Only spare gates and ties are dont_touch; spare flops are free leaves
       of their clock's tree.
     - The clock tree of the spare base: every spare flop a sink of its
       clock, judged by the sign-off ``clocks`` check and the scan shift
       through every chain (runs/release_1_2.rst).
   * - H1
     - The half-width set only as the copy's default never reaches
       synthesis. Make's ``HALF_WIDTH`` of 8 feeds the synthesis, the
       equivalence reference and the four-state check, so the derivative's
       netlist comes out at 8 with sixteen SRAMs and passes every limit but
       the whole run's ``rtl`` check.
     - high
     - Every target of the derivative (``DERIVATIVE=hw10``) runs at 10, and
       make stops on any other half-width given with it. The copy's default
       is 10. The part's synthesis refuses to run with ``DERIVATIVE=hw10``,
       so its netlist cannot be rebuilt at 10 by a derivative target.
     - The derivative's synthesis record (twenty SRAMs, ID 10,
       runs/dea_hw10.rst). The floorplan check counts ``2 HW`` SRAMs in the
       layout and the netlist, and ``make check-floorplan-half-width-broken
       DERIVATIVE=hw10`` sees it refuse the part's netlist at 8.
   * - H2
     - Release 1.2's bench cannot pass at 10. The ``candidates`` run's
       frames of 17 and 33 lines never hold a vertical window at 10, so
       offsets 9 and 10 are never chosen, and the hand-worked outer
       candidates no longer test the window's ends.
     - high
     - The derivative's patch derives the frame heights and ramp positions
       from the half-width that the ID register reads (``2 HW + 1`` lines for
       the straight axes, ``4 HW + 1`` for the diagonals) and moves the
       end-candidate bands to ``HW``.
     - ``--only lock,design,bench,coverage,mutants`` of the derivative in CI
       with all 21 offsets chosen on every axis, and the same bench on
       release 1.2 at 8 (runs/dea_hw10.rst).
   * - H3
     - The cell limit was three times the plan, not twice. The sign-off
       command reads ``cells`` as the planned size and allows 1.5 times it,
       so 130,000 let a netlist of 195,000 cells pass.
     - medium
     - ``cells`` is 65,000, the planned size, which allows 97,500 against
       about 57,000 expected.
     - The size item of the derivative's sign-off and its first synthesis
       (56,962 cells, runs/dea_hw10.rst).
   * - H4
     - The plan offered 41 scan chains while the RTL, the flow and the
       floorplan check have exactly 32 scan ports and chains.
     - low
     - 32 chains: 31 of about 720 ``clk`` flops and one of ``s_axi_aclk``.
     - The floorplan and scan check (705 to 724 ``clk`` flops a chain, 2.7%
       apart) and the scan shift through every chain of the final netlist.
   * - H5
     - The read-bus crossing was understated. With two facing pairs and a
       fifth column the outer channel's words cross four macro columns, not
       three, and run 25 to 42% further to the spine than in the part.
     - low
     - Figures restated, and M6 over the macros budgeted for four columns.
     - Congestion by layer at global routing, M6 over the macros, and the
       slack of the channel-to-spine and outer-channel paths placed and
       routed (runs/dea_hw10.rst).
   * - P1
     - Balancing the gated SRAM clocks with the channel registers would
       remove the lead that meets the SRAM input hold of 50 ps at every
       corner, and the stage deletes single-load drivers of an SRAM clock net
       through their pin A, which a clock gate does not have.
     - high
     - The gate is taken off the tree with its SRAM and hung at the head of
       the SRAM's early branch, next to an early buffer of the free tree,
       chosen earlier by the gate's delay, so the lead at the pin stays. The
       stage does this only in the low-power build.
     - ``make memory-clocks LOWPOWER=1`` at SS, TT and FF of both revisions:
       each SRAM clocked through its own gate and at least one buffer, its
       lead, clock transition and input hold, and the gate's enable slack;
       ``make memory-clocks-broken`` refuses the spare base's ungated SRAMs;
       the earlier layouts equal their recorded sums in ``make signoff``.
   * - P2
     - An ``ICGx1`` cannot drive the 25 fF SRAM clock pin: about 268 ps of
       transition at SS, over the SRAM view's 227 ps.
     - medium
     - The gate drives a repeater placed beside it, and the branch ends in a
       ``BUFx6f`` at the SRAM. The buffers count in the gates' cost.
     - The ``clocks`` and ``electrical`` items of both sign-offs, and the
       transition at every SRAM clock pin in ``make memory-clocks``
       (runs/dea_1g25_lp.rst).
   * - P3
     - The plan's estimate left out the gates' power, so narrow would have
       cleared 135 mW by 0.3 mW while two layouts of one netlist put the
       clock trees 1.45 mW apart.
     - medium
     - A second measure, the window words in the pin channels loaded once a
       word period behind a pixel select, with its own estimate written from
       the spare base's power by register before the RTL changed.
     - Power by group of both revisions against the spare base, each
       measure's estimate beside its measured saving (runs/dea_1g25_lp.rst).
   * - P4
     - A bench assertion cannot check the gating: the function does not
       change, so a bypassed or misplaced gate passes the bench and a
       gate-level run.
     - low
     - A check on the final netlist's workload: each SRAM's rising clock
       edges against its clocks with ``ce_in`` high, with the closed share.
     - ``make sram-clock`` on both final netlists, and ``make
       sram-clock-broken``, which sees a copy with SRAM 0's gate bypassed
       fail on SRAM 0 alone.
   * - W1
     - The constraints derated only ``fakeram_256x128`` by 10%, so the
       eight ``fakeram7_256x256`` would get the general 5% and the ``sdc``
       item would fail in both modes, with the SRAM read timed at 229 ps,
       not 240 ps. The same cell name was fixed in the flow's library and
       memory queries, the floorplan's LEF read and macro grid, the design
       description and the shared configuration's macro.
     - high
     - One derate query, ``*/fakeram*``, covers every row SRAM in both
       modes, and every earlier build keeps the same derate. The flow names
       the memory cell once, in its settings (``memory_cell``, set again by
       the derivative's own settings), and synthesis, the equivalence
       libraries, the floorplan, the views and the checks read it there.
       The derivative's configurations share a part of their own that
       declares ``fakeram7_256x256``, and its design description names it.
     - ``signoff run signoff/dea_1g25_m8.toml --early`` on the first placed
       layout, ``sdc`` 21 of 21 in both modes, and the ``sdc`` item of both
       whole runs; the SRAM read arc at 239.8 ps in the full path of ``make
       path-classes DERIVATIVE=m8``; the earlier netlists reproduce their
       frozen sums and the thirteen released layouts their recorded sums in
       the clean-clone ``make signoff`` (runs/dea_1g25_m8.rst).
   * - W2
     - A goal of 120 mW would certify a saving that the kit's view alone
       makes: it charges the 256 x 256 the same 1.345 pJ an edge as the
       256 x 128, so eight SRAMs show half the clock power of sixteen, while
       a memory of twice the width draws more per access.
     - medium
     - The goal stays at the low-power build's 135 mW, which both the kit's
       view and the clock energy scaled by the bits of an access meet. The
       power report gives the SRAM group both ways.
     - Power by group of both revisions against the low-power build, with
       the estimate written before the RTL changed and the SRAM figure with
       scaled clock energy beside the kit's (runs/dea_1g25_m8.rst).
   * - W3
     - The limits file's comment called ``cells = 100000`` a ceiling, while
       the size check reads it as the planned size and allows 1.5 times it.
     - low
     - The value stays twice the requirements' 50,000, as in every limits
       file of the grade, and the comment says how the size check reads it.
     - The ``size`` item of both whole sign-offs and the first synthesis
       record (41,495 cells).

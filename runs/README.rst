Runs
====

Each row is one run of the flow that decided something. Slacks are at the slow corner with 5% OCV and 30 ps setup uncertainty, with ideal clocks before the clock tree. A dash means the stage was not reached or the figure does not exist there. The records below the table give the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Classes
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Core (um)
   * - 001
     - ed46965
     - 2, 3, 4
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 29,138 / 30,318 / 32,127
     - 126.58 x 189.81 / 132.84 x 199.26 / 139.32 x 208.98
   * - 002
     - ed46965
     - 3
     - global placement
     - -1003
     - -40.7
     - \-
     - 1 gcell edge, 1 track
     - \-
     - 30,318
     - 132.84 x 199.26
   * - 003
     - ed46965
     - 4
     - global placement
     - -1076
     - \-
     - \-
     - \-
     - \-
     - 36,714 placed
     - 139.32 x 208.98

   * - 004a
     - 75fd34a to 0e4e053
     - 4
     - GDS
     - -41.8
     - -0.64
     - \-
     - 1 gcell edge, 1 track
     - 15
     - 17,045 um2 with macros
     - 139.32 x 208.98
   * - 004b
     - 0e4e053
     - 4
     - GDS
     - 0 (sign-off +4.0)
     - 0
     - +33.0 (sign-off +4.6)
     - 0
     - 0
     - 17,079 um2 with macros
     - 139.21 x 208.71
   * - 005
     - 0e4e053
     - 4
     - GDS
     - 0 (sign-off +2.9)
     - 0
     - sign-off +3.9
     - 0
     - 0
     - \-
     - 139.21 x 208.71
   * - 006
     - 0e4e053
     - 4
     - sign-off ir on the layout of run 005
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 139.21 x 208.71
   * - 007
     - 99c5e9b
     - 4
     - GDS, ECO round, whole sign-off (SIGNOFF PASS)
     - 0 (sign-off +25.0)
     - 0
     - sign-off +6.5
     - 0
     - 0
     - 32,015
     - 139.21 x 208.71
   * - 008
     - 99c5e9b
     - 4
     - make signoff from an emptied flow folder (SIGNOFF PASS)
     - 0 (sign-off +25.0)
     - 0
     - sign-off +6.5
     - 0
     - 0
     - 32,015
     - 139.21 x 208.71
   * - 009
     - 99c5e9b
     - 4
     - make signoff from an emptied flow folder (SIGNOFF PASS)
     - 0 (sign-off +66.9)
     - 0
     - sign-off +8.1
     - 0
     - 0
     - 31,899
     - 139.21 x 208.71
   * - 010
     - 99c5e9b and ``eco/rtl.patch``
     - 4
     - make signoff on a clean clone: release 1.0 (SIGNOFF PASS) and the link-down ECO on its layout (SIGNOFF OPEN, equiv pending with a tool reason)
     - 0 (sign-off +62.0)
     - 0
     - sign-off +8.0
     - 0
     - 0
     - 31,844
     - 139.21 x 208.71
   * - 011
     - 99c5e9b and ``eco/rtl.patch``
     - 4
     - make signoff on a clean clone after the abort checks gained injected link errors: both layouts byte for byte those of run 010 (SIGNOFF PASS; SIGNOFF OPEN, equiv pending with a tool reason)
     - 0 (sign-off +62.0)
     - 0
     - sign-off +8.0
     - 0
     - 0
     - 31,844
     - 139.21 x 208.71
   * - 012
     - 6fe5d38
     - 4
     - make signoff on a clean clone beside the locked limits' source: release 2.0 re-implemented from the RTL with the link-down fix, synthesized unit by unit (SIGNOFF PASS, and SIGNOFF PASS with --release)
     - 0 (sign-off +79.4)
     - 0
     - sign-off +9.2
     - 0
     - 0
     - 33,538
     - 139.21 x 208.71
   * - 013
     - 6fe5d38
     - 4
     - make power-window on the layout of run 012: power baseline of release 2.0 at the workload and in an idle window
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 139.21 x 208.71
   * - 014
     - 8501662
     - 4
     - GDS and a whole sign-off outside the locked limits' folder: memory clocks gated by port (SIGNOFF FAIL on record alone, power 93.089 mW)
     - 0 (sign-off +57.7)
     - 0
     - sign-off +7.0
     - 0
     - 0
     - 33,817
     - 139.21 x 208.71
   * - 015
     - 04c1849
     - 4
     - GDS and a whole sign-off outside the locked limits' folder: register clock gates (SIGNOFF FAIL on record alone, power 88.628 mW)
     - 0 (sign-off +42.9)
     - 0
     - sign-off +10.8
     - 0
     - 0
     - 30,924
     - 139.21 x 208.71
   * - 016
     - 04c1849
     - 4
     - GDS with the setup repair aimed at 80 ps, and make power-window
     - 0 (layout +95.8)
     - 0
     - \-
     - 0
     - 0
     - 30,924
     - 139.21 x 208.71
   * - 017
     - 04c1849
     - 4
     - make signoff on a clean clone beside the locked limits' and testbench's source: release 2.1 with its memory and register clock gates (SIGNOFF PASS, and SIGNOFF PASS with --release)
     - 0 (sign-off +107.4)
     - 0
     - sign-off +11.3
     - 0
     - 0
     - 30,924
     - 139.21 x 208.71
   * - 018
     - 04c1849
     - 4
     - make signoff on a clean clone of 73df7fe beside the locked source, built at 833 ps and signed off at both grades: release 2.1 at 1.2 GHz (SIGNOFF FAIL on record alone at both grades)
     - 0 (sign-off +62.9 at 1.2 GHz, +190.4 at 1.0 GHz; -60.5 before repair)
     - 0 (-1.34 before repair)
     - sign-off +11.8
     - 0
     - 0
     - 31,476
     - 139.21 x 208.71
   * - 019
     - 04c1849
     - 4
     - GDS trials a to e at 833 ps: chains stitched by clock gate, setup aim, hold repair to the margin with the ECO round, planned arrivals, and make power-window
     - 0 (layout +34.8 in 019e)
     - 0
     - layout +15.1
     - 0
     - 0
     - 31,476
     - 139.21 x 208.71
   * - 020
     - 04c1849
     - 4
     - make signoff on a clean clone of a77d57b beside the locked limits' and testbench's source: release 3.0, one layout signed off at 1.2 and 1.0 GHz (SIGNOFF PASS at each grade, and SIGNOFF PASS with --release at each)
     - 0 (sign-off +36.9 at 1.2 GHz, +203.9 at 1.0 GHz)
     - 0
     - sign-off +6.6
     - 0
     - 0
     - 31,476
     - 139.21 x 208.71
   * - 022
     - 574468a
     - 4
     - GDS with the ECO round at 833 ps, with the spare cell islands of commit 45a2518, beside the same flow without them to global route, and global route with the spare cells of commit 93e9bca after their review
     - 0 (layout +49.3 at global route, +36.5 without islands, +34.8 after the review)
     - 0
     - layout +15.0
     - 0
     - 0
     - 31,594 synthesized standard cells; 38,807 at global route with 942 spare and tie cells, 39,978 with 2,064 after the review
     - 139.21 x 208.71
   * - 023a
     - 07f7a44
     - 4
     - make signoff on a clean clone beside the locked limits' and testbench's source: the respin with the idle-flit fix in the RTL, the spare cell islands and the forwarded clock's tap chosen again on the routed wires (SIGNOFF PASS at both grades, ``fwd_clk`` hold in shift +11.6 ps at FF)
     - 0 (sign-off +39.5 at 1.2 GHz, +206.5 at 1.0 GHz)
     - 0
     - sign-off +11.4
     - 0
     - 0
     - 31,594 synthesized; 40,119 placed with 2,064 spare and tie cells
     - 139.21 x 208.71
   * - 023b
     - f373858
     - 4
     - make signoff on a clean clone beside the locked limits' and testbench's source: release 4.0, with the tap step last in the ECO round (SIGNOFF PASS at both grades, and SIGNOFF PASS with --release at each)
     - 0 (sign-off +42.4 at 1.2 GHz, +209.4 at 1.0 GHz)
     - 0
     - sign-off +7.0
     - 0
     - 0
     - 31,594 synthesized; 40,109 placed with 2,064 spare and tie cells
     - 139.21 x 208.71
   * - 024a
     - 81bc70a
     - 4
     - make signoff on a clean clone beside the locked limits' and testbench's source: release 4.1's RTL, the receiver active from the completion of an exchange (SIGNOFF FAIL at both grades on the mutation check alone, 25 of 30)
     - 0 (sign-off +51.3 at 1.2 GHz, +214.3 at 1.0 GHz)
     - 0
     - sign-off +5.8
     - 0
     - 0
     - 31,587 synthesized; 40,415 placed with 2,064 spare and tie cells
     - 139.21 x 208.71
   * - 024b
     - c3b40b4
     - 4
     - the flow on a clean clone, the same final DEF as run 024a, then sign-off with --release at both grades and the own checks: release 4.1 (SIGNOFF PASS with --release at both grades)
     - 0 (sign-off +51.3 at 1.2 GHz, +214.3 at 1.0 GHz)
     - 0
     - sign-off +5.8
     - 0
     - 0
     - 31,587 synthesized; 40,415 placed with 2,064 spare and tie cells
     - 139.21 x 208.71
   * - 025
     - 93fc0de
     - 4
     - make signoff on a clean clone beside the locked limits' and testbench's source, then sign-off with --release at both grades: release 4.1's RTL with the spare flops dont_touch from the clock tree on, release 4.2 (SIGNOFF PASS at both grades, and with --release at each)
     - 0 (sign-off +50.6 at 1.2 GHz, +212.9 at 1.0 GHz)
     - 0
     - sign-off +7.5
     - 0
     - 0
     - 31,587 synthesized; 40,421 placed with 2,064 spare and tie cells
     - 139.21 x 208.71

Records
-------

- `001: trial synthesis and the class count <001-class-count.rst>`_
- `002: first placement <002-first-placement.rst>`_
- `003: testbench and mutants on the joined RTL <003-bench-and-mutants.rst>`_
- `004: first routed layouts <004-first-routed-layout.rst>`_
- `005: static drop at the PHY <005-static-drop.rst>`_
- `006: bump row along the PHY <006-bump-row.rst>`_
- `007: protocol-model rules, RTL freeze and the first passing sign-off <007-signoff-pass.rst>`_
- `008: whole sign-off from an emptied flow folder <008-clean-signoff.rst>`_
- `009: flow-to-sign-off correlation, repair cost and worst paths <009-closure.rst>`_
- `010: link-down ECO of release 1.1 <010-linkdown-eco.rst>`_
- `011: abort checks under injected link errors <011-abort-checks.rst>`_
- `012: release 2.0, the link-down fix rolled in and the block re-implemented <012-release-2.0.rst>`_
- `013: power baseline of release 2.0 <013-power-baseline.rst>`_
- `014: memory clocks gated by port <014-memory-clocks.rst>`_
- `015 and 016: register clock gates and the setup aim <015-register-clock-gates.rst>`_
- `017: release 2.1, power recovery at the workload and in an idle link <017-release-2.1.rst>`_
- `018: release 2.1 at 0.833 ns, the baseline of the 1.2 GHz grade <018-speed-grade-baseline.rst>`_
- `019: hold buffers, planned arrivals and the setup aim at 0.833 ns <019-speed-grade-fixes.rst>`_
- `020: release 3.0, one layout at 1.0 and 1.2 GHz <020-release-3.0.rst>`_
- `021: release 3.1, the idle-flit ECO <021-release-3.1.rst>`_
- `022: spare cell islands <022-spare-cells.rst>`_
- `023: release 4.0, the respin <023-release-4.0.rst>`_
- `024: release 4.1, the receiver active from the completion of an exchange <024-release-4.1.rst>`_
- `025: release 4.2, spare flops kept through the repairs after the clock tree <025-release-4.2.rst>`_

RTL freeze
----------

Release 4.1's RTL is frozen at commit 79a3269, and release 4.2 keeps it. Release 4.0's freeze at commit 07f7a44 was lifted because the exchange sweeps of the testbench fail on that RTL (``make exchange-bad``): its receiver became active only once an init flit of the adapter's own had left the framer after the completion of the exchange, so flits that a far end sent right behind its final init flit were refused in the retry modes and lost in raw mode (design review, row X1). Commit 79a3269 gives the receiver its own active state from the completion. ``make rtl-compare`` against release 4.0 finds class b differences in every run, and the first one of each run is the answer to a far init flit that release 4.0 left unanswered (run 024). A later change of the RTL needs a reason from a report, a review or a failing test, and is judged by the same comparison, with its differences classed.

Release 4.0's RTL was frozen at commit 07f7a44, which completes the roll-in of release 3.1's idle-flit fix and settles the findings F1 to F7 (design review), each in the documents as the RTL behaves and with a testbench check that ``make findings-bad`` shows failing on an edit of the RTL. Release 2.1's freeze at commit 04c1849 ended with the roll-in, because release 3.1's fix had to enter the RTL and the testbench for the block to be implemented again. No file of ``rtl/`` changed after the roll-in (574468a), and ``make rtl-compare`` against release 3.1's RTL, commit 6a7e200 with its ECO patch applied, found no differing output in any run (run 023). A later change of the RTL needed a reason from a report, a review or a failing test, and was judged by the same comparison, with its differences classed.

Release 3.1 keeps release 2.1's RTL in ``rtl/`` and carries its change as a patch (``eco/rtl.patch``), applied in a copy, because it is an ECO on release 3.0's routed layout and release 3.0 must rebuild from the same checkout. The patch was made for the two idle-flit defects that a testbench check showed on the frozen RTL (run 021).

Release 2.1's RTL, frozen at commit 04c1849, is also the RTL of the 1.2 GHz grade. Run 018 took it unchanged through the flow at 833 ps and found no path class that called for a change of the RTL: before repair only the north inputs into deep cones and one ingress cone fail, the flow's repair closes them inside the north budget, and every other class keeps more than 80 ps after repair. The freeze was therefore not lifted, and the changes of run 019 are in the flow alone.

Release 2.1's RTL is frozen at commit 04c1849. Release 2.0's freeze at commit 6fe5d38 was lifted for the power findings of run 013: at the workload the receive queues read back every beat they write in the same cycle, although the north path takes those beats from the bypass register, and in an idle link 11.9 of the 15.2 controlled milliwatts are the clock pins of 6,780 registers on the root clock and the tree that drives them. Commit 8501662 gates each regfile's write and read clocks apart and leaves the read port idle on a bypass read (run 014), and commits 86a113b and 04c1849 put the register groups of the transmit and receive units behind clock gates (run 015). The clocking change was reviewed by a reviewer who had no part in it (design review, rows C1 to C5), and its findings changed the documents, not the RTL.

Release 2.0's RTL was frozen at commit 6fe5d38. The freeze of releases 1.0 and 1.1 at commit 99c5e9b was lifted because the ``modes`` run of the testbench fails on that RTL, with ``tx_valid`` high 16 cycles after ``link_up`` fell (run 010). Commit d0d92f6 rolls in the link-down fix that release 1.1 carried as a patch, and commit 6fe5d38 instantiates the kit's AO22 in the clock-mux wrapper (run 012). A later RTL change needs a reason from a report, a review or a failing test. CI runs sign-off's coverage check.

The outline stays that of the first freeze. Its synthesized netlist had 32,015 cells (sign-off size, run 007) with ``NUM_CLASSES`` = 4, and at 52% utilization and a 1.5 aspect the floorplan derived from it a core of 139.212 x 208.71 um (29,054.9 um2, aspect 1.4992, 52.06%) and, with the 2.16 um margin, a die of 143.532 x 213.03 um (30,576.6 um2). The sign-off configuration holds the outline as goals from run 008 on, and the locked limits hold the die area from run 009 on. From run 012 the floorplan holds the four-class core at that size, and release 2.0's netlist of 33,538 cells, synthesized unit by unit, starts placement on it at 52.59%. Release 2.1's netlist of 30,924 cells, smaller because the gated registers lose their hold multiplexers, starts at 51.70% (the plan estimated 51.65%), inside the floorplan's 2-point tolerance.

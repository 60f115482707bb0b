025: release 4.2, spare flops kept through the repairs after the clock tree
===========================================================================

Run 025 is release 4.2. On a clean clone of commit 93fc0de beside the locked limits' and testbench's source it ran ``make signoff NUM_CORES=8 SIGNOFF_CORES=8 SIGNOFF_RECORD=--record``, the flow from the RTL to the GDS and the hand-off views, sign-off at both grades and the own checks, and then ``signoff run ... --release`` at each grade in the same clone. The RTL, the testbench and the constraints are release 4.1's. The flow differs from release 4.1's in one place: the spare flops are dont_touch from the moment the clock tree is built.

.. code-block:: text

   run 025, commit 93fc0de
   6_final.def of c4_eco: md5 3baa971cdcb9deeb4b519e5b5e42ea1d
   make signoff:  SIGNOFF PASS d2d_adapter_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
   make signoff:  SIGNOFF PASS d2d_adapter: 29 passed; not applicable: frozen, antenna, levels, faults, record
   --release:     SIGNOFF PASS d2d_adapter_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   --release:     SIGNOFF PASS d2d_adapter: 30 passed; not applicable: frozen, antenna, levels, faults
   check-own: PASS
   spare_cells: PASS, 12 islands as the specification gives them on .../c4_eco/6_final.odb
   clock_tree: PASS on .../c4_eco/6_final.odb
   power_window: PASS idle controlled power 5.989 mW, at most 7.606 mW
   power_window: PASS idle controlled power 6.550 mW, at most 9.127 mW (1.2 GHz)

The defect
----------

The spare cell check failed on release 4.1's layout (run 024b). The timing repair after the clock tree had swapped the spare flop ``spare_tx_ingress_36`` from ``SDFHx1_ASAP7_75t_R`` to ``SDFHx1_ASAP7_75t_L``, so its island held one low-threshold flop that the specification's table does not give it. The same layout also had two spare flops sized up to ``SDFHx2_ASAP7_75t_R``, which the table allows. The spare flops carried no dont_touch at all, because the tree builder stops at a dont_touch sink, and nothing kept the repairs after the tree off them.

Fix
---

``flow/post_cts.tcl`` sets dont_touch on the 42 spare flops right after the tree is built, ahead of the repairs of the clock tree stage, and the database keeps it through global route, detailed route, the ECO round and the hand-off. The spare cell check now requires dont_touch on a spare flop that a buffer of the tree clocks, and none on a spare flop on the root net ahead of the tree. Its bad inputs gain two databases, one with a spare flop dont_touch ahead of the tree and one with a buffer put between the root net and a free spare flop, and ``make spare-cells-bad`` shows each failing for its own reason. On release 4.1's final database the changed check fails, as it should, with all 42 spare flops not dont_touch. The specification (Spare cells) states when the flops become dont_touch.

Before the clean run, a copy of run 024's build was taken from the clock tree through global route with the change, at 8 threads. All 42 spare flops stayed ``SDFHx1_ASAP7_75t_R``, the clock tree stage ended at +35.7 ps setup and +15.0 ps hold, the flow's own figures, and global route at +47.1 and +15.0 ps with no overflow. Run 025 gave the same figures at those stages. dont_touch did not keep hold repair off the spare flops' nets: in run 025's final database one hold buffer drives the SI pin of a spare flop and nine are loads on a spare flop's QN net, read by a short script in the layout tool, not by a committed check.

Results
-------

Sign-off passed every check at both grades, in ``make signoff`` and with ``--release``. Every own check passed: the four-state reset check on the RTL and the synthesized netlist, the scan shift of 16 chains of 594 to 595 flops, the threshold share, the clock tree at each grade, the power windows at both grades, the memory clock pulses in the ten testbench runs, and the spare cell check, with every spare flop ``SDFHx1_ASAP7_75t_R`` and dont_touch. ``make hold-causes`` on the final layout counts 2,147 hold buffers, 0.877 mW at the 1.0 GHz workload, 1,068 of them on memory pins whose clock arrives later than the launch and 468 on north inputs for the shift budget. The table compares release 4.2 with release 4.1. Slacks are sign-off's at SS for setup and at FF for hold, and the powers are those of sign-off at the workload.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.1 (run 024b)
     - Release 4.2 (run 025)
   * - setup, 1.0 GHz and 1.2 GHz
     - +214.3 and +51.3 ps
     - +212.9 and +50.6 ps (``tx_valid`` into ``u_tx_ingress.ready_q`` at 1.2 GHz)
   * - worst hold of the block
     - +5.8 ps, ``tx_cfg`` into ``u_tx_ingress.cfg_ready_q`` in shift
     - +7.5 ps, ``spare_rx_checker_43`` into ``scan_out[10]`` in func
   * - north inputs' hold in shift, FF
     - +5.8 ps (``tx_cfg``)
     - +9.7 ps (``tx_cfg``)
   * - ``fwd_clk`` output hold in shift, FF and SS
     - +22.8 and +40.3 ps
     - +22.9 and +36.4 ps
   * - hold between registers, FF
     - +10.8 ps
     - +10.4 ps
   * - output hold in func, FF
     - +7.7 ps (``scan_out[10]``)
     - +7.5 ps (``scan_out[10]``, from the spare flop ``spare_rx_checker_43``)
   * - power at the workload, 1.0 GHz and 1.2 GHz
     - 88.6 and 95.9 mW
     - 88.7 and 96.0 mW
   * - controlled power in an idle link, 1.0 GHz and 1.2 GHz
     - 5.969 and 6.529 mW
     - 5.989 and 6.550 mW
   * - static drop VDD and VSS, 1.2 GHz
     - 1.08% and 1.03%
     - 1.08% and 1.03%
   * - clock insertion at SS in func, and skew at SS and FF
     - 257.6 to 298.5 ps, 40.9 and 28.3 ps
     - 257.7 to 298.4 ps, 40.7 and 28.6 ps
   * - SLVT share of cells
     - 5.3%
     - 8.5%
   * - cells, synthesized and placed
     - 31,587 and 40,415, with 2,064 spare and tie cells
     - 31,587 and 40,421, with 2,064 spare and tie cells
   * - hold buffers
     - 2,158, 0.899 mW at the 1.0 GHz workload
     - 2,147, 0.877 mW at the 1.0 GHz workload
   * - mutants caught, all and control
     - 26 of 30 and 18 of 20
     - 26 of 30 and 18 of 20
   * - coverage of lines and branches
     - 99.6% and 98.7%
     - 99.6% and 98.7%

The synthesized netlist, the placement and the tree are release 4.1's up to the repair after the tree, and the throughput and both latencies are unchanged. The SLVT share rose from 5.3% to 8.5%, by 1,294 cells, 635 of them ``AO32`` cells of ``u_tx_packer``. The counts of SLVT logic cells match up to the clock tree stage (4,120 and 4,121 before its repair, 2,460 and 2,536 after it). The difference arises at global route, whose setup repair sizes all cells together and resized 9,331 cells, 6,348 of them to another threshold, against 10,697 and 7,290 in run 024, and ended with more slack (+47.1 against +44.3 ps, the flow's own figure) and more SLVT cells. That the repair starts from a layout in which 42 flops may no longer change is the only difference in its inputs. Why its result moved this far was not traced further. The share stays under its limit of 25%, and the power at the workload rose by 0.1 mW at each grade.

After the release runs, ``make setup-correlation NUM_CORES=4`` and ``make path-classes NUM_CORES=4`` ran in the same clone at 1.2 GHz. Path classes at global route find no end under 0 ps (WNS +46.9 ps, the layout tool's timing of ``5_1_grt.odb``). Of the 2,704 ends under 200 ps on either database, the final layout's slack lies 1.1 ps below global route's on average, 33.3 ps below at the 1st percentile and 59.9 ps below at worst, on a north port path, with final WNS +48.5 ps:

.. code-block:: text

   final less stage slack by path class, ps
   class                   count    mean      1%     min
   all                      2704    -1.1   -33.3   -59.9
   north port                403    -6.5   -41.7   -59.9
   realign transmit         1088    -5.6   -14.4   -16.0
   unit u_rx_north           150    15.9    -3.2   -12.8

Release 1.1's equivalence row, tried again
------------------------------------------

Release 1.1's ``equiv`` item is pending with a ``tool:`` reason (run 010). Sign-off's version is still 1.6d, the version of run 021's try. A checkout of commit 48ccffc beside the locked source rebuilt release 1.0's layout, the link-down ECO on it and its patched synthesis (``make linkdown-layout linkdown-views linkdown-synth NUM_CORES=6``, 499 s), and ``signoff run signoff/d2d_adapter_linkdown.toml --only equiv -j 6`` ended as in runs 010, 011 and 021:

.. code-block:: text

   error registers: 3 of 9486 registers' next states are undecided: u_rx_checker.crc_2[0], u_rx_checker.crc_2[11], u_rx_checker.crc_2[6]
   SIGNOFF PARTIAL d2d_adapter_linkdown (not signed off): 0 passed; open: equiv

The row stands with its reason, and ``make linkdown-equivalence`` of that checkout stays its stand-in, which was not run again here.

Not met, and not checked
------------------------

- Mutants 25, 26, 29 and 90 (release 4.0's 24, 25, 28 and 90) survive without a decided proof, and the whole-block proof of 90 was not seen to fail on its bad input. The proofs were not run again.
- The mutation check passes at its bar with no mutant to spare.
- The worst hold of the block is +7.5 ps, at the output ``scan_out[10]`` in func at FF, and the hold between registers +10.4 ps. None was widened.
- The cause of the higher SLVT share (Results) was not traced beyond the stage and the cells.
- The spare flops are dont_touch from the tree on, so no repair after it can size one up where its stretch of a chain needs more drive; in this run none had to. No ECO has taken a spare flop on this layout.
- ``make rtl-compare`` and ``make mutant-compare`` were not run. The RTL is release 4.1's.

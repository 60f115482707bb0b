024: release 4.1, the receiver active from the completion of an exchange
=========================================================================

Run 024 is release 4.1, in two parts on clean clones beside the locked limits' and testbench's source. Run 024a ran ``make signoff NUM_CORES=8 SIGNOFF_CORES=8 SIGNOFF_RECORD=--record`` at commit 81bc70a: the flow from the RTL to the GDS and the hand-off views, and sign-off at both grades, which failed on the mutation check alone. Commit c3b40b4 adds the testbench phase that the mutation check asked for and changes nothing else. Run 024b, at that commit, ran the flow again (``make final eco views NUM_CORES=8``), which gave the same final DEF byte for byte, ``signoff run ... --release`` at each grade with run 024a's recorded figures, and the own checks that ``make signoff`` runs after sign-off.

.. code-block:: text

   run 024a, make signoff at commit 81bc70a
   SIGNOFF FAIL d2d_adapter_1200 (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF FAIL d2d_adapter (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, levels, faults, record
     fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
     note: survivor 4 (all): rtl/link_ctrl.sv:240: u_link_ctrl.exchange_done stuck at 1 in '!exchange_done', in the logic of u_link_ctrl.pending_init_cause
   run 024b, commit c3b40b4
   6_final.def of c4_eco: md5 e24cc0dc4a0eafad47ca4ec0e645ebb6 in both runs
   SIGNOFF PASS d2d_adapter_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS d2d_adapter: 30 passed; not applicable: frozen, antenna, levels, faults
   check-own: FAIL in spare-cells
   spare_cells: island tx_ingress has 1 of 2 SDFHx1_ASAP7_75t_R
   spare_cells: island tx_ingress has 1 SDFHx1_ASAP7_75t_L, which the table does not give it
   clock_tree: PASS (1.2 GHz)
   power_window: PASS idle controlled power 6.529 mW, at most 9.127 mW (1.2 GHz)

The defect
----------

Release 4.0's receiver became active only once an init flit of the adapter's own had left the framer after the completion of the exchange, either a regular init flit requested just before the completion or the adapter's final. A far end may send data or raw flits directly behind its final init flit, and those reached an adapter that still took every received flit as one received in init. In retry-256 the first data flit was refused, the next five counted in ``SEQ_ERRORS``, and an idle flit carried a NAK that made the far end replay from flit 0. In raw mode the raw flits were lost. Far init flits with the complete bit clear that arrived in the same window went unanswered, a half that failed its CRC requested no NAK, and a periodic init flit requested in the cycle of the completion took the complete bit and was followed by a second final.

The testbench's exchange run now ends with sweeps of the end of an exchange over all 16 phases of the adapter's init flits, in raw and in retry-256, with the far end completing first, both ends together and the adapter first, and with far init flits and bad halves placed around the adapter's final (testbench description, Exchange sweeps). On release 4.0's RTL every sweep fails, which ``make exchange-bad`` checks:

.. code-block:: text

   exchange_bad: run exchange exit 1, BENCH FAIL: 126 errors in run exchange
   exchange_bad: far_first_raw: BENCH FAIL cycle 4298: far end completes first in raw, phase 9: 1 of 4 flits from the far end were not delivered north, ...
   exchange_bad: both_retry: BENCH FAIL cycle 25976: both ends complete together in retry-256, phase 3: SEQ_ERRORS reads 5, expected 0, ...
   exchange_bad: adapter_first_retry: BENCH FAIL cycle 35389: adapter completes first in retry-256, phase 2: 2 init flits with the complete bit set left the PHY transmit pins ...
   exchange_bad: nak_retry: BENCH FAIL cycle 44670: NAK after completion in retry-256, offset 1: no NAK within 43 cycles of the far end's init flit whose first half failed its CRC ...
   exchange_bad: PASS, each of the 9 sweeps failed on release 4.0's RTL with the expected text

Fix
---

The link controller gives the receive side its own active state from the cycle after the completion (``receive_active``, which is ``exchange_done``). The checker takes data, raw and mode flits and the far end's acknowledgement fields on it and requests NAKs, ``rx_north`` counts the flits delivered north from then on toward the credits returned to the far end, and the link controller answers far init flits and sees a far-end restart on it. ``link_active`` stays the transmitter's state, so the final still leaves ahead of data and the first ``tx_credit`` after ``credit_reset`` still follows the last init flit of the exchange. No periodic init flit is requested in the cycle of the completion. In raw mode the completing init flit is taken at the end of its second half, two cycles before the receiver is active, so a raw flit that opens in those two cycles is held and accepted whole at its end. A far mode flit taken between the completion and the transmitter's active state makes its change pending without a retrain, since only the writing end retrains. The RTL freeze at 07f7a44 was lifted for these failing checks, and release 4.1's RTL is frozen at commit 79a3269. The fix was made by a new run and not by a metal-only ECO on release 4.0's spare cells, so no ECO script or patch belongs to this release.

``make rtl-compare`` against release 4.0 (commit 07f7a44), run with the testbench of commit 0408e94, which holds the first nine exchange sweeps, finds class b differences in every run. Release 4.0 fails ``exchange``, and the new RTL answers more init flits. In each of the ten runs the first class b difference is in cycle 94: an init flit with the received and complete bits set that the new RTL alone starts while release 4.0 presents no beat. It is the answer to a far init flit with the complete bit clear that reached the adapter after its completion, which release 4.0 left unanswered. In ``workload`` nothing else differs, so its throughput, latency and power window are release 4.0's. In the other runs the answer moves later flits, the far end and the protocol layer follow, and the versions run apart.

.. code-block:: text

   rtl_compare: checkout against commit-07f7a44, 10 runs
     workload: 2136 cycles, 8 differ (class a 0, class b 8): phy_tx_valid 8 (class b), phy_tx_start 1 (class b), phy_tx_data 7 (class b)
     latency: 15368 cycles, 16 differ (class a 0, class b 16)
     stream68: 4237 cycles, 16 differ (class a 0, class b 16)
     exchange: the commit-07f7a44 run fails, exit 1, BENCH FAIL cycle 4298: far end completes first in raw, phase 9: ...
   rtl_compare: FAIL, failing runs: 1, class b differences in 106129 cycles (workload 8, latency 16, stream68 16, errors 13854, ...)

The comparison no longer runs in ``make signoff``, because this change differs from release 4.0 at the ports by design and release 4.0 fails the current testbench. The first difference of each run was read from the two dumps by a short script in the run's folder, not by a committed check, so the classing above has no bad input of its own.

Mutants
-------

The mutation check's draw moved with the new lines of ``link_ctrl`` and ``rx_checker``. Release 4.0's mutants 24, 25, 26 and 28 are now 25, 26, 27 and 29, while 90, 94 and 99 keep their numbers. Two new mutants in the changed lines survived the nine exchange sweeps: 91, a raw flit streamed although it opened before the receiver was active, and 4, a change taken from a far mode flit that asserts ``retrain`` in init only at the writing end. The held flit sweep catches 91 and the last phase of ``modes``, a far-end restart with the far end's change pending at the adapter, catches 4. Each was seen failing on the mutant applied by hand in a copy of the RTL:

.. code-block:: text

   BENCH FAIL cycle 56523: held flit drained inside a far init flit in raw: a north flit started in cycle 56516 carries 7 of its 8 beats from the far init flit whose second half failed its CRC, ...
   BENCH FAIL cycle 41352: far-end restart with the far end's change pending at the adapter: retrain not asserted by cycle 41352, expected it within 20 cycles of the far end's restart init flit ...

The mode flit sweep of commit 81bc70a was written for a reading of mutant 4 with the opposite polarity, a retrain at once on a far mode flit taken before the transmitter is active. It catches that edit and checks the specification's rule that only the writing end retrains, but not mutant 4 itself, which is why run 024a failed. The check also no longer proves mutant 27 (release 4.0's 26) equivalent on its own, so it counts as a survivor, although ``make proof-mutant26`` proves it. At commit c3b40b4 the check catches 26 of 30 over all modules, exactly its bar, and 18 of 20 in control logic.

Results
-------

Sign-off passed every check at both grades with ``--release`` in run 024b. The own checks passed but one: the four-state reset check on the RTL and the synthesized netlist, the scan shift of 16 chains of 594 to 595 flops, the threshold share (SLVT 5.3%), the clock tree at each grade, the power windows at both grades and the memory clock pulses in the ten testbench runs. The spare cell check fails. The repair that the flow runs after the clock tree swapped the spare flop ``spare_tx_ingress_36``, the last flop of scan chain 0, from ``SDFHx1_ASAP7_75t_R`` to ``SDFHx1_ASAP7_75t_L``: its master is the regular one in ``4_1_cts_before_repair.odb`` and the low-threshold one in ``4_cts.odb``. The spare flops carry no dont_touch, because a dont_touch flop stops the tree builder, and nothing keeps the later repairs off them. In run 023b no repair touched a spare. The flop still serves as a spare, but the island no longer holds the specification's mix. ``make hold-causes`` on the final layout counts 2,158 hold buffers, 0.899 mW at the 1.0 GHz workload, 1,075 of them on memory pins whose clock arrives later than the launch and 459 on north inputs for the shift budget. The table compares release 4.1 with release 4.0. Slacks are sign-off's at SS for setup and at FF for hold, and the powers are those of sign-off at the workload.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0 (run 023b)
     - Release 4.1 (run 024)
   * - setup, 1.0 GHz and 1.2 GHz
     - +209.4 and +42.4 ps
     - +214.3 and +51.3 ps (``rx_credit[2]`` into ``u_rx_north.credit[21]`` at 1.2 GHz)
   * - worst hold of the block
     - +7.0 ps, ``tx_data[253]`` into the ingress input register in shift
     - +5.8 ps, ``tx_cfg`` into ``u_tx_ingress.cfg_ready_q`` in shift
   * - ``fwd_clk`` output hold in shift, FF and SS
     - +15.6 and +34.6 ps
     - +22.8 and +40.3 ps
   * - hold between registers, FF
     - +13.6 ps
     - +10.8 ps
   * - output hold in func, FF
     - +12.2 ps (``rx_data``)
     - +7.7 ps (``scan_out[10]``, from the spare flop ``spare_rx_checker_43``)
   * - power at the workload, 1.0 GHz and 1.2 GHz
     - 88.6 and 95.9 mW
     - 88.6 and 95.9 mW
   * - controlled power in an idle link, 1.0 GHz and 1.2 GHz
     - 6.116 and 6.704 mW
     - 5.969 and 6.529 mW
   * - static drop VDD and VSS, 1.2 GHz
     - 1.08% and 1.26%
     - 1.08% and 1.03%
   * - clock insertion at SS in func, and skew at SS and FF
     - 272.8 to 316.4 ps, 43.6 and 28.2 ps
     - 257.6 to 298.5 ps, 40.9 and 28.3 ps
   * - SLVT share of cells
     - 7.1%
     - 5.3%
   * - cells, synthesized and placed
     - 31,594 and 40,109, with 2,064 spare and tie cells
     - 31,587 and 40,415, with 2,064 spare and tie cells
   * - hold buffers
     - 1,581
     - 2,158, 0.899 mW at the 1.0 GHz workload, 1,075 of them on memory pins whose clock arrives later
   * - mutants caught, all and control
     - 27 of 30 and 18 of 20
     - 26 of 30 and 18 of 20
   * - coverage of lines and branches
     - 99.6% and 98.6%
     - 99.6% and 98.7%

The throughput, retry-68 throughput and both latencies are release 4.0's (32.0 and 38.415 GB/s, 22.667 and 27.211 GB/s, 9 and 10 cycles). The worst hold ends moved with the new layout: the north inputs' hold in shift is now worst on ``tx_cfg`` into ``cfg_ready_q``, and the worst output hold in func is the last flop of scan chain 10, a spare flop of the receive checker's island, into ``scan_out[10]``, which is timed against ``fwd_clk`` like every output.

Not met, and not checked
------------------------

- Mutants 25, 26, 29 and 90 (release 4.0's 24, 25, 28 and 90) survive without a decided proof, and the whole-block proof of 90 was not seen to fail on its bad input. The proofs were not run again on this RTL.
- The mutation check passes at its bar with no mutant to spare.
- Every hold margin of the block is thinner than in release 4.0, the thinnest +5.8 ps. None was widened.
- ``make rtl-compare`` ran with the testbench of commit 0408e94, before the mode flit, held flit and restart phases, and was not run again.
- The spare cell check fails on the layout (Results). Setting dont_touch on the spares once the tree is built, and a new run, were not done.
- Run 024a was stopped after its sign-off at both grades had failed, before its own checks, which run 024b ran instead on the same DEF.
- The protocol models were not rerun for the receiver's earlier activation, and they keep one active state.
- ``make mutant-compare``, ``make setup-correlation`` and ``make path-classes`` were not run on this layout.

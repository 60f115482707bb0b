023: release 4.0, the respin
============================

Run 023 is release 4.0, built twice from clean clones beside the locked limits' and testbench's source. Each time ``make signoff NUM_CORES=8 SIGNOFF_CORES=8 SIGNOFF_RECORD=--record`` built the block from its RTL through synthesis, placement with the spare cell islands, the tree, routing, the ECO round and the hand-off views of both grades at the 1.2 GHz grade, signed it off with the configuration of each grade, and ran the own checks at both grades and the RTL comparison with release 3.1. Run 023a, at commit 07f7a44, ended in SIGNOFF PASS at both grades with every own check passed in 65 minutes, but left the ``fwd_clk`` output's hold in shift at +11.6 ps at FF. Run 023b, at commit f373858, which differs from 07f7a44 only in the ECO round's forwarded clock step and in the testbench description, is the release. ``signoff run ... --release`` then judged its layout at each grade in the same clone, started by hand while the last own checks of ``make signoff`` ran, since every sign-off run of ``make signoff`` had ended. Run 023b's ``make signoff`` took 76 minutes with those runs beside it.

.. code-block:: text

   run 023b, make signoff at commit f373858 in 76 minutes
   handoff_views: PASS on .../build/flow/handoff
   SIGNOFF PASS d2d_adapter_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS d2d_adapter: 29 passed; not applicable: frozen, antenna, levels, faults, record
   check-own: PASS
   clock_tree: PASS (1.2 GHz)
   power_window: PASS idle controlled power 6.704 mW, at most 9.127 mW (1.2 GHz)
   rtl_compare: PASS, every run passes in both versions, and no output differs in 148164 cycles
   --release, 1.2 GHz: SIGNOFF PASS d2d_adapter_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   --release, 1.0 GHz: SIGNOFF PASS d2d_adapter: 30 passed; not applicable: frozen, antenna, levels, faults

Roll-in
-------

Commit 574468a applies release 3.1's RTL patch to ``rtl/tx_framer.sv`` and ``rtl/tx_packer.sv`` and its testbench patch to ``tb/``, exactly as run 021 signed them off, and commit 911efd8 takes the ECO's folder, targets and configurations out of the repository, since release 3.1 rebuilds from its own commit. ``make rtl-compare`` now judges the checkout's RTL against release 3.1's, commit 6a7e200 with its ECO patch applied. On the roll-in commit, with the testbench of that commit, it gave:

.. code-block:: text

   rtl_compare: checkout against commit-6a7e200-eco, 10 runs
     workload: 2136 cycles, 0 differ (class a 0, class b 0)
     ...
     reset: 28982 cycles, 0 differ (class a 0, class b 0)
   rtl_compare: PASS, every run passes in both versions, and no output differs in 133866 cycles

No file of ``rtl/`` changed after the roll-in. In run 023b the comparison ran again with the testbench of release 4.0, whose new phases lengthen ``errors``, ``credits`` and ``modes``, and found no differing output in 148,164 cycles.

Findings before the freeze
--------------------------

A probe of the specification and the interface description against the RTL found seven points that the documents left open or stated otherwise than the RTL behaves. Each was settled in the documents as the RTL behaves, since no case showed the RTL's choice to be wrong, and each has a testbench check. ``make findings-bad`` builds the testbench on 13 edits of the RTL in a copy and passes only when each edit fails the run that must catch it with its expected text (design review, rows F1 to F7). At commit 07f7a44 it ended ``findings_bad: PASS, each of the 13 edits failed its run with the expected text``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Row
     - What the RTL does, and what the documents now say
     - Check
     - Edit that it catches
   * - F1
     - The retry buffer restarts its replay timer on an acknowledgement that frees a flit, on a new flit with none outstanding and at the start of every replay, by NAK or by timer. The specification's Retry now counts the timer from the latest of these, because a NAK replay already resends every outstanding flit and the timer is there for lost acknowledgements and NAKs.
     - ``errors``: every flit toward the far end is corrupted, and ``REPLAYS`` is read 100 cycles after each of three NAKs against the count of the rule (1, 2 and 3)
     - a NAK replay that leaves the timer running: ``REPLAYS`` reads 2 where 1 is expected
   * - F2
     - A ``MODE`` write taken in the same cycle as a far-end mode flit wins, as in either order. One taken in the same cycle as an init flit that would be adopted suppresses the adoption and sets the mismatch bit of ``STATUS`` until the next init flit or the rise of ``link_up``. The interface description lists both among the requests on one resource.
     - ``modes``: two sweeps of a write across 13 cycles around the flit, each step judged against the outcomes of the three orders
     - a mode flit that wins over the write, an adoption taken with a write, a mismatch bit left clear, a mismatch bit held past the next init flit
   * - F3
     - ``rx_north`` holds each class's north credit count at 255, and a credit that finds 255 is ignored. The interface description gives the maximum.
     - ``credits``: 256 credits returned with class 3 empty, then exactly 255 flits north before the next credit
     - a count that wraps
   * - F4
     - A NAK whose acknowledgement lies outside the outstanding range is ignored with its acknowledgement and starts no replay (Retry).
     - ``errors``: a NAK 40 flits behind the oldest outstanding flit, and no replay
     - a NAK taken whatever its acknowledgement
   * - F5
     - The NAK repeat counts from the request that opens the NAK and from each send, and later requests neither resend it nor restart the count (Retry).
     - ``errors``: the first NAK lost, a second request 53 cycles after its send, and the repeat 128 to 152 cycles after the send
     - every request restarting the count
   * - F6
     - A flit that waits only for a north credit returned in cycle t starts in t + 3 (interface description), and the received bit is set after 16 cycles in init in the first cycle with every class queue empty (Init exchange).
     - ``credits``: the start 3 cycles after the credit, and the scoreboards of ``modes`` and ``reset``
     - a credit that makes its class eligible at once, and a received bit without the 16 cycles
   * - F7
     - The far-end model now follows the specification's Link state: every init flit taken in init sets or clears its mismatch flag, a received mode flit sets no requested bit, a later mode flit gives a new target, and a NAK replay restarts its replay timer. Release 3.1's three settled outcomes get directed checks.
     - ``modes``: a write of the mode in effect while a change is pending, a mismatch cleared by a later init flit of the same exchange, and ``QUEUE_DROPS`` at a change of flit size with data flits only in the retry buffer
     - a mismatch bit held, a write of the mode in effect that does not retrain, and a drop not counted

Every change to ``tb/d2d_tb.sv`` and ``tb/d2d_far_end_pkg.sv`` adds a check or a phase, and none removes or loosens a check of release 3.1's testbench. The locked testbench files are unchanged, the ``workload`` run's port dump is the same line for line with the testbench of commit 911efd8 at both periods, so its throughput, latency and power window compare with release 3.1's. The optimized testbench build now takes about 20 minutes against 13, and the ten runs 3.6 s against 3.0 s.

RTL freeze
----------

Release 4.0's RTL is frozen at commit 07f7a44, which completes the roll-in and the findings above. Its ``rtl/`` is that of the roll-in (574468a), since every finding was settled as the RTL behaves. A later change of the RTL needs a reason from a report, a review or a failing test, and is judged by ``make rtl-compare`` against release 3.1, with its differences classed.

Surviving mutants
-----------------

Sign-off's mutation check draws its mutants on the RTL, so its draw on release 4.0 is release 3.1's: 27 of 30 mutants are caught over all modules and 18 of 20 in control logic, and the check now proves mutant 26 equivalent itself, which it did not in run 021, so 26 no longer counts as a survivor. ``checks/mutant.py`` and the proof targets follow the draw's numbers. Mutant 94 (release 3.0's 93) is proved equivalent to the unmutated ``link_ctrl`` by ``make proof-mutant94`` (19.3 s at two threads), and 26 register by register by ``make proof-mutant26``, each with a bad input that ends in a counterexample. Mutants 24, 25 and 28 of ``tx_packer`` and 90 of ``tx_framer`` stay open. Alone, the packer differs from the RTL under each of 24, 25 and 28, but only under inputs that its neighbours never give it (beats without a take, flits of more than three beats, a link beat number read in the cycle after reset without its valid bit). The proofs on the units that drive those inputs, and on the whole block for 90, ended without an answer within walls of 800 to 1200 s:

.. code-block:: text

   proof-mutant24: FAIL, exit 2 after 815.7 s (no relation between the registers was found)
   proof-mutant25: FAIL, exit 2 after 807.2 s
   proof-mutant90: FAIL, exit 2 after 878.6 s
   proof-wait-off: exit 2 after 868.2 s, where a counterexample is required

So the whole-block proof has not been seen to fail on its bad input either. After run 023b the four proofs ran again with a wall of 3,000 s at three threads. Those of 24, 25 and 28 ended without an answer after 1,269 s, 1,285 s and 1,044 s, when the checker found no relation between the registers, and that of 90 after 1,963 s, when its search for a relation used up its share of the budget, so a longer wall does not decide them. The testbench description argues each of the four, and no new test was written, because by that argument only inputs that the specification forbids could reach 25 (bytes past byte 3 of a third beat that are not 0) and none reaches 24, 28 or 90. ``make mutant-compare`` was not run on this draw.


Spare cells
-----------

The spare cell islands of the specification (Floorplan, Spare cells) are placed after global placement by ``flow/spare_cells.tcl``, as run 022 describes, with the changes that the review of the plan brought (design review, rows E1 to E9): drive-2 cells where the kit has them, a buffer and a tie-high cell in every island, eight flops in the framer, retry buffer and receive checker islands, control clusters of eight gates among each unit's control registers, and the spare flops stitched into the scan chains with only D tied. The dry run of commit 2f92578 showed two faults that the flow's checks up to global route could not. The tie nets carried the names of their tie cells, so the final netlist did not read back (sign-off's ``rtl``, ``structure``, ``equiv``, ``crossings``, ``power``, ``ir`` and ``gatesim`` stopped on it, and ``parasitics`` found 907 nets without parasitics), and a spare flop stitched ahead of a scan port took the port's net away from its name, which the hand-off view check refused. Commit 653f809 names the tie nets with ``_low`` and keeps a port's net name on the port. The spare cell check on the final layout of run 023b gave:

.. code-block:: text

   spare_cells: tx_framer     68 spares at (64.0, 80.7) um,  76 control registers within 45.3 um (u_tx_framer.mode_info_q[3])
   spare_cells: tx_framer      5 clusters of 8 spares, control registers within 10.2 um of one (u_tx_framer.wait_count[3])
   spare_cells: rx_north      38 spares at (58.6, 159.8) um,  48 control registers within 45.8 um (u_rx_north.rx_last)
   ...
   spare_cells: rx_north       8 clusters of 8 spares, control registers within 9.8 um of one (u_rx_north.rx_valid_q)
   spare_cells: link_ctrl     38 spares at (53.4, 109.5) um,  85 control registers within 48.2 um (u_link_ctrl.cfg_response_valid)
   spare_cells: link_ctrl     11 clusters of 8 spares, control registers within 7.6 um of one (u_link_ctrl.mode_outstanding)
   spare_cells: 66 control clusters, every control register within 13 um of one of its unit
   spare_cells: PASS, 12 islands as the specification gives them on .../c4_eco/6_final.odb

The spares cost 2,064 cells (498 spare gates and flops in the islands, 528 cluster gates and 1,038 tie cells), 173.1 um2 and 0.6 points of the core and 170.7 nW of leakage at TT by the specification's budget. The idle power that the design controls at 1.0 GHz is 0.121 mW above release 3.1's by the power check (6.116 against 5.995 mW), on a layout rebuilt as a whole, so the share of the 42 spare flops on the free-running tree is not separated from it. Every spare gate and tie cell was still dont_touch on the final layout, the tree drove the spare flops, and the scan shift simulation passed with them on the chains.


Forwarded clock
---------------

In shift the ``fwd_clk`` output is data against the mean register arrival, and its hold is the forwarded clock's tap offset, aimed 30 ps after the mean arrival, less the 8 ps of hold uncertainty. The tap is chosen after the tree on estimated wires, and the estimates read the tap's own branch slower than it routes. In a trial of the whole flow at commit 911efd8, from global route to the extracted layout the mean register arrival came 13.6 ps earlier, the tap leaf's driver 16.4 ps earlier and the wire from the leaf to the port buffer fell from 8.2 to 3.8 ps, so the port ended nearer the mean than its aim. A later port takes setup from the north inputs at the slow corner, the 1.2 GHz grade's worst ends, 1.4 to 3 times what it gives at FF. Three attempts were made, each judged with sign-off's slack group on a whole layout.

.. list-table::
   :header-rows: 1

   * - Attempt
     - What it does
     - ``fwd_clk`` hold in shift, FF / SS
     - 1.2 GHz worst setup
     - North inputs' hold in shift, FF
   * - none
     - the tap chosen after the tree only, on the routed layout of a dry run at commit e6a44db
     - +9.3 / +20.4 ps
     - +40.3 ps
     - +10.2 ps
   * - 1 (commits 55eb302 to 6862660)
     - the ECO round chooses the tap net and the port buffer's threshold again on the routed, extracted wires, never below the flow's setup margin
     - +11.6 / +21.5 ps
     - +39.5 ps
     - +11.4 ps
   * - 2 (not kept)
     - hold buffers of the north inputs moved off the ``tx_cfg`` enable gates ahead of the tap step
     - +10.3 / +21.2 ps
     - +40.6 ps
     - +9.2 ps
   * - 3 (commit f373858, run 023b)
     - the tap step last, after the round's repairs, with the north inputs' setup budget raised by 33 ps during them and ``tx_ready``'s register clocked through a buffer past the mean arrival
     - +15.6 / +34.6 ps
     - +42.4 ps
     - +7.0 ps

The first attempt acts on the routing error alone and leaves the port short of its aim, because the worst setup (+39.5 ps, ``tx_cfg`` into the ingress input register) allows no later port. The second failed for two reasons that the figures show. In the layout timer the binding end is ``u_tx_ingress.ready_q``, whose path from ``tx_cfg`` runs through the occupancy adder (``AND5``, ``XNOR2``, three ``FAx1`` and ``OA332``, all SLVT already), and the round's own hold repair added some 141 buffers after the tap step, among them ones on the ends that then bind in sign-off. The third orders the round so that the tap step sees the cost of both repairs, gains the setup room on the north-input cones by raising their budget during the repairs, and moves ``ready_q``'s clock past the mean arrival, since no size of the adder's cells shortened the path by more than 0.1 ps. That register then lies 16.8 ps from the mean arrival at SS, the widest of the port registers, against sign-off's port-skew limit of 41.65 ps at 833 ps. The later port loads its tap's leaf, which clocks three north-input registers about 5 ps later at FF, so their hold in shift falls, which the layout session does not see because it times those inputs against ``fwd_clk`` from the same leaf.


Results
-------

Every own check passed at both grades in run 023b: the scan shift of 16 chains of 594 to 595 flops, the four-state reset check on the RTL and the synthesized netlist, the threshold share (SLVT 7.1%), the clock tree at each grade, the power windows at both grades, the memory clock pulses in the ten testbench runs, the spare cells and the RTL comparison with release 3.1. ``make hold-causes`` on the final layout counts 1,581 hold buffers, 0.519 mW at the 1.0 GHz workload, 437 of them on north inputs for the shift budget. The table compares release 4.0 with release 3.1 (run 021). Slacks are sign-off's at SS for setup and at FF for hold, and the powers are those of sign-off at the workload.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1 (run 021)
     - Release 4.0 (run 023b)
   * - setup, 1.0 GHz and 1.2 GHz
     - +203.9 and +36.9 ps
     - +209.4 and +42.4 ps (``tx_cfg`` into ``u_tx_ingress.input_data[230]``)
   * - worst hold of the block
     - +6.9 ps, the ``fwd_clk`` output in shift
     - +7.0 ps, ``tx_data[253]`` into the ingress input register in shift
   * - ``fwd_clk`` output hold in shift, FF and SS
     - +6.9 and +14.0 ps
     - +15.6 and +34.6 ps
   * - hold between registers, FF
     - +13.7 ps
     - +13.6 ps
   * - ``rx_data`` output hold, FF
     - +20.9 ps
     - +12.2 ps
   * - power at the workload, 1.0 GHz and 1.2 GHz
     - 88.4 and 95.6 mW
     - 88.6 and 95.9 mW
   * - controlled power in an idle link, 1.0 GHz and 1.2 GHz
     - 5.995 and 6.557 mW
     - 6.116 and 6.704 mW
   * - static drop VDD and VSS, 1.2 GHz
     - 1.08% and 1.16%
     - 1.08% and 1.26%
   * - clock insertion at SS in func, and skew at SS and FF
     - 279.0 to 324.9 ps, 45.9 and 31.1 ps
     - 272.8 to 316.4 ps, 43.6 and 28.2 ps
   * - SLVT share of cells
     - 10.1%
     - 7.1%
   * - cells, synthesized and placed
     - 31,602 (the patched RTL) and 37,734
     - 31,594 and 40,109, with 2,064 spare and tie cells
   * - hold buffers
     - 1,372 (release 3.0's layout)
     - 1,581
   * - mutants caught, all and control
     - 26 of 30 and 18 of 20
     - 27 of 30 and 18 of 20
   * - coverage of lines and branches
     - 99.6% and 98.1%
     - 99.6% and 98.6%

The worst setup ends at 1.2 GHz are the north inputs from ``tx_cfg`` into the ingress input register (+42.4 ps in sign-off). In release 3.1 the worst end was ``tx_valid`` into ``input_data[247]``. It moved because the ECO round's setup repair now works on the cones from both ports with the raised budget, and the later tap takes most from the registers of bits 218 to 232, whose clock path shares less with the tap's branch than that of the other input registers. The layout's own timer, with the hand-off's SS parasitics, reads the 1.2 GHz grade's worst end at +39.5 ps (``make worst-paths``), and at 1.0 GHz ``u_retry_buffer.replay_pointer[0]`` at +206.5 ps, ahead of the north inputs at +207.4 ps. In shift at FF the same timer reads the north inputs' hold at +2.7 ps on ``tx_data[255]``, against sign-off's +7.0 ps on ``tx_data[253]``. The registers of ``input_data`` bits 215, 253 and 255 hang on ``clknet_leaf_97``, the leaf from which the ECO round now taps ``fwd_clk``. The throughput, retry-68 throughput and both latencies are release 3.1's (32.0 and 38.415 GB/s, 22.667 and 27.211 GB/s, 9 and 10 cycles).


Not met, and not checked
------------------------

- Mutants 24, 25, 28 and 90 survive without a decided proof, and the whole-block proof of 90 was not seen to fail on its bad input (Surviving mutants).
- The north inputs' hold in shift at FF fell from +11.4 ps (run 023a) to +7.0 ps, and ``rx_data``'s output hold at FF to +12.2 ps, as the price of the later ``fwd_clk``. Choosing a tap leaf that clocks no north-input register, which the layout session cannot see, was not tried.
- The ECO round moves the clock of one register, ``tx_ready``'s, which the specification's port-register window allows but the plan of the tree did not foresee.
- The forwarded clock step of the ECO round was shown on a trial of commit 217376e and then in this run. Its setup floor takes the gap from the layout timer to sign-off as 1 ps, which the trial measured at 1.9 to 3.9 ps on the binding ends and 8.4 ps on one internal end.
- The mode-flit sweep of finding F2 reaches the same cycle only by a probe outside the testbench, since all three orders end alike at the ports.
- The testbench's received-bit check requires 10 cycles after the last flit north, which the restated rule does not guarantee and which holds at seed 1. The far-end model does not count a waiting NAK as a cause of an idle flit, so the replay timer phase pushes each NAK out itself.
- The spare cells have not served a metal-only ECO, so its hold check and rerouted-net goal are unused.
- ``make mutant-compare`` was not run on this draw, and ``make setup-correlation`` and ``make path-classes`` were not run on this layout.
- Run 023a's ``--release`` runs were stopped once run 023b was under way, so run 023a was judged without them.


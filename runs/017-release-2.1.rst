017: release 2.1, power recovery at the workload and in an idle link
====================================================================

Run 017 is ``make signoff NUM_CORES=8 SIGNOFF_CORES=8 SIGNOFF_RECORD=--record`` on a clean clone of commit def1bb8 placed beside the locked limits' and testbench's source, so that the lock check judges both. It took 23 minutes: the flow from synthesis to the GDS with the closure ECO round, the hand-off views, sign-off and the own checks, among them the power check with its idle bar and the macro pulse check. ``signoff run signoff/d2d_adapter.toml --release`` was then run in the same clone on the same layout, and ``make picture-final``, ``make worst-paths``, ``make ci-flow`` (whose floorplan check measured the starting utilization) and ``make integration-tables RUN=017`` after it. The final DEF and synthesized netlist are byte for byte those of run 016.

.. code-block:: text

   make signoff:          SIGNOFF PASS d2d_adapter: 29 passed; not applicable: frozen, antenna, levels, faults, record
                          power_window: PASS idle controlled power 5.967 mW, at most 7.606 mW
                          power_window: PASS workload: 0 memory clock pulses without access, none allowed
                          macro_pulses: PASS, every run passes, and every clock pin of the 24 memories pulses only
                            in cycles in which its port reads or writes
                          check-own: PASS
   signoff run --release: SIGNOFF PASS d2d_adapter: 30 passed; not applicable: frozen, antenna, levels, faults

The lock check passed, so the testbench is the one held at release 2.0. After the run, ``make power-window-bad`` in the same clone failed the power check on its two bad inputs as it must (a window beyond the end of the run, and the dump without one ingress regfile's read clock net), and ``make macro-pulses-bad`` failed the pulse check on release 2.0's RTL for pulses without access alone. The power goal of the block's configuration (``power_mw`` at most 93.0 mW) passed at 88.791 mW.

Recovery
--------

Run 013 measured release 2.0 with the project's power check: 52.176 mW of the 101.176 mW at the workload are the design's own, and 15.212 mW in an idle link. Three changes followed, each at a cause that run 013 shows, and each judged on its own layout before the next.

.. list-table::
   :header-rows: 1

   * - Change
     - Cause in the baseline
     - Gain
   * - each regfile's write and read clocks gated apart, and no regfile read for a bypass read (run 014)
     - both ports of every receive-queue regfile pulsed 420 times at the workload, and in classes 0 to 2 384 of the 416 reads were of the entry being written, whose beat the north path takes from the bypass register
     - 7.65 mW at the workload (sign-off), nothing in the idle link, where the memories were already quiet
   * - register groups behind clock gates on their load conditions (run 015)
     - 6,780 registers on the root clock drew 8.2 mW of clock-pin power and the tree behind them 3.7 mW in the idle link, with 0.03 mW on their data pins
     - 4.46 mW at the workload (sign-off), 9.22 mW of the idle link's controlled power
   * - the setup repair aimed at 80 ps (run 016)
     - the resynthesized unpacker's cone from ``flit_bytes`` to ``flit_ready`` came out 84 ps slower than release 2.0's, and the repair stopped at its 10 ps aim
     - setup back above release 2.0's, for 0.16 mW at the workload

The baseline's other candidates were dropped for reasons it shows. The receive queues' writes do work, because a flit whose first half has gone north is sent again from the queue after an abort. The retry SRAMs write every transmitted beat for replay and read only in a replay. The transmit queues already passed beats around their memory and were idle at the workload. The clock tree's thresholds and sizes were left as they were, since gating took its power from 3.92 to 3.21 mW at the workload and from 3.73 to 1.29 mW in the idle link, and hold repair was not changed (below).

Release 2.1 against release 2.0
-------------------------------

Power is by the own check at the typical corner (runs 013 and 017), with sign-off's figure for the workload total. Timing, insertion, skew and drop are sign-off's and the own clock-tree check's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - power at the workload, sign-off
     - 100.736 mW
     - 88.791 mW
   * - controlled power at the workload
     - 52.176 mW
     - 40.173 mW
   * - controlled power in the idle link
     - 15.212 mW
     - 5.967 mW (39%)
   * - internal / switching / leakage, workload
     - 39.435 / 9.603 / 3.138 mW
     - 28.290 / 8.751 / 3.132 mW
   * - internal / switching / leakage, idle link
     - 9.424 / 2.641 / 3.147 mW
     - 1.950 / 0.876 / 3.141 mW
   * - sequential / combinational / clock network / macro, workload
     - 11.760 / 7.669 / 3.964 / 28.783 mW
     - 8.570 / 7.520 / 3.308 / 20.777 mW
   * - sequential / combinational / clock network / macro, idle link
     - 8.221 / 0.126 / 3.767 / 3.098 mW
     - 1.387 / 0.125 / 1.357 / 3.098 mW
   * - memory clock pins, workload
     - 25.351 mW
     - 17.466 mW
   * - register clock pins, gated / root, workload
     - 0.000 / 7.715 mW
     - 3.807 / 1.034 mW
   * - registers behind a clock gate
     - 2,688 of 9,468
     - 8,574 of 9,470
   * - clock gates / clock tree buffers
     - 102 / 349
     - 166 / 461
   * - hold buffers added / setup repair added
     - 2,886 / 1,011
     - 4,430 / 668
   * - cells, synthesized / placed
     - 33,538 / 40,893
     - 30,924 / 40,084
   * - setup, func SS
     - +79.4 ps
     - +107.4 ps
   * - hold, func FF / shift FF
     - +11.5 / +9.2 ps
     - +13.2 / +11.3 ps
   * - output hold, func FF (``rx_data``) / shift FF (``fwd_clk``)
     - +24.7 / +9.8 ps
     - +18.3 / +13.7 ps
   * - insertion at SS, func, from the PHY clock pin
     - 245.4 to 286.7 ps
     - 254.8 to 304.1 ps
   * - skew, func, SS / FF
     - 41.3 / 32.9 ps
     - 49.2 / 33.0 ps
   * - static drop, VDD / VSS
     - 1.08 / 1.20%
     - 1.08 / 0.96%
   * - wire length
     - 380,712 um
     - 390,370 um
   * - SLVT share
     - 6.8%
     - 4.8%
   * - coverage, lines / branches
     - 99.6 / 98.3%
     - 99.6 / 98.1%
   * - mutants, all / control
     - 27 of 30, 18 of 20
     - 27 of 30, 19 of 20

Every memory clock pin pulses only with an access of its port, in the ten testbench runs at the RTL and in the workload and idle link of the final netlist. Throughput is 32.0 GB/s each way, 22.667 GB/s in retry-68, and the latencies are 9 and 10 cycles. The outline is release 2.0's, held from the RTL freeze, and placement starts at 51.70% (the plan estimated 51.65%).

Pictures and worst paths
------------------------

The layout picture shows the floorplan of release 2.0 with the placed cells in the same regions. The clock-tree picture has gated subtrees all over the core where release 2.0 had them mostly west of centre: the gates of the transmit and receive units sit near the registers that they drive, and the densest subtrees are still in the west, as in release 2.0. The tree has 112 more buffers and the wire length grew by 2.5%.

After the repair's new aim the worst setup paths at SS are the retry buffer's replay pointer from its acknowledged sequence (+95.8 ps in the layout's timer), the framer's partial CRC, and the north input ``tx_cfg`` into the ingress input register (+102.8 ps in the layout's timer, +107.4 ps at sign-off). The unpacker cone of run 015 is no longer among them. The worst hold paths at FF are scan hops between third-beat store slots of one class queue (+13.7 ps in the layout's timer), as in release 2.0.

What was lost, and what stayed unchecked
----------------------------------------

- The output hold of ``rx_data`` at FF fell from +24.7 to +18.3 ps (at SS from +73.5 to +69.4 ps). The north output registers now sit behind the ``rx_data`` gate, so their clock arrives through that gate's branch, which the tree balances within the port-register window (sign-off's port skew 8.0 ps at SS) but not to the same arrival. The limit is met, and the figure is not as good as release 2.0's.
- Skew at SS grew from 41.3 to 49.2 ps, with the gated branches, inside the 80 ps limit.
- Hold repair added 1,544 more buffers than in release 2.0, which draw 1.03 mW at the workload against 0.69 mW. They were not analysed in this release.
- Branch coverage fell from 98.3 to 98.1%, above the 90% bar.
- Every power figure is an estimate. The memories have typical views only, the activity comes from simulations without cell delays, so glitch power is left out, and the own check's workload total lies 0.38 mW above sign-off's, from the layout's own parasitics.
- The idle link is one window, the last 256 cycles of the ``workload`` run. No other idle state, such as the link in raw mode or in init, was measured.
- The review's finding C1 was answered in the interface description, which now gives data outputs no value while their valids are low, and not in the RTL.

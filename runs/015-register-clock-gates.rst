015 and 016: register clock gates and the setup aim
===================================================

Run 015 took commit 04c1849 through the whole flow in a clean clone (``make final eco views NUM_CORES=8``), then through a whole sign-off outside the locked limits' folder (``signoff run signoff/d2d_adapter.toml -j 8``, 10.7 minutes) and ``make power-window`` on its layout. The commit adds 47 register clock gates to the memory gating of run 014: 2,790 registers of the transmit units and the link controller and 3,115 of the receive units now sit behind gates whose enables are their load conditions, or the valid of their data (Clocking, in the specification). Run 016 is the same flow at the same RTL with the setup repair's aim raised from 10 to 80 ps (commit 491ffc2), followed by ``make power-window``; sign-off was not run on it.

.. code-block:: text

   run 015: SIGNOFF FAIL d2d_adapter (not signed off): 28 passed; failed: record
            figures: synth_cells=30924 power_mw=88.628 setup_slack_ns=0.042937 hold_slack_ns=0.010833
            power_window: PASS, workload 89.010 mW (controlled 40.010 mW), idle window 54.911 mW (controlled 5.911 mW)
   run 016: power_window: PASS idle controlled power 5.967 mW, at most 7.606 mW
            power_window: PASS, workload 89.173 mW (controlled 40.173 mW), idle window 54.967 mW (controlled 5.967 mW)

In run 015 every sign-off check but ``record`` passed, among them ``mutants`` (27 of 30 and 19 of 20 caught), ``coverage``, ``gatesim``, ``equiv``, ``rtl`` and ``clocks``, and ``record`` failed only on the figures that the change moves. In the idle window 896 registers remain on the root clock, against 6,780, and the clock tree's power falls from 3.73 to 1.26 mW because the branches behind shut gates stop. The controlled power in the window is 39% of release 2.0's (5.911 against 15.212 mW), of which the memories' leakage is 3.094 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (runs 012, 013)
     - Run 015
     - Run 016
   * - power at the workload, sign-off
     - 100.736 mW
     - 88.628 mW
     - not run
   * - controlled power, workload / idle window (own check)
     - 52.176 / 15.212 mW
     - 40.010 / 5.911 mW
     - 40.173 / 5.967 mW
   * - register clock pins, gated / root, workload (mW)
     - 0.000 / 7.715
     - 3.803 / 1.025
     - 3.807 / 1.034
   * - clock tree, workload / idle window (mW)
     - 3.916 / 3.727
     - 3.153 / 1.259
     - 3.209 / 1.292
   * - clock gates
     - 102
     - 166
     - 166
   * - cells, synthesized / placed
     - 33,538 / 40,893
     - 30,924 / 39,633
     - 30,924 / 40,084
   * - hold buffers added
     - 2,886
     - 4,150
     - 4,430
   * - setup, func SS (layout / sign-off)
     - +74.4 / +79.4 ps
     - +26.9 / +42.9 ps
     - +95.8 ps / not run
   * - hold, func FF (sign-off)
     - +11.5 ps
     - +11.7 ps
     - not run

Synthesis has 2,614 fewer cells, since the gated registers lose their hold multiplexers (``tx_packer`` alone falls from 8,395 to 6,575 cells). The register clock gates bring the workload down by a further 4.5 mW after run 014, and the idle window by 9.2 mW.

Run 015's worst setup path is ``u_rx_unpacker.flit_bytes[0]`` to ``flit_ready`` at +42.9 ps, both on the unpacker's live-state gate, so the clock adds nothing and the path is its logic: 912 ps from the register's clock pin to the endpoint, against 828 ps for the same cone in release 2.0. The unit was synthesized again because its registers changed, and its new netlist takes more regular-threshold cells on that cone. The flow's setup repair stops at its aim, 10 ps, so nothing brought the cone back. Run 016 raises the aim to 80 ps, release 2.0's signed-off margin. The layout's worst setup rises to +95.8 ps for 451 more placed cells, SLVT at 4.8% of the cells against 2.6%, and 0.16 mW at the workload.

Hold repair added about 1,300 buffers more than in release 2.0, which draw 1.0 mW at the workload against 0.7 mW. The hold figures are as good as release 2.0's, and the buffers were not analysed further in this run.

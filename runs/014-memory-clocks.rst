014: memory clocks gated by port
================================

Run 014 took commit 8501662 through the whole flow in a clean clone (``make final eco views NUM_CORES=4``, 90 seconds to the GDS), then through a whole sign-off (``signoff run signoff/d2d_adapter.toml -j 6``, 14.5 minutes, outside the locked limits' folder) and ``make power-window`` on its layout. The commit gates the write and read clocks of every regfile apart, each by its own port's access, and leaves a receive queue's read port idle when the read is of the entry being written, which the north path takes from the bypass register (run 013).

.. code-block:: text

   SIGNOFF FAIL d2d_adapter (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, levels, faults
   figures: power_mw=93.089 setup_slack_ns=0.057661 hold_slack_ns=0.007026 synth_cells=33817
   power_window: PASS, workload 93.488 mW (controlled 44.488 mW), idle window 64.131 mW (controlled 15.131 mW)

Every check but ``record`` passed, and ``record`` failed only because the layout is no longer release 2.0's (power, setup slack and cell area differ from the recorded figures). Sign-off's power fell by 7.65 mW to 93.089 mW, just above the 93.0 mW goal. Each receive-queue regfile's read clock pulsed 32 times in the workload (40 in class 3) against 416 writes, where both clocks had pulsed 420 times. Every memory clock pin pulsed only with an access of its port. The idle window did not change (15.131 against 15.212 mW controlled), since the memories were already quiet there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 012)
     - Run 014
   * - power at the workload, sign-off
     - 100.736 mW
     - 93.089 mW
   * - controlled power, workload and idle window (own check)
     - 52.176 / 15.212 mW
     - 44.488 / 15.131 mW
   * - receive-queue regfile clock pulses, write / read
     - 420 / 420
     - 416 / 32
   * - clock gates
     - 102
     - 119
   * - setup, func SS
     - +79.4 ps
     - +57.7 ps
   * - hold, func FF
     - +11.5 ps
     - +7.0 ps

The worst setup path moved to the north input ``tx_cfg`` into the ingress input register ``input_data[20]``, whose slack depends on where the tree delivers the clock to that register; the RTL left that path alone. The worst func hold at FF is ``u_tx_framer.bus_data[27]`` into the retry SRAM's ``wd_in[27]``, a memory data pin behind the unchanged retry-buffer gate. Both follow from a new placement and tree for a netlist with 17 more gates, not from a longer path, and both are tracked in the release run. The memory change alone does not meet the power goal with margin, and leaves the idle window as it was, so the register clock gates of run 013's findings follow.

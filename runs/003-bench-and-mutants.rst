003: testbench and mutants on the joined RTL
============================================

The top-level testbench was written from the specification alone and first run against the joined RTL with all nine runs failing. Each failure was traced to its first wrong observation at the ports and settled at its cause, in the RTL or in the specification:

.. list-table::
   :header-rows: 1

   * - Observation
     - Cause
     - Fix
   * - init flits carried a zero second-half header and did not advance the credit class
     - the specification said every flit carries a current header
     - init flits carry none and take no part in the rotation (Credits)
   * - the far end's last init flit reached the protocol layer as a raw flit
     - an end active in raw mode cannot recognise an init flit
     - the raw-mode window of the init exchange, and the activation init flit skipped when the far end already completed
   * - a data flit left two cycles after ``credit_reset`` with a cleared header
     - the packer's slot was carried through the framer across the init entry
     - the slot is squashed before its first beat reaches the PHY register
   * - a north flit whose bytes matched nothing sent, after a far-end restart
     - a second half was streamed whose first half had been discarded in init
     - a first half counts as accepted only while the link is active
   * - an eight-beat flit of a 68-byte class after a mode change
     - the north side took the flit size from the live mode
     - queued flits drain at the size they were received with
   * - 27 credits held against a pool of 8 after an exchange
     - flits drained during init were counted in the new exchange
     - the count is held at 0 until the link is active

With those fixes every run passes in Verilator and in the four-state simulator (sign-off ``--only lock,design,bench``: 13 of 13 items), with these figures:

::

  figures: bench_tx_gbps=32 bench_rx_gbps=32 bench_tx_latency_cycles=9 bench_rx_latency_cycles=10
           bench_stream68_tx_gbps=22.667 bench_stream68_rx_gbps=22.667

Sign-off's mutants check passed with 26 of 30 mutants caught over all modules and 14 of 20 in control logic, exactly at the bars. The survivors are listed in the sign-off report and need better tests:

::

  survivor 3 (all): rtl/rx_unpacker.sv:316: u_rx_unpacker.flit_class[0] stuck at 0
  survivor 22 (all): rtl/tx_packer.sv:250: u_tx_packer.gen_slot[0].slot_index[0] stuck at 1
  survivor 23 (all): rtl/tx_packer.sv:263: lane enable comparison stuck at 1
  survivor 25 (all): rtl/tx_packer.sv:421: reset value of u_tx_packer.link_beat bit 2
  survivor 90 (control): rtl/rx_checker.sv:243: u_rx_checker.raw_stream stuck at 1
  survivor 93 (control): rtl/rx_north.sv:220: u_rx_north.last_served[1] stuck at 1
  survivor 94 (control): rtl/retry_buffer.sv:152: u_retry_buffer.retry_empty stuck at 1
  survivor 95 (control): rtl/tx_framer.sv:309: u_tx_framer.partial_valid stuck at 1
  survivor 98 (control): rtl/link_ctrl.sv:501: u_link_ctrl.mode_wait bit 5
  survivor 109 (control): rtl/rx_north.sv:322: reset value of u_rx_north.rx_abort

Both latencies sit exactly at the specification's limits (9 and 10 cycles), with no margin. Coverage was not run.

Better tests then caught survivors 3, 93, 94 and 109: ``rx_abort`` is now checked to come only with ``rx_last`` in every cycle, the north arbiter must serve waiting classes in turn, a drained mode flit may not leave before the last data flit is acknowledged, and a straddling 68-byte flit that pauses between link flits must keep its class. The next mutants run caught 27 of 30 over all modules and 17 of 20 in control logic. Survivors 22, 23, 25, 90, 95 and 98 remain. Survivor 98 delays the first mode flit by 32 cycles, for which the specification gives no limit. Survivor 23 shows only when a retry-68 flit starts inside a beat after a stall, which no run creates yet. The others were not analysed.

010: link-down ECO of release 1.1
==================================

Run 010 is ``make signoff NUM_CORES=8 SIGNOFF_CORES=8 SIGNOFF_RECORD=--record`` on a clean clone of commit e845c87, in 27 minutes. It rebuilt release 1.0 from its frozen RTL, signed it off again, then made the link-down ECO on that routed layout and signed the result off with its own configuration (``signoff/d2d_adapter_linkdown.toml``).

Cause
-----

A probe outside the testbench had seen ``tx_valid`` at the PHY transmit pins still high 16 to 17 cycles after ``link_up`` fell, where the down row of the Link state table allows it up to the 15th cycle. The transmit scheduler in ``tx_packer`` holds a requested init or mode flit in ``init_pending`` or ``mode_pending`` until the link-flit slot is free, and then starts it without looking at the link state. Every other kind of flit waits for ``link_active``. At a mode change the drained mode flit is requested while an idle or data flit is in progress. If ``link_up`` falls then, the flit in progress is finished, as it must be, and the queued flit starts right behind it, so its last beats leave 16 or more cycles after the fall. An init flit in answer queued behind a data flit does the same.

Patch
-----

``eco/rtl.patch`` changes ``tx_packer`` and ``d2d_adapter`` (25 lines added, 7 removed). A queued init flit starts only while the link is in init or active, and a queued mode flit only while it is active. Otherwise the request is dropped, and the drop is passed to the link controller with ``init_sent`` or ``mode_sent``, so that the controller does not wait for a flit that never leaves. No latency, count or rule of the specification or interface description changes. The specification's Link state section now says that such a flit is not sent. The link controller's RTL is unchanged.

The Murphi models are not touched by the fix. ``link_messages.m`` takes a link-down as one step that empties the channels and leaves both ends down, so it already follows the down rule, and it does not model the scheduler's queue. ``rx_pipeline.m`` holds the receive side only. ``make model`` was therefore not run again.

Test
----

``eco/bench.patch`` adds a directed phase to the ``modes`` run and an ``rx_abort`` check to the ``latency``, ``stream68`` and ``errors`` runs (testbench description, Flits queued at a link-down). The phase places a fall of ``link_up`` at every offset from 3 cycles before the first beat of the flit in progress to 3 cycles after its last beat, once with a drained mode flit queued behind an idle flit and once with an init flit in answer queued behind a data flit. It is judged by the existing late-beat rule. On the released RTL the ``modes`` run fails with eight late beats, all at offsets -3 to -1:

.. code-block:: text

   BENCH FAIL cycle 17508: PHY tx_valid high in cycle 17507, 16 cycles after link_up fell at the pin in cycle 17491, in a link flit started in cycle 17501
   BENCH FAIL cycle 18699: PHY tx_valid high in cycle 18698, 16 cycles after link_up fell at the pin in cycle 18682, in a link flit started in cycle 18692
   BENCH FAIL cycle 20689: PHY tx_valid high in cycle 20688, 16 cycles after link_up fell at the pin in cycle 20672, in a link flit started in cycle 20683
   BENCH FAIL: 8 errors in run modes

On the patched RTL every run passes, with the figures of release 1.0: 32.0 GB/s each way, latencies of 9 and 10 cycles, and 22.667 GB/s in ``stream68``.

The first sign-off of the ECO layout failed its gate-level simulation from one of the random start states (seed 3): a link flit cut short at cycle 22. A waveform showed the cause in the testbench. At power-up the PHY pins carry random values until the first reset closes the ports, and the link monitor took such a beat and reported it as cut short when ``link_up`` first rose. Release 1.0's final netlist fails the same way from seeds 25 and 54 of 60 tried, which its sign-off did not draw. The bench now takes link beats only from the cycle in which the ports first closed, and the ``workload`` run then passed from seeds 1 to 60 on both netlists, and all ten runs from seeds 1 to 3 and from all ones on the ECO netlist. An earlier form of the link-down phase read the scheduler's pending flags inside the design, which sign-off's design check rejects. The phase now measures on a quiet link how long the adapter takes from the far end's trigger to its flit and to ``retrain``, and counts a link-down at an offset only if the pins show the planned preconditions. It fails if an offset has none.

ECO stage
---------

``make linkdown-layout`` reads the routed database that release 1.0's sign-off judged, finds the six registers that the change reads by their RTL names, and adds six gates on their inverted outputs (the scan flops have only ``QN``).

.. list-table::
   :header-rows: 1

   * - Cell
     - Function
     - Replaces the reads of
   * - ``linkdown_init_live`` (AO21)
     - ``init_pending`` low unless the link is in init or active
     - ``init_pending`` in the scheduler
   * - ``linkdown_up`` (NAND2)
     - link in init or active
     - \-
   * - ``linkdown_init_done`` (OA21)
     - ``init_sent`` or a dropped init request
     - ``init_sent`` in the link controller
   * - ``linkdown_mode_live`` (OR2)
     - ``mode_pending`` low unless the link is active
     - ``mode_pending`` in the scheduler
   * - ``linkdown_active`` (INV)
     - link active
     - \-
   * - ``linkdown_mode_done`` (OA21)
     - ``mode_sent`` or a dropped mode request
     - ``mode_sent`` in the link controller

Scan inputs keep their connections, so the chains are unchanged, and no register is added. The first version put the link-state decode and the masking in two gates in series and placed the new cells at the mean of their pins. Its final report read setup at -25.4 ps on the path from ``link_init`` through the new gates to the ingress ready register. With the decode folded into one AO21 on that path, the same report read +55.6 ps, and no timing repair was needed. The new cells were legalized with every other cell locked, and only their twelve nets were routed again. The stage takes 13 s at 8 threads.

Equivalence
-----------

Sign-off's ``rtl`` check passes on the ECO netlist against the patched RTL. Its ``equiv`` check, against the resynthesized patched RTL, leaves three registers undecided: ``u_rx_checker.crc_2[0]``, ``[11]`` and ``[6]``. Synthesis associates the receive checker's CRC XOR trees differently after any logic change elsewhere, although that module is unchanged, and a renamed signal alone gave the release's netlist byte for byte. Building with the release run's operator choices, or with the option that avoids rewrites that are hard to prove (32 undecided), did not help. This item stays pending with a ``tool:`` reason (``signoff/pending``), and ``make linkdown-equivalence`` stands in. It proves the ECO netlist and the patched synthesis equal to the patched RTL, and it fails on the released netlist with a difference on ``tx_data[34]`` at the PHY.

Frozen figures
--------------

The frozen table keeps ports, pins, pin order, outline, placement and clock tree. It leaves out the netlist and logic, which the change alters, and the base layers, where the new cells and their fill stand. The goals follow from the patch: six gates added, none removed or resized, and at most sixteen nets rerouted. Twelve are derived (the six new outputs, the four register outputs whose loads move and the two link-state outputs that gain loads), and four more are allowed for neighbours that the router may move.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   figures: cells_added 6, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 12

The new cells add 0.5 um2 of cell area and 292 um of wire, most of it on the nets from ``link_init`` and ``link_active``, whose registers sit far from the scheduler's. The worst setup path is now the one from ``link_init`` through ``linkdown_init_live`` to ``u_tx_ingress.ready_q``, at +62.0 ps where release 1.0's worst was +66.9 ps from ``tx_cfg``.

Release run
-----------

``signoff run signoff/d2d_adapter_linkdown.toml --release``, in the working checkout on the same layout and patched copy, ended as follows. The release bars admit no pending item, so the ``tool:`` row does not stand there.

.. code-block:: text

   SIGNOFF FAIL d2d_adapter_linkdown (not signed off): 30 passed; failed: equiv; not applicable: antenna, levels, faults

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 009, rebuilt in run 010)
     - Release 1.1 (run 010)
   * - setup slack, func SS
     - +66.9 ps (``tx_cfg`` to ``u_tx_ingress``)
     - +62.0 ps (``link_init`` to ``u_tx_ingress.ready_q``)
   * - hold slack, func FF / shift FF (``fwd_clk`` output)
     - +13.2 / +8.1 ps
     - +13.2 / +8.0 ps
   * - synthesized cells
     - 31,899
     - 31,844 (patched RTL, reference only; the layout keeps release 1.0's)
   * - placed cells (sign-off)
     - 40,857
     - 40,863
   * - cell area
     - 6,475.1 um2
     - 6,475.7 um2
   * - wire length
     - 386,917 um
     - 387,209 um
   * - power at the workload
     - 100.89 mW
     - 100.89 mW
   * - static drop VDD / VSS
     - 1.08% / 1.20%
     - 1.08% / 1.20%
   * - clock insertion func SS, skew SS / FF
     - 245.6 to 297.3 ps, 51.7 / 35.8 ps
     - 245.6 to 297.3 ps, 51.7 / 35.8 ps
   * - SLVT share
     - 4.8%
     - 4.8%
   * - throughput, latency
     - 32.0 / 32.0 GB/s, 9 / 10 cycles
     - 32.0 / 32.0 GB/s, 9 / 10 cycles
   * - coverage, lines / branches
     - 99.6% / 98.1%
     - 99.6% / 98.1%
   * - mutants caught, all / control
     - 27 of 30 / 18 of 20
     - 26 of 30 / 18 of 20 (27 of 30 / 18 of 20 with the credit assertion added after the run)
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN, ``equiv`` pending (``tool:``)

Open
----

- ``equiv`` of the ECO configuration, pending with a ``tool:`` reason, so ``--release`` on that configuration cannot pass while it stands.
- Mutants: run 010 caught 26 of 30 over all modules, one fewer than release 1.0. The new survivor tied the link controller's ``init_sent`` input high at the new OR of ``init_sent`` and the drop, so that the controller goes active when it requests its final init flit and passes the credits about a dozen cycles early. After the run the specification (Credits) stated that the credits follow the last beat of that flit, and the testbench gained an assertion of it. Sign-off's lock, design, bench, coverage, gatesim and mutants checks on the ECO configuration then passed, with 27 of 30 and 18 of 20 caught and the bench figures unchanged. The layout checks were not run again for that testbench-only change. The other survivors are those of release 1.0 under new numbers (23, 24, 26, 93 and 96 for 22, 23, 25, 93 and 96), and the patched testbench description still gives the old numbers.
- The lock check had nothing to judge in the clone, which has no copy of the locked limits' source beside it. It passes in the working checkout.
- ``duplicates`` pairs the wire removal of ``eco/layout.tcl`` with that of the release's ECO round (``flow/eco.tcl``), which stays as it is so that release 1.0 rebuilds unchanged.

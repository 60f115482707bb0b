Link-down ECO
=============

Release 1.1 is release 1.0 with one functional change, made on release 1.0's routed layout. The transmit scheduler started an init or mode flit that had been queued behind the link flit in progress even after ``link_up`` had fallen, so ``tx_valid`` could still be high 16 cycles after the fall, against the down row of the Link state table in the specification. The cause, the test that shows it and the figures of the signed-off layout are in the run record (Link-down ECO).

The released RTL, testbench, constraints and flow scripts are unchanged, so ``make`` still rebuilds release 1.0. The change stands in this folder:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``rtl.patch``
     - the RTL change: a queued init flit starts only while the link is in init or active, a queued mode flit only while it is active, and a request that is dropped ends the link controller's wait for it
   * - ``bench.patch``
     - the testbench change: the directed link-down phase in ``modes``, and the ``rx_abort`` check in ``latency``, ``stream68`` and ``errors`` with placed corrupted and dropped link flits toward the adapter
   * - ``patched_copy.py``
     - copies ``rtl/`` and ``tb/`` under ``build/eco/src``, applies both patches there and writes the patched design description ``build/eco/design.json``
   * - ``layout.tcl``
     - the ECO stage on release 1.0's routed database
   * - ``eco.mk``
     - the make targets below

The ECO stage reads the database that release 1.0's sign-off judged, finds the six registers that the change reads by their RTL names, adds six gates on their inverted outputs and moves the functional loads of four of them to the new gates. Scan inputs keep their connections, so the chains are unchanged, and no register is added. The new cells are legalized with every other cell locked, and only their nets are routed again. The flow's final report, extraction and GDS merge then run on the result as on any routed database.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make linkdown-source``
     - the patched copy, rewritten only where its content changes
   * - ``make linkdown-synth``
     - synthesis of the patched RTL with the release's script, the reference of the equivalence check
   * - ``make linkdown-layout``
     - the ECO stage and the finished layout
   * - ``make linkdown-bench``
     - every testbench run on the patched copy
   * - ``make linkdown-views``, ``make linkdown-check-own``
     - the hand-off views and the own checks on the ECO layout
   * - ``make linkdown-equivalence``
     - the project's proof that the ECO netlist equals the patched RTL
   * - ``make linkdown-function``
     - sign-off's source checks of the ECO configuration, as CI runs them
   * - ``make linkdown-signoff``
     - all of the above and the whole sign-off of the ECO configuration

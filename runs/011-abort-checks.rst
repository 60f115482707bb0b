011: abort checks under injected link errors
============================================

Run 011 is ``make signoff NUM_CORES=8 SIGNOFF_CORES=8 SIGNOFF_RECORD=--record`` on a clean clone of commit 48ccffc, in 28 minutes. It rebuilt release 1.0 and the link-down ECO from the same RTL, patch and scripts as run 010. The only change since run 010 is the ECO's testbench patch. The final DEF and netlist of both layouts are byte for byte those of run 010, and the figures written to ``runs/signoff.csv`` are unchanged.

.. code-block:: text

   SIGNOFF PASS d2d_adapter: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF OPEN d2d_adapter_linkdown (not signed off): 28 passed; open: equiv; not applicable: lock, antenna, levels, faults, record
   check-own: PASS

Testbench
---------

The ``rx_abort`` check that the ECO's testbench patch added to ``latency`` and ``stream68`` judged nothing in run 010, because neither run injected a link error toward the adapter. Each printed ``0 link flits corrupted and 0 dropped toward the adapter, 0 halves rejected, 0 copies started north from them``, and an RTL copy with ``rx_abort`` tied low passed both runs. The patch now places errors in both runs and adds dropped link flits to ``errors``:

- ``latency``: a corrupted first or second half under lone and back-to-back 256-byte flits, one and three 68-byte flits from each of the eight start beats with the half holding the first flit's last byte corrupted, and six flits from beat 6 with a link flit dropped.
- ``stream68``: after the rate window, corrupted halves under runs of flits from beats 4, 6 and 7, and six flits from beat 7 with a link flit dropped.
- ``errors``: four link flits dropped toward the adapter, three in retry-68 with the next flits from beats 0, 3 and 6, and one in retry-256. Each is checked for the sequence error, for every flit arriving whole once, and for the error and replay counters against the far end's count.

A receive latency sample is now left out as contended whenever the half holding the flit's last byte was not accepted on its first copy, because the flit then arrives by a replay. The previous rule left out only corrupted first copies. A sweep outside the committed runs measured 43 to 51 cycles for a straddling flit whose tail lay in an intact link flit rejected on its sequence number. The figures are unchanged: 9 and 10 cycles, 32.0 GB/s each way, 22.667 GB/s each way in retry-68.

.. code-block:: text

   latency   rx_abort check: 19 link flits corrupted and 1 dropped toward the adapter, 42 halves rejected, 23 copies started north from them, 23 ended with rx_abort
   stream68  rx_abort check: 3 link flits corrupted and 1 dropped toward the adapter, 13 halves rejected, 5 copies started north from them, 5 ended with rx_abort
   errors    rx_abort check: 24 link flits corrupted and 4 dropped toward the adapter, 92 halves rejected, 6 copies started north from them, 6 ended with rx_abort

Two bad inputs, each in a scratch copy of the patched RTL, show the new phases failing. With ``rx_abort`` tied low in ``rx_north``, ``latency`` failed with 38 lines and ``stream68`` with 13, and both passed on the previous testbench patch:

.. code-block:: text

   BENCH FAIL cycle 3755: lone 256-byte flit, first half corrupted: flit id 151 started north in cycle 3651 from a half that was rejected, and ended without rx_abort

With ``rx_checker`` accepting a first half ahead of the expected sequence number while no NAK is pending, ``errors`` failed, and it passed on the previous testbench patch:

.. code-block:: text

   BENCH FAIL cycle 4754: dropped link flit in retry-68, next flits from beat 0: flit id 168 started north in cycle 1712 from a half that was rejected, and ended without rx_abort

In no run did the patched RTL start a copy north from the link flit after a drop, so there the check shows only that no copy reaches the protocol layer without ``rx_abort``.

Mutants
-------

Sign-off caught 27 of 30 mutants over all modules and 18 of 20 in control logic, as after the credit assertion of commit a92acd5. The survivors are 23, 24, 26, 93 and 96, release 1.0's 22, 23, 25, 93 and 96 under the numbers of the patched RTL. Each was simulated beside the unmutated patched design over the ten runs at seed 1, comparing every north output, ``retrain`` and the PHY transmit pins in every cycle. Only mutant 96 changed an output, in the same two cycles of ``tx_data`` with ``tx_valid`` low as in release 1.0. Under mutant 24 no beat was written from byte 30 of a link beat or later, which release 1.0's runs did once, so its condition does not arise in these runs. That comparison was made with a harness outside the repository. After the run it became ``make mutant-compare`` and ``make linkdown-mutant-compare`` (``checks/README.rst``), which gave the same result on both draws, and ``make mutant-compare-caught`` fails on the caught mutant 99 as it must. The testbench description of the patched copy gives the survivors by the new numbers.

Equivalence
-----------

``equiv`` leaves the same three registers undecided, ``u_rx_checker.crc_2[0]``, ``[11]`` and ``[6]``. A run of that check alone with ``patience = 4`` gave the same result, because the proof's conflict limit of 50,000 does not scale with it. The synthesis stage dumps of release 1.0 and of the patched RTL were compared cone by cone for the 16 ``crc_2`` registers. The cones match through every stage before logic restructuring and differ in all 16 from that step on, so the trees are rebuilt in another association although ``rx_checker`` is unchanged. Thirteen of them are still proved. The row stays pending with its ``tool:`` reason, and ``make linkdown-equivalence`` stands in.

Release run
-----------

``signoff run signoff/d2d_adapter_linkdown.toml --release``, in the working checkout on the same layout and patched copy, ended as in run 010. The release bars admit no pending item, so the ``tool:`` row does not stand there.

.. code-block:: text

   SIGNOFF FAIL d2d_adapter_linkdown (not signed off): 30 passed; failed: equiv; not applicable: antenna, levels, faults

Open
----

- ``equiv`` of the ECO configuration, pending with a ``tool:`` reason, so ``--release`` on that configuration cannot pass.
- ``rx_abort`` after a dropped link flit is judged only as the absence of an unaborted copy.
- The lock check had nothing to judge in the clone. It passes in the working checkout.

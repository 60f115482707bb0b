012: release 2.0, the link-down fix rolled in and the block re-implemented
==========================================================================

Run 012 is ``make signoff NUM_CORES=8 SIGNOFF_CORES=8 SIGNOFF_RECORD=--record`` on a clean clone of commit cb941d2 placed beside the locked limits' source, so that the lock check judges. It took 14 minutes. It built release 2.0 from its RTL through synthesis, floorplan, scan, placement, clock tree, routing, the closure ECO round, fill, GDS, extraction and the hand-off views, and signed it off with the block's one configuration. ``signoff run signoff/d2d_adapter.toml --release`` was then run in the same clone on the same layout.

.. code-block:: text

   make signoff:         SIGNOFF PASS d2d_adapter: 29 passed; not applicable: frozen, antenna, levels, faults, record
                         check-own: PASS
   signoff run --release: SIGNOFF PASS d2d_adapter: 30 passed; not applicable: frozen, antenna, levels, faults

Roll-in and RTL freeze
----------------------

Release 1.0's RTL was frozen at commit 99c5e9b, and release 1.1 carried the link-down fix as a patch applied to a copy, with an ECO on release 1.0's routed layout (run 010). The freeze is lifted for one reason: the ``modes`` run of the testbench fails on that RTL, with ``tx_valid`` high 16 cycles after ``link_up`` fell (run 010). Commit d0d92f6 applies the ECO's RTL and testbench patches to ``rtl/`` and ``tb/`` as they stood, so the link-down phase of ``modes``, the ``rx_abort`` checks under placed link errors and the credit assertion are now part of the block's own testbench. Commit 6fe5d38 puts the kit's AO22 into the clock-mux wrapper. Release 2.0's RTL is frozen at commit 6fe5d38 (RTL freeze, in the run table's page). Before the link-down ECO's files left the repository, a whole sign-off of the rolled-in design in the working checkout passed every check but ``record``, whose synthesized cell count still held release 1.0's figure.

Clock mux
---------

Until release 1.1 synthesis mapped the clock mux to an OA222 that takes ``lclk`` and ``scan_clk`` on two pins each, and a floorplan step replaced it by an AO22 with one pin per clock (run 009). The wrapper now instantiates ``AO22x2_ASAP7_75t_SL`` with ``lclk`` on A1 and ``scan_clk`` on B1, synthesis keeps it as instantiated, and the swap step is gone, so the netlist that synthesis writes is the one that is laid out. Sign-off's ``rtl`` and ``equiv`` checks pass on it, and the testbench runs the wrapper with a model of the cell beside the ICG's.

Synthesis by units
------------------

Flat synthesis draws the whole netlist anew after any change of the text. In a scratch copy, a one-line change of ``tx_packer`` (the link-active term of the mode flit's start, not committed) changed 12 of the other 13 unit instances of the flat netlist. ``u_rx_checker`` was among them with 2,023 of its 2,246 cells changed, and only ``u_rx_phy_if`` came out the same. A change in ``link_ctrl`` changed all 13. This is how the ECO's resynthesis had rebuilt the receive checker's CRC trees (run 010).

Synthesis now builds each of the eleven units under ``d2d_adapter`` once, with the ports of its RTL, and no logic crosses them (Tools, Notes). The clock gate, clock mux, reset synchronizer and memory wrappers and the unpacker's byte rotator are flattened into their units. The netlist is still written flat. Registers and named instances keep their names, and only the numbered cells gain their unit's path. A unit's port times are estimated from its neighbours, so the synthesis of an ECO must read back the released run's port times (``SYNTH_BORDERS``). Without them the ``tx_packer`` edit also rebuilt ``link_ctrl``, ``tx_ingress``, ``tx_framer`` and ``retry_buffer``. With them ``checks/unit_netlists.py`` found the other 13 unit instances, and the 3,074 nets that join them, identical, and the same held for the ``link_ctrl`` edit. The unedited synthesis, run again with its own port times, gave its netlist byte for byte. The comparison fails, as it must, when ``tx_packer`` itself is required to be equal (7,880 of 8,140 cells without a partner). Building each unit in the timing of the whole design was rejected, because 15 of 16 modules changed under the same edit.

.. list-table::
   :header-rows: 1

   * - Figure (same RTL, same held outline)
     - Flat
     - By units
   * - cells
     - 32,772
     - 33,563
   * - synthesized area
     - 14,176.8 um2
     - 14,277.6 um2
   * - synthesis estimate, worst slack
     - +5.5 ps
     - -12.7 ps
   * - utilization at the start of placement
     - 52.26%
     - 52.59%
   * - global placement, worst slack and TNS
     - +36.7 ps, 0
     - +57.2 ps, 0
   * - units changed by the ``tx_packer`` edit
     - 12 of 13
     - none
   * - units changed by the ``link_ctrl`` edit
     - 13 of 13
     - none

Most of the cost lies in ``tx_packer``, whose 768 ``hold_beat`` registers keep a reset gate each once the reset can no longer be merged with ``clear_stream`` across the port. The placed slack lies within the spread of seeds (+22.9 to +39.3 ps flat, +25.2 to +57.2 ps by units, three seeds each). The synthesis estimate's worst paths are port-to-port budgets, which placement meets. Nineteen received-info registers of ``rx_checker`` that ``link_ctrl`` never reads are now kept, because their loss crossed the port. The edited netlists were compared but not taken through the flow or the equivalence proof.

Outline
-------

The floorplan derived its core from the netlist at 52% utilization. The respin's netlist, 0.4% larger in cell area even before synthesis by units, gave a die of 143.748 x 213.57 um (30,700 um2), above the locked die-area goal of 30,580 um2. The four-class core is now held at the outline of release 1.0's freeze, 139.212 x 208.71 um, and the floorplan fails where a held outline is off the placement grid or moves the starting utilization more than 2 points from 52%. Release 2.0 starts placement at 52.59%, as the floorplan check of ``make ci-flow`` measured it in the run's clone after the run (the plan estimated 52.56%).

Shift timing in the flow
------------------------

The layout's timer and the sign-off timer were run on release 1.0's routed layout of run 011, with the hand-off parasitics and the shift constraints, one corner per session. They agree on the clock arrival at every pin and on the scan paths between registers within 0.2 ps, and on the input ports within 2 ps. Every output port reads 23.5 ps lower at SS and 15.0 ps lower at FF in the layout's timer. The shift constraints count an output's hold budget from the register nearest the mean clock arrival. The layout's timer takes that register's late arrival less the reconvergence credit of the shared tree, where the sign-off timer takes its early arrival. Run 009's -7.3 ps was this reading of the ``fwd_clk`` port, and its +38.9 ps was sign-off's hold between registers, not the port's (+14.6 ps at SS).

.. code-block:: text

   layout's timer, FF                                sign-off timer, FF
   183.74 ^ fwd_clk (out)                            183.77 ^ fwd_clk (out)
   192.41 ^ ...gen_c_slot[3].value[16]$_DFF_P_/CLK   167.42 ^ u_rx_unpacker.saved_partial[234]$_DFFE_PP_/CLK
   -10.02   clock reconvergence pessimism              0.00   clock reconvergence pessimism
    -6.64   slack (VIOLATED)                           8.35   slack (MET)

With the budgets resolved to plain delays, as the hand-off's shift constraints are, the layout's timer reads every shift endpoint within 0.2 ps of the open timer, and ``make worst-paths`` now times shift from them. The flow keeps covering shift by the tightened input budget and does not repair it. Shift asks 26 ps more hold of the data inputs than func at FF and 41 ps more at SS, because a budget counted from a register earns no reconvergence credit. The 30 ps tightening covered FF on release 1.0's layout with 3.7 ps to spare and left SS 11 ps short of it with +62.7 ps of slack. A shift repair would find only the ``fwd_clk`` port under its margin, and that is a clock path, which hold repair cannot pad.

On release 2.0's layout every hold slack at FF is positive in both modes, and two lie under 10 ps, both in shift:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Sign-off, shift, FF
     - Cause
   * - ``tx_data[1]`` to ``u_tx_ingress.input_data[1]``
     - +9.2 ps
     - a data input held against the mean register arrival in shift. The flow repairs it in func only, against the budget tightened by the 30 ps tap offset, which covers shift at FF only with a few ps to spare
   * - ``fwd_clk`` output
     - +9.8 ps
     - the port is data against the mean register arrival in shift. The tap aims 30 ps after the mean at both corners, and the offset is smaller in time at FF, less the 8 ps uncertainty. The path is a clock path that hold repair cannot pad

On release 1.0's layout each picosecond added at the port bought 0.95 ps of the ``fwd_clk`` shift hold and cost 1.05 ps of north output hold at FF and 1.05 to 2.8 ps of the ``tx_cfg`` setup at SS, so the tap was left as it is. The worst func hold at FF is +11.5 ps (+13.2 ps in release 1.0), on the scan hop ``u_rx_north.bypass_beat[186]`` to ``[235]``. Repair after the tree aims at 15 ps on estimated wires, and the routed wires took this hop below that aim. The closure ECO round repairs only failing checks, so it left it.

``rx_abort`` after a dropped link flit
--------------------------------------

The specification's receive path now states that the unpacker reads only a first half whose header gives a data flit with the expected sequence number, and a second half whose own first half was accepted. Any other half is refused at its first beat, so none of its payload goes north and no flit is aborted for it. The link flit that follows a lost one arrives ahead of the expected number, so no flit starts north from it, and the case that the abort check could not reach does not arise. Every testbench run now fails when a copy of a flit with bytes in such a half starts north, aborted or not. In the ten runs ``errors`` had 79 such halves, ``latency`` 23 and ``stream68`` 10, and no copy started from any of them. A copy of the RTL whose checker passes a half ahead of the expected number to the unpacker fails ``stream68``, ``latency`` and ``errors``:

.. code-block:: text

   BENCH FAIL cycle 3384: stream68: flit id 1016 started north in cycle 2928 from a half that was lost, out of sequence or behind a first half not accepted

On that RTL the previous testbench passed ``stream68``, because both copies started from the dropped link flit ended with ``rx_abort``. The abort checks of release 1.1 are unchanged: 23 of 23, 5 of 5 and 6 of 6 copies started from rejected halves end with ``rx_abort`` in ``latency``, ``stream68`` and ``errors``.

Closure
-------

The flow ran once from synthesis to the GDS with the released floorplan, macro, pin and grid scripts, and met timing at every stage. The closure ECO round found no failing check and changed nothing (``eco: 0 nets to route again``), so the signed-off layout is the routed one. Global routing ended with no gcell edge over capacity, and detailed routing with no violation.

.. list-table::
   :header-rows: 1

   * - Stage (flow's timing, ps)
     - Setup, SS
     - Hold, FF
   * - clock tree, before repair
     - +22.2
     - \-
   * - clock tree, after repair
     - +39.9
     - +14.2
   * - global routing
     - +63.3
     - +15.0
   * - final, extracted
     - +74.4
     - +10.9

The layout picture shows the same arrangement as release 1.0: the logic fills the centre between the class-queue columns, densest north of the PHY, with the pin channels beside the regfile columns left free. The clock-tree picture shows dense local trees west of centre, where the class queues' gated slices lie, long M5 branches out to the memory clock pins, and an even spread of leaves over the rest. The north strip above the ingress regfiles, which held a row of cells in release 1.0, is nearly empty. The worst setup paths at SS (``make worst-paths``) are the retry buffer's replay pointer from its oldest sequence number (+74.4 ps), the retry SRAM's read data into the framer's partial CRC (+75.6 ps) and ``tx_cfg`` into the ingress register (+78.1 ps). The worst holds at FF are scan hops inside ``rx_north`` (+12.1 ps) and from the framer into the retry SRAMs (+12.4 ps) in func, and the ``fwd_clk`` port (+9.3 ps) and ``tx_data[1]`` (+11.2 ps) in shift, read from the hand-off's resolved constraints. Sign-off reads ``tx_data[1]`` 2 ps lower, because the resolved budgets count from a mean without the registers behind the clock gates.

Sign-off's ``equiv`` proves the final netlist equal to the synthesized one, and its ``rtl`` check the final netlist equal to the RTL, both in func. The recorded figures changed with the new implementation and were written again by ``--record``: 33,538 synthesized cells (31,899), +79.4 ps setup (+66.9 ps), +9.2 ps hold (+8.1 ps), 100.7 mW (100.9 mW) and 380,712 um of wire (386,917 um).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 011)
     - Release 1.1 (run 011)
     - Release 2.0 (run 012)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN, ``equiv`` pending
     - SIGNOFF PASS
   * - synthesized cells
     - 31,899
     - 31,844
     - 33,538
   * - placed cells
     - 40,857
     - 40,863
     - 40,893
   * - utilization at the start of placement
     - 52.06%
     - 52.06%
     - 52.59%
   * - setup at SS
     - +66.9 ps
     - +62.0 ps
     - +79.4 ps
   * - worst hold at FF
     - +8.1 ps (``fwd_clk``, shift)
     - +8.0 ps (``fwd_clk``, shift)
     - +9.2 ps (``tx_data[1]``, shift)
   * - worst func hold at FF
     - +13.2 ps
     - +13.2 ps
     - +11.5 ps
   * - clock insertion at SS, func
     - 245.6 to 297.3 ps
     - 245.6 to 297.3 ps
     - 245.4 to 286.7 ps
   * - skew at SS and FF
     - 51.7 and 35.8 ps
     - 51.7 and 35.8 ps
     - 41.3 and 32.9 ps
   * - static drop, VDD and VSS
     - 1.08% and 1.20%
     - 1.08% and 1.20%
     - 1.08% and 1.20%
   * - SLVT share
     - 4.8%
     - 4.8%
     - 6.8%
   * - power at the workload
     - 100.9 mW
     - 100.9 mW
     - 100.7 mW
   * - wire length
     - 386,917 um
     - 387,209 um
     - 380,712 um
   * - coverage, lines and branches
     - 99.6% and 98.1%
     - 99.6% and 98.1%
     - 99.6% and 98.3%
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

The cell count rose by 5.1% because the units are built apart, which the section on synthesis explains, and placement starts 0.5 points higher on the same outline. The SLVT share rose from 4.8% to 6.8%, well inside the 25% limit. Synthesis gave 3.1% against release 1.0's 2.0%, and repair added the rest. Flat synthesis of the same RTL and of two one-line edits gave 2.1 to 3.6%, so the share moves with the draw of the netlist. Func hold at FF is 1.7 ps below release 1.0's, for the reason given under Shift timing in the flow. Every other figure is at or better than release 1.0's.

Earlier releases
----------------

After run 012 a clean clone of commit 48ccffc, outside the locked limits' source, ran ``make signoff NUM_CORES=8 SIGNOFF_CORES=8`` in 27 minutes, as the release table of the README gives it for releases 1.0 and 1.1. Both final DEFs and release 1.0's synthesized netlist are byte for byte those of run 011.

.. code-block:: text

   SIGNOFF PASS d2d_adapter: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF OPEN d2d_adapter_linkdown (not signed off): 29 passed; open: equiv; not applicable: lock, antenna, levels, faults
   check-own: PASS (both layouts)

Release 1.0's own commit b94483b was not built again in this run.

Not run or open
---------------

- The two shift holds under 10 ps at FF and the thin func hold above. Both latencies sit exactly at their limits.
- The synthesis by units was shown with scratch edits that were compared but not taken through the flow or proved. Nothing in the flow reads a released run's port times yet: the next ECO's synthesis must pass them with ``SYNTH_BORDERS``.
- The check on halves never read leaves out the duplicates of a replay and a replayed first half that was accepted before.
- ``duplicates`` lists repeated sequences in the testbench, among them the link-down phases, and port-list shapes in the RTL.
- The memories' views are typical only, so memory paths, power and drop are estimates.

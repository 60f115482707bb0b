Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and read only the requirements and the plan. Each failing case below was shown by working it through the plan, and the plan was changed as the fix states. Rows S1 to S6 come from a second review of the plan with the same rules. Rows P1 to P6 are not from a review. They are counterexamples of the protocol models to the rules as first written (Possumhaw-D2D protocol models, Findings), and their fixes changed the plan or its text. Row T1 comes from comparing one path in the layout's timer and in sign-off's, stage by stage. Row L1 is a failing case of the testbench's link-down phase, which the RTL failed until the fix. Rows C1 to C5 come from a review of the clock gating of release 2.1, by a reviewer who had no part in it and read only the specification and the change, and who compared the gated RTL with release 2.0's in 480 runs of a bench of the review's own (82 million cycles, with bit flips, link drops, resets, mode changes and credit stalls) without a difference in any control output or in any data output with its valid high. Rows G1 to G5 come from a review of the two speed grades, one layout at 1000 ps and at 833 ps, by a reviewer who had no part in the change and who worked each case in numbers. It found the table's other figures at both periods, the falling-edge capture at 833 ps and the hold checks that cross the falling edge, clock-gate enables launched on the falling edge, the PHY transmit budget, the constraints of both grades and of shift, the reset, the two sign-off configurations, the testbench throughput and the power goal sound. Rows I1 and I2 come from a probe of release 3.0's RTL against the specification's Idle flits rule. Both are fixed in release 3.1 by a functional ECO on release 3.0's layout, and the testbench checks that cover them are in the ECO's testbench patch. Rows F1 to F7 come from a probe of the specification and the interface description against the RTL before the RTL freeze of release 4.0. The RTL is unchanged, and each is settled in the documents as the RTL behaves, with a testbench check that ``make findings-bad`` shows failing on an edit of the RTL that breaks the behaviour. Rows E1 to E9 come from a review of the spare-cell plan of release 4.0 with the same rules, before its layout. Row X1 is a defect reported against release 4.0's RTL after its sign-off, fixed in the RTL with testbench checks that ``make exchange-bad`` shows failing on release 4.0's RTL. A run named in the last column is a run of the top-level testbench (``+test=NAME``) or a stage of the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The PHY launches receive data 180 ps after its clock at every corner, while a rising-edge capture register at SS is clocked about 370 ps after the PHY pin, so all 262 receive nets miss hold at SS by about 200 ps.
     - serious
     - Capture on the falling edge at the PHY face and retime to the rising edge. The falling edge at 500 ps plus the insertion delay lies inside the window from 300 to 1180 ps.
     - setup and hold of the capture registers at SS and FF in every placed and signed-off run
   * - R2
     - At four classes each side needed two columns of five regfiles above the retry SRAMs, 224 um of height in a 213 um core.
     - serious
     - The ingress regfiles move to the north centre, and the class queues stand in two columns of ``NUM_CLASSES`` per side.
     - floorplan built at two, three and four classes with legal macros and pin channels
   * - R3
     - ``rst_n`` falls inside a flit while ``tx_ready`` is high, and a beat is taken by logic that is already in reset. The PHY sees one more valid beat.
     - serious
     - The ports close before the logic enters reset (see S4 for the final form).
     - ``reset``
   * - R4
     - Replayed flits carried the acknowledgement and NAK of their first send. After a sequence wrap a stale acknowledgement falls inside the window and frees flits that were never received.
     - serious
     - Every flit, replays included, passes one mux at the framer input and gets a fresh second-half header and fresh CRCs.
     - ``errors`` (replay stalled across a wrap), link message model
   * - R5
     - The first half of the expected flit fails its CRC and the second passes. A 68-byte flit wholly in the second half was committed, then delivered again after the replay.
     - serious
     - Halves are accepted in order, and a second half only after its own first half.
     - ``errors`` (first half corrupted, 68-byte flits in the second half), link message model
   * - R6
     - One end is reset in mid-traffic. Its sequence numbers restart at 0 while the far end expects 77, and both timers replay for ever.
     - serious
     - An init exchange after reset, when ``link_up`` rises and on a far-end restart clears the link state.
     - ``reset``, ``link``, link message model
   * - R7
     - A mode write takes effect with flits in flight. Raw flits are dropped by a retry receiver and a write overtakes queued beats.
     - serious
     - A mode change drains the ingress queue, packer and retry buffer, retrains, and applies with the next exchange. A mismatch holds the link in init.
     - ``modes``
   * - R8
     - A class queue fills while its north credits are held. A refused 68-byte flit was lost, raw mode had no backpressure, and one full class stopped every class.
     - serious
     - Per-class link credits, returned as cumulative counts in the second-half header and passed north on ``tx_credit``. Raw overflow is dropped and counted.
     - ``credits``
   * - R9
     - Back-to-back 68-byte flits. The second flit's first beat is not at the packer when the next link beat is formed, the link flit is padded to its end, and the second flit takes 11 to 14 cycles against 9.
     - serious
     - A flit is placed once its first beat is held, the input register counts as held, and a pad runs only to the end of the beat.
     - ``latency`` (back-to-back 68-byte flits at every payload offset)
   * - R10
     - A 68-byte flit takes three north beats, so retry-68 carries at most 68 bytes in three cycles (22.7 GB/s).
     - serious
     - No change. The 32 GB/s of the requirements is the 256-byte rate, which is met, and link credits throttle a faster far end. The specification states the retry-68 ceiling.
     - ``workload`` (256-byte rate), ``stream68`` (68-byte rate reported)
   * - R11
     - An idle flit that carries only an acknowledgement starts one cycle before a lone data flit, which then waits up to 7 cycles.
     - minor
     - Idle flits wait 16 cycles, and a link flit already started counts as contention.
     - ``latency`` with the far end streaming
   * - R12
     - A flit pushed off the bypass waited in its queue for all its beats and idled the north bus for 7 cycles.
     - minor
     - A flit starts north once its beats are sure to follow, and ``rx_abort`` covers a later CRC failure.
     - ``workload`` with a configuration response ahead of the stream
   * - R13
     - The north budget of 570 ps ignored the 50 ps port-register window.
     - minor
     - About 520 ps beside the pins.
     - sign-off port budgets and clock checks
   * - S1
     - Retry-256 with an idle far end. The one idle flit that reports a class's new credit count is corrupted, nothing else would carry the count, and the class stops for good.
     - serious
     - While active, an idle flit leaves whenever no flit has started for 64 cycles, repeating the acknowledgement and rotating the counts.
     - ``link`` (corrupted idle flit with a credit count), link message model
   * - S2
     - Credits held by the protocol layer survive a far-end restart or a mode change, so the layer holds more credits than the new pool, or loses some for good.
     - serious
     - ``credit_reset`` marks each exchange. The protocol layer clears its credits, and the adapter passes the new pool less the flits it still holds.
     - ``link`` (far-end restart), ``modes``
   * - S3
     - A mode change with the far end still holding queued flits. The writing end retrains, the far end cannot drain in init, and the link never leaves init.
     - serious
     - In the retry modes the change is agreed in-band by mode flits, and both ends drain before the writing end retrains. In raw mode the far end takes the requested mode in the exchange. Configuration requests have their own ready, ``tx_cfg_ready``.
     - ``modes`` (far end with queued flits), link message model
   * - S4
     - ``tx_ready``, ``rx_valid`` and the PHY's ``tx_valid`` were pulled low directly by the asynchronous reset, which can break the protocol layer's state and the PHY's setup and hold. Static timing does not see it.
     - serious
     - Assertion is synchronized too. The ports close from ``lclk`` registers one cycle before the logic enters reset.
     - ``reset`` (reset in every beat of a flit)
   * - S5
     - Raw mode. A reset of one end alone is never seen by the other, which passes the init flits north as data.
     - serious
     - Every reset of the adapter asserts ``retrain``, so ``link_up`` falls at both ends and both run the exchange.
     - ``reset`` (raw mode)
   * - S6
     - Identical ends with a short PHY delay. A second init flit still in flight arrives after the exchange and is taken as a restart, and the exchange repeats for ever.
     - serious
     - Init flits carry an exchange number and a received bit. An end becomes active only on its own number being named, and an init flit of the current exchange is answered without clearing state.
     - ``link`` (init flits in flight), link message model
   * - P1
     - Raw mode. The first end to complete sends its final init flit and a raw flit, then answers a far-end init flit sent before the far end completed. The far end's filter ended at that raw flit, so it delivers the answer north as raw data.
     - serious
     - In raw mode an end answers init flits only until its first raw flit after the exchange, and an answer that is due leaves ahead of raw flits.
     - ``exchange`` (raw exchange with far-end init flits in flight), link message model
   * - P2
     - A mode write in init asserts ``retrain``, but the exchange completes before ``link_up`` falls and clears the requested bit. After the retrain the link holds in mismatch.
     - serious
     - The requested bit is cleared only when no mode change is pending.
     - ``exchange`` (write in init with a slow PHY), link message model
   * - P3
     - One end writes raw and the far end writes retry-256 within one exchange. Both requested bits are set with different modes, and the link holds in mismatch until software writes again.
     - moderate
     - When both requested bits are set, both ends take the lower mode code.
     - ``exchange`` (conflicting writes, each way round), link message model
   * - P4
     - A reset of one end in raw mode. The reset end returns in retry-256 with its requested bit clear, the far end stays in raw, and the link holds in mismatch until software writes ``MODE``.
     - serious
     - Init flits carry a fresh bit, set by a reset. When the modes differ and neither end requested, the fresh end takes the far end's mode.
     - ``reset`` (raw mode reset), link message model
   * - P5
     - North credits of one class withheld for good, then a reset. The exchange waits for the class queues to drain, so the received bit is never set, and the time-out retrains without end.
     - moderate
     - No change to the adapter. The specification requires the protocol layer to return north credits for every class while the link is in init.
     - ``credits`` (class withheld across a far-end reset), link message model
   * - P6
     - A 68-byte flit in beats 3 to 5 of a link flit, started as soon as its second and third beats are in registers 5 and 6. Its last beat reaches the output register one cycle before the decision on the second half, so it ends with ``rx_abort`` although that half is accepted.
     - moderate
     - No change to the adapter, which already holds such a flit until a beat of the second half is read. The specification states that wait in its start rule.
     - receive pipeline model (``last_half_wait``)
   * - T1
     - Synthesis maps the clock mux to an OA222 that takes ``lclk`` and ``scan_clk`` on two pins each, and sign-off's timer finds no common clock path across the PHY's ``refclk`` to ``lclk`` arc. Sign-off then credits no part of the tree to launch and capture, and reads setup 20 ps and hold up to 25 ps worse than the layout, which the layout covered with 40 ps of hold margin and 18,000 hold buffers.
     - moderate
     - The clock-mux wrapper instantiates the kit's AO22, with one pin per clock, and synthesis keeps it, and ``lclk`` is a clock generated on the PHY pin. Repair margins are set from the remaining residual of a few ps.
     - ``equivalence``, sign-off timing
   * - L1
     - The link goes down while a link flit is in progress and an init or mode flit is queued behind it. The transmit scheduler starts the queued flit after ``link_up`` has fallen, so ``tx_valid`` stays high for up to 16 cycles after the fall, against the down row of the link state table.
     - serious
     - A queued init flit starts only while the link is in init or active, and a queued mode flit only while it is active. A request that is dropped this way ends the link controller's wait for it.
     - ``modes`` (link-down phase at every offset around the flit in progress)
   * - C1
     - A reset in mid-traffic. The ports close while beats are still in the output registers, so ``rx_data`` and the PHY's ``tx_data`` take three more beats after their valids have fallen, none of which is ever sent with its valid high, against the interface description's first text that they hold the last beat sent.
     - serious as written, no effect on a reader that follows the valid
     - The interface description states that these data outputs have no defined value while their valids are low, as in release 2.0. The RTL is unchanged.
     - ``make rtl-compare`` (data outputs differ from release 2.0 only with their valids low, in every cycle of the ten runs), ``reset``
   * - C2
     - The receive-queue read gate's enable is the read less the bypass hit, which passes the north path's arbiter, start address and a 6-bit compare with the write pointer, about 380 ps deeper than the combined gate of release 2.0 in the review's unplaced estimate.
     - moderate
     - Kept, because the bypass reads are most of the reads. The specification states the depth of the memory gates' enables. Sign-off timed the enable at +76.0 ps at SS in run 015, and the flow's setup repair aims at 80 ps from run 016.
     - sign-off timing, ``make macro-pulses``
   * - C3
     - The ingress regfile gates' enables pass the packer's take, about 28 stages, against the specification's first text that enables come from registers or one or two levels of logic.
     - minor
     - The depth was already that of release 2.0's combined gate. The specification states the exception. Sign-off timed the write and read gate enables at +113.2 and +124.1 ps at SS in run 015.
     - sign-off timing
   * - C4
     - The specification's list of register groups left on the root clock omits the north path's ready and committed counts (40 registers).
     - minor
     - Added to the list.
     - synthesized netlist (registers whose clock does not come from a gate)
   * - C5
     - Not caused by the gating. After a rejected half, the last beats of the aborted flit are read from queue entries that were not written since reset, against the specification's rule that no memory is read before it is written.
     - minor
     - No change to the adapter, since the flit is aborted and its data discarded. The specification states the exception.
     - the review's bench, with random memory contents at power-up. The testbench's ``errors`` and ``stream68`` runs abort such flits but do not look at their data
   * - G1
     - The north budgets took the port registers within 50 ps of the mean register arrival at both grades, but sign-off allows 5% of the period or 30 ps, which is 41.65 ps at 833 ps. With ``fwd_clk`` 30 ps after the mean, the north input has 315 ps and the output 372 ps at 1.2 GHz before the derate of G2, not 307 and 364 ps. The flow's planned-arrival check measures the registers against ``fwd_clk`` (80 ps ahead, 20 ps after) and not against the mean, and a tap error only warns.
     - moderate
     - The specification derives the north budgets from the window of each grade, and states that the flow's check holds the 1.0 GHz figures while sign-off's port-register check decides at 1.2 GHz.
     - sign-off's port-register and setup checks at both grades in the release run, and the clock tree stage's planned-arrival check, which stops with its input lead set to 10 ps
   * - G2
     - The north budgets let the insertion cancel, but setup compares the late ``fwd_clk`` with the early register clock, so the derate on the branches that the two do not share adds about 0.05 (F − C) + 0.05 (R − C). In run 018 ``fwd_clk`` and the clock of ``u_rx_north.credit[27]`` lie 92.8 ps apart on ``rx_credit[3]`` after the clock tree, of which about 60.4 ps is late against late. With 100 ps of shared trunk the north input at 1.2 GHz loses about 22 ps more.
     - moderate
     - The specification takes this lead (U) into the north and clock-gate budgets, at 22 ps on the north rows, which leaves the north input 294 ps at 1.2 GHz.
     - sign-off's port-register and setup checks at both grades in the release run, and the clock tree stage's planned-arrival check, which stops with its input lead set to 10 ps
   * - G3
     - The receive capture's planned arrival, the capture flops at most 20 ps after the mean register arrival, came from no budget. It did not bound the half-cycle skew, which reaches 143.0 ps at 1.2 GHz into the receive retime gate, high in the tree.
     - moderate
     - The clock tree stage bounds the half-cycle skew at 225 ps, late launch against early capture at SS, which keeps 150 ps for the cones at 1.2 GHz. The cones take at most about 130 ps in run 018. The specification derives the bound.
     - the clock tree stage's planned-arrival check, which stops with its bound set to 50 ps
   * - G4
     - The specification said that the north input binds at 1.2 GHz, but by its own condition the retime gate's enable has less time, 368 − 113 = 255 ps against 307 ps with about 113 ps of tree below that gate. The condition read 1.05 D + B, while the figures (764 ps − B, 368 ps − B) follow 1.05 (D + B).
     - minor
     - The gate rows read 1.05 D + B + U, with figures computed from it. The specification names the retime gate's enable as the budget that binds at 1.2 GHz in this tree (231 ps at the measured skew of 143.0 ps). No risk, since the path has +89.9 ps of slack in run 018.
     - the specification (Clocking)
   * - G5
     - The hand-off views carry the functional constraints of the build's grade only, and the integration notes give the clock periods at 1.0 ns only, so an integrator of the other grade has neither its constraints nor its periods.
     - minor
     - The hand-off views and the integration notes cover both grades.
     - the hand-off views check, which requires the functional constraints of both grades
   * - I1
     - The framer registers ``idle_due`` from the wait count one cycle late, and the values last sent and ``local_nak`` follow an ``H1`` one or two cycles late. After an idle flit whose ``H1`` carried every waiting change or the NAK, ``idle_due`` is still high when the packer's slot frees, so a second idle flit starts 8 cycles after the first with no cause (wait count 0, about 5 cycles since the last flit). Release 3.0 sends such flits in all ten testbench runs at seed 1 (100 of 578 idle flits in ``latency``).
     - moderate
     - The wait ends at the ``H1`` that leaves nothing waiting, a NAK that has left no longer counts as waiting, and ``idle_due`` is set on the wait only while a change still waits. The specification states when a change counts as sent and that the 16 cycles are counted for the waiting changes together.
     - the idle flit cause check in every run of the ECO's testbench, which fails all ten runs on release 3.0's RTL
   * - I2
     - In retry-68 the window can be full with a data flit waiting, since lone 68-byte flits each fill a link flit and the four class pools hold 84 flits against a window of 32. The packer starts an idle flit only when no data flit waits, and a data flit starts only when the window admits it, so nothing leaves until an acknowledgement frees a flit or the replay timer acts, and a waiting NAK and the 64-cycle idle flit wait with it.
     - moderate
     - A data flit that the window cannot admit is not ready to send, so an idle flit may start while the window is full. The specification states it.
     - the full-window phase at the end of ``stream68`` in the ECO's testbench, which fails on release 3.0's RTL with no idle flit in 261 cycles of a full window
   * - F1
     - The specification's Retry said that the transmitter replays when no acknowledgement has freed a flit for 256 cycles, but the retry buffer also restarts its timer on every replay, a NAK replay included. An acknowledgement frees flit 9 in cycle 0 with flits 10 to 14 outstanding, and every link flit toward the far end is corrupted from cycle 150. The far end's NAK arrives near cycle 200 and its repeats near 318 and 446. The text gives a timer replay near cycle 256 and ``REPLAYS`` 2 in cycle 300, the RTL 1. The testbench compared ``REPLAYS`` only with the replays that its far end saw, and its one timer case had no NAK.
     - minor
     - No change to the RTL. The specification counts the timer from the latest of a new flit with none outstanding, an acknowledgement that freed a flit and the start of a replay by NAK or timer, because a NAK replay already resends every outstanding flit and the timer is there for lost acknowledgements and NAKs. The far-end model restarts its own timer when a NAK starts a replay.
     - ``errors`` (five flits lost, every flit toward the far end corrupted from 150 cycles after the first, ``REPLAYS`` read 100 cycles after each of three NAKs against the rule's count)
   * - F2
     - The interface description gave no outcome for a ``MODE`` write taken in the same cycle as a received mode flit, or as an init flit that the end would adopt. The link controller decides both for the write. With the adoption suppressed, the mismatch bit of ``STATUS`` is set, because it is judged with the requested bit from before the write, and it stays set until the next init flit or the rise of ``link_up``.
     - minor
     - No change to the RTL. The interface description gives both outcomes among the requests on one resource, together with those of a write taken a cycle earlier or later.
     - ``modes`` (a write of raw swept across the cycle in which the adapter takes a far-end mode flit, and across the cycle in which it takes a far-end restart flit that it would adopt, 13 steps each)
   * - F3
     - ``rx_north`` saturates each class's north credit count at 255, so a 256th credit outstanding is lost, and the interface description gave no maximum.
     - minor
     - No change to the RTL. The interface description gives the maximum of 255 per class, and a pulse that finds 255 is ignored unless a flit of its class starts in the same cycle.
     - ``credits`` (256 credits returned with class 3 empty, then exactly 255 flits north before the next credit)
   * - F4
     - A NAK whose acknowledgement lies outside the outstanding range is dropped together with the acknowledgement, which the specification did not say.
     - minor
     - No change to the RTL. The specification's Retry gives the range and states that such a NAK starts no replay.
     - ``errors`` (a NAK 40 flits behind the oldest of five outstanding flits: no replay, ``REPLAYS`` 0)
   * - F5
     - The specification counted the NAK repeat from the later of the request and the send, without saying which request counts when several arrive before a flit in order. The RTL counts from the request that opens the NAK and from each send, and ignores later requests.
     - minor
     - No change to the RTL. The specification states it.
     - ``errors`` (the first NAK lost and a second request 53 cycles after its send: the repeat comes 128 to 152 cycles after the send)
   * - F6
     - Two sentences read as promises that the RTL does not keep. A credit returned in cycle t could be spent by a flit that starts in cycle t + 1, but the RTL starts it in t + 3 at the earliest. The received bit waited for 16 cycles in init with the class queues empty, which reads as 16 cycles in a row, but the RTL waits for 16 cycles in init and then for one cycle with every queue empty.
     - minor
     - No change to the RTL. The interface description gives the start in t + 3, and the specification's Init exchange the received bit as the RTL sets it. The far-end model sets its own received bit by the same rule.
     - ``credits`` (a flit waiting for one credit starts north 3 cycles after it), and the scoreboards of ``modes`` and ``reset``, which lose far-end flits when the received bit does not wait for the 16 cycles
   * - F7
     - The far-end model kept its own mismatch flag until a new exchange, set its requested bit on a received mode flit and took no new target from a later mode flit, against the specification's Link state. Release 3.1's three settled outcomes (a write of the mode in effect while a change is pending, the mismatch bit of ``STATUS`` cleared by a later init flit, and ``QUEUE_DROPS`` at a change of flit size with data flits only in the retry buffer) rested on simulations outside the testbench.
     - minor
     - The far-end model follows the specification, and the testbench checks the three outcomes.
     - ``modes`` (a write of the mode in effect while a change is pending, a class count mismatch cleared by a later init flit of the same exchange, and a far-end restart that changes the flit size with three flits in the retry buffer)
   * - E1
     - The reach of 60 um was judged against a new chain of gates, but a fix goes into an existing path with little slack. Release 3.1's packer gate (``u_tx_ingress.occupancy[5]`` to ``u_tx_ingress.stored[6]``) kept +46.8 ps at 1.2 GHz at the mean of its pins, and release 1.1's gate into ``u_tx_ingress.ready_q`` kept +62.0 ps at 1.0 GHz. A spare 60 um away adds 91 ps even at drive 2, which leaves −45 and −29 ps. A path at the 35 ps setup aim reaches zero slack at 14 um with a spare of drive 1, and the 60 um covered only the island's own unit, while both fixes read registers of other units.
     - serious
     - The reaches are derived from slack. Each unit keeps one island for the compare sets, the flops and a control set, with a reach of 60 um for paths with the +176 ps of release 3.1's compares. Each unit also gets control clusters of eight gates, placed by a greedy cover of its control registers so that every one lies within 13 um of a cluster, where a detour of two runs costs 33 ps against the 35 ps aim. The specification states that a fix whose detour costs more than its path's slack cannot be made in the metal alone at 1.2 GHz, and that the 1.0 GHz grade has 167 ps more.
     - the spare cell check (every control register within 13 um of a cluster of its unit and within 60 um of its island), which fails on a layout with the clusters of ``u_rx_north`` moved away; run 022 (66 clusters, every control register within 10.2 um of one at global routing)
   * - E2
     - The reach took the slope of a gate of drive 2 (``AND2x2_ASAP7_75t_R``, 3.3 ps per fF at SS) for spares that were mostly of drive 1 (6.4 to 6.5 ps per fF, and 6.85 ps per fF at the spare flop's QN). 21 of the 35 gates of an island and 45 of the framer's 59 were of drive 1. At 6.5 ps per fF the 100 ps of wire buys 39 um, not 64.
     - serious
     - Every set takes the regular-threshold cell of drive 2 where the kit has one, which leaves only AOI21 at drive 1. Every distance is derived from the slowest output from which a run can start, the spare flop's QN at 6.85 ps per fF.
     - the specification (Floorplan, Spare cells), whose tables the spare cell check holds every island and cluster to
   * - E3
     - A spare flop used as a delayed copy had no hold rule. At FF its clock to QN is about 33 ps with the derate, and the capture's hold of about 7 ps and the 8 ps of uncertainty leave about 18 ps, while the tree's skew at FF was 31.1 ps.
     - minor
     - Every island holds one buffer (``BUFx2_ASAP7_75t_R``), and the specification states the hold check at FF of an ECO path from a spare flop.
     - the spare cell check (the island's mix), and the hold check of each ECO at FF
   * - E4
     - The argument for keeping the spare flops off the chains was wrong. 27 = 16 + 11, so one spare flop on every chain and a second on the 11 shortest keeps the chains within one flop. The rule for an ECO, the nearest chain with at most one spare flop each, could widen the spread to two, and the framer's five flops needed five chains.
     - minor
     - The spare flops are stitched into the chains as the islands are placed, each on the chain that is then shortest, with SI and SE from the chain and only D on its tie cell. A fix connects only D, and the chains and checks need no exception for spares.
     - ``make check-scan`` on the layout at global routing, the floorplan check of the placed layout (16 chains of 594 to 595 flops), and the spare cell check, which fails on a layout with a spare flop's SI on its tie cell
   * - E5
     - The ``[frozen]`` table and the list of layers left the supply grid and V7 open. M1 to M7 also carry the M1 and M2 rails, the M5 and M6 straps and the M7 stitches, and V7 carries only supply. The table also had no goal for the nets that an ECO routes again.
     - minor
     - A metal-only ECO changes signal wires on M1 to M7 with the vias V1 to V6 only, keeps every supply net frozen on every layer, and has a ``nets_rerouted`` goal of no more than the nets that its fix connects to spares.
     - the specification (Floorplan, Spare cells), for the sign-off configuration of the first metal-only ECO, which does not exist yet
   * - E6
     - Two flops an island cannot register the 8-bit value that the compare set is sized for.
     - minor
     - Eight flops in the islands of the framer, the retry buffer and the receive checker.
     - the spare cell check (the island's mix); run 022
   * - E7
     - The cost table left out clock power. The spare flops sit on the root, ahead of every clock gate, and 27 of them draw about 27 uW at 1.2 GHz.
     - minor
     - The table gives the clock power of the 42 spare flops at both grades, estimated from the Liberty at 36 uW at 1.0 GHz and 43 uW at 1.2 GHz.
     - the specification (Floorplan, Spare cells), as an estimate that no power run has measured
   * - E8
     - A fix had no source of a logic 1, since the islands held tie-low cells only.
     - minor
     - Every island holds one tie-high cell (``TIEHIx1_ASAP7_75t_R``), named ``spare_ISLAND_high``.
     - the spare cell check (each island's tie-high cell, dont_touch and with its output open)
   * - E9
     - The database refuses to disconnect or destroy a dont_touch spare or tie net, as the first bad inputs of the spare cell check showed, and the specification's metal-only ECO did not clear it.
     - minor
     - A metal-only ECO first clears dont_touch on each spare that it takes and on that spare's tie net.
     - the specification (Floorplan, Spare cells), and the spare cell check's bad inputs, which clear it the same way
   * - X1
     - The receiver became active only once an init flit of the end's own had left the framer after the completion. Data and raw flits that a far end sent right behind its final init flit were refused in retry-256 (a NAK, ``SEQ_ERRORS`` 5 and a replay) and lost in raw mode, far init flits with the complete bit clear went unanswered, bad halves requested no NAK, and a periodic init flit requested in the cycle of the completion left with the complete bit set and was followed by a second final.
     - serious
     - The receiver is active from the cycle after the completion, the transmitter once the last init flit of the exchange has been sent, and no periodic init flit is requested in the cycle of the completion (specification, Init exchange).
     - ``exchange`` (the exchange sweeps at all 16 phases in raw and retry-256, and the answer and NAK sweeps)

Releases
========

Possumhaw-D2D is released as a routed block with its hand-off views. Each release below was built by ``make signoff`` on a clean clone of its commit, beside the locked limits' and testbench's source, and judged by the sign-off command. The README's release table gives each release's commit, run, verdict and rebuild commands. This page keeps what each release changed and the items that it left open, as they stood when it was current.

Release 4.2
-----------

Release 4.2 is release 4.1's RTL implemented again through the whole flow at the 1.2 GHz grade and signed off at both grades (run 025). Its RTL is frozen at commit 79a3269, as release 4.1's, and it behaves at the ports exactly as release 4.1.

The spare flops are dont_touch from the moment the clock tree is built (specification, Spare cells). In release 4.1's layout the repair after the tree had swapped one spare flop to the low threshold, so its island did not hold the specification's mix and the spare cell check failed. In release 4.2 every spare flop is the regular-threshold flop of drive 1, and every own check passes. The spare cell check now also requires dont_touch on spare flops behind the tree and none ahead of it.

The layout differs from release 4.1's from the repair after the tree onward, so the netlist, the abstract's obstructions, the Liberty models and the parasitics of the hand-off differ, while the outline, the pins, the keep-outs, the supply grid, the bump map and the spare cell places are release 4.1's. The SLVT share rose from 5.3% to 8.5% in the setup repair at global route, for a cause that was not traced, and the power at the workload rose by 0.1 mW at each grade. The thinnest hold margin is +7.5 ps, at the ``scan_out[10]`` output in func at FF. Release 4.2 leaves open the survivors 25, 26, 29 and 90 of the mutation check and the items in the README's Open list.

Release 4.1
-----------

Release 4.1 changes the link controller and the receive path, and the block is implemented again through the whole flow at the 1.2 GHz grade and signed off at both grades (run 024). Its RTL is frozen at commit 79a3269.

The receiver is active from the cycle after an init exchange completes, while the transmitter still becomes active once the last init flit of the exchange has been sent (specification, Init exchange). Release 4.0's receiver waited for the transmitter, so data and raw flits that a far end sent right behind its final init flit were refused in the retry modes, with a NAK and a replay, and lost in raw mode. Far init flits in that window went unanswered, bad halves requested no NAK, and a periodic init flit requested in the cycle of the completion left with the complete bit set ahead of a second final (design review, row X1). The testbench's exchange run sweeps the end of an exchange at all 16 phases of the adapter's init flits in raw and retry-256, with the answer, NAK, mode flit and held flit sweeps, and ``make exchange-bad`` shows the sweeps failing on release 4.0's RTL.

The fix was made as a new run and not as a metal-only ECO on release 4.0's spare cells, so release 4.1 has no ECO scripts or patches, and its layout carries the same spare cell islands and clusters, unused.

The specification and the interface description also settle nine points that a reader could not decide, as the RTL behaves: a raw link flit cut by reset, a missing beat, ``REPLAYS``, the keep-alive idle flit, the spacing of init and mode flits, the response to an unknown address, the exchange time-out after a mismatch, the second half of an init flit and a change pending at a far-end restart.

The mutation check's draw moved with the changed lines. Its two new mutants, 4 and 91, are caught by new testbench phases, and the check passes at its bar, 26 of 30. Every hold margin is thinner than in release 4.0, the thinnest +5.8 ps at the north inputs in shift, and the layout has 2,158 hold buffers against release 4.0's 1,581. Release 4.1 leaves open the survivors 25, 26, 29 and 90 of the mutation check (release 4.0's 24, 25, 28 and 90), whose proofs end without an answer, and the items in the README's Open list.

Release 4.0
-----------

Release 4.0 is a respin. The idle-flit fix that release 3.1 carried as a patch on release 3.0's layout is in the RTL and the testbench, and the block is implemented again through the whole flow at the 1.2 GHz grade and signed off at both grades (run 023). The RTL is frozen at commit 07f7a44 and behaves at the ports exactly as release 3.1's in every run of the testbench. The link format, the registers, the pins, the outline and every latency are release 3.1's, so a far end of either release works with the other.

The specification and the interface description settle seven points as the RTL behaves, each with a testbench check that fails on an edit of the RTL that breaks it (design review, rows F1 to F7): the replay timer restarts at every replay, a NAK outside the outstanding range is ignored, the NAK repeat counts from the request that opens it and each send, a class holds at most 255 north credits, a flit waiting for a north credit starts three cycles after it, the received bit waits for 16 cycles in init and empty queues, and a ``MODE`` write that meets a mode flit or an adoptable init flit wins. The testbench's far-end model now follows the specification's Link state, and release 3.1's three settled register outcomes have directed checks.

The layout carries spare cells for a fix in the metal layers alone: twelve islands beside the control logic of the units that a fix is likely to touch and 66 control clusters among their control registers, 2,064 cells with their tie cells, 173 um2 and 0.6 points of utilization (specification, Spare cells). The plan was reviewed before layout (design review, rows E1 to E9). The integration notes list the islands with their places and mix.

The ``fwd_clk`` output's hold in shift at FF rises from +6.9 to +15.6 ps, because the ECO round now chooses the forwarded clock's tap last, on the repaired, routed and extracted wires. The north inputs' hold in shift at FF is +7.0 ps with it, against +11.4 ps on the layout of commit 07f7a44 before that change, and is the thinnest margin of this release.

Release 4.0 leaves open the survivors 24, 25, 28 and 90 of the mutation check, whose proofs end without an answer, and the items in the README's Open list.

Release 3.1
-----------

Release 3.1 is commit 6a7e200, and the files named here are those of that commit.

Release 3.1 is signed off at both grades. In run 021, on a clean clone of commit 6a7e200, ``make signoff`` rebuilt release 3.0's final DEF byte for byte, made the idle-flit ECO on it and ended in SIGNOFF PASS with 30 checks passed at each grade with the ECO's configurations (``signoff/d2d_adapter_idle.toml``, ``signoff/d2d_adapter_idle_1200.toml``), the frozen table and the ECO's goals among them, and ``signoff run ... --release`` with each configuration on the same layout in the same clone ended in SIGNOFF PASS with 31 checks passed at each grade, the record check against the figures that ``make signoff`` recorded among them. Sign-off's equivalence check decided every point of the ECO netlist against the patched RTL's synthesis, which read release 3.0's unit port times. Every own check passed at both grades, the idle bars among them, and the RTL comparison found the first difference of every run at an idle flit that release 3.0 alone starts. The RTL is release 2.1's, frozen at commit 04c1849 (``runs/``, RTL freeze), with the ECO's patch (``eco/rtl.patch``) applied in a copy.

Closed:

- the two idle-flit defects of release 3.0 (design review, rows I1 and I2): each confirmed by a testbench check that fails on release 3.0's RTL and passes on the patched RTL, fixed as a functional ECO on release 3.0's routed layout with the RTL and testbench changes as patches in ``eco/``, signed off at both grades, with the cause, the fix and the figures in run 021
- the specification's Idle flits rule (when a change counts as sent, the 16 cycles counted for the waiting changes together, and a data flit that the window cannot admit not ready to send), and three register outcomes settled as the RTL behaves: a write of the mode in effect while a change is pending, the mismatch bit of ``STATUS``, and ``QUEUE_DROPS`` at a change of flit size
- the synthesis of an ECO with the released run's unit port times (``make idle-synth``), which kept the twelve untouched unit instances identical, and sign-off's equivalence of the ECO without a ``tool:`` row, which release 1.1 could not reach
- the 1.2 GHz grade's idle power, measured with its own bar (``make power-window-1200``)
- the ``make rtl-compare`` rule for a change that sends or drops idle flits (``RTL_COMPARE_EXPECT_FIRST=idle``), with ``make rtl-compare-first-bad`` as its bad input, and ``make idle-confirm`` as the bad input of the ECO's testbench
- release 3.0 (run 020): one layout at 1.0 and 1.2 GHz on release 2.1's RTL, with the path classes, hold causes and setup correlation of runs 018 and 019, and the budgets of both grades reviewed (rows G1 to G5)
- power recovery of release 2.1 (runs 013 to 017), its clock gating reviewed (rows C1 to C5), and the own checks ``make power-window``, ``make macro-pulses`` and ``make rtl-compare`` (``checks/README.rst``)
- specification, interface description, integration notes and design review table, with every row covered by a named testbench run, a sign-off check or an own check
- RTL of every unit at full size with four receive classes, the PHY's abstract, timing views and simulation model with their own test, the top-level testbench held unchanged from release 2.0 with ten runs that pass, and the protocol models
- synthesis unit by unit, the flow from synthesis to the GDS with the scripted ECO round, hand-off views that read alone, and the integration notes, whose tables are generated from the run they name
- mutant 93, proved equivalent to the unmutated link controller by ``make proof-mutant93``, with ``make proof-mode-wait`` as its bad input, and ``make mutant-compare`` with ``make mutant-compare-caught`` as its bad input; mutant 26 of the ECO's draw, proved equivalent to the unmutated ``rx_unpacker`` register by register by ``make proof-eco-mutant26``, with ``make proof-unpacker-ready`` as its bad input

Open:

- mutant 90 of the ECO's draw (the idle flit of the wait due whether or not a change waits) survives, and the patched testbench description argues that no test at the ports can see it, which is reasoning, not a proof. Sign-off caught 26 of 30 and 18 of 20 mutants of the ECO's draw, against 27 of 30 and 19 of 20 of release 3.0's. Of the other survivors, 26 is proved equivalent by ``make proof-eco-mutant26``, 94 is release 3.0's mutant 93, and 24, 25 and 28 are release 3.0's survivors of those numbers; the patched testbench description numbers them by release 3.0's draw and does not list 26
- the mode register, the mismatch bit and ``QUEUE_DROPS`` outcomes rest on directed simulations outside the testbench, whose far-end model still keeps its mismatch flag until a new exchange, sets its requested bit on a received mode flit and takes no new target from a later mode flit. No run covers the mismatch bit clearing on a later init flit
- the idle flit check reads the 16 cycles for the waiting changes together, as the specification now states, with a tolerance of 4 cycles; the patched RTL fails a reading in which each change waits its own 16 cycles
- after the first difference the RTL comparison lists the later differences and leaves them to the testbench
- the ECO's packer gate took 21.9 ps from the setup of ``u_tx_ingress.stored[6]`` at 1.2 GHz (+46.8 ps, sixth worst end); a faster threshold on that gate was not tried
- the ``fwd_clk`` output's hold in shift is +6.9 ps at FF, the thinnest margin of the block, because the registers' mean arrival moved 7 ps later against the forwarded clock's tap after routing in release 3.0, and the tap is chosen before routing (run 020); the offset was not raised, since that would take the same from the 1.2 GHz grade's worst setup path
- at 1.2 GHz the worst setup path, a north input at +36.9 ps, carries three hold buffers that the north inputs' shift budget needs at FF, so setup and hold repair meet there
- SLVT is 10.1% of the cells against release 2.1's 4.8%, the repair of the faster grade at a 35 ps aim
- the power and both grades' static drops rest on the per-macro figures taken as given
- the setup aim rests on the spread of four layouts, none with an end at zero slack
- the idle link is measured in one window, the last 256 cycles of the ``workload`` run; the link in raw mode or in init was not measured, and the check fails if a later change returns credits within 43 cycles of the run's end
- the review's finding C1 (beats reaching ``rx_data`` and the PHY's ``tx_data`` after the ports close for a reset) is answered in the interface description, which gives data outputs no value while their valids are low, not in the RTL
- both latencies sit exactly at their limits, 9 and 10 cycles
- the link-down phase sees the queued flit only through its effect at the pins, so it rests on pin-level preconditions
- the check on halves never read leaves out the duplicates of a replay and a replayed first half that was accepted before
- ``duplicates`` lists repeated sequences in the testbench, port-list, clock gate instance and assertion preamble shapes in the RTL, the proof's clock gate model beside the ICG's simulation model, and the dump reading shared by the RTL and mutant comparisons. Of release 3.0's additions it lists the library and parasitics loading that the setup correlation session shares with the worst-path session, the opening lines (inputs and failure reporting) that it shares with the path-class session, and short same-shape runs in the hold cause and path class scripts and their tests. Of release 3.1's additions it lists the removal of the wires of the nets that the ECO routes again, which ``eco/layout.tcl`` shares with release 3.0's ECO round (``flow/eco.tcl``), kept as it is so that release 3.0's layout rebuilds byte for byte. They were left as they are.

Releases 1.0 to 3.0
-------------------

Release 3.0 signs one layout off at two speed grades with release 2.1's RTL, outline and testbench: it stitches the scan chains by clock gate, repairs hold to the margin and no further, plans the clock arrivals at the port registers and the receive capture, and aims the setup repair from the correlation of the layout timer with extracted timing at 833 ps. The release commits of 3.0, 2.1 and 2.0 come before the recorded figures of their own runs, which those runs wrote with ``--record`` and a later commit holds, so their rebuilds take ``SIGNOFF_RECORD=--record`` as those runs did. Without it the ``record`` check of cb941d2 fails on the synthesized cell count alone, and that of def1bb8 on the figures that release 2.1 changed. Release 2.1 gates the clocks of every memory port and of most register groups, on release 2.0's outline and with its testbench unchanged, and aims the setup repair at release 2.0's margin. Release 2.0 rolls the link-down fix of release 1.1 into the RTL and the testbench and implements the block from that RTL through the whole flow, on release 1.0's outline. It also puts the clock mux's AO22 into the RTL, synthesizes unit by unit, and states and checks that no flit starts north from a half the unpacker never reads. Release 1.1 is release 1.0 with the link-down fix made as a functional ECO on release 1.0's routed layout, and its ``equiv`` item stayed open because the sign-off proof could not decide the resynthesized CRC trees. Release 1.0 is the first signed-off layout.

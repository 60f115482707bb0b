Possumhaw-D2D protocol models
=============================

The link protocol is model-checked in two Murphi models under ``model/murphi``, run by ``make model`` (the fragment ``model/model.mk``) outside CI with Rumur. ``link_messages.m`` holds two adapters that exchange halves of link flits over channels that lose whole link flits and corrupt halves, with resets of either end, retrains that drop ``link_up`` at both ends, in-band mode changes, per-class credits, north credits and the go-back-N window. ``rx_pipeline.m`` holds the receive check pipeline in retry-68 cycle by cycle, registers 1 to 8 of the Latency table, as the RTL builds it: the checker's expected sequence number and resume point, the unpacker's stream state and its saved copy, the class queue's write, saved and commit pointers, and the north arbiter's ready and commit counts, north credit and output registers. A message that a state does not expect is an error in both models.

Both models are checked at the smallest size at which requests collide. The message model is checked for safety and for one AG EF property (from every reachable state some path leads to a state in which both ends are active, no init flit is in flight or due, every flit sent has been delivered north and every link credit is back with the protocol layer). The pipeline model is checked for safety and for delivery going on from every state, and must reach the abort cases listed under Receive pipeline timing. Each run below finished within the five-minute limit on four threads. The times are those of the verifier, which the C compiler needs about 45 seconds more to build for each run of the message model and about 4 seconds for the pipeline model.

.. list-table:: Checked properties
   :header-rows: 1

   * - Property
     - How it is checked
   * - ownership
     - every flit sent and not yet delivered is held in exactly one of the ingress queue and the retry buffer, or is committed in the far class queue; no class queue holds a flit twice or one already delivered
   * - data and order
     - each flit delivered north without abort is the next one of its class that the far protocol layer sent; in the pipeline model every copy on the north bus, aborted or whole, starts with the first beat of the next flit of its class, and every whole flit holds its three beats once and in order
   * - aborts
     - a flit ends north without abort only when every half that holds its bytes was accepted, and an aborted flit is delivered again; in the pipeline model a flit ends with ``rx_abort`` only when a half that holds its bytes was rejected, and after every accepted or rejected half the class queue's write pointer matches the unpacker's saved copy and the north arbiter's commit and ready counts match the queue's commit pointer
   * - credits
     - link credits held by the protocol layer plus flits in flight never exceed the pool, no class queue overflows, and every credit comes back (AG EF)
   * - deadlock
     - no reachable state without a successor, and the AG EF properties above
   * - mode change
     - the writing end retrains only when the far end holds no flit

The whole message model does not finish within five minutes, so it is run in six configurations, each with the constants below changed. Every configuration has two ends, a channel of two or four halves each way, and faults limited to the count given. The mode changes run between raw and retry-256, which stand for the retry modes, since retry-256 and retry-68 differ at this level only in pool size and north flit size.

.. list-table:: Configurations of the message model
   :header-rows: 1

   * - Run
     - Size
     - Leaves out
     - States
     - Time (s)
   * - ``link_retry``
     - one class, pool 2, window 2, sequence numbers modulo 4, one fault
     - data from the second end, resets, mode changes, exchange time-out
     - 1,579,784
     - 48
   * - ``link_header``
     - as ``link_retry`` with pool 1, and one data flit from the second end
     - resets, mode changes, exchange time-out
     - 1,918,220
     - 60
   * - ``link_credits``
     - two classes, pools 1 and 1, credit counts modulo 2, window 1, north credits of class 0 withheld at will or for good, one fault
     - data from the second end, resets, mode changes, exchange time-out
     - 5,424,896
     - 175
   * - ``link_resets``
     - one class, pool 1, window 1, one reset, one fault
     - mode changes
     - 2,120,172
     - 47
   * - ``link_modes``
     - one class, pool 1, window 1, two mode writes
     - resets, faults
     - 1,166,944
     - 25
   * - ``link_mode_reset``
     - one class, pool 1, window 1, one mode write, one reset
     - faults
     - 2,376,464
     - 56
   * - ``rx_pipeline``
     - window 2, sequence numbers modulo 4, two flits in play, two corrupted halves, one class (the whole model)
     - configuration responses, more than one class, the room check at a full queue, link beats that complete two north beats or none
     - 5,809,714
     - 86

The replay, NAK and exchange timers run for hundreds or thousands of cycles, so the models offer them only when they can matter: the replay and NAK timers after a fault and with nothing in flight, the exchange time-out after a fault or while a class queue still holds flits. Idle flits and repeated mode flits leave only when the channel is empty, as the keep-alive rule does. The channels keep the order of link flits.

Receive pipeline timing
-----------------------

The pipeline model follows the RTL register by register. The checker compares the CRC of a half on its last beat (beat 3 or 7) at register 2, and only beats of halves that can still be accepted go on from register 3. The decision on a half travels with its last beat through registers 3 to 6, and each stage acts on it as that beat passes, so the beats behind it always meet the state as restored.

.. list-table:: Decision on a half, register by register
   :header-rows: 1

   * - Register
     - RTL
     - Rejected half
     - Accepted half
   * - 3
     - ``out_half_end``, ``out_accept`` of ``rx_checker``
     - a rejected first half stops its second half at register 3
     - an accepted first half sets the resume point, and an accepted second half advances the expected sequence number
   * - 4
     - ``half_end_4``, ``accept_4`` of ``rx_unpacker``
     - the flit bytes, class and allocation return to their saved copies, the ready flag clears, and the half's last beat makes no flit ready
     - the stream state is saved
   * - 5
     - ``half_end_5``, ``accept_5``
     - the partial north beat returns to ``saved_partial``
     - the partial north beat is saved
   * - 6
     - ``half_restore``, ``half_commit``
     - each class queue's write pointer and third-beat slot return to their saved values, the arbiter's ready count drops to its commit count, and a flit on the north bus that is not committed is doomed
     - the saved pointers and the commit pointer advance, and the flits that end in the half are committed, oldest first
   * - 7
     - ``finish_valid``, ``finish_committed`` of ``rx_north``
     - the last beat of a flit not committed by this cycle leaves with ``rx_abort``
     - a commit arriving at register 6 in the same cycle still counts
   * - 8
     - ``rx_last``, ``rx_abort``
     - ``rx_abort`` is presented with ``rx_last``
     -

A half's first three beats therefore reach the class queue before the half is decided, and when its last beat reaches register 6 they are undone by the pointer restore. A flit may start north from them. At the earliest, the arbiter picks a flit in the cycle in which the beat that meets the start rule is in register 6, and the flit's last beat is in register 7 three cycles later, with ``rx_abort`` at the pins in the fourth. The RTL's start rule, with its terms for the second and third beats and the wait of item 20, admits a flit only at a beat that is at most three beats ahead of the last beat of the half holding the flit's last byte, so that decision reaches register 6 no later than the flit's last beat reaches register 7. A flit in beats 0 to 2 that starts as early as it can meets the decision on beat 3 in exactly that cycle. An aborted flit has spent its north credit, starts again from the head of its queue, and becomes ready again only when the replay brings the beat that meets the start rule.

In the model a link beat carries one north beat's worth of one flit, or padding, so a flit takes three consecutive link beats that may straddle a half or a link flit. The far end pads any beat at a flit boundary but beat 0, so flits start at every beat of a link flit. In the RTL a link beat can complete both the second and the third north beat of a flit, or none when it holds only a flit's first two bytes, and a flit can span four link beats. The start rule counts link beats after the beat that meets it, so its timing is the same, but those placements are checked only by the testbench.

The abort cases are cover properties of the model, and a run in which one of them is not reached fails. In the run of ``rx_pipeline`` above each was reached as follows.

.. list-table:: Abort cases reached
   :header-rows: 1

   * - Case
     - Times reached
   * - a flit starts north before its last half is decided
     - 289,392
   * - a rejected half dooms a flit already on the north bus
     - 164,976
   * - the last half is rejected while the flit's last beat is in register 7
     - 46,096
   * - the last half is accepted while the flit's last beat is in register 7
     - 72,592
   * - three extracted beats of a half are undone
     - 143,424
   * - an undo resumes inside a flit
     - 64,000

Each error check and invariant of the pipeline model, and its liveness check, was seen to fail once on a copy of the model with one part broken (for example a queue restored to its commit pointer, a ready count cleared by an undo, or a read that skips the queue bypass). The four cover properties that need a rejected half fail when no half is corrupted.

Findings
--------

Items 1 to 8 added rules to the Possumhaw-D2D specification, in the sections named, and items 9 to 19 confirm rules that it already had. Item 20 confirms a rule that the RTL has and the specification does not state. Every rule with a switch in the models (all but items 5, 6 and 8) was run once in its final form, which passes, and once as first written, which must give a counterexample (``make model-counterexamples``, seventeen runs, all of which failed as required, listed below). A counterexample run stops at its first error, so on four threads its state count changes a little from run to run. Items 5 and 6 were counterexamples of the pipeline model while it was built, with the readings given in the last column, and item 8 one of an earlier message model that counted every flit discarded at init as an error. These three have no switch and are not run again.

.. list-table::
   :header-rows: 1

   * - #
     - Section
     - Finding and rule
     - Counterexample with the old rule
   * - 1
     - Init exchange
     - In raw mode an end answers an init flit only until it sends its first raw flit after the exchange, and an answer that is due leaves ahead of raw flits. A far end that misses the final init flit after that recovers by the exchange time-out.
     - The first end completes and sends its final init flit and one raw flit, then answers a periodic init flit of the far end that was sent before the far end completed. The far end completed on the final init flit, its filter ended at the raw flit, and the answer is delivered north as raw data.
   * - 2
     - Init exchange
     - The requested bit is cleared on becoming active only when no mode change is pending, and in init when the far end's init flit already carries the end's own mode and no change is pending.
     - A write in init asserts ``retrain``, but the exchange completes before ``link_up`` falls, which clears the requested bit. After the retrain the end applies the written mode with the bit clear, and the link holds in mismatch.
   * - 3
     - Init exchange
     - When the modes differ and both requested bits are set, both ends take the lower mode code.
     - One end writes raw, and the far end writes retry-256 before the first change has been through an exchange. Both bits are set with different modes, and the link holds in mismatch with no further write.
   * - 4
     - Init exchange, Resets
     - The init flit carries a fresh bit (byte 4 bit 2), set by a reset and cleared when the end's mode is written or taken from the far end. When the modes differ and neither requested bit is set, a fresh end takes the far end's mode.
     - One end is reset while the link is in raw mode. It comes back in retry-256 with the requested bit clear, the far end stays in raw with its bit clear, and the link holds in mismatch until software writes ``MODE``.
   * - 5
     - Receive path
     - A flit starts north only when its second beat is in the unpacker's extract register or in the queue and its third beat is in the align register or later, so that its beats leave on consecutive cycles.
     - A flit that straddles two link flits starts north when the second link flit passes its sequence check, and its third beat is two cycles short of the output register when it is due.
   * - 6
     - Receive path
     - A half that is not accepted also takes every flit still missing bytes, even one whose bytes so far lie in accepted halves. Such a flit ends with ``rx_abort`` if it has started, is removed otherwise, and starts again from the partial flit saved after the last accepted half.
     - A flit whose first beats lie in an accepted half has started north, the half holding its last beat fails, and its last beat never arrives.
   * - 7
     - Credits, Init exchange
     - An init exchange waits until every class queue has drained north, so a class whose north credits are withheld holds the link in init, and the exchange time-out then retrains without end. The protocol layer must return north credits for every class while the link is in init.
     - North credits of one class are withheld for good, then a reset starts an exchange. The received bit is never set, and no class moves again.
   * - 8
     - Link state
     - An end that asserts ``retrain`` still sends init flits and can complete its exchange until ``link_up`` falls, so its far end may send data flits that the retrain then discards. The specification accepts this loss at a restart. Optional rule: an end that asserts ``retrain`` sends nothing more and completes no exchange.
     - The exchange time-out fires at one end, which then completes its exchange. The far end completes, sends a data flit, and discards it from its retry buffer at the retrain.
   * - 9
     - Link flits in the retry modes
     - Confirmed: every flit, replays included, carries a current ``H1``.
     - With ``H1`` stored at first send, the adapter delivers the far end's flit north and reports the credit in an idle flit, and its replay timer then resends its own flit with the credit count of the first send. The far end reads the older count as 1 more modulo 2 and passes a credit beyond the pool.
   * - 10
     - Receiver, Receive path
     - Confirmed: a second half is accepted only after its own first half.
     - A first half fails and its second half passes. The unpacker receives the second beat of a flit whose first beat was in the failed half.
   * - 11
     - Receiver
     - Confirmed: the resume point and the saved partial flit let a replayed first half that was accepted before be skipped.
     - Without them the replayed first half is read again, and a flit that lay wholly in it is delivered north twice.
   * - 12
     - Init exchange
     - Confirmed: an init flit that carries the far end's current exchange number is not taken as a restart.
     - With every init flit taken as a restart while active, the first end to complete takes the far end's next periodic init flit as a restart.
   * - 13
     - Link state
     - Confirmed: ``retrain`` after every reset.
     - Without ``retrain``, the reset end enters init again at once, and the far end completes its exchange on an init flit that the reset end sent before its reset.
   * - 14
     - Mode change
     - Confirmed: the writing end retrains only after the far end's drained flit.
     - Without the drained flit, the writing end retrains while the far end still holds a data flit in its ingress queue.
   * - 15
     - Idle flits
     - Confirmed: the keep-alive idle flit when no flit has started for 64 cycles.
     - Idle flits sent only on a change: class 0 is held back by north credits, the idle flit that carries the count of class 1 is lost, and no flit of any kind leaves again.
   * - 16
     - Init exchange
     - Confirmed: an init flit is answered only when its complete bit is clear.
     - Both ends become active and each answers the other's final init flit, and init flits circulate.
   * - 17
     - Init exchange
     - Confirmed: in raw mode an active end takes init flits that pass both CRCs until the first other link flit.
     - Without the filter, the first end to become active in raw mode delivers the far end's next init flit north as raw data.
   * - 18
     - Credits
     - Confirmed: the credit counts include only flits delivered while the link is active.
     - Counting from the entry into init, a flit accepted before a retrain drains north during the next exchange and is counted, so the far end passes one credit beyond the pool.
   * - 19
     - Init exchange
     - Confirmed: an end completes only once its own received bit is set.
     - Completing on the far end's received bit alone, an end becomes active while its class queue still holds a flit accepted before the exchange, and the far end's new pool plus that flit exceed the queue.
   * - 20
     - Receive path
     - Confirmed in the RTL, not stated in the specification: a flit whose last byte lies in the second half of a link flit does not start north on a beat of the first half. The specification's start rule names only the second and third beats, and must also state this wait, since without it the claim that no last beat reaches the output register ahead of its decision does not hold.
     - Without the wait, a flit in beats 3 to 5 starts north when its first beat is in register 6. Its last beat is in register 7 one cycle before the decision on the second half reaches register 6, so it ends with ``rx_abort`` although that half is accepted, and the late commit leaves the arbiter's ready count one below its commit count.

.. list-table:: Counterexample runs
   :header-rows: 1

   * - Run
     - Item
     - Configuration
     - Checker's report
     - States
   * - ``raw_answers``
     - 1
     - ``link_modes``
     - link flit delivered north as raw data
     - 50,592
   * - ``requested_until_applied``
     - 2
     - ``link_modes``
     - AG EF property violated
     - 1,290,848
   * - ``lower_mode_wins``
     - 3
     - ``link_modes``
     - AG EF property violated
     - 1,076,616
   * - ``reset_follows``
     - 4
     - ``link_mode_reset``
     - AG EF property violated
     - 2,391,580
   * - ``stall_anytime``
     - 7
     - ``link_resets``
     - AG EF property violated
     - 6,360,516
   * - ``fresh_h1``
     - 9
     - ``link_header``
     - credit count passes the pool
     - 78,226
   * - ``halves_in_order``
     - 10
     - ``rx_pipeline``
     - a replay loses or repeats a byte of a flit
     - 121
   * - ``resume_point``
     - 11
     - ``rx_pipeline``
     - flit sent north out of order or twice
     - 1,614
   * - ``exchange_numbers``
     - 12
     - ``link_resets``
     - init flit still in flight taken as a far-end restart
     - 1,872
   * - ``retrain_after_reset``
     - 13
     - ``link_mode_reset``
     - init flit still in flight taken as a far-end restart
     - 38,371
   * - ``drained_handshake``
     - 14
     - ``link_modes``
     - mode change retrains while the far end still holds flits
     - 15,586
   * - ``keepalive_idle``
     - 15
     - ``link_credits``
     - deadlock
     - 873,331
   * - ``complete_bit``
     - 16
     - ``link_resets``
     - an active end answers an init flit from an active end
     - 11,870
   * - ``raw_filter``
     - 17
     - ``link_modes``
     - link flit delivered north as raw data
     - 5,134
   * - ``count_from_active``
     - 18
     - ``link_resets``
     - credit count passes the pool
     - 281,911
   * - ``own_received``
     - 19
     - ``link_resets``
     - ownership and credit invariant failed
     - 288,323
   * - ``last_half_wait``
     - 20
     - ``rx_pipeline``
     - flit aborted although no half holding its bytes was rejected
     - 16,587

Decisions taken in the models
-----------------------------

The models take the following rules where the specification was silent. The specification states each of them, and narrows the north arbiter to service in turn.

.. list-table::
   :header-rows: 1

   * - Subject
     - Rule taken
   * - a half lost inside a link flit
     - it arrives as a half that fails its CRC, since ``rx_start`` keeps the framing; only whole link flits are lost
   * - flits in flight when ``link_up`` falls
     - the PHY delivers none of them after the fall
   * - init and mode flits in the retry modes
     - acted on when the first half passes its CRC, since their payload lies there. The second half of an init flit is not read, but one that fails its CRC requests a NAK while active, like any other half
   * - an init flit that shows a far-end restart
     - taken as the first init flit of the new exchange
   * - the ingress queue in the down and init states
     - it takes flits; ``tx_ready`` falls only for a pending mode change
   * - a NAK when the next flit to leave is an init flit
     - it waits for the next data, idle or mode flit, since init flits carry ``H1`` as 0
   * - the north arbiter
     - any order among classes with a flit and a credit, which covers service in turn

Bench tests
-----------

Each counterexample gives one directed sequence for the top-level testbench, numbered as the findings. The far end is the testbench's adapter model, and "the adapter" is the design under test. Item 8 has no test, since the specification accepts the loss (Possumhaw-D2D specification, Link state), and item 20 has none yet (see Not checked). Each sequence is a phase of one testbench run, which the top-level testbench description names in its section Protocol-model items.

.. list-table::
   :header-rows: 1

   * - #
     - Setup and stimulus
     - Fault
     - Must be observed
   * - 1
     - Raw mode. Hold the far end's exchange back so that the adapter completes first, then offer one raw flit at the adapter's north port while the far end's init flits are still in flight.
     - none
     - The adapter sends no init flit after its first raw flit, and the far end delivers no init flit as raw data.
   * - 2
     - Write a new mode to ``MODE`` while the link is in init, and let the exchange complete before ``link_up`` falls.
     - none
     - After ``link_up`` rises the init flits carry the new mode with the requested bit set, the far end takes it, and ``STATUS`` shows active without mismatch.
   * - 3
     - Write raw at one end and retry-256 at the other within one exchange.
     - none
     - Both ends become active in raw, and ``MODE`` and ``STATUS`` agree at both ends.
   * - 4
     - Change to raw, pass traffic, then reset the adapter alone in mid-traffic.
     - none
     - The adapter's init flits carry the fresh bit, the adapter takes raw, and the link becomes active without a software write.
   * - 5
     - Retry-68. Send a 68-byte flit that starts in beat 6 of a link flit, then hold the next link flit back for several cycles.
     - none
     - The flit starts on ``rx_data`` only after the next link flit has arrived, and its three beats leave on consecutive cycles.
   * - 6
     - Retry-68. Send a 68-byte flit that starts in beat 2 of a link flit, so that its last beat lies in the second half, with the north credit held.
     - corrupt the second half
     - The flit ends with ``rx_abort`` on its third beat and is delivered again, whole, after the replay.
   * - 7
     - Withhold ``rx_credit`` for one class while its queue holds flits, then reset the far end.
     - none
     - The link stays in init until credits of that class return, then completes; ``RESTARTS`` and the retrain count follow the exchange time-out.
   * - 9
     - The far end sends one data flit to the adapter and takes one from it. The adapter delivers the far end's flit north and reports its credit. The far end then acknowledges only up to the flit before the adapter's, so that the adapter's replay timer fires.
     - none
     - The replayed link flit carries the acknowledgement and credit count current at the replay, and the far end's ``tx_credit`` passes no credit beyond the pool.
   * - 10
     - Retry-68. Send a link flit whose second half holds a whole 68-byte flit and whose first half ends with the first beat of a straddling flit.
     - corrupt the first half
     - Neither flit is delivered before the replay, and after it each is delivered exactly once, in order.
   * - 11
     - Retry-68. Send a link flit whose first half holds a whole 68-byte flit.
     - corrupt the second half
     - The first flit is delivered once, and the replay delivers only the flits of the second half.
   * - 12
     - Let the exchange complete while the far end still has init flits in flight.
     - none
     - ``RESTARTS`` stays 0 and the link stays active.
   * - 13
     - Raw mode with traffic. Reset the adapter alone.
     - none
     - ``retrain`` is asserted until ``link_up`` falls, and the far end runs an exchange.
   * - 14
     - Write a new mode while both ends stream data.
     - none
     - ``retrain`` rises only after the adapter has received the far end's drained flit, and no flit is lost.
   * - 15
     - Stream one class until its queue holds flits, then stop all traffic.
     - drop the idle flit that carries the last credit count
     - Within one keep-alive interval for each class (136 cycles at two classes) a keep-alive idle flit carries the count, and ``tx_credit`` passes the missing credits.
   * - 16
     - Let both ends complete with init flits in flight both ways.
     - none
     - At most one answer leaves per init flit received with its complete bit clear, and init flits stop.
   * - 17
     - Change to raw and let the far end's periodic init flits arrive after the adapter is active.
     - none
     - No init flit appears on ``rx_data``.
   * - 18
     - Let the adapter's queues drain north during an exchange after a retrain.
     - none
     - The first ``H1`` counts after the exchange are 0, and ``tx_credit`` at the far end passes no more than the pool.
   * - 19
     - Withhold ``rx_credit`` during an exchange so that the adapter's queues stay full.
     - none
     - The adapter completes only after its queues have drained, and its final init flit carries the received bit.

Not checked
-----------

The RTL cancels a pending change when it takes the far end's mode, where the message model keeps it, and it asserts ``retrain`` in init for any pending change, where the model does so only at the writing end. With two modes both give the same outcome. Three or more modes, so a conflict among three modes and the change between retry-256 and retry-68 with its pools, were not checked. Flits held for the old north flit size at a mode change, configuration requests and responses, more than two classes, a class count mismatch, and the latencies are outside the models. Faults in the configurations with mode changes, resets together with mode changes beyond one write, and data from both ends at full rate were cut to keep each run within five minutes. A raw flit that happens to pass both CRCs with kind init is not modeled.

The pipeline model has one class, so the arbiter's order among classes, configuration responses, the room check and the drop of a flit at a full queue are outside it. It has no entry into init, no raw mode and no retry-256. Its link beats carry one north beat each, as described under Receive pipeline timing. Item 20 has no check of its own in the top-level testbench. Its latency run places lone 68-byte flits at every start beat without faults, but only the workload run, in retry-256, fails on an ``rx_abort`` without a link error. A missing wait would therefore show in retry-68 only as a late or missing delivery. The latency and ``stream68`` runs need the same check on ``rx_abort`` to cover item 20 directly.

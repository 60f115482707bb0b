Possumhaw-D2D protocol models
=============================

The link protocol is model-checked in two Murphi models under ``model/murphi``, run by ``make model`` (the fragment ``model/model.mk``) outside CI with Rumur. ``link_messages.m`` holds two adapters that exchange halves of link flits over channels that lose whole link flits and corrupt halves, with resets of either end, retrains that drop ``link_up`` at both ends, in-band mode changes, per-class credits, north credits and the go-back-N window. ``rx_pipeline.m`` holds the receive check pipeline in retry-68 cycle by cycle, registers 1 to 8 of the Latency table, with the expected sequence number, the resume point, the partial flit and its saved copy, the class queue and the north credit. A message that a state does not expect is an error in both models.

Both models are checked at the smallest size at which requests collide. The message model is checked for safety and for one AG EF property (from every reachable state some path leads to a state in which both ends are active, no init flit is in flight or due, every flit sent has been delivered north and every link credit is back with the protocol layer). The pipeline model is checked for safety and for delivery going on from every state. Each run below finished within the five-minute limit on four threads. The times are those of the verifier, which the C compiler needs about 45 seconds more to build for each run.

.. list-table:: Checked properties
   :header-rows: 1

   * - Property
     - How it is checked
   * - ownership
     - every flit sent and not yet delivered is held in exactly one of the ingress queue and the retry buffer, or is committed in the far class queue; no class queue holds a flit twice or one already delivered
   * - data and order
     - each flit delivered north without abort is the next one of its class that the far protocol layer sent; in the pipeline model every delivered flit holds its three beats once and in order
   * - aborts
     - a flit ends north without abort only when every half that holds its bytes was accepted, and an aborted flit is delivered again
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
     - window 2, sequence numbers modulo 4, two flits in play, two corrupted halves
     - configuration responses, more than one class, mid-link-flit pad beats followed by a flit
     - 19,709,270
     - 232

The replay, NAK and exchange timers run for hundreds or thousands of cycles, so the models offer them only when they can matter: the replay and NAK timers after a fault and with nothing in flight, the exchange time-out after a fault or while a class queue still holds flits. Idle flits and repeated mode flits leave only when the channel is empty, as the keep-alive rule does. The channels keep the order of link flits.

Findings
--------

Items 1 to 8 added rules to the Possumhaw-D2D specification, in the sections named, and items 9 to 19 confirm rules that it already had. Every rule with a switch in the models (all but items 5, 6 and 8) was run once in its final form, which passes, and once as first written, which must give a counterexample (``make model-counterexamples``, sixteen runs, all of which failed as required, listed below). Items 5 and 6 were counterexamples of the pipeline model while it was built, with the readings given in the last column, and item 8 one of an earlier message model that counted every flit discarded at init as an error. These three have no switch and are not run again.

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
     - Confirmed: the keep-alive idle flit every 64 cycles.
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
     - 511
   * - ``resume_point``
     - 11
     - ``rx_pipeline``
     - flit delivered north out of order or twice
     - 43,436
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

Decisions taken in the models
-----------------------------

The models take the following rules where the specification was silent. The specification states each of them, and narrows the north arbiter to service in turn, except the last two, which the RTL does not follow. There the decision on a half travels with its last beat through registers 4 to 8, and up to three beats of a half are extracted before it is decided and are undone if it is rejected. The pipeline model is therefore more eager than the RTL at these two points, and its results do not cover the RTL's timing of aborts.

.. list-table::
   :header-rows: 1

   * - Subject
     - Rule taken
   * - a half lost inside a link flit
     - it arrives as a half that fails its CRC, since ``rx_start`` keeps the framing; only whole link flits are lost
   * - flits in flight when ``link_up`` falls
     - the PHY delivers none of them after the fall
   * - init and mode flits in the retry modes
     - acted on when the first half passes its CRC, since their payload lies there; the second half is ignored
   * - an init flit that shows a far-end restart
     - taken as the first init flit of the new exchange
   * - the ingress queue in the down and init states
     - it takes flits; ``tx_ready`` falls only for a pending mode change
   * - a NAK when the next flit to leave is an init flit
     - it waits for the next data, idle or mode flit, since init flits carry ``H1`` as 0
   * - the north arbiter
     - any order among classes with a flit and a credit, which covers service in turn
   * - half decisions at the output register
     - a decision made at register 3 in one cycle sets ``rx_abort`` in register 8 from the next cycle on
   * - speculative extraction
     - a half's result is known when its first beat is in the extract register, so exactly one beat of each half is extracted before its half is decided

Bench tests
-----------

Each counterexample gives one directed sequence for the top-level testbench, numbered as the findings. The far end is the testbench's adapter model, and "the adapter" is the design under test. Item 8 has no test, since the specification accepts the loss (Possumhaw-D2D specification, Link state). Each sequence is a phase of one testbench run, which the top-level testbench description names in its section Protocol-model items.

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
     - Within one keep-alive interval for each class (128 cycles at two classes) a keep-alive idle flit carries the count, and ``tx_credit`` passes the missing credits.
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

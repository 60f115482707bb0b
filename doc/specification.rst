Possumhaw-D2D specification
===========================

Possumhaw-D2D (``d2d_adapter``) is the die-to-die flit adapter of one compute-die link on the I/O die. The protocol layer abuts its north edge and the link PHY (``d2d_phy``) sits against its south edge. The adapter moves one 256-bit beat per cycle in each direction, which is one 256-byte link flit every eight cycles. It is offered at two speed grades from one layout, 1.0 GHz with 32 GB/s per direction and 1.2 GHz with 38.4 GB/s. It is one flat block in ASAP7 with 24 SRAM macros at four receive classes and the PHY as a black box. The port list is given in the interface description (Possumhaw-D2D interface), which also states the outcome wherever two requests meet on one resource.

Byte and bit order
------------------

A beat is 32 bytes. Byte ``i`` of a beat is bits ``8i+7:8i``. A 256-byte flit is eight beats on consecutive cycles, and beat ``k`` carries bytes ``32k`` to ``32k+31``. A 16-bit field stored in two bytes is little-endian: its bits 7:0 are in the lower byte. Every reserved bit is sent as 0 and ignored on receipt.

Modes
-----

The link controller holds one of three modes in the ``MODE`` register. The reset value is retry-256.

.. list-table::
   :header-rows: 1

   * - Code
     - Mode
     - North flits
     - On the link
   * - 0
     - raw
     - 256 bytes (8 beats)
     - passed unchanged, with no header, CRC, credit or retry
   * - 1
     - retry-256
     - 256 bytes (8 beats)
     - link headers and CRCs written into the flit's reserved bytes
   * - 2
     - retry-68
     - 68 bytes (3 beats)
     - packed back to back into the payload of link flits

Code 3 is illegal, and a write of it is refused with an error response.

North flits
-----------

On the north bus a 256-byte flit takes eight beats and a 68-byte flit three: bytes 0-31, bytes 32-63, and bytes 64-67 in bits 31:0 of the third beat, with the rest of that beat 0. The protocol header is a 16-bit field at bytes 2-3 of a 256-byte flit and at bytes 0-1 of a 68-byte flit. Its bits 1:0 give the class of the flit (0 I/O, 1 cache, 2 memory, 3 the fourth class when ``NUM_CLASSES`` is 4). The other header bits are the protocol layer's own. The header value 16'hFFFF is the pad marker and is never sent by the protocol layer. A flit whose class is ``NUM_CLASSES`` or more is dropped at the receiver and counted in ``QUEUE_DROPS``.

In retry-256 the link overwrites bytes 0-1, 126-129 and 254-255 of each protocol flit, and the receiver delivers those bytes north as 0. In raw mode all 256 bytes pass unchanged.

Link flits in the retry modes
-----------------------------

A link flit is 256 bytes in two halves of 128 bytes. Each half begins with a 2-byte link header and ends with a CRC-16 over its first 126 bytes.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0-1
     - first-half header ``H0``
   * - 2-125
     - payload, 124 bytes
   * - 126-127
     - CRC of bytes 0-125
   * - 128-129
     - second-half header ``H1``
   * - 130-253
     - payload, 124 bytes
   * - 254-255
     - CRC of bytes 128-253

Beats 0, 3, 4 and 7 therefore carry 30 payload bytes each, and beats 1, 2, 5 and 6 carry 32.

.. list-table:: First-half header H0
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - kind: 0 data, 1 idle, 2 init, 3 mode
   * - 9:2
     - sequence number of a data flit, 0 in other kinds
   * - 15:10
     - reserved

.. list-table:: Second-half header H1
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - acknowledgement: sequence number of the last data flit received in order
   * - 8
     - NAK: replay every data flit after the acknowledged one
   * - 10:9
     - class whose credit count follows
   * - 15:11
     - cumulative credit count of that class, modulo 32

The CRC is CRC-16 with polynomial x^16 + x^12 + x^5 + 1 (16'h1021), preset to 16'hFFFF, without reflection and without a final inversion. The bytes of the half are taken in order from its first byte, each byte most significant bit first. The CRC is stored little-endian, bits 7:0 in byte 126 (or 254). The string "123456789" gives 16'h29B1.

Every link flit that leaves the transmitter passes one mux at the framer input (new data, replay, idle, init, mode), and the framer writes a current ``H1`` and both CRCs on every one of them, replays included. Init flits carry ``H1`` as 0, since the receiver reads no field of it there.

Kinds
^^^^^

A data flit carries protocol payload and a sequence number, and is kept in the retry buffer until acknowledged. Idle, init and mode flits are not numbered and not stored, and their payload is 0 except where stated below. The receiver takes the acknowledgement and credit fields of ``H1`` only from data, idle and mode flits, only while the receiver is active, and only from a second half whose CRC passes and whose first half passed.

Payload of retry-256
^^^^^^^^^^^^^^^^^^^^

One protocol flit fills one data link flit, byte for byte, apart from the link bytes.

Payload of retry-68
^^^^^^^^^^^^^^^^^^^

The payload bytes of consecutive data link flits form one byte stream, in byte order, skipping the link bytes. 68-byte flits are placed back to back in that stream, so a flit can straddle a beat, a half and a link flit. The receiver reads the stream as follows, and the transmitter must write it so:

1. At a flit boundary with two or more payload bytes left in the current beat, the next two bytes are a protocol header. The pad marker means that the rest of the beat's payload is padding. Any other value starts a 68-byte flit at that byte.
2. At a flit boundary with one payload byte left in the beat, that byte is padding, and the next flit boundary is the first payload byte of the next beat.
3. Padding bytes are 0.

The transmitter places a flit as soon as its first beat is held, that is, in the packer's input register (the ingress bypass register), because its later beats then follow on consecutive cycles. At a flit boundary with no flit held it writes the pad marker and pads to the end of the beat. A back-to-back 68-byte flit therefore starts at the first payload byte of a beat, since the next flit's first beat is still in the north input register when a flit ends inside a beat. This pads each 68-byte flit to whole link beats, which the link carries at one beat a cycle, so the north ceiling of 68 bytes in three cycles is kept. A link flit, once started, is sent whole, and padded to its end if no more flits come. A data link flit always holds at least one byte of a protocol flit.

Retry
-----

Retry is go-back-N over a window of 32 data flits, with 8-bit sequence numbers that start at 0 after each init exchange.

Transmitter
^^^^^^^^^^^

The transmitter numbers each new data flit ``N``, stores its 256 bytes at slot ``N`` mod 32 of the retry buffer, and admits no new data flit while 32 are outstanding. An acknowledgement ``a`` frees every outstanding flit up to and including ``a`` when ``a`` lies inside the outstanding range, and is ignored otherwise. The range runs from the flit before the oldest outstanding one, whose acknowledgement frees nothing, to the newest. A NAK is taken only together with its acknowledgement, so a NAK whose acknowledgement lies outside the range is ignored and starts no replay, and a NAK that acknowledges the newest outstanding flit frees every flit and has nothing to replay. On a NAK the transmitter applies the acknowledgement, finishes the link flit in progress, replays every outstanding flit from ``a + 1`` in order, and then resumes new flits. A NAK received during a replay restarts the replay from its own ``a + 1`` after the link flit in progress. A replay never sends a flit that an acknowledgement has freed in the meantime: a replay slot freed after the replay reached it leaves as an idle flit. The retry buffer is single-ported, so a replay starts one cycle after the last beat of a new data flit. While flits are outstanding, the replay timer counts the cycles since the latest of three events: the start of a new flit when none was outstanding, an acknowledgement that freed a flit, and the start of a replay, whether a NAK or the timer started it. A replay starts in the cycle in which its NAK is taken or the timer expires, not when its first flit leaves. After 256 cycles the transmitter replays from the oldest outstanding flit. A NAK replay already resends every outstanding flit from the one that the NAK names, so a timer replay soon after it would send the same flits again. The timer is there for lost acknowledgements and NAKs, and it does not expire while the far end repeats a NAK every 128 cycles.

For example, an acknowledgement frees flit 9 in cycle 0 with flits 10 to 14 outstanding, and every link flit toward the far end is corrupted from cycle 150. The far end's NAK arrives near cycle 200 and its repeats near cycles 318 and 446. Each NAK starts a replay and restarts the timer, so ``REPLAYS`` reads 1 in cycle 300 and 3 in cycle 500, and the timer starts no replay.

Receiver
^^^^^^^^

The receiver expects sequence number ``E`` and acknowledges ``E - 1``. It accepts halves in order:

1. A first half is accepted when its CRC passes, its kind is data and its sequence number is ``E``.
2. A second half is accepted only after its own first half was accepted, and when its CRC passes.
3. A data flit with both halves accepted is received in order, and ``E`` advances.
4. A data flit whose sequence number lies 1 to 128 behind ``E`` is a duplicate from a replay. It is discarded without a NAK.
5. A data flit whose first half passes with a sequence number ahead of ``E`` counts in ``SEQ_ERRORS``, and a half that fails its CRC counts in ``CRC_ERRORS``. Either requests a NAK.

The PHY keeps the framing through ``rx_start``, so a half lost inside a link flit arrives as a half that fails its CRC, and only whole link flits are lost. A NAK is sent once in the next ``H1`` that leaves, with the acknowledgement ``E - 1``. Init flits carry ``H1`` as 0, so a NAK that is due while an init flit is next to leave waits for the next data, idle or mode flit. It is sent again only when 128 cycles pass without a data flit received in order, counted from the later of the request that opened the NAK and the last send of it. Further requests before a data flit is received in order (a later half that fails its CRC, or a later flit ahead of ``E``) belong to the same NAK, so they neither send it again nor restart the count. A data flit received in order ends the NAK. A replayed first half that was accepted before must still pass its CRC before its second half can be accepted. CRC errors are counted in init and while the receiver is active in the retry modes, and a NAK is requested only while the receiver is active. A half accepted in the last three cycles before an entry into init is lost with the rest of the link state.

The receiver keeps a resume point (the expected sequence number, and how many payload bytes of that flit were accepted) and the unpacker's partial flit, as they stood after the last accepted half. A replayed first half that was accepted before is skipped, so a replay neither loses nor repeats a byte.

Idle flits
^^^^^^^^^^

While the link is active and no other flit is ready to send, the transmitter sends an idle flit when the acknowledgement value or a credit count has changed, or a NAK is waiting, for 16 cycles without being sent, and also when no flit of any kind has started for 64 cycles. The second rule repeats the acknowledgement and rotates the credit counts at a low rate, so that a lost idle flit cannot leave a count unrepaired. On a quiet link its idle flit starts at the PHY pins 68 cycles after the previous flit started.

A change is sent when an ``H1`` that carries it leaves. An ``H1`` carries the acknowledgement, the NAK and the count of one class, so a changed count of another class still waits after it. The 16 cycles are counted for the waiting changes together: they start when the first change begins to wait and restart only when an ``H1`` leaves nothing waiting, so a change that arrives during a wait can leave in the next idle flit. An idle flit starts only while one of these causes holds, so the ``H1`` of an idle flit ends its own cause unless a count of another class has changed too. A data flit that the window cannot admit is not ready to send. While 32 flits are outstanding, the idle rules therefore hold as if no data flit waited, and a waiting NAK or acknowledgement and the 64-cycle rule are not held back by a full window.

Credits
-------

Each receive class queue holds 64 beats, which is a pool of 8 flits in retry-256 and 21 flits in retry-68. The receiver keeps, for each class, the count of flits delivered north without abort while the receiver is active, modulo 32. The count restarts at 0 on entry into init, and flits that drain north before the exchange completes are not counted. Flits already in a class queue at a mode change drain north at the size with which they were received. Every data, idle and mode flit that leaves carries one class's count in ``H1``, the class advancing by one on each such flit in turn. Init flits carry none and do not advance the class.

The transmitter passes credits to the protocol layer on ``tx_credit``, one pulse per flit, per class. When an init exchange starts it pulses ``credit_reset`` for one cycle, and the protocol layer then clears every link credit it holds. When the exchange completes, the transmitter passes each class the pool of the new mode, less the flits of that class held in its ingress queue and packer. It does so only once the last init flit that it started in the exchange has left the PHY pins, so the first ``tx_credit`` pulse after ``credit_reset`` follows the last beat of that flit. Each later increase of the far end's count passes that many more credits. The protocol layer offers a flit only when it holds a credit for its class, so one stalled class never blocks another.

In raw mode there are no link credits, and ``tx_credit`` stays low. The protocol layers' own end-to-end credits must cover the class queues, and a raw flit that finds its queue full is dropped and counted in ``QUEUE_DROPS``.

North credits are separate. Each pulse on ``rx_credit[c]`` gives the adapter one flit credit for class ``c``, and the adapter sends a flit of class ``c`` north only while it holds one. It holds none after reset, so the protocol layer returns its buffer sizes after reset.

Link state
----------

The link controller has three states.

.. list-table::
   :header-rows: 1

   * - State
     - Entered
     - What is sent
   * - down
     - at reset, and when ``link_up`` falls
     - nothing, after the link flit in progress, which is sent whole; ``tx_valid`` is low from the 16th cycle after ``link_up`` falls at the PHY pin
   * - init
     - when ``link_up`` rises, and on a far-end restart
     - init flits, one requested every 16 cycles
   * - active
     - when the exchange completes
     - data, idle and mode flits, and init flits in answer

After every reset of the adapter, the link controller asserts ``retrain`` until it sees ``link_up`` low, so that the far end also leaves the active state and runs the exchange. This is needed in raw mode, where the far end cannot recognise an init flit among raw flits.

The 16 cycles run from one init flit request to the next, and a request waits for the link flit in progress, so at the PHY pins the first init flit after an entry into init can be followed by the next 9 to 16 cycles later. An init or mode flit that is still waiting for the link flit in progress when ``link_up`` falls is not sent, and neither is a mode flit waiting when the link leaves active for init. The PHY delivers no link flit after ``link_up`` falls, so flits in flight at the fall are lost. The ingress queue takes flits in every state, and ``tx_ready`` falls only for a pending mode change. An end that asserts ``retrain`` still sends init flits, and can complete its exchange, until ``link_up`` falls. Its far end can then send data flits that the retrain discards from its retry buffer. This loss at a restart is accepted, and the protocol layer recovers it end to end like any other restart.

Init exchange
^^^^^^^^^^^^^

Each end keeps an exchange number ``X`` (4 bits), which it increments whenever it enters init. Entering init clears the link state and discards the data flits in the retry buffer and in the framer and packer, so a restart loses the flits in flight, which the protocol layer recovers end to end. Flits still in the ingress queue are kept and sent after the exchange. Entering init clears: sequence numbers, the retry buffer, the receiver's expected number, resume point and partial flit, the credit counts, and the class queues' entries whose halves were not accepted. Flits already accepted stay in their queues and drain north. The init flit payload is:

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Field
   * - 2
     - 1:0
     - mode of the sender
   * - 2
     - 4:2
     - class count of the sender
   * - 2
     - 5
     - requested: the sender's mode was written since its last exchange
   * - 3
     - 3:0
     - the sender's exchange number
   * - 3
     - 7:4
     - the far end's exchange number last received by the sender
   * - 4
     - 0
     - received: bits 7:4 of byte 3 are valid
   * - 4
     - 1
     - complete: the sender's exchange has completed
   * - 4
     - 2
     - fresh: the sender has been reset since its mode was last written, taken from the far end or used in a completed exchange

In the retry modes an init flit is acted on when its first half passes its CRC, because its payload lies there. Its second half is not read, but one that fails its CRC counts in ``CRC_ERRORS`` and, while the receiver is active, requests a NAK like any other half. An end sets the received bit once it has been in init for at least 16 cycles and its class queues are empty, so that flits accepted before the exchange have drained and the new pool of credits finds the queues empty. The queues need not be empty during those 16 cycles. The bit is set after the first cycle from the 16th on in which every class queue is empty, and stays set until the next entry into init. The exchange completes, and the end becomes active, when its own received bit is set and it receives an init flit whose mode and class count match its own and that names the end's own current exchange number as received. On becoming active it sends one init flit, with its received and complete bits set, ahead of any data, unless the init flit that completed its exchange already had its complete bit set. Apart from answers, this is the only init flit with the complete bit set that an end sends in an exchange. The receiver is active from the cycle after the exchange completes, whatever init flit of the end's own is still in the packer or framer. From then on it takes data, idle, mode and raw flits, answers init flits and requests NAKs, so a far end may send data or raw flits directly behind its final init flit. The transmitter becomes active, and ``STATUS`` shows the link active, once the last init flit that the end requested in the exchange has been sent, so that the final init flit leaves ahead of any data. In raw mode an init flit is taken at the end of its second half, and a raw flit that opens in the two cycles after it is held, and taken whole at its end if that init flit completed the exchange. In raw mode an end that has become active still takes a received link flit as an init flit when both halves pass their CRC and its kind is init, until the first link flit that is not such an init flit arrives. It answers such an init flit only until it sends its first raw flit after the exchange, and an answer that is due leaves ahead of any raw flit. A far init flit whose last beat reaches the PHY pins 10 cycles or fewer before the end's first raw flit starts there is not answered, and an earlier one is answered ahead of that raw flit. After that first raw flit the far end can no longer tell an init flit from raw data, so a far end that missed the final init flit recovers by the exchange time-out instead. The far end's init flits still in flight are so never delivered north as raw data. A raw flit that happens to pass both CRCs with kind init as the first flit after an exchange is lost, with a chance of about one in 2^34. Flits that reach an end before the init flit that completes its exchange are discarded as received in init. That happens only when the far end has completed first and its final init flit was lost on the link, so that the far end's flits behind the lost final are refused. In the retry modes the far end's replay recovers them. In raw mode they are lost, and a far end that has sent a raw flit no longer recognises init flits, so the end completes only by the exchange time-out and a retrain, and every raw flit that the far end sends until then is lost too. While active, an init flit that carries the far end's current exchange number changes nothing, so an init flit still in flight is never taken as a restart. It is answered with one init flit only when its complete bit is clear, because the far end is then still waiting, and two active ends would otherwise answer each other without end. An init flit with any other exchange number means that the far end has restarted, so the end counts it in ``RESTARTS``, enters init and takes that init flit as the first one of the new exchange. Data, idle and mode flits received in init are discarded without acknowledgement. The exchange time-out counts 4096 cycles from the entry into init, whether or not a mismatch is seen. If the exchange has not completed by then, ``retrain`` is asserted in the first cycle after those cycles in which no mismatch is seen. The exchange waits until every class queue has drained north, so the protocol layer must return north credits for every class while the link is in init. A class whose north credits are withheld holds the link in init, and the time-out then retrains until they return.

The requested bit is set by a write of a new mode. It is cleared on becoming active, and in init on an init flit that already carries the end's own mode, but in either case only when no mode change is pending. A change written while the link is in init therefore keeps its bit through an exchange that completes before ``link_up`` falls, and the end then sends mode flits as for a change written while active, until ``link_up`` falls. The fresh bit is set by a reset and cleared by a write of a new mode, on taking the far end's mode, and on becoming active. Both bits are cleared as the exchange completes, so the final init flit already shows them clear.

When the two ends' modes differ, the requested and fresh bits decide which mode both ends use.

.. list-table::
   :header-rows: 1

   * - Own requested
     - Far requested
     - Outcome
   * - clear
     - set
     - the end takes the far end's mode
   * - set
     - clear
     - the end waits for the far end to take its mode
   * - set
     - set
     - both ends take the lower mode code
   * - clear
     - clear
     - the fresh end takes the far end's mode when exactly one end is fresh, and otherwise it is a mismatch

An end that takes the far end's mode discards any data flits held for the old north flit size (one count in ``QUEUE_DROPS`` for the discard), and the exchange goes on. A reset in raw mode so brings the reset end back to raw without a write of ``MODE``. A difference of class count, or a difference of mode that the table leaves as a mismatch, holds the link in init and sets the mismatch bit of ``STATUS``. Every init flit taken in init until the exchange completes sets or clears the bit again, so a later init flit of the same exchange that agrees clears it and the exchange goes on. The bit is not held until the next entry into init, because the exchange time-out does not act while a mismatch is seen, and a held bit would keep the link in init after the far end agrees. It is cleared when ``link_up`` rises and keeps its value while the link is down.

Mode change
^^^^^^^^^^^

A write of a new mode to ``MODE`` makes that mode pending. The transmitter stops taking data flits from the north (``tx_ready`` falls at the next flit boundary), and sends the flits it holds.

In the retry modes the change is agreed in-band, so that neither end retrains with flits still held. The writing end sends a mode flit (kind 3) with the requested mode in byte 2 bits 1:0 and its drained bit (byte 2 bit 2) clear. An end that receives such a flit while active makes that mode pending and stops taking data flits, as if it had been written. When an end's ingress queue, packer and retry buffer are empty it sends a mode flit with the drained bit set. Both ends repeat their last mode flit until the change is made, requesting it again 64 cycles after each request. A request waits for the link flit in progress, so a mode flit that waited is repeated 57 to 64 cycles after it started, unless the repeat waits too. The writing end asserts ``retrain`` once it is drained and has received the far end's drained flit. In raw mode no mode flit can be recognised, so the writing end asserts ``retrain`` as soon as its own ingress queue and packer are empty, and the far end follows through the requested bit of the init exchange.

The writing end's first mode flit waits only for the link flit in progress and goes ahead of replays, new data flits and idle flits, so a replay or a full window does not delay it. After a write of a new mode while the link is active in a retry mode with no change pending, it starts at the PHY pins at most 11 cycles after the write response is presented on the north bus, unless an init flit in answer is due, which goes first. The write takes effect one cycle after the edge that takes the request, and the packer can start the mode flit two cycles later. A link flit started one cycle before that delays it by up to 7 cycles, and the packer's output reaches the PHY pins 5 cycles later, so the mode flit starts at the pins 8 to 15 cycles after that edge. The response is presented 4 cycles after that edge at the earliest, which gives the 11 cycles.

The pending mode takes effect when the link enters init after ``link_up`` rises again. A change pending when the far end restarts asserts ``retrain`` at once, as a write in init does, and takes effect at the entry into init after ``link_up`` rises again, not at the restart. A change of north flit size, at that entry into init or when an end takes the far end's mode, counts once in ``QUEUE_DROPS`` if it finds data flits anywhere in the transmit path (ingress queue, packer, framer or retry buffer). The flits of the retry buffer are counted with the others, although the entry into init alone discards them, because the count marks a size change that found the transmitter not drained. An entry into init without a change of size counts nothing. A write of the mode that ``MODE`` reads is acknowledged and changes nothing. While a change is pending, a write of the mode in effect replaces the pending mode as any other new mode does, and the change still ends in a retrain. The requested bit is set, so the exchange that follows keeps the mode in effect unless the far end has written a mode too. A pending change is not withdrawn without a retrain, because the far end may already have stopped taking data flits for it, and it resumes only after the next rise of ``link_up``. The retrain does not wait for the far end to take the replacement from a mode flit, so the far end can enter init in the mode first written and take this end's mode in the exchange. A write while the link is in init asserts ``retrain`` at once, because no mode flit can be sent there, and a write while the link is down waits for ``link_up``. A writing end in a retry mode waits for the far end's drained flit without a time-out.

Configuration
-------------

Configuration requests and responses, and the register map, are given in the interface description (Possumhaw-D2D interface, Configuration). The link controller serves them, one at a time, and the response goes north between flits without a credit.

Receive path
------------

The receiver checks each half's CRC and header, sorts flits into one queue per class, and drains them over the north bus. A flit starts north as soon as its beats are sure to follow on consecutive cycles, before every CRC that covers it is known. For a 68-byte flit that means its second beat is in the unpacker extract register or in its queue, and its third beat is in the unpacker align register or later (registers 5 and 6 of the latency table). A flit whose last byte lies in the second half of a link flit also waits until a beat of that half has been read, so that it never starts on a beat of the first half. The unpacker extracts a half's beats before the half is decided, and a rejected half restores the partial flit and the queues' write pointers as they stood after the last accepted half. The unpacker reads only a first half whose header gives a data flit with sequence number ``E``, and a second half whose own first half was accepted. Any other half is refused at its first beat, where the header and the decision on the first half are already known, so none of its payload goes north and no flit is aborted for it. The link flit that follows a lost one arrives ahead of ``E``, so no flit starts north from it.

If a half is not accepted, every flit still missing bytes is taken with it, including a flit whose bytes so far lie only in accepted halves. Such a flit ends with ``rx_abort`` on its last beat if it has started north, and is removed from its queue otherwise. It is delivered again after the replay, starting from the partial flit saved after the last accepted half. The decision on a half travels with its last beat through registers 4 to 8, and the start rule above keeps a flit's last beat from reaching the output register ahead of the decision on every half that holds its bytes. A flit is never ended without abort before every half that holds its bytes is accepted.

The north arbiter serves the classes in turn among those with a flit ready and a north credit. A configuration response goes first at a flit boundary.

In raw mode every link flit is one 256-byte flit, aligned to ``rx_start``, and is never aborted. Once ``rx_start`` opens a link flit the next seven cycles are its beats. A beat missing among them is taken as zero data, and its half fails the CRC whatever its data.

Each class queue holds the first two beats of a 68-byte flit in its regfiles and the third beat's 4 bytes in a register store of 21 entries, because the second and third beats of one flit can complete in the same link beat while a regfile takes one write a cycle. A flit dropped at a full queue counts in ``QUEUE_DROPS`` when the half holding its last byte is accepted.

Floorplan
---------

The outline is derived from the synthesized netlist at 52% starting utilization and a height of 1.5 times the width. At four classes the netlist holds 32,087 cells of 5,054 um2, which the scan swap grows by 690 um2, and the taps, 24 memories and PHY take the rest of 9,219 um2 of fixed area. The core is then 139.21 x 208.71 um inside a die of 143.53 x 213.03 um. The floorplan script derives the figures again from each new netlist, so they follow the RTL.

.. list-table::
   :header-rows: 1

   * - Object
     - Place
     - Size
   * - PHY (``d2d_phy``)
     - centred on the south edge, pins up, on the M5 track grid, with a 4 um cell-free halo, routing blockage on M1 to M6 over it and no M8/M9 grid over it
     - 72 x 24 um, 80 um wide with its halo
   * - retry buffer, 4 x ``fakeram_256x64``
     - two high in each south corner, pins facing the PHY
     - 16.72 x 42 um each, 84 um of height
   * - class queues, 16 x ``fakeregfile_64x64``
     - two columns of four on each side, from the north I/O band down, pins facing the centre, a 6.48 um pin channel beside each outer column and a 3.24 um strip along each inner column's face, both placed at half density
     - 8.36 x 28 um each, 112 um of height a column
   * - ingress queue, 4 x ``fakeregfile_64x64``
     - north centre, beside the packer
     - 8.36 x 28 um each

The west half of the core carries bytes 0-15 of every beat and the east half bytes 16-31, on both buses, and the north pins follow the same slicing with ``tx_data`` and ``rx_data`` interleaved by byte and the control pins and ``fwd_clk`` in the centre. ``refclk``, ``rst_n`` and the test pins sit on the south edge beside the PHY, and the east and west edges carry no signal. The class columns and the retry SRAMs take 196 um of the 208.7 um core height, which leaves the north I/O band and the gaps between stacked macros (72 nm between regfiles and 144 nm between SRAMs, the M4 spacing to their wide obstructions). At fewer classes the columns are shorter and the margin grows. Each 256-bit bus must cross the core's height inside one register stage (the bus register of both directions), because the latency budget has no stage to spare. That stage has the full-cycle budget of the faster grade, 764 ps of path delay (Clocking).

Spare cells
^^^^^^^^^^^

The layout carries spare cells, so that a defect found after a release can be fixed by a change of the metal layers alone. The budget is taken from the block's own ECOs. Release 1.1 added six gates in the packer's scheduler and the link controller (run 010). Release 3.1 added 58, of which 57 in the framer and one in the packer (run 021). Of those 58, 35 rebuilt the compares of the class counts and the acknowledgement, because synthesis had merged them into a term that no net carries, and 23 made the terms that decide the wait and the idle flit. Neither ECO added a register.

.. list-table::
   :header-rows: 1

   * - Cell
     - Release 1.1
     - Release 3.1, compares
     - Release 3.1, other
     - Control set
     - Compare set
     - Count compare set
     - Cluster set
   * - ``INVx2_ASAP7_75t_R``
     - 1
     - 0
     - 3
     - 3
     - 0
     - 0
     - 1
   * - ``OR2x2_ASAP7_75t_R``
     - 1
     - 1
     - 4
     - 4
     - 1
     - 1
     - 1
   * - ``AND2x2_ASAP7_75t_R``
     - 0
     - 0
     - 7
     - 7
     - 0
     - 0
     - 1
   * - ``NAND2x2_ASAP7_75t_R``
     - 1
     - 0
     - 1
     - 1
     - 0
     - 0
     - 1
   * - ``NOR2x2_ASAP7_75t_R``
     - 0
     - 0
     - 1
     - 1
     - 0
     - 0
     - 1
   * - ``NAND3x2_ASAP7_75t_R``
     - 0
     - 0
     - 1
     - 1
     - 0
     - 0
     - 0
   * - ``NOR3x2_ASAP7_75t_R``
     - 0
     - 0
     - 1
     - 1
     - 0
     - 0
     - 0
   * - ``AO21x2_ASAP7_75t_R``
     - 1
     - 0
     - 1
     - 1
     - 0
     - 0
     - 1
   * - ``AOI21x1_ASAP7_75t_R``
     - 0
     - 0
     - 1
     - 1
     - 0
     - 0
     - 1
   * - ``OA21x2_ASAP7_75t_R``
     - 2
     - 0
     - 1
     - 2
     - 0
     - 0
     - 1
   * - ``AO22x2_ASAP7_75t_R``
     - 0
     - 0
     - 2
     - 2
     - 0
     - 0
     - 0
   * - ``XOR2x2_ASAP7_75t_R``
     - 0
     - 28
     - 0
     - 0
     - 8
     - 28
     - 0
   * - ``OR4x2_ASAP7_75t_R``
     - 0
     - 2
     - 0
     - 0
     - 2
     - 2
     - 0
   * - ``OR5x2_ASAP7_75t_R``
     - 0
     - 4
     - 0
     - 0
     - 0
     - 4
     - 0
   * - ``BUFx2_ASAP7_75t_R``
     - 0
     - 0
     - 0
     - 1
     - 0
     - 0
     - 0
   * - total
     - 6
     - 35
     - 23
     - 25
     - 11
     - 35
     - 8

The release columns count the cells of each function at any drive. The control set holds, of each kind, the larger of the two ECOs' needs outside the compares, so the control logic of either ECO fits in one island, and one buffer for the hold of a spare flop (below). The compare set is one 8-bit compare with its reduction, as release 3.1 built for the acknowledgement. The count compare set is release 3.1's 35 compares, and it stands in the framer's island, where both the compares and the registers they feed were placed. The cluster set is one gate of each kind that a small fix of control logic most often needs. Every set takes the cell of drive 2 where the kit has one among its regular-threshold cells, and AOI21 has no drive above 1. Spares are regular-threshold cells, as both ECOs' cells were, and never super-low threshold.

A fix that adds a register most likely adds a flag or a delayed copy of one. Every island therefore holds two scan flops (``SDFHx1_ASAP7_75t_R``), and the islands of the framer, the retry buffer and the receive checker hold eight, so that a fix there can register an 8-bit sequence number, acknowledgement or count.

.. list-table::
   :header-rows: 1

   * - Island
     - Unit
     - Control logic beside
     - Sets
     - Flops
     - Spare cells
   * - ``tx_ingress``
     - ``u_tx_ingress``
     - queue pointers, occupancy, bypass and ready
     - control, compare
     - 2
     - 38
   * - ``tx_packer``
     - ``u_tx_packer``
     - flit scheduler, link credits, slot and lane state
     - control, compare
     - 2
     - 38
   * - ``tx_framer``
     - ``u_tx_framer``
     - ``H1`` fields, sent counts, idle, NAK and quiet timers
     - control, count compare
     - 8
     - 68
   * - ``retry_buffer``
     - ``u_retry_buffer``
     - sequence numbers, window, replay pointer and timer
     - control, compare
     - 8
     - 44
   * - ``rx_checker``
     - ``u_rx_checker``
     - expected sequence, acknowledgement, NAK timer, half decisions
     - control, compare
     - 8
     - 44
   * - ``rx_unpacker``
     - ``u_rx_unpacker``
     - resume point, saved flit, commit and restore
     - control, compare
     - 2
     - 38
   * - ``rx_north``
     - ``u_rx_north``
     - north arbiter, north credits, ready and committed counts
     - control, compare
     - 2
     - 38
   * - ``link_ctrl``
     - ``u_link_ctrl``
     - link state, mode change, init exchange, configuration
     - control, compare
     - 2
     - 38
   * - ``class_0``
     - ``gen_class[0].gen_queue.u_rx_class_queue``
     - write, start and read pointers, third-beat store control
     - control, compare
     - 2
     - 38
   * - ``class_1``
     - ``gen_class[1].gen_queue.u_rx_class_queue``
     - the same for class 1
     - control, compare
     - 2
     - 38
   * - ``class_2``
     - ``gen_class[2].gen_queue.u_rx_class_queue``
     - the same for class 2
     - control, compare
     - 2
     - 38
   * - ``class_3``
     - ``gen_class[3].gen_queue.u_rx_class_queue``
     - the same for class 3
     - control, compare
     - 2
     - 38

The twelve islands hold 498 spare cells, 456 gates and 42 flops. Each spare has a tie-low cell of its own (``TIELOx1_ASAP7_75t_R``), which holds every input of the spare low until a fix takes it, and every island holds one tie-high cell (``TIEHIx1_ASAP7_75t_R``) as the source of a logic 1.

Beside its island, each unit has control clusters of the cluster set, each spare with its tie-low cell, spread among its control registers. These are the unit's registers of fewer than 16 bits (flags, states, counters and pointers), and wider registers are taken as data. Islands and clusters are placed after global placement, ahead of the repair. An island stands in the free rows nearest the centre of its unit's control registers. The clusters of a unit are found by a greedy cover of its control registers, and each stands in the free rows nearest the register that it is centred on, so their number follows from the placement. Every control register must lie within 13 um of the centre of a cluster of its unit, and within 60 um of its island's centre, both measured as the distance in x plus the distance in y between the cells' centres. The layout of release 4.0 holds 66 clusters, from 3 to 11 a unit (run 022).

The cost is given below for the 66 clusters of this layout, with the leakage from the kit's typical Liberty, the corner of the power figures, in the state that the tie cells hold. The spare flops are clocked from the root, ahead of every clock gate, so they draw clock power in every cycle. That figure is an estimate from the Liberty at TT, with about 0.62 fJ a cycle inside the flop with D low and 0.23 fJ a cycle to charge its clock pin of 0.48 fF at 0.7 V. The leaf wire and buffers that serve the spare flops are not counted, and they would have to cost as much again as the pins to bring the total to 0.1 mW at 1.2 GHz. Utilization is counted against the core's 29,055 um2, as the flow reports it.

.. list-table::
   :header-rows: 1

   * - Item
     - Cells
     - Area
     - Power
   * - island gates
     - 456
     - 56.57 um2
     - 80.7 nW leakage
   * - spare flops
     - 42
     - 15.31 um2
     - 11.1 nW leakage
   * - cluster gates
     - 528
     - 55.81 um2
     - 77.2 nW leakage
   * - tie-low and tie-high cells
     - 1,038
     - 45.40 um2
     - 1.7 nW leakage
   * - total
     - 2,064
     - 173.09 um2, 0.60 points of utilization
     - 170.7 nW leakage
   * - clock of the spare flops at 1.0 GHz, estimate
     - 42 clock pins
     - none
     - 36 uW
   * - clock of the spare flops at 1.2 GHz, estimate
     - 42 clock pins
     - none
     - 43 uW

The reaches are derived from the slack that a fix finds. A fix takes a spare away from the path that it changes and back, so it adds two runs of wire, each driven by a spare or by the register that it reads. The drive is taken from the cell with the slowest output among those that a run can start from. At SS the kit's regular-threshold cells of drive 2 slow by 3.2 to 3.3 ps per fF of load (``AND2x2_ASAP7_75t_R`` 3.24, ``NAND2x2_ASAP7_75t_R`` 3.22, ``OA21x2_ASAP7_75t_R`` 3.25), ``AOI21x1_ASAP7_75t_R`` by 6.45 ps per fF and the spare flop's QN by 6.85 ps per fF, the slowest, which the derivation takes. A signal wire carries 0.173 fF and 32.3 ohm per um (the platform's mean), so a run of d um costs about 1.19 d + 0.0028 d² ps, and two runs with the 5% derate cost 2.1 times that.

The repair works every path at 1.2 GHz up to its setup aim of 35 ps, so many paths keep little more than that. Two runs of 13 um cost 33 ps, which gives the cluster reach. Release 3.1's compares kept +176 ps, and two runs of 61 um cost 174 ps, so the island reach is taken as 60 um. The islands therefore serve the compare sets, the flops and fixes on paths with as much slack as those compares, and the clusters serve fixes in tight control paths. A fix whose detour costs more than its path's slack cannot be made in the metal alone at 1.2 GHz. The 1.0 GHz grade has 167 ps more slack on every path, so such a fix can be signed off at that grade only. For example, release 3.1's packer gate kept +46.8 ps at 1.2 GHz with the gate at the mean of its pins, which allows a spare up to 18 um away, and release 1.1's gate into ``u_tx_ingress.ready_q`` kept +62.0 ps at 1.0 GHz, which allows 23 um.

A spare flop used as a delayed copy launches into a register of the same clock, so its path must be checked for hold at FF. The flop's clock to QN is about 33 ps there with the derate, and the capture's hold of about 7 ps and the 8 ps of uncertainty leave about 18 ps. The tree's skew at FF is 26.4 ps in the layout of release 4.0 after the tree (run 022), so a capture register that is clocked late can take the whole margin. Where the check fails, the path takes the island's buffer (``BUFx2_ASAP7_75t_R``, about 15 ps at FF) ahead of the capture register.

Spare cells are named ``spare_ISLAND_N``, cluster spares ``spare_ISLAND_cK_N`` and their tie-low cells the same with ``_tie`` added, each on a net named with ``_low``, and an island's tie-high cell is named ``spare_ISLAND_high``, with the island's name from the table. Spare gates have their output open and are dont_touch, as are the tie cells, so that neither repair nor the clock tree uses or removes them. The clock pin of a spare flop joins the link clock's root net before the tree is built, so the tree balances the spare flops with the other registers. They stay free of dont_touch until the tree is built, because the tree builder stops at a dont_touch sink, and are dont_touch from then on, so that no repair after the tree changes their threshold voltage or drive.

The spare flops are stitched into the scan chains as the islands are placed. Each joins the chain that is then shortest, between the two rising-edge flops where its detour is shortest, with SI from the chain, its QN to the next SI and SE on ``scan_en``. Only D stays on its tie cell. A spare flop then drives a stretch of the chain, so the repair ahead of the tree may size it up, and a regular-threshold scan flop of the rising edge at any drive counts as the table's flop. The 42 spare flops and 9,470 functional flops make 9,512, so the 16 chains hold 594 or 595 flops each. A fix that takes a spare flop connects only its D and adds loads to its QN, and the chains stay as they are.

A metal-only ECO on this layout takes its spares from the cluster or island nearest to the logic that it changes. The database refuses to disconnect or destroy a dont_touch cell or net, so the ECO first clears dont_touch on each spare that it takes and on that spare's tie net. It then disconnects the spare's inputs from their tie cell, connects them and the output to the nets of the fix, and routes again only the nets that it touches. Signal wires change on M1 to M7 with the vias V1 to V6 only. Those layers also carry the supply grid's M1 and M2 rails, M5 and M6 straps and M7 stitches, so every supply net stays frozen on every layer, and V7 carries supply alone. The cells, their places, the clock tree, the pins and the M8 and M9 mesh stay, and the tie cells stay in place with their outputs open. The ECO's sign-off configuration has a ``[frozen]`` table that keeps ``ports``, ``pins``, ``pin_order``, ``outline``, ``placement``, ``base_layers`` and ``clock_tree``, with the layers M8 and M9 and the supply nets, and goals of no cell added, removed, resized or moved and of ``nets_rerouted`` no more than the nets that the fix connects to its spares.

Speed grades
------------

One layout is offered at two speed grades, named by the link clock frequency in MHz. It is built at the period of the 1.2 GHz grade and signed off at both. Function, outline, pins, layers, the PHY's figures and every limit of this specification are the same at both grades. Every count of cycles (latencies, timers, time-outs and the reset length) is also the same, so these are shorter in time at 1.2 GHz.

The functional constraints hold one table of link clock periods, and the environment variable ``SPEED_GRADE`` (1000 or 1200) selects the period of ``refclk``, from which ``lclk`` and ``fwd_clk`` are generated. A value outside the table stops the flow. Shift is the same at both grades: ``scan_clk`` runs at 100 MHz, and the shift constraints do not read the grade.

.. list-table::
   :header-rows: 1

   * - ``SPEED_GRADE``
     - Link clock period
     - Throughput per direction, 256-byte flits
     - Throughput per direction, retry-68
     - Power at the workload
   * - 1000
     - 1000 ps
     - at least 32.0 GB/s
     - 22.7 GB/s
     - at most 93.0 mW
   * - 1200
     - 833 ps
     - at least 38.4 GB/s
     - 27.2 GB/s
     - at most 96.7 mW

Throughput is measured in the testbench's workload run, and retry-68 carries 68 bytes in three cycles (North flits). The power at the workload includes fixed per-macro figures of 2.5 mW per ``fakeram_256x64``, 1.2 mW per ``fakeregfile_64x64`` and 15 mW in the PHY, 49.0 mW at four classes. The 1.0 GHz goal is that of release 2.1. The 1.2 GHz goal keeps the energy per byte from rising. Release 2.1 drew 88.8 mW at the workload (run 017), of which the design controls 39.8 mW. That share is scaled by 1.2 to 47.76 mW and the fixed 49.0 mW is added, which gives 96.76 mW, taken as 96.7 mW. The per-macro figures are taken as given at both grades, so the power and the static drop at 1.2 GHz are estimates on the same footing as at 1.0 GHz.

Threshold voltages follow one rule at both grades. Synthesis maps logic to regular, low and super-low threshold cells by their timing at SS against the faster grade's period. Flops never take the super-low threshold, and the clock tree is built of super-low-threshold buffers, which keep the insertion under its limit. After the clock tree and at global routing the repair lowers a cell's threshold ahead of sizing it up, on paths under its setup aim of 35 ps, and the recovery at global routing raises thresholds again on paths that keep more than the aim. The share of super-low-threshold cells must stay at or below 25%.

Clocking
--------

The PHY's ``lclk`` pin drives the clock mux beside it, which selects ``scan_clk`` when ``test_mode`` is high, and the tree is built from the mux output with super-low-threshold buffers and wires on M5 and above. The mux is a single AO22 cell on which each clock has one pin, and ``lclk`` is timed as a clock generated on the PHY pin from ``refclk``, so that the timers credit the common part of the tree to launch and capture alike. ``fwd_clk`` is tapped from the tree ahead of every clock gate, where its arrival at the port lies 30 ps after the mean arrival at the registers. In shift the port is data against that mean arrival, so the offset is its output hold.

Every memory port is clocked only in cycles in which it is read or written. Each regfile's write clock is gated by a write and its read clock by a read, so the two ports never share a gate. A receive-queue read of the entry that is written in the same cycle takes its beat from the north path's bypass register, so the read gate stays shut for it. The retry SRAMs have one port each and share one gate, opened by a store or a replay read. The registers are clock-gated by group: a group of 8 bits or more that loads under one condition sits behind a gate opened by that condition, or by the valid that qualifies its data, and a reset, flush or ``link_clear`` that writes the group opens its gate too. A data register behind a valid holds its last value while nothing uses it. Left on the root clock are the falling-edge receive capture, whose valid arrives with its data, the ingress input register and the north credit counters, whose load conditions come from the north pins, the class queues' start pointers and the north path's ready and committed counts, which the arbiter moves late in the cycle, and groups under 8 bits. In an idle link, where only keep-alive flits pass, the memories and nearly all gated registers stand still.

A gate latches its enable while the clock is low, so the enable must settle before the rising edge at the gate, which comes earlier than at the registers behind it by the tree below the gate. The register groups therefore take their enables from registers or from one or two levels of logic. The memory gates take the port's access itself, which is deeper: the receive-queue read gate's enable passes the north path's arbiter, start address and bypass compare, and the ingress gates' enables pass the packer's take. Their paths are timed like any other. Every gate takes ``scan_en`` as its test enable, so shift clocks every register. Each gated clock is a branch of the tree, balanced with the root's other branches, memory clock pins included.

The tree's limits are the same at both grades: insertion from the PHY's ``lclk`` pin at most 350 ps at SS in functional mode, and skew at most 80 ps over all sinks, memory clock pins included. The budgets that the tree and the paths must meet are derived below at SS, with the sign-off derates of 5% on the block's cells and nets and 10% on the delays of the memories and the PHY, whose views are typical only or the same at every corner.

Time is counted from a rising edge of ``lclk`` at the PHY pin. T is the link clock period, L the insertion from that pin to a register, and D the delay of a path inside the block, clock-to-output and setup included, with a memory's own delay counted at 1.10 instead of 1.05. Launch and capture share no clock path beyond the PHY pin on a path to or from the PHY, so the whole of L is derated there, late for a launch and early for a capture in setup, and the reverse in hold.

The transmit output registers launch at L. With d their clock-to-output and wire to the PHY pin, the PHY's 60 ps of setup at the next edge and 30 ps of uncertainty need 1.05 (L + d) within T − 90 ps. Its 30 ps of hold at the same edge and 8 ps of uncertainty need 0.95 (L + d) of at least 38 ps at both grades.

The PHY launches receive data 180 to 300 ps after an edge, which the derate widens to 162 to 330 ps. The falling-edge capture flops are clocked at T/2 + L. With s a capture flop's setup plus its wire from the PHY pin, and h its hold, the falling edge taken early must come after the latest launch, the setup uncertainty and s, at 360 ps + s. Taken late, it must come before the next edge's earliest launch less the hold uncertainty and h, at T + 154 ps − h. T/2 exceeds 360 ps by 140 ps at 1.0 GHz and by 56 ps at 1.2 GHz, so setup bounds L from below only where s exceeds that.

The capture flops hand each beat to registers and clock gates of the rising-edge pipeline half a period later. The half-cycle skew S of such a path is the late arrival of the capture flop's clock less the early arrival of the clock at the register or gate that it feeds, and the path has T/2 − 30 ps less S. The clock tree stage bounds S at 225 ps at SS and stops the run above it. The bound is set to keep 150 ps for the cones at 1.2 GHz, which allows S up to 416.5 ps less 30 ps and 1.05 times 150 ps, or 229 ps, taken down to 225 ps. It leaves the cones 153 ps at 1.2 GHz and 233 ps at 1.0 GHz, and in run 018 they take at most about 130 ps.

``fwd_clk`` is aimed at its port 30 ps after M, the mean clock arrival at the registers, and the flow takes the tap nearest that aim, with a warning but no stop when it misses by more than 30 ps. Sign-off holds every register on a port path within W of M, where W is 5% of the period or 30 ps, whichever is larger (50 ps at 1.0 GHz and 41.65 ps at 1.2 GHz). With the tap on its aim, a register that captures a north input is clocked up to 30 ps + W ahead of ``fwd_clk``, and one that drives a north output up to W − 30 ps after it. L cancels on the north ports except for the derate on the two clock branches that ``fwd_clk`` and the port register do not share, because setup compares the late arrival of one with the early arrival of the other. With F the arrival of ``fwd_clk`` at its port, R that of the register's clock and C that of the last point the two branches share, the derate adds a lead U of about 0.05 (F − C) + 0.05 (R − C). An input arrives 400 ps after ``fwd_clk``, which leaves T − 460 ps − W − U. An output must reach the pin 400 ps before the next edge, which leaves T − 400 ps − W − U.

In run 018's database after the clock tree, the path from ``rx_credit[3]`` into ``u_rx_north.credit[27]`` has ``fwd_clk`` at 400.6 ps late and the register at 307.8 ps early. Of the 92.8 ps between them, about 60.4 ps is the lead of the late arrivals and 32.4 ps the derate over both whole branches. A shared trunk of 100 ps, which is assumed here, takes 10 ps of that back and leaves U at about 22 ps. The north rows of the table take U as 22 ps.

The clock tree stage checks the port registers against ``fwd_clk`` itself at both grades, and stops the run when a register that captures a north input is clocked more than 80 ps ahead of it or one that drives a north output more than 20 ps after it. These are the figures of 1.0 GHz with the tap on its aim. The check sees neither a tap error nor the narrower window at 1.2 GHz, which are left to sign-off's check of the port registers and its setup check at each grade.

A clock gate is clocked earlier than the registers behind it by the tree below it (B), and the derate on the branches that the gate and the launching register do not share adds U as on the north ports. An enable launched on the rising edge therefore has T − 30 ps less B and U. The gate of the receive retime register takes its enable from the falling-edge capture of the PHY's valid, so it has T/2 − 30 ps less B and U, which make up most of the half-cycle skew of that path. Every other register-to-register path has T − 30 ps, less its skew and U. A hold check between rising edges compares one edge with itself and is the same at both grades. Only the hold checks that cross the falling edge, at the receive capture and the retime register behind it, change with the grade. Figures are rounded down to whole picoseconds.

.. list-table::
   :header-rows: 1

   * - Budget
     - Condition
     - 1.0 GHz (1000 ps)
     - 1.2 GHz (833 ps)
   * - PHY transmit setup
     - 1.05 (L + d) ≤ T − 90 ps
     - L + d ≤ 866 ps
     - L + d ≤ 707 ps
   * - PHY transmit hold
     - 0.95 (L + d) ≥ 38 ps
     - L + d ≥ 40 ps
     - L + d ≥ 40 ps
   * - PHY receive capture, falling edge at T/2 + L
     - early edge after 360 ps + s, late edge before T + 154 ps − h
     - 500 ps + L within 360 ps + s to 1154 ps − h
     - 416.5 ps + L within 360 ps + s to 987 ps − h
   * - insertion allowed by the receive capture
     - 0.95 L ≥ 360 ps + s − T/2, 1.05 L ≤ T/2 + 154 ps − h
     - (s − 140 ps)/0.95 to 622 ps − h
     - (s − 56 ps)/0.95 to 543 ps − h
   * - half-cycle path from the capture flops into the rising-edge pipeline
     - 1.05 D + S ≤ T/2 − 30 ps, S at its bound of 225 ps
     - D ≤ 233 ps
     - D ≤ 153 ps
   * - north input, beside 400 ps of input delay
     - 1.05 D ≤ T − 460 ps − W − U, U = 22 ps
     - D ≤ 445 ps
     - D ≤ 294 ps
   * - north output, beside 400 ps of output delay
     - 1.05 D ≤ T − 400 ps − W − U, U = 22 ps
     - D ≤ 502 ps
     - D ≤ 351 ps
   * - clock-gate enable from a rising-edge register
     - 1.05 D + B + U ≤ T − 30 ps
     - D ≤ (970 ps − B − U)/1.05
     - D ≤ (803 ps − B − U)/1.05
   * - clock-gate enable of the receive retime register
     - 1.05 D + B + U ≤ T/2 − 30 ps
     - D ≤ (470 ps − B − U)/1.05
     - D ≤ (386.5 ps − B − U)/1.05
   * - register to register, full cycle
     - 1.05 D ≤ T − 30 ps
     - D ≤ 923 ps
     - D ≤ 764 ps
   * - insertion range
     - the tightest bounds of the PHY rows
     - above 40 ps − d and (s − 140 ps)/0.95, below 866 ps − d and 622 ps − h
     - above 40 ps − d and (s − 56 ps)/0.95, below 707 ps − d and 543 ps − h

At 1.2 GHz every full-cycle figure loses 159 ps of path delay and every half-cycle figure about 80 ps. The north figures lose 151 ps, because the port-register window narrows by 8.35 ps with the period. With S at its bound the half-cycle path has the least time at both grades, and the bound is set from its cones, which are short. Of the budgets that do not depend on the tree, the north input is the tightest at both grades, because the 400 ps outside the block does not shrink with the period. It keeps 294 ps at 1.2 GHz, 57 ps less than the north output. An enable from a rising-edge register keeps more than that as long as B + U stays under 494 ps, which the insertion limit of 350 ps ensures.

In this tree the enable of the receive retime gate binds at 1.2 GHz. The clock tree stage at 1.2 GHz measures the largest half-cycle skew, 143.0 ps, on that path from ``u_rx_phy_if.capture_valid`` to the gate ``u_rx_phy_if.u_data_gate``, which sits high in the tree. That leaves the enable 231 ps at 1.2 GHz and 311 ps at 1.0 GHz, against 294 ps and 445 ps for the north input. In run 018 the path had +89.9 ps of setup slack at global routing.

Of the insertion bounds, the receive capture hold binds at both grades. At 1.2 GHz it allows 543 ps − h, which is 193 ps − h above the limit of 350 ps (272 ps − h at 1.0 GHz). The transmit setup allows 707 ps − d, and binds first only if d exceeds h by more than 164 ps. As long as d stays under 357 ps and h under 193 ps, the limit of 350 ps therefore remains the bound on the tree at both grades.

The insertion limit applies to the tree as ``lclk`` drives it. In shift the same tree is driven from the ``scan_clk`` port through the mux, and no path to or from the PHY is timed at the link rate, so the derivation above does not apply. The test clock's insertion from ``scan_clk`` is reported with the functional figures but has no limit of its own. Shift is bounded by the test-pin budget at 100 MHz at both grades, and the skew limit holds in both modes.

The first routed layout gave 325.7 ps of insertion at SS in functional mode and 342.2 ps in shift, with 33.1 ps of skew at SS and 22.4 ps at FF, measured by the project's clock-tree check on the extracted layout. The register mean arrival at SS was 310.4 ps against 328.7 ps at the ``fwd_clk`` driver.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps that reach the memories' M4 supply pins and the PHY's M5 pins (two M6 straps per net across each PHY supply pin), M7 stitches every 4 um, and an M8/M9 mesh of 1.6 um straps at an 8 um pitch with an opening over the PHY, its first pair of M8 straps 1 um above the opening. The macros and the PHY draw 49.0 mW at four classes (2.5 mW per ``fakeram_256x64``, 1.2 mW per ``fakeregfile_64x64`` and 15 mW in the PHY), about 1.7 W/mm2 over the core before the logic, at both speed grades. The static drop is computed from VDD and VSS bumps on M9 at a 40 um pitch per rail, each bump a 16 um pad fed at points 4 um apart on its straps. Both rails share each bump row, and the first row abuts the PHY opening along the whole of the PHY's face, because the PHY draws a third of the macro power from the straps above it. A drop that grows with current density and with the square of the bump pitch was expected at about 1.9% per rail. Sign-off measured 1.08% on VDD at the PHY and 1.20% on VSS at a class-queue regfile at 1.0 GHz (sign-off run 006 on the layout of run 005). The drop at 1.2 GHz rests on the same per-macro figures and is an estimate on the same footing (Speed grades). Signals stay on M1 to M7, and M8 and M9 carry supply only.

Resets
------

``rst_n`` is asynchronous and active low, and is synchronized to ``lclk`` for both assertion and release. The ports close one cycle before the logic enters reset and open one cycle after it leaves, so that no port takes a transfer while the logic behind it is in reset, and every port signal changes only on ``lclk`` edges. The timing at the ports and the minimum length of 8 ``lclk`` cycles are given in the interface description (Possumhaw-D2D interface, Reset at the ports). A reset clears every control register but the one that retimes ``link_up``, which follows the PHY pin through the reset so that the link controller never reads a fall of ``link_up`` as the reset ends. Data registers that load only with a valid beat are not cleared, and none is read before it is loaded. It sets the mode to retry-256, leaves no north credit, and asserts ``retrain`` as described under Link state. Memory contents are not cleared. A memory entry is read before it is written only for the last beats of a flit that is aborted after a rejected half, whose data the protocol layer discards.

Latency
-------

Latency is counted in link clock cycles, from the cycle in which the beat holding a flit's last byte is presented at the adapter's input pins to the cycle in which the beat holding that byte is presented at its output pins. Without contention in the retry modes it is at most 9 cycles from the north pins to the PHY pins, and at most 10 cycles from the PHY pins to the north pins, at both speed grades. Contention includes a link flit already started or queued ahead, a replay and a full window.

.. list-table::
   :header-rows: 1

   * - Register
     - Transmit
     - Receive
   * - 1
     - input register (north)
     - capture on the falling edge, retimed to the rising edge (south)
   * - 2
     - ingress queue bypass
     - CRC partial sums, header decode
   * - 3
     - packer align
     - CRC compare, sequence check
   * - 4
     - bus register
     - bus register
   * - 5
     - framer partial CRC
     - unpacker align
   * - 6
     - framer insert
     - unpacker extract
   * - 7
     - output register (south)
     - queue bypass
   * - 8
     -
     - output register (north)

Transmit latency by position
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The figures below were measured in a unit simulation of the transmit units (``tx_ingress`` to ``tx_phy_if``) in retry mode without contention, before the units were joined at the top. The top-level testbench measures them again at the pins. Each is the worst case over the flits of that kind, counted from the cycle in which the north beat holding the flit's last byte is presented to the cycle in which the link beat holding that byte is presented to the PHY.

.. list-table::
   :header-rows: 1

   * - Flit and position
     - Flits measured
     - Latency (cycles)
     - Limit
   * - lone 256-byte, retry-256, through the bypass
     - 100
     - 7
     - 9
   * - back-to-back 256-byte, retry-256
     - 300
     - 7
     - 9
   * - lone 68-byte, retry-68
     - 400
     - 7
     - 9
   * - back-to-back 68-byte, worst payload offset (94)
     - 6,683
     - 7
     - 9
   * - 68-byte straddling a half
     - 4,212
     - 7
     - 9
   * - 68-byte straddling a link flit
     - 1,997
     - 7
     - 9
   * - 256-byte through the ingress queue
     - 40
     - 9
     - 9
   * - 68-byte through the ingress queue
     - 40
     - 9
     - 9

A 68-byte flit is placed in the link beat that is formed while its first beat is in the packer's input register, and a link beat takes at most 32 payload bytes while the north beats bring 32, 32 and 4. The beat holding byte 67 is therefore formed in the same cycle as the flit's third beat reaches the packer, at every payload offset, and the flit leaves as a 256-byte flit does. The worst case is the path through the ingress queue, because the beat is written into the queue one cycle and read from it the next instead of passing the bypass register.

Back-to-back 68-byte flits start at the first payload byte of a beat (payload offsets 0, 30, 62, 94, 124, 154, 186 and 218 of the link flit). When a flit ends inside a beat, the next flit's first beat is still in the north input register, so the rest of that beat is padded. A flit starts inside a beat only after a stall, directly behind the tail of the flit before it.

Receive latency by flit position
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The receive latency of a flit depends on where its last byte lies in the link flit. The figures below were measured in a unit simulation of the receive units, before they were joined at the top, from the PHY pins to the north pins, with each flit alone on the north bus and north credits available. The 68-byte figures cover 64 placements, a flit starting at every beat behind 0 to 7 dropped flits, which moves its start through the lanes of the beat.

.. list-table::
   :header-rows: 1

   * - Flit
     - Position of the last byte
     - Latency (cycles)
     - Limit
   * - 256-byte, retry-256
     - beat 7
     - 8
     - 10
   * - 68-byte, best offset
     - beat 3 or 7, the flit starting at lane 0 of beat 1 or 5
     - 8
     - 10
   * - 68-byte, worst offset
     - beat 0 or 4
     - 10
     - 10
   * - 68-byte, last byte opening a half
     - beat 4 of the same link flit
     - 10
     - 10
   * - 68-byte, straddling a link flit
     - beat 0 of the next link flit
     - 10
     - 10
   * - 68-byte, straddling a link flit
     - beat 1 of the next link flit
     - 9
     - 10

A flit whose last byte lies in the first beat of a half is the worst case, because it cannot end without abort until the CRC of that half is known, and the last beat of the half reaches the extract register (register 6) three cycles after the flit's own last byte. In raw mode the first flit after the link becomes active takes 15 cycles, because it is held until it is known not to be an init flit. Raw mode has no latency limit.

The top-level testbench measures the worst case at the pins as 9 cycles transmit and 10 cycles receive, both at the specification's limits with no margin.

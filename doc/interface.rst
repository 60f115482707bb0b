Possumhaw-D2D interface
=======================

``d2d_adapter`` has a north interface to the protocol layer, a south interface for clock, reset and test, and the PHY hard macro inside its outline against the south edge. Every north signal is synchronous to the link clock ``lclk`` and is timed against the forwarded clock ``fwd_clk``. The link protocol behind these ports is given in the specification (Possumhaw-D2D specification).

Ports
-----

``NUM_CLASSES`` is a parameter from 2 to 4, set to 4.

.. list-table:: North edge
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``tx_valid``
     - in
     - 1
     - a transmit beat or configuration request is offered
   * - ``tx_ready``
     - out
     - 1
     - a data beat is taken when ``tx_valid`` and ``tx_ready`` are high and ``tx_cfg`` is low
   * - ``tx_data``
     - in
     - 256
     - transmit beat
   * - ``tx_cfg``
     - in
     - 1
     - the beat is a configuration request
   * - ``tx_cfg_ready``
     - out
     - 1
     - a configuration request is taken when ``tx_valid``, ``tx_cfg`` and ``tx_cfg_ready`` are high
   * - ``tx_credit``
     - out
     - ``NUM_CLASSES``
     - one link credit passed to the protocol layer, per class and cycle
   * - ``credit_reset``
     - out
     - 1
     - one-cycle pulse: the protocol layer clears every link credit it holds
   * - ``rx_valid``
     - out
     - 1
     - receive beat valid
   * - ``rx_data``
     - out
     - 256
     - receive beat
   * - ``rx_class``
     - out
     - 2
     - class of the flit, on every beat
   * - ``rx_last``
     - out
     - 1
     - last beat of a flit or configuration response
   * - ``rx_abort``
     - out
     - 1
     - with ``rx_last``: discard the whole flit
   * - ``rx_cfg``
     - out
     - 1
     - the beat is a configuration response
   * - ``rx_credit``
     - in
     - ``NUM_CLASSES``
     - one north flit credit returned, per class and cycle
   * - ``fwd_clk``
     - out
     - 1
     - the link clock forwarded to the protocol layer

.. list-table:: South edge
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``refclk``
     - in
     - 1
     - PHY reference clock, 1.0 GHz or 1.2 GHz by speed grade (Possumhaw-D2D specification, Speed grades)
   * - ``rst_n``
     - in
     - 1
     - block reset, asynchronous, active low
   * - ``scan_clk``
     - in
     - 1
     - scan shift clock, 100 MHz
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - selects ``scan_clk`` for the whole tree
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

East and west edges carry no signals.

PHY pins
--------

The PHY (``d2d_phy``) is a 72 x 24 um hard macro with every pin on its north face on M5. Its PLL is modelled as a zero-delay arc from ``refclk`` to ``lclk``, so every pin below is timed against ``lclk`` at the PHY. The same figures hold at every corner.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Width
     - Timing against ``lclk``
   * - ``refclk``
     - in
     - 1
     - reference clock
   * - ``lclk``
     - out
     - 1
     - link clock
   * - ``tx_data``
     - in
     - 256
     - setup 60 ps, hold 30 ps
   * - ``tx_valid``
     - in
     - 1
     - setup 60 ps, hold 30 ps
   * - ``tx_start``
     - in
     - 1
     - setup 60 ps, hold 30 ps
   * - ``retrain``
     - in
     - 1
     - setup 60 ps, hold 30 ps
   * - ``rx_data``
     - out
     - 256
     - launched 180 to 300 ps after the rising edge
   * - ``rx_valid``
     - out
     - 1
     - launched 180 to 300 ps after the rising edge
   * - ``rx_start``
     - out
     - 1
     - launched 180 to 300 ps after the rising edge
   * - ``link_up``
     - out
     - 1
     - launched 180 to 300 ps after the rising edge

A link flit crosses the PHY as eight beats on consecutive cycles with ``tx_valid`` (or ``rx_valid``) high on each and ``tx_start`` (or ``rx_start``) high on the first. ``retrain`` asks the PHY to train the link again, and ``link_up`` falls at both ends while it does so. ``tx_data`` has no defined value while ``tx_valid`` is low.

Transmit
--------

A flit's beats are offered on consecutive cycles, 8 beats for a 256-byte flit and 3 for a 68-byte flit in retry-68. ``tx_ready`` is high at a flit boundary only when the adapter has room for the whole flit, and once the first beat of a flit is taken it stays high until the last. It is low while a mode change is pending and while the ports are closed by reset. In the retry modes the protocol layer offers a flit only while it holds a link credit for the flit's class.

A configuration request is one beat between flits. It is taken whatever ``tx_ready`` is, so that a request can reach the adapter while data is held back. ``tx_cfg_ready`` is low from the cycle after a request is taken until its response has been sent, so one request is outstanding at a time. A beat with ``tx_cfg`` high inside a flit is a protocol error of the protocol layer and has no defined effect.

``tx_credit[c]`` is a one-cycle pulse worth one flit of class ``c``, and several classes may pulse in one cycle. ``credit_reset`` is a one-cycle pulse at the start of every init exchange. No ``tx_credit`` pulse comes in the same cycle as ``credit_reset``. Credits passed after ``credit_reset`` belong to the new exchange.

Receive
-------

A flit is sent north as consecutive beats with ``rx_valid`` high, ``rx_class`` constant and ``rx_last`` on the last beat. ``rx_data`` has no defined value while ``rx_valid`` is low. Its register is loaded only with a beat, so it mostly holds the last beat sent, but the beats in flight when the ports close for a reset are loaded too. ``rx_abort`` is high only together with ``rx_last``, and then the protocol layer discards the whole flit, which will be delivered again. Each flit is delivered exactly once without abort, whole and in order within its class. Flits of different classes are in no fixed order.

The adapter sends a flit of class ``c`` north only while it holds a north credit for ``c``. Each ``rx_credit[c]`` pulse adds one such credit, and starting a flit spends one. The adapter holds no north credit after reset, and at most 255 credits per class. A pulse that finds its class holding 255 credits is ignored, unless a flit of that class starts in the same cycle, so the protocol layer must not return more than 255 credits of a class ahead of the flits it receives. A credit returned in cycle ``t`` counts from cycle ``t + 1``. A flit that waits only for that credit starts north in cycle ``t + 3``, when the receive bus is free. An aborted flit spends its credit like any other, and the protocol layer returns it once it has discarded the flit. A pulse in the cycle in which a flit of that class starts is counted, so the two cancel.

A configuration response is one beat with ``rx_valid``, ``rx_cfg`` and ``rx_last`` high, ``rx_class`` 0 and ``rx_abort`` low. It needs no credit. When the receive bus is idle it is presented at most 6 cycles after the request is taken, and otherwise at the first flit boundary after that, after any flit that has already started and before any flit that has not.

Configuration
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Request
     - Response
   * - 0
     - 1 write, 0 read
     - copied from the request
   * - 15:8
     - register address
     - copied from the request
   * - 16
     - reserved
     - error: unknown address, read-only register, or illegal mode
   * - 63:32
     - write data
     - register value after the access (0 for an unknown address)
   * - 255:64, and bits 7:1 and 31:17
     - reserved
     - 0

A refused write changes nothing.

Registers
^^^^^^^^^

Registers are 32 bits wide. Counters are 16 bits in bits 15:0, saturate at 16'hFFFF, and are cleared by a write of any value.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 8'h00
     - ``ID``
     - read
     - 32'hD2D0_0000 plus ``NUM_CLASSES``
   * - 8'h01
     - ``MODE``
     - read, write
     - bits 1:0 the mode in effect or being changed to, whether written here, requested by the far end or taken in the exchange (reset 1, retry-256)
   * - 8'h02
     - ``STATUS``
     - read
     - bits 1:0 current mode, 2 active (the transmitter's state, Possumhaw-D2D specification, Init exchange), 3 init, 4 mode change pending, 5 mismatch, 6 ``link_up``, 7 ``retrain``
   * - 8'h03
     - ``CRC_ERRORS``
     - read, write clears
     - halves that failed their CRC
   * - 8'h04
     - ``SEQ_ERRORS``
     - read, write clears
     - first halves with a sequence number ahead of the expected one
   * - 8'h05
     - ``REPLAYS``
     - read, write clears
     - replays started, by each NAK that leaves a flit to replay, one that restarts a replay included, and by each expiry of the replay timer
   * - 8'h06
     - ``RESTARTS``
     - read, write clears
     - far-end restarts seen while active
   * - 8'h07
     - ``QUEUE_DROPS``
     - read, write clears
     - flits dropped at a full class queue or for an unknown class, and one count for each change of north flit size that finds data flits in the transmit path, the retry buffer included
   * - 8'h08
     - ``FAR_INFO``
     - read
     - from the last init flit received: bits 1:0 mode, 4:2 class count, 8 valid

A write that clears a counter in the cycle of an event leaves the count at 1.

Reset at the ports
------------------

``rst_n`` is synchronized to ``lclk`` for both assertion and release. The ports close on the third ``lclk`` edge after ``rst_n`` falls, and the logic enters reset on the fourth. While the ports are closed ``tx_ready``, ``tx_cfg_ready``, ``rx_valid`` and the PHY's ``tx_valid`` are low, ``tx_credit`` and ``credit_reset`` are low, and ``rx_credit`` is ignored. A transfer is taken on an edge only if the port was open before that edge. A flit cut by reset at a north port is lost. The PHY sees ``tx_valid`` fall inside a link flit cut by reset. That flit is lost in the retry modes, and in raw mode a far end of this design delivers it north with its missing beats as zero. The minimum reset length is 8 ``lclk`` cycles with ``refclk`` running. The ports open on the fourth ``lclk`` edge after ``rst_n`` rises, and a beat can be taken on the first edge at which ``tx_ready`` or ``tx_cfg_ready`` is high.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a configuration request while flits stream in either direction
     - the request is taken between flits on ``tx_cfg_ready``, and its response goes north at the next flit boundary ahead of flits not yet started
   * - a north credit returned in the cycle a flit of its class starts
     - both count, so the credit total is unchanged
   * - ``credit_reset`` and a credit of the old exchange
     - no credit pulse is sent in the cycle of ``credit_reset``, and none of the old exchange after it
   * - an acknowledgement and a NAK in one ``H1``
     - the acknowledgement frees its flits first, then the replay starts from the flit after it
   * - a NAK during a replay
     - the link flit in progress is finished, then the replay restarts from the flit after the NAK's acknowledgement
   * - an acknowledgement that covers flits being replayed
     - the link flit in progress is finished, and no freed flit is sent again
   * - a write and a read of one queue entry in one cycle
     - never happens: a beat that is read in the cycle it arrives takes the bypass
   * - a ``MODE`` write of a new mode and a far-end mode flit, taken in the same cycle
     - the write wins, as it does in either order. ``MODE`` reads the written mode, and this end sends mode flits and retrains as the writing end
   * - a ``MODE`` write of a new mode and an init flit whose mode this end would adopt, taken in the same cycle
     - the write wins and the adoption is suppressed, so the mode in effect stays and the mismatch bit of ``STATUS`` is set. The bit is cleared by the next init flit taken in init or by the rise of ``link_up``, and the write asserts ``retrain`` at once as any write in init does. A write taken before the init flit has set the requested bit by the time the flit is judged, and a write taken after it replaces the adopted mode, so neither order sets the mismatch bit
   * - a flit cut by reset
     - no transfer is taken on the edge at which the port closes, and the cut flit is lost or delivered as given under Reset at the ports

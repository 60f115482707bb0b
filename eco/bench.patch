diff --git a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -18,7 +18,7 @@
    * - ``d2d_link_pkg.sv``
      - link flit format, CRC-16, protocol flits, the scoreboard and the channel
    * - ``d2d_far_end_pkg.sv``
-     - the far-end adapter: framing, retry, credits, idle, init and mode flits, raw mode, and checks on every flit the adapter sends
+     - the far-end adapter: framing, retry, credits, idle, init and mode flits, raw mode, checks on every flit the adapter sends, and the halves that the adapter cannot accept
    * - ``d2d_north_pkg.sv``
      - the protocol layer: flits on ``tx_valid``/``tx_ready`` under link credits, configuration requests, north credits, and checks on the receive bus
    * - ``d2d_tb.sv``
@@ -31,12 +31,14 @@
 
 ``refclk`` runs at ``+period_ns`` (1.0 ns when it is absent). Each cycle the bench acts once, three quarters of a period after the rising edge: it reads the north outputs and the PHY transmit pins, steps both models, and drives the north inputs and the PHY receive pins for the next edge. The north outputs are also sampled just after the edge and just before the next one. Any change between edges fails the run, and the message names every port that changed with its old and new values in binary, unknown bits included.
 
-``rst_n`` is active low. A run starts with ``rst_n`` low, or for ``+test=reset`` with the adapter in an arbitrary state and a reset of exactly 8 cycles. The bench judges nothing before the ports first close, which is on the third edge after ``rst_n`` first falls, because until then the outputs follow the start values of the adapter's flops. This holds for the edge checks too. It then expects the ports closed from the third edge after ``rst_n`` falls to the third edge after it rises, and ``tx_cfg_ready`` high on the fourth.
+``rst_n`` is active low. A run starts with ``rst_n`` low, or for ``+test=reset`` with the adapter in an arbitrary state and a reset of exactly 8 cycles. The bench judges nothing before the ports first close, which is on the third edge after ``rst_n`` first falls, because until then the outputs follow the start values of the adapter's flops. This holds for the edge checks too. The PHY transmit pins are read one edge late, so the beat read on that edge was presented before the ports closed. The link monitors skip it, because it can carry start values with ``tx_valid`` and ``tx_start`` high. It then expects the ports closed from the third edge after ``rst_n`` falls to the third edge after it rises, and ``tx_cfg_ready`` high on the fourth.
 
 ``retrain`` from either end takes ``link_up`` low at both ends for 24 cycles, and ``link_up`` rises once neither end asserts ``retrain``. The PHY model acts on ``retrain`` in the next cycle, or after a set number of cycles in the phases that need a slower PHY. Each channel can also delay link flits by a set number of cycles, which keeps several init flits in flight. A new delay takes effect at the next fall of ``link_up``, which empties the channels.
 
 Scoreboards hold the protocol flits that each side offered, per class and in order. A flit must arrive whole, once and in order within its class. A flit ended with ``rx_abort`` is expected again, and its north credit is returned once it is discarded.
 
+The far end follows the adapter's receiver through the specification's Retry rules. A half of a data flit that the adapter cannot accept is one that was corrupted or dropped on the channel, a second half whose first half was not accepted, or a half of a flit whose sequence number is not the expected one. Duplicates of a replay are left out. For each such half the far end records the protocol flits with bytes in it, from the cycle the half reaches the PHY pins until the next accepted first half reaches them. In ``latency``, ``stream68`` and ``errors`` every copy of such a flit that starts north inside that window must end with ``rx_abort``, and every other copy must end without it. The run prints the link flits corrupted and dropped toward the adapter, the rejected halves, the copies started from them and the aborted copies. ``latency`` and ``stream68`` inject no link error, so no half is rejected there and no copy may end with ``rx_abort``.
+
 Entering init discards the flits in the retry buffer, framer and packer and keeps those in the ingress queue. The adapter's transmitter keeps one order across classes, so the bench records the order in which north flits are taken and follows the PHY transmit pins beat by beat to know the last flit that has started on the link. At each init entry of the adapter (seen at its first init flit of a new exchange number) the flits that may be lost are those started on the link and the next ones in take order that the packer and framer can hold. That is one flit in retry-256 and raw, and three in retry-68, where the five registers from the packer's input register to the framer insert stage hold up to five link beats of 68-byte flits. Every later flit must arrive after the exchange. A reset of the adapter may lose every flit in flight. The far end's own flits are all in its retry buffer or packer, so its restarts may lose all of them. Flits that a run drops on purpose (raw overflow, a change of north flit size) are allowed by that run.
 
 Latency is measured as the specification's Latency section defines it. Transmit latency runs from the cycle the north beat with a flit's last byte is presented to the cycle the PHY transmit beat with that byte is presented. Receive latency runs from the PHY receive beat to the north beat. A sample is left out as contended when its link flit follows another link flit back to back that was an idle, init, mode or replayed flit or was itself contended, when its first copy on the link was corrupted, or when its north flit follows another flit or a configuration response back to back.
@@ -54,17 +56,17 @@
    * - ``workload``
      - retry-256 at full rate both ways, 210 flits each way, then a configuration response ahead of the stream. Prints ``tx_gbps`` (new data link flits at the PHY transmit pins) and ``rx_gbps`` (flits at the north receive pins) over the stream less 20 flits at each end, and ``stream_start_ns`` and ``stream_end_ns`` for the power window.
    * - ``latency``
-     - lone and back-to-back 256-byte and 68-byte flits in both directions, 68-byte receive flits placed at every start beat with runs of one to four, transmit trains at gaps of 0 to 7 cycles, and lone flits against a streaming far end. Prints ``tx_latency_cycles`` and ``rx_latency_cycles`` and fails above 9 or 10.
+     - lone and back-to-back 256-byte and 68-byte flits in both directions, 68-byte receive flits placed at every start beat with runs of one to four, transmit trains at gaps of 0 to 7 cycles, and lone flits against a streaming far end. Prints ``tx_latency_cycles`` and ``rx_latency_cycles`` and fails above 9 or 10. Ends with the abort check described under Operation.
    * - ``stream68``
-     - retry-68 at full north rate both ways, then with pads inside link flits, then with gaps of one to five cycles between the far end's link flits, so that flits straddling two link flits arrive with a pause inside them. Last, a flit from beat 6 whose next link flit is held back for 40 cycles. Prints ``stream68_tx_gbps`` and ``stream68_rx_gbps`` and fails above the ceiling of 68 bytes in three cycles.
+     - retry-68 at full north rate both ways, then with pads inside link flits, then with gaps of one to five cycles between the far end's link flits, so that flits straddling two link flits arrive with a pause inside them. Last, a flit from beat 6 whose next link flit is held back for 40 cycles. Prints ``stream68_tx_gbps`` and ``stream68_rx_gbps`` and fails above the ceiling of 68 bytes in three cycles. Ends with the abort check described under Operation.
    * - ``errors``
-     - CRC errors in first halves only and second halves only in retry-68, with 68-byte flits wholly in a second half. Three placed link flits with one half corrupted: a flit from beat 2 that has started north when its second half fails, a flit from beat 3 straddling into a second half that holds a whole flit, with the first half failing, and a whole flit in a first half ahead of a failing second half. Transmit errors in retry-68, so that a replay holds a straddling flit back and the flit behind it starts inside a beat. A flit lost three times while the far end's NAKs are lost, so that the window fills to exactly 32 across the sequence wrap at 255 and the replay timer acts. First-half, second-half and repeated errors on transmitted flits. Corrupted idle flits and a corrupted replayed flit. Lost acknowledgements, a lost NAK from each end, and the replay timer on a lost last flit. A replay by the timer after the adapter has delivered a far-end flit of the class that the first copy reported, with the far end's acknowledgement held back, checked for the acknowledgement and count current at the replay. Checks ``CRC_ERRORS``, ``SEQ_ERRORS`` and ``REPLAYS`` against the far end's own count.
+     - CRC errors in first halves only and second halves only in retry-68, with 68-byte flits wholly in a second half. Three placed link flits with one half corrupted: a flit from beat 2 that has started north when its second half fails, a flit from beat 3 straddling into a second half that holds a whole flit, with the first half failing, and a whole flit in a first half ahead of a failing second half. Transmit errors in retry-68, so that a replay holds a straddling flit back and the flit behind it starts inside a beat. A flit lost three times while the far end's NAKs are lost, so that the window fills to exactly 32 across the sequence wrap at 255 and the replay timer acts. First-half, second-half and repeated errors on transmitted flits. Corrupted idle flits and a corrupted replayed flit. Lost acknowledgements, a lost NAK from each end, and the replay timer on a lost last flit. A replay by the timer after the adapter has delivered a far-end flit of the class that the first copy reported, with the far end's acknowledgement held back, checked for the acknowledgement and count current at the replay. Checks ``CRC_ERRORS``, ``SEQ_ERRORS`` and ``REPLAYS`` against the far end's own count, and ends with the abort check described under Operation.
    * - ``credits``
      - north credits of one class withheld while every class streams, in retry-256 and retry-68. The far end holding one class, so that its link credits run out while the others flow. Every class with flits queued and its north credits withheld, then released together, after which the first three rounds of flits north must take the classes in turn. A class queue held full across a retrain, and a class withheld for good across a far-end reset until the exchange time-out has retrained once. Raw overflow of one class queue, dropped and counted. Flits of an unknown class, dropped and counted, run only when ``NUM_CLASSES`` is below 4, since the 2-bit class field has no unknown value at 4.
    * - ``config``
      - every register read and written, refused writes, unknown addresses, counters that count and clear, requests against flits streaming both ways, ``STATUS`` with the link down, and a mode write that waits for ``link_up`` and is then taken by the far end through the requested bit.
    * - ``modes``
-     - all six changes between raw, retry-256 and retry-68, written at the adapter or at the far end, with traffic in flight and, for retry-256 to retry-68, the order of ``retrain`` and the far end's drained flit and the loss of flits checked, a discard of held flits at a change of north flit size, and a change with both ends still holding flits. A write during a replay by the adapter, whose first mode flit must start while replayed flits are still to follow it, and a write with the window full (32 flits outstanding while the far end receives nothing), whose first mode flit must start with the window still full. A class-count mismatch (the far end advertises ``NUM_CLASSES`` less one) and a mode mismatch held in init and reported, with no ``retrain`` for 4296 cycles. A mode write in init.
+     - all six changes between raw, retry-256 and retry-68, written at the adapter or at the far end, with traffic in flight and, for retry-256 to retry-68, the order of ``retrain`` and the far end's drained flit and the loss of flits checked, a discard of held flits at a change of north flit size, and a change with both ends still holding flits. A write during a replay by the adapter, whose first mode flit must start while replayed flits are still to follow it, and a write with the window full (32 flits outstanding while the far end receives nothing), whose first mode flit must start with the window still full. A class-count mismatch (the far end advertises ``NUM_CLASSES`` less one) and a mode mismatch held in init and reported, with no ``retrain`` for 4296 cycles. A mode write in init. Last, the two link-down sweeps described under Flits queued at a link-down.
    * - ``link``
      - ``link_up`` down and up in mid-traffic, a far-end restart seen only from its init flits (``RESTARTS``), a far-end restart with retrain, eight far-end restarts seen from init flits alone while the adapter streams retry-256 flits, one in each beat of its link flit in progress (every link flit at the PHY pins must be whole), in-flight init flits with and without the complete bit, an exchange with init flits delayed 40 cycles each way, corrupted idle flits carrying a credit count in both directions, a dropped idle flit with the last count in each direction repaired by the keep-alive, and an exchange that never completes (``retrain`` after 4096 cycles, init flits every 16 cycles).
    * - ``exchange``
@@ -87,6 +89,24 @@
 
 The bench's own margins are the 48 cycles above, the NAK limit of 43 cycles (10 to detect the error, 16 of waiting, 8 for a link flit in progress and 9 to the PHY pins), 24 cycles of late NAK repeat, a timer replay within 240 to 296 cycles, and a time-out ``retrain`` within 4096 to 4136 cycles.
 
+Flits queued at a link-down
+---------------------------
+
+By the specification's Link state section nothing is sent after the link flit in progress once ``link_up`` falls, so a flit that the link controller has queued behind it must not start. Two sweeps in ``modes`` test this against the late-beat rule of Checks in every run, each placing the fall of ``link_up`` at every offset from 3 cycles before the first beat at the PHY pins of the flit in progress to 3 cycles after its last beat (offsets -3 to 10).
+
+.. list-table::
+   :header-rows: 1
+   :widths: 22 78
+
+   * - Queued flit
+     - How the case is made
+   * - drained mode flit behind an idle flit
+     - A write of the other retry mode while the far end holds back the acknowledgement of the adapter's last data flit. The far end drains at once, and its acknowledgement then lets the adapter drain, so that the adapter's drained mode flit and ``retrain`` come together. A class 0 flit released north just after the first mode flit changes a credit count, and the idle flits that report it put one idle flit in progress when the drained flit falls due. For offsets up to 3 the PHY acts on ``retrain`` after 0 to 2 cycles, and the place of the idle flit against ``retrain`` varies with the release of the class 0 flit. For offsets from 4 the PHY's lag is chosen once the idle flit is at the pins.
+   * - init flit in answer behind a data flit
+     - A lone retry-256 data flit, and an init flit of the current exchange with the complete bit clear from the far end, timed so that the adapter's answer falls due 2 cycles after the data flit has started. The delays of both to the PHY pins are measured on a quiet link first, and ``link_up`` is then taken down at each offset.
+
+Each sweep prints its link-downs by offset and the offsets after which a beat came late, and fails when an offset has no link-down that found the flit waiting. The drained flit sweep tries each offset up to 3 at most 24 times and each later offset 3 times, and the answer sweep tries each offset 3 times. The flit counts as waiting when the packer's pending mode or init request stays asserted for two cycles or more. A probe bound into ``tx_packer`` reads the two requests for this set-up check only. A netlist has no ``tx_packer`` instance, so in a netlist simulation the probe is absent, every link-down counts at its offset and the summary says that the waiting flit was not confirmed. In init the adapter sends nothing but init flits, 16 cycles apart, so no init flit is ever queued behind another flit there, and the sweeps cover the two cases above only.
+
 Protocol-model items
 --------------------
 
@@ -153,6 +173,9 @@
    * - 19
      - ``credits``
      - class queue held across a retrain: 300 cycles into init the exchange has not completed and the adapter's received bit is clear, all ten queued flits are delivered north once credits return, the first init flit with the received bit starts at least 10 cycles after the last of them, and the final init flit carries the received bit (checked in every run)
+   * - 20
+     - ``latency``, ``stream68``
+     - 68-byte flits received at every start beat and straddling link flits, with no link error: no flit ends with ``rx_abort``, by the abort check under Operation
 
 Design review
 -------------
@@ -185,7 +208,7 @@
    * - R11
      - ``latency``: lone flits against a streaming far end
    * - R12
-     - ``workload``: the north bus after a configuration response ahead of the stream
+     - ``workload``: the north bus after a configuration response ahead of the stream, and ``errors``: every copy started north from a rejected half ends with ``rx_abort``
    * - S1
      - ``link``: a corrupted idle flit carrying a class 1 count, in both directions
    * - S2
@@ -202,7 +225,7 @@
 Not covered
 -----------
 
-A clearing write in the same cycle as a counter event, counter saturation, scan, and the class counts 2 and 3 are not exercised, and at four classes no flit of an unknown class can be sent. The window test loses one flit and relies on the far end's own traffic for a changing acknowledgement, without a wrap of the far end's sequence during the stall. In the receive direction every flit in flight at an init entry of the adapter may be lost, so a flit that the adapter had already accepted and then failed to deliver north is not caught. The packer and framer allowance at an init entry is a bound from the register list, since the bench cannot see which flits they hold. In every run the adapter completed its exchange before the far end, so the case in which it completes on an init flit with the complete bit set, and must send no init flit, is checked but has not occurred. The NAK limit counts pipeline stages that the specification lists but does not time at the pins. A link flit cut short by ``link_up`` falling is not caught, because the bench's channel drops what is in flight when the link goes down. Receive 68-byte latency is measured at all offsets the far end places, while transmit offsets are those the adapter's packer chooses. The bound on the first mode flit after a write is not exercised with an init flit in answer due, and the runs do not reach its worst case of 11 cycles, which needs the response at its earliest and a link flit started one cycle before the mode flit could start.
+A clearing write in the same cycle as a counter event, counter saturation, scan, and the class counts 2 and 3 are not exercised, and at four classes no flit of an unknown class can be sent. The window test loses one flit and relies on the far end's own traffic for a changing acknowledgement, without a wrap of the far end's sequence during the stall. In the receive direction every flit in flight at an init entry of the adapter may be lost, so a flit that the adapter had already accepted and then failed to deliver north is not caught. The packer and framer allowance at an init entry is a bound from the register list, since the bench cannot see which flits they hold. In every run the adapter completed its exchange before the far end, so the case in which it completes on an init flit with the complete bit set, and must send no init flit, is checked but has not occurred. The NAK limit counts pipeline stages that the specification lists but does not time at the pins. A link flit cut short by ``link_up`` falling is not caught, because the bench's channel drops what is in flight when the link goes down. Receive 68-byte latency is measured at all offsets the far end places, while transmit offsets are those the adapter's packer chooses. Every link error that ``errors`` injects toward the adapter is a corruption, so the abort check does not see halves rejected after a link flit was dropped on the way to the adapter. The bound on the first mode flit after a write is not exercised with an init flit in answer due, and the runs do not reach its worst case of 11 cycles, which needs the response at its earliest and a link flit started one cycle before the mode flit could start.
 
 The protocol models' keep-alive figure of 128 cycles holds for two classes. At four classes the count of one class comes back only after one keep-alive flit for each class, so the bench allows 334 cycles. The specification does not say whether an active end that asserts ``retrain`` after a write in init sends mode flits, so the write-in-init phase loses them on the channel. It does not give the cycle in which a class queue counts as empty against the north pins, so the received-bit check allows 6 cycles of the 16. The data of an aborted copy is undefined, so an aborted copy is matched to its flit by the identifier in its first beat. In the phase of item 6 that beat lies in an accepted half, while in the phase of item 11 an aborted copy of a later flit that happened to carry the first flit's identifier would be counted against the first flit.
 
diff --git a/tb/d2d_far_end_pkg.sv b/tb/d2d_far_end_pkg.sv
--- a/tb/d2d_far_end_pkg.sv
+++ b/tb/d2d_far_end_pkg.sv
@@ -158,6 +158,12 @@
     longint drained_at;
     longint peer_first_raw_at;
 
+    // flits with bytes in a rejected half, from that half at the peer's pins to the next accepted first half
+    int unsigned reject_id [$];
+    longint reject_from [$];
+    longint reject_until [$];
+    int rejected_halves;
+
     // far-end state in the cycle each peer flit started at the pins
     int start_state [longint];
     bit start_window [longint];
@@ -222,6 +228,7 @@
       peer_mode_differed = 0;
       drained_at = -1;
       peer_first_raw_at = -1;
+      rejected_halves = 0;
       state = STATE_DOWN;
       xnum = 4'($urandom);
       answer_active_init = 1;
@@ -1315,6 +1322,8 @@
           proto = take_flit(cls, 0);
           flit.ends_id.push_back(proto.id);
           flit.ends_beat.push_back(7);
+          flit.note_holder(proto.id, 0);
+          flit.note_holder(proto.id, 1);
         end
         flit.data = proto.data;
       end
@@ -1343,6 +1352,7 @@
         while (position <= last) begin
           if (pk_busy) begin
             flit.data[8 * position +: 8] = pk_flit.data[8 * pk_pos +: 8];
+            flit.note_holder(pk_flit.id, int'(position >= 128));
             position++;
             pk_pos++;
             any = 1;
@@ -1518,6 +1528,9 @@
           own_init_at.push_back(flit.start_cycle);
           own_init_complete.push_back(flit.data[8 * 4 + 1]);
         end
+        if (!flit.raw && flit.kind == KIND_DATA) begin
+          note_rejected(flit);
+        end
         if (!flit.raw && flit.action == ACT_NONE && flit.kind == KIND_MODE && flit.data[8 * 2 + 2] && drained_at < 0) begin
           drained_at = flit.start_cycle;
         end
@@ -1530,10 +1543,42 @@
       end
     endfunction
 
+    // rejected halves open records, and an accepted first half closes them
+    function void note_rejected(link_flit flit);
+      if (flit.accepted[0]) begin
+        foreach (reject_until[index]) begin
+          if (reject_until[index] < 0) begin
+            reject_until[index] = flit.start_cycle;
+          end
+        end
+      end
+      for (int half = 0; half < 2; half++) begin
+        if (flit.rejected[half]) begin
+          rejected_halves++;
+          foreach (flit.holds_id[half][index]) begin
+            reject_id.push_back(flit.holds_id[half][index]);
+            reject_from.push_back(flit.start_cycle);
+            reject_until.push_back(-1);
+          end
+        end
+      end
+    endfunction
+
     // the peer's receiver as the specification has it, fed with what the channel delivers
     function void shadow_receive(link_flit flit);
       bit first_ok;
       bit second_ok;
+      bit duplicate;
+
+      // halves accepted and rejected, duplicates of a replay left out
+      if (flit.kind == KIND_DATA) begin
+        duplicate = seq_diff(shadow_e, flit.seq) >= 1 && seq_diff(shadow_e, flit.seq) <= 128;
+        flit.accepted[0] = flit.action == ACT_NONE || flit.action == ACT_CORRUPT_SECOND;
+        flit.accepted[0] = flit.accepted[0] && flit.seq == shadow_e;
+        flit.accepted[1] = flit.accepted[0] && flit.action == ACT_NONE;
+        flit.rejected[0] = !duplicate && !flit.accepted[0];
+        flit.rejected[1] = !duplicate && !flit.accepted[1];
+      end
       if (flit.action == ACT_DROP) begin
         return;
       end
diff --git a/tb/d2d_link_pkg.sv b/tb/d2d_link_pkg.sv
--- a/tb/d2d_link_pkg.sv
+++ b/tb/d2d_link_pkg.sv
@@ -488,6 +488,9 @@
     longint start_cycle;
     int unsigned ends_id [$];
     int ends_beat [$];
+    int unsigned holds_id [2][$];
+    bit accepted [2];
+    bit rejected [2];
 
     function new();
       data = '0;
@@ -508,8 +511,17 @@
       other.replay = replay;
       other.kind = kind;
       other.seq = seq;
+      other.holds_id[0] = holds_id[0];
+      other.holds_id[1] = holds_id[1];
       return other;
     endfunction
+
+    // the protocol flits with bytes in one half
+    function void note_holder(int unsigned id, int half);
+      if (holds_id[half].size() == 0 || holds_id[half][$] != id) begin
+        holds_id[half].push_back(id);
+      end
+    endfunction
   endclass
 
   typedef struct {
diff --git a/tb/d2d_tb.sv b/tb/d2d_tb.sv
--- a/tb/d2d_tb.sv
+++ b/tb/d2d_tb.sv
@@ -20,6 +20,11 @@
   localparam int STALL_SHARE = (700 / 8 - 12) * 8 / (10 * (CLASSES - 1));
   localparam int TURN_ROUNDS = 3;
 
+  // fall of link_up against the first beat of the flit in progress
+  localparam int QUEUED_FIRST = -3;
+  localparam int QUEUED_LAST = 10;
+  localparam int QUEUED_OFFSETS = QUEUED_LAST - QUEUED_FIRST + 1;
+
   real period_ns;
   string test;
   int seed;
@@ -94,6 +99,7 @@
   longint link_rise_cycle;
   longint retrain_rise_cycle;
   bit judging;
+  longint judged_from;
   longint link_down_cycle;
   bit dut_retrain;
   bit dut_retrain_before;
@@ -118,6 +124,14 @@
   longint mode_flit_sampled;
   int mode_flit_window;
   longint replay_pins_last;
+  longint idle_pins_last;
+  longint drained_pins_last;
+  longint data_pins_last;
+
+  // packer requests for the link-down sweeps, from the probe at the end of this file
+  bit packer_probed = 1'b0;
+  bit packer_mode_pending;
+  bit packer_init_pending;
 
   event ticked;
 
@@ -227,8 +241,9 @@
       mode_change_open = 0;
       mode_flit_from = -1;
     end
-    if (fall_cycle >= 0 && cycle == fall_cycle + 3) begin
+    if (fall_cycle >= 0 && cycle == fall_cycle + 3 && !judging) begin
       judging = 1;
+      judged_from = cycle;
     end
     if (rise_cycle >= 0 && cycle == rise_cycle + 3 && tx_cfg_ready !== 1'b0) begin
       fail("tx_cfg_ready high on the third edge after rst_n rose");
@@ -300,6 +315,15 @@
     if (phy_valid && phy_start && far.mode != MODE_RAW && phy_data[1:0] == 2'(KIND_DATA) && int'(phy_data[9:2]) != far.tx_new_seq) begin
       replay_pins_last = cycle - 1;
     end
+    if (phy_valid && phy_start && far.mode != MODE_RAW && phy_data[1:0] == 2'(KIND_DATA)) begin
+      data_pins_last = cycle - 1;
+    end
+    if (phy_valid && phy_start && far.mode != MODE_RAW && phy_data[1:0] == 2'(KIND_IDLE)) begin
+      idle_pins_last = cycle - 1;
+    end
+    if (phy_valid && phy_start && far.mode != MODE_RAW && phy_data[1:0] == 2'(KIND_MODE) && phy_data[8 * 2 + 2]) begin
+      drained_pins_last = cycle - 1;
+    end
 
     // first mode flit within the bound
     if (mode_flit_from >= 0 && mode_flit_last >= mode_flit_request) begin
@@ -323,7 +347,8 @@
       mode_flit_from = -1;
     end
 
-    if (judging && (link_up || phy_valid)) begin
+    // the pins are read one edge late, so the beat before the first close still carries power-up values
+    if (judging && cycle - 1 >= judged_from && (link_up || phy_valid)) begin
       up.take_beat(phy_valid, phy_start, phy_data, cycle - 1);
       far.track_beat(phy_valid, phy_start, phy_data);
     end
@@ -592,6 +617,35 @@
     end
   endfunction
 
+  // copies started from rejected halves end with rx_abort, and no others
+  function automatic void check_aborts(string what);
+    int aborted;
+    int required;
+    aborted = 0;
+    required = 0;
+    foreach (north.rx_id_log[index]) begin
+      bit from_rejected;
+      from_rejected = 0;
+      foreach (far.reject_id[record]) begin
+        if (far.reject_id[record] == north.rx_id_log[index] && north.rx_start_log[index] >= far.reject_from[record] && (far.reject_until[record] < 0 || north.rx_start_log[index] < far.reject_until[record])) begin
+          from_rejected = 1;
+        end
+      end
+      aborted += int'(north.rx_abort_log[index]);
+      required += int'(from_rejected);
+      if (north.rx_abort_log[index] && !from_rejected) begin
+        fail($sformatf("%s: flit id field %0d started north in cycle %0d and ended with rx_abort, but no half holding its bytes was rejected", what, north.rx_id_log[index], north.rx_start_log[index]));
+      end
+      if (!north.rx_abort_log[index] && from_rejected) begin
+        fail($sformatf("%s: flit id %0d started north in cycle %0d from a half that was rejected, and ended without rx_abort", what, north.rx_id_log[index], north.rx_start_log[index]));
+      end
+    end
+    if (aborted != north.aborts) begin
+      fail($sformatf("%s: %0d aborted copies logged against %0d counted", what, aborted, north.aborts));
+    end
+    $display("rx_abort check: %0d link flits corrupted and %0d dropped toward the adapter, %0d halves rejected, %0d copies started north from them, %0d ended with rx_abort", down.corrupted, down.dropped, far.rejected_halves, required, aborted);
+  endfunction
+
   // link down and up, which also empties the channels so that a new delay takes effect
   task automatic bounce_link(string what);
     hold_link_down = 1;
@@ -797,6 +851,7 @@
     if (rx_worst > 10) begin
       fail($sformatf("receive latency %0d cycles, over the specification's 10", rx_worst));
     end
+    check_aborts("latency");
   endtask
 
   task automatic run_stream68();
@@ -885,6 +940,7 @@
     cfg_read(REG_CRC_ERRORS, 0);
     cfg_read(REG_QUEUE_DROPS, 0);
     check_credits("stream68");
+    check_aborts("stream68");
   endtask
 
   task automatic expect_counters(int crc, int seq, int replays, string what);
@@ -1237,6 +1293,7 @@
     settle(2000, "after the replay with a current H1");
     cfg_read(REG_REPLAYS, 2);
     check_credits("errors");
+    check_aborts("errors");
   endtask
 
   task automatic run_credits();
@@ -1540,7 +1597,7 @@
   task automatic run_modes();
     int skipped_out;
     int skipped_in;
-    watchdog_cycles = 30000;
+    watchdog_cycles = 60000;
     boot(10);
 
     // a write while the far end's receiver is stalled, so the adapter's last flits stay unacknowledged
@@ -1746,6 +1803,330 @@
     traffic(10);
     settle(3000, "after the mode write in init");
     check_credits("after the mode write in init");
+
+    drained_flit_sweep();
+    check_credits("after the drained flits behind idle flits");
+    answer_init_sweep();
+    check_credits("after the answers behind data flits");
+  endtask
+
+  // one north credit of a withheld class
+  task automatic give_credit(int cls);
+    north.pending_pulses[cls]++;
+    if (north.withheld_count[cls] > 0) begin
+      north.withheld_count[cls]--;
+    end
+    north.withhold[cls] = 0;
+    cycles(1);
+    north.withhold[cls] = 1;
+  endtask
+
+  // the far end holds back the acknowledgement of the last data flit, so that the drained mode flit and retrain come together
+  // a lag below 0 is chosen once the idle flit is at the pins, to place the fall at the offset given
+  task automatic drained_flit_attempt(int lag, int offset, int credit_delay, output longint idle_start, output longint fell, output bit queued);
+    int target;
+    int seen;
+    int waited;
+    int pending_run;
+    bit lag_open;
+    longint mode_mark;
+    longint first_mode;
+    target = far.mode == MODE_RETRY_256 ? MODE_RETRY_68 : MODE_RETRY_256;
+
+    // two class 0 flits held in the adapter
+    north.withhold[0] = 1;
+    far.gen_count[0] = north.given[0] - north.used[0] + 2;
+    cycles(150);
+
+    // one data flit outstanding
+    far.check_ack_delay = 0;
+    far.ack_cap = far.ack_now();
+    seen = far.peer_next_new;
+    north.to_send[1] = 1;
+    waited = 0;
+    while (far.peer_next_new == seen && waited < 100) begin
+      cycles(1);
+      waited++;
+    end
+    cycles(60);
+
+    // the write, a class 0 flit north for idle flits, and the acknowledgement
+    lag_open = lag < 0;
+    retrain_lag = lag_open ? 1000 : lag;
+    mode_mark = mode_flit_last;
+    north.cfg(1, REG_MODE, 32'(target), 0, 32'(target), ALL);
+    north.mode_write_cycle = cycle;
+    waited = 0;
+    while (mode_flit_last == mode_mark && waited < 100) begin
+      cycles(1);
+      waited++;
+    end
+    first_mode = mode_flit_last;
+    idle_start = -1;
+    fell = -1;
+    queued = 0;
+    pending_run = 0;
+    waited = 0;
+    while ((fell < 0 || cycle < fell + 12) && waited < 300) begin
+      if (cycle == first_mode + credit_delay) begin
+        give_credit(0);
+      end
+      else begin
+        cycles(1);
+      end
+      waited++;
+      if (cycle == first_mode + 20) begin
+        far.ack_cap = -1;
+      end
+      if (idle_pins_last > first_mode && drained_pins_last <= first_mode) begin
+        idle_start = idle_pins_last;
+      end
+      if (fell < 0 && !link_up) begin
+        fell = link_down_cycle + 1;
+      end
+
+      // an idle flit at the pins from 2 cycles before retrain is the one in progress when the drained flit is requested
+      if (lag_open && retrain_rise_cycle > first_mode) begin
+        if (idle_pins_last >= retrain_rise_cycle - 2 && idle_pins_last + offset - 1 > cycle) begin
+          retrain_lag = int'(idle_pins_last + offset - 1 - retrain_rise_cycle);
+          lag_open = 0;
+        end
+        else if (cycle > retrain_rise_cycle + 5) begin
+          retrain_lag = 0;
+          lag_open = 0;
+        end
+      end
+
+      // set-up check only, never a pass criterion
+      if (fell < 0 || cycle <= fell + 1) begin
+        pending_run = packer_mode_pending ? pending_run + 1 : 0;
+        if (pending_run >= 2) begin
+          queued = 1;
+        end
+      end
+    end
+    if (fell < 0) begin
+      fail($sformatf("drained flit behind an idle flit: link_up did not fall after the write of %s", mode_name(target)));
+    end
+    north.mode_write_cycle = -1;
+    retrain_lag = 0;
+    north.release_class(0);
+    far.ack_cap = -1;
+    wait_link(3000, "drained flit behind an idle flit");
+    far.check_ack_delay = 1;
+    if (far.mode != target) begin
+      fail($sformatf("drained flit behind an idle flit: far end in %s after the write of %s", mode_name(far.mode), mode_name(target)));
+    end
+    settle(3000, "after a drained flit behind an idle flit");
+  endtask
+
+  // link-downs by offset, and those followed by a late beat
+  function automatic void queued_summary(string what, int attempts, int found, int placed [QUEUED_OFFSETS], int late [QUEUED_OFFSETS]);
+    string counts;
+    string late_offsets;
+    counts = "";
+    late_offsets = "";
+    for (int index = 0; index < QUEUED_OFFSETS; index++) begin
+      counts = {counts, $sformatf(" %0d:%0d", index + QUEUED_FIRST, placed[index])};
+      if (late[index] > 0) begin
+        late_offsets = {late_offsets, $sformatf(" %0d", index + QUEUED_FIRST)};
+      end
+    end
+    if (packer_probed) begin
+      $display("%s: %0d link-downs, %0d with the flit queued, by offset from the first beat at the PHY pins of the flit in progress%s", what, attempts, found, counts);
+    end
+    else begin
+      $display("%s: %0d link-downs, with the flit queued not confirmed because the simulation has no packer to probe, by offset from the first beat at the PHY pins of the flit in progress%s", what, attempts, counts);
+    end
+    $display("%s: late beats after the link-downs at offsets%s", what, late_offsets == "" ? " none" : late_offsets);
+    for (int index = 0; index < QUEUED_OFFSETS; index++) begin
+      if (placed[index] == 0) begin
+        fail($sformatf("%s: no link-down at offset %0d%s", what, index + QUEUED_FIRST, packer_probed ? " found the flit queued" : ""));
+      end
+    end
+  endfunction
+
+  // link_up falls at a retrain while the drained mode flit waits behind an idle flit
+  task automatic drained_flit_sweep();
+    int placed [QUEUED_OFFSETS];
+    int late [QUEUED_OFFSETS];
+    int attempts;
+    int found;
+    longint idle_start;
+    longint fell;
+    bit queued;
+    foreach (placed[index]) begin
+      placed[index] = 0;
+      late[index] = 0;
+    end
+    attempts = 0;
+    found = 0;
+
+    // up to offset 3 the phy acts on retrain within 2 cycles and the class 0 flit moves the idle flit, so the offset reached varies
+    // from offset 4 the lag is chosen once the idle flit is at the pins
+    for (int offset = QUEUED_FIRST; offset <= QUEUED_LAST; offset++) begin
+      for (int tries = 0; placed[offset - QUEUED_FIRST] == 0 && tries < (offset < 4 ? 24 : 3); tries++) begin
+        cycles(attempts % 5);
+        if (offset < 4) begin
+          drained_flit_attempt(attempts % 3, 0, 1 + attempts % 8, idle_start, fell, queued);
+        end
+        else begin
+          drained_flit_attempt(-1, offset, 1 + attempts % 8, idle_start, fell, queued);
+        end
+        attempts++;
+        note($sformatf("drained flit behind an idle flit: idle flit at %0d, link_up fell at %0d, queued %0d, late beat %0d", idle_start, fell, queued, late_reported == fell - 1));
+        if ((queued || !packer_probed) && idle_start >= 0) begin
+          found += int'(queued);
+          if (fell - idle_start >= QUEUED_FIRST && fell - idle_start <= QUEUED_LAST) begin
+            placed[int'(fell - idle_start) - QUEUED_FIRST]++;
+            late[int'(fell - idle_start) - QUEUED_FIRST] += int'(late_reported == fell - 1);
+          end
+        end
+      end
+    end
+    queued_summary("drained mode flit behind an idle flit", attempts, found, placed, late);
+  endtask
+
+  // a lone data flit, and a far-end init flit whose answer falls due just after the data flit starts
+  task automatic answer_init_attempt(int data_delay, int answer_delay, int offset, output longint data_start, output longint fell, output bit queued);
+    longint data_at;
+    longint data_set;
+    longint answer_set;
+    longint hold_set;
+    int pending_run;
+    int waited;
+
+    // start just after a far-end flit, so that its keep-alive cannot delay its init flit
+    waited = 0;
+    while (far.keepalive_timer > 1 && waited < 100) begin
+      cycles(1);
+      waited++;
+    end
+    data_at = cycle + 60;
+    data_set = data_at - data_delay;
+    answer_set = data_at + 2 - answer_delay;
+    hold_set = data_at + offset - 2;
+    data_start = -1;
+    fell = -1;
+    queued = 0;
+    pending_run = 0;
+    waited = 0;
+    while ((fell < 0 || cycle < fell + 12) && waited < 200) begin
+      cycles(1);
+      waited++;
+      if (cycle == data_set) begin
+        north.to_send[1] = 1;
+      end
+      if (cycle == answer_set) begin
+        far.stale_inits = 1;
+        if (!down.free_now()) begin
+          note("answer behind a data flit: the far end's channel is busy, so its init flit will be late");
+        end
+      end
+      if (cycle == hold_set) begin
+        hold_link_down = 1;
+      end
+      if (fell < 0 && !link_up) begin
+        fell = link_down_cycle + 1;
+      end
+      if (data_start < 0 && data_pins_last > data_set) begin
+        data_start = data_pins_last;
+      end
+
+      // set-up check only, never a pass criterion
+      if (cycle >= answer_set && (fell < 0 || cycle <= fell + 1)) begin
+        pending_run = packer_init_pending ? pending_run + 1 : 0;
+        if (pending_run >= 2) begin
+          queued = 1;
+        end
+      end
+    end
+    cycles(20);
+    hold_link_down = 0;
+    far.stale_inits = 0;
+    wait_link(3000, "answer behind a data flit");
+    settle(3000, "after an answer behind a data flit");
+  endtask
+
+  // link_up falls while an init flit in answer waits behind a data flit
+  task automatic answer_init_sweep();
+    int placed [QUEUED_OFFSETS];
+    int late [QUEUED_OFFSETS];
+    int data_delay;
+    int answer_delay;
+    int attempts;
+    int found;
+    int starts_before;
+    int inits_before;
+    int waited;
+    longint data_start;
+    longint fell;
+    bit queued;
+    if (far.mode != MODE_RETRY_256) begin
+      write_mode(MODE_RETRY_256, "answer behind a data flit");
+      settle(3000, "answer behind a data flit");
+    end
+
+    // delays to the pins on a quiet link
+    cycles(100);
+    starts_before = far.new_starts.size();
+    data_delay = -1;
+    north.to_send[1] = 1;
+    waited = 0;
+    while (far.new_starts.size() == starts_before && waited < 100) begin
+      cycles(1);
+      waited++;
+    end
+    if (far.new_starts.size() > starts_before) begin
+      data_delay = int'(far.new_starts[starts_before] - (cycle - waited));
+    end
+    cycles(100);
+    waited = 0;
+    while (!down.free_now() && waited < 20) begin
+      cycles(1);
+      waited++;
+    end
+    inits_before = far.peer_init_at.size();
+    answer_delay = -1;
+    far.stale_inits = 1;
+    waited = 0;
+    while (far.peer_init_at.size() == inits_before && waited < 100) begin
+      cycles(1);
+      waited++;
+    end
+    if (far.peer_init_at.size() > inits_before) begin
+      answer_delay = int'(far.peer_init_at[inits_before] - (cycle - waited));
+    end
+    far.stale_inits = 0;
+    settle(2000, "answer behind a data flit");
+    note($sformatf("answer behind a data flit: data flit at the pins %0d cycles after it is offered, answer %0d cycles after the far end's init flit", data_delay, answer_delay));
+    if (data_delay < 0 || answer_delay < 0) begin
+      fail($sformatf("answer behind a data flit: no delay measured (data flit %0d, answer %0d)", data_delay, answer_delay));
+      return;
+    end
+
+    foreach (placed[index]) begin
+      placed[index] = 0;
+      late[index] = 0;
+    end
+    attempts = 0;
+    found = 0;
+    for (int offset = QUEUED_FIRST; offset <= QUEUED_LAST; offset++) begin
+      for (int tries = 0; placed[offset - QUEUED_FIRST] == 0 && tries < 3; tries++) begin
+        cycles(17 * tries);
+        answer_init_attempt(data_delay, answer_delay, offset, data_start, fell, queued);
+        attempts++;
+        note($sformatf("answer init flit behind a data flit: data flit at %0d, link_up fell at %0d, queued %0d, late beat %0d", data_start, fell, queued, late_reported == fell - 1));
+        if ((queued || !packer_probed) && data_start >= 0) begin
+          found += int'(queued);
+          if (fell - data_start >= QUEUED_FIRST && fell - data_start <= QUEUED_LAST) begin
+            placed[int'(fell - data_start) - QUEUED_FIRST]++;
+            late[int'(fell - data_start) - QUEUED_FIRST] += int'(late_reported == fell - 1);
+          end
+        end
+      end
+    end
+    queued_summary("answer init flit behind a data flit", attempts, found, placed, late);
   endtask
 
   // a mode written at both ends before either change has been through an exchange
@@ -2403,7 +2784,11 @@
     mode_flit_sampled = -1;
     mode_flit_window = 0;
     replay_pins_last = -1;
+    idle_pins_last = -1;
+    drained_pins_last = -1;
+    data_pins_last = -1;
     judging = 0;
+    judged_from = -1;
     link_down_cycle = 0;
     early_outputs = '0;
     d2d_phy_pkg::rx_valid = 1'b0;
@@ -2436,3 +2821,22 @@
   end
 
 endmodule
+
+// a netlist has no tx_packer instance, so there the probe is absent and packer_probed stays low
+module packer_probe (
+  input logic mode_pending,
+  input logic init_pending
+);
+
+  initial begin
+    d2d_tb.packer_probed = 1'b1;
+  end
+
+  always_comb begin
+    d2d_tb.packer_mode_pending = mode_pending;
+    d2d_tb.packer_init_pending = init_pending;
+  end
+
+endmodule
+
+bind tx_packer packer_probe probe (.mode_pending(mode_pending), .init_pending(init_pending));

diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -18,7 +18,7 @@
    * - ``d2d_link_pkg.sv``
      - link flit format, CRC-16, protocol flits, the scoreboard and the channel
    * - ``d2d_far_end_pkg.sv``
-     - the far-end adapter: framing, retry, credits, idle, init and mode flits, raw mode, checks on every flit the adapter sends, and the halves that the adapter cannot accept
+     - the far-end adapter: framing, retry, credits, idle, init and mode flits, raw mode, checks on every flit the adapter sends, the halves that the adapter cannot accept, and the acknowledgement and NAK requests of the adapter's receiver as its pins show them
    * - ``d2d_north_pkg.sv``
      - the protocol layer: flits on ``tx_valid``/``tx_ready`` under link credits, configuration requests, north credits, and checks on the receive bus
    * - ``d2d_tb.sv``
@@ -60,9 +60,9 @@
    * - ``latency``
      - lone and back-to-back 256-byte and 68-byte flits in both directions, 68-byte receive flits placed at every start beat with runs of one to four, transmit trains at gaps of 0 to 7 cycles, and lone flits against a streaming far end. After the traffic of each mode, receive flits with one half corrupted on the channel, where a copy can start north before the half is rejected: a lone 256-byte flit with its first half corrupted and one with its second half corrupted, three back-to-back 256-byte flits with the second half of the second corrupted, and one and three 68-byte flits from every start beat with the half that holds the first flit's last byte corrupted. Last, six 68-byte flits from beat 6 whose second link flit is dropped. Each of these phases applies the abort check to its own copies at once, prints the copies started north from rejected halves, those ended with ``rx_abort`` and those started from halves never read, and fails when a corruption has started no copy. Prints ``tx_latency_cycles`` and ``rx_latency_cycles`` and fails above 9 or 10. Checks ``CRC_ERRORS`` and ``SEQ_ERRORS`` against the far end's own count, and ends with the abort check described under Operation.
    * - ``stream68``
-     - retry-68 at full north rate both ways, then with pads inside link flits, then with gaps of one to five cycles between the far end's link flits, so that flits straddling two link flits arrive with a pause inside them. Then a flit from beat 6 whose next link flit is held back for 40 cycles. Last, placed flits that straddle two link flits, with one link error each: six flits from beat 4 with the second half of the first link flit corrupted, four flits from beat 6 and four from beat 7 with the first half of the second link flit corrupted, and six flits from beat 7 with the second link flit dropped. These phases are checked as in ``latency``. Prints ``stream68_tx_gbps`` and ``stream68_rx_gbps``, measured over the first stream, which has no link error, and fails above the ceiling of 68 bytes in three cycles. Checks ``CRC_ERRORS`` and ``SEQ_ERRORS`` against the far end's own count, and ends with the abort check described under Operation.
+     - retry-68 at full north rate both ways, then with pads inside link flits, then with gaps of one to five cycles between the far end's link flits, so that flits straddling two link flits arrive with a pause inside them. Then a flit from beat 6 whose next link flit is held back for 40 cycles, and placed flits that straddle two link flits, with one link error each: six flits from beat 4 with the second half of the first link flit corrupted, four flits from beat 6 and four from beat 7 with the first half of the second link flit corrupted, and six flits from beat 7 with the second link flit dropped. These phases are checked as in ``latency``. Last, the window is held full with a data flit waiting, as described under Idle flits. Prints ``stream68_tx_gbps`` and ``stream68_rx_gbps``, measured over the first stream, which has no link error, and fails above the ceiling of 68 bytes in three cycles. Checks ``CRC_ERRORS`` and ``SEQ_ERRORS`` against the far end's own count, and ends with the abort check described under Operation.
    * - ``errors``
-     - CRC errors in first halves only and second halves only in retry-68, with 68-byte flits wholly in a second half. Three placed link flits with one half corrupted: a flit from beat 2 that has started north when its second half fails, a flit from beat 3 straddling into a second half that holds a whole flit, with the first half failing, and a whole flit in a first half ahead of a failing second half. Three link flits dropped on the way to the adapter, each holding one whole flit after a flit boundary, so that the next link flit arrives ahead of the expected sequence number with flits from its beat 0, from its beat 3 straddling into its second half, or from its beat 6 straddling into the link flit after it. Each flit of a drop must be delivered whole once, and each drop applies the abort check to its own copies at once and prints its sequence errors, the copies started north from rejected halves, those ended with ``rx_abort`` and those started from halves never read, which must be none. Transmit errors in retry-68, so that a replay holds a straddling flit back and the flit behind it starts inside a beat. A flit lost three times while the far end's NAKs are lost, so that the window fills to exactly 32 across the sequence wrap at 255 and the replay timer acts. In retry-256, a dropped link flit ahead of two more, checked in the same way. First-half, second-half and repeated errors on transmitted flits. Corrupted idle flits and a corrupted replayed flit. Lost acknowledgements, a lost NAK from each end, and the replay timer on a lost last flit. A replay by the timer after the adapter has delivered a far-end flit of the class that the first copy reported, with the far end's acknowledgement held back, checked for the acknowledgement and count current at the replay. Checks ``CRC_ERRORS``, ``SEQ_ERRORS`` and ``REPLAYS`` against the far end's own count, and ends with the abort check described under Operation.
+     - CRC errors in first halves only and second halves only in retry-68, with 68-byte flits wholly in a second half. Three placed link flits with one half corrupted: a flit from beat 2 that has started north when its second half fails, a flit from beat 3 straddling into a second half that holds a whole flit, with the first half failing, and a whole flit in a first half ahead of a failing second half. Three link flits dropped on the way to the adapter, each holding one whole flit after a flit boundary, so that the next link flit arrives ahead of the expected sequence number with flits from its beat 0, from its beat 3 straddling into its second half, or from its beat 6 straddling into the link flit after it. Each flit of a drop must be delivered whole once, and each drop applies the abort check to its own copies at once and prints its sequence errors, the copies started north from rejected halves, those ended with ``rx_abort`` and those started from halves never read, which must be none. Transmit errors in retry-68, so that a replay holds a straddling flit back and the flit behind it starts inside a beat. A flit lost three times while the far end's NAKs are lost, so that the window fills to exactly 32 across the sequence wrap at 255 and the replay timer acts. In retry-256, a dropped link flit ahead of two more, checked in the same way. First-half, second-half and repeated errors on transmitted flits. Corrupted idle flits and a corrupted replayed flit. Lost acknowledgements, a lost NAK from each end, and the replay timer on a lost last flit. A replay by the timer after the adapter has delivered a far-end flit of the class that the first copy reported, with the far end's acknowledgement held back, checked for the acknowledgement and count current at the replay. Checks ``CRC_ERRORS``, ``SEQ_ERRORS`` and ``REPLAYS`` against the far end's own count. Last, a NAK that a flit in order ends around the 16th cycle of its wait, as described under Idle flits, and the abort check described under Operation.
    * - ``credits``
      - north credits of one class withheld while every class streams, in retry-256 and retry-68. The far end holding one class, so that its link credits run out while the others flow. Every class with flits queued and its north credits withheld, then released together, after which the first three rounds of flits north must take the classes in turn. A class queue held full across a retrain, and a class withheld for good across a far-end reset until the exchange time-out has retrained once. Raw overflow of one class queue, dropped and counted. Flits of an unknown class, dropped and counted, run only when ``NUM_CLASSES`` is below 4, since the 2-bit class field has no unknown value at 4.
    * - ``config``
@@ -91,7 +91,37 @@
 
 After a write of a new mode while the far end has been active for 30 cycles in a retry mode, with no change pending at either end, the first mode flit must start at the PHY transmit pins at most 11 cycles after the write response is on the north bus, as the specification's Mode change section requires. A mode flit that starts before the response, because the response waited behind a north flit, also meets the bound. Every run prints the number of writes so timed and the latest start. The runs measure at most 10 cycles (``credits``), and 15 cycles from the edge that took the write.
 
-The bench's own margins are the 48 cycles above, the NAK limit of 43 cycles (10 to detect the error, 16 of waiting, 8 for a link flit in progress and 9 to the PHY pins), 24 cycles of late NAK repeat, a timer replay within 240 to 296 cycles, and a time-out ``retrain`` within 4096 to 4136 cycles.
+The bench's own margins are the 48 cycles above, the NAK limit of 43 cycles (10 to detect the error, 16 of waiting, 8 for a link flit in progress and 9 to the PHY pins), 24 cycles of late NAK repeat, a timer replay within 240 to 296 cycles, a time-out ``retrain`` within 4096 to 4136 cycles, and the tolerance of 4 cycles in the idle flit rules (Idle flits).
+
+Idle flits
+----------
+
+Every idle flit that starts at the PHY transmit pins while the far end is active in a retry mode must have one of the causes that the specification's Idle flits rules give. The bench keeps, at the pins, what the adapter holds for ``H1`` and what its ``H1`` fields have carried.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 20 80
+
+   * - Field
+     - Value held by the adapter
+   * - acknowledgement
+     - from the far end's copy of the adapter's receiver, changed in the cycle in which the last beat of the far-end data flit that advances it is at the receive pins, and 255 after ``credit_reset`` or an init entry of the far end
+   * - NAK
+     - waiting from the last beat of the half that requests it (beat 3 for a first half that fails its CRC or is ahead of the sequence, beat 7 for a second half) until an ``H1`` with the NAK bit leaves, and cleared by a data flit received in order. It waits again 128 cycles after the later of its request and the start of the flit that sent it, less the tolerance below.
+   * - count of each class
+     - the flits of that class delivered north without ``rx_abort``, modulo 32, counted in the cycle of their last beat, and 0 after ``credit_reset`` and when the far end becomes active, by which time the adapter's queues have drained
+
+Each ``H1`` that leaves, in beat 4 of a data, idle or mode flit, becomes the carried acknowledgement and the carried count of its class, and ends a waiting NAK when its NAK bit is set. The causes wait while the acknowledgement or a count differs from the value last carried, or while a NAK waits. The specification's 16 cycles apply to these causes together, so the wait starts when the first of them begins to wait and ends only when an ``H1`` leaves nothing waiting. An ``H1`` that carries an older value, because a newer change reached the adapter while its flit was formed, does not end the wait.
+
+An idle flit passes when the causes have waited at least 12 cycles at its start, or when the flit before it started at least 60 cycles earlier. These are the specification's 16 and 64 cycles less a tolerance of 4 cycles for the pipeline between the adapter's timers and its pins. The bench times a change of the acknowledgement and a NAK request from the first cycle in which the adapter's pins can show it, so for them its wait is never shorter than the adapter's. Two timings can run ahead of the pins. The adapter chooses the next flit at the packer and writes ``H1`` at the framer, and a timer that starts in one of the transmit registers 3 (packer align) to 7 (output register) and is read in another sees the flits at the pins shifted by up to 4 cycles. A class count can change inside the adapter one or two cycles before the flit's last beat is at the north pins (receive registers 7 and 8), which the same 4 cycles cover. A second idle flit 8 cycles after one whose ``H1`` carried everything fails, because that ``H1`` ended the wait and the flit before it started only 8 cycles earlier.
+
+A data flit received in order ends a waiting NAK, and by the specification's Retry rules the same flit advances the acknowledgement. The end of a NAK therefore never ends the wait. The bench ends the NAK and changes the acknowledgement in one cycle, when the last beat of the flit in order is at the receive pins, so the wait that began at the NAK's request runs on. Inside the adapter both change together when its receiver accepts the second half, a few cycles later by the receive pipeline (capture, CRC partial sums, CRC compare and sequence check), so the adapter has no cycle in which nothing waits either. An idle flit that starts right after the pins show the flit in order is judged against the wait from the request, and an idle flit started for the NAK's end alone would find that wait still running. No tolerance is added for this case.
+
+The ``errors`` run ends with this case in retry-256. With nothing waiting and no flit from the north, the far end sends a data flit whose first half is corrupted on the channel, which requests a NAK, and replays that flit on its own before the NAK can leave. The replay starts at 11 lags, so that the last beat of the flit in order is at the receive pins 13 to 23 cycles after the last beat of the failing half. Both cycles are taken at the pins. An offset counts as reached when the bench saw nothing waiting when the failing flit started and no flit of the adapter started from 4 cycles before the request to the cycle after the flit in order. The phase fails unless every offset from 13 to 21 is reached, which puts the end of the NAK on every cycle around the 16th cycle of the wait. The idle flit that follows is judged as any other. It prints each lag, its offset and whether the case was reached.
+
+Every run prints the idle flits judged, those that the causes alone explain with the least wait, those that the keep-alive alone explains with the least gap, those that both explain, and those without a cause. Each idle flit without a cause fails the run with the values held and carried. On the RTL with the idle flit ECO applied, the ten runs at seed 1 at either speed grade give a least wait of 23 cycles and a least gap of 68 cycles.
+
+The ``stream68`` run ends with a full window in retry-68. Lone 68-byte flits, one to a link flit, are offered while the far end holds its acknowledgement back and frees one flit every 100 cycles, so that the replay timer does not act. Once 32 flits are outstanding with a protocol flit waiting, one more flit is freed and sent, and the acknowledgement is then held where it is until the replay timer acts. Both are counted at the pins. The flits outstanding are the new data flits at the PHY transmit pins less those covered by the far end's last acknowledgement that reached the receive pins intact, and a protocol flit waits from its first beat at the north pins until its header starts in a new data flit at the PHY pins. While the window is full the far end sends a data flit in order, drops the next one and sends a third, which arrives ahead of the expected sequence number. A data flit that the window cannot admit is not ready to send, so the adapter must still send the changed acknowledgement and count in idle flits, the NAK within the bench's NAK limit, and a flit at least every 76 cycles. The phase fails when the window never holds 32 flits with a flit waiting, when the flit in order or the flit ahead of the sequence reaches the adapter's pins outside that state, or when no idle flit starts in it. It prints how long the window was full, the idle flits started in that time and the longest gap between flit starts. On the RTL with the idle flit ECO applied the window is full with a flit waiting for 261 cycles, eight idle flits start in them, and the longest gap is 68 cycles.
 
 Flits queued at a link-down
 ---------------------------
@@ -238,6 +268,8 @@
 
 A clearing write in the same cycle as a counter event, counter saturation, scan, and the class counts 2 and 3 are not exercised, and at four classes no flit of an unknown class can be sent. The window test loses one flit and relies on the far end's own traffic for a changing acknowledgement, without a wrap of the far end's sequence during the stall. In the receive direction every flit in flight at an init entry of the adapter may be lost, so a flit that the adapter had already accepted and then failed to deliver north is not caught. The packer and framer allowance at an init entry is a bound from the register list, since the bench cannot see which flits they hold. In every run the adapter completed its exchange before the far end, so the case in which it completes on an init flit with the complete bit set, and must send no init flit, is checked but has not occurred. The NAK limit counts pipeline stages that the specification lists but does not time at the pins. A link flit cut short by ``link_up`` falling is not caught, because the bench's channel drops what is in flight when the link goes down. Receive 68-byte latency is measured at all offsets the far end places, while transmit offsets are those the adapter's packer chooses. Each link flit that ``errors`` drops on the way to the adapter is a first copy holding one whole flit, with a flit boundary before it, and ``latency`` and ``stream68`` each drop the second link flit under a straddling flit, so a dropped replay is not tested. The check on halves never read leaves out the duplicates of a replay and a replayed first half that was accepted before, although the specification keeps them from the unpacker too. The bound on the first mode flit after a write is not exercised with an init flit in answer due, and the runs do not reach its worst case of 11 cycles, which needs the response at its earliest and a link flit started one cycle before the mode flit could start.
 
+A replay that follows a failing first half back to back is not tested in the NAK sweep of ``errors``, because the abort check's window for the failing half closes when the replay's first beat reaches the pins, which is the cycle in which the copy started from the failing half starts north. The bench cannot tell an idle flit that a replay sends for a slot freed after the replay reached it from any other idle flit, so it judges such a flit by the idle flit rules too, and no run makes one on purpose. Idle flits are judged only while the far end is active in a retry mode. Because the causes wait together, a change that reaches the adapter while a wait runs can leave in the next flit, so idle flits can follow each other every 8 cycles while the far end streams. A reading in which each change waits 16 cycles of its own would be stricter, but the specification gives the 16 cycles to the causes together.
+
 The protocol models' keep-alive figure of 128 cycles holds for two classes. At four classes the count of one class comes back only after one keep-alive flit for each class, so the bench allows 334 cycles. The specification does not say whether an active end that asserts ``retrain`` after a write in init sends mode flits, so the write-in-init phase loses them on the channel. It does not give the cycle in which a class queue counts as empty against the north pins, so the received-bit check allows 6 cycles of the 16. The data of an aborted copy is undefined, so an aborted copy is matched to its flit by the identifier in its first beat. In the phase of item 6 that beat lies in an accepted half, while in the phase of item 11 an aborted copy of a later flit that happened to carry the first flit's identifier would be counted against the first flit.
 
 Surviving mutants
@@ -265,4 +297,6 @@
      - the test for neither end requesting in ``link_ctrl`` ignores this end's requested bit
      - No output differed in the ten runs. ``make proof-mutant93`` proves the mutant equivalent to the unmutated ``link_ctrl``. The equivalence checker compares all 109 output bits in every cycle under any inputs from one cycle of ``reset`` on, with the 181 register bits and the latches of the three clock gates of each version left unpaired, and its unbounded proof ends in a certificate that its proof checker accepted (7.3 s at 4 threads). The mutant enters the proof as a bit-level netlist, which a first run proves equal to the mutant's RTL register by register. ``make proof-mode-wait`` runs the same proof on an edit that the testbench catches, the mode flit timer starting at 32 after a write, and must end in a counterexample, which it does on ``mode_request`` (1.9 s). The tools and the lines that the runs print are given in ``tools/README.rst``. The reason is that the change matters only with this end's requested and fresh bits both set, and a write sets the requested bit and clears the fresh bit at once, while only a reset sets the fresh bit and it also clears the requested bit.
 
+Mutant 90 of the draw on the RTL with the idle flit ECO applied makes the idle flit of the wait in ``tx_framer`` due when the wait count reaches 16 whether or not a change still waits. It survives, and by the reasoning below no test at the ports can catch it. It differs from the RTL only in a cycle in which the wait count stands at 16 while nothing waits. An ``H1`` that leaves nothing waiting restarts the count in its own cycle, and one that leaves another class's count waiting keeps the wait, so the wait would have to end without an ``H1``. The values last sent and the NAK's sent bit change only after an ``H1``. The acknowledgement and the class counts only move forward, and a count cannot come round to the value last sent, because a class has at most 21 link credits. A data flit received in order ends the NAK, but it advances the acknowledgement in the same cycle. The NAK sweep of ``errors`` ends a NAK by a flit in order at every offset from 13 to 23 cycles after its request with nothing leaving the adapter, and the ten runs pass on the mutant. With ``+verbose`` they print the same lines on the mutant as on the RTL, every idle flit in the same cycle included. No per-cycle port comparison or equivalence proof was run for it.
+
 Mutant 99 (the retry-68 pass-through of ``tx_packer`` stuck off) is caught by the testbench, in the ``config`` run by sign-off's report, and is the bad input of ``make mutant-compare-caught``.
diff -ruN a/tb/d2d_far_end_pkg.sv b/tb/d2d_far_end_pkg.sv
--- a/tb/d2d_far_end_pkg.sv
+++ b/tb/d2d_far_end_pkg.sv
@@ -2,6 +2,46 @@
 
   import d2d_link_pkg::*;
 
+  // one field of H1 as the adapter holds it, against the value that its H1s last carried
+  class carried_field;
+    int modulus;
+    int carried;
+    int current;
+    longint differ_since;
+
+    function new(int modulus, int value);
+      this.modulus = modulus;
+      restart(value);
+    endfunction
+
+    function void restart(int value);
+      carried = value;
+      current = value;
+      differ_since = -1;
+    endfunction
+
+    function void change(longint at, int value);
+      current = value % modulus;
+      if (current == carried) begin
+        differ_since = -1;
+      end
+      else if (differ_since < 0) begin
+        differ_since = at;
+      end
+    endfunction
+
+    // an H1 that carries an older value leaves the field waiting since its first change
+    function void carry(longint at, int value);
+      carried = value;
+      if (current == carried) begin
+        differ_since = -1;
+      end
+      else if (differ_since < 0) begin
+        differ_since = at;
+      end
+    endfunction
+  endclass
+
   class far_end;
     string name;
     int classes;
@@ -196,6 +236,15 @@
     bit shadow_nak_owed;
     longint shadow_nak_since;
 
+    // the peer's acknowledgement and NAK requests, stamped with the cycle at its receive pins from which it can know them
+    longint rx_ack_at [$];
+    int rx_ack_value [$];
+    longint rx_nak_at [$];
+    bit rx_nak_request [$];
+
+    // protocol flits started on the link in the peer's new data flits
+    int stream_flits;
+
     // latency of the peer's transmit path
     longint latency_worst [2];
     int latency_samples [2];
@@ -283,6 +332,7 @@
       stale_inits = 0;
       complete_inits = 0;
       pack_start_beat = 0;
+      stream_flits = 0;
       clear_link();
     endfunction
 
@@ -351,6 +401,10 @@
       ack_value.delete();
       waiting_seq.delete();
       waiting_since.delete();
+      rx_ack_at.push_back(cycle);
+      rx_ack_value.push_back(255);
+      rx_nak_at.push_back(cycle);
+      rx_nak_request.push_back(0);
     endfunction
 
     function int held_total();
@@ -1072,6 +1126,7 @@
         if (track_beat_index == 0) begin
           started_id = data[8 * 4 +: 32];
           started_pending = 0;
+          stream_flits++;
         end
         return;
       end
@@ -1104,6 +1159,7 @@
           else begin
             stream_count = 1;
             started_pending = 1;
+            stream_flits++;
             position++;
           end
         end
@@ -1576,6 +1632,7 @@
       bit first_ok;
       bit second_ok;
       bit duplicate;
+      bit ahead;
 
       // halves accepted and rejected, duplicates of a replay left out
       if (flit.kind == KIND_DATA) begin
@@ -1596,11 +1653,16 @@
       first_ok = flit.action != ACT_CORRUPT_FIRST && flit.action != ACT_CORRUPT_BOTH;
       second_ok = flit.action != ACT_CORRUPT_SECOND && flit.action != ACT_CORRUPT_BOTH;
       shadow_crc_errors += int'(!first_ok) + int'(!second_ok);
-      if (!first_ok || !second_ok || (first_ok && flit.kind == KIND_DATA && flit.seq != shadow_e && (seq_diff(shadow_e, flit.seq) < 1 || seq_diff(shadow_e, flit.seq) > 128))) begin
+      ahead = first_ok && flit.kind == KIND_DATA && flit.seq != shadow_e && (seq_diff(shadow_e, flit.seq) < 1 || seq_diff(shadow_e, flit.seq) > 128);
+      if (!first_ok || !second_ok || ahead) begin
         if (state == STATE_ACTIVE && peer_activated && !shadow_nak_active) begin
           shadow_nak_active = 1;
           shadow_nak_owed = 1;
           shadow_nak_since = cycle + 8 + out.delay;
+
+          // a first half that fails or is out of sequence is known from the last beat of that half
+          rx_nak_at.push_back(cycle + (!first_ok || ahead ? 4 : 8) + out.delay);
+          rx_nak_request.push_back(1);
         end
       end
       if (first_ok && flit.kind == KIND_DATA) begin
@@ -1609,6 +1671,10 @@
             shadow_nak_active = 0;
             shadow_nak_owed = 0;
             shadow_e = (shadow_e + 1) & 255;
+            rx_ack_at.push_back(cycle + 8 + out.delay);
+            rx_ack_value.push_back(flit.seq);
+            rx_nak_at.push_back(cycle + 8 + out.delay);
+            rx_nak_request.push_back(0);
             if (state == STATE_ACTIVE) begin
               waiting_seq.push_back(flit.seq);
               waiting_since.push_back(cycle + 8 + out.delay);
diff -ruN a/tb/d2d_tb.sv b/tb/d2d_tb.sv
--- a/tb/d2d_tb.sv
+++ b/tb/d2d_tb.sv
@@ -20,6 +20,9 @@
   localparam int STALL_SHARE = (700 / 8 - 12) * 8 / (10 * (CLASSES - 1));
   localparam int TURN_ROUNDS = 3;
 
+  // the transmit pipeline from the packer's choice of flit to the PHY pins, by which the adapter's timers can lead its pins
+  localparam int IDLE_CAUSE_SLACK = 4;
+
   // fall of link_up against the first beat of the flit in progress
   localparam int QUEUED_FIRST = -3;
   localparam int QUEUED_LAST = 10;
@@ -153,6 +156,24 @@
   longint credit_gap_least;
   int retry_activations;
 
+  // causes of every idle flit, judged at the pins
+  carried_field idle_ack;
+  carried_field idle_count [CLASSES];
+  bit idle_nak_active;
+  bit idle_nak_waiting;
+  longint idle_nak_request;
+  longint idle_nak_sent;
+  longint idle_wait_since;
+  int idle_beat;
+  int idle_kind;
+  int idle_judged;
+  int idle_for_change;
+  int idle_for_keepalive;
+  int idle_for_both;
+  int idle_uncaused;
+  longint idle_least_wait;
+  longint idle_least_quiet;
+
   event ticked;
 
   // samples between edges
@@ -260,6 +281,7 @@
       credit_reset_at = -1;
       init_beats = 0;
       far.peer_reset();
+      idle_rules_restart();
       mode_change_open = 0;
       mode_flit_from = -1;
     end
@@ -372,6 +394,7 @@
 
     // the first tx_credit pulse after credit_reset follows the last init flit of the exchange
     if (judging && !closed_at(cycle) && credit_reset === 1'b1) begin
+      idle_rules_restart();
       credit_reset_at = cycle;
       first_credit_at = -1;
       exchange_known = 0;
@@ -433,9 +456,11 @@
     if (far.state == STATE_ACTIVE && far.active_since == cycle) begin
       for (int cls = 0; cls < CLASSES; cls++) begin
         north.delivered_epoch[cls] = 0;
+        idle_count[cls].restart(0);
       end
       retry_activations += int'(far.mode != MODE_RAW);
     end
+    idle_rules_step(phy_valid, phy_start, phy_data);
 
     // far end, channel toward the phy receive pins, link control
     far.step(link_up);
@@ -536,6 +561,123 @@
     end
   endfunction
 
+  // the adapter's acknowledgement, NAK and counts restart with its link state
+  function automatic void idle_rules_restart();
+    idle_ack.restart(255);
+    for (int cls = 0; cls < CLASSES; cls++) begin
+      idle_count[cls].restart(0);
+    end
+    idle_nak_active = 0;
+    idle_nak_waiting = 0;
+    idle_wait_since = -1;
+    far.rx_ack_at.delete();
+    far.rx_ack_value.delete();
+    far.rx_nak_at.delete();
+    far.rx_nak_request.delete();
+  endfunction
+
+  // what the adapter holds against what its H1s have carried, and every idle flit judged at its start
+  function automatic void idle_rules_step(bit phy_valid, bit phy_start, beat_t phy_data);
+    longint now;
+    longint repeat_from;
+    bit waiting;
+    now = cycle - 1;
+    while (far.rx_ack_at.size() > 0 && far.rx_ack_at[0] <= now) begin
+      idle_ack.change(far.rx_ack_at.pop_front(), far.rx_ack_value.pop_front());
+    end
+    while (far.rx_nak_at.size() > 0 && far.rx_nak_at[0] <= now) begin
+      longint at;
+      at = far.rx_nak_at.pop_front();
+      if (far.rx_nak_request.pop_front()) begin
+        idle_nak_active = 1;
+        idle_nak_waiting = 1;
+        idle_nak_request = at;
+      end
+      else begin
+        idle_nak_active = 0;
+        idle_nak_waiting = 0;
+      end
+    end
+    for (int cls = 0; cls < CLASSES; cls++) begin
+      idle_count[cls].change(cycle, north.delivered_epoch[cls]);
+    end
+
+    // a NAK is due again 128 cycles after the later of its request and its send
+    repeat_from = idle_nak_request > idle_nak_sent ? idle_nak_request : idle_nak_sent;
+    if (idle_nak_active && !idle_nak_waiting && now >= repeat_from + NAK_TIMEOUT - IDLE_CAUSE_SLACK) begin
+      idle_nak_waiting = 1;
+    end
+
+    if (!phy_valid) begin
+      idle_beat = -1;
+    end
+    else if (phy_start) begin
+      idle_beat = 0;
+      idle_kind = int'(phy_data[1:0]);
+      if (judging && idle_kind == KIND_IDLE && far.mode != MODE_RAW && far.state == STATE_ACTIVE) begin
+        judge_idle(now);
+      end
+    end
+    else if (idle_beat >= 0 && idle_beat < 7) begin
+      idle_beat++;
+      if (idle_beat == 4 && idle_kind != KIND_INIT && far.mode != MODE_RAW) begin
+        idle_ack.carry(now, int'(phy_data[7:0]));
+        if (phy_data[8]) begin
+          idle_nak_waiting = 0;
+          idle_nak_sent = now - 4;
+        end
+        if (int'(phy_data[10:9]) < CLASSES) begin
+          idle_count[phy_data[10:9]].carry(now, int'(phy_data[15:11]));
+        end
+      end
+    end
+
+    // the causes count as one wait, which only an H1 that leaves nothing waiting ends
+    waiting = idle_ack.differ_since >= 0 || idle_nak_waiting;
+    for (int cls = 0; cls < CLASSES; cls++) begin
+      waiting |= idle_count[cls].differ_since >= 0;
+    end
+    if (!waiting) begin
+      idle_wait_since = -1;
+    end
+    else if (idle_wait_since < 0) begin
+      idle_wait_since = now;
+    end
+  endfunction
+
+  function automatic void judge_idle(longint now);
+    longint quiet;
+    longint waited;
+    string fields;
+    quiet = start_pins_before < 0 ? longint'(IDLE_KEEPALIVE) : now - start_pins_before;
+    waited = idle_wait_since < 0 ? -1 : now - idle_wait_since;
+    fields = $sformatf("acknowledgement %0d against %0d carried, NAK %0s", idle_ack.current, idle_ack.carried, idle_nak_waiting ? "waiting" : "not waiting");
+    for (int cls = 0; cls < CLASSES; cls++) begin
+      fields = {fields, $sformatf(", class %0d count %0d against %0d", cls, idle_count[cls].current, idle_count[cls].carried)};
+    end
+    note($sformatf("idle flit at %0d: last flit %0d cycles before, causes waiting for %0d cycles (%s)", now, quiet, waited, fields));
+    idle_judged++;
+    if (waited >= IDLE_WAIT - IDLE_CAUSE_SLACK && quiet >= IDLE_KEEPALIVE - IDLE_CAUSE_SLACK) begin
+      idle_for_both++;
+    end
+    else if (waited >= IDLE_WAIT - IDLE_CAUSE_SLACK) begin
+      idle_for_change++;
+      if (idle_least_wait < 0 || waited < idle_least_wait) begin
+        idle_least_wait = waited;
+      end
+    end
+    else if (quiet >= IDLE_KEEPALIVE - IDLE_CAUSE_SLACK) begin
+      idle_for_keepalive++;
+      if (idle_least_quiet < 0 || quiet < idle_least_quiet) begin
+        idle_least_quiet = quiet;
+      end
+    end
+    else begin
+      idle_uncaused++;
+      fail($sformatf("idle flit started at the PHY pins in cycle %0d without a cause: the last flit started %0d cycles before it, and the changes that no H1 has carried have waited %0d cycles (-1 for none): %s", now, quiet, waited, fields));
+    end
+  endfunction
+
   // common tasks
   task automatic cycles(int count);
     repeat (count) @(ticked);
@@ -831,6 +973,8 @@
     end
     $display("credits after the last init flit: exchanges judged %0d, completed by the far end in a retry mode %0d, least gap from the last beat of an init flit to the first tx_credit pulse %s",
              credit_exchanges, retry_activations, credit_gap_least < 0 ? "not measured" : $sformatf("%0d cycles", credit_gap_least));
+    $display("idle flit causes: %0d idle flits judged, %0d for changes or a NAK alone (least wait %s), %0d for the keep-alive alone (least gap %s), %0d for both, %0d without a cause",
+             idle_judged, idle_for_change, idle_least_wait < 0 ? "none" : $sformatf("%0d cycles", idle_least_wait), idle_for_keepalive, idle_least_quiet < 0 ? "none" : $sformatf("%0d cycles", idle_least_quiet), idle_for_both, idle_uncaused);
     if (credit_exchanges == 0 && retry_activations > 0) begin
       fail("credits after the last init flit: exchanges completed in a retry mode, but no tx_credit pulse followed a credit_reset");
     end
@@ -1142,6 +1286,7 @@
     rejected_half(6, 1, 4, ACT_CORRUPT_FIRST, 1, "four flits from beat 6, the first straddling, first half of link flit 2 corrupted");
     rejected_half(7, 2, 4, ACT_CORRUPT_FIRST, 1, "four flits from beat 7, the first straddling, first half of link flit 2 corrupted");
     rejected_half(7, 3, 6, ACT_DROP, 1, "six flits from beat 7, the first straddling, link flit 2 dropped");
+    full_window_waiting("full window with a data flit waiting");
     cfg_read(REG_CRC_ERRORS, 32'(far.shadow_crc_errors));
     cfg_read(REG_SEQ_ERRORS, 32'(far.shadow_seq_errors));
     cfg_read(REG_QUEUE_DROPS, 0);
@@ -1149,6 +1294,155 @@
     check_aborts("stream68");
   endtask
 
+  // protocol flits taken at the north pins and not yet started in a new data flit at the PHY pins
+  function automatic int flits_waiting(int taken_base, int started_base);
+    int taken;
+    taken = north.flits_taken[0] + north.flits_taken[1] + north.flits_taken[2] + north.flits_taken[3];
+    return (taken - taken_base) - (far.stream_flits - started_base);
+  endfunction
+
+  // 32 flits outstanding and a data flit waiting, while the far end's acknowledgement, counts and a NAK change
+  task automatic full_window_waiting(string what);
+    int taken_base;
+    int started_base;
+    int replays_before;
+    int step;
+    int fill;
+    int full_cycles;
+    int idle_full;
+    int in_order_seq;
+    int ahead_seq;
+    int gap_min;
+    int gap_max;
+    bit full;
+    bit was_full;
+    longint full_from;
+    longint full_to;
+    longint last_start;
+    longint gap_worst;
+    longint ack_at;
+    longint nak_at;
+    bit ack_full;
+    bit nak_full;
+    settle(3000, what);
+    cycles(100);
+    far.expect_no_replay = 0;
+    taken_base = north.flits_taken[0] + north.flits_taken[1] + north.flits_taken[2] + north.flits_taken[3];
+    started_base = far.stream_flits;
+
+    // lone flits, one to a link flit, while the far end frees one flit every 100 cycles, less than the replay timer
+    gap_min = north.gap_min;
+    gap_max = north.gap_max;
+    north.gap_min = 8;
+    north.gap_max = 8;
+    for (int cls = 0; cls < CLASSES; cls++) begin
+      north.to_send[cls] = 14;
+    end
+    far.ack_cap = far.ack_now();
+    fill = 0;
+    step = 0;
+    while (fill < 3 && step < 2000) begin
+      full = outstanding_now() == WINDOW && flits_waiting(taken_base, started_base) > 0;
+
+      // once full, one more free and one more flit, so that the last free is just behind
+      if (fill == 0 && (full || step % 100 == 99) && seq_diff((far.expect_seq - 1) & 255, far.ack_cap) >= 1 && seq_diff((far.expect_seq - 1) & 255, far.ack_cap) < 128) begin
+        far.ack_cap = (far.ack_cap + 1) & 255;
+        fill = int'(full);
+      end
+      else if (fill == 1 && outstanding_now() < WINDOW) begin
+        fill = 2;
+      end
+      else if (fill == 2 && full) begin
+        fill = 3;
+      end
+      cycles(1);
+      step++;
+      if (step % 20 == 0) begin
+        note($sformatf("window fill: outstanding %0d waiting %0d cap %0d expect %0d", outstanding_now(), flits_waiting(taken_base, started_base), far.ack_cap, far.expect_seq));
+      end
+    end
+    replays_before = far.peer_replay_cycles.size();
+
+    // the acknowledgement stays where it is, so nothing is freed until the replay timer acts
+    full_from = -1;
+    full_to = -1;
+    full_cycles = 0;
+    idle_full = 0;
+    was_full = 0;
+    last_start = phy_start_cycle;
+    gap_worst = 0;
+    ack_at = -1;
+    nak_at = -1;
+    ack_full = 0;
+    nak_full = 0;
+    step = 0;
+    while (far.peer_replay_cycles.size() == replays_before && step < REPLAY_TIMEOUT + 200) begin
+      if (step == 20) begin
+        in_order_seq = far.next_seq;
+        far.gen_count[0] = 1;
+      end
+      if (step == 60) begin
+        down.add_rule(make_rule(ACT_DROP, KIND_DATA, far.next_seq, 1));
+        far.gen_count[1] = 1;
+      end
+      if (step == 90) begin
+        ahead_seq = far.next_seq;
+        far.gen_count[2] = 1;
+      end
+      cycles(1);
+      step++;
+      full = outstanding_now() == WINDOW && flits_waiting(taken_base, started_base) > 0;
+      if (full && full_from < 0) begin
+        full_from = cycle;
+      end
+      if (full) begin
+        full_to = cycle;
+        full_cycles++;
+      end
+      if (phy_start_cycle != last_start) begin
+        if (was_full && full && phy_start_cycle - last_start > gap_worst) begin
+          gap_worst = phy_start_cycle - last_start;
+        end
+        last_start = phy_start_cycle;
+      end
+      if (idle_pins_last == cycle - 1 && full) begin
+        idle_full++;
+      end
+      was_full = full;
+
+      // the far end's flit in order and the one ahead of the sequence, each at its last beat at the adapter's pins
+      if (ack_at < 0 && step > 20 && far.next_seq != in_order_seq) begin
+        ack_at = cycle + 8 + down.delay;
+      end
+      if (ack_at >= 0 && cycle == ack_at) begin
+        ack_full = full;
+      end
+      if (nak_at < 0 && step > 90 && far.next_seq != ahead_seq) begin
+        nak_at = cycle + 8 + down.delay;
+      end
+      if (nak_at >= 0 && cycle == nak_at) begin
+        nak_full = full;
+      end
+    end
+    far.ack_cap = -1;
+    north.gap_min = gap_min;
+    north.gap_max = gap_max;
+    down.clear_rules();
+    settle(3000, what);
+    far.expect_no_replay = 1;
+    $display("%s: %0d outstanding with a data flit waiting for %0d cycles (%0d to %0d), %0d idle flits started in them, longest gap between flit starts %0d cycles, far-end flit in order at the pins in cycle %0d and flit ahead of the sequence in cycle %0d, with the window full at each %0d and %0d",
+             what, WINDOW, full_cycles, full_from, full_to, idle_full, gap_worst, ack_at, nak_at, ack_full, nak_full);
+    if (full_cycles == 0) begin
+      fail($sformatf("%s: the window never held %0d flits with a data flit waiting, so the case was not reached", what, WINDOW));
+    end
+    else if (!ack_full || !nak_full) begin
+      fail($sformatf("%s: the far end's flit in order or its sequence error reached the adapter with the window not full or no data flit waiting, so the case was not reached", what));
+    end
+    else if (idle_full == 0) begin
+      fail($sformatf("%s: no idle flit left in %0d cycles of a full window, although the acknowledgement and a count changed and a NAK was requested", what, full_cycles));
+    end
+  endtask
+
   task automatic expect_counters(int crc, int seq, int replays, string what);
     cfg_read(REG_CRC_ERRORS, 32'(crc));
     cfg_read(REG_SEQ_ERRORS, 32'(seq));
@@ -1570,9 +1864,78 @@
     settle(2000, "after the replay with a current H1");
     cfg_read(REG_REPLAYS, 2);
     check_credits("errors");
+    nak_end_sweep("NAK ended by a flit in order");
     check_aborts("errors");
   endtask
 
+  // A first half that fails its CRC requests a NAK, and the far end's own replay of the flit, sent
+  // before the NAK can leave, ends it. The replay starts at a range of lags so that the flit in order
+  // ends the NAK on every cycle from 13 to 21 after the request, with nothing leaving the adapter.
+  // A replay right behind the failing flit is left out, because the abort check's window for the
+  // failing half closes at the replay's first beat, before the aborted copy starts north
+  task automatic nak_end_sweep(string what);
+    int seq;
+    int offset;
+    int reached [int];
+    bit quiet;
+    longint request;
+    longint ended;
+    longint start_before;
+    longint first_after;
+    string missing;
+    for (int lag = 3; lag <= 13; lag++) begin
+      settle(2000, what);
+      cycles(100);
+
+      // start right after a flit of the adapter, so that its keep-alive is far off
+      start_before = phy_start_cycle;
+      while (phy_start_cycle == start_before) begin
+        cycles(1);
+      end
+      cycles(10);
+      seq = far.next_seq;
+      far.own_data_at.delete(seq);
+      far.own_replay_at.delete(seq);
+      down.add_rule(make_rule(ACT_CORRUPT_FIRST, KIND_DATA, seq, 1));
+      far.gen_count[0] = 1;
+      while (!far.own_data_at.exists(seq)) begin
+        cycles(1);
+      end
+      request = far.own_data_at[seq] + 3;
+      quiet = idle_wait_since < 0;
+      cycles(4 + lag);
+      far.replay_pending = 1;
+      far.replay_seq = seq;
+      while (!far.own_replay_at.exists(seq)) begin
+        cycles(1);
+      end
+      ended = far.own_replay_at[seq] + 7;
+      offset = int'(ended - request);
+      while (cycle <= ended + 1) begin
+        cycles(1);
+      end
+      first_after = phy_start_cycle > request - 4 ? phy_start_cycle - request : -1;
+      quiet = quiet && first_after < 0;
+      note($sformatf("%s: lag %0d, request at the pins in cycle %0d, flit in order ended the NAK %0d cycles later, nothing waiting before %0d, adapter flit started %0d cycles after the request (-1 for none)",
+                     what, lag, request, offset, quiet, first_after));
+      $display("%s: lag %0d, NAK ended %0d cycles after its request at the pins, %s", what, lag, offset,
+               quiet ? "nothing left the adapter in between" : "case not reached");
+      if (quiet) begin
+        reached[offset] = 1;
+      end
+    end
+    settle(2000, what);
+    missing = "";
+    for (int offset_wanted = 13; offset_wanted <= 21; offset_wanted++) begin
+      if (!reached.exists(offset_wanted)) begin
+        missing = {missing, $sformatf(" %0d", offset_wanted)};
+      end
+    end
+    if (missing != "") begin
+      fail($sformatf("%s: the NAK was never ended with nothing else waiting and no adapter flit in between at offsets%s", what, missing));
+    end
+  endtask
+
   task automatic run_credits();
     int count;
     int earlier [4];
@@ -3145,6 +3508,24 @@
     down = new("to the adapter");
     far = new("far end", north_to_far, far_to_north, down, up);
     north = new(north_to_far, far_to_north);
+    idle_ack = new(256, 255);
+    foreach (idle_count[cls]) begin
+      idle_count[cls] = new(32, 0);
+    end
+    idle_nak_active = 0;
+    idle_nak_waiting = 0;
+    idle_nak_request = -1;
+    idle_nak_sent = -1;
+    idle_wait_since = -1;
+    idle_beat = -1;
+    idle_kind = KIND_IDLE;
+    idle_judged = 0;
+    idle_for_change = 0;
+    idle_for_keepalive = 0;
+    idle_for_both = 0;
+    idle_uncaused = 0;
+    idle_least_wait = -1;
+    idle_least_quiet = -1;
     case (test)
       "workload": run_workload();
       "latency": run_latency();

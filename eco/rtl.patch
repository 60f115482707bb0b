diff -ruN a/rtl/tx_framer.sv b/rtl/tx_framer.sv
--- a/rtl/tx_framer.sv
+++ b/rtl/tx_framer.sv
@@ -212,11 +212,17 @@
 
   assign header1_sent = bus_valid && bus_framed && bus_beat == 3'd4 && kind_now != KIND_INIT;
 
+  logic       other_count_changed;
+
   always_comb begin
     count_changed = 1'b0;
+    other_count_changed = 1'b0;
     for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
       if (local_credit_count[5 * class_index +: 5] != sent_count[class_index]) begin
         count_changed = 1'b1;
+        if (2'(class_index) != credit_class) begin
+          other_count_changed = 1'b1;
+        end
       end
     end
   end
@@ -260,8 +266,12 @@
   logic [4:0] wait_count;
   logic [6:0] quiet_count;
   logic       change_waiting;
+  logic       header1_clears;
 
-  assign change_waiting = local_nak || local_ack != sent_ack || count_changed;
+  // The values last sent, and local_nak, follow an H1 a cycle or two late. An H1 that carries every
+  // change ends the wait in its own cycle, and a NAK that has left no longer counts as waiting
+  assign change_waiting = (local_nak && !nak_sent) || local_ack != sent_ack || count_changed;
+  assign header1_clears = header1_sent && !other_count_changed;
 
   always_ff @(posedge clk) begin
     if (reset || link_clear) begin
@@ -270,7 +280,7 @@
       idle_due <= 1'b0;
     end
     else begin
-      if (!change_waiting) begin
+      if (!change_waiting || header1_clears) begin
         wait_count <= 5'd0;
       end
       else if (wait_count != 5'(IDLE_WAIT)) begin
@@ -284,7 +294,7 @@
         quiet_count <= quiet_count + 7'd1;
       end
 
-      idle_due <= link_active && mode != MODE_RAW && (wait_count == 5'(IDLE_WAIT) || quiet_count == 7'(IDLE_KEEPALIVE));
+      idle_due <= link_active && mode != MODE_RAW && ((wait_count == 5'(IDLE_WAIT) && change_waiting && !header1_clears) || quiet_count == 7'(IDLE_KEEPALIVE));
     end
   end
 
diff -ruN a/rtl/tx_packer.sv b/rtl/tx_packer.sv
--- a/rtl/tx_packer.sv
+++ b/rtl/tx_packer.sv
@@ -117,7 +117,8 @@
   assign init_dropped = init_pending && !(link_init || link_active);
   assign mode_dropped = mode_pending && !link_active;
 
-  // a reserved flit goes first, since its beats are already on their way
+  // A reserved flit goes first, since its beats are already on their way. A data flit that the
+  // window cannot admit is not ready to send, so it does not hold back an idle flit
   always_comb begin
     start = 1'b0;
     start_kind = KIND_DATA;
@@ -141,7 +142,7 @@
       else if (mode_68 && held_bytes && data_admit) begin
         start = 1'b1;
       end
-      else if (idle_due && mode_retry && link_active && !flit_waiting && !held_bytes && !beat_valid) begin
+      else if (idle_due && mode_retry && link_active && !beat_valid && (window_full || (!flit_waiting && !held_bytes))) begin
         start = 1'b1;
         start_kind = KIND_IDLE;
       end

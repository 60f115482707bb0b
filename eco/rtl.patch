diff --git a/rtl/d2d_adapter.sv b/rtl/d2d_adapter.sv
--- a/rtl/d2d_adapter.sv
+++ b/rtl/d2d_adapter.sv
@@ -96,6 +96,8 @@ module d2d_adapter #(
   logic        mode_request;
   logic [7:0]  mode_info;
   logic        mode_sent;
+  logic        init_dropped;
+  logic        mode_dropped;
   logic        init_received;
   logic [23:0] init_received_info;
   logic        mode_received;
@@ -130,10 +132,10 @@ module d2d_adapter #(
     .link_up           (link_up),
     .init_request      (init_request),
     .init_info         (init_info),
-    .init_sent         (init_sent),
+    .init_sent         (init_sent || init_dropped),
     .mode_request      (mode_request),
     .mode_info         (mode_info),
-    .mode_sent         (mode_sent),
+    .mode_sent         (mode_sent || mode_dropped),
     .init_received     (init_received),
     .init_received_info(init_received_info),
     .mode_received     (mode_received),
@@ -225,6 +227,7 @@ module d2d_adapter #(
     .reset           (reset),
     .mode            (mode),
     .link_active     (link_active),
+    .link_init       (link_init),
     .link_clear      (link_clear),
     .tx_flush        (tx_flush),
     .init_request    (init_request),
@@ -251,6 +254,8 @@ module d2d_adapter #(
     .link_framed     (link_framed),
     .link_data       (link_data),
     .link_squash     (link_squash),
+    .init_dropped    (init_dropped),
+    .mode_dropped    (mode_dropped),
     .far_ack_valid   (far_ack_valid),
     .far_credit_class(far_credit_class),
     .far_credit_count(far_credit_count),
diff --git a/rtl/tx_packer.sv b/rtl/tx_packer.sv
--- a/rtl/tx_packer.sv
+++ b/rtl/tx_packer.sv
@@ -7,6 +7,7 @@ module tx_packer
   input  logic                   reset,
   input  logic [1:0]             mode,
   input  logic                   link_active,
+  input  logic                   link_init,
   input  logic                   link_clear,
   input  logic                   tx_flush,
   input  logic                   init_request,
@@ -39,6 +40,8 @@ module tx_packer
   output logic                   link_framed,
   output logic [255:0]           link_data,
   output logic                   link_squash,
+  output logic                   init_dropped,
+  output logic                   mode_dropped,
 
   // link credits
   input  logic                   far_ack_valid,
@@ -90,6 +93,8 @@ module tx_packer
   logic       replay_gap;
   logic       init_pending;
   logic       mode_pending;
+  logic       init_live;
+  logic       mode_live;
   logic       held_bytes;
   logic       replay_wait;
   logic       data_admit;
@@ -103,6 +108,14 @@ module tx_packer
   assign data_admit = link_active && (mode_retry ? !window_full : raw_open);
   assign replay_wait = replay_active && mode_retry && link_active;
 
+  // A queued init flit starts only while the link is in init or active, and a queued mode flit
+  // only while it is active; otherwise the request is dropped, and the link controller takes the
+  // drop as its end. So once link_up has fallen no flit starts after the one in progress
+  assign init_live = init_pending && (link_init || link_active);
+  assign mode_live = mode_pending && link_active;
+  assign init_dropped = init_pending && !(link_init || link_active);
+  assign mode_dropped = mode_pending && !link_active;
+
   // a reserved flit goes first, since its beats are already on their way
   always_comb begin
     start = 1'b0;
@@ -112,11 +125,11 @@ module tx_packer
       if (reserve && first_arrives && link_active) begin
         start = 1'b1;
       end
-      else if (init_pending) begin
+      else if (init_live) begin
         start = 1'b1;
         start_kind = KIND_INIT;
       end
-      else if (mode_pending) begin
+      else if (mode_live) begin
         start = 1'b1;
         start_kind = KIND_MODE;
       end
@@ -179,8 +192,8 @@ module tx_packer
       // the retry SRAMs are single-port, so a replay read waits one cycle after the last write
       replay_gap <= slot_busy && slot_data && slot_beat == 3'd7 && mode_retry;
 
-      init_pending <= init_request || (init_pending && !(start && start_kind == KIND_INIT));
-      mode_pending <= mode_request || (mode_pending && !(start && start_kind == KIND_MODE));
+      init_pending <= init_request || (init_live && !(start && start_kind == KIND_INIT));
+      mode_pending <= mode_request || (mode_live && !(start && start_kind == KIND_MODE));
     end
   end
 
@@ -397,7 +410,7 @@ module tx_packer
   // flit admission for the next cycle
   logic new_slot_ok;
 
-  assign new_slot_ok = !slot_busy_next && data_admit && !init_pending && !mode_pending && !init_request && !mode_request && !replay_wait;
+  assign new_slot_ok = !slot_busy_next && data_admit && !init_live && !mode_live && !init_request && !mode_request && !replay_wait;
 
   always_comb begin
     if (mode_68) begin

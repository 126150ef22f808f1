diff --git a/rtl/lane/cdr_lane.sv b/rtl/lane/cdr_lane.sv
index 0163cca..7e4113f 100644
--- a/rtl/lane/cdr_lane.sv
+++ b/rtl/lane/cdr_lane.sv
@@ -60,6 +60,7 @@ module cdr_lane #(
   logic core_reset_n;
   logic rx_reset_n;
   logic rx_core_reset_n;                // core reset as seen by rx_clk
+  logic rx_core_ready;                  // rx side out of the core reset, as seen by core_clk
 
   clock_mux u_core_clock_mux (
     .clk       (core_clk),
@@ -98,6 +99,15 @@ module cdr_lane #(
     .rst_n       (rx_core_reset_n)
   );
 
+  // The core side waits for the rx side to leave the core reset, which takes rx edges, so
+  // that nothing from before the reset, or from a stopped rx_clk, is taken as new.
+  sync_cell u_rx_core_ready_sync (
+    .clk   (core_clock),
+    .rst_n (core_reset_n),
+    .d     (rx_core_reset_n),
+    .q     (rx_core_ready)
+  );
+
   // CONFIGURATION BUNDLE
   localparam int ELEVEL_AT = 0;
   localparam int THRESH_AT = ELEVEL_AT + 7;
@@ -140,6 +150,7 @@ module cdr_lane #(
     .rx_clk        (rx_clock),
     .rx_rst_n      (rx_reset_n),
     .rx_core_rst_n (rx_core_reset_n),
+    .rx_core_ready (rx_core_ready),
     .rx_load       (rx_load)
   );
 
@@ -219,6 +230,7 @@ module cdr_lane #(
     .rx_core_rst_n (rx_core_reset_n),
     .core_clk      (core_clock),
     .core_rst_n    (core_reset_n),
+    .rx_core_ready (rx_core_ready),
     .rx_active     (rx_active)
   );
 
diff --git a/rtl/lane/cfg_handshake.sv b/rtl/lane/cfg_handshake.sv
index a4ce695..49c9fd8 100644
--- a/rtl/lane/cfg_handshake.sv
+++ b/rtl/lane/cfg_handshake.sv
@@ -16,6 +16,7 @@ module cfg_handshake #(
   input  logic            rx_clk,
   input  logic            rx_rst_n,
   input  logic            rx_core_rst_n,  // core reset synchronized into rx_clk
+  input  logic            rx_core_ready,  // rx_core_rst_n synchronized back into core_clk
   output logic            rx_load
 );
 
@@ -25,9 +26,11 @@ module cfg_handshake #(
   logic ack_sync;
   logic fresh_sync;
 
+  // The acknowledge toggle is unknown until the rx side has seen the core reset, so its copy
+  // stays cleared until then.
   sync_cell u_ack_sync (
     .clk   (core_clk),
-    .rst_n (core_rst_n),
+    .rst_n (core_rst_n & rx_core_ready),
     .d     (ack_toggle),
     .q     (ack_sync)
   );
@@ -40,9 +43,9 @@ module cfg_handshake #(
   );
 
   // CORE REQUEST
-  // After a core reset the lane waits eight cycles before it sends. The core reset reaches
-  // the rx side through its own synchronizer, and the wait covers that and the acknowledge
-  // synchronizer, so the first send never meets an acknowledge from before the reset.
+  // After a core reset the lane sends eight cycles after the rx side is seen to have left
+  // the reset. Until then the rx side may hold a load strobe or an acknowledge from before
+  // the reset, and rx_clk may be stopped, so the held bundle stays as it was.
   logic       req_toggle;
   logic       resend;
   logic [2:0] start_count;
@@ -55,7 +58,7 @@ module cfg_handshake #(
   assign send = started & !busy & (resend | fresh_sync | (bundle != held));
 
   always_ff @(posedge core_clk) begin
-    if (!core_rst_n)
+    if (!core_rst_n || !rx_core_ready)
       start_count <= '0;
     else if (!started)
       start_count <= start_count + 3'd1;
diff --git a/rtl/lane/rx_activity.sv b/rtl/lane/rx_activity.sv
index a18c5fe..a11a20d 100644
--- a/rtl/lane/rx_activity.sv
+++ b/rtl/lane/rx_activity.sv
@@ -5,6 +5,7 @@ module rx_activity (
   input  logic rx_core_rst_n,  // core reset synchronized into rx_clk
   input  logic core_clk,
   input  logic core_rst_n,
+  input  logic rx_core_ready,  // rx side out of the core reset, synchronized into core_clk
   output logic rx_active
 );
 
@@ -36,12 +37,31 @@ module rx_activity (
     .q     (toggle_sync)
   );
 
+  // RX SIDE READY
+  // The core reset clears the toggle only at an rx edge, so a toggle left at 1 by a stopped
+  // rx_clk changes when the clock starts again. The detector waits until the rx side has
+  // left the core reset, two cycles longer than that takes to show, because the toggle's
+  // synchronizer can resolve a cycle after the ready synchronizer.
+  logic [1:0] ready_wait;
+
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      ready_wait <= '0;
+    end else begin
+      ready_wait <= {ready_wait[0], rx_core_ready};
+    end
+  end
+
   // eight core cycles without a change mark rx_clk as stopped
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
       toggle_last <= 1'b0;
       idle_count  <= '0;
       rx_active   <= 1'b0;
+    end else if (!ready_wait[1]) begin
+      toggle_last <= toggle_sync;
+      idle_count  <= '0;
+      rx_active   <= 1'b0;
     end else begin
       toggle_last <= toggle_sync;
       if (toggle_sync != toggle_last) begin

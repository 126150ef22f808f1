diff --git a/rtl/lane/lane_regs.sv b/rtl/lane/lane_regs.sv
index ae5d76d..0282cb4 100644
--- a/rtl/lane/lane_regs.sv
+++ b/rtl/lane/lane_regs.sv
@@ -228,18 +228,25 @@ module lane_regs #(
   // ERRORS
   logic overflow_seen;
   logic missed_frame_seen;
+  logic locked_last;
+  logic lock_lost_seen;
   logic clear_errors;
 
   assign clear_errors = write_accepted && address == ERRORS;
 
-  // A new event wins over a clear in the same cycle.
+  // A new event wins over a clear in the same cycle. locked_last is cleared
+  // with locked by core reset, so leaving reset shows no falling edge.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       overflow_seen <= 1'b0;
       missed_frame_seen <= 1'b0;
+      locked_last <= 1'b0;
+      lock_lost_seen <= 1'b0;
     end else begin
       overflow_seen <= overflow | (overflow_seen & !(clear_errors & wdata[0]));
       missed_frame_seen <= missed_frame | (missed_frame_seen & !(clear_errors & wdata[1]));
+      locked_last <= locked;
+      lock_lost_seen <= (locked_last & !locked) | (lock_lost_seen & !(clear_errors & wdata[2]));
     end
   end
 
@@ -322,7 +329,7 @@ module lane_regs #(
       CTLE:        read_value = {28'd0, ctle_weight};
       STATUS:      read_value = {24'd0, handshake_busy, seq_state, adapt_done, eb_reset, rx_active, aligned};
       RX_STATUS:   read_value = {31'd0, locked};
-      ERRORS:      read_value = {30'd0, missed_frame_seen, overflow_seen};
+      ERRORS:      read_value = {29'd0, lock_lost_seen, missed_frame_seen, overflow_seen};
       WORDS:       read_value = words;
       SWEEPS:      read_value = sweeps;
       FRAME_WORDS: read_value = frame_words;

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
diff --git a/tb/kabru_tb.sv b/tb/kabru_tb.sv
index 177f989..8ef2082 100644
--- a/tb/kabru_tb.sv
+++ b/tb/kabru_tb.sv
@@ -272,6 +272,7 @@ module kabru_tb;
 `include "kabru_tb_lock_lost.svh"
 `include "kabru_tb_rx_active.svh"
 `include "kabru_tb_core_transfer.svh"
+`include "kabru_tb_stopped_reset.svh"
 
   // VERDICT
   task automatic finish_run();
@@ -302,9 +303,18 @@ module kabru_tb;
     void'($urandom(seed));
     case (test_name)
       "workload":    test_workload();
-      "reset_core":  begin test_reset_core(); test_core_reset_transfer(); end
+      "reset_core":  begin
+        test_reset_core();
+        test_core_reset_transfer();
+        test_core_reset_stopped_load();
+        test_core_reset_lanes_equal();
+      end
       "reset_axi":   test_reset_axi();
-      "reset_rx":    begin test_reset_rx(); test_rx_active_reset(); end
+      "reset_rx":    begin
+        test_reset_rx();
+        test_rx_active_reset();
+        test_rx_active_core_reset();
+      end
       "cdr":         test_cdr();
       "lms":         test_lms();
       "hist":        test_hist();
diff --git a/tb/kabru_tb_stopped_reset.svh b/tb/kabru_tb_stopped_reset.svh
new file mode 100644
index 0000000..1a0e578
--- /dev/null
+++ b/tb/kabru_tb_stopped_reset.svh
@@ -0,0 +1,492 @@
+  // RX EDGES SINCE THE LAST RELEASE
+  // A toggle that either reset clears starts again at the same rx edge after
+  // the release of each, so the parity of a stop is counted from the later
+  // of the last rx reset release and the last core reset release.
+  longint rx_reference_cycle[LANES] = '{default: 0};
+
+  for (genvar i = 0; i < LANES; i++) begin : g_rx_reference
+    always @(posedge rx_rst_n[i]) rx_reference_cycle[i] = rx_cycles[i];
+    always @(posedge core_rst_n) rx_reference_cycle[i] = rx_cycles[i];
+  end
+
+  // RX_ACTIVE THROUGH A CORE RESET WITH RX_CLK STOPPED
+  // A running lane's rx_clk stops at a falling edge and core_rst_n is pulsed
+  // while it stands. With the rx reset first, rx_rst_n asserts at the stop
+  // and is held for 30 rx cycles after the restart; otherwise the clock
+  // restarts out of reset. STATUS is read back to back from before the stop
+  // until a read has been accepted 14 core cycles after the clock runs out
+  // of reset. Reads accepted at least 14 core cycles after the stop and
+  // after the core reset, and answered before the clock runs out of reset,
+  // must show RX_ACTIVE 0. Reads accepted at least 14 core cycles after it
+  // runs must show 1, and so must reads answered before the stop.
+  //
+  // Reads are 16 core cycles apart, so the stop and the restart are placed
+  // at offsets from an acceptance that change from trial to trial. The two
+  // restart offsets of each order and parity are 8 core cycles apart, so a
+  // pulse of RX_ACTIVE of 8 cycles or more after the restart meets a read.
+  localparam int STOPPED_TRIALS   = 8;
+  localparam int FOLLOW_CYCLES    = 14;
+  localparam int STOPPED_BEFORE   = 46;  // core cycles stopped before the core reset
+  localparam int STOPPED_HOLD     = 16;  // core cycles of core reset
+  localparam int STOPPED_AFTER    = 40;  // core cycles stopped after the core reset
+  localparam int STOPPED_RX_RESET = 30;  // rx cycles in rx reset after the restart
+
+  task automatic test_rx_active_core_reset();
+    int unsigned reads_low;
+    int unsigned reads_high;
+    int unsigned reads_cut;
+    int unsigned order_trials[2][2];
+    real         nearest_low;
+    real         nearest_high;
+    realtime     running_since[LANES];
+    realtime     bound_ns;
+
+    bound_ns        = real'(FOLLOW_CYCLES) * core_period_ns;
+    reads_low       = 0;
+    reads_high      = 0;
+    reads_cut       = 0;
+    order_trials    = '{'{0, 0}, '{0, 0}};
+    nearest_low     = 1.0e9;
+    nearest_high    = 1.0e9;
+    status_expect   = '0;
+    strobe_interval = 150;
+    for (int i = 0; i < LANES; i++) set_word(i, NULL_DATA, NULL_ERR);
+
+    // COMMON START FOR THE PARITY COUNT
+    set_core_reset(1'b1);
+    wait_core(8);
+    set_core_reset(1'b0);
+    foreach (running_since[i]) running_since[i] = $realtime;
+
+    for (int trial = 0; trial < STOPPED_TRIALS; trial++) begin
+      int          lane;
+      bit          rx_first;
+      int          parity;
+      int          stop_lead;
+      int          restart_lead;
+      int unsigned trial_high;
+      string       order;
+      realtime     stop_time;
+      realtime     core_assert;
+      realtime     core_release;
+      realtime     restart_time;
+      realtime     run_time;
+      bit          answered;
+
+      lane         = (trial < STOPPED_TRIALS / 2) ? 0 : 5;
+      rx_first     = (trial / 2) % 2;
+      parity       = trial % 2;
+      stop_lead    = 2 * trial;
+      restart_lead = 8 * (trial / 4) + 4 * parity;
+      order        = rx_first ? "rx reset first" : "core reset alone";
+
+      // RUNNING, LOCKED AND ALIGNED
+      for (int cycle = 0; cycle < 3000 && mc_lane_status[lane] !== 1'b1; cycle++)
+        @(posedge core_clk);
+      if (mc_lane_status[lane] !== 1'b1)
+        fail($sformatf("trial %0d: lane %0d not locked and aligned before the stop", trial, lane));
+
+      burst_last = 0.0;
+      fork
+        read_burst(lane_address(lane, LR_STATUS));
+      join_none
+      while (burst_last == 0.0) @(posedge core_clk);
+      wait_core(stop_lead);
+
+      // STOP AT A FALLING EDGE OF THE WANTED PARITY
+      rx_negedge(lane);
+      if ((rx_cycles[lane] - rx_reference_cycle[lane]) % 2 != parity) rx_negedge(lane);
+      if (rx_first) rx_rst_n[lane] = 1'b0;
+      afe_cfg[lane].stop = 1'b1;
+      stop_time = $realtime;
+      order_trials[rx_first][parity]++;
+
+      // CORE RESET WITH THE CLOCK STOPPED
+      wait_core(STOPPED_BEFORE);
+      set_core_reset(1'b1);
+      core_assert = $realtime;
+      wait_core(STOPPED_HOLD);
+      set_core_reset(1'b0);
+      core_release = $realtime;
+      foreach (running_since[i]) if (i != lane) running_since[i] = core_release;
+
+      // RESTART PLACED AGAINST A READ
+      while (burst_last < core_release + real'(STOPPED_AFTER - 16) * core_period_ns)
+        @(posedge core_clk);
+      wait_core(restart_lead);
+      afe_cfg[lane].stop = 1'b0;
+      rx_posedge(lane);
+      restart_time = $realtime;
+      if (rx_first) begin
+        repeat (STOPPED_RX_RESET - 1) rx_posedge(lane);
+        rx_negedge(lane);
+        rx_rst_n[lane] = 1'b1;
+      end
+      run_time = $realtime;
+
+      answered = 1'b0;
+      for (int cycle = 0; cycle < 80 && !answered; cycle++) begin
+        @(posedge core_clk);
+        answered = burst_accept.size() > 0 && burst_accept[$] >= run_time + bound_ns;
+      end
+      burst_stop = 1'b1;
+      while (read_busy) @(posedge aclk);
+      running_since[lane] = run_time;
+
+      // JUDGE EVERY READ
+      trial_high = 0;
+      foreach (burst_accept[n]) begin
+        realtime accepted;
+        realtime answer;
+        realtime start;
+        bit      active;
+        accepted = burst_accept[n];
+        answer   = burst_answer[n];
+        active   = burst_data[n][1];
+        if (burst_resp[n] !== 2'b00) begin
+          if (burst_resp[n] === 2'b10 && accepted < core_release && answer > core_assert)
+            reads_cut++;
+          else
+            fail($sformatf("trial %0d: lane %0d STATUS read accepted %.3f ns after the stop answered %0d",
+                           trial, lane, accepted - stop_time, burst_resp[n]));
+          continue;
+        end
+        if (answer < stop_time) begin
+          if (accepted >= running_since[lane] + bound_ns && active !== 1'b1)
+            fail($sformatf("trial %0d: lane %0d STATUS %08h, RX_ACTIVE 0 with rx_clk running before the stop",
+                           trial, lane, burst_data[n]));
+        end else if (answer < run_time) begin
+          start = (answer < core_assert) ? stop_time : core_release;
+          if (accepted < stop_time + bound_ns || accepted < start + bound_ns) continue;
+          reads_low++;
+          if ((accepted - start) / core_period_ns < nearest_low)
+            nearest_low = (accepted - start) / core_period_ns;
+          if (active !== 1'b0)
+            fail($sformatf("trial %0d: lane %0d STATUS %08h, RX_ACTIVE 1 with rx_clk %0s (%0s, %0s stop; read accepted %.3f ns after the %0s, answered %.3f ns after the restart)",
+                           trial, lane, burst_data[n],
+                           (rx_first && answer >= restart_time) ? "in rx reset" : "stopped", order,
+                           parity ? "odd" : "even", accepted - start,
+                           (start == stop_time) ? "stop" : "core reset", answer - restart_time));
+        end else if (accepted >= run_time + bound_ns) begin
+          reads_high++;
+          trial_high++;
+          if ((accepted - run_time) / core_period_ns < nearest_high)
+            nearest_high = (accepted - run_time) / core_period_ns;
+          if (active !== 1'b1)
+            fail($sformatf("trial %0d: lane %0d STATUS %08h, RX_ACTIVE 0 in a read accepted %.3f ns after rx_clk ran out of reset (%0s, %0s stop)",
+                           trial, lane, burst_data[n], accepted - run_time, order,
+                           parity ? "odd" : "even"));
+        end
+      end
+      if (trial_high == 0)
+        fail($sformatf("trial %0d: lane %0d STATUS not read %0d core cycles after rx_clk ran out of reset",
+                       trial, lane, FOLLOW_CYCLES));
+    end
+
+    $display("rx_active_core_reset: %0d trials on lanes 0 and 5 (core reset alone %0d even and %0d odd stops, rx reset first %0d even and %0d odd), %0d STATUS reads with rx_clk stopped or in rx reset checked RX_ACTIVE 0 (nearest %.1f core cycles after the stop or core reset), %0d after the clock ran checked 1 (nearest %.1f core cycles after), %0d cut by the core reset",
+             STOPPED_TRIALS, order_trials[0][0], order_trials[0][1], order_trials[1][0],
+             order_trials[1][1], reads_low, nearest_low, reads_high, nearest_high, reads_cut);
+  endtask
+
+  // CORE RESET WITH RX_CLK STOPPED IN A LOAD
+  // The calibration write of test_core_reset_transfer gives the rx edge on
+  // which the pins take ELEVEL 90. The write is repeated at the same phase
+  // and rx_clk stops at the falling edge before that one, with the load
+  // strobe up. A core reset of 30 core cycles and 40 more stopped cycles
+  // follow. After the restart the pins may show the old bundle, then the one
+  // in flight, and the reset bundle only from the third rx edge on, since no
+  // request can be synchronized before then. The reset bundle must come.
+  // Each phase is run with the request toggle at both values.
+  localparam int STOP_LOAD_PHASES = 4;
+  localparam int STOP_LOAD_HOLD   = 30;
+  localparam int STOP_LOAD_AFTER  = 40;
+  localparam int STOP_LOAD_FIRST  = 3;   // earliest rx edge after the restart for a synchronized load
+
+  task automatic stop_load_trial(input int phase, input int new_edge, input bit extra_send,
+                                 output int first_new, output int first_reset);
+    int                       lane;
+    bit [1:0]                 resp;
+    bit                       done;
+    bit [CONFIG_PIN_BITS-1:0] at_stop;
+    realtime                  reset_time;
+
+    lane        = TRANSFER_LANE;
+    first_new   = 0;
+    first_reset = 0;
+    at_stop     = '0;
+    reset_time  = 0.0;
+
+    // One more completed send flips the request toggle that the stopped load carries.
+    if (extra_send) begin
+      write_weight(lane, I_ELEVEL, ELEVEL_OLD + 5);
+      for (int cycle = 0; cycle < 200 && pin_weight(lane, I_ELEVEL) != ELEVEL_OLD + 5; cycle++)
+        @(posedge core_clk);
+      if (pin_weight(lane, I_ELEVEL) != ELEVEL_OLD + 5)
+        fail($sformatf("phase %0d: ELEVEL %0d did not reach the AFE pins", phase, ELEVEL_OLD + 5));
+    end
+
+    // OLD BUNDLE AT THE PINS, HANDSHAKE IDLE
+    write_weight(lane, I_ELEVEL, ELEVEL_OLD);
+    write_weight(lane, I_THRESH0, THRESH0_OLD);
+    for (int cycle = 0; cycle < 200 && config_pins(lane) !== bundle_old; cycle++)
+      @(posedge core_clk);
+    wait_core(8);
+    if (config_pins(lane) !== bundle_old)
+      fail($sformatf("phase %0d: AFE pins show %s before the write, not the old bundle", phase,
+                     pins_text(lane)));
+
+    // SAME RX PHASE AS THE CALIBRATION
+    @(posedge aclk);
+    transfer_ref = $realtime;
+    afe_cfg[lane].rise_ns = transfer_ref + RISE_LEAD_NS
+                          + real'(phase) * afe_cfg[lane].period_ns / real'(TRANSFER_PHASES);
+    transfer_edges.delete();
+    transfer_new.delete();
+    transfer_core.delete();
+    transfer_reset_done = 1'b0;
+    transfer_bad_edges  = 0;
+    transfer_logging    = 1'b1;
+
+    // WRITE, STOP IN THE LOAD CYCLE, CORE RESET
+    fork
+      axi_write(lane_address(lane, LR_ELEVEL), weight_encode(I_ELEVEL, ELEVEL_NEW), 4'hF, resp,
+                done);
+      begin
+        while (transfer_edges.size() < new_edge) begin
+          rx_posedge(lane);
+          #0.06;
+        end
+        rx_negedge(lane);
+        at_stop = config_pins(lane);
+        afe_cfg[lane].stop = 1'b1;
+        wait_core(2);
+        set_core_reset(1'b1);
+        reset_time = $realtime;
+      end
+    join
+    if (!done || !(resp === 2'b00 || resp === 2'b10))
+      fail($sformatf("phase %0d: write of ELEVEL answered %0d", phase, resp));
+    if (at_stop !== bundle_old)
+      fail($sformatf("phase %0d: AFE pins show %s at the stop, so rx_clk did not stop in the load cycle",
+                     phase, pins_text(lane)));
+    if (reset_time + real'(STOP_LOAD_HOLD) * core_period_ns > $realtime)
+      #(reset_time + real'(STOP_LOAD_HOLD) * core_period_ns - $realtime);
+    set_core_reset(1'b0);
+    transfer_reset_done = 1'b1;
+    wait_core(STOP_LOAD_AFTER);
+
+    // RESTART
+    afe_cfg[lane].stop = 1'b0;
+    for (int count = 1; count < 200 && first_reset == 0; count++) begin
+      bit [CONFIG_PIN_BITS-1:0] pins;
+      rx_posedge(lane);
+      #0.05;
+      pins = config_pins(lane);
+      if (pins === bundle_reset) begin
+        first_reset = count;
+      end else if (pins === bundle_new) begin
+        if (first_new == 0) first_new = count;
+      end else if (pins !== bundle_old || first_new != 0) begin
+        fail($sformatf("phase %0d: AFE pins show %s at rx edge %0d after the restart", phase,
+                       pins_text(lane), count));
+        break;
+      end
+    end
+    if (first_reset == 0)
+      fail($sformatf("phase %0d: the reset values did not reach the AFE pins after the restart",
+                     phase));
+    else if (first_reset < STOP_LOAD_FIRST)
+      fail($sformatf("phase %0d: AFE pins show the reset values (%s) at rx edge %0d after the restart, before a request could be synchronized (old bundle ELEVEL %0d THRESH0 %0d, in flight ELEVEL %0d)",
+                     phase, pins_text(lane), first_reset, ELEVEL_OLD, THRESH0_OLD, ELEVEL_NEW));
+    wait_core(20);
+    if (config_pins(lane) !== bundle_reset)
+      fail($sformatf("phase %0d: AFE pins left the reset values for %s", phase, pins_text(lane)));
+    transfer_logging = 1'b0;
+    afe_cfg[lane].rise_ns = 0.0;
+    if (transfer_bad_edges > 0)
+      fail($sformatf("phase %0d, rx_clk stopped in the load: %s", phase, transfer_bad));
+  endtask
+
+  task automatic test_core_reset_stopped_load();
+    int reset_low;
+    int reset_high;
+    int loaded;
+
+    reset_low  = 1000;
+    reset_high = -1;
+    loaded     = 0;
+    status_expect   = '0;
+    strobe_interval = 0;
+    for (int step = 0; step < STOP_LOAD_PHASES; step++) begin
+      int phase;
+      int new_edge;
+      int first_new;
+      int first_reset;
+      bit in_window;
+
+      phase = (step * TRANSFER_PHASES) / STOP_LOAD_PHASES + 1;
+      transfer_trial(phase, PLACE_NONE, 0, 0.0, new_edge, in_window);
+      if (new_edge < 3) continue;
+      for (int extra = 0; extra < 2; extra++) begin
+        stop_load_trial(phase, new_edge, extra, first_new, first_reset);
+        if (first_new > 0) loaded++;
+        if (first_reset < reset_low) reset_low = first_reset;
+        if (first_reset > reset_high) reset_high = first_reset;
+      end
+    end
+    $display("core_reset_stopped_load: %0d core resets on lane %0d with rx_clk stopped in the load cycle (%0d phases, both request toggle values), in-flight bundle at the pins after the restart in %0d, reset values from rx edge %0d to %0d after the restart",
+             2 * STOP_LOAD_PHASES, TRANSFER_LANE, STOP_LOAD_PHASES, loaded, reset_low, reset_high);
+  endtask
+
+  // EVERY LANE ALIKE THROUGH A CORE RESET
+  // Every lane's rx_clk runs at exactly 1 ns with its rising edges at one
+  // time, and every lane holds the same configuration. A core reset is
+  // made at six rx phases against core_clk with the clocks running, and at
+  // three with every clock stopped through the reset and restarted
+  // together. Each lane's AFE configuration pins are recorded at every rx
+  // edge from the reset on, and every lane must change at the same edges to
+  // the same values, ending at the reset values.
+  localparam int EQUAL_RUNNING = 6;
+  localparam int EQUAL_STOPPED = 3;
+  localparam int EQUAL_HOLD    = 30;
+  localparam int EQUAL_WATCH   = 120;  // core cycles recorded after the release or restart
+
+  bit                       equal_logging = 0;
+  realtime                  equal_time[LANES][$];
+  bit [CONFIG_PIN_BITS-1:0] equal_value[LANES][$];
+  bit [CONFIG_PIN_BITS-1:0] equal_last[LANES];
+
+  for (genvar i = 0; i < LANES; i++) begin : g_equal_watch
+    always @(posedge rx_clk[i]) begin
+      realtime moment;
+      moment = $realtime;
+      if (equal_logging) begin
+        #0.05;
+        if (config_pins(i) !== equal_last[i]) begin
+          equal_last[i] = config_pins(i);
+          equal_time[i].push_back(moment);
+          equal_value[i].push_back(equal_last[i]);
+        end
+      end
+    end
+  end
+
+  function automatic string change_text(input int lane, input realtime origin);
+    string text;
+    text = "";
+    for (int n = 0; n < equal_time[lane].size(); n++)
+      text = {text, $sformatf(" %.3f", equal_time[lane][n] - origin)};
+    if (text == "") text = " none";
+    return text;
+  endfunction
+
+  task automatic test_core_reset_lanes_equal();
+    int unsigned lanes_differ;
+    real         first_low;
+    real         first_high;
+
+    lanes_differ    = 0;
+    first_low       = 1.0e9;
+    first_high      = -1.0e9;
+    status_expect   = '0;
+    strobe_interval = 0;
+    for (int i = 0; i < LANES; i++) begin
+      set_word(i, NULL_DATA, NULL_ERR);
+      afe_cfg[i].period_ns = 1.0;
+    end
+
+    for (int round = 0; round < EQUAL_RUNNING + EQUAL_STOPPED; round++) begin
+      bit       stopped;
+      int       phase;
+      real      phase_ns;
+      bit [5:0] offset;
+      bit       all_there;
+      realtime  origin;
+      string    kind;
+
+      stopped  = round >= EQUAL_RUNNING;
+      phase    = stopped ? 2 * (round - EQUAL_RUNNING) + 1 : round;
+      phase_ns = $floor(1000.0 * real'(phase) / real'(EQUAL_RUNNING)) / 1000.0;
+      offset   = 6'(10 + round);
+      kind     = stopped ? "stopped through the reset" : "running";
+
+      // ONE OFFSET AT EVERY LANE'S PINS
+      for (int i = 0; i < LANES; i++) lane_write(i, LR_MON_OFFSET, 32'(offset));
+      all_there = 1'b0;
+      for (int cycle = 0; cycle < 200 && !all_there; cycle++) begin
+        @(posedge core_clk);
+        all_there = 1'b1;
+        for (int i = 0; i < LANES; i++) if (afe_mon_offset[i] !== offset) all_there = 1'b0;
+      end
+      if (!all_there) fail($sformatf("round %0d: offset %0d not at every lane's AFE pins", round, offset));
+      wait_core(8);
+
+      // ONE RX PHASE IN EVERY LANE
+      @(posedge core_clk);
+      for (int i = 0; i < LANES; i++) afe_cfg[i].rise_ns = $realtime + 3.0 + phase_ns;
+      #(6.0);
+      for (int i = 1; i < LANES; i++)
+        if (rx_edge_time[i] != rx_edge_time[0])
+          fail($sformatf("round %0d: rx_clk of lane %0d rises at %.3f ns, lane 0 at %.3f ns", round,
+                         i, rx_edge_time[i], rx_edge_time[0]));
+      if (stopped) begin
+        rx_negedge(0);
+        for (int i = 0; i < LANES; i++) afe_cfg[i].stop = 1'b1;
+      end
+
+      // CORE RESET
+      for (int i = 0; i < LANES; i++) begin
+        equal_time[i].delete();
+        equal_value[i].delete();
+        equal_last[i] = config_pins(i);
+      end
+      equal_logging = 1'b1;
+      set_core_reset(1'b1);
+      wait_core(EQUAL_HOLD);
+      set_core_reset(1'b0);
+      origin = $realtime;
+      if (stopped) begin
+        wait_core(40);
+        @(posedge core_clk);
+        origin = $realtime + 3.0 + phase_ns;
+        for (int i = 0; i < LANES; i++) begin
+          afe_cfg[i].rise_ns = origin;
+          afe_cfg[i].stop    = 1'b0;
+        end
+      end
+      wait_core(EQUAL_WATCH);
+      equal_logging = 1'b0;
+
+      // SAME EDGES, SAME VALUES
+      for (int i = 1; i < LANES; i++) begin
+        bit differ;
+        differ = equal_time[i].size() != equal_time[0].size();
+        for (int n = 0; n < equal_time[i].size() && !differ; n++) begin
+          differ = equal_time[i][n] != equal_time[0][n] || equal_value[i][n] !== equal_value[0][n];
+        end
+        if (differ) begin
+          lanes_differ++;
+          fail($sformatf("round %0d (phase %0d of %0d, rx_clk %0s): lane %0d's AFE pins changed at%0s ns, lane 0's at%0s ns after the %0s",
+                         round, phase, EQUAL_RUNNING, kind, i, change_text(i, origin),
+                         change_text(0, origin), stopped ? "restart" : "release"));
+        end
+      end
+      for (int i = 0; i < LANES; i++) begin
+        bit at_reset;
+        at_reset = afe_mon_offset[i] === '0;
+        for (int k = 0; k < N_INTEG; k++) if (pin_weight(i, k) != weight_reset(k)) at_reset = 1'b0;
+        if (!at_reset)
+          fail($sformatf("round %0d: lane %0d AFE pins not at the reset values after the core reset (offset %0d)",
+                         round, i, afe_mon_offset[i]));
+      end
+      if (equal_time[0].size() > 0) begin
+        if (equal_time[0][0] - origin < first_low) first_low = equal_time[0][0] - origin;
+        if (equal_time[0][0] - origin > first_high) first_high = equal_time[0][0] - origin;
+      end
+      for (int i = 0; i < LANES; i++) afe_cfg[i].rise_ns = 0.0;
+    end
+
+    $display("core_reset_lanes_equal: %0d core resets with every rx_clk at 1 ns in phase (%0d rx phases running, %0d stopped through the reset and restarted together), first pin change %.3f to %.3f ns after the release or restart, %0d lane comparisons differing from lane 0",
+             EQUAL_RUNNING + EQUAL_STOPPED, EQUAL_RUNNING, EQUAL_STOPPED, first_low, first_high,
+             lanes_differ);
+  endtask

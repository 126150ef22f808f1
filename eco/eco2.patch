diff --git a/rtl/lane/cdr_lane.sv b/rtl/lane/cdr_lane.sv
index 5d828d6..0163cca 100644
--- a/rtl/lane/cdr_lane.sv
+++ b/rtl/lane/cdr_lane.sv
@@ -214,11 +214,12 @@ module cdr_lane #(
   logic locked_sync;
 
   rx_activity u_rx_activity (
-    .rx_clk     (rx_clock),
-    .rx_rst_n   (rx_reset_n),
-    .core_clk   (core_clock),
-    .core_rst_n (core_reset_n),
-    .rx_active  (rx_active)
+    .rx_clk        (rx_clock),
+    .rx_rst_n      (rx_reset_n),
+    .rx_core_rst_n (rx_core_reset_n),
+    .core_clk      (core_clock),
+    .core_rst_n    (core_reset_n),
+    .rx_active     (rx_active)
   );
 
   sync_cell u_lock_sync (
diff --git a/rtl/lane/cfg_handshake.sv b/rtl/lane/cfg_handshake.sv
index 0fac17a..a4ce695 100644
--- a/rtl/lane/cfg_handshake.sv
+++ b/rtl/lane/cfg_handshake.sv
@@ -71,13 +71,14 @@ module cfg_handshake #(
     end
   end
 
-  // The held bundle only changes together with the request toggle, so the rx side always
-  // loads it after it has settled.
+  // The held bundle changes only with a send, together with the request toggle, so the rx
+  // side always loads it after it has settled. A core reset leaves it as it was, and the
+  // first send after the reset carries the reset bundle.
   logic held_clk;
 
   clock_gate u_held_gate (
     .clk         (core_clk),
-    .enable      (!core_rst_n | send),
+    .enable      (send),
     .test_enable (scan_en),
     .gated_clk   (held_clk)
   );
diff --git a/rtl/lane/rx_activity.sv b/rtl/lane/rx_activity.sv
index fb15895..a18c5fe 100644
--- a/rtl/lane/rx_activity.sv
+++ b/rtl/lane/rx_activity.sv
@@ -2,6 +2,7 @@
 module rx_activity (
   input  logic rx_clk,
   input  logic rx_rst_n,
+  input  logic rx_core_rst_n,  // core reset synchronized into rx_clk
   input  logic core_clk,
   input  logic core_rst_n,
   output logic rx_active
@@ -10,13 +11,15 @@ module rx_activity (
   localparam logic [2:0] IDLE_LIMIT = 3'd7;
 
   // RX TOGGLE
-  // Held while rx is in reset, so the lane reads as inactive until rx runs
+  // Holds while rx is in reset, so an rx_clk that stops and starts again in
+  // the reset shows no change. Only the core reset clears it, while the core
+  // side is in reset too, so that it starts from a known value.
   logic rx_toggle;
 
   always_ff @(posedge rx_clk) begin
-    if (!rx_rst_n) begin
+    if (!rx_core_rst_n) begin
       rx_toggle <= 1'b0;
-    end else begin
+    end else if (rx_rst_n) begin
       rx_toggle <= ~rx_toggle;
     end
   end
diff --git a/tb/afe_model.sv b/tb/afe_model.sv
index f05023d..bf2adad 100644
--- a/tb/afe_model.sv
+++ b/tb/afe_model.sv
@@ -68,7 +68,9 @@ module afe_model
       position = (position < 0.5) ? 4.0 * position - 1.0 : 3.0 - 4.0 * position;
       period_ns = (base_ps + spread_ps * position) / 1000.0;
       if (period_ns < 0.9945) period_ns = 0.9945;
+      if (cfg.period_ns > 0.0) period_ns = cfg.period_ns;
       while (cfg.stop) #1;
+      if (cfg.rise_ns > $realtime) #(cfg.rise_ns - $realtime);
       rx_clk = 1'b1;
       #(period_ns / 2.0);
       rx_clk = 1'b0;
diff --git a/tb/kabru_tb.sv b/tb/kabru_tb.sv
index 6fcef28..177f989 100644
--- a/tb/kabru_tb.sv
+++ b/tb/kabru_tb.sv
@@ -270,6 +270,8 @@ module kabru_tb;
 `include "kabru_tb_afe.svh"
 `include "kabru_tb_tests.svh"
 `include "kabru_tb_lock_lost.svh"
+`include "kabru_tb_rx_active.svh"
+`include "kabru_tb_core_transfer.svh"
 
   // VERDICT
   task automatic finish_run();
@@ -300,9 +302,9 @@ module kabru_tb;
     void'($urandom(seed));
     case (test_name)
       "workload":    test_workload();
-      "reset_core":  test_reset_core();
+      "reset_core":  begin test_reset_core(); test_core_reset_transfer(); end
       "reset_axi":   test_reset_axi();
-      "reset_rx":    test_reset_rx();
+      "reset_rx":    begin test_reset_rx(); test_rx_active_reset(); end
       "cdr":         test_cdr();
       "lms":         test_lms();
       "hist":        test_hist();
@@ -311,6 +313,8 @@ module kabru_tb;
       "regs":        test_regs();
       "settle":      test_settle();
       "lock_lost":   test_lock_lost();
+      "rx_active_reset":     test_rx_active_reset();
+      "core_reset_transfer": test_core_reset_transfer();
       default:       fail({"unknown test ", test_name});
     endcase
     $display("test %s: %0.1f ns simulated, %0d core cycles", test_name, $realtime, core_cycles);
diff --git a/tb/kabru_tb_core_transfer.svh b/tb/kabru_tb_core_transfer.svh
new file mode 100644
index 0000000..7877853
--- /dev/null
+++ b/tb/kabru_tb_core_transfer.svh
@@ -0,0 +1,291 @@
+  // AFE PINS ACROSS A CORE RESET DURING A TRANSFER
+  // The lane's AFE pins hold ELEVEL 70 and THRESH0 -10 with the handshake
+  // idle, and ELEVEL is written with 90. core_rst_n is then asserted alone
+  // for 30 core cycles. While it is asserted the pins may show only the old
+  // bundle or the one in flight; the reset bundle may come only through the
+  // send after the reset, and must come then.
+  //
+  // The failing window is narrow: the rx edge on which the load starts must
+  // be followed by two core edges before the next rx edge, and the reset
+  // must come between that rx edge and the first of those core edges. The
+  // lane's rx_clk runs at exactly 1 ns, and before each write one of its
+  // rising edges is placed against the AXI clock at one of 18 phases, 1/18
+  // of a period apart, so one of the phases has a window between 55 and
+  // 111 ps wide. At each phase a write with no reset first finds
+  // the rx edge on which the pins change, which is fixed in simulation. The
+  // reset is then placed from 30 ps before to 110 ps after the edge before
+  // it in 20 ps steps, and at three coarse points between the write's
+  // acceptance and about 6 ns after its response, shifted from phase to
+  // phase.
+  localparam int  TRANSFER_LANE   = 0;
+  localparam int  TRANSFER_PHASES = 18;
+  localparam int  TRANSFER_DENSE  = 8;
+  localparam int  TRANSFER_COARSE = 3;
+  localparam real COARSE_STEP_NS  = 6.0;
+  localparam int  TRANSFER_HOLD   = 30;     // core cycles of reset
+  localparam real RISE_LEAD_NS    = 1.05;   // from the AXI edge to the placed rx edge, over a period
+  localparam int  ELEVEL_OLD      = 70;
+  localparam int  ELEVEL_NEW      = 90;
+  localparam int  THRESH0_OLD     = -10;
+
+  typedef enum int {PLACE_NONE, PLACE_LOAD, PLACE_WRITE} reset_place_e;
+
+  bit [CONFIG_PIN_BITS-1:0] bundle_old;
+  bit [CONFIG_PIN_BITS-1:0] bundle_new;
+  bit [CONFIG_PIN_BITS-1:0] bundle_reset;
+  bit          transfer_logging = 0;
+  bit          transfer_reset_done = 0;
+  realtime     transfer_ref = 0.0;
+  realtime     transfer_edges[$];       // rx edges from the placed one on
+  bit          transfer_new[$];         // the pins show the new bundle after that edge
+  realtime     transfer_core[$];        // core edges meanwhile
+  int unsigned transfer_checked = 0;    // rx edges judged with core_rst_n asserted
+  int unsigned transfer_faults = 0;     // trials with a bad pin value
+  int unsigned transfer_bad_edges = 0;  // in this trial
+  string       transfer_bad = "";
+
+  function automatic bit [CONFIG_PIN_BITS-1:0] with_weights(input bit [CONFIG_PIN_BITS-1:0] base,
+                                                            input int elevel, input int thresh0);
+    base[OFFSET_BITS +: ELEVEL_BITS]               = ELEVEL_BITS'(elevel);
+    base[OFFSET_BITS + ELEVEL_BITS +: THRESH_BITS] = THRESH_BITS'(thresh0);
+    return base;
+  endfunction
+
+  function automatic string pins_text(input int lane);
+    return $sformatf("ELEVEL %0d THRESH0 %0d", pin_weight(lane, I_ELEVEL),
+                     pin_weight(lane, I_THRESH0));
+  endfunction
+
+  // PIN WATCH
+  // Pins are sampled just after each rx edge of the lane, once its register
+  // has loaded.
+  always @(posedge core_clk) if (transfer_logging) transfer_core.push_back($realtime);
+
+  always @(posedge rx_clk[TRANSFER_LANE]) begin
+    bit                       in_reset;
+    realtime                  moment;
+    bit [CONFIG_PIN_BITS-1:0] pins;
+    in_reset = core_rst_n !== 1'b1;
+    moment   = $realtime;
+    if (transfer_logging && moment > transfer_ref + 0.5) begin
+      #0.05;
+      pins = config_pins(TRANSFER_LANE);
+      transfer_edges.push_back(moment);
+      transfer_new.push_back(pins === bundle_new);
+      if (in_reset) transfer_checked++;
+      if (pins !== bundle_old && pins !== bundle_new
+          && (in_reset || !transfer_reset_done || pins !== bundle_reset)) begin
+        if (transfer_bad_edges == 0) begin
+          string when;
+          if (in_reset) when = "while core_rst_n is asserted";
+          else if (transfer_reset_done) when = "after the core reset";
+          else when = "before the reset";
+          transfer_bad = $sformatf("AFE pins show %s at the rx edge at %.3f ns, %0s",
+                                   pins_text(TRANSFER_LANE), moment, when);
+        end
+        transfer_bad_edges++;
+      end
+    end
+  end
+
+  // One write of ELEVEL with the rx phase placed, and a core reset placed
+  // against the load edge or the write's acceptance. Gives the number of the
+  // rx edge, counted from the placed one, after which the pins first showed
+  // the new bundle, and whether the reset fell in the window.
+  task automatic transfer_trial(input int phase, input reset_place_e place, input int load_edge,
+                                input real offset_ns, output int new_edge, output bit in_window);
+    int        lane;
+    realtime   reset_time;
+    realtime   accept_time;
+    realtime   response_time;
+    bit [1:0]  resp;
+    bit        done;
+
+    lane      = TRANSFER_LANE;
+    new_edge  = -1;
+    in_window = 1'b0;
+
+    // OLD BUNDLE AT THE PINS, HANDSHAKE IDLE
+    write_weight(lane, I_ELEVEL, ELEVEL_OLD);
+    write_weight(lane, I_THRESH0, THRESH0_OLD);
+    for (int cycle = 0; cycle < 200 && !(pin_weight(lane, I_ELEVEL) == ELEVEL_OLD
+                                         && pin_weight(lane, I_THRESH0) == THRESH0_OLD); cycle++)
+      @(posedge core_clk);
+    wait_core(8);
+    for (int i = 0; i < N_INTEG; i++) begin
+      int expected;
+      expected = (i == I_ELEVEL) ? ELEVEL_OLD : (i == I_THRESH0) ? THRESH0_OLD : weight_reset(i);
+      if (pin_weight(lane, i) != expected)
+        fail($sformatf("lane %0d: weight %0d at the AFE pins is %0d before the write, expected %0d",
+                       lane, i, pin_weight(lane, i), expected));
+    end
+    if (afe_mon_offset[lane] !== '0)
+      fail($sformatf("lane %0d: monitor offset %0d at the AFE pins", lane, afe_mon_offset[lane]));
+    bundle_old   = config_pins(lane);
+    bundle_new   = with_weights(bundle_old, ELEVEL_NEW, THRESH0_OLD);
+    bundle_reset = with_weights(bundle_old, weight_reset(I_ELEVEL), weight_reset(I_THRESH0));
+
+    // RX PHASE AGAINST THE AXI CLOCK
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
+    // WRITE AND RESET
+    reset_time    = 0.0;
+    accept_time   = 0.0;
+    response_time = 0.0;
+    fork
+      begin
+        do @(posedge aclk); while (!(s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1));
+        accept_time = $realtime;
+        do @(posedge aclk); while (!(s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1));
+        response_time = $realtime;
+      end
+      axi_write(lane_address(lane, LR_ELEVEL), weight_encode(I_ELEVEL, ELEVEL_NEW), 4'hF, resp,
+                done);
+      if (place == PLACE_WRITE) begin
+        wait (accept_time != 0.0);
+        #(offset_ns);
+        core_rst_n = 1'b0;
+        reset_time = $realtime;
+      end else if (place == PLACE_LOAD) begin
+        realtime target;
+        while (transfer_edges.size() < load_edge) begin
+          rx_posedge(lane);
+          #0.06;
+        end
+        target = 2.0 * transfer_edges[load_edge - 1] - transfer_edges[load_edge - 2] + offset_ns;
+        if (target <= $realtime)
+          fail($sformatf("lane %0d: reset aimed at %.3f ns, already past", lane, target));
+        else
+          #(target - $realtime);
+        core_rst_n = 1'b0;
+        reset_time = $realtime;
+      end
+    join
+    if (!done || !(resp === 2'b00 || (resp === 2'b10 && reset_time > 0.0)))
+      fail($sformatf("lane %0d: write of ELEVEL answered %0d", lane, resp));
+
+    if (place == PLACE_NONE) begin
+      for (int cycle = 0; cycle < 100 && new_edge < 0; cycle++) begin
+        @(posedge core_clk);
+        foreach (transfer_new[n]) if (new_edge < 0 && transfer_new[n]) new_edge = n;
+      end
+      if (new_edge < 0)
+        fail($sformatf("lane %0d: ELEVEL %0d did not reach the AFE pins", lane, ELEVEL_NEW));
+      transfer_logging = 1'b0;
+      if (transfer_bad_edges > 0) begin
+        transfer_faults++;
+        fail($sformatf("lane %0d, phase %0d, write with no reset: %s", lane, phase, transfer_bad));
+      end
+      afe_cfg[lane].rise_ns = 0.0;
+      return;
+    end
+
+    // HOLD, RELEASE, RESET BUNDLE SENT
+    if (reset_time + real'(TRANSFER_HOLD) * core_period_ns > $realtime)
+      #(reset_time + real'(TRANSFER_HOLD) * core_period_ns - $realtime);
+    @(negedge core_clk);
+    core_rst_n = 1'b1;
+    transfer_reset_done = 1'b1;
+    for (int cycle = 0; cycle < 150 && config_pins(lane) !== bundle_reset; cycle++)
+      @(posedge core_clk);
+    if (config_pins(lane) !== bundle_reset)
+      fail($sformatf("lane %0d: AFE pins show %s %0d core cycles after the core reset, not the reset values",
+                     lane, pins_text(lane), 150));
+    rx_posedge(lane);
+    #0.1;
+    transfer_logging = 1'b0;
+    afe_cfg[lane].rise_ns = 0.0;
+
+    if (transfer_bad_edges > 0) begin
+      transfer_faults++;
+      fail($sformatf("lane %0d, phase %0d, core reset %.3f ns after the rx edge that starts the load (%.3f ns after the write response): %s, in %0d rx edges (old bundle ELEVEL %0d THRESH0 %0d, in flight ELEVEL %0d)",
+                     lane, phase, (load_edge >= 1 && load_edge < transfer_edges.size())
+                     ? reset_time - transfer_edges[load_edge] : 0.0, reset_time - response_time,
+                     transfer_bad, transfer_bad_edges, ELEVEL_OLD, THRESH0_OLD, ELEVEL_NEW));
+    end
+
+    // WINDOW
+    // The reset fell after the rx edge that starts the load and before the
+    // next core edge, and a second core edge came before the rx edge that
+    // loads the pins.
+    if (load_edge >= 2 && load_edge + 1 < transfer_edges.size()) begin
+      realtime load_time;
+      realtime next_time;
+      load_time = transfer_edges[load_edge];
+      next_time = transfer_edges[load_edge + 1];
+      foreach (transfer_core[n]) begin
+        if (transfer_core[n] <= load_time) continue;
+        in_window = reset_time > load_time && reset_time < transfer_core[n]
+                 && n + 1 < transfer_core.size() && transfer_core[n + 1] < next_time;
+        break;
+      end
+    end
+  endtask
+
+  task automatic test_core_reset_transfer();
+    int unsigned trials;
+    int unsigned windows;
+    int unsigned phases_open;
+    int          load_span[2];
+
+    for (int i = 0; i < LANES; i++) set_word(i, NULL_DATA, NULL_ERR);
+    afe_cfg[TRANSFER_LANE].period_ns = 1.0;
+    power_up();
+    wait_core(40);
+    trials      = 0;
+    windows     = 0;
+    phases_open = 0;
+    load_span   = '{1000, -1000};
+
+    for (int phase = 0; phase < TRANSFER_PHASES; phase++) begin
+      int new_edge;
+      int load_edge;
+      int unused;
+      bit in_window;
+      int phase_windows;
+
+      // CALIBRATION
+      transfer_trial(phase, PLACE_NONE, 0, 0.0, new_edge, in_window);
+      if (new_edge < 3) begin
+        fail($sformatf("phase %0d: the pins changed at rx edge %0d after the placed one", phase,
+                       new_edge));
+        continue;
+      end
+      load_edge = new_edge - 1;
+      if (load_edge < load_span[0]) load_span[0] = load_edge;
+      if (load_edge > load_span[1]) load_span[1] = load_edge;
+
+      // SWEEP
+      phase_windows = 0;
+      for (int step = 0; step < TRANSFER_DENSE; step++) begin
+        transfer_trial(phase, PLACE_LOAD, load_edge, -0.03 + 0.02 * real'(step), unused,
+                       in_window);
+        trials++;
+        phase_windows += in_window;
+      end
+      for (int step = 0; step < TRANSFER_COARSE; step++) begin
+        transfer_trial(phase, PLACE_WRITE, load_edge,
+                       0.02 + COARSE_STEP_NS * (real'(step) + real'(phase) / real'(TRANSFER_PHASES)),
+                       unused, in_window);
+        trials++;
+        phase_windows += in_window;
+      end
+      windows += phase_windows;
+      if (phase_windows > 0) phases_open++;
+    end
+
+    if (windows == 0)
+      fail("no core reset fell between the load edge and the first of two core edges before the next rx edge");
+    $display("core_reset_transfer: %0d phases, %0d core resets on lane %0d (load %0d to %0d rx edges after the placed one), %0d of them in the window at %0d phases, %0d rx edges in reset checked, %0d pin faults",
+             TRANSFER_PHASES, trials, TRANSFER_LANE, load_span[0], load_span[1], windows,
+             phases_open, transfer_checked, transfer_faults);
+  endtask
diff --git a/tb/kabru_tb_pkg.sv b/tb/kabru_tb_pkg.sv
index 22e65ea..90c02a4 100644
--- a/tb/kabru_tb_pkg.sv
+++ b/tb/kabru_tb_pkg.sv
@@ -26,6 +26,8 @@ package kabru_tb_pkg;
     bit [31:0]   err2;
     bit          sweep_check;   // the monitor offset may only step up by one
     bit          stop;          // hold rx_clk low
+    real         rise_ns;       // no rising edge of rx_clk before this time
+    real         period_ns;     // fixed rx_clk period, 0 for the lane's own with spread
     int          amplitude;     // +3 symbol level of the channel
     int          isi[8];        // post-cursors 1 to 8 in units per symbol unit
     int          ctle_gain;     // post-cursor 1 removed per CTLE step
diff --git a/tb/kabru_tb_rx_active.svh b/tb/kabru_tb_rx_active.svh
new file mode 100644
index 0000000..9fc1089
--- /dev/null
+++ b/tb/kabru_tb_rx_active.svh
@@ -0,0 +1,178 @@
+  // BACK-TO-BACK READS
+  // ARVALID and RREADY stay high, so the slave takes a new read at the first
+  // AXI edge at which it can. Each answer is kept with the time its read was
+  // accepted.
+  bit        burst_stop = 0;
+  realtime   burst_last = 0.0;    // last acceptance
+  realtime   burst_accept[$];
+  realtime   burst_answer[$];
+  bit [31:0] burst_data[$];
+  bit [1:0]  burst_resp[$];
+
+  task automatic read_burst(input bit [15:0] addr);
+    realtime accepted;
+    bit      open;
+    while (read_busy) @(posedge aclk);
+    read_busy = 1'b1;
+    burst_accept.delete();
+    burst_answer.delete();
+    burst_data.delete();
+    burst_resp.delete();
+    open     = 1'b0;
+    accepted = 0.0;
+    @(posedge aclk);
+    #0.1;
+    s_axi_araddr  = addr;
+    s_axi_arvalid = 1'b1;
+    s_axi_rready  = 1'b1;
+    forever begin
+      @(posedge aclk);
+      if (s_axi_aresetn !== 1'b1) break;
+      if (open && s_axi_rvalid === 1'b1) begin
+        burst_accept.push_back(accepted);
+        burst_answer.push_back($realtime);
+        burst_data.push_back(s_axi_rdata);
+        burst_resp.push_back(s_axi_rresp);
+        open = 1'b0;
+      end
+      if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
+        accepted   = $realtime;
+        burst_last = accepted;
+        open       = 1'b1;
+      end
+      if (burst_stop) begin
+        #0.1;
+        s_axi_arvalid = 1'b0;
+        if (!open) break;
+      end
+    end
+    #0.1;
+    s_axi_arvalid = 1'b0;
+    s_axi_rready  = 1'b0;
+    burst_stop    = 1'b0;
+    read_busy     = 1'b0;
+  endtask
+
+  // RX CYCLES AT THE LAST RELEASE OF EACH LANE'S RX RESET
+  longint rx_released_cycle[LANES] = '{default: 0};
+
+  for (genvar i = 0; i < LANES; i++) begin : g_rx_release
+    always @(posedge rx_rst_n[i]) rx_released_cycle[i] = rx_cycles[i];
+  end
+
+  // RX_ACTIVE THROUGH AN RX RESET WITH RX_CLK STOPPED
+  // A locked and aligned lane enters rx reset at a falling edge of its
+  // rx_clk, and the clock stops there, so no rx edge sees the reset before
+  // the stop. The clock starts again 20 to 40 core cycles later with the
+  // reset still asserted, and the reset ends 30 rx cycles after that. STATUS
+  // is read back to back from the stop until RX_ACTIVE is seen again after
+  // the release, and every read answered before the release must show
+  // RX_ACTIVE 0, except those accepted in the first 16 core cycles of the
+  // stop, while the stop may not yet be detected.
+  //
+  // Back-to-back reads come only every 16 core cycles, so the restart is
+  // placed 0 to 14 core cycles after an acceptance, in steps of 2, to move
+  // the reads across the first cycles after the restart. Each placement is
+  // tried with an even and with an odd number of rx edges from the last
+  // release to the stop, because any state toggled in rx_clk stands at
+  // either value when the clock stops.
+  localparam int ACTIVE_TRIALS = 16;
+  localparam int ACTIVE_LANE   = 0;
+  localparam int ACTIVE_QUIET  = 16;  // core cycles into the stop before reads are judged
+  localparam int ACTIVE_RETURN = 80;  // core cycles from the release to a read of RX_ACTIVE 1
+
+  task automatic test_rx_active_reset();
+    int unsigned reads_judged;
+    int unsigned reads_restarted;
+    int unsigned parity_trials[2];
+    int          lane;
+
+    lane = ACTIVE_LANE;
+    for (int i = 0; i < LANES; i++) set_word(i, NULL_DATA, NULL_ERR);
+    bring_up(32'h0, 32'h0120_0040, 32'd128, 150);
+    status_expect   = 8'hFF & ~(8'h1 << lane);
+    reads_judged    = 0;
+    reads_restarted = 0;
+    parity_trials   = '{0, 0};
+
+    for (int trial = 0; trial < ACTIVE_TRIALS; trial++) begin
+      bit [31:0] value;
+      int        parity;
+      int        lead;
+      string     stop_kind;
+      realtime   stop_time;
+      realtime   restart_time;
+      realtime   release_time;
+      realtime   active_time;
+
+      // LOCKED AND ALIGNED
+      for (int cycle = 0; cycle < 3000 && mc_lane_status[lane] !== 1'b1; cycle++)
+        @(posedge core_clk);
+      if (mc_lane_status[lane] !== 1'b1)
+        fail($sformatf("trial %0d: lane %0d not locked and aligned before its rx reset", trial,
+                       lane));
+      lane_read(lane, LR_STATUS, value);
+      if (value[1:0] !== 2'b11)
+        fail($sformatf("trial %0d: lane %0d STATUS %08h with rx_clk running, before the reset",
+                       trial, lane, value));
+
+      // RESET AND STOP AT ONE FALLING EDGE
+      parity = trial % 2;
+      lead   = 2 * (trial / 2);
+      if (parity) stop_kind = "odd";
+      else stop_kind = "even";
+      rx_negedge(lane);
+      if ((rx_cycles[lane] - rx_released_cycle[lane]) % 2 != parity) rx_negedge(lane);
+      rx_rst_n[lane]     = 1'b0;
+      afe_cfg[lane].stop = 1'b1;
+      stop_time          = $realtime;
+      parity_trials[parity]++;
+      wait_core(4);
+      burst_last = 0.0;
+      fork
+        read_burst(lane_address(lane, LR_STATUS));
+      join_none
+
+      // RESTART IN RESET, THEN RELEASE
+      while (burst_last < stop_time + real'(ACTIVE_QUIET) * core_period_ns) @(posedge core_clk);
+      wait_core(lead);
+      afe_cfg[lane].stop = 1'b0;
+      rx_posedge(lane);
+      restart_time = $realtime;
+      repeat (29) rx_posedge(lane);
+      rx_negedge(lane);
+      rx_rst_n[lane] = 1'b1;
+      release_time = $realtime;
+      active_time  = 0.0;
+      for (int cycle = 0; cycle < ACTIVE_RETURN && active_time == 0.0; cycle++) begin
+        @(posedge core_clk);
+        if (burst_data.size() > 0 && burst_data[$][1] === 1'b1 && burst_accept[$] > release_time)
+          active_time = burst_accept[$];
+      end
+      burst_stop = 1'b1;
+      while (read_busy) @(posedge aclk);
+
+      // EVERY READ ANSWERED IN RESET
+      foreach (burst_accept[n]) begin
+        if (burst_resp[n] !== 2'b00)
+          fail($sformatf("trial %0d: lane %0d STATUS read answered %0d", trial, lane,
+                         burst_resp[n]));
+        if (burst_accept[n] < stop_time + real'(ACTIVE_QUIET) * core_period_ns
+            || burst_answer[n] >= release_time) continue;
+        reads_judged++;
+        if (burst_answer[n] > restart_time) reads_restarted++;
+        if (burst_data[n][1] !== 1'b0)
+          fail($sformatf("trial %0d: lane %0d STATUS %08h, RX_ACTIVE 1 in rx reset (read accepted %.3f ns and answered %.3f ns after rx_clk restarted, %.3f ns before the release; %0s stop)",
+                         trial, lane, burst_data[n], burst_accept[n] - restart_time,
+                         burst_answer[n] - restart_time, release_time - burst_answer[n],
+                         stop_kind));
+      end
+      if (active_time == 0.0)
+        fail($sformatf("trial %0d: lane %0d RX_ACTIVE not 1 within %0d core cycles of the release",
+                       trial, lane, ACTIVE_RETURN));
+    end
+
+    $display("rx_active_reset: %0d trials on lane %0d (%0d even and %0d odd stops, restarts 0 to %0d core cycles after a read), %0d STATUS reads answered in rx reset, %0d of them after the restart, RX_ACTIVE checked 0 in each",
+             ACTIVE_TRIALS, lane, parity_trials[0], parity_trials[1], 2 * (ACTIVE_TRIALS / 2 - 1),
+             reads_judged, reads_restarted);
+  endtask

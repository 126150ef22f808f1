diff -ruN a/model/lane_regmap.svh b/model/lane_regmap.svh
--- a/model/lane_regmap.svh
+++ b/model/lane_regmap.svh
@@ -11,6 +11,25 @@
   bit [1:0]  errors;          // bits the bench knows to be set
   lms_model  lms;
 
+  // LOCK_LOST
+  // ERRORS[2] follows from the falls of lane_status[0] and the W1C writes of
+  // the bit, each placed by the bench in a window of core cycles that it is
+  // sure of. A fall in cycle f sets the bit from cycle f + 1, a write that
+  // reaches the lane in cycle c clears it from c + 1 unless f == c, and core
+  // reset forgets every event, so a read in cycle r sees the bit set exactly
+  // when some fall f < r has no clear c with f < c < r.
+  typedef struct {
+    bit     clear;            // a W1C of bit 2, else a fall of lane_status[0]
+    bit     certain;          // else it may not have happened at all
+    longint first;
+    longint last;
+  } lock_event_t;
+
+  lock_event_t lock_events[$];
+  int          lock_generation;  // counts core resets, which empty lock_events
+  longint      read_first;       // window of the read that read_expect judges
+  longint      read_last;
+
   // CONDITIONS THE BENCH SUPPLIES
   bit rx_unavailable;         // rx_clk stopped or buffer in reset
   bit adapting;               // an integrator may run although ADAPT_EN is clear
@@ -31,6 +50,8 @@
     mon_offset_reg = '0;
     errors         = '0;
     adapting       = 1'b0;
+    lock_events.delete();
+    lock_generation++;
     lms.reset();
   endfunction
 
@@ -66,7 +87,7 @@
       LR_SEQ_CFG:    return 32'h0000_FFFF;
       LR_STATS_CFG:  return 32'h0FFF_03FF;
       LR_MON_OFFSET: return 32'h0000_003F;
-      LR_ERRORS:     return 32'h0000_0003;
+      LR_ERRORS:     return 32'h0000_0007;
       default: begin
         if (weight_index(addr) >= 0) return (32'd1 << weight_bits(weight_index(addr))) - 1;
         return '0;
@@ -125,6 +146,7 @@
       ACC_RO: begin
         err = 1'b1;
       end
+      // Bit 2 is cleared through lock_lost_written, in the cycles the write can reach the lane
       ACC_W1C: begin
         errors = errors & ~value[1:0];
       end
@@ -177,13 +199,87 @@
       LR_STATUS:     mask = 32'hFFFF_FF00;
       LR_RX_STATUS:  mask = 32'hFFFF_FFFE;
       LR_ERRORS: begin
-        value = 32'(errors);
-        mask  = {{30{1'b1}}, errors};  // a known bit reads 1, others may have been set since
+        bit lost;
+        bit known;
+        lock_lost_expect(read_first, read_last, lost, known);
+        value = {29'd0, lost, errors};
+        mask  = {{29{1'b1}}, known, errors};  // a known bit reads 1, others may have been set since
       end
       default:       mask = '0;
     endcase
   endfunction
 
+  // LOCK EVENTS
+  function void lock_fell(longint first, longint last, bit certain = 1'b1);
+    lock_event_t fall;
+    fall.clear   = 1'b0;
+    fall.certain = certain;
+    fall.first   = first;
+    fall.last    = last;
+    lock_events.push_back(fall);
+  endfunction
+
+  // Returns the event's index; lock_clear_ends fixes it once the response is seen.
+  function int lock_lost_written(longint first, longint last, bit certain);
+    lock_event_t clear;
+    clear.clear   = 1'b1;
+    clear.certain = certain;
+    clear.first   = first;
+    clear.last    = last;
+    lock_events.push_back(clear);
+    return lock_events.size() - 1;
+  endfunction
+
+  // A refused write cleared nothing; an accepted one cleared by its last cycle.
+  function void lock_clear_ends(int index, int generation, longint last, bit cleared,
+                                bit certain);
+    if (generation != lock_generation || index >= lock_events.size()) return;
+    if (!cleared) begin
+      lock_events.delete(index);
+      return;
+    end
+    lock_events[index].last    = last;
+    lock_events[index].certain = certain;
+  endfunction
+
+  function bit clear_may_fall_between(longint after_first, longint before_last);
+    foreach (lock_events[n])
+      if (lock_events[n].clear && lock_events[n].last > after_first
+          && lock_events[n].first < before_last)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function bit clear_surely_between(longint after_last, longint before_first);
+    foreach (lock_events[n])
+      if (lock_events[n].clear && lock_events[n].certain && lock_events[n].first > after_last
+          && lock_events[n].last < before_first)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // ERRORS[2] for a read that samples in a cycle from first to last, and
+  // whether the events decide it.
+  function void lock_lost_expect(longint first, longint last, output bit value,
+                                 output bit known);
+    value = 1'b0;
+    known = 1'b0;
+    foreach (lock_events[n]) begin
+      if (lock_events[n].clear || !lock_events[n].certain || lock_events[n].last >= first)
+        continue;
+      if (!clear_may_fall_between(lock_events[n].first, last)) begin
+        value = 1'b1;
+        known = 1'b1;
+        return;
+      end
+    end
+    foreach (lock_events[n]) begin
+      if (lock_events[n].clear || lock_events[n].first >= last) continue;
+      if (!clear_surely_between(lock_events[n].last, first)) return;
+    end
+    known = 1'b1;
+  endfunction
+
   // DECODED FIELDS
   function bit adapt_en();
     return ctrl[0];
diff -ruN a/rtl/lane/lane_regs.sv b/rtl/lane/lane_regs.sv
--- a/rtl/lane/lane_regs.sv
+++ b/rtl/lane/lane_regs.sv
@@ -228,18 +228,25 @@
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
 
@@ -322,7 +329,7 @@
       CTLE:        read_value = {28'd0, ctle_weight};
       STATUS:      read_value = {24'd0, handshake_busy, seq_state, adapt_done, eb_reset, rx_active, aligned};
       RX_STATUS:   read_value = {31'd0, locked};
-      ERRORS:      read_value = {30'd0, missed_frame_seen, overflow_seen};
+      ERRORS:      read_value = {29'd0, lock_lost_seen, missed_frame_seen, overflow_seen};
       WORDS:       read_value = words;
       SWEEPS:      read_value = sweeps;
       FRAME_WORDS: read_value = frame_words;
diff -ruN a/tb/kabru_tb.sv b/tb/kabru_tb.sv
--- a/tb/kabru_tb.sv
+++ b/tb/kabru_tb.sv
@@ -269,9 +269,11 @@
 `include "kabru_tb_frames.svh"
 `include "kabru_tb_afe.svh"
 `include "kabru_tb_tests.svh"
+`include "kabru_tb_lock_lost.svh"
 
   // VERDICT
   task automatic finish_run();
+    lock_lost_summary();
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -308,6 +310,7 @@
       "cfg_phase":   test_cfg_phase();
       "regs":        test_regs();
       "settle":      test_settle();
+      "lock_lost":   test_lock_lost();
       default:       fail({"unknown test ", test_name});
     endcase
     $display("test %s: %0.1f ns simulated, %0d core cycles", test_name, $realtime, core_cycles);
diff -ruN a/tb/kabru_tb_lock_lost.svh b/tb/kabru_tb_lock_lost.svh
--- a/tb/kabru_tb_lock_lost.svh
+++ b/tb/kabru_tb_lock_lost.svh
@@ -0,0 +1,674 @@
+  // LANE_STATUS[0] PREDICTION
+  // lane_status[0] is followed from the loop model's lock, the lane's rx
+  // reset and the gaps between its rx_clk edges. Each fall goes to the
+  // register model with a window of core cycles wide enough for the
+  // synchronizers, never starting before the cycle that records it, so a read
+  // judged when its response is taken has seen every fall that could precede
+  // it. Cycle n runs from core edge n, and the prediction runs at its falling
+  // edge, where core_cycles is settled.
+  localparam int LOCK_FALL_SPAN  = 4;
+  localparam int RESET_FALL_SPAN = 6;
+  localparam int STOP_MAYBE      = 7;   // core cycles since the last rx edge
+  localparam int STOP_SURE       = 10;
+  localparam int STOP_FALL_LAST  = 15;
+  localparam int OPEN_FALL_SPAN  = 16;
+  localparam int BUFFER_FIRST    = 10;  // core cycles from the last cause of a buffer reset
+  localparam int BUFFER_LAST     = 64;
+
+  typedef enum int {STATUS_DOWN, STATUS_RISING, STATUS_UP, STATUS_STOPPING} status_e;
+
+  longint      rx_edge_core[LANES] = '{default: 0};
+  int unsigned core_reset_falls = 0;
+  int unsigned rx_reset_falls[LANES] = '{default: 0};
+  status_e     status_state[LANES] = '{default: STATUS_DOWN};
+
+  always @(negedge core_rst_n) core_reset_falls++;
+
+  for (genvar i = 0; i < LANES; i++) begin : g_lock_lost
+    longint      rise_first = 0;
+    longint      rise_last = 0;
+    longint      cause_cycle = 0;
+    bit          lock_before = 0;
+    int unsigned core_resets_seen = 0;
+    int unsigned rx_resets_seen = 0;
+
+    always @(posedge rx_clk[i]) rx_edge_core[i] = core_cycles;
+    always @(negedge rx_rst_n[i]) rx_reset_falls[i]++;
+
+    always @(negedge core_clk) begin
+      longint now;
+      longint gap;
+      bit     core_reset;
+      bit     rx_reset;
+      bit     lock_fell;
+      bit     reportable;
+      now        = core_cycles;
+      gap        = now - rx_edge_core[i];
+      core_reset = core_rst_n !== 1'b1 || core_reset_falls != core_resets_seen;
+      rx_reset   = rx_rst_n[i] !== 1'b1 || rx_reset_falls[i] != rx_resets_seen;
+      lock_fell  = lock_before && !shadow_locked[i];
+      reportable = shadow_locked[i] && !rx_reset && !core_reset && gap < STOP_MAYBE;
+      core_resets_seen = core_reset_falls;
+      rx_resets_seen   = rx_reset_falls[i];
+      lock_before      = shadow_locked[i];
+      if (core_reset || rx_reset || gap >= STOP_MAYBE) cause_cycle = now;
+
+      if (core_reset) begin
+        regs.lanes[i].reset();
+        status_state[i] = STATUS_DOWN;
+      end else begin
+        if (status_state[i] == STATUS_RISING && now >= rise_last) status_state[i] = STATUS_UP;
+        case (status_state[i])
+          STATUS_UP: begin
+            if (rx_reset) begin
+              regs.lanes[i].lock_fell(now, now + RESET_FALL_SPAN);
+              status_state[i] = STATUS_DOWN;
+            end else if (lock_fell) begin
+              regs.lanes[i].lock_fell(now, now + LOCK_FALL_SPAN);
+              status_state[i] = STATUS_DOWN;
+            end else if (gap >= STOP_MAYBE) begin
+              regs.lanes[i].lock_fell(now, rx_edge_core[i] + STOP_FALL_LAST, 1'b0);
+              status_state[i] = STATUS_STOPPING;
+            end
+          end
+          STATUS_STOPPING: begin
+            if (gap >= STOP_SURE) begin
+              regs.lanes[i].lock_fell(now, rx_edge_core[i] + STOP_FALL_LAST);
+              status_state[i] = STATUS_DOWN;
+            end else if (gap < STOP_MAYBE || rx_reset) begin
+              status_state[i] = STATUS_DOWN;
+            end
+          end
+          STATUS_RISING: begin
+            if (!reportable) begin
+              if (now >= rise_first) regs.lanes[i].lock_fell(now, now + OPEN_FALL_SPAN, 1'b0);
+              status_state[i] = STATUS_DOWN;
+            end
+          end
+          default: ;
+        endcase
+      end
+
+      if (status_state[i] == STATUS_DOWN && reportable) begin
+        rise_first = cause_cycle + BUFFER_FIRST;
+        rise_last  = cause_cycle + BUFFER_LAST;
+        if (rise_first < now + 1) rise_first = now + 1;
+        if (rise_last < now + 5) rise_last = now + 5;
+        status_state[i] = STATUS_RISING;
+      end
+    end
+  end
+
+  // ERRORS ACCESSES AT THE AXI PORT
+  // Every W1C of bit 2 enters the model as a possible clear when the write is
+  // accepted, and is fixed when its response is taken. Every read of a lane's
+  // ERRORS is held against the model wherever the model decides the bit.
+  bit [15:0]   port_read_addr = 0;
+  longint      port_read_accept = -1;
+  longint      port_read_answer = -1;
+  bit [15:0]   port_write_addr = 0;
+  bit [31:0]   port_write_data = 0;
+  bit [3:0]    port_write_strobes = 0;
+  bit          port_address_in = 0;
+  bit          port_data_in = 0;
+  longint      port_write_accept = -1;
+  longint      port_write_answer = -1;
+  longint      read_accepted = -1;      // last read and write accepted, kept after their answers
+  longint      read_answered = -1;
+  longint      write_accepted = -1;
+  longint      write_answered = -1;
+  int          clear_lane = -1;
+  int          clear_index = -1;
+  int          clear_generation = 0;
+  longint      aclk_cycle = 0;
+  bit          lock_read_known[LANES] = '{default: 0};
+  bit          lock_read_value[LANES] = '{default: 0};
+  int unsigned lock_reads_judged = 0;
+  int unsigned lock_reads_set = 0;
+  int unsigned lock_reads_open = 0;
+
+  function automatic int errors_lane(input bit [15:0] addr);
+    addr_decode_t where;
+    where = decode_addr(addr);
+    if (where.target == T_LANE && where.reg_addr == LR_ERRORS) return where.lane;
+    return -1;
+  endfunction
+
+  always @(posedge aclk) begin
+    int lane;
+    aclk_cycle = core_cycles;
+    if (s_axi_aresetn !== 1'b1) begin
+      // The bridge finishes an access it has taken, so a write cut off here may
+      // still reach the lane, and surely has once its answer was presented.
+      if (clear_lane >= 0)
+        regs.lanes[clear_lane].lock_clear_ends(clear_index, clear_generation,
+                                               (port_write_answer >= 0) ? port_write_answer
+                                                                         : core_cycles + 64,
+                                               1'b1, port_write_answer >= 0);
+      clear_lane         = -1;
+      port_address_in   = 1'b0;
+      port_data_in      = 1'b0;
+      port_read_accept  = -1;
+      port_write_accept = -1;
+    end else begin
+      // READS
+      if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
+        port_read_addr   = s_axi_araddr;
+        port_read_accept = core_cycles;
+        port_read_answer = -1;
+        read_accepted     = core_cycles;
+        lane = errors_lane(s_axi_araddr);
+        if (lane >= 0) regs.lanes[lane].read_first = core_cycles;
+      end
+      if (s_axi_rvalid === 1'b1 && port_read_answer < 0) begin
+        port_read_answer = core_cycles;
+        read_answered     = core_cycles;
+      end
+      if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1 && port_read_accept >= 0) begin
+        lane = errors_lane(port_read_addr);
+        if (lane >= 0 && s_axi_rresp === 2'b00) begin
+          bit lost;
+          bit known;
+          regs.lanes[lane].read_last = core_cycles;
+          regs.lanes[lane].lock_lost_expect(port_read_accept, core_cycles, lost, known);
+          lock_read_known[lane] = known;
+          lock_read_value[lane] = lost;
+          if (known) begin
+            lock_reads_judged++;
+            if (lost) lock_reads_set++;
+            if (s_axi_rdata[2] !== lost)
+              fail($sformatf("lane %0d ERRORS %08h: LOCK_LOST %0d, the model gives %0d for a read accepted at core cycle %0d and answered at %0d",
+                             lane, s_axi_rdata, s_axi_rdata[2], lost, port_read_accept,
+                             core_cycles));
+          end else begin
+            lock_reads_open++;
+          end
+        end
+        port_read_accept = -1;
+      end
+
+      // WRITES
+      if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) begin
+        port_write_addr = s_axi_awaddr;
+        port_address_in = 1'b1;
+      end
+      if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) begin
+        port_write_data    = s_axi_wdata;
+        port_write_strobes = s_axi_wstrb;
+        port_data_in       = 1'b1;
+      end
+      if (port_address_in && port_data_in && port_write_accept < 0) begin
+        port_write_accept = core_cycles;
+        port_write_answer = -1;
+        write_accepted     = core_cycles;
+        lane = errors_lane(port_write_addr);
+        if (lane >= 0 && port_write_data[2] && port_write_strobes == 4'hF) begin
+          clear_lane       = lane;
+          clear_generation = regs.lanes[lane].lock_generation;
+          clear_index      = regs.lanes[lane].lock_lost_written(core_cycles, core_cycles + 100000,
+                                                                1'b0);
+        end
+      end
+      if (s_axi_bvalid === 1'b1 && port_write_answer < 0) begin
+        port_write_answer = core_cycles;
+        write_answered     = core_cycles;
+      end
+      if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
+        if (clear_lane >= 0)
+          regs.lanes[clear_lane].lock_clear_ends(clear_index, clear_generation, core_cycles,
+                                                 s_axi_bresp === 2'b00, 1'b1);
+        clear_lane         = -1;
+        port_address_in   = 1'b0;
+        port_data_in      = 1'b0;
+        port_write_accept = -1;
+      end
+    end
+  end
+
+  task automatic lock_lost_summary();
+    if (lock_reads_judged + lock_reads_open > 0)
+      $display("LOCK_LOST of %0d ERRORS reads held against the model (%0d of them set), %0d left open by a lock change during the read",
+               lock_reads_judged, lock_reads_set, lock_reads_open);
+  endtask
+
+  // Reads ERRORS and holds LOCK_LOST against the expected value, which the
+  // model must also give.
+  task automatic expect_lock_lost(input int lane, input bit expected, input string what);
+    bit [31:0] value;
+    lane_read(lane, LR_ERRORS, value);
+    if (value[2] !== expected)
+      fail($sformatf("%s: lane %0d ERRORS %08h, LOCK_LOST should be %0d", what, lane, value,
+                     expected));
+    else if (!lock_read_known[lane] || lock_read_value[lane] !== expected)
+      fail($sformatf("%s: lane %0d LOCK_LOST %0d, which the model %s", what, lane, expected,
+                     lock_read_known[lane] ? "contradicts" : "leaves open"));
+  endtask
+
+  // MC_LANE_STATUS FALLS
+  // The core cycle of each lane's last fall, taken at the falling edge.
+  longint      status_fall_cycle[LANES] = '{default: -1};
+  int unsigned status_falls[LANES] = '{default: 0};
+  real         core_edge_time = 0.0;
+
+  always @(posedge core_clk) core_edge_time = $realtime;
+
+  for (genvar i = 0; i < LANES; i++) begin : g_status_fall
+    bit high = 0;
+    always @(negedge core_clk) begin
+      if (high && mc_lane_status[i] !== 1'b1) begin
+        status_fall_cycle[i] = core_cycles;
+        status_falls[i]++;
+      end
+      high = mc_lane_status[i] === 1'b1;
+    end
+  end
+
+  // AIMED ACCESSES
+  // One loss of lock by the window rule, on a locked and aligned lane, with
+  // one access accepted aim core cycles from the cycle in which its
+  // mc_lane_status falls. The loss comes at a window end, 64 words apart
+  // from the last lock change, and mc_lane_status follows it at a fixed
+  // distance, so the access is placed before either happens; the offset
+  // reached is measured at the ports.
+  typedef enum int {PROBE_RX_STATUS, PROBE_ERRORS, PROBE_CLEAR} probe_e;
+
+  int fall_offset = 4;  // core edges from the window end to the mc_lane_status fall, as last seen
+
+  function automatic bit probe_ready(input int lane);
+    return shadow_locked[lane] && mc_lane_status[lane] === 1'b1
+        && rx_cycles[lane] - longint'(lock_changed_cycle[lane]) > 32
+        && $realtime - status_changed_time[lane] > 20.0;
+  endfunction
+
+  // First core edge after a time, counted as core_cycles counts.
+  function automatic longint edge_after(input real moment);
+    return core_cycles + longint'($ceil((moment - core_edge_time) / core_period_ns));
+  endfunction
+
+  // Stretches one rx_clk cycle by 1 ns, which the lane takes as spread.
+  task automatic stretch_rx(input int lane);
+    rx_posedge(lane);
+    #0.1;
+    afe_cfg[lane].stop = 1'b1;
+    #(rx_edge_period[lane] + 0.3);
+    afe_cfg[lane].stop = 1'b0;
+    rx_posedge(lane);
+    #0.05;
+  endtask
+
+  task automatic lock_probe(input int lane, input probe_e kind, input int aim, output int offset,
+                            output bit result);
+    longint      window_end;
+    longint      fall_predicted;
+    longint      accepted;
+    int unsigned falls_before;
+    bit [31:0]   value;
+    bit [1:0]    resp;
+    bit          done;
+
+    while (!probe_ready(lane)) @(posedge core_clk);
+    window_end = longint'(lock_changed_cycle[lane])
+               + 64 * ((rx_cycles[lane] + 64 - longint'(lock_changed_cycle[lane]) + 63) / 64);
+
+    // Acceptance lands only on AXI clock edges, so the window end is moved
+    // until the aimed cycle is one of them.
+    for (int tries = 0; tries < 6; tries++) begin
+      rx_posedge(lane);
+      #0.05;
+      fall_predicted = edge_after(rx_edge_time[lane] + real'(window_end - rx_cycles[lane])
+                                  * rx_edge_period[lane]) + fall_offset;
+      if ((fall_predicted + aim - aclk_cycle) % 2 == 0) break;
+      stretch_rx(lane);
+    end
+    while (rx_cycles[lane] < window_end - 44) begin
+      rx_posedge(lane);
+      #0.05;
+    end
+    set_word(lane, EARLY_DATA, EARLY_ERR);
+
+    falls_before = status_falls[lane];
+    @(posedge aclk);
+    while (core_cycles + 4 < fall_predicted + aim) @(posedge aclk);
+    if (kind == PROBE_CLEAR) begin
+      axi_write(lane_address(lane, LR_ERRORS), 32'h4, 4'hF, resp, done);
+      accepted = write_accepted;
+    end else begin
+      axi_read(lane_address(lane, (kind == PROBE_RX_STATUS) ? LR_RX_STATUS : LR_ERRORS), value,
+               resp, done);
+      accepted = read_accepted;
+      result   = (kind == PROBE_RX_STATUS) ? value[0] : value[2];
+    end
+    if (!done || resp !== 2'b00) fail($sformatf("lane %0d: aimed access answered %0d", lane, resp));
+
+    for (int cycle = 0; cycle < 200 && status_falls[lane] == falls_before; cycle++)
+      @(posedge core_clk);
+    if (status_falls[lane] == falls_before || longint'(lock_changed_cycle[lane]) != window_end)
+      fail($sformatf("lane %0d: lock was not lost at the end of the window at rx cycle %0d", lane,
+                     window_end));
+    set_word(lane, NULL_DATA, NULL_ERR);
+    offset = int'(accepted - status_fall_cycle[lane]);
+    fall_offset += int'(status_fall_cycle[lane] - fall_predicted);
+
+    if (kind == PROBE_CLEAR) begin
+      wait_core(8);
+      lane_read(lane, LR_ERRORS, value);
+      result = value[2];
+    end
+    lane_write(lane, LR_ERRORS, 32'h4);
+  endtask
+
+  int next_probe_lane = 0;
+
+  task automatic next_probe(output int lane);
+    forever begin
+      for (int n = 0; n < LANES; n++) begin
+        lane = (next_probe_lane + n) % LANES;
+        if (probe_ready(lane)) begin
+          next_probe_lane = (lane + 1) % LANES;
+          return;
+        end
+      end
+      @(posedge core_clk);
+    end
+  endtask
+
+  task automatic wait_unlocked(input bit [7:0] lanes, input string what);
+    longint start;
+    start = core_cycles;
+    while ((shadow_locked_bits() & lanes) != '0 && core_cycles - start < 400) @(posedge core_clk);
+    if ((shadow_locked_bits() & lanes) != '0)
+      fail($sformatf("%s: lanes %02h still locked", what, shadow_locked_bits() & lanes));
+  endtask
+
+  function automatic bit [7:0] shadow_locked_bits();
+    bit [7:0] bits;
+    for (int i = 0; i < LANES; i++) bits[i] = shadow_locked[i];
+    return bits;
+  endfunction
+
+  // Lanes locked at their rx side and again at their lane_status.
+  task automatic wait_relocked(input bit [7:0] lanes);
+    longint start;
+    start = core_cycles;
+    while ((shadow_locked_bits() & lanes) != lanes && core_cycles - start < 1200)
+      @(posedge core_clk);
+    wait_locked(lanes);
+  endtask
+
+  // Holds rx_clk low from its next falling edge; clearing stop starts it again.
+  task automatic stop_rx(input int lane);
+    rx_negedge(lane);
+    afe_cfg[lane].stop = 1'b1;
+  endtask
+
+  int lanes_moved = 0;
+
+  // LOCK_LOST
+  task automatic test_lock_lost();
+    localparam int AIM_FIRST = -13;
+    localparam int AIM_LAST  = -3;
+    bit [31:0] value;
+    int        offset;
+    bit        result;
+    int        lane;
+    int        boundary;
+    int        probe_offset[$];
+    bit        probe_result[$];
+    bit [7:0]  same_cycle;
+    bit [1:0]  bracketed;
+
+    for (int i = 0; i < LANES; i++) set_word(i, NULL_DATA, NULL_ERR);
+    bring_up(32'h0, 32'h0120_0040, 32'd128, 150);
+    status_expect = '0;
+    for (int i = 0; i < LANES; i++) expect_lock_lost(i, 1'b0, "locked since power-up");
+
+    // WINDOW RULE IN MID-TRAFFIC
+    // Words of s = +16 give windows of 1024, past 2 LOCK_THRESH (512).
+    for (int i = 0; i < LANES; i++) set_word(i, EARLY_DATA, EARLY_ERR);
+    wait_unlocked(8'hFF, "words of s = +16");
+    for (int i = 0; i < LANES; i++) set_word(i, NULL_DATA, NULL_ERR);
+    for (int i = 0; i < LANES; i++) begin
+      lane_read(i, LR_RX_STATUS, value);
+      if (value[0] !== 1'b0 && !shadow_locked[i])
+        fail($sformatf("lane %0d RX_STATUS %08h after a window past the unlock threshold", i,
+                       value));
+    end
+    for (int i = 0; i < LANES; i++) begin
+      expect_lock_lost(i, 1'b1, "window rule");
+      lane_write(i, LR_ERRORS, 32'h3);
+      expect_lock_lost(i, 1'b1, "after a write of 1 to ERRORS[1:0]");
+      lane_write(i, LR_ERRORS, 32'h4);
+      expect_lock_lost(i, 1'b0, "after a write of 1 to LOCK_LOST");
+    end
+    wait_relocked(8'hFF);
+    for (int i = 0; i < LANES; i++) expect_lock_lost(i, 1'b0, "locked again by the window rule");
+    $display("every lane set LOCK_LOST on a loss of lock by the window rule, kept it through a write to the other bits and cleared it on its own W1C");
+
+    // SAME CYCLE
+    // A read and a write, each accepted alone by an idle slave, pass through
+    // the same request toggle, bridge and fabric stage, so they reach the
+    // lane the same number of cycles after acceptance; their equal answer
+    // times confirm it at the ports. RX_STATUS reads accepted x core cycles
+    // from the mc_lane_status fall read 1 below some x0 and 0 from x0 on, so
+    // an access accepted at x0 reaches the lane in the first cycle of
+    // lane_status[0] = 0, the cycle that sets LOCK_LOST. A W1C accepted there
+    // must leave the bit set, one a cycle later must clear it, and a read of
+    // ERRORS must see the bit from x0 + 1.
+    lane_read(0, LR_ERRORS, value);
+    lane_write(0, LR_ERRORS, 32'h0);
+    if (read_answered - read_accepted != write_answered - write_accepted)
+      fail($sformatf("a lone read is answered %0d core cycles after acceptance, a lone write %0d",
+                     read_answered - read_accepted, write_answered - write_accepted));
+    for (int aim = AIM_FIRST; aim <= AIM_LAST; aim++) begin
+      next_probe(lane);
+      lock_probe(lane, PROBE_RX_STATUS, aim, offset, result);
+      $display("lane %0d: RX_STATUS accepted %0d core cycles from the mc_lane_status fall reads %0d",
+               lane, offset, result);
+      probe_offset.push_back(offset);
+      probe_result.push_back(result);
+    end
+    boundary = AIM_LAST + 1;
+    foreach (probe_offset[n])
+      if (!probe_result[n] && probe_offset[n] < boundary) boundary = probe_offset[n];
+    foreach (probe_offset[n])
+      if (probe_result[n] !== (probe_offset[n] < boundary))
+        fail($sformatf("RX_STATUS read %0d at offset %0d, but 0 already at offset %0d",
+                       probe_result[n], probe_offset[n], boundary));
+    bracketed = 2'b00;
+    foreach (probe_offset[n]) begin
+      if (probe_offset[n] == boundary - 1) bracketed[0] = 1'b1;
+      if (probe_offset[n] == boundary) bracketed[1] = 1'b1;
+    end
+    if (bracketed != 2'b11)
+      fail($sformatf("the RX_STATUS reads do not bracket the fall of lane_status[0] (first 0 at offset %0d)",
+                     boundary));
+    $display("lane_status[0] is first 0 in the cycle that an access accepted %0d core cycles from the mc_lane_status fall reaches the lane",
+             boundary);
+
+    same_cycle = '0;
+    for (int round = 0; round < 3 * LANES && same_cycle != 8'hFF; round++) begin
+      lane = round % LANES;
+      if (same_cycle[lane]) continue;
+      lock_probe(lane, PROBE_CLEAR, boundary, offset, result);
+      lock_probe_check(lane, PROBE_CLEAR, boundary, offset, result);
+      if (offset == boundary) same_cycle[lane] = 1'b1;
+    end
+    if (same_cycle != 8'hFF)
+      fail($sformatf("a W1C reached only lanes %02h in the cycle that set LOCK_LOST", same_cycle));
+    for (int n = 0; n < 2; n++) begin
+      next_probe(lane);
+      lock_probe(lane, PROBE_CLEAR, boundary - 1, offset, result);
+      lock_probe_check(lane, PROBE_CLEAR, boundary, offset, result);
+      next_probe(lane);
+      lock_probe(lane, PROBE_CLEAR, boundary + 1, offset, result);
+      lock_probe_check(lane, PROBE_CLEAR, boundary, offset, result);
+      next_probe(lane);
+      lock_probe(lane, PROBE_ERRORS, boundary, offset, result);
+      lock_probe_check(lane, PROBE_ERRORS, boundary, offset, result);
+      next_probe(lane);
+      lock_probe(lane, PROBE_ERRORS, boundary + 1, offset, result);
+      lock_probe_check(lane, PROBE_ERRORS, boundary, offset, result);
+    end
+    $display("every lane kept LOCK_LOST through a W1C in the cycle that set it");
+    wait_relocked(8'hFF);
+
+    // RX RESET IN MID-TRAFFIC
+    // Each lane enters rx reset at its own time. Even lanes are read in the
+    // first cycle after the reset ends, odd lanes get the W1C there.
+    lanes_moved = 0;
+    for (int i = 0; i < LANES; i++)
+      fork
+        automatic int reset_lane = i;
+        begin
+          repeat ($urandom_range(60)) rx_posedge(reset_lane);
+          set_rx_reset(reset_lane, 1'b1);
+          lanes_moved++;
+        end
+      join_none
+    while (lanes_moved < LANES) @(posedge core_clk);
+    wait_core(16);
+    for (int i = 0; i < LANES; i++) begin
+      expect_lock_lost(i, 1'b1, "in rx reset");
+      lane_read(i, LR_RX_STATUS, value, 2'b10);
+    end
+    for (int i = 0; i < LANES; i++) begin
+      set_rx_reset(i, 1'b0);
+      if (i % 2 == 0) begin
+        expect_lock_lost(i, 1'b1, "first access after rx reset");
+        lane_write(i, LR_ERRORS, 32'h4);
+      end else begin
+        lane_write(i, LR_ERRORS, 32'h4);
+      end
+      expect_lock_lost(i, 1'b0, "after a W1C following rx reset");
+    end
+    wait_relocked(8'hFF);
+    for (int i = 0; i < LANES; i++) expect_lock_lost(i, 1'b0, "locked again after rx reset");
+    $display("every lane set LOCK_LOST on an rx reset and kept it until its W1C");
+
+    // RX_CLK STOPPED AND RESTARTED
+    // The rx side keeps its lock while its clock stands still, so each lane
+    // reports lock again once its buffer has left reset. Odd lanes keep the
+    // bit for the core reset below.
+    lanes_moved = 0;
+    for (int i = 0; i < LANES; i++)
+      fork
+        automatic int stop_lane = i;
+        begin
+          repeat ($urandom_range(40)) rx_posedge(stop_lane);
+          stop_rx(stop_lane);
+          lanes_moved++;
+        end
+      join_none
+    while (lanes_moved < LANES) @(posedge core_clk);
+    wait_core(16);
+    for (int i = 0; i < LANES; i++) begin
+      expect_lock_lost(i, 1'b1, "rx_clk stopped");
+      lane_read(i, LR_RX_STATUS, value, 2'b10);
+    end
+    for (int i = 0; i < LANES; i++) afe_cfg[i].stop = 1'b0;
+    wait_core(120);
+    for (int i = 0; i < LANES; i++) begin
+      lane_read(i, LR_RX_STATUS, value);
+      if (value[0] !== 1'b1)
+        fail($sformatf("lane %0d RX_STATUS %08h after rx_clk ran again", i, value));
+      expect_lock_lost(i, 1'b1, "rx_clk running again");
+      if (i % 2 == 0) begin
+        lane_write(i, LR_ERRORS, 32'h4);
+        expect_lock_lost(i, 1'b0, "W1C after rx_clk ran again");
+      end
+    end
+    $display("every lane set LOCK_LOST while its rx_clk stood still");
+
+    // CORE RESET
+    // Lanes 1 and 3 lose lock first, so they are not locked after the core
+    // reset, and a stop or an rx reset must not set the bit there. The other
+    // lanes are locked when the reset comes, odd ones with the bit set.
+    set_word(1, EARLY_DATA, EARLY_ERR);
+    set_word(3, EARLY_DATA, EARLY_ERR);
+    wait_unlocked(8'h0A, "lanes 1 and 3");
+    wait_core(8);
+    set_core_reset(1'b1);
+    wait_core(8);
+    set_core_reset(1'b0);
+    expect_lock_lost(5, 1'b0, "first access after core reset");
+    for (int i = 0; i < LANES; i++) expect_lock_lost(i, 1'b0, "after core reset");
+    for (int i = 1; i < 4; i += 2) begin
+      stop_rx(i);
+      wait_core(24);
+      afe_cfg[i].stop = 1'b0;
+      set_rx_reset(i, 1'b1);
+      wait_core(16);
+      set_rx_reset(i, 1'b0);
+    end
+    wait_locked(8'hF5);
+    wait_core(40);
+    for (int i = 0; i < LANES; i++) expect_lock_lost(i, 1'b0, "not locked since core reset, or locked again after it");
+    set_word(1, NULL_DATA, NULL_ERR);
+    set_word(3, NULL_DATA, NULL_ERR);
+    $display("core reset cleared LOCK_LOST of every lane, and neither its end nor a lane that had not locked since set it");
+
+    // AXI RESET
+    // Lanes 0 to 3 have the bit set when the slave is reset with nothing
+    // outstanding, and a W1C of lane 2 is answered but not taken when it is
+    // reset again. The bridge had finished that write.
+    wait_relocked(8'hFF);
+    for (int i = 0; i < 4; i++) stop_rx(i);
+    wait_core(24);
+    for (int i = 0; i < 4; i++) afe_cfg[i].stop = 1'b0;
+    wait_core(120);
+    set_axi_reset(1'b1);
+    wait_core(12);
+    set_axi_reset(1'b0);
+    expect_lock_lost(0, 1'b1, "first access after AXI reset");
+    for (int i = 1; i < LANES; i++) expect_lock_lost(i, i < 4, "after AXI reset");
+
+    while (write_busy) @(posedge aclk);
+    write_busy = 1'b1;
+    @(posedge aclk);
+    #0.1;
+    s_axi_awaddr  = lane_address(2, LR_ERRORS);
+    s_axi_wdata   = 32'h4;
+    s_axi_wstrb   = 4'hF;
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid  = 1'b1;
+    s_axi_bready  = 1'b0;
+    do @(posedge aclk); while (s_axi_awready !== 1'b1);
+    #0.1;
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid  = 1'b0;
+    do @(posedge aclk); while (s_axi_bvalid !== 1'b1);
+    set_axi_reset(1'b1);
+    write_busy = 1'b0;
+    wait_core(12);
+    set_axi_reset(1'b0);
+    expect_lock_lost(2, 1'b0, "first access after an AXI reset that dropped the answer of its W1C");
+    for (int i = 0; i < 4; i++) expect_lock_lost(i, i != 2, "after the second AXI reset");
+    $display("AXI resets left LOCK_LOST of every lane as it was, but for a W1C that the bridge had carried out");
+  endtask
+
+  // Rules of one aimed access, from the cycle x0 in which lane_status[0] is
+  // first 0 at the lane, counted in acceptance offsets.
+  task automatic lock_probe_check(input int lane, input probe_e kind, input int boundary,
+                                  input int offset, input bit result);
+    bit    expected;
+    string what;
+    case (kind)
+      PROBE_RX_STATUS: begin
+        expected = offset < boundary;
+        what     = "RX_STATUS";
+      end
+      PROBE_ERRORS: begin
+        expected = offset > boundary;
+        what     = "a read of LOCK_LOST";
+      end
+      default: begin
+        expected = offset <= boundary;
+        what     = "LOCK_LOST after its W1C";
+      end
+    endcase
+    $display("lane %0d: %s accepted %0d core cycles from the mc_lane_status fall gives %0d", lane,
+             what, offset, result);
+    if (result !== expected)
+      fail($sformatf("lane %0d: %s accepted at offset %0d gives %0d, expected %0d (lane_status[0] first 0 at offset %0d)",
+                     lane, what, offset, result, expected, boundary));
+  endtask
diff -ruN a/tb/kabru_tb_tests.svh b/tb/kabru_tb_tests.svh
--- a/tb/kabru_tb_tests.svh
+++ b/tb/kabru_tb_tests.svh
@@ -129,7 +129,8 @@
     for (int i = 0; i < LANES; i++) begin
       if (lanes[i]) begin
         lane_read(i, LR_ERRORS, value);
-        if ((value & ~32'(allowed)) != '0)
+        // LOCK_LOST is held against the register model by the ERRORS read monitor
+        if ((value & ~32'(allowed) & ~32'h4) != '0)
           fail($sformatf("%s lane %0d ERRORS %08h (bit 0 overflow, bit 1 missed frame)", what,
                          i, value));
       end
@@ -238,7 +239,7 @@
       if (errors == 0)
         $display("lane %0d: %0d frames released in the common release cycle with the strobe's frame index, none off the cycle",
                  i, FRAMES);
-      if (lane_errors == '0 && words[i] <= cycles[i] + 1 && words[i] >= cycles[i] - 1)
+      if (lane_errors[1:0] == '0 && words[i] <= cycles[i] + 1 && words[i] >= cycles[i] - 1)
         $display("lane %0d: ERRORS %08h, no buffer overflow and no missed frame; %0d words presented in %0d rx cycles of one word each, so no underflow",
                  i, lane_errors, words[i], cycles[i]);
       else

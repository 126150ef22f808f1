  // MARGINING CONTROLLER
  localparam int MAX_STROBES = 512;

  int unsigned    strobe_interval = 0;  // core cycles between strobes, 0 for none
  bit             strobe_request = 0;  // one strobe as soon as allowed
  int unsigned    strobes = 0;  // since core reset: index of the next strobe
  int unsigned    strobe_total = 0;  // since time 0
  longint         strobe_cycle[MAX_STROBES] = '{default: 0};
  longint         strobe_rx[MAX_STROBES][LANES] = '{default: 0};
  longint         last_strobe_cycle = -1000;
  longint         core_release_cycle = 0;
  bit [LANES-1:0] status_expect = 0;  // lanes whose mc_lane_status must stay high
  int unsigned    status_drops[LANES] = '{default: 0};

  initial begin
    mc_frame_strobe = 1'b0;
    mc_freeze       = 1'b0;
  end

  // The rx cycle and time of each lane's last lock change in the shadow
  // loop, and the time of the last change of its mc_lane_status bit.
  bit [31:0] lock_changed_cycle[LANES] = '{default: 0};
  realtime   lock_changed_time[LANES] = '{default: 0.0};
  realtime   status_changed_time[LANES] = '{default: 0.0};

  for (genvar i = 0; i < LANES; i++) begin : g_lock_watch
    always @(shadow_locked[i]) begin
      lock_changed_cycle[i] = 32'(rx_cycles[i]);
      lock_changed_time[i]  = $realtime;
    end
    bit status_seen = 0;
    always @(posedge core_clk) begin
      if ((mc_lane_status[i] === 1'b1) != status_seen) status_changed_time[i] = $realtime;
      status_seen = mc_lane_status[i] === 1'b1;
    end
  end

  always @(negedge core_rst_n) strobes = 0;

  always @(posedge core_rst_n) core_release_cycle = core_cycles;

  always @(posedge core_clk) begin
    bit start;
    if (mc_frame_strobe === 1'b1) begin
      if (strobe_total < MAX_STROBES) begin
        strobe_cycle[strobe_total] = core_cycles;
        for (int i = 0; i < LANES; i++) strobe_rx[strobe_total][i] = rx_cycles[i];
      end
      strobe_total++;
      strobes++;
    end
    // A lane that the loop model unlocked may drop its status until it
    // locks again.
    for (int i = 0; i < LANES; i++) begin
      if (status_expect[i] && mc_lane_status[i] !== 1'b1 && shadow_locked[i]
          && rx_cycles[i] - longint'(lock_changed_cycle[i]) > 32) begin
        if (status_drops[i] == 0)
          fail($sformatf("mc_lane_status[%0d] dropped at core cycle %0d", i, core_cycles));
        status_drops[i]++;
      end
    end
    start = core_rst_n === 1'b1 && core_cycles - core_release_cycle > 8
         && core_cycles - last_strobe_cycle >= 64
         && (strobe_request || (strobe_interval > 0
                                && core_cycles - last_strobe_cycle >= strobe_interval));
    #0.1;
    mc_frame_strobe = start;
    if (start) begin
      strobe_request    = 1'b0;
      last_strobe_cycle = core_cycles;
    end
  end

  task automatic set_freeze(input bit value);
    @(posedge core_clk);
    #0.1;
    mc_freeze = value;
  endtask

  task automatic wait_core(input int unsigned cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Returns on the core edge that sampled the next strobe.
  task automatic wait_strobe();
    int unsigned seen;
    seen = strobe_total;
    while (strobe_total == seen) @(posedge core_clk);
  endtask

  // The lane's clock edges, by lane number.
  task automatic rx_posedge(input int lane);
    case (lane)
      0: @(posedge rx_clk[0]);
      1: @(posedge rx_clk[1]);
      2: @(posedge rx_clk[2]);
      3: @(posedge rx_clk[3]);
      4: @(posedge rx_clk[4]);
      5: @(posedge rx_clk[5]);
      6: @(posedge rx_clk[6]);
      default: @(posedge rx_clk[7]);
    endcase
  endtask

  task automatic rx_negedge(input int lane);
    case (lane)
      0: @(negedge rx_clk[0]);
      1: @(negedge rx_clk[1]);
      2: @(negedge rx_clk[2]);
      3: @(negedge rx_clk[3]);
      4: @(negedge rx_clk[4]);
      5: @(negedge rx_clk[5]);
      6: @(negedge rx_clk[6]);
      default: @(negedge rx_clk[7]);
    endcase
  endtask

  // RESETS
  // Pins change between clock edges, so the shadow loop and the design see
  // the same edge first in reset.
  task automatic set_rx_reset(input int lane, input bit asserted);
    rx_negedge(lane);
    rx_rst_n[lane] = !asserted;
  endtask

  task automatic set_core_reset(input bit asserted);
    @(negedge core_clk);
    core_rst_n = !asserted;
  endtask

  task automatic set_axi_reset(input bit asserted);
    @(negedge core_clk);
    s_axi_aresetn = !asserted;
  endtask

  // FRAME REGISTER
  // Read between a release and the next strobe: the index of the next
  // strobe, the lanes released together and the lanes released off cycle.
  task automatic check_frame(input bit [7:0] released, input bit [7:0] sticky = '0,
                             input string what = "");
    bit [31:0] frame;
    top_read(TR_FRAME, frame);
    if (frame[3:0] !== 4'(strobes))
      fail($sformatf("%s FRAME index %0d, %0d strobes since core reset", what, frame[3:0],
                     strobes));
    if (frame[23:16] !== released)
      fail($sformatf("%s FRAME released lanes %02h, expected %02h", what, frame[23:16],
                     released));
    if (frame[31:24] !== sticky)
      fail($sformatf("%s FRAME off-cycle lanes %02h, expected %02h", what, frame[31:24], sticky));
  endtask

  // Every lane's last bin update closed in the frame now presented.
  task automatic check_hist_frame(input bit [7:0] lanes, input string what = "");
    bit [31:0] value;
    top_read(TR_HIST_FRAME, value);
    for (int i = 0; i < LANES; i++)
      if (lanes[i] && value[4*i +: 4] !== 4'(strobes - 1))
        fail($sformatf("%s HIST_FRAME lane %0d is %0d, frame %0d is presented", what, i,
                       value[4*i +: 4], 4'(strobes - 1)));
  endtask

  // REFERENCE MODEL OF THE REGISTERS
  kabru_regs_model regs;

  initial regs = new();

  // AFE SETTINGS
  function automatic void set_channel(input int lane, input int amplitude = 42);
    real drift;
    drift = real'(int'($urandom_range(3000)) - 1500) / 1.0e6;
    afe_cfg[lane].mode        = AFE_CHANNEL;
    afe_cfg[lane].alternate   = 1'b0;
    afe_cfg[lane].data        = NULL_DATA;
    afe_cfg[lane].err         = NULL_ERR;
    afe_cfg[lane].amplitude   = amplitude;
    afe_cfg[lane].isi         = '{3, -2, 1, 0, 0, 0, 0, 0};
    afe_cfg[lane].ctle_gain   = 1;
    afe_cfg[lane].timing_gain = 12.0;
    afe_cfg[lane].noise       = 2;
    afe_cfg[lane].drift       = drift;
  endfunction

  initial for (int i = 0; i < LANES; i++) set_channel(i);

  function automatic void set_word(input int lane, input bit [63:0] data, input bit [31:0] err);
    afe_cfg[lane].mode      = AFE_WORD;
    afe_cfg[lane].data      = data;
    afe_cfg[lane].err       = err;
    afe_cfg[lane].alternate = 1'b0;
  endfunction

  // The null word and the second word, one after the other.
  function automatic void set_pair(input int lane);
    set_word(lane, NULL_DATA, NULL_ERR);
    afe_cfg[lane].alternate = 1'b1;
    afe_cfg[lane].data2     = SECOND_DATA;
    afe_cfg[lane].err2      = SECOND_ERR;
  endfunction

  // POWER-UP AND BRING-UP
  int lanes_released = 0;

  task automatic power_up();
    // The resets assert together at a falling core_clk edge after the second
    // rising one. The cfg_clk divider, which no reset clears, has then
    // aligned itself to cfg_phase, so the bench's first AXI clock edge in
    // reset is also a cfg_clk edge of the design. From a random start its
    // first rising edge can otherwise come one AXI clock edge late.
    while (core_cycles < 2) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n    = 1'b0;
    s_axi_aresetn = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      rx_rst_n[i]         = 1'b0;
      afe_cfg[i].stop     = 1'b0;
      afe_cfg[i].cdr_cfg  = LANE_CDR_CFG_RESET;
      afe_cfg[i].lock_cfg = LANE_LOCK_CFG_RESET;
    end
    wait_core(8);
    set_core_reset(1'b0);
    s_axi_aresetn = 1'b1;
    lanes_released = 0;
    for (int i = 0; i < LANES; i++) begin
      fork
        automatic int lane = i;
        begin
          repeat ($urandom_range(30)) rx_posedge(lane);
          set_rx_reset(lane, 1'b0);
          lanes_released++;
        end
      join_none
    end
    while (lanes_released < LANES) @(posedge core_clk);
    regs.reset();
  endtask

  task automatic configure_lanes(input bit [7:0] lanes, input bit [31:0] ctrl,
                                 input bit [31:0] stats_cfg, input bit [31:0] seq_cfg);
    for (int i = 0; i < LANES; i++) begin
      if (lanes[i]) begin
        lane_write(i, LR_SEQ_CFG, seq_cfg);
        lane_write(i, LR_STATS_CFG, stats_cfg);
        lane_write(i, LR_CTRL, ctrl);
      end
    end
  endtask

  task automatic wait_locked(input bit [7:0] lanes, input int unsigned timeout_cycles = 6000);
    bit [31:0]   status;
    int unsigned waited;
    waited = 0;
    forever begin
      bit [7:0] locked;
      top_read(TR_LANE_STATUS, status);
      for (int i = 0; i < LANES; i++) locked[i] = status[2*i];
      if ((locked & lanes) == lanes) break;
      wait_core(64);
      waited += 80;
      if (waited > timeout_cycles) begin
        fail($sformatf("lanes %02h not locked after %0d core cycles (LANE_STATUS %08h)", lanes,
                       waited, status));
        break;
      end
    end
  endtask

  // Resets, lock, and two strobes; afterwards every lane must stay aligned.
  task automatic bring_up(input bit [31:0] ctrl, input bit [31:0] stats_cfg,
                          input bit [31:0] seq_cfg, input int unsigned interval);
    bit [31:0] id;
    power_up();
    top_read(TR_ID, id);
    if (id !== TOP_ID) fail($sformatf("ID reads %08h", id));
    configure_lanes(8'hFF, ctrl, stats_cfg, seq_cfg);
    wait_locked(8'hFF);
    $display("bring-up: every lane locked by core cycle %0d", core_cycles);
    strobe_interval = interval;
    wait_strobe();
    wait_strobe();
    wait_core(DESKEW_DELAY + 16);
    if (mc_lane_status !== 8'hFF)
      fail($sformatf("mc_lane_status %02h after two strobes", mc_lane_status));
    check_frame(8'hFF, 8'h00, "bring-up");
    status_expect = 8'hFF;
  endtask

  task automatic check_errors(input bit [7:0] lanes, input bit [1:0] allowed = 2'b00,
                              input string what = "");
    bit [31:0] value;
    for (int i = 0; i < LANES; i++) begin
      if (lanes[i]) begin
        lane_read(i, LR_ERRORS, value);
        if ((value & ~32'(allowed)) != '0)
          fail($sformatf("%s lane %0d ERRORS %08h (bit 0 overflow, bit 1 missed frame)", what,
                         i, value));
      end
    end
  endtask

  task automatic clear_errors(input bit [7:0] lanes);
    for (int i = 0; i < LANES; i++) if (lanes[i]) lane_write(i, LR_ERRORS, 32'h3);
  endtask

  // FRAME_WORDS of each lane against the rx cycles that its AFE counted
  // between the last two strobes; read between a release and the next strobe.
  task automatic check_frame_words(input bit [7:0] lanes, input string what,
                                   output longint words[LANES], output longint cycles[LANES]);
    int unsigned last;
    last = strobe_total - 1;
    for (int i = 0; i < LANES; i++) begin
      bit [31:0] frame_words;
      words[i]  = 0;
      cycles[i] = 0;
      if (!lanes[i]) continue;
      lane_read(i, LR_FRAME_WORDS, frame_words);
      words[i]  = longint'(frame_words);
      cycles[i] = strobe_rx[last][i] - strobe_rx[last - 1][i];
      if (words[i] > cycles[i] + 1 || words[i] < cycles[i] - 1)
        fail($sformatf("%s lane %0d: FRAME_WORDS %0d for %0d rx cycles", what, i, words[i],
                       cycles[i]));
    end
  endtask

  // WORKLOAD
  // Eight lanes adapt and sweep at their own clocks while frames run. Per
  // frame, FRAME_WORDS of each lane is held against the rx cycles that the
  // AFE counted between the two strobes.
  task automatic test_workload();
    localparam int FRAMES = 10;
    longint words[LANES];
    longint cycles[LANES];
    longint frame_words[LANES];
    longint frame_cycles[LANES];
    real    lowest;
    int     lowest_lane;
    int     skipped;

    for (int i = 0; i < LANES; i++) set_channel(i, 40 + int'($urandom_range(6)));
    bring_up(32'h3, 32'h0120_0040, 32'd128, 400);
    clear_errors(8'hFF);
    skipped = 0;
    for (int frame = 0; frame < FRAMES; frame++) begin
      bit [7:0] steady;
      wait_strobe();
      wait_core(DESKEW_DELAY + 20);
      check_frame(8'hFF, 8'h00, $sformatf("frame %0d", frame));
      check_frame_words(8'hFF, $sformatf("frame %0d", frame), frame_words, frame_cycles);
      for (int i = 0; i < LANES; i++) begin
        words[i]  += frame_words[i];
        cycles[i] += frame_cycles[i];
      end
      wait_core(60);

      // A lane that lost lock blanks its statistics until it has locked
      // again and settled, so only lanes whose loop model held its lock for
      // the last 600 core cycles must have closed a period in this frame.
      for (int i = 0; i < LANES; i++) begin
        steady[i] = shadow_locked[i] && $realtime - lock_changed_time[i] > 600.0 * core_period_ns;
        if (!steady[i]) skipped++;
      end
      check_hist_frame(steady, $sformatf("frame %0d", frame));
    end
    if (skipped > 0)
      $display("HIST_FRAME not compared in %0d of %0d lane frames, after a loss of lock", skipped,
               FRAMES * LANES);
    if (skipped > FRAMES * LANES / 4)
      fail($sformatf("lanes lost lock in %0d of %0d lane frames", skipped, FRAMES * LANES));
    check_errors(8'hFF);

    // THROUGHPUT
    // The frames are consecutive, so the synchronizer uncertainty of the
    // frame-start flags cancels between frames and only one word remains
    // over the whole span.
    lowest      = 2.0;
    lowest_lane = 0;
    for (int i = 0; i < LANES; i++) begin
      real ratio;
      ratio = real'(words[i]) / real'(cycles[i]);
      $display("lane %0d: %0d words presented in %0d rx cycles (%.5f), phase error %.3f UI", i,
               words[i], cycles[i], ratio, phase_error[i]);
      if (words[i] > cycles[i] + 1 || words[i] < cycles[i] - 1)
        fail($sformatf("lane %0d lost or gained words over the run", i));
      if (ratio < lowest) begin
        lowest      = ratio;
        lowest_lane = i;
      end
    end
    $display("lowest lane %0d: %.5f words per rx cycle, +/- %.5f from the one-word synchronizer uncertainty; given to three decimals",
             lowest_lane, lowest, 1.0 / real'(cycles[lowest_lane]));
    $display("FIGURE lane_words_per_rx_cycle %.3f", lowest);

    // PER-LANE RESULTS
    // check_frame has held FRAME against every strobe, so with no error each
    // lane released every frame in the common release cycle with the
    // strobe's index.
    for (int i = 0; i < LANES; i++) begin
      bit [31:0] lane_errors;
      lane_read(i, LR_ERRORS, lane_errors);
      if (errors == 0)
        $display("lane %0d: %0d frames released in the common release cycle with the strobe's frame index, none off the cycle",
                 i, FRAMES);
      if (lane_errors == '0 && words[i] <= cycles[i] + 1 && words[i] >= cycles[i] - 1)
        $display("lane %0d: ERRORS %08h, no buffer overflow and no missed frame; %0d words presented in %0d rx cycles of one word each, so no underflow",
                 i, lane_errors, words[i], cycles[i]);
      else
        fail($sformatf("lane %0d: ERRORS %08h, %0d words presented in %0d rx cycles", i, lane_errors,
                       words[i], cycles[i]));
    end
  endtask

  // CORE RESET
  // Each round cuts AXI traffic at another point with core_rst_n, then makes
  // an access in the first cfg cycle after the reset ends.
  task automatic test_reset_core();
    longint frame_words[LANES];
    longint frame_cycles[LANES];
    bring_up(32'h1, 32'h0120_0040, 32'd128, 200);
    for (int round = 0; round < 4; round++) begin
      bit [31:0] read_value;
      bit [1:0]  read_resp;
      bit        read_done;
      bit [1:0]  write_resp;
      bit        write_done;
      bit [31:0] value;
      int unsigned waited;

      rready_early = (round != 3);
      rready_delay = 6;
      fork
        axi_read(lane_address(2, LR_CDR_CFG), read_value, read_resp, read_done);
        axi_write(lane_address(3, LR_LOCK_CFG), 32'h0000_0123, 4'hF, write_resp, write_done);
        begin
          if (round < 2) begin
            do @(posedge aclk); while (!(s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1));
            wait_core(2 * round);
          end else begin
            @(posedge s_axi_rvalid);
          end
          status_expect   = '0;
          strobe_interval = 0;
          set_core_reset(1'b1);
        end
      join
      rready_early = 1'b1;

      if (!read_done) fail($sformatf("round %0d: the read cut by core reset got no answer", round));
      else if (read_resp == 2'b00 && read_value !== LANE_CDR_CFG_RESET)
        fail($sformatf("round %0d: read answered OKAY with %08h", round, read_value));
      if (round >= 2 && read_resp != 2'b00)
        fail($sformatf("round %0d: a presented response became %0d", round, read_resp));
      if (!write_done) fail($sformatf("round %0d: the write cut by core reset got no answer", round));
      $display("round %0d: core reset during traffic; the read answered %0d, the write %0d", round,
               read_resp, write_resp);

      // FIRST CYCLE AFTER THE RESET
      waited = 0;
      while (core_rst_n !== 1'b1 && waited < 20) begin
        @(posedge core_clk);
        waited++;
      end
      set_core_reset(1'b0);
      if (round % 2 == 0) begin
        bit [31:0] id;
        top_read(TR_ID, id);
        if (id !== TOP_ID) fail($sformatf("round %0d: first read after reset gave %08h", round, id));
      end else begin
        lane_write(4, LR_MON_OFFSET, 32'h0000_0015);
        lane_read(4, LR_MON_OFFSET, value);
        if (value !== 32'h15) fail($sformatf("round %0d: MON_OFFSET reads %08h", round, value));
      end

      // REGISTERS BACK AT RESET VALUES
      lane_read(3, LR_LOCK_CFG, value);
      if (value !== LANE_LOCK_CFG_RESET && !(value === 32'h123 && write_resp == 2'b00))
        fail($sformatf("round %0d: LOCK_CFG %08h after core reset", round, value));
      lane_read(2, LR_CTRL, value);
      if (value !== '0) fail($sformatf("round %0d: CTRL %08h after core reset", round, value));
      check_frame(8'h00, 8'h00, "after core reset");
      wait_core(300);
      for (int level = 0; level < 4; level++) begin
        bit [31:0] hits;
        read_word(bin_address(round, 8'(level), 1'b0), hits);
        if (hits !== '0) fail($sformatf("round %0d: bin %0d of lane %0d holds %0d hits after core reset",
                                        round, level, round, hits));
      end

      // LANES REJOIN
      configure_lanes(8'hFF, 32'h1, 32'h0120_0040, 32'd128);
      strobe_interval = 200;
      wait_strobe();
      wait_strobe();
      wait_core(DESKEW_DELAY + 16);
      if (mc_lane_status !== 8'hFF)
        fail($sformatf("round %0d: mc_lane_status %02h after core reset and two strobes", round,
                       mc_lane_status));
      check_frame(8'hFF, 8'h00, "after core reset and two strobes");
      check_frame_words(8'hFF, "after core reset", frame_words, frame_cycles);
      status_expect = 8'hFF;
    end
    check_errors(8'hFF);

    // SHORT CORE RESETS AGAINST EACH LANE'S RX CLOCK
    // Each reset lasts a fraction of a core cycle and ends just before an
    // rx_clk edge of the aimed lane, and the core edge that follows comes
    // after that rx edge. After a core reset only a new request may move a
    // lane's AFE configuration pins. The lane sends it once its synchronized
    // reset has ended, on the second core edge after the pin rises, and the
    // request must pass a two-flop synchronizer into rx_clk and the pin
    // register, so no pin may move before the third rx edge after the third
    // core edge. The aimed lane has completed three requests since the last
    // reset, the resend and two offsets, so its request toggle is set and its
    // pins hold an offset other than the reset value.
    status_expect   = '0;
    strobe_interval = 0;
    set_core_reset(1'b1);
    wait_core(8);
    set_core_reset(1'b0);
    for (int lane = 0; lane < LANES; lane++) begin
      bit [CONFIG_PIN_BITS-1:0] held[LANES];
      real                      next_rx;
      wait_core(40);
      for (int step = 0; step < 2; step++) begin
        bit [5:0] offset;
        offset = 6'(20 * (step + 1) + lane);
        lane_write(lane, LR_MON_OFFSET, 32'(offset));
        for (int cycle = 0; cycle < 100 && afe_mon_offset[lane] !== offset; cycle++)
          @(posedge core_clk);
        if (afe_mon_offset[lane] !== offset)
          fail($sformatf("lane %0d: offset %0d did not reach the AFE pins", lane, offset));
      end
      for (int i = 0; i < LANES; i++) held[i] = config_pins(i);
      forever begin
        @(posedge core_clk);
        next_rx = rx_edge_time[lane] + rx_edge_period[lane];
        while (next_rx < $realtime + 0.01) next_rx += rx_edge_period[lane];
        if (next_rx - $realtime > 0.4 && next_rx - $realtime < core_period_ns - 0.15) break;
      end
      #0.1;
      core_rst_n = 1'b0;
      #(next_rx - $realtime - 0.15);
      core_rst_n = 1'b1;
      repeat (3) @(posedge core_clk);
      pins_aimed = lane;
      for (int i = 0; i < LANES; i++) begin
        pins_held[i]       = held[i];
        pins_edges_left[i] = 3;
      end
      for (int i = 0; i < LANES; i++) while (pins_edges_left[i] > 0) @(posedge core_clk);
      for (int cycle = 0; cycle < 100 && afe_mon_offset[lane] !== '0; cycle++)
        @(posedge core_clk);
      if (afe_mon_offset[lane] !== '0)
        fail($sformatf("lane %0d: the reset offset did not reach the AFE pins after a short core reset",
                       lane));
    end
    $display("a core reset aimed at each lane's rx_clk left every lane's AFE pins still until its own request");
  endtask

  // AXI RESET
  task automatic test_reset_axi();
    bit [31:0] lock_value;
    bring_up(32'h1, 32'h0120_0040, 32'd128, 200);
    lock_value = LANE_LOCK_CFG_RESET;
    for (int round = 0; round < 4; round++) begin
      bit [31:0] read_value;
      bit [1:0]  read_resp;
      bit        read_done;
      bit [1:0]  write_resp;
      bit        write_done;
      bit [31:0] value;
      bit [31:0] again;
      bit [31:0] written;
      int unsigned strobes_before;

      // Thresholds far above the window sums of a locked lane, so the loop
      // model, which keeps the reset value, judges lock as the lane does.
      written = 32'hF00 + 32'(round);
      fork
        axi_read(lane_address(2, LR_CDR_CFG), read_value, read_resp, read_done);
        axi_write(lane_address(1, LR_LOCK_CFG), written, 4'hF, write_resp, write_done);
        begin
          if (round < 3) begin
            do @(posedge aclk); while (!(s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1));
            wait_core(2 * round);
          end else begin
            // The last round resets the slave with a read response presented and
            // not taken; it must not reach the master after the reset.
            rready_early = 1'b0;
            rready_delay = 4;
            @(posedge s_axi_rvalid);
          end
          set_axi_reset(1'b1);
        end
      join
      rready_early = 1'b1;
      if (write_done && write_resp == 2'b00) lock_value = written;
      $display("round %0d: AXI reset during traffic; read %s, write %s", round,
               read_done ? "answered" : "dropped", write_done ? "answered" : "dropped");
      wait_core(12);
      set_axi_reset(1'b0);

      // FIRST CYCLE AFTER THE RESET
      lane_read(1, LR_LOCK_CFG, value);
      if (value !== lock_value && value !== written)
        fail($sformatf("round %0d: first read after AXI reset gave %08h", round, value));
      wait_core(40);
      lane_read(1, LR_LOCK_CFG, again);
      if (again !== value)
        fail($sformatf("round %0d: LOCK_CFG read %08h, then %08h", round, value, again));
      lock_value = again;
      lane_read(2, LR_CDR_CFG, value);
      if (value !== LANE_CDR_CFG_RESET)
        fail($sformatf("round %0d: CDR_CFG %08h after AXI reset", round, value));

      // NOTHING ELSE CHANGED
      strobes_before = strobes;
      wait_strobe();
      wait_core(DESKEW_DELAY + 16);
      check_frame(8'hFF, 8'h00, $sformatf("round %0d after AXI reset", round));
    end
    check_errors(8'hFF);
  endtask

  // HISTOGRAM BINS OF FIXED WORDS
  // A lane fed one fixed word, or two in turn, adds the same counts with
  // every word, so a bin holds a words of the first and b of the second, a
  // and b at most one apart, hits and samples from the same a and b.
  function automatic bit bin_consistent(input bit [7:0] bin, input bit [63:0] first,
                                        input bit [63:0] second, input bit [31:0] hits,
                                        input bit [31:0] samples, output longint words);
    longint first_samples;
    longint second_samples;
    longint first_hits;
    longint second_hits;
    first_samples  = longint'(fixed_samples(first, int'(bin[1:0])));
    second_samples = longint'(fixed_samples(second, int'(bin[1:0])));
    first_hits     = longint'(fixed_hits(first, bin[7:2], int'(bin[1:0])));
    second_hits    = longint'(fixed_hits(second, bin[7:2], int'(bin[1:0])));
    words          = 0;
    for (int difference = -1; difference <= 1; difference++) begin
      longint total;
      longint count_first;
      longint count_second;
      total = longint'(samples) + longint'(difference) * second_samples;
      if (total < 0 || total % (first_samples + second_samples) != 0) continue;
      count_first  = total / (first_samples + second_samples);
      count_second = count_first - longint'(difference);
      if (count_second < 0) continue;
      if (longint'(hits) == count_first * first_hits + count_second * second_hits) begin
        words = count_first + count_second;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic check_bin(input int lane, input bit [7:0] bin, input bit [63:0] first,
                           input bit [63:0] second, output longint words, input string what = "");
    bit [31:0] hits;
    bit [31:0] samples;
    read_word(bin_address(lane, bin, 1'b0), hits);
    read_word(bin_address(lane, bin, 1'b1), samples);
    if (!bin_consistent(bin, first, second, hits, samples, words))
      fail($sformatf("%s lane %0d bin %0d (offset %0d level %0d): %0d hits and %0d samples are not whole words",
                     what, lane, bin, bin[7:2], bin[1:0], hits, samples));
  endtask

  task automatic check_bins(input int lane, input bit [5:0] first_offset,
                            input bit [5:0] last_offset, input bit [63:0] first,
                            input bit [63:0] second, input string what = "");
    bit [5:0] offset;
    offset = first_offset;
    forever begin
      for (int level = 0; level < 4; level++) begin
        longint words;
        check_bin(lane, {offset, 2'(level)}, first, second, words, what);
      end
      if (offset == last_offset) break;
      offset++;
    end
  endtask

  // RX RESET
  // The victim lane gets another word, with strong CTLE and DFE correlations,
  // from its reset until just after it locks again, while it is aligned.
  // Held integrators and blanked statistics must keep every one of them out.
  task automatic test_reset_rx();
    int        victim;
    int        prior[DFE_TAPS + 1];
    bit [31:0] value;
    bit [5:0]  first_offset;
    bit [5:0]  last_offset;
    bit [7:0]  others;

    for (int i = 0; i < LANES; i++) set_word(i, NULL_DATA, NULL_ERR);
    bring_up(32'h3, 32'h0120_0020, 32'd32, 200);
    victim = $urandom_range(LANES - 1);
    others = 8'hFF & ~(8'h1 << victim);
    lane_write(victim, LR_LMS_STEP, 32'h0000_2244);
    wait_core(400);
    for (int j = 0; j <= DFE_TAPS; j++) begin
      lane_read(victim, (j < DFE_TAPS) ? LR_DFE1 + 6'(j) : LR_CTLE, value);
      prior[j] = int'(value);
    end
    lane_read(victim, LR_MON_OFFSET, value);
    first_offset = value[5:0];

    // RESET IN MID-TRAFFIC
    status_expect = others;
    set_word(victim, CTLE_DATA, CTLE_ERR);
    set_rx_reset(victim, 1'b1);
    wait_core(16);
    lane_read(victim, LR_CTRL, value);
    if (value !== 32'h3) fail($sformatf("CTRL of lane %0d in rx reset reads %08h", victim, value));
    lane_read(victim, LR_RX_STATUS, value, 2'b10);
    lane_read(victim, LR_STATUS, value);
    if (value[0] || !value[2] || value[6:4] !== 3'd2)
      fail($sformatf("STATUS of lane %0d in rx reset reads %08h", victim, value));
    if (mc_lane_status[victim] !== 1'b0)
      fail($sformatf("mc_lane_status[%0d] high in rx reset", victim));
    wait_strobe();
    wait_core(DESKEW_DELAY + 16);
    check_frame(others, 8'h00, "strobe during rx reset");

    // FIRST CYCLE AFTER THE RESET
    set_rx_reset(victim, 1'b0);
    lane_read(victim, LR_CDR_CFG, value);
    if (value !== LANE_CDR_CFG_RESET)
      fail($sformatf("CDR_CFG of lane %0d reads %08h after rx reset", victim, value));

    wait_core(40);
    strobe_request = 1'b1;
    wait_strobe();
    wait_core(DESKEW_DELAY + 16);
    lane_read(victim, LR_STATUS, value);
    if (!value[0] || value[6:4] !== 3'd2 || shadow_locked[victim])
      fail($sformatf("lane %0d STATUS %08h: not aligned and waiting for lock after its rx reset",
                     victim, value));
    while (!shadow_locked[victim]) rx_posedge(victim);
    repeat (6) rx_posedge(victim);
    set_word(victim, NULL_DATA, NULL_ERR);

    // WEIGHTS SENT AGAIN
    for (int j = 0; j < DFE_TAPS; j++)
      if (afe_dfe[victim][DFE_BITS*j +: DFE_BITS] !== DFE_BITS'(prior[j]))
        fail($sformatf("lane %0d DFE%0d pins %0d after rx reset, register %0d", victim, j + 1,
                       afe_dfe[victim][DFE_BITS*j +: DFE_BITS], prior[j]));
    if (afe_ctle[victim] !== CTLE_BITS'(prior[DFE_TAPS]))
      fail($sformatf("lane %0d CTLE pins %0d after rx reset", victim, afe_ctle[victim]));

    // REJOIN
    wait_state(victim, 5, 3000);
    wait_strobe();
    wait_strobe();
    wait_core(DESKEW_DELAY + 16);
    check_frame(8'hFF, 8'h00, "after rx reset");
    if (mc_lane_status !== 8'hFF)
      fail($sformatf("mc_lane_status %02h after the lane relocked and two strobes", mc_lane_status));
    status_expect = 8'hFF;
    $display("lane %0d rejoined after its rx reset, frame index %0d", victim, strobes - 1);
    for (int j = 0; j <= DFE_TAPS; j++) begin
      lane_read(victim, (j < DFE_TAPS) ? LR_DFE1 + 6'(j) : LR_CTLE, value);
      if (int'(value) != prior[j])
        fail($sformatf("lane %0d %s moved from %0d to %0d across the rx reset", victim,
                       (j < DFE_TAPS) ? $sformatf("DFE%0d", j + 1) : "CTLE", prior[j],
                       int'(value)));
    end
    wait_strobe();
    wait_core(DESKEW_DELAY + 80);
    check_hist_frame(8'hFF, "after rx reset");
    lane_read(victim, LR_MON_OFFSET, value);
    last_offset = value[5:0];
    check_bins(victim, first_offset, last_offset, NULL_DATA, NULL_DATA, "after rx reset");
    check_errors(others);
    check_errors(8'h1 << victim, 2'b10);
  endtask

  // CDR
  // Loop latency at the pins, gain settings through CDR_CFG, lock and loss
  // of lock. The shadow loop in each AFE model checks every code.
  task automatic loop_latency(input int lane, input bit [63:0] data, input bit [31:0] err);
    bit [PI_BITS-1:0] code_before;
    int               moved_edge;
    rx_negedge(lane);
    set_word(lane, data, err);
    rx_negedge(lane);
    set_word(lane, NULL_DATA, NULL_ERR);
    code_before = afe_pi_code[lane];
    moved_edge  = -1;
    // Edge 1 captures the word; the code after edge k is seen at edge k + 1.
    for (int edge_number = 1; edge_number <= 12; edge_number++) begin
      rx_posedge(lane);
      if (moved_edge < 0 && afe_pi_code[lane] !== code_before) moved_edge = edge_number - 1;
    end
    if (moved_edge < 0) begin
      fail($sformatf("lane %0d: afe_pi_code did not move after a word with s != 0", lane));
    end else begin
      $display("lane %0d: word captured at rx edge n, afe_pi_code moved after edge n+%0d (%0d registers pin to pin)",
               lane, moved_edge - 1, moved_edge);
      if (moved_edge != 6)
        fail($sformatf("loop latency is %0d registers, the specification says six", moved_edge));
    end
  endtask

  // Compares RX_STATUS with the shadow loop where its lock has been steady
  // for 16 rx cycles before and during the read.
  task automatic check_lock(input bit [7:0] lanes, output bit [7:0] compared);
    compared = '0;
    for (int i = 0; i < LANES; i++) begin
      bit [31:0] value;
      bit        expected;
      bit [31:0] changed;
      if (!lanes[i]) continue;
      expected = shadow_locked[i];
      changed  = lock_changed_cycle[i];
      if (rx_cycles[i] - longint'(changed) < 16) continue;
      lane_read(i, LR_RX_STATUS, value);
      if (lock_changed_cycle[i] != changed) continue;
      compared[i] = 1'b1;
      if (value[0] !== expected)
        fail($sformatf("lane %0d RX_STATUS locked %0d, the loop model says %0d", i, value[0],
                       expected));
    end
  endtask

  // Polls RX_STATUS of one lane back to back until it shows the wanted lock
  // state, comparing every read with the shadow loop.
  task automatic follow_lock(input int lane, input bit wanted, input int unsigned timeout_cycles);
    bit [7:0]    compared;
    bit [31:0]   value;
    int unsigned reads;
    longint      start;
    start = core_cycles;
    reads = 0;
    forever begin
      check_lock(8'(1) << lane, compared);
      if (!compared[lane]) @(posedge core_clk);
      if (compared[lane]) reads++;
      if (compared[lane] && shadow_locked[lane] == wanted) break;
      if (core_cycles - start > timeout_cycles) begin
        fail($sformatf("lane %0d: lock did not become %0d within %0d core cycles", lane, wanted,
                       timeout_cycles));
        break;
      end
    end
    if (reads < 4) fail($sformatf("lane %0d: only %0d lock comparisons", lane, reads));

    // mc_lane_status follows the lock of an aligned lane through its
    // synchronizer and two registers: between two and eight core cycles
    // after the loop model.
    for (int cycle = 0; cycle < 24 && mc_lane_status[lane] !== wanted; cycle++)
      @(posedge core_clk);
    if (mc_lane_status[lane] !== wanted)
      fail($sformatf("lane %0d: mc_lane_status did not follow its lock to %0d", lane, wanted));
    else if (status_changed_time[lane] < lock_changed_time[lane] + 2.0 * core_period_ns
             || status_changed_time[lane] > lock_changed_time[lane] + 8.0 * core_period_ns)
      fail($sformatf("lane %0d: mc_lane_status moved to %0d %.1f ns after the loop model's lock",
                     lane, wanted, status_changed_time[lane] - lock_changed_time[lane]));
    if (lane == 0)
      $display("lane 0: lock %0d, mc_lane_status %.2f ns after the loop model", wanted,
               status_changed_time[lane] - lock_changed_time[lane]);
  endtask

  task automatic test_cdr();
    bit [7:0] compared;
    bit [31:0] value;

    for (int i = 0; i < LANES; i++) set_word(i, NULL_DATA, NULL_ERR);
    power_up();
    strobe_interval = 150;

    // LOCK AND UNLOCK TIMES
    // Null words give windows of 0, so each lane locks at its fourth window
    // after its reset; words of +16 unlock it at the first window after.
    for (int i = 0; i < LANES; i++) begin
      set_rx_reset(i, 1'b1);
      wait_core(16);
      set_rx_reset(i, 1'b0);
      wait_core(40);
      follow_lock(i, 1'b1, 800);
      set_word(i, EARLY_DATA, EARLY_ERR);
      follow_lock(i, 1'b0, 400);
      set_word(i, NULL_DATA, NULL_ERR);
    end
    $display("every lane locked and unlocked on the windows of the loop model");

    for (int i = 3; i < LANES; i++) set_channel(i);

    // GAINS, WRITTEN WHILE THE LANES ARE IN RESET
    set_rx_reset(1, 1'b1);
    set_rx_reset(2, 1'b1);
    lane_write(1, LR_CDR_CFG, 32'h0000_050B);
    lane_write(2, LR_CDR_CFG, 32'h0000_1114);
    lane_read(2, LR_CDR_CFG, value);
    if (value !== 32'h1114) fail($sformatf("CDR_CFG reads %08h", value));
    afe_cfg[1].cdr_cfg = 32'h0000_050B;
    afe_cfg[2].cdr_cfg = 32'h0000_1114;
    set_rx_reset(1, 1'b0);
    set_rx_reset(2, 1'b0);
    repeat (100) rx_posedge(2);
    set_channel(1);
    set_channel(2);
    afe_cfg[1].drift = 0.0003;

    // LATENCY AT THE PINS
    // From a reset, so that the frequency register starts at 0.
    set_rx_reset(0, 1'b1);
    wait_core(16);
    set_rx_reset(0, 1'b0);
    repeat (40) rx_posedge(0);
    if (afe_pi_code[0] !== '0) fail("afe_pi_code moved with words whose phase detector sum is 0");
    loop_latency(0, EARLY_DATA, EARLY_ERR);
    repeat (20) rx_posedge(0);
    loop_latency(0, LATE_DATA, LATE_ERR);
    repeat (20) rx_posedge(0);
    set_channel(0);

    // LOCK
    wait_locked(8'hFB);
    wait_strobe();
    wait_strobe();
    wait_core(DESKEW_DELAY + 16);
    check_lock(8'hFF, compared);
    if ((compared & 8'hFB) != 8'hFB) fail($sformatf("lock compared on lanes %02h only", compared));
    if ((mc_lane_status & 8'hFB) != 8'hFB)
      fail($sformatf("mc_lane_status %02h with the lanes locked", mc_lane_status));
    for (int i = 0; i < LANES; i++)
      if (phase_error[i] > 0.2)
        $display("note: lane %0d tracks with a mean phase error of %.3f UI", i, phase_error[i]);

    // LOSS OF LOCK
    // A word whose sum is +16 every cycle drives every window to 1024.
    status_expect = 8'hF3;
    set_word(3, EARLY_DATA, EARLY_ERR);
    while (shadow_locked[3]) @(posedge core_clk);
    repeat (100) rx_posedge(3);
    check_lock(8'h08, compared);
    if (!compared[3]) fail("lane 3 lock not compared after its loss");
    if (mc_lane_status[3] !== 1'b0) fail("mc_lane_status[3] high after loss of lock");
    top_read(TR_LANE_STATUS, value);
    if (value[6] !== 1'b0) fail($sformatf("LANE_STATUS %08h after lane 3 lost lock", value));
    set_channel(3);
    while (!shadow_locked[3]) @(posedge core_clk);
    repeat (100) rx_posedge(3);
    check_lock(8'h08, compared);
    wait_strobe();
    wait_core(DESKEW_DELAY + 16);
    if (mc_lane_status[3] !== 1'b1) fail("mc_lane_status[3] low after relock");
    check_lock(8'hFF, compared);

    // LOCK THRESHOLD
    // At its top, LOCK_THRESH keeps lane 5 locked through windows of 1024.
    status_expect = 8'hD3;
    lane_write(5, LR_LOCK_CFG, 32'h0000_0FFF);
    afe_cfg[5].lock_cfg = 32'h0000_0FFF;
    repeat (100) rx_posedge(5);
    set_word(5, EARLY_DATA, EARLY_ERR);
    repeat (300) rx_posedge(5);
    if (!shadow_locked[5]) fail("the loop model unlocked lane 5 with LOCK_THRESH 4095");
    check_lock(8'h20, compared);
    if (!compared[5]) fail("lane 5 lock not compared with LOCK_THRESH 4095");
    lane_write(5, LR_LOCK_CFG, LANE_LOCK_CFG_RESET);
    afe_cfg[5].lock_cfg = LANE_LOCK_CFG_RESET;
    repeat (100) rx_posedge(5);
    set_channel(5);
    repeat (200) rx_posedge(5);
    while (!shadow_locked[5]) @(posedge core_clk);
    repeat (100) rx_posedge(5);
    check_lock(8'hFF, compared);
    $display("lane 5: lock held through windows of 1024 with LOCK_THRESH 4095");

    // LOSS OF LOCK IN CTLE AND IN TRACK
    // The sequencer must come back to the state it left, and an interrupted
    // CTLE step must go on with the words it had left: lanes 0, 2 and 6 lose
    // lock well into CTLE, and the words they present in CTLE, before the
    // loss and after it, must add up to STEP_WORDS. Lane 7 reaches TRACK with
    // short steps, which are then made long, so that a sequencer that went
    // back through CTLE and DFE would stay there long enough to be seen.
    status_expect = 8'h12;
    for (int i = 0; i < LANES; i++) begin
      if (i != 0 && i != 2 && i != 6 && i != 7) continue;
      set_word(i, NULL_DATA, NULL_ERR);
      lane_write(i, LR_SEQ_CFG, (i == 7) ? 32'd32 : 32'(CTLE_WORDS));
      lane_write(i, LR_CTRL, 32'h1);
    end
    fork
      ctle_interrupted(0);
      ctle_interrupted(2);
      ctle_interrupted(6);
    join

    wait_state(7, 5, 3000);
    lane_write(7, LR_SEQ_CFG, 32'd600);
    set_word(7, EARLY_DATA, EARLY_ERR);
    while (shadow_locked[7]) @(posedge core_clk);
    wait_state(7, 2, 400);
    set_word(7, NULL_DATA, NULL_ERR);
    while (!shadow_locked[7]) @(posedge core_clk);
    for (int poll = 0; poll < 20; poll++) begin
      lane_read(7, LR_STATUS, value);
      if (value[6:4] !== 3'd2) break;
    end
    for (int poll = 0; poll < 8; poll++) begin
      if (value[6:4] !== 3'd5 || !value[3])
        fail($sformatf("lane 7 STATUS %08h after it locked again in TRACK", value));
      wait_core(20);
      lane_read(7, LR_STATUS, value);
    end
    $display("lane 7 went back to TRACK after a loss of lock there");
    check_errors(8'hFF, 2'b00);

    // PROPORTIONAL GAIN OF LANE 0
    // Lane 0 has kept the reset gains until now. With KP 4 and KI 6, one word
    // of s = +16 adds 256 to the phase once and 1024 every cycle after, so
    // the code stays at 0 for 63 words; at the reset KP of 12 it would step
    // at once.
    set_word(0, NULL_DATA, NULL_ERR);
    set_rx_reset(0, 1'b1);
    lane_write(0, LR_CDR_CFG, 32'h0000_0604);
    lane_read(0, LR_CDR_CFG, value);
    if (value !== 32'h0000_0604) fail($sformatf("lane 0 CDR_CFG reads %08h, written 00000604", value));
    afe_cfg[0].cdr_cfg = 32'h0000_0604;
    wait_core(16);
    set_rx_reset(0, 1'b0);
    repeat (40) rx_posedge(0);
    rx_negedge(0);
    set_word(0, EARLY_DATA, EARLY_ERR);
    rx_negedge(0);
    set_word(0, NULL_DATA, NULL_ERR);
    for (int edge_number = 1; edge_number <= 40; edge_number++) begin
      rx_posedge(0);
      if (afe_pi_code[0] !== '0) begin
        fail($sformatf("lane 0: afe_pi_code %0h at rx edge %0d after a word of s = +16 with KP 4 and KI 6",
                       afe_pi_code[0], edge_number));
        break;
      end
    end
  endtask

  // Reads STATUS until the sequencer state is not the one given, and returns
  // the new state and the WORDS count read right after. The pause between
  // reads lets other lanes' polls take the AXI port.
  localparam int CTLE_WORDS = 600;

  task automatic leave_state(input int lane, input int state, input int unsigned timeout_cycles,
                             output int next_state, output bit [31:0] words);
    bit [31:0] value;
    longint    start;
    start = core_cycles;
    lane_read(lane, LR_STATUS, value);
    while (int'(value[6:4]) == state && core_cycles - start < timeout_cycles) begin
      wait_core(12);
      lane_read(lane, LR_STATUS, value);
    end
    next_state = int'(value[6:4]);
    lane_read(lane, LR_WORDS, words);
  endtask

  task automatic ctle_interrupted(input int lane);
    int        state;
    bit [31:0] entered;
    bit [31:0] left;
    bit [31:0] resumed;
    bit [31:0] done;
    longint    in_ctle;
    wait_core(CTLE_WORDS);
    state = 0;
    while (state < 3) leave_state(lane, state, 3000, state, entered);
    if (state != 3) fail($sformatf("lane %0d went to state %0d, not CTLE", lane, state));
    wait_core(250);
    set_word(lane, EARLY_DATA, EARLY_ERR);
    leave_state(lane, 3, 600, state, left);
    if (state != 2)
      fail($sformatf("lane %0d went from CTLE to state %0d on a loss of lock", lane, state));
    set_word(lane, NULL_DATA, NULL_ERR);
    while (!shadow_locked[lane]) @(posedge core_clk);
    leave_state(lane, 2, 600, state, resumed);
    if (state != 3)
      fail($sformatf("lane %0d went to state %0d after it locked again in CTLE", lane, state));
    leave_state(lane, 3, 3000, state, done);
    if (state != 4) fail($sformatf("lane %0d went from CTLE to state %0d", lane, state));
    // Each count is read up to two reads after the change it marks, while
    // three lanes share the AXI port.
    in_ctle = longint'(left - entered) + longint'(done - resumed);
    if (in_ctle < CTLE_WORDS - 150 || in_ctle > CTLE_WORDS + 150)
      fail($sformatf("lane %0d presented about %0d words in CTLE, %0d before a loss of lock and %0d after it, for STEP_WORDS %0d",
                     lane, in_ctle, left - entered, done - resumed, CTLE_WORDS));
    $display("lane %0d: about %0d words in CTLE before a loss of lock there and %0d after, STEP_WORDS %0d",
             lane, left - entered, done - resumed, CTLE_WORDS);
  endtask

  // LMS
  function automatic int field_value(input int index, input bit [31:0] value);
    return weight_decode(index, value);
  endfunction

  task automatic read_weights(input int lane, output int weight[N_INTEG]);
    for (int i = 0; i < N_INTEG; i++) begin
      bit [31:0] value;
      bit [5:0]  register;
      if (i < DFE_TAPS) register = LR_DFE1 + 6'(i);
      else if (i == I_CTLE) register = LR_CTLE;
      else if (i == I_ELEVEL) register = LR_ELEVEL;
      else register = LR_THRESH0 + 6'(i - I_THRESH0);
      lane_read(lane, register, value);
      weight[i] = int'(value);
      if (value !== weight_encode(i, field_value(i, value)))
        fail($sformatf("lane %0d weight %0d reads %08h, not a sign- or zero-extended field", lane,
                       i, value));
    end
  endtask

  function automatic int pin_weight(input int lane, input int index);
    if (index < DFE_TAPS) return weight_decode(index, 32'(afe_dfe[lane][DFE_BITS*index +: DFE_BITS]));
    if (index == I_CTLE) return int'(afe_ctle[lane]);
    if (index == I_ELEVEL) return int'(afe_elevel[lane]);
    return weight_decode(index, 32'(afe_thresh[lane][THRESH_BITS*(index - I_THRESH0) +: THRESH_BITS]));
  endfunction

  task automatic write_weight(input int lane, input int index, input int weight);
    bit [5:0] register;
    if (index < DFE_TAPS) register = LR_DFE1 + 6'(index);
    else if (index == I_CTLE) register = LR_CTLE;
    else if (index == I_ELEVEL) register = LR_ELEVEL;
    else register = LR_THRESH0 + 6'(index - I_THRESH0);
    lane_write(lane, register, weight_encode(index, weight));
  endtask

  task automatic expect_weights(input int lane, input int expected[N_INTEG], input string what);
    int weight[N_INTEG];
    read_weights(lane, weight);
    for (int i = 0; i < N_INTEG; i++) begin
      if (weight[i] != expected[i])
        fail($sformatf("%s: lane %0d weight %0d is %0d, expected %0d", what, lane, i, weight[i],
                       expected[i]));
      if (pin_weight(lane, i) != expected[i])
        fail($sformatf("%s: lane %0d weight %0d at the AFE pins is %0d, expected %0d", what, lane,
                       i, pin_weight(lane, i), expected[i]));
    end
  endtask

  // Words integrated between the freeze edges lie within a few of the rx
  // cycles counted between them at the pins, and never exceed the words
  // presented meanwhile. Each integrator starts a quarter of its range away
  // from the middle, against its correlation, so none reaches an end. Every
  // lane takes the same word, so one freeze window serves all eight.
  task automatic lms_step(input bit [63:0] data, input bit [31:0] err,
                          input bit [31:0] step_reg, input int unsigned cycles);
    afe_word_t word;
    int        correlation[N_INTEG];
    int        start[N_INTEG];
    bit [31:0] value;
    longint    words_before[LANES];
    longint    rx_before[LANES];
    longint    rx_after[LANES];

    word = make_word(data, err, '0);
    lms_correlations(word, word, correlation);
    for (int i = 0; i < N_INTEG; i++) begin
      int low;
      int high;
      low      = int'(acc_min(i) >>> FRACTION);
      high     = int'(acc_max(i) >>> FRACTION);
      start[i] = (low + high) / 2 - ((correlation[i] > 0) ? 1 : (correlation[i] < 0) ? -1 : 0)
                                    * (high - low) / 4;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      set_word(lane, data, err);
      lane_write(lane, LR_LMS_STEP, step_reg);
      for (int i = 0; i < N_INTEG; i++) write_weight(lane, i, start[i]);
    end
    wait_core(40);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_read(lane, LR_WORDS, value);
      words_before[lane] = longint'(value);
    end
    set_freeze(1'b0);
    for (int lane = 0; lane < LANES; lane++) rx_before[lane] = rx_cycles[lane];
    wait_core(cycles);
    set_freeze(1'b1);
    for (int lane = 0; lane < LANES; lane++) rx_after[lane] = rx_cycles[lane];
    wait_core(40);

    for (int lane = 0; lane < LANES; lane++) begin
      int       weight[N_INTEG];
      bit       matched[N_INTEG];
      longint   lowest;
      longint   highest;
      lms_model reference;
      lane_read(lane, LR_WORDS, value);
      lane_weights(lane, weight);
      lowest  = rx_after[lane] - rx_before[lane] - 4;
      highest = rx_after[lane] - rx_before[lane] + 4;
      if (highest > longint'(value) - words_before[lane])
        highest = longint'(value) - words_before[lane];
      reference = new();
      for (int i = 0; i < N_INTEG; i++) reference.write_weight(i, start[i]);
      reference.prev_word = word;
      for (longint n = 0; n <= highest; n++) begin
        if (n >= lowest)
          for (int i = 0; i < N_INTEG; i++) if (reference.weight(i) == weight[i]) matched[i] = 1'b1;
        reference.step(word, 4'hF, step_reg);
      end
      if (lane == 0)
        $display("step: %0d to %0d words of one word moved DFE1 %0d to %0d, CTLE %0d to %0d, level %0d to %0d",
                 lowest, highest, start[0], weight[0], start[I_CTLE], weight[I_CTLE],
                 start[I_ELEVEL], weight[I_ELEVEL]);
      for (int i = 0; i < N_INTEG; i++)
        if (!matched[i])
          fail($sformatf("lane %0d weight %0d moved from %0d to %0d in %0d to %0d words of correlation %0d",
                         lane, i, start[i], weight[i], lowest, highest, correlation[i]));
    end
  endtask

  // The weights of lane 0 are read and held against its AFE pins; the other
  // lanes' weights are taken from their pins, which the handshake keeps equal
  // to the registers once the weights stand still.
  task automatic lane_weights(input int lane, output int weight[N_INTEG]);
    if (lane == 0) begin
      read_weights(lane, weight);
      for (int i = 0; i < N_INTEG; i++)
        if (pin_weight(lane, i) != weight[i])
          fail($sformatf("lane %0d weight %0d reads %0d, the AFE pins show %0d", lane, i,
                         weight[i], pin_weight(lane, i)));
    end else begin
      for (int i = 0; i < N_INTEG; i++) weight[i] = pin_weight(lane, i);
    end
  endtask

  // Each weight of each lane must sit at the end that the word drives it to.
  task automatic expect_saturated(input bit [63:0] data, input bit [31:0] err,
                                  input string what);
    afe_word_t word;
    int        correlation[N_INTEG];
    word = make_word(data, err, '0);
    lms_correlations(word, word, correlation);
    for (int lane = 0; lane < LANES; lane++) begin
      int weight[N_INTEG];
      lane_weights(lane, weight);
      for (int i = 0; i < N_INTEG; i++) begin
        int expected;
        if (correlation[i] > 0) expected = int'(acc_max(i) >>> FRACTION);
        else if (correlation[i] < 0) expected = int'(acc_min(i) >>> FRACTION);
        else continue;
        if (weight[i] != expected)
          fail($sformatf("%s: lane %0d weight %0d is %0d, expected to stop at %0d", what, lane, i,
                         weight[i], expected));
      end
    end
  endtask

  task automatic test_lms();
    int        weight[N_INTEG];
    int        held[N_INTEG];
    int        other[N_INTEG];
    bit [31:0] value;
    int        state;
    int        last_states[LANES];
    bit [31:0] lock_seen[LANES];
    bit        tracking;
    int        waited;

    // ADAPTATION FROM A LEVEL 30% LOW
    for (int i = 0; i < LANES; i++) begin
      set_channel(i, 57);
      afe_cfg[i].isi = '{4, -2, 1, 0, 0, 0, 0, 0};
    end
    power_up();
    strobe_interval = 300;
    configure_lanes(8'hFF, 32'h1, 32'h0120_0040, 32'd256);

    // Every lane is polled; each must go through the states in order and
    // show ADAPT_DONE exactly in TRACK.
    for (int lane = 0; lane < LANES; lane++) begin
      last_states[lane] = 0;
      lock_seen[lane]   = lock_changed_cycle[lane];
    end
    waited = 0;
    do begin
      tracking = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_read(lane, LR_STATUS, value);
        state = int'(value[6:4]);
        // A loss of lock sends a sequencer back to WAIT_LOCK.
        if ((state < last_states[lane] && !(state == 2 && lock_changed_cycle[lane] != lock_seen[lane]))
            || state > 5)
          fail($sformatf("lane %0d sequencer went from state %0d to %0d", lane, last_states[lane],
                         state));
        lock_seen[lane] = lock_changed_cycle[lane];
        if (value[3] !== (state == 5))
          fail($sformatf("lane %0d ADAPT_DONE %0d in state %0d", lane, value[3], state));
        last_states[lane] = state;
        tracking &= (state == 5);
      end
      waited += 140;
    end while (!tracking && waited < 14000);
    if (!tracking) fail("not every sequencer reached TRACK");
    $display("every sequencer reached TRACK by core cycle %0d", core_cycles);
    wait_core(2500);
    for (int lane = 0; lane < LANES; lane++) begin
      read_weights(lane, weight);
      $display("lane %0d adapted: level %0d, thresholds %0d %0d %0d, CTLE %0d, DFE %0d %0d %0d",
               lane, weight[I_ELEVEL], weight[I_THRESH0], weight[I_THRESH0 + 1],
               weight[I_THRESH0 + 2], weight[I_CTLE], weight[0], weight[1], weight[2]);
      if (weight[I_ELEVEL] < 54 || weight[I_ELEVEL] > 60)
        fail($sformatf("lane %0d level %0d, received +3 level 57", lane, weight[I_ELEVEL]));
      // Sign-sign threshold updates balance the decisions on either side,
      // which leaves each threshold inside its eye rather than at its centre.
      if (weight[I_THRESH0] > -29 || weight[I_THRESH0] < -45 || weight[I_THRESH0 + 1] > 4
          || weight[I_THRESH0 + 1] < -4 || weight[I_THRESH0 + 2] < 29 || weight[I_THRESH0 + 2] > 45)
        fail($sformatf("lane %0d thresholds did not move into the eyes around -38, 0, 38", lane));
      if (weight[0] + weight[I_CTLE] < 2 || weight[0] + weight[I_CTLE] > 6)
        fail($sformatf("lane %0d: DFE1 %0d and CTLE %0d leave post-cursor 4 uncancelled", lane,
                       weight[0], weight[I_CTLE]));
      for (int j = 1; j < DFE_TAPS && j < 3; j++)
        if (weight[j] < afe_cfg[lane].isi[j] - 2 || weight[j] > afe_cfg[lane].isi[j] + 2)
          fail($sformatf("lane %0d DFE%0d %0d, channel %0d", lane, j + 1, weight[j],
                         afe_cfg[lane].isi[j]));
    end

    // FREEZE
    set_freeze(1'b1);
    wait_core(40);
    read_weights(0, held);
    read_weights(1, other);
    set_word(0, UP_DATA, UP_ERR);
    wait_core(400);
    expect_weights(0, held, "frozen");
    expect_weights(1, other, "frozen");
    $display("freeze held every weight of lanes 0 and 1 for 400 core cycles");

    // STEP
    // No strobes meanwhile: a buffer held at a frame start until its release
    // would move the words presented against the rx cycles counted.
    strobe_interval = 0;
    lms_step(MIXED_DATA, MIXED_ERR, 32'h0000_3323, 230);
    lms_step(MIXED2_DATA, MIXED2_ERR, 32'h0000_3323, 230);

    // SATURATION
    // Every lane runs into the ends of every integrator: three words, each
    // for long enough at the steps below.
    for (int lane = 0; lane < LANES; lane++) set_word(lane, UP_DATA, UP_ERR);
    set_freeze(1'b0);
    wait_core(1200);
    expect_saturated(UP_DATA, UP_ERR, "all +3 with err set");
    for (int lane = 0; lane < LANES; lane++) begin
      lane_write(lane, LR_LMS_STEP, 32'h0000_4344);
      set_word(lane, UP_DATA, DOWN_ERR);
    end
    wait_core(800);
    expect_saturated(UP_DATA, DOWN_ERR, "all +3 with err clear");
    for (int lane = 0; lane < LANES; lane++) set_word(lane, CTLE_DATA, CTLE_ERR);
    wait_core(800);
    expect_saturated(CTLE_DATA, CTLE_ERR, "alternating +3 and -3");
    $display("every integrator of every lane stopped at its ends");

    // IDLE HOLDS
    for (int lane = 0; lane < LANES; lane++) begin
      lane_write(lane, LR_CTRL, 32'h0);
      set_word(lane, UP_DATA, UP_ERR);
    end
    wait_core(40);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_read(lane, LR_STATUS, value);
      if (value[6:4] !== 3'd0) fail($sformatf("lane %0d STATUS %08h after ADAPT_EN cleared", lane,
                                              value));
    end
    wait_core(300);
    expect_saturated(CTLE_DATA, CTLE_ERR, "idle");
  endtask

  // HISTOGRAM
  task automatic wait_state(input int lane, input int state, input int unsigned timeout_cycles);
    bit [31:0]   value;
    int unsigned waited;
    waited = 0;
    forever begin
      lane_read(lane, LR_STATUS, value);
      if (int'(value[6:4]) == state) break;
      wait_core(40);
      waited += 56;
      if (waited > timeout_cycles) begin
        fail($sformatf("lane %0d did not reach sequencer state %0d (STATUS %08h)", lane, state,
                       value));
        break;
      end
    end
  endtask

  // Offsets whose bins the sweep check reads.
  function automatic bit swept_checked(input bit [5:0] offset);
    return offset[1:0] == 2'd0 || offset == 6'd1 || offset == 6'd63;
  endfunction

  // STROBES AIMED AT OFFSET CHANGES
  // While aim_lane is set, a strobe is requested a few core cycles before
  // that lane's next change to a checked offset, predicted from the
  // shortest gap between changes at its pins. The acknowledge of the new
  // offset then comes while the frame-start word waits at the head of the
  // elastic buffer with words sampled at the old offset behind it, and only
  // the settle count keeps them out of the new bin. The lead steps through
  // 8 to 20 cycles.
  localparam int AIM_FIRST = 8;
  localparam int AIM_SPAN  = 13;

  int       aim_lane = -1;
  longint   aim_changes = 0;
  longint   aim_last_change = 0;
  longint   aim_gap = 0;
  int       aim_lead = 0;
  int       aim_strobes = 0;
  bit [5:0] aim_offset_seen = 0;

  always @(posedge core_clk) begin
    if (aim_lane >= 0) begin
      if (afe_mon_offset[aim_lane] !== aim_offset_seen) begin
        aim_offset_seen = afe_mon_offset[aim_lane];
        if (aim_changes > 0 && (aim_gap == 0 || core_cycles - aim_last_change < aim_gap))
          aim_gap = core_cycles - aim_last_change;
        aim_last_change = core_cycles;
        aim_changes++;
        aim_lead = AIM_FIRST + int'((aim_changes * 7) % AIM_SPAN);
      end
      if (aim_gap > 0 && swept_checked(aim_offset_seen + 6'd1)
          && core_cycles == aim_last_change + aim_gap - aim_lead) begin
        strobe_request = 1'b1;
        aim_strobes++;
      end
    end
  end

  // HIST_FRAME WHILE A CLEAR HOLDS A NEW FRAME'S UPDATE
  // Two periods of 96 words fit in a clear, so the first clear ends with a
  // closed period waiting and the next one overdue. That one closes a few
  // cycles after the clear and is accepted, and the following close comes
  // 96 words later. A strobe and a second clear fall in between, so that
  // close carries the new frame while hist_ready is low, and HIST_FRAME must
  // keep the frame of the update accepted before the second clear. A strobe
  // aimed at the sweeper's offsets near the end of the first clear leaves
  // that frame unknown, so the round is repeated.
  // The lane's STATS_CFG is left at stats_cfg.
  task automatic hist_frame_held(input int lane, input bit [31:0] stats_cfg);
    bit [31:0] value;
    bit        held;
    bit [3:0]  accepted_frame;
    longint    ended;
    longint    read_start;
    longint    last_read;
    strobe_interval = 0;
    lane_write(lane, LR_STATS_CFG, 32'h0110_0060);
    held = 1'b0;
    for (int round = 0; round < 4 && !held; round++) begin
      write_word(16'h0000 + TR_HIST_CLEAR, 32'(1) << lane);
      do top_read(TR_HIST_CLEAR, value); while (value[lane] && errors == 0);
      ended = core_cycles;
      if (ended - last_strobe_cycle <= 100) continue;
      held           = 1'b1;
      accepted_frame = 4'(strobes - 1);
      strobe_request = 1'b1;
      wait_core(20);
      write_word(16'h0000 + TR_HIST_CLEAR, 32'(1) << lane);
      lane_write(lane, LR_STATS_CFG, stats_cfg);
      last_read = 0;
      forever begin
        read_start = core_cycles;
        top_read(TR_HIST_FRAME, value);
        if (value[4*lane +: 4] !== accepted_frame)
          fail($sformatf("HIST_FRAME lane %0d is %0d during a clear, %0d cycles after the previous one, but its last accepted update closed in frame %0d",
                         lane, value[4*lane +: 4], read_start - ended, accepted_frame));
        top_read(TR_HIST_CLEAR, value);
        if (!value[lane] || errors != 0) break;
        last_read = read_start - ended;
      end
      $display("HIST_FRAME of lane %0d held frame %0d during a clear, last read %0d cycles after the previous clear",
               lane, accepted_frame, last_read);
      if (errors == 0 && last_read < 150)
        fail($sformatf("last HIST_FRAME read during the clear came %0d cycles after the previous one, before the new frame's period could close",
                       last_read));
      wait_core(40);
      top_read(TR_HIST_FRAME, value);
      if (value[4*lane +: 4] === accepted_frame)
        fail($sformatf("HIST_FRAME lane %0d still holds frame %0d after the clear", lane,
                       accepted_frame));
    end
    if (!held) fail("every HIST_FRAME round met a strobe as the first clear ended");
  endtask

  task automatic test_hist();
    int        lane;
    int        sweeper;
    int        other;
    bit [5:0]  offset;
    longint    words;
    longint    last_words[4];
    bit [31:0] value;
    bit [31:0] hits;
    bit [31:0] samples;
    bit [31:0] held_hits;
    longint    counted[4];

    lane    = $urandom_range(LANES - 1);
    sweeper = (lane + 1 + $urandom_range(LANES - 2)) % LANES;
    other   = (lane + 2) % LANES;
    if (other == sweeper) other = (lane + 3) % LANES;
    for (int i = 0; i < LANES; i++) set_pair(i);
    power_up();
    strobe_interval = 300;
    for (int i = 0; i < LANES; i++) lane_write(i, LR_MON_OFFSET, (i == sweeper) ? 0 : 32'(10 + 5 * i));

    // PERIOD 5 acts as 16 and SETTLE 5 as 32. The sweeper stays two periods
    // at each offset. Its SETTLE stays below the floor on purpose, so that
    // the floor alone keeps the words sampled at the old offset, which the
    // aimed strobes pile up in the elastic buffer, out of the new bin.
    configure_lanes(8'hFF & ~(8'h1 << sweeper), 32'h1, 32'h0110_0005, 32'd32);
    configure_lanes(8'h1 << sweeper, 32'h3, 32'h0205_0005, 32'd32);
    afe_cfg[sweeper].sweep_check = 1'b1;
    aim_lane = sweeper;
    offset = 6'(10 + 5 * lane);
    wait_state(lane, 5, 6000);

    // SHORTEST PERIOD WITH CONTINUOUS READS
    for (int level = 0; level < 4; level++) last_words[level] = 0;
    for (int round = 0; round < 48; round++) begin
      int level;
      level = round % 4;
      check_bin(lane, {offset, 2'(level)}, NULL_DATA, SECOND_DATA, words, "continuous reads:");
      if (words < last_words[level])
        fail($sformatf("bin of level %0d went back from %0d to %0d words", level,
                       last_words[level], words));
      last_words[level] = words;
    end
    if (last_words[0] == 0) fail("no bin update reached the histogram");
    $display("lane %0d: 48 bin reads during updates, level 0 bin at %0d words", lane,
             last_words[0]);

    // HITS, THEN SAMPLES OF ANOTHER BIN, THEN SAMPLES: ONE PAIR
    read_word(bin_address(lane, {offset, 2'd1}, 1'b0), held_hits);
    read_word(bin_address(lane, {offset, 2'd2}, 1'b1), samples);
    wait_core(200);
    read_word(bin_address(lane, {offset, 2'd1}, 1'b1), samples);
    if (!bin_consistent({offset, 2'd1}, NULL_DATA, SECOND_DATA, held_hits, samples, words))
      fail($sformatf("hits %0d and the samples %0d read after them are not one pair", held_hits,
                     samples));
    read_word(bin_address(lane, {offset, 2'd1}, 1'b1), value);
    if (value <= samples)
      fail($sformatf("samples read twice gave %0d, then %0d, with updates between", samples, value));

    // ONE BIN CLEARED WHILE ITS UPDATES RUN
    for (int round = 0; round < 6; round++) begin
      bit [7:0] bin;
      longint   start;
      longint   prior;
      bin = {offset, 2'(round % 4)};
      wait_core(400);
      check_bin(lane, bin, NULL_DATA, SECOND_DATA, prior, "before a bin clear:");
      wait_core($urandom_range(16));
      start = core_cycles;
      write_word(bin_address(lane, bin, 1'b0), 32'h0);
      write_word(bin_address(lane, bin, 1'b1), 32'h0);
      check_bin(lane, bin, NULL_DATA, SECOND_DATA, words, "after a bin clear:");
      if (words > core_cycles - start + 32 || words >= prior)
        fail($sformatf("bin %0d held %0d words, then %0d, %0d core cycles after it was cleared", bin,
                       prior, words, core_cycles - start));
    end

    // HIST_CLEAR WHILE UPDATES WAIT
    // Words go on accumulating in the lane while the clear runs, so the
    // bound counts from the write. The monitor offset moves while a closed
    // period waits for the clear, and moves back after it: each update must
    // keep the bin of its own period, so both offsets' bins hold whole words
    // of their own offset. At offset 62 no sample of the fixed words is a
    // hit, and at the lane's own offset every +1 and +3 symbol is, so an
    // update filed under the other offset shows in any level it reaches.
    begin
      longint    start;
      longint    other_words;
      bit [5:0]  moved;
      moved = 6'd62;
      start = core_cycles;
      write_word(16'h0000 + TR_HIST_CLEAR, 32'(1) << lane);
      top_read(TR_HIST_CLEAR, value);
      if (!value[lane]) fail("HIST_CLEAR does not show the clear in progress");
      wait_core(20);
      lane_write(lane, LR_MON_OFFSET, 32'(moved));
      do top_read(TR_HIST_CLEAR, value); while (value[lane] && errors == 0);
      $display("HIST_CLEAR of lane %0d took %0d core cycles from the write", lane,
               core_cycles - start);
      wait_core(200);
      lane_write(lane, LR_MON_OFFSET, 32'(offset));
      wait_core(100);
      for (int level = 0; level < 4; level++) begin
        check_bin(lane, {offset, 2'(level)}, NULL_DATA, SECOND_DATA, words, "after HIST_CLEAR:");
        if (words > core_cycles - start + 32)
          fail($sformatf("level %0d bin holds %0d words %0d cycles after HIST_CLEAR", level, words,
                         core_cycles - start));
        check_bin(lane, {moved, 2'(level)}, NULL_DATA, SECOND_DATA, words,
                  "offset moved during HIST_CLEAR:");
        if (words == 0)
          fail($sformatf("level %0d bin of offset %0d is empty after the offset moved", level,
                         moved));
      end
      check_bin(other, {6'(10 + 5 * other), 2'd0}, NULL_DATA, SECOND_DATA, other_words,
                "another lane after HIST_CLEAR:");
      if (other_words < 500) fail("HIST_CLEAR of one lane emptied another");
    end

    // HIST_FRAME WHILE A CLEAR HOLDS A NEW FRAME'S UPDATE
    hist_frame_held(lane, 32'h0110_0005);
    strobe_interval = 300;

    // SATURATION FROM A PRESET BIN
    begin
      bit [7:0]  bin;
      bit [31:0] preset_samples;
      bit [31:0] preset_hits;
      bit [31:0] again_hits;
      bit [31:0] again_samples;
      longint    added;
      bin            = {offset, 2'd3};
      preset_samples = 32'hFFFF_FFFF - 32'd300;
      preset_hits    = 32'd1000;
      write_word(bin_address(lane, bin, 1'b0), preset_hits);
      write_word(bin_address(lane, bin, 1'b1), preset_samples);
      wait_core(800);
      read_word(bin_address(lane, bin, 1'b0), hits);
      read_word(bin_address(lane, bin, 1'b1), samples);
      if (samples < preset_samples || hits < preset_hits
          || !bin_consistent(bin, NULL_DATA, SECOND_DATA, hits - preset_hits,
                             samples - preset_samples, added))
        fail($sformatf("preset bin moved to %0d hits and %08h samples", hits, samples));
      if (samples < 32'hFFFF_FFFF - 32'd16 * 13)
        fail($sformatf("preset bin stopped at %08h samples, a period short of the top", samples));
      $display("preset bin stopped at %0d hits and %08h samples", hits, samples);
      wait_core(300);
      read_word(bin_address(lane, bin, 1'b0), again_hits);
      read_word(bin_address(lane, bin, 1'b1), again_samples);
      if (again_hits !== hits || again_samples !== samples)
        fail($sformatf("saturated bin moved from %0d/%08h to %0d/%08h", hits, samples, again_hits,
                       again_samples));
    end

    // STOPPED: EVERY LEVEL HAS THE SAME PERIODS
    // Lanes whose bins were never cleared or written since power-up.
    for (int i = 0; i < LANES; i++) if (i != sweeper) lane_write(i, LR_CTRL, 32'h0);
    wait_core(200);
    for (int i = 0; i < LANES; i++) begin
      if (i == sweeper) continue;
      for (int level = 0; level < ((i == lane) ? 3 : 4); level++)
        check_bin(i, {6'(10 + 5 * i), 2'(level)}, NULL_DATA, SECOND_DATA, counted[level],
                  "stopped:");
      if (i == lane) continue;
      if (counted[0] != counted[1] || counted[1] != counted[2] || counted[2] != counted[3])
        fail($sformatf("lane %0d levels 0 to 3 counted %0d, %0d, %0d and %0d words", i,
                       counted[0], counted[1], counted[2], counted[3]));
      if (counted[0] % 16 != 0 || counted[0] == 0)
        fail($sformatf("lane %0d counted %0d words, not a whole number of periods", i, counted[0]));
    end

    // SWEEP: EVERY OFFSET TWO PERIODS A VISIT, NO WORD FILED UNDER ANOTHER
    begin
      bit [5:0]  current;
      bit [31:0] sweeps;
      lane_read(sweeper, LR_MON_OFFSET, value);
      while (value[5:0] >= 60) begin
        wait_core(200);
        lane_read(sweeper, LR_MON_OFFSET, value);
      end
      current = value[5:0];
      lane_write(sweeper, LR_CTRL, 32'h2);
      aim_lane = -1;
      $display("lane %0d: %0d strobes aimed at %0d offset changes", sweeper, aim_strobes,
               aim_changes);
      if (aim_strobes < 16)
        fail($sformatf("only %0d strobes aimed at offset changes", aim_strobes));
      afe_cfg[sweeper].sweep_check = 1'b0;
      wait_core(200);
      lane_read(sweeper, LR_SWEEPS, sweeps);
      $display("lane %0d swept: stopped near offset %0d after %0d sweeps", sweeper, current, sweeps);
      if (sweeps == 0) fail("no sweep of the 64 offsets completed");
      for (int n = 0; n < 64; n++) begin
        bit [5:0] swept;
        longint   expected;
        swept = 6'(n);
        if (!swept_checked(swept) || swept == current || swept == current + 1'b1) continue;
        expected = 32 * (longint'(sweeps) + ((swept < current) ? 1 : 0));
        for (int level = 0; level < 4; level++) begin
          check_bin(sweeper, {swept, 2'(level)}, NULL_DATA, SECOND_DATA, words, "sweep:");
          if (words != expected)
            fail($sformatf("sweep: offset %0d level %0d holds %0d words, expected %0d", swept,
                           level, words, expected));
        end
      end
    end

    // HIST_FRAME OF EVERY OTHER LANE
    // Each engine holds its own last frame, so each lane gets the same check,
    // with its statistics running again at its present offset.
    for (int i = 0; i < LANES; i++) begin
      if (i == lane) continue;
      lane_write(i, LR_CTRL, 32'h1);
      wait_core(300);
      hist_frame_held(i, 32'h0110_0005);
      lane_write(i, LR_CTRL, 32'h0);
    end

    // LONGEST PERIOD, MORE THAN 16,384 HITS OF ONE LEVEL
    // Lane i gets words of level i % 4 alone at offset 0, where each sample
    // is a hit, in periods of 1023 words: 32,736 hits and samples of that
    // level a period, so every level's count passes 16,384 in two lanes.
    // After a clear of every histogram, the first update of each lane is the
    // whole bin, and it is read before the second can land.
    begin
      bit [7:0] waiting;
      longint   start;
      longint   expected_samples[4];
      longint   expected_hits[4];
      for (int level = 0; level < 4; level++) begin
        expected_samples[level] = 1023 * longint'(fixed_samples(level_data(level), level));
        expected_hits[level]    = 1023 * longint'(fixed_hits(level_data(level), 6'd0, level));
      end
      for (int i = 0; i < LANES; i++) begin
        set_word(i, level_data(i % 4), LEVEL_ERR);
        lane_write(i, LR_MON_OFFSET, 32'h0);
        lane_write(i, LR_STATS_CFG, 32'h0120_03FF);
      end
      write_word(16'h0000 + TR_HIST_CLEAR, 32'hFF);
      do top_read(TR_HIST_CLEAR, value); while (value[7:0] != 8'h00 && errors == 0);
      for (int i = 0; i < LANES; i++) lane_write(i, LR_CTRL, 32'h1);

      waiting = 8'hFF;
      start   = core_cycles;
      while (waiting != 8'h00 && core_cycles - start < 5000) begin
        wait_core(50);
        for (int i = 0; i < LANES; i++) begin
          bit [7:0] bin;
          if (!waiting[i]) continue;
          bin = {6'd0, 2'(i % 4)};
          read_word(bin_address(i, bin, 1'b0), hits);
          read_word(bin_address(i, bin, 1'b1), samples);
          if (samples == 0) continue;
          waiting[i] = 1'b0;
          if (longint'(samples) != expected_samples[i % 4]
              || longint'(hits) != expected_hits[i % 4])
            fail($sformatf("lane %0d: period of 1023 words of level %0d filed %0d hits and %0d samples, expected %0d and %0d",
                           i, i % 4, hits, samples, expected_hits[i % 4],
                           expected_samples[i % 4]));
        end
      end
      if (waiting != 8'h00)
        fail($sformatf("lanes %02h: no period of 1023 words reached the histogram in %0d core cycles",
                       waiting, core_cycles - start));
      else if (errors == 0)
        $display("every lane filed %0d hits of its level from one period of 1023 words, read %0d core cycles after ADAPT_EN",
                 expected_hits[0], core_cycles - start);
      for (int i = 0; i < LANES; i++) lane_write(i, LR_CTRL, 32'h0);
    end
    check_errors(8'hFF);
  endtask

  // LANE ACCESS
  // Lane A is held in rx reset and lane B has its rx_clk stopped while
  // their registers are read and written.
  task automatic test_lane_access();
    int        lane_a;
    int        lane_b;
    bit [31:0] value;
    bit [7:0]  others;
    int        weights[N_INTEG];

    bring_up(32'h0, 32'h0120_0040, 32'd128, 150);
    lane_a = $urandom_range(LANES - 1);
    lane_b = (lane_a + 1 + $urandom_range(LANES - 2)) % LANES;
    others = 8'hFF & ~(8'h1 << lane_a) & ~(8'h1 << lane_b);

    // SHORT RX_CLK GAPS
    // Gaps of 5 ns between rx_clk edges fall well short of the eight core
    // cycles that mark rx_clk as stopped, so the lane stays active and
    // aligned. Each gap follows a release, so that no frame-start word is late.
    begin
      int lane_c;
      lane_c = (lane_a + 1) % LANES;
      if (lane_c == lane_b) lane_c = (lane_c + 1) % LANES;
      for (int gap = 0; gap < 3; gap++) begin
        wait_strobe();
        wait_core(DESKEW_DELAY + 10);
        rx_negedge(lane_c);
        afe_cfg[lane_c].stop = 1'b1;
        #4.2;
        afe_cfg[lane_c].stop = 1'b0;
        wait_core(20);
        lane_read(lane_c, LR_STATUS, value);
        if (!value[0] || !value[1] || value[2])
          fail($sformatf("lane %0d STATUS %08h after a 5 ns rx_clk gap", lane_c, value));
      end
      $display("lane %0d stayed aligned through three 5 ns rx_clk gaps", lane_c);
    end
    status_expect = others;
    set_rx_reset(lane_a, 1'b1);
    afe_cfg[lane_b].stop = 1'b1;
    wait_core(24);

    // REGISTERS ANSWER AT ONCE
    for (int n = 0; n < 2; n++) begin
      int lane;
      lane = (n == 0) ? lane_a : lane_b;
      lane_read(lane, LR_RX_STATUS, value, 2'b10);
      lane_read(lane, LR_CDR_CFG, value);
      if (value !== LANE_CDR_CFG_RESET) fail($sformatf("lane %0d CDR_CFG %08h", lane, value));
      lane_read(lane, LR_STATUS, value);
      if (value[0] || value[1] || !value[2])
        fail($sformatf("lane %0d STATUS %08h with rx %s", lane, value,
                       (lane == lane_b) ? "stopped" : "in reset"));
      if (mc_lane_status[lane] !== 1'b0) fail($sformatf("mc_lane_status[%0d] high", lane));
      lane_read(lane, LR_ERRORS, value);
    end
    lane_read(others[0] ? 0 : (others[1] ? 1 : 2), LR_RX_STATUS, value);

    // NEW WEIGHTS WHILE THE RX SIDE IS AWAY
    weights[0] = 1;
    weights[1] = -2;
    for (int j = 2; j < DFE_TAPS; j++) weights[j] = (j == 2) ? 1 : 0;
    weights[I_CTLE]        = 2;
    weights[I_THRESH0]     = -28;
    weights[I_THRESH0 + 1] = 1;
    weights[I_THRESH0 + 2] = 29;
    weights[I_ELEVEL]      = 43;
    for (int n = 0; n < 2; n++) begin
      int lane;
      lane = (n == 0) ? lane_a : lane_b;
      for (int i = 0; i < N_INTEG; i++) write_weight(lane, i, weights[i]);
      lane_write(lane, LR_MON_OFFSET, 32'd40);
      lane_read(lane, LR_STATUS, value);
      if (!value[7])
        fail($sformatf("lane %0d STATUS %08h: no handshake busy with its rx side away", lane, value));
    end

    // STROBE WHILE AWAY
    wait_strobe();
    wait_core(DESKEW_DELAY + 16);
    check_frame(others, 8'h00, "strobe with two lanes away");

    // BACK, WITH AN ACCESS IN THE FIRST CYCLE
    fork
      set_rx_reset(lane_a, 1'b0);
      begin
        @(negedge core_clk);
        afe_cfg[lane_b].stop = 1'b0;
      end
    join
    lane_read(lane_a, LR_MON_OFFSET, value);
    if (value !== 32'd40) fail($sformatf("lane %0d MON_OFFSET %08h", lane_a, value));
    repeat (200) rx_posedge(lane_a);
    for (int n = 0; n < 2; n++) begin
      int lane;
      lane = (n == 0) ? lane_a : lane_b;
      for (int i = 0; i < N_INTEG; i++)
        if (pin_weight(lane, i) != weights[i])
          fail($sformatf("lane %0d weight %0d at the AFE pins %0d, written %0d", lane, i,
                         pin_weight(lane, i), weights[i]));
      if (afe_mon_offset[lane] !== 6'd40)
        fail($sformatf("lane %0d monitor offset at the pins %0d", lane, afe_mon_offset[lane]));
      lane_read(lane, LR_STATUS, value);
      if (value[7])
        fail($sformatf("lane %0d STATUS %08h: handshake still busy after the rx side came back",
                       lane, value));
    end
    while (!shadow_locked[lane_a]) @(posedge core_clk);
    wait_strobe();
    wait_strobe();
    wait_core(DESKEW_DELAY + 16);
    check_frame(8'hFF, 8'h00, "after the lanes came back");
    if (mc_lane_status !== 8'hFF) fail($sformatf("mc_lane_status %02h after the lanes came back",
                                                 mc_lane_status));
    status_expect = 8'hFF;
    $display("lanes %0d (rx reset) and %0d (rx_clk stopped) answered and rejoined", lane_a, lane_b);
    lane_read(lane_b, LR_RX_STATUS, value);
    if (!value[0]) fail($sformatf("lane %0d not locked after its clock ran again", lane_b));
    check_errors(8'hFF);

    // OVERFLOW
    // With core_clk slowed below the rx clocks for a while, every buffer
    // drops words and keeps OVERFLOW until it is written back.
    status_expect   = '0;
    strobe_interval = 0;
    core_period_ns  = 1.25;
    wait_core(200);
    core_period_ns  = 0.8889;
    wait_core(40);
    for (int i = 0; i < LANES; i++) begin
      lane_read(i, LR_ERRORS, value);
      if (!value[0]) fail($sformatf("lane %0d ERRORS %08h after its buffer overran", i, value));
      lane_write(i, LR_ERRORS, 32'h1);
      lane_read(i, LR_ERRORS, value);
      if (value[0]) fail($sformatf("lane %0d ERRORS %08h after OVERFLOW was written back", i, value));
    end
    strobe_interval = 150;
    wait_strobe();
    wait_strobe();
    wait_core(DESKEW_DELAY + 16);
    check_frame(8'hFF, 8'h00, "after the overflow");
    if (mc_lane_status !== 8'hFF)
      fail($sformatf("mc_lane_status %02h after the overflow and two strobes", mc_lane_status));
    clear_errors(8'hFF);
    check_errors(8'hFF);
  endtask

  // CFG_PHASE
  // The master holds a read of ID open, so the slave answers on every
  // cfg_clk edge it makes while cfg_phase slips by one cycle.
  task automatic test_cfg_phase();
    bit [31:0] value;
    longint    moves_before;
    bring_up(32'h0, 32'h0120_0040, 32'd128, 300);
    top_read(TR_STATUS, value);
    if (value !== '0) fail($sformatf("STATUS %08h with a regular cfg_phase", value));
    for (int slip = 0; slip < 2; slip++) begin
      while (read_busy || write_busy) @(posedge aclk);
      read_busy = 1'b1;
      @(posedge aclk);
      #0.1;
      s_axi_araddr  = 16'h0000;
      s_axi_arvalid = 1'b1;
      s_axi_rready  = 1'b1;
      wait_core(20);
      monitor_paused = 1'b1;
      moves_before   = axi_output_moves;
      if (slip == 1) @(posedge core_clk);
      phase_slip = 1'b1;
      wait_core(12);
      if (axi_output_moves == moves_before) fail("the AXI outputs stood still through the slip");
      @(posedge aclk);
      #0.1;
      s_axi_arvalid = 1'b0;
      wait_core(16);
      s_axi_rready = 1'b0;
      @(posedge aclk);
      reads_open     = 0;
      monitor_paused = 1'b0;
      read_busy      = 1'b0;
      top_read(TR_STATUS, value);
      if (value !== 32'h1) fail($sformatf("STATUS %08h after a cfg_phase slip", value));
      top_write(TR_STATUS, 32'h1);
      top_read(TR_STATUS, value);
      if (value !== '0) fail($sformatf("STATUS %08h after PHASE_MISMATCH was cleared", value));
      $display("cfg_phase slip %0d: PHASE_MISMATCH set and cleared, %0d AXI output moves in the window",
               slip, axi_output_moves - moves_before);
    end
    lane_write(5, LR_LOCK_CFG, 32'h0000_0ABC);
    lane_read(5, LR_LOCK_CFG, value);
    if (value !== 32'hABC) fail($sformatf("LOCK_CFG %08h after the slips", value));
  endtask

  // Every R beat while the master holds ARVALID is the ID.
  always @(posedge core_clk)
    if (test_name == "cfg_phase" && s_axi_rvalid === 1'b1 && s_axi_araddr == 16'h0000
        && s_axi_arvalid === 1'b1 && (s_axi_rresp !== 2'b00 || s_axi_rdata !== TOP_ID))
      fail($sformatf("held read of ID answered %0d %08h", s_axi_rresp, s_axi_rdata));

  // REGISTER MAP
  task automatic check_read(input bit [15:0] addr, input string what = "");
    bit [31:0] data;
    bit [1:0]  resp;
    bit        done;
    axi_read(addr, data, resp, done);
    if (!done) fail($sformatf("%s read %04h did not complete", what, addr));
    else if (!regs.axi_read_check(addr, data, resp)) fail({what, " ", regs.last_message});
  endtask

  task automatic check_write(input bit [15:0] addr, input bit [31:0] data,
                             input bit [3:0] strobes = 4'hF, input string what = "");
    bit [1:0] resp;
    bit [1:0] expected;
    bit       done;
    axi_write(addr, data, strobes, resp, done);
    expected = regs.axi_write(addr, data, strobes);
    if (!done) fail($sformatf("%s write %04h did not complete", what, addr));
    else if (resp !== expected)
      fail($sformatf("%s write %04h answered %0d, expected %0d", what, addr, resp, expected));
  endtask

  // A read and a write of one register presented in one cycle.
  task automatic read_with_write(input bit [15:0] addr, input bit [31:0] data, input int data_lag,
                                 output int order, output bit [31:0] read_data);
    bit [1:0] read_resp;
    bit [1:0] write_resp;
    bit       read_done;
    bit       write_done;
    bit       read_accepted;
    bit       address_accepted;
    bit       data_accepted;
    longint   read_cycle;
    longint   write_cycle;
    read_cycle  = -1;
    write_cycle = -1;
    fork
      axi_read(addr, read_data, read_resp, read_done);
      axi_write(addr, data, 4'hF, write_resp, write_done, data_lag);
      begin
        longint edge_count;
        edge_count = 0;
        while (read_cycle < 0 || write_cycle < 0) begin
          @(posedge aclk);
          edge_count++;
          if (read_cycle < 0 && s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1)
            read_cycle = edge_count;
          if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) address_accepted = 1'b1;
          if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) data_accepted = 1'b1;
          if (write_cycle < 0 && address_accepted && data_accepted) write_cycle = edge_count;
          if (edge_count > 200) break;
        end
      end
    join
    // Negative: the write was accepted first; 0: together; positive: the read first.
    order = (read_cycle < write_cycle) ? 1 : (read_cycle == write_cycle) ? 0 : -1;
    if (read_resp !== 2'b00 || write_resp !== 2'b00)
      fail($sformatf("read and write of %04h answered %0d and %0d", addr, read_resp, write_resp));
  endtask

  task automatic test_regs();
    int        lane;
    bit [31:0] value;
    int        together_count;

    // Words whose phase detector sum is 0 keep every loop still whatever
    // gains the register writes give it.
    for (int i = 0; i < LANES; i++) set_word(i, NULL_DATA, NULL_ERR);

    // scan_clk runs at its 5 ns period throughout, as a tester may leave it
    // running; with test_mode at 0 no register may see it.
    fork
      forever #2.5 scan_clk = ~scan_clk;
    join_none
    power_up();
    lane = $urandom_range(LANES - 1);

    // TOP
    for (int offset = 0; offset < 32'h40; offset += 4) check_read(16'(offset), "top reset");
    check_read(16'h00FC, "top");
    for (int offset = 0; offset <= 32'h18; offset += 4) begin
      if (offset == 32'h14) continue;
      check_write(16'(offset), 32'h0000_0000, 4'hF, "top");
      check_read(16'(offset), "top after write");
    end
    check_write(16'h0024, 32'hFFFF_FFFF, 4'hF, "top hole");

    // MAP HOLES
    check_read(16'h0100, "hole");
    check_read(16'h0FFC, "hole");
    check_read(16'h1800, "hole");
    check_read(16'h4000, "hole");
    check_write(16'h7FFC, 32'h1, 4'hF, "hole");

    // LANE MAP, RESET VALUES AND WRITE MASKS
    for (int register = 0; register < 64; register++)
      check_read(lane_address(lane, 6'(register)), "lane reset");
    for (int register = 0; register < 64; register++) begin
      if (register == LR_CTRL) continue;
      check_write(lane_address(lane, 6'(register)), 32'hFFFF_FFFF, 4'hF, "lane ones");
      check_read(lane_address(lane, 6'(register)), "lane ones");
      check_write(lane_address(lane, 6'(register)),
                  32'h5A5A_A5A5 ^ (32'(register) * 32'h0101_0101), 4'hF, "lane pattern");
      check_read(lane_address(lane, 6'(register)), "lane pattern");
    end
    // EVERY OTHER LANE: RESET VALUES, A PATTERN IN EACH WRITABLE REGISTER, AN
    // UNDEFINED ADDRESS AND A READ-ONLY WRITE
    for (int other = 0; other < LANES; other++) begin
      if (other == lane) continue;
      for (int register = 0; register < 64; register++) begin
        if (!lane_regmap::exists(6'(register)) && register != 6'h07 && register != 6'h3F) continue;
        check_read(lane_address(other, 6'(register)), "lane reset");
      end
      for (int register = 1; register < 64; register++) begin
        if (lane_regmap::access(6'(register)) != ACC_RW) continue;
        // Every byte of the pattern differs between registers, so a field
        // that a write to another register reaches reads back wrong.
        check_write(lane_address(other, 6'(register)), 32'hA5C3_5A3C ^ (32'(other) << 8)
                    ^ (32'(register) * 32'h0101_0101), 4'hF, "lane pattern");
        check_read(lane_address(other, 6'(register)), "lane pattern");
      end
      check_write(lane_address(other, LR_WORDS), 32'h1, 4'hF, "read-only");
    end

    // PARTIAL STROBES WRITE NOTHING
    check_write(lane_address(lane, LR_LOCK_CFG), 32'h0000_0321, 4'h7, "strobes");
    check_read(lane_address(lane, LR_LOCK_CFG), "strobes");
    check_write(lane_address(lane, LR_MON_OFFSET), 32'h0000_0011, 4'h1, "strobes");
    check_read(lane_address(lane, LR_MON_OFFSET), "strobes");

    // ADDRESS AND DATA IN EITHER ORDER
    for (int lag = -3; lag <= 3; lag += 3) begin
      bit [1:0] resp;
      bit       done;
      axi_write(lane_address(lane, LR_SEQ_CFG), 32'(100 + lag), 4'hF, resp, done, lag);
      void'(regs.axi_write(lane_address(lane, LR_SEQ_CFG), 32'(100 + lag), 4'hF));
      if (!done || resp !== 2'b00) fail($sformatf("write with data lag %0d answered %0d", lag, resp));
      check_read(lane_address(lane, LR_SEQ_CFG), "data lag");
    end

    // READ AND WRITE OF ONE REGISTER TOGETHER
    // With the data late, the read is accepted first and sees the old value;
    // with the address and data together, all three are accepted at once and
    // the write goes first.
    together_count = 0;
    for (int round = 0; round < 6; round++) begin
      int        order;
      bit [31:0] written;
      bit [31:0] old_value;
      bit [15:0] addr;
      addr    = lane_address((lane + round) % LANES, (round % 2) ? LR_LOCK_CFG : LR_SEQ_CFG);
      written = 32'h0000_0200 + 32'(round * 17);
      read_word(addr, old_value);
      read_with_write(addr, written, (round >= 4) ? 2 : 0, order, value);
      void'(regs.axi_write(addr, written, 4'hF));
      if (order == 0) together_count++;
      if (value !== ((order <= 0) ? written : old_value))
        fail($sformatf("read of %04h accepted %s the write returned %08h (old %08h, new %08h)",
                       addr, (order < 0) ? "after" : (order == 0) ? "with" : "before", value,
                       old_value, written));
      check_read(addr, "after read with write");
    end
    if (together_count == 0) fail("no read was accepted in the same cycle as a write");

    // A WRITE TAKEN WHILE A READ IS IN THE BRIDGE
    // One read and one write may be outstanding. A bin read waits in the
    // bridge while the lane's histogram clears, and a write presented then
    // must be taken at once, long before the read is answered.
    begin
      bit [31:0] data;
      bit [1:0]  read_resp;
      bit        read_done;
      bit [1:0]  write_resp;
      bit        write_done;
      int        edges;
      int        write_taken;
      int        read_answered;
      edges         = 0;
      write_taken   = -1;
      read_answered = -1;
      write_word(16'h0000 + TR_HIST_CLEAR, 32'(1) << lane);
      fork
        axi_read(bin_address(lane, 8'd0, 1'b0), data, read_resp, read_done);
        begin
          do @(posedge aclk); while (!(s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1));
          fork
            axi_write(lane_address(lane, LR_LOCK_CFG), 32'h0000_0123, 4'hF, write_resp,
                      write_done);
            while ((write_taken < 0 || read_answered < 0) && edges < 400) begin
              @(posedge aclk);
              edges++;
              if (write_taken < 0 && s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1)
                write_taken = edges;
              if (read_answered < 0 && s_axi_rvalid === 1'b1) read_answered = edges;
            end
          join
        end
      join
      void'(regs.axi_write(lane_address(lane, LR_LOCK_CFG), 32'h0000_0123, 4'hF));
      $display("a write after a bin read was taken at AXI edge %0d, the read answered at %0d",
               write_taken, read_answered);
      if (!read_done || !write_done || write_taken < 0 || write_taken > 4 || read_answered < 20)
        fail($sformatf("a write after a read was taken at AXI edge %0d, the read answered at %0d",
                       write_taken, read_answered));
    end

    // A SECOND ACCESS WHILE A RESPONSE WAITS
    // The master keeps a second write and a second read presented while the
    // first responses are held back; the slave must take neither until the
    // response before it is taken, which the monitor checks.
    begin
      bit [31:0] data;
      @(posedge aclk);
      #0.1;
      s_axi_awaddr  = lane_address(lane, LR_SEQ_CFG);
      s_axi_wdata   = 32'h0000_0321;
      s_axi_wstrb   = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid  = 1'b1;
      s_axi_araddr  = lane_address(lane, LR_LOCK_CFG);
      s_axi_arvalid = 1'b1;
      write_busy    = 1'b1;
      read_busy     = 1'b1;
      repeat (40) @(posedge aclk);
      #0.1;
      s_axi_bready = 1'b1;
      s_axi_rready = 1'b1;
      repeat (40) @(posedge aclk);
      #0.1;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid  = 1'b0;
      s_axi_arvalid = 1'b0;
      repeat (20) @(posedge aclk);
      #0.1;
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      write_busy   = 1'b0;
      read_busy    = 1'b0;
      void'(regs.axi_write(lane_address(lane, LR_SEQ_CFG), 32'h0000_0321, 4'hF));
      check_read(lane_address(lane, LR_SEQ_CFG), "after repeated writes");
      if (reads_open != 0 || addresses_open != 0 || data_open != 0)
        fail($sformatf("AXI: %0d reads and %0d writes left unanswered", reads_open, addresses_open));
    end

    // BIN HOLDING REGISTERS
    wait_core(300);
    check_write(bin_address(lane, 8'd77, 1'b0), 32'd5, 4'hF, "bin");
    check_write(bin_address(lane, 8'd77, 1'b1), 32'd10, 4'hF, "bin");
    check_read(bin_address(lane, 8'd77, 1'b0), "bin");
    check_read(bin_address(lane, 8'd77, 1'b1), "bin");
    check_write(bin_address(lane, 8'd78, 1'b1), 32'd20, 4'hF, "bin");
    check_read(bin_address(lane, 8'd78, 1'b1), "bin");
    check_read(bin_address(lane, 8'd78, 1'b0), "bin");
    check_read(bin_address(lane, 8'd77, 1'b1), "bin without tag");
    check_read(bin_address((lane + 1) % LANES, 8'd77, 1'b0), "bin of another lane");
    check_read(bin_address(lane, 8'd255, 1'b1), "last bin");
  endtask

  // SETTLE FLOOR
  // Every lane sweeps the monitor offset, one period of 16 words at each
  // offset, with SETTLE below its floor, so the floor alone decides how many
  // words are blanked after each change. No strobe comes during the sweep,
  // so each buffer is empty when an acknowledge returns. Two offsets of each
  // lane have their bins read back and placed in the words its AFE sent.
  task automatic test_settle();
    localparam int SWEEP_CYCLES = 1200;
    localparam int VISITS       = 2;
    bit [31:0] value;
    longint    quiet_word[LANES];
    realtime   quiet_time;
    int        lanes_judged;

    for (int i = 0; i < LANES; i++) set_channel(i);
    start_words();
    bring_up(32'h3, 32'h0105_0010, 32'd128, 150);
    strobe_interval = 0;
    wait_core(200);
    for (int i = 0; i < LANES; i++) quiet_word[i] = words_seen[i];
    quiet_time = $realtime;
    wait_core(SWEEP_CYCLES);

    // BINS
    // A lane whose loop model lost lock meanwhile blanked for that too, and
    // is not judged.
    lanes_judged = 0;
    for (int i = 0; i < LANES; i++) begin
      int visits;
      if (lock_changed_time[i] > quiet_time || !shadow_locked[i]) continue;
      lanes_judged++;
      visits = 0;
      for (int visit = 0; visit + 1 < offset_edge[i].size() && visits < VISITS; visit++) begin
        bit placed;
        if (offset_edge[i][visit] < quiet_word[i]) continue;
        check_visit_bins(i, visit, placed);
        if (placed) visits++;
      end
      if (visits < VISITS)
        fail($sformatf("lane %0d: the bins of only %0d offsets were placed in its AFE words", i,
                       visits));
    end
    words_on = 1'b0;
    $display("bins of %0d offsets in each of %0d lanes placed %0d words after the offset reached the AFE pins",
             VISITS, lanes_judged, SETTLE_FLOOR);
    if (lanes_judged < LANES - 2) fail($sformatf("only %0d lanes held their lock", lanes_judged));

    // WRITES WHILE FULL
    // core_clk stops long enough for every buffer to fill and then drop the
    // words that follow, and is then restarted. The AFE sends the null word,
    // whose correlations are all zero, except while the buffers are surely
    // full, when it sends all +3 with err set. Those words must all be
    // dropped, so no weight may move, at the largest LMS step. Each run
    // between stops pops 17 words, so over 16 stops the head of every buffer
    // waits at each of its entries once.
    for (int i = 0; i < LANES; i++) begin
      set_word(i, NULL_DATA, NULL_ERR);
      lane_write(i, LR_LMS_STEP, 32'h0000_AAAA);
    end
    wait_core(200);
    begin
      int held[LANES][N_INTEG];
      for (int i = 0; i < LANES; i++)
        for (int j = 0; j < N_INTEG; j++) held[i][j] = pin_weight(i, j);
      status_expect = '0;
      for (int round = 0; round < EB_DEPTH; round++) begin
        repeat (EB_DEPTH) @(posedge core_clk);
        core_stop_ns = 24.0;
        @(negedge core_clk);
        #20.0;
        for (int i = 0; i < LANES; i++) set_word(i, UP_DATA, UP_ERR);
        @(posedge core_clk);
        for (int i = 0; i < LANES; i++) set_word(i, NULL_DATA, NULL_ERR);
      end
      wait_core(200);
      for (int i = 0; i < LANES; i++)
        for (int j = 0; j < N_INTEG; j++)
          if (pin_weight(i, j) != held[i][j])
            fail($sformatf("lane %0d weight %0d moved from %0d to %0d: a word that came while its buffer was full was presented",
                           i, j, held[i][j], pin_weight(i, j)));
    end
    for (int i = 0; i < LANES; i++) begin
      lane_read(i, LR_ERRORS, value);
      if (!value[0]) fail($sformatf("lane %0d ERRORS %08h: its buffer never dropped a word", i, value));
    end
    $display("%0d stops of core_clk filled every buffer; no word that came while full was presented",
             EB_DEPTH);
  endtask

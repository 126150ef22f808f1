  // RX EDGES
  // Time of each lane's last rx_clk edge and the period before it, for tests
  // that place an event against that clock.
  real rx_edge_time[LANES] = '{default: 0.0};
  real rx_edge_period[LANES] = '{default: 1.0};

  for (genvar i = 0; i < LANES; i++) begin : g_rx_edge
    always @(posedge rx_clk[i]) begin
      if (rx_edge_time[i] > 0.0) rx_edge_period[i] = $realtime - rx_edge_time[i];
      rx_edge_time[i] = $realtime;
    end
  end

  // AFE CONFIGURATION PINS
  localparam int CONFIG_PIN_BITS = DFE_BITS * DFE_TAPS + CTLE_BITS + 3 * THRESH_BITS + ELEVEL_BITS
                                  + OFFSET_BITS;

  function automatic bit [CONFIG_PIN_BITS-1:0] config_pins(input int lane);
    return {afe_dfe[lane], afe_ctle[lane], afe_thresh[lane], afe_elevel[lane], afe_mon_offset[lane]};
  endfunction

  // The pins are compared just before the edge that pins_edges_left counts
  // down to, so a change on that edge itself is allowed.
  bit [CONFIG_PIN_BITS-1:0] pins_held[LANES];
  int                       pins_edges_left[LANES] = '{default: 0};
  int                       pins_aimed = 0;

  for (genvar i = 0; i < LANES; i++) begin : g_pins
    always @(posedge rx_clk[i]) begin
      if (pins_edges_left[i] > 0) begin
        pins_edges_left[i]--;
        if (pins_edges_left[i] == 0 && config_pins(i) !== pins_held[i])
          fail($sformatf("lane %0d: AFE configuration pins moved before the third rx edge after the third core edge of a core reset aimed at lane %0d's rx_clk",
                         i, pins_aimed));
      end
    end
  end

  // WORDS AS THE AFE MODELS SENT THEM
  // Each lane's words are kept as running totals of the eight level counts
  // (samples, then hits, of levels 0 to 3), so any run of words gives its
  // counts by one subtraction. Word w is the one that the lane's pin
  // registers capture at the w-th rx_clk edge counted here.
  bit          words_on = 0;
  int unsigned word_totals[LANES][$];       // 8 totals before each word
  longint      words_seen[LANES] = '{default: 0};

  // The edge at which each new monitor offset reached the AFE pins, and the
  // offset.
  longint      offset_edge[LANES][$];
  bit [5:0]    offset_value[LANES][$];
  bit [5:0]    offset_pins[LANES] = '{default: 0};

  for (genvar i = 0; i < LANES; i++) begin : g_words
    always @(posedge rx_clk[i]) begin
      if (words_on) begin
        int unsigned samples[4];
        int unsigned hits[4];
        int unsigned base;
        level_counts(make_word(afe_data[i], afe_err[i], afe_mon[i]), samples, hits);
        base = word_totals[i].size() - 8;
        for (int level = 0; level < 4; level++)
          word_totals[i].push_back(word_totals[i][base + level] + samples[level]);
        for (int level = 0; level < 4; level++)
          word_totals[i].push_back(word_totals[i][base + 4 + level] + hits[level]);
        // The offset loaded at the previous edge is seen here for the first time.
        if (afe_mon_offset[i] !== offset_pins[i]) begin
          offset_pins[i] = afe_mon_offset[i];
          offset_edge[i].push_back(words_seen[i] - 1);
          offset_value[i].push_back(afe_mon_offset[i]);
        end
        words_seen[i]++;
      end
    end
  end

  task automatic start_words();
    for (int i = 0; i < LANES; i++) begin
      word_totals[i].delete();
      repeat (8) word_totals[i].push_back(0);
      words_seen[i] = 0;
      offset_edge[i].delete();
      offset_value[i].delete();
      offset_pins[i] = afe_mon_offset[i];
    end
    words_on = 1'b1;
  endtask

  function automatic bit run_fits(int lane, longint first, longint count, int unsigned counts[8]);
    for (int c = 0; c < 8; c++)
      if (word_totals[lane][8 * (first + count) + c] - word_totals[lane][8 * first + c] != counts[c])
        return 1'b0;
    return 1'b1;
  endfunction

  // Seeks the counts as a run of count words that starts between first and
  // last. Gives the first start that fits and how many fit, up to two: a few
  // words of random data carry little more than their level counts, so the
  // same counts can turn up at two places, and the run is then not placed.
  function automatic void place_run(int lane, longint first, longint last, longint count,
                                    int unsigned counts[8], output longint found, output int places);
    found  = -1;
    places = 0;
    if (first < 0) first = 0;
    if (last > words_seen[lane] - count) last = words_seen[lane] - count;
    for (longint start = first; start <= last && places < 2; start++)
      if (run_fits(lane, start, count, counts)) begin
        if (places == 0) found = start;
        places++;
      end
  endfunction

  // BINS OF ONE OFFSET VISIT
  // With one period at each offset of a single sweep, a bin holds the counts
  // of exactly one run of 16 words, which must lie between the change that
  // brought its offset to the AFE pins and the next change. The word
  // written at the edge that loaded the offset, the one captured an edge
  // before, is presented with the acknowledge, so the run must start exactly
  // the settle floor after it, provided the buffer was empty then.
  localparam int SETTLE_FLOOR = 32;

  task automatic check_visit_bins(input int lane, input int visit, output bit placed);
    int unsigned counts[8];
    longint      loaded;
    longint      found;
    int          places;
    bit [5:0]    offset;
    placed = 1'b0;
    loaded = offset_edge[lane][visit];
    offset = offset_value[lane][visit];
    for (int level = 0; level < 4; level++) begin
      bit [31:0] hits;
      bit [31:0] samples;
      read_word(bin_address(lane, {offset, 2'(level)}, 1'b0), hits);
      read_word(bin_address(lane, {offset, 2'(level)}, 1'b1), samples);
      counts[level]     = samples;
      counts[4 + level] = hits;
    end
    place_run(lane, loaded - 1, offset_edge[lane][visit + 1] - 16, 16, counts, found, places);
    if (places == 0) begin
      fail($sformatf("lane %0d: the bins of offset %0d hold samples %0d %0d %0d %0d and hits %0d %0d %0d %0d, no run of 16 words that its AFE sent while the offset was at its pins",
                     lane, offset, counts[0], counts[1], counts[2], counts[3], counts[4],
                     counts[5], counts[6], counts[7]));
    end else if (places == 1) begin
      placed = 1'b1;
      if (found - (loaded - 1) != SETTLE_FLOOR)
        fail($sformatf("lane %0d: %0d words blanked after the offset changed to %0d, expected %0d (bins from word %0d, offset loaded at edge %0d)",
                       lane, found - (loaded - 1), offset, SETTLE_FLOOR, found, loaded));
    end
  endtask


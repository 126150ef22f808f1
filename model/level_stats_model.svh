class level_stats_model;

  // CONFIGURATION
  int unsigned period;
  int unsigned settle;
  int unsigned dwell;

  // CURRENT PERIOD
  int unsigned samples[4];
  int unsigned hits[4];
  int unsigned words;
  bit          count_overflow;

  hist_update_t offered[$];
  longint       periods;

  function new();
    set_stats_cfg(LANE_STATS_CFG_RESET);
    reset();
  endfunction

  function void set_stats_cfg(bit [31:0] value);
    period = (value[9:0] < 16) ? 16 : int'(value[9:0]);
    settle = (value[23:16] < 32) ? 32 : int'(value[23:16]);
    dwell  = (value[27:24] == 0) ? 1 : int'(value[27:24]);
  endfunction

  function void reset();
    blank();
    offered.delete();
    periods = 0;
  endfunction

  function void blank();
    for (int level = 0; level < 4; level++) begin
      samples[level] = 0;
      hits[level]    = 0;
    end
    words          = 0;
    count_overflow = 1'b0;
  endfunction

  // One presented word while statistics run.
  function void step(afe_word_t w, bit [5:0] offset, bit [3:0] frame);
    int unsigned word_samples[4];
    int unsigned word_hits[4];
    level_counts(w, word_samples, word_hits);
    for (int level = 0; level < 4; level++) begin
      samples[level] += word_samples[level];
      hits[level]    += word_hits[level];
      if (samples[level] > 65535) begin
        samples[level] = 65535;
        count_overflow = 1'b1;
      end
      if (hits[level] > 65535) hits[level] = 65535;
    end
    words++;

    if (words >= period && offered.size() == 0) begin
      for (int level = 0; level < 4; level++) begin
        hist_update_t update;
        update.bin      = {offset, 2'(level)};
        update.hits     = hits[level];
        update.samples  = samples[level];
        update.frame    = frame;
        update.overflow = count_overflow;
        offered.push_back(update);
      end
      periods++;
      blank();
    end
  endfunction

  function bit take(output hist_update_t update);
    if (offered.size() == 0) return 1'b0;
    update = offered.pop_front();
    return 1'b1;
  endfunction

endclass

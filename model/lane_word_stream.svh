class lane_word_stream;

  afe_word_t words[$];
  longint    base;           // index of words[0]

  function new();
    reset();
  endfunction

  function void reset();
    words.delete();
    base = 0;
  endfunction

  // One AFE word captured while the lane's buffer takes words; returns its index.
  function longint push(afe_word_t w);
    words.push_back(w);
    return base + longint'(words.size()) - 1;
  endfunction

  function longint next_index();
    return base + longint'(words.size());
  endfunction

  function bit has(longint index);
    return index >= base && index < base + longint'(words.size());
  endfunction

  function afe_word_t get(longint index);
    int position;
    position = int'(index - base);
    return words[position];
  endfunction

  // Drops words before index to bound memory.
  function void trim(longint index);
    while (base < index && words.size() > 0) begin
      void'(words.pop_front());
      base++;
    end
  endfunction

  // Counts of a run of words, as level statistics would total them.
  function void run_counts(longint first, int unsigned count, output int unsigned samples[4],
                           output int unsigned hits[4]);
    for (int level = 0; level < 4; level++) begin
      samples[level] = 0;
      hits[level]    = 0;
    end
    for (longint index = first; index < first + longint'(count); index++) begin
      int unsigned word_samples[4];
      int unsigned word_hits[4];
      level_counts(get(index), word_samples, word_hits);
      for (int level = 0; level < 4; level++) begin
        samples[level] += word_samples[level];
        hits[level]    += word_hits[level];
      end
    end
  endfunction

  // An aligned lane presents every written word in order, so a run found
  // once gives the words of every later period by index. Returns the first
  // words in lo..hi from which count words give the four observed updates.
  function void find_runs(longint lo, longint hi, int unsigned count, hist_update_t observed[4],
                          output longint starts[$]);
    starts.delete();
    for (longint first = lo; first <= hi; first++) begin
      int unsigned samples[4];
      int unsigned hits[4];
      bit          same;
      if (!has(first) || !has(first + longint'(count) - 1)) continue;
      run_counts(first, count, samples, hits);
      same = 1'b1;
      for (int level = 0; level < 4; level++)
        same &= samples[level] == observed[level].samples && hits[level] == observed[level].hits;
      if (same) starts.push_back(first);
    end
  endfunction

endclass

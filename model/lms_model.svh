class lms_model;

  longint    acc[N_INTEG];   // weight and 10 fraction bits
  afe_word_t prev_word;      // symbols before k = 0
  int        corr[N_INTEG];  // correlations of the last word
  longint    words;

  function new();
    reset();
  endfunction

  function void reset();
    for (int i = 0; i < N_INTEG; i++) begin
      acc[i]  = longint'(weight_reset(i)) <<< FRACTION;
      corr[i] = 0;
    end
    prev_word = '0;
    words     = 0;
  endfunction

  function void write_weight(int i, int value);
    acc[i] = longint'(value) <<< FRACTION;
  endfunction

  function void write_weight_reg(int i, bit [31:0] wdata);
    write_weight(i, weight_decode(i, wdata));
  endfunction

  function int weight(int i);
    return int'(acc[i] >>> FRACTION);
  endfunction

  function bit [31:0] weight_reg(int i);
    return weight_encode(i, weight(i));
  endfunction

  // One presented word; the history advances whether or not anything runs.
  function void step(afe_word_t w, bit [3:0] enables, bit [31:0] lms_step_reg);
    lms_correlations(w, prev_word, corr);
    for (int i = 0; i < N_INTEG; i++) begin
      lms_group_e group;
      longint     next;
      group = integ_group(i);
      if (enables[group]) begin
        next = acc[i] + (longint'(corr[i]) <<< step_shift(lms_step_reg, group));
        if (next > acc_max(i)) next = acc_max(i);
        if (next < acc_min(i)) next = acc_min(i);
        acc[i] = next;
      end
    end
    prev_word = w;
    words++;
  endfunction

endclass

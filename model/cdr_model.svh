class cdr_model;

  // CONFIGURATION
  int unsigned kp;
  int unsigned ki;
  int unsigned lock_thresh;

  // LOOP REGISTERS
  afe_word_t   capture;
  bit          capture_valid;
  int unsigned last_code;     // previous word's last symbol
  bit          last_err;
  int          terms_s;       // sum of the terms register, already halved
  bit          terms_valid;
  int          sum_s;
  bit          sum_valid;
  int          freq;          // signed 24 bit
  int          prop;
  int unsigned phase;         // 24 bit
  bit [7:0]    pi_code;

  // LOCK DETECTOR
  bit          locked;
  int unsigned window_words;
  int          window_sum;
  int          last_window_sum;
  int unsigned good_windows;
  int unsigned windows;
  int unsigned lock_events;
  longint      rx_cycles;

  function new();
    set_cdr_cfg(LANE_CDR_CFG_RESET);
    set_lock_cfg(LANE_LOCK_CFG_RESET);
    reset();
  endfunction

  function void set_cdr_cfg(bit [31:0] value);
    kp = gain_shift(value[4:0]);
    ki = gain_shift(value[12:8]);
  endfunction

  function void set_lock_cfg(bit [31:0] value);
    lock_thresh = int'(value[11:0]);
  endfunction

  function void reset();
    capture         = '0;
    capture_valid   = 1'b0;
    last_code       = 0;
    last_err        = 1'b0;
    terms_s         = 0;
    terms_valid     = 1'b0;
    sum_s           = 0;
    sum_valid       = 1'b0;
    freq            = 0;
    prop            = 0;
    phase           = 0;
    pi_code         = '0;
    locked          = 1'b0;
    window_words    = 0;
    window_sum      = 0;
    last_window_sum = 0;
    good_windows    = 0;
    windows         = 0;
  endfunction

  // One rx_clk edge; returns afe_pi_code as it stands after the edge.
  function bit [7:0] step(bit in_reset, afe_word_t pins);
    rx_cycles++;
    if (in_reset) begin
      if (locked) lock_events++;
      reset();
      return pi_code;
    end

    // LOCK WINDOW
    if (sum_valid) begin
      window_sum += sum_s;
      window_words++;
      if (window_words == 64) begin
        judge_window(window_sum);
        window_words = 0;
        window_sum   = 0;
      end
    end

    // PIPELINE, OUTPUT FIRST
    pi_code     = phase[23:16];
    phase       = (phase + int'(prop) + int'(freq)) & 32'h00FF_FFFF;
    freq        = sat24(longint'(freq) + (longint'(sum_s) <<< ki));
    prop        = sum_s <<< kp;
    sum_s       = terms_s;
    sum_valid   = terms_valid;
    terms_s     = pd_sum(capture, last_code, last_err);
    terms_valid = capture_valid;
    last_code   = word_code(capture, SYMBOLS - 1);
    last_err    = word_err(capture, SYMBOLS - 1);
    capture       = pins;
    capture_valid = 1'b1;
    return pi_code;
  endfunction

  function void judge_window(int total);
    int magnitude;
    magnitude       = (total < 0) ? -total : total;
    last_window_sum = total;
    windows++;
    if (locked) begin
      if (magnitude > 2 * int'(lock_thresh)) begin
        locked       = 1'b0;
        good_windows = 0;
        lock_events++;
      end
    end else if (magnitude <= int'(lock_thresh)) begin
      good_windows++;
      if (good_windows >= 4) begin
        locked = 1'b1;
        lock_events++;
      end
    end else begin
      good_windows = 0;
    end
  endfunction

endclass

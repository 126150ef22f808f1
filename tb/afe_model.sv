`timescale 1ns/1ps

module afe_model
  import kabru_pkg::*;
  import kabru_model_pkg::*;
  import kabru_tb_pkg::*;
#(
  parameter int LANE = 0
) (
  input  afe_cfg_t                       cfg,
  input  logic                           rx_rst_n,
  output logic                           rx_clk,
  output logic [2*SYMBOLS-1:0]           afe_data,
  output logic [SYMBOLS-1:0]             afe_err,
  output logic [SYMBOLS-1:0]             afe_mon,
  input  logic [PI_BITS-1:0]             afe_pi_code,
  input  logic [DFE_BITS*DFE_TAPS-1:0]   afe_dfe,
  input  logic [CTLE_BITS-1:0]           afe_ctle,
  input  logic [3*THRESH_BITS-1:0]       afe_thresh,
  input  logic [ELEVEL_BITS-1:0]         afe_elevel,
  input  logic [OFFSET_BITS-1:0]         afe_mon_offset,
  output longint                         rx_cycles,
  output bit                             shadow_locked,
  output bit                             shadow_in_reset,
  output real                            phase_error
);

  localparam int PI_LATENCY     = 2;
  localparam int WEIGHT_LATENCY = 6;
  localparam int OFFSET_LATENCY = 8;  // the most that the AFE may take for a new offset

  // CLOCK
  // Each lane runs near 1 GHz with its own offset and a triangular spread
  // of a few ps, never below the constrained 994 ps.
  real base_ps;
  real spread_ps;
  real spread_cycles;
  real start_ns;

  // Each lane draws from its own generator, so that every simulator gives
  // the same stimulus for a seed.
  bit [31:0] random_state = 0;

  function automatic int unsigned draw(int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % (range + 1);
  endfunction

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state  = 32'(seed) * 32'd2654435761 + 32'(LANE) * 32'd40503 + 32'd12345;
    base_ps       = 998.0 + real'(draw(400)) / 100.0;
    spread_ps     = 3.5;
    spread_cycles = 1500.0 + real'(draw(1000));
    start_ns      = real'(draw(1000)) / 1000.0;
    data_phase    = real'(draw(1000)) / 1000.0;
    rx_clk        = 1'b0;
    #(start_ns);
    forever begin
      real period_ns;
      real position;
      position = real'(rx_cycles) / spread_cycles;
      position = position - $floor(position);
      position = (position < 0.5) ? 4.0 * position - 1.0 : 3.0 - 4.0 * position;
      period_ns = (base_ps + spread_ps * position) / 1000.0;
      if (period_ns < 0.9945) period_ns = 0.9945;
      while (cfg.stop) #1;
      rx_clk = 1'b1;
      #(period_ns / 2.0);
      rx_clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // RESPONSES WITH LATENCY
  bit [PI_BITS-1:0]            pi_pipe[PI_LATENCY] = '{default: 0};
  bit [DFE_BITS*DFE_TAPS-1:0]  dfe_pipe[WEIGHT_LATENCY] = '{default: 0};
  bit [CTLE_BITS-1:0]          ctle_pipe[WEIGHT_LATENCY] = '{default: 0};
  bit [3*THRESH_BITS-1:0]      thresh_pipe[WEIGHT_LATENCY] = '{default: 0};
  bit [ELEVEL_BITS-1:0]        elevel_pipe[WEIGHT_LATENCY] = '{default: 0};
  bit [OFFSET_BITS-1:0]        offset_pipe[OFFSET_LATENCY] = '{default: 0};

  // CHANNEL STATE
  real       data_phase = 0.0;  // UI, where the eye centre lies against code 0
  int        history[9] = '{default: 0};  // a[k-1] .. a[k-9]
  int        ahead = 0;  // a[k+1]
  real       error_sum = 0.0;
  int        error_words = 0;

  // SHADOW LOOP
  cdr_model        shadow;
  reset_sync_model shadow_reset;
  bit [PI_BITS-1:0] shadow_code = 0;
  bit              shadow_armed = 0;
  bit [31:0]       shadow_cfg = 0;
  bit [31:0]       shadow_lock_cfg = 0;
  int              quiet = 0;
  bit              second = 0;
  bit [OFFSET_BITS-1:0] last_offset = 0;

  initial begin
    shadow       = new();
    shadow_reset = new();
    shadow_cfg      = LANE_CDR_CFG_RESET;
    shadow_lock_cfg = LANE_LOCK_CFG_RESET;
    foreach (history[j]) history[j] = 1;
    ahead        = 1;
    rx_cycles    = 0;
    afe_data     = NULL_DATA;
    afe_err      = NULL_ERR;
    afe_mon      = '0;
    phase_error  = 0.0;
    error_sum    = 0.0;
    error_words  = 0;
  end

  function automatic int symbol_value(int code);
    return 2 * code - 3;
  endfunction

  function automatic int signed_field(bit [31:0] bits, int width);
    if (bits[width-1]) return int'(bits & ((32'd1 << width) - 1)) - (1 << width);
    return int'(bits & ((32'd1 << width) - 1));
  endfunction

  function automatic int random_symbol();
    return symbol_value(int'(draw(3)));
  endfunction

  always @(posedge rx_clk) begin
    afe_word_t         word_in;
    bit                in_reset;
    bit [PI_BITS-1:0]  expected;
    bit [63:0]         data_next;
    bit [31:0]         err_next;
    bit [31:0]         mon_next;

    // SHADOW OF THE LOOP
    // The word captured at this edge is the one driven in the last cycle.
    word_in  = make_word(afe_data, afe_err, afe_mon);
    in_reset = shadow_reset.step(rx_rst_n === 1'b1);
    if (cfg.cdr_cfg != shadow_cfg) begin
      shadow_cfg = cfg.cdr_cfg;
      shadow.set_cdr_cfg(shadow_cfg);
    end
    if (cfg.lock_cfg != shadow_lock_cfg) begin
      shadow_lock_cfg = cfg.lock_cfg;
      shadow.set_lock_cfg(shadow_lock_cfg);
    end
    if (shadow_armed && afe_pi_code !== shadow_code)
      fail($sformatf("lane %0d: afe_pi_code %0h, the loop gives %0h", LANE, afe_pi_code,
                     shadow_code));
    if (shadow_armed && shadow_in_reset &&
        (afe_dfe !== '0 || afe_ctle !== '0 || afe_thresh !== '0 || afe_elevel !== '0 ||
         afe_mon_offset !== '0))
      fail($sformatf("lane %0d: AFE outputs not 0 in rx reset", LANE));
    // SWEEP ORDER
    if (cfg.sweep_check && !shadow_in_reset && afe_mon_offset !== last_offset
        && afe_mon_offset !== last_offset + 1'b1)
      fail($sformatf("lane %0d: monitor offset stepped from %0d to %0d", LANE, last_offset,
                     afe_mon_offset));
    last_offset = afe_mon_offset;

    shadow_code     = shadow.step(in_reset, word_in);
    shadow_locked   = shadow.locked;
    // Compared only after the pin has been low, because the lane's state is
    // unknown before its first reset.
    if (rx_rst_n !== 1'b1) shadow_armed = 1'b1;
    shadow_in_reset = in_reset;
    rx_cycles++;

    // AFE REGISTERS
    for (int n = PI_LATENCY - 1; n > 0; n--) pi_pipe[n] = pi_pipe[n-1];
    pi_pipe[0] = afe_pi_code;
    for (int n = WEIGHT_LATENCY - 1; n > 0; n--) begin
      dfe_pipe[n]    = dfe_pipe[n-1];
      ctle_pipe[n]   = ctle_pipe[n-1];
      thresh_pipe[n] = thresh_pipe[n-1];
      elevel_pipe[n] = elevel_pipe[n-1];
    end
    for (int n = OFFSET_LATENCY - 1; n > 0; n--) offset_pipe[n] = offset_pipe[n-1];
    dfe_pipe[0]    = afe_dfe;
    ctle_pipe[0]   = afe_ctle;
    thresh_pipe[0] = afe_thresh;
    elevel_pipe[0] = afe_elevel;
    offset_pipe[0] = afe_mon_offset;

    // NEXT WORD
    // Around an rx reset the AFE sends the null word: the loop then stays
    // still whether or not the lane clears its pin registers in reset.
    data_phase = data_phase + cfg.drift;
    data_phase = data_phase - $floor(data_phase);
    quiet      = in_reset ? 4 : (quiet > 0) ? quiet - 1 : 0;
    if (quiet > 0) begin
      data_next = NULL_DATA;
      err_next  = NULL_ERR;
      mon_next  = fixed_mon(NULL_DATA, offset_pipe[OFFSET_LATENCY-1]);
    end else if (cfg.mode == AFE_WORD) begin
      second    = cfg.alternate && !second;
      data_next = second ? cfg.data2 : cfg.data;
      err_next  = second ? cfg.err2 : cfg.err;
      mon_next  = fixed_mon(data_next, offset_pipe[OFFSET_LATENCY-1]);
    end else begin
      real phase;
      real pre;
      real post;
      int  residual[9];
      int  low;
      int  middle;
      int  high;
      int  level;
      int  threshold;

      // Sampling error in UI; positive samples late.
      phase = real'(pi_pipe[PI_LATENCY-1]) / 256.0 - data_phase;
      phase = phase - $floor(phase + 0.5);
      pre   = cfg.timing_gain * phase;
      post  = -cfg.timing_gain * phase;
      error_sum += (phase < 0.0) ? -phase : phase;
      error_words++;
      if (error_words == 256) begin
        phase_error = error_sum / 256.0;
        error_sum   = 0.0;
        error_words = 0;
      end

      for (int j = 0; j < 9; j++) residual[j] = (j < 8) ? cfg.isi[j] : 0;
      for (int j = 0; j < DFE_TAPS; j++)
        residual[j] -= signed_field(32'(dfe_pipe[WEIGHT_LATENCY-1][DFE_BITS*j +: DFE_BITS]),
                                    DFE_BITS);
      residual[0] -= cfg.ctle_gain * int'(ctle_pipe[WEIGHT_LATENCY-1]);
      low       = signed_field(32'(thresh_pipe[WEIGHT_LATENCY-1][6:0]), THRESH_BITS);
      middle    = signed_field(32'(thresh_pipe[WEIGHT_LATENCY-1][13:7]), THRESH_BITS);
      high      = signed_field(32'(thresh_pipe[WEIGHT_LATENCY-1][20:14]), THRESH_BITS);
      level     = int'(elevel_pipe[WEIGHT_LATENCY-1]);
      threshold = monitor_threshold(offset_pipe[OFFSET_LATENCY-1]);

      for (int k = 0; k < SYMBOLS; k++) begin
        int  current;
        real sample;
        int  code;
        current = ahead;
        ahead   = random_symbol();
        sample  = real'(cfg.amplitude * current) / 3.0 + pre * real'(ahead)
                + post * real'(history[0]);
        for (int j = 0; j < 9; j++) sample += real'(residual[j] * history[j]);
        if (cfg.noise > 0)
          sample += real'(int'(draw(2 * cfg.noise * 8)) - cfg.noise * 8) / 8.0;
        code = int'(sample > real'(low)) + int'(sample > real'(middle))
             + int'(sample > real'(high));
        data_next[2*k +: 2] = 2'(code);
        err_next[k]         = 3.0 * sample > real'(level * symbol_value(code));
        mon_next[k]         = sample > real'(threshold);
        for (int j = 8; j > 0; j--) history[j] = history[j-1];
        history[0] = current;
      end
    end

    // Inputs are valid 150 to 650 ps after the edge at the pin.
    #0.4;
    afe_data = data_next;
    afe_err  = err_next;
    afe_mon  = mon_next;
  end

endmodule

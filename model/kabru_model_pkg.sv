package kabru_model_pkg;

  import kabru_pkg::*;

  // TYPES
  typedef bit [WORD_BITS-1:0] afe_word_t;  // {mon, err, data}

  typedef struct {
    bit [7:0]    bin;
    int unsigned hits;
    int unsigned samples;
    bit [3:0]    frame;
    bit          overflow;  // a count passed 16 bits, which the port cannot carry
  } hist_update_t;

  typedef enum int {G_DFE = 0, G_CTLE = 1, G_THRESH = 2, G_ELEVEL = 3} lms_group_e;

  typedef enum int {
    SEQ_IDLE      = 0,
    SEQ_LEVEL     = 1,
    SEQ_WAIT_LOCK = 2,
    SEQ_CTLE      = 3,
    SEQ_DFE       = 4,
    SEQ_TRACK     = 5
  } seq_state_e;

  typedef enum int {ACC_RW, ACC_RO, ACC_W1C, ACC_WO, ACC_NONE} access_e;

  typedef enum int {T_TOP, T_LANE, T_HIST, T_NONE} target_e;

  typedef struct {
    target_e  target;
    int       lane;
    bit [5:0] reg_addr;
    bit [7:0] top_offset;
    bit [7:0] bin;
    bit       samples_word;
  } addr_decode_t;

  typedef enum int {UPD_APPLIED, UPD_SATURATED, UPD_HITS_WRAP} upd_result_e;

  // INTEGRATOR INDICES
  localparam int N_INTEG   = DFE_TAPS + 5;
  localparam int I_DFE0    = 0;
  localparam int I_CTLE    = DFE_TAPS;
  localparam int I_THRESH0 = DFE_TAPS + 1;
  localparam int I_ELEVEL  = DFE_TAPS + 4;
  localparam int FRACTION  = 10;

  // RESET VALUES
  localparam bit [31:0] LANE_CDR_CFG_RESET   = 32'h0000_060C;
  localparam bit [31:0] LANE_LOCK_CFG_RESET  = 32'h0000_0100;
  localparam bit [31:0] LANE_LMS_STEP_RESET  = 32'h0000_2222;
  localparam bit [31:0] LANE_SEQ_CFG_RESET   = 32'h0000_1000;
  localparam bit [31:0] LANE_STATS_CFG_RESET = 32'h0120_0040;
  localparam bit [31:0] TOP_ID               = 32'h4B43_4452;
  localparam bit [31:0] TOP_CONFIG           = 32'(DFE_TAPS) | (32'(LANES) << 8);

  // REGISTER BUS
  localparam int REG_ACK_LATENCY = 2;  // core cycles from reg_req to reg_ack

  // LANE REGISTER ADDRESSES
  localparam bit [5:0] LR_CTRL        = 6'h00;
  localparam bit [5:0] LR_CDR_CFG     = 6'h01;
  localparam bit [5:0] LR_LOCK_CFG    = 6'h02;
  localparam bit [5:0] LR_LMS_STEP    = 6'h03;
  localparam bit [5:0] LR_SEQ_CFG     = 6'h04;
  localparam bit [5:0] LR_STATS_CFG   = 6'h05;
  localparam bit [5:0] LR_MON_OFFSET  = 6'h06;
  localparam bit [5:0] LR_ELEVEL      = 6'h10;
  localparam bit [5:0] LR_CTLE        = 6'h11;
  localparam bit [5:0] LR_THRESH0     = 6'h12;
  localparam bit [5:0] LR_DFE1        = 6'h18;
  localparam bit [5:0] LR_STATUS      = 6'h20;
  localparam bit [5:0] LR_RX_STATUS   = 6'h21;
  localparam bit [5:0] LR_ERRORS      = 6'h22;
  localparam bit [5:0] LR_WORDS       = 6'h23;
  localparam bit [5:0] LR_SWEEPS      = 6'h24;
  localparam bit [5:0] LR_FRAME_WORDS = 6'h25;

  // TOP REGISTER OFFSETS
  localparam bit [7:0] TR_ID          = 8'h00;
  localparam bit [7:0] TR_CONFIG      = 8'h04;
  localparam bit [7:0] TR_STATUS      = 8'h08;
  localparam bit [7:0] TR_FRAME       = 8'h0C;
  localparam bit [7:0] TR_LANE_STATUS = 8'h10;
  localparam bit [7:0] TR_HIST_CLEAR  = 8'h14;
  localparam bit [7:0] TR_HIST_FRAME  = 8'h18;

  // SYMBOLS
  function automatic afe_word_t make_word(bit [63:0] data, bit [31:0] err, bit [31:0] mon);
    return {mon, err, data};
  endfunction

  function automatic int unsigned word_code(afe_word_t w, int k);
    return int'(w[2*k +: 2]);
  endfunction

  function automatic bit word_err(afe_word_t w, int k);
    return w[64 + k];
  endfunction

  function automatic bit word_mon(afe_word_t w, int k);
    return w[96 + k];
  endfunction

  function automatic int sgn_code(int unsigned code);
    return (code >= 2) ? 1 : -1;
  endfunction

  function automatic int sgn_bit(bit b);
    return b ? 1 : -1;
  endfunction

  // PHASE DETECTOR
  function automatic void pd_terms(afe_word_t w, int unsigned prev_code, bit prev_err,
                                   output int z[SYMBOLS]);
    int unsigned code_before;
    bit          err_before;
    code_before = prev_code;
    err_before  = prev_err;
    for (int k = 0; k < SYMBOLS; k++) begin
      z[k] = sgn_bit(word_err(w, k)) * sgn_code(code_before)
           - sgn_bit(err_before) * sgn_code(word_code(w, k));
      code_before = word_code(w, k);
      err_before  = word_err(w, k);
    end
  endfunction

  function automatic int pd_sum(afe_word_t w, int unsigned prev_code, bit prev_err);
    int z[SYMBOLS];
    int total;
    pd_terms(w, prev_code, prev_err, z);
    total = 0;
    foreach (z[k]) total += z[k];
    return total / 2;
  endfunction

  // LOOP ARITHMETIC
  function automatic int sat24(longint value);
    if (value > 64'sd8388607) return 8388607;
    if (value < -64'sd8388608) return -8388608;
    return int'(value);
  endfunction

  function automatic int unsigned gain_shift(bit [4:0] field);
    return (field > 16) ? 16 : int'(field);
  endfunction

  function automatic int unsigned step_shift(bit [31:0] lms_step_reg, lms_group_e group);
    int unsigned field;
    field = int'(lms_step_reg[4*int'(group) +: 4]);
    return (field > 10) ? 10 : field;
  endfunction

  // INTEGRATOR PROPERTIES
  function automatic lms_group_e integ_group(int i);
    if (i < DFE_TAPS) return G_DFE;
    if (i == I_CTLE) return G_CTLE;
    if (i < I_ELEVEL) return G_THRESH;
    return G_ELEVEL;
  endfunction

  function automatic int weight_bits(int i);
    case (integ_group(i))
      G_DFE:    return DFE_BITS;
      G_CTLE:   return CTLE_BITS;
      G_THRESH: return THRESH_BITS;
      default:  return ELEVEL_BITS;
    endcase
  endfunction

  function automatic bit weight_signed(int i);
    return integ_group(i) inside {G_DFE, G_THRESH};
  endfunction

  function automatic longint acc_min(int i);
    if (weight_signed(i)) return -(longint'(1) << (weight_bits(i) - 1 + FRACTION));
    return 0;
  endfunction

  function automatic longint acc_max(int i);
    if (weight_signed(i)) return (longint'(1) << (weight_bits(i) - 1 + FRACTION)) - 1;
    return (longint'(1) << (weight_bits(i) + FRACTION)) - 1;
  endfunction

  function automatic int weight_reset(int i);
    if (i == I_ELEVEL) return 40;
    if (i == I_THRESH0) return -27;
    if (i == I_THRESH0 + 2) return 27;
    return 0;
  endfunction

  // Decodes a weight register field into the integer weight.
  function automatic int weight_decode(int i, bit [31:0] value);
    int bits;
    bits = weight_bits(i);
    if (weight_signed(i)) begin
      if (value[bits-1]) return int'(value & ((32'd1 << bits) - 1)) - (1 << bits);
      return int'(value & ((32'd1 << bits) - 1));
    end
    return int'(value & ((32'd1 << bits) - 1));
  endfunction

  // Register read view of a weight (signed weights sign-extended).
  function automatic bit [31:0] weight_encode(int i, int weight);
    if (weight_signed(i)) return 32'(weight);
    return 32'(weight) & ((32'd1 << weight_bits(i)) - 1);
  endfunction

  // CORRELATIONS
  function automatic void lms_correlations(afe_word_t w, afe_word_t prev_word,
                                           output int c[N_INTEG]);
    int unsigned code[2*SYMBOLS];  // previous word, then this word
    for (int k = 0; k < SYMBOLS; k++) begin
      code[k]           = word_code(prev_word, k);
      code[k + SYMBOLS] = word_code(w, k);
    end
    for (int i = 0; i < N_INTEG; i++) c[i] = 0;
    for (int k = 0; k < SYMBOLS; k++) begin
      int e;
      int d;
      int n;
      n = k + SYMBOLS;
      e = sgn_bit(word_err(w, k));
      d = sgn_code(code[n]);
      for (int j = 1; j <= DFE_TAPS; j++) c[j - 1] += e * sgn_code(code[n - j]);
      if (d != sgn_code(code[n - 1])) c[I_CTLE] += -e * d;
      for (int m = 0; m < 3; m++)
        c[I_THRESH0 + m] += int'(code[n] == m + 1) - int'(code[n] == m);
      c[I_ELEVEL] += e * d;
    end
  endfunction

  function automatic bit [3:0] seq_enables(seq_state_e state, bit freeze);
    bit [3:0] enables;
    enables = '0;
    if (freeze) return enables;
    if (state inside {SEQ_LEVEL, SEQ_WAIT_LOCK, SEQ_CTLE, SEQ_DFE, SEQ_TRACK}) begin
      enables[G_THRESH] = 1'b1;
      enables[G_ELEVEL] = 1'b1;
    end
    if (state inside {SEQ_CTLE, SEQ_TRACK}) enables[G_CTLE] = 1'b1;
    if (state inside {SEQ_DFE, SEQ_TRACK}) enables[G_DFE] = 1'b1;
    return enables;
  endfunction

  // LEVEL COUNTS
  function automatic void level_counts(afe_word_t w, output int unsigned samples[4],
                                       output int unsigned hits[4]);
    for (int level = 0; level < 4; level++) begin
      samples[level] = 0;
      hits[level]    = 0;
    end
    for (int k = 0; k < SYMBOLS; k++) begin
      samples[word_code(w, k)]++;
      if (word_mon(w, k)) hits[word_code(w, k)]++;
    end
  endfunction

  // AFE PIN ENCODING
  function automatic bit [DFE_BITS*DFE_TAPS-1:0] pack_afe_dfe(int taps[DFE_TAPS]);
    bit [DFE_BITS*DFE_TAPS-1:0] bits;
    for (int j = 0; j < DFE_TAPS; j++) bits[DFE_BITS*j +: DFE_BITS] = DFE_BITS'(taps[j]);
    return bits;
  endfunction

  function automatic bit [3*THRESH_BITS-1:0] pack_afe_thresh(int low, int middle, int high);
    return {THRESH_BITS'(high), THRESH_BITS'(middle), THRESH_BITS'(low)};
  endfunction

  // FRAME WORDS
  // Words written between two frame-start flags. Each flag may land one rx
  // word early or late through the toggle synchronizer, and spread spectrum
  // moves the rx period, so the answer is a window.
  function automatic void frame_words_range(int unsigned core_cycles, real core_ps,
                                            real rx_ps_min, real rx_ps_max,
                                            output int unsigned lo, output int unsigned hi);
    real span;
    span = core_cycles * core_ps;
    lo   = int'($floor(span / rx_ps_max));
    hi   = int'($ceil(span / rx_ps_min));
    lo   = (lo > 1) ? lo - 1 : 0;
    hi   = hi + 1;
  endfunction

  // ADDRESS DECODE
  function automatic addr_decode_t decode_addr(bit [15:0] addr);
    addr_decode_t result;
    result.target       = T_NONE;
    result.lane         = 0;
    result.reg_addr     = '0;
    result.top_offset   = '0;
    result.bin          = '0;
    result.samples_word = 1'b0;
    if (addr < 16'h0100) begin
      result.target     = T_TOP;
      result.top_offset = {addr[7:2], 2'b00};
    end else if (addr >= 16'h1000 && addr < 16'h1000 + 16'(LANES) * 16'h0100) begin
      result.target   = T_LANE;
      result.lane     = int'(addr[10:8]);
      result.reg_addr = addr[7:2];
    end else if (addr >= 16'h8000 && addr < 16'h8000 + 16'(LANES) * 16'h0800) begin
      result.target       = T_HIST;
      result.lane         = int'(addr[13:11]);
      result.bin          = addr[10:3];
      result.samples_word = addr[2];
    end
    return result;
  endfunction

  // CLASSES
  `include "reset_sync_model.svh"
  `include "cdr_model.svh"
  `include "lms_model.svh"
  `include "level_stats_model.svh"
  `include "hist_world.svh"
  `include "hist_model.svh"
  `include "lane_regmap.svh"
  `include "top_regmap.svh"
  `include "kabru_regs_model.svh"
  `include "lane_word_stream.svh"
  `include "deskew_model.svh"
  `include "frame_align_checker.svh"
  `include "cfg_phase_model.svh"

endpackage

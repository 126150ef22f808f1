package kabru_tb_pkg;

  import kabru_pkg::*;

  // VERDICT
  int unsigned errors = 0;
  int unsigned error_limit = 20;

  function automatic void fail(string message);
    errors++;
    $display("[%0t] ERROR %s", $realtime, message);
  endfunction

  // AFE MODES
  typedef enum int {
    AFE_CHANNEL,   // random PAM4 through the channel below
    AFE_WORD       // one fixed word, repeated; mon from the offset
  } afe_mode_e;

  typedef struct {
    afe_mode_e   mode;
    bit [63:0]   data;          // fixed word, AFE_WORD
    bit [31:0]   err;
    bit          alternate;     // every other word is the second word
    bit [63:0]   data2;
    bit [31:0]   err2;
    bit          sweep_check;   // the monitor offset may only step up by one
    bit          stop;          // hold rx_clk low
    int          amplitude;     // +3 symbol level of the channel
    int          isi[8];        // post-cursors 1 to 8 in units per symbol unit
    int          ctle_gain;     // post-cursor 1 removed per CTLE step
    real         timing_gain;   // pre and post-cursor per UI of sampling error
    int          noise;         // uniform noise, +/- units
    real         drift;         // UI per word between data and rx_clk
    bit [31:0]   cdr_cfg;       // CDR_CFG as the rx copies hold it
    bit [31:0]   lock_cfg;      // LOCK_CFG as the rx copies hold it
  } afe_cfg_t;

  // FIXED WORDS
  // Every correlation of the null word is zero when it repeats: the phase
  // detector sum, the DFE taps, CTLE, thresholds and level. It ends on code 0
  // with err 0, the signs of a cleared register, so its sum is also 0 after
  // any reset, whether or not the pin registers were cleared.
  localparam bit [63:0] NULL_DATA    = 64'h303e_67de_e946_e106;
  localparam bit [31:0] NULL_ERR     = 32'h2afa_9bf5;

  // Both end on code 0 with err 0, like the null word, so the next null word
  // sees its usual history and only the impulse moves the loop.
  localparam bit [63:0] EARLY_DATA   = 64'h1b60_aa43_7371_21c6;  // s = +16
  localparam bit [31:0] EARLY_ERR    = 32'h61c2_bdd2;
  localparam bit [63:0] LATE_DATA    = 64'h3b59_e070_bbae_d95a;  // s = -16
  localparam bit [31:0] LATE_ERR     = 32'h3962_2a91;

  // All +3 with err set: every DFE tap and the level see +32 a word,
  // the high threshold +32, and the phase detector 0.
  localparam bit [63:0] UP_DATA      = 64'hffff_ffff_ffff_ffff;
  localparam bit [31:0] UP_ERR       = 32'hffff_ffff;
  // All +3 with err clear: DFE taps and level -32.
  localparam bit [31:0] DOWN_ERR     = 32'h0000_0000;
  // Alternating +3 and -3 with the error against the decision: CTLE +32.
  localparam bit [63:0] CTLE_DATA    = 64'h3333_3333_3333_3333;
  localparam bit [31:0] CTLE_ERR     = 32'haaaa_aaaa;
  // Words whose correlations are all moderate and of mixed sign, with a
  // phase detector sum of 0, for the LMS step.
  localparam bit [63:0] MIXED_DATA   = 64'h080f_c501_6c5f_0f7e;
  localparam bit [31:0] MIXED_ERR    = 32'h33c1_f166;
  localparam bit [63:0] MIXED2_DATA  = 64'h2a87_8fa6_120c_2ebc;
  localparam bit [31:0] MIXED2_ERR   = 32'h0b81_82d6;

  // A second word with a sum of 0 and other level counts (13, 5, 4, 10), to
  // alternate with the null word.
  localparam bit [63:0] SECOND_DATA  = 64'h180e_834f_c0f2_5fc4;
  localparam bit [31:0] SECOND_ERR   = 32'h7b8d_53e7;

  // Every symbol at one level, with err clear: 32 samples of that level a
  // word, each a monitor hit at offset 0, and a phase detector sum of 0.
  function automatic bit [63:0] level_data(int level);
    return {32{2'(level)}};
  endfunction

  localparam bit [31:0] LEVEL_ERR    = 32'h0000_0000;


  // MONITOR SLICER
  // Threshold of monitor offset o, and the sample of symbol k of a fixed word:
  // each symbol sits a few units off its level so that many offsets move
  // the hit counts.
  function automatic int monitor_threshold(bit [5:0] offset);
    return 2 * int'(offset) - 63;
  endfunction

  function automatic int fixed_sample(bit [1:0] code, int k);
    int base;
    case (code)
      2'd0:    base = -48;
      2'd1:    base = -16;
      2'd2:    base = 16;
      default: base = 48;
    endcase
    return base + ((k * 7) % 17) - 8;
  endfunction

  function automatic bit [31:0] fixed_mon(bit [63:0] data, bit [5:0] offset);
    bit [31:0] mon;
    for (int k = 0; k < SYMBOLS; k++)
      mon[k] = fixed_sample(data[2*k +: 2], k) > monitor_threshold(offset);
    return mon;
  endfunction

  // Hits of level L per word of a fixed word at an offset.
  function automatic int unsigned fixed_hits(bit [63:0] data, bit [5:0] offset, int level);
    int unsigned count;
    bit [31:0]   mon;
    count = 0;
    mon   = fixed_mon(data, offset);
    for (int k = 0; k < SYMBOLS; k++)
      if (data[2*k +: 2] == 2'(level) && mon[k]) count++;
    return count;
  endfunction

  function automatic int unsigned fixed_samples(bit [63:0] data, int level);
    int unsigned count;
    count = 0;
    for (int k = 0; k < SYMBOLS; k++)
      if (data[2*k +: 2] == 2'(level)) count++;
    return count;
  endfunction

  // ADDRESSES
  function automatic bit [15:0] lane_address(int lane, bit [5:0] register);
    return 16'h1000 + 16'(lane) * 16'h0100 + {8'h00, register, 2'b00};
  endfunction

  function automatic bit [15:0] bin_address(int lane, bit [7:0] bin, bit samples_word);
    return 16'h8000 + 16'(lane) * 16'h0800 + {5'b0, bin, samples_word, 2'b00};
  endfunction

endpackage

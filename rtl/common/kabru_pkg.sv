// Shared sizes of the Kabru-CDR lane and top.
package kabru_pkg;

  // SIZING
  localparam int DFE_TAPS       = 8;    // nearest 24,000 lane cells at the first synthesis
  localparam int LANES          = 8;
  localparam int SYMBOLS        = 32;   // PAM4 symbols per AFE word
  localparam int WORD_BITS      = 128;  // {mon, err, data}

  // AFE CODES
  localparam int DFE_BITS       = 6;    // two's complement
  localparam int CTLE_BITS      = 4;    // unsigned
  localparam int THRESH_BITS    = 7;    // two's complement, three per lane
  localparam int ELEVEL_BITS    = 7;    // unsigned
  localparam int OFFSET_BITS    = 6;
  localparam int PI_BITS        = 8;

  // ELASTIC BUFFER AND FRAMES
  localparam int EB_DEPTH       = 16;
  localparam int EB_PTR_BITS    = 5;
  localparam int DESKEW_DELAY   = 20;   // core_clk cycles from the lane's frame_strobe to release
  localparam int INDEX_BITS     = 4;

  // REGISTER BUS AND HISTOGRAM
  localparam int LANE_ADDR_BITS = 6;
  localparam int HIST_ADDR_BITS = 9;    // {bin, word}
  localparam int COUNT_BITS     = 16;   // per-period hit and sample counts
  localparam int BIN_BITS       = 8;    // {offset, level}

endpackage

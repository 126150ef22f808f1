// Elastic buffer from rx_clk into core_clk, with frame deskew.
module elastic_buffer
  import kabru_pkg::*;
(
  // RX SIDE
  input  logic                  rx_clk,
  input  logic                  rx_rst_n,
  input  logic [WORD_BITS-1:0]  rx_word,

  // CORE SIDE
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  input  logic                  rx_active,
  input  logic                  frame_strobe,
  input  logic [INDEX_BITS-1:0] frame_index,

  // PRESENTED WORD
  output logic                  word_valid,
  output logic [WORD_BITS-1:0]  word_data,
  output logic                  word_frame_start,
  output logic [INDEX_BITS-1:0] word_index,

  // STATUS
  output logic                  aligned,
  output logic                  eb_reset,
  output logic                  overflow,
  output logic                  missed_frame
);

  // CROSSING SIGNALS
  logic [EB_DEPTH-1:0][WORD_BITS:0] entries;
  logic [EB_PTR_BITS-1:0]           write_gray;
  logic [EB_PTR_BITS-1:0]           read_gray;
  logic                             rx_run;
  logic                             rx_reset_request;
  logic                             overflow_toggle;
  logic                             core_run;
  logic                             frame_toggle;

  // CORE HEAD
  logic ready;
  logic head_valid;
  logic head_frame_start;
  logic pop;

  eb_write u_write (
    .clk              (rx_clk),
    .rst_n            (rx_rst_n),
    .scan_en          (scan_en),
    .rx_word          (rx_word),
    .core_run         (core_run),
    .read_gray        (read_gray),
    .frame_toggle     (frame_toggle),
    .entries          (entries),
    .write_gray       (write_gray),
    .rx_run           (rx_run),
    .rx_reset_request (rx_reset_request),
    .overflow_toggle  (overflow_toggle)
  );

  eb_read u_read (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .rx_active        (rx_active),
    .entries          (entries),
    .write_gray       (write_gray),
    .rx_run           (rx_run),
    .rx_reset_request (rx_reset_request),
    .overflow_toggle  (overflow_toggle),
    .core_run         (core_run),
    .read_gray        (read_gray),
    .pop              (pop),
    .ready            (ready),
    .head_valid       (head_valid),
    .head_frame_start (head_frame_start),
    .word_data        (word_data),
    .overflow         (overflow)
  );

  deskew u_deskew (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .ready            (ready),
    .frame_strobe     (frame_strobe),
    .frame_index      (frame_index),
    .head_valid       (head_valid),
    .head_frame_start (head_frame_start),
    .pop              (pop),
    .frame_toggle     (frame_toggle),
    .word_valid       (word_valid),
    .word_frame_start (word_frame_start),
    .word_index       (word_index),
    .aligned          (aligned),
    .missed_frame     (missed_frame)
  );

  assign eb_reset = ~ready;

endmodule

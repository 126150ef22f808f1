// One receive lane: CDR, elastic buffer and deskew, LMS adaptation and level statistics.
module cdr_lane #(
  parameter int DFE_TAPS = kabru_pkg::DFE_TAPS
) (
  // AFE
  input  logic [63:0]           afe_data,
  input  logic [31:0]           afe_err,
  input  logic [31:0]           afe_mon,
  output logic [7:0]            afe_pi_code,
  output logic [6*DFE_TAPS-1:0] afe_dfe,
  output logic [3:0]            afe_ctle,
  output logic [20:0]           afe_thresh,
  output logic [6:0]            afe_elevel,
  output logic [5:0]            afe_mon_offset,

  // register bus
  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [5:0]            reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,
  output logic                  reg_err,

  // frames and freeze
  input  logic                  frame_strobe,
  input  logic [3:0]            frame_index,
  input  logic                  freeze,

  // bin updates
  output logic                  hist_valid,
  input  logic                  hist_ready,
  output logic [7:0]            hist_bin,
  output logic [15:0]           hist_hits,
  output logic [15:0]           hist_samples,
  output logic [3:0]            hist_frame,

  output logic [2:0]            lane_status,

  // clocks, resets and test
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  rx_clk,
  input  logic                  rx_rst_n,
  input  logic                  scan_clk,
  input  logic                  test_mode,
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  scan_out
);

  // The chain is stitched after placement, so the RTL leaves its output tied low.
  assign scan_out = 1'b0;

  // CLOCKS AND RESETS
  logic core_clock;
  logic rx_clock;
  logic core_reset_n;
  logic rx_reset_n;
  logic rx_core_reset_n;                // core reset as seen by rx_clk

  clock_mux u_core_clock_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  clock_mux u_rx_clock_mux (
    .clk       (rx_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (rx_clock)
  );

  reset_sync u_core_reset_sync (
    .clk         (core_clock),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_reset_n)
  );

  reset_sync u_rx_reset_sync (
    .clk         (rx_clock),
    .async_rst_n (rx_rst_n),
    .test_mode   (test_mode),
    .rst_n       (rx_reset_n)
  );

  // The handshake's rx side follows the core reset, not the rx reset, so that an rx reset
  // alone cannot disturb the acknowledge.
  reset_sync u_rx_core_reset_sync (
    .clk         (rx_clock),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (rx_core_reset_n)
  );

  // CONFIGURATION BUNDLE
  localparam int ELEVEL_AT = 0;
  localparam int THRESH_AT = ELEVEL_AT + 7;
  localparam int CTLE_AT   = THRESH_AT + 21;
  localparam int DFE_AT    = CTLE_AT + 4;
  localparam int OFFSET_AT = DFE_AT + 6 * DFE_TAPS;
  localparam int LOCK_AT   = OFFSET_AT + 6;
  localparam int KI_AT     = LOCK_AT + 12;
  localparam int KP_AT     = KI_AT + 5;
  localparam int BUNDLE_BITS = KP_AT + 5;

  logic [4:0]            kp;
  logic [4:0]            ki;
  logic [11:0]           lock_thresh;
  logic [5:0]            mon_offset;
  logic [6*DFE_TAPS-1:0] dfe_weight;
  logic [3:0]            ctle_weight;
  logic [20:0]           thresh_weight;
  logic [6:0]            elevel_weight;
  logic [BUNDLE_BITS-1:0] bundle;
  logic [BUNDLE_BITS-1:0] held;
  logic                  rx_load;
  logic                  handshake_busy;
  logic                  ack_event;
  logic                  rx_current;

  assign bundle = {kp, ki, lock_thresh, mon_offset, dfe_weight, ctle_weight, thresh_weight, elevel_weight};

  cfg_handshake #(
    .BITS (BUNDLE_BITS)
  ) u_cfg_handshake (
    .core_clk      (core_clock),
    .core_rst_n    (core_reset_n),
    .scan_en       (scan_en),
    .bundle        (bundle),
    .held          (held),
    .busy          (handshake_busy),
    .ack_event     (ack_event),
    .rx_current    (rx_current),
    .rx_clk        (rx_clock),
    .rx_rst_n      (rx_reset_n),
    .rx_core_rst_n (rx_core_reset_n),
    .rx_load       (rx_load)
  );

  // AFE PINS
  logic [63:0] rx_data;
  logic [31:0] rx_err;
  logic [31:0] rx_mon;
  logic [7:0]  pi_code_next;

  afe_capture #(
    .DFE_TAPS (DFE_TAPS)
  ) u_afe_capture (
    .clk            (rx_clock),
    .rst_n          (rx_reset_n),
    .afe_data       (afe_data),
    .afe_err        (afe_err),
    .afe_mon        (afe_mon),
    .rx_data        (rx_data),
    .rx_err         (rx_err),
    .rx_mon         (rx_mon),
    .pi_code_next   (pi_code_next),
    .held_dfe       (held[DFE_AT +: 6*DFE_TAPS]),
    .held_ctle      (held[CTLE_AT +: 4]),
    .held_thresh    (held[THRESH_AT +: 21]),
    .held_elevel    (held[ELEVEL_AT +: 7]),
    .held_offset    (held[OFFSET_AT +: 6]),
    .rx_load        (rx_load),
    .afe_pi_code    (afe_pi_code),
    .afe_dfe        (afe_dfe),
    .afe_ctle       (afe_ctle),
    .afe_thresh     (afe_thresh),
    .afe_elevel     (afe_elevel),
    .afe_mon_offset (afe_mon_offset)
  );

  // CDR
  logic [6:0] pd_sum;
  logic       pd_valid;
  logic       rx_locked;

  cdr_phase_detector u_phase_detector (
    .clk      (rx_clock),
    .rst_n    (rx_reset_n),
    .rx_data  (rx_data),
    .rx_err   (rx_err),
    .pd_sum   (pd_sum),
    .pd_valid (pd_valid)
  );

  cdr_loop_filter u_loop_filter (
    .clk          (rx_clock),
    .rst_n        (rx_reset_n),
    .pd_sum       (pd_sum),
    .held_kp      (held[KP_AT +: 5]),
    .held_ki      (held[KI_AT +: 5]),
    .rx_load      (rx_load),
    .pi_code_next (pi_code_next)
  );

  cdr_lock_detect u_lock_detect (
    .clk              (rx_clock),
    .rst_n            (rx_reset_n),
    .pd_sum           (pd_sum),
    .pd_valid         (pd_valid),
    .held_lock_thresh (held[LOCK_AT +: 12]),
    .rx_load          (rx_load),
    .locked           (rx_locked)
  );

  // RX STATUS IN CORE CLOCK
  logic rx_active;
  logic locked_sync;

  rx_activity u_rx_activity (
    .rx_clk     (rx_clock),
    .rx_rst_n   (rx_reset_n),
    .core_clk   (core_clock),
    .core_rst_n (core_reset_n),
    .rx_active  (rx_active)
  );

  sync_cell u_lock_sync (
    .clk   (core_clock),
    .rst_n (core_reset_n),
    .d     (rx_locked),
    .q     (locked_sync)
  );

  // ELASTIC BUFFER AND DESKEW
  logic         word_valid;
  logic [127:0] word_data;
  logic         word_frame_start;
  logic [3:0]   word_index;
  logic         aligned;
  logic         eb_reset;
  logic         overflow;
  logic         missed_frame;
  logic         locked;

  elastic_buffer u_elastic_buffer (
    .rx_clk           (rx_clock),
    .rx_rst_n         (rx_reset_n),
    .rx_word          ({rx_mon, rx_err, rx_data}),
    .core_clk         (core_clock),
    .core_rst_n       (core_reset_n),
    .scan_en          (scan_en),
    .rx_active        (rx_active),
    .frame_strobe     (frame_strobe),
    .frame_index      (frame_index),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_frame_start (word_frame_start),
    .word_index       (word_index),
    .aligned          (aligned),
    .eb_reset         (eb_reset),
    .overflow         (overflow),
    .missed_frame     (missed_frame)
  );

  // The lock status is registered so that lane_status leaves from flops.
  always_ff @(posedge core_clock) begin
    if (!core_reset_n)
      locked <= 1'b0;
    else
      locked <= locked_sync & rx_active & !eb_reset;
  end

  assign lane_status = {word_frame_start, aligned, locked};

  // REGISTERS
  logic                adapt_en;
  logic                sweep_en;
  logic [3:0]          dfe_step;
  logic [3:0]          ctle_step;
  logic [3:0]          thresh_step;
  logic [3:0]          elevel_step;
  logic [15:0]         step_words;
  logic [9:0]          period;
  logic [7:0]          settle;
  logic [3:0]          dwell;
  logic [5:0]          offset_setting;
  logic [DFE_TAPS-1:0] dfe_write;
  logic                ctle_write;
  logic [2:0]          thresh_write;
  logic                elevel_write;
  logic [6:0]          write_value;
  logic                adapt_done;
  logic [2:0]          seq_state;
  logic [31:0]         sweeps;

  lane_regs #(
    .DFE_TAPS (DFE_TAPS)
  ) u_regs (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_err          (reg_err),
    .adapt_en         (adapt_en),
    .sweep_en         (sweep_en),
    .kp               (kp),
    .ki               (ki),
    .lock_thresh      (lock_thresh),
    .dfe_step         (dfe_step),
    .ctle_step        (ctle_step),
    .thresh_step      (thresh_step),
    .elevel_step      (elevel_step),
    .step_words       (step_words),
    .period           (period),
    .settle           (settle),
    .dwell            (dwell),
    .offset_setting   (offset_setting),
    .dfe_weight       (dfe_weight),
    .ctle_weight      (ctle_weight),
    .thresh_weight    (thresh_weight),
    .elevel_weight    (elevel_weight),
    .dfe_write        (dfe_write),
    .ctle_write       (ctle_write),
    .thresh_write     (thresh_write),
    .elevel_write     (elevel_write),
    .write_value      (write_value),
    .word_valid       (word_valid),
    .word_frame_start (word_frame_start),
    .aligned          (aligned),
    .rx_active        (rx_active),
    .eb_reset         (eb_reset),
    .locked           (locked),
    .overflow         (overflow),
    .missed_frame     (missed_frame),
    .adapt_done       (adapt_done),
    .seq_state        (seq_state),
    .handshake_busy   (handshake_busy),
    .mon_offset       (mon_offset),
    .sweeps           (sweeps)
  );

  // ADAPTATION SEQUENCER
  logic level_enable;
  logic ctle_enable;
  logic dfe_enable;
  logic stats_blank;
  logic period_done;

  adapt_sequencer u_sequencer (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .adapt_en       (adapt_en),
    .sweep_en       (sweep_en),
    .offset_setting (offset_setting),
    .step_words     (step_words),
    .settle         (settle),
    .dwell          (dwell),
    .word_valid     (word_valid),
    .locked         (locked),
    .rx_current     (rx_current),
    .ack_event      (ack_event),
    .acked_offset   (held[OFFSET_AT +: 6]),
    .period_done    (period_done),
    .state          (seq_state),
    .adapt_done     (adapt_done),
    .level_enable   (level_enable),
    .ctle_enable    (ctle_enable),
    .dfe_enable     (dfe_enable),
    .stats_blank    (stats_blank),
    .mon_offset     (mon_offset),
    .sweeps         (sweeps)
  );

  // LMS
  logic        stats_valid;
  logic [63:0] stats_data;
  logic [31:0] stats_mon;
  logic [3:0]  stats_index;

  lms_bank #(
    .DFE_TAPS (DFE_TAPS)
  ) u_lms_bank (
    .core_clk      (core_clock),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .word_valid    (word_valid),
    .stats_blank   (stats_blank),
    .word_data     (word_data),
    .word_index    (word_index),
    .freeze        (freeze),
    .level_enable  (level_enable),
    .ctle_enable   (ctle_enable),
    .dfe_enable    (dfe_enable),
    .dfe_step      (dfe_step),
    .ctle_step     (ctle_step),
    .thresh_step   (thresh_step),
    .elevel_step   (elevel_step),
    .dfe_write     (dfe_write),
    .ctle_write    (ctle_write),
    .thresh_write  (thresh_write),
    .elevel_write  (elevel_write),
    .write_value   (write_value),
    .dfe_weight    (dfe_weight),
    .ctle_weight   (ctle_weight),
    .thresh_weight (thresh_weight),
    .elevel_weight (elevel_weight),
    .stats_valid   (stats_valid),
    .stats_data    (stats_data),
    .stats_mon     (stats_mon),
    .stats_index   (stats_index)
  );

  // LEVEL STATISTICS
  level_stats u_level_stats (
    .core_clk     (core_clock),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .word_valid   (word_valid),
    .blank        (stats_blank),
    .offset       (mon_offset),
    .copy_valid   (stats_valid),
    .copy_data    (stats_data),
    .copy_mon     (stats_mon),
    .copy_index   (stats_index),
    .period       (period),
    .hist_valid   (hist_valid),
    .hist_ready   (hist_ready),
    .hist_bin     (hist_bin),
    .hist_hits    (hist_hits),
    .hist_samples (hist_samples),
    .hist_frame   (hist_frame),
    .period_done  (period_done)
  );

endmodule

// Configuration clock divider, clock muxes and reset synchronizers of the top.
module cfg_clock (
  input  logic core_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic cfg_phase,
  input  logic core_rst_n,
  input  logic s_axi_aresetn,
  output logic core_clk_root,
  output logic cfg_clk_root,
  output logic core_reset_n,     // core_clk
  output logic cfg_reset_n,      // cfg_clk, from core_rst_n
  output logic axi_reset_n,      // cfg_clk, from s_axi_aresetn
  output logic phase_mismatch,   // core_clk, one cycle per mismatch
  output logic cfg_low_next      // core_clk, cfg_clk is low after the coming edge
);

  // CORE CLOCK
  clock_mux u_core_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk_root)
  );

  // DIVIDER
  // Neither register is reset, so cfg_clk keeps running through a core reset.
  // They align themselves from cfg_phase within two core cycles.
  logic phase_sample;
  logic cfg_clk_div;

  always_ff @(posedge core_clk_root) begin
    phase_sample <= cfg_phase;
    cfg_clk_div  <= ~phase_sample;
  end

  // Loading the inverse of a sample that already equals the clock level holds the
  // level for one more core cycle, so a mismatch stretches a phase.
  always_ff @(posedge core_clk_root)
    phase_mismatch <= phase_sample != cfg_clk_div;

  assign cfg_low_next = phase_sample;

  // CONFIGURATION CLOCK
  clock_mux u_cfg_mux (
    .clk       (cfg_clk_div),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (cfg_clk_root)
  );

  // RESETS
  reset_sync u_core_reset (
    .clk         (core_clk_root),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_reset_n)
  );

  reset_sync u_cfg_reset (
    .clk         (cfg_clk_root),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (cfg_reset_n)
  );

  reset_sync u_axi_reset (
    .clk         (cfg_clk_root),
    .async_rst_n (s_axi_aresetn),
    .test_mode   (test_mode),
    .rst_n       (axi_reset_n)
  );

endmodule

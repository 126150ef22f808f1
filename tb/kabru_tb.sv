`timescale 1ns/1ps

module kabru_tb;

  import kabru_pkg::*;
  import kabru_model_pkg::*;
  import kabru_tb_pkg::*;

  // RUN SETTINGS
  string test_name;
  int    seed;
  real   core_period_ns;
  real   watchdog_ns;

  initial begin
    test_name      = "workload";
    seed           = 1;
    core_period_ns = 0.8889;
    watchdog_ns    = 40000.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
  end

  // CORE CLOCK AND DIVIDER PHASE
  logic   core_clk;
  logic   cfg_phase;
  logic   aclk;           // AXI master clock, in phase with the block's cfg_clk
  bit     phase_slip = 0;  // repeat the next cfg_phase value once
  real    core_stop_ns = 0.0;  // hold core_clk low this long after the next falling edge
  longint core_cycles = 0;

  // Edges are placed from the start time, so the 888.9 ps period does not
  // round to whole picoseconds cycle by cycle.
  initial begin
    real next_edge;
    core_clk  = 1'b0;
    cfg_phase = 1'b0;
    next_edge = 0.0;
    forever begin
      next_edge += core_period_ns;
      #(next_edge - core_period_ns / 2.0 - $realtime);
      core_clk = 1'b1;
      #(next_edge - $realtime);
      core_clk = 1'b0;
      if (core_stop_ns > 0.0) begin
        #(core_stop_ns);
        core_stop_ns = 0.0;
        next_edge    = $realtime;
      end
    end
  end

  always @(posedge core_clk) begin
    core_cycles++;
    aclk <= cfg_phase;
    #0.1;
    if (phase_slip) phase_slip = 1'b0;
    else cfg_phase = ~cfg_phase;
  end

  initial aclk = 1'b0;

  // RESETS
  // The pins float high at power-on until power_up pulls them low.
  logic             core_rst_n    = 1'b1;
  logic             s_axi_aresetn = 1'b1;
  logic             rx_rst_n[LANES] = '{default: 1'b1};

  // AFE SIDE
  logic                          rx_clk[LANES];
  logic [2*SYMBOLS-1:0]          afe_data[LANES];
  logic [SYMBOLS-1:0]            afe_err[LANES];
  logic [SYMBOLS-1:0]            afe_mon[LANES];
  logic [PI_BITS-1:0]            afe_pi_code[LANES];
  logic [DFE_BITS*DFE_TAPS-1:0]  afe_dfe[LANES];
  logic [CTLE_BITS-1:0]          afe_ctle[LANES];
  logic [3*THRESH_BITS-1:0]      afe_thresh[LANES];
  logic [ELEVEL_BITS-1:0]        afe_elevel[LANES];
  logic [OFFSET_BITS-1:0]        afe_mon_offset[LANES];
  afe_cfg_t                      afe_cfg[LANES];
  longint                        rx_cycles[LANES];
  bit                            shadow_locked[LANES];
  bit                            shadow_in_reset[LANES];
  real                           phase_error[LANES];

  // AXI
  logic [15:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;

  // MARGINING CONTROLLER
  logic             mc_frame_strobe;
  logic             mc_freeze;
  logic [LANES-1:0] mc_lane_status;

  // TEST PORTS
  logic             scan_clk;
  logic             scan_en;
  logic             test_mode;
  logic [LANES-1:0] scan_in;
  logic [LANES-1:0] scan_out;

  initial begin
    scan_clk  = 1'b0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
  end

  // DESIGN
  kabru_cdr dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .cfg_phase        (cfg_phase),
    .s_axi_aresetn    (s_axi_aresetn),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .mc_frame_strobe  (mc_frame_strobe),
    .mc_freeze        (mc_freeze),
    .mc_lane_status   (mc_lane_status),
    .rx_clk0          (rx_clk[0]),
    .rx_rst_n0        (rx_rst_n[0]),
    .afe0_data       (afe_data[0]),
    .afe0_err        (afe_err[0]),
    .afe0_mon        (afe_mon[0]),
    .afe0_pi_code    (afe_pi_code[0]),
    .afe0_dfe        (afe_dfe[0]),
    .afe0_ctle       (afe_ctle[0]),
    .afe0_thresh     (afe_thresh[0]),
    .afe0_elevel     (afe_elevel[0]),
    .afe0_mon_offset (afe_mon_offset[0]),
    .rx_clk1          (rx_clk[1]),
    .rx_rst_n1        (rx_rst_n[1]),
    .afe1_data       (afe_data[1]),
    .afe1_err        (afe_err[1]),
    .afe1_mon        (afe_mon[1]),
    .afe1_pi_code    (afe_pi_code[1]),
    .afe1_dfe        (afe_dfe[1]),
    .afe1_ctle       (afe_ctle[1]),
    .afe1_thresh     (afe_thresh[1]),
    .afe1_elevel     (afe_elevel[1]),
    .afe1_mon_offset (afe_mon_offset[1]),
    .rx_clk2          (rx_clk[2]),
    .rx_rst_n2        (rx_rst_n[2]),
    .afe2_data       (afe_data[2]),
    .afe2_err        (afe_err[2]),
    .afe2_mon        (afe_mon[2]),
    .afe2_pi_code    (afe_pi_code[2]),
    .afe2_dfe        (afe_dfe[2]),
    .afe2_ctle       (afe_ctle[2]),
    .afe2_thresh     (afe_thresh[2]),
    .afe2_elevel     (afe_elevel[2]),
    .afe2_mon_offset (afe_mon_offset[2]),
    .rx_clk3          (rx_clk[3]),
    .rx_rst_n3        (rx_rst_n[3]),
    .afe3_data       (afe_data[3]),
    .afe3_err        (afe_err[3]),
    .afe3_mon        (afe_mon[3]),
    .afe3_pi_code    (afe_pi_code[3]),
    .afe3_dfe        (afe_dfe[3]),
    .afe3_ctle       (afe_ctle[3]),
    .afe3_thresh     (afe_thresh[3]),
    .afe3_elevel     (afe_elevel[3]),
    .afe3_mon_offset (afe_mon_offset[3]),
    .rx_clk4          (rx_clk[4]),
    .rx_rst_n4        (rx_rst_n[4]),
    .afe4_data       (afe_data[4]),
    .afe4_err        (afe_err[4]),
    .afe4_mon        (afe_mon[4]),
    .afe4_pi_code    (afe_pi_code[4]),
    .afe4_dfe        (afe_dfe[4]),
    .afe4_ctle       (afe_ctle[4]),
    .afe4_thresh     (afe_thresh[4]),
    .afe4_elevel     (afe_elevel[4]),
    .afe4_mon_offset (afe_mon_offset[4]),
    .rx_clk5          (rx_clk[5]),
    .rx_rst_n5        (rx_rst_n[5]),
    .afe5_data       (afe_data[5]),
    .afe5_err        (afe_err[5]),
    .afe5_mon        (afe_mon[5]),
    .afe5_pi_code    (afe_pi_code[5]),
    .afe5_dfe        (afe_dfe[5]),
    .afe5_ctle       (afe_ctle[5]),
    .afe5_thresh     (afe_thresh[5]),
    .afe5_elevel     (afe_elevel[5]),
    .afe5_mon_offset (afe_mon_offset[5]),
    .rx_clk6          (rx_clk[6]),
    .rx_rst_n6        (rx_rst_n[6]),
    .afe6_data       (afe_data[6]),
    .afe6_err        (afe_err[6]),
    .afe6_mon        (afe_mon[6]),
    .afe6_pi_code    (afe_pi_code[6]),
    .afe6_dfe        (afe_dfe[6]),
    .afe6_ctle       (afe_ctle[6]),
    .afe6_thresh     (afe_thresh[6]),
    .afe6_elevel     (afe_elevel[6]),
    .afe6_mon_offset (afe_mon_offset[6]),
    .rx_clk7          (rx_clk[7]),
    .rx_rst_n7        (rx_rst_n[7]),
    .afe7_data       (afe_data[7]),
    .afe7_err        (afe_err[7]),
    .afe7_mon        (afe_mon[7]),
    .afe7_pi_code    (afe_pi_code[7]),
    .afe7_dfe        (afe_dfe[7]),
    .afe7_ctle       (afe_ctle[7]),
    .afe7_thresh     (afe_thresh[7]),
    .afe7_elevel     (afe_elevel[7]),
    .afe7_mon_offset (afe_mon_offset[7]),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // AFE MODELS
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    afe_model #(.LANE(i)) u_afe (
      .cfg             (afe_cfg[i]),
      .rx_rst_n        (rx_rst_n[i]),
      .rx_clk          (rx_clk[i]),
      .afe_data        (afe_data[i]),
      .afe_err         (afe_err[i]),
      .afe_mon         (afe_mon[i]),
      .afe_pi_code     (afe_pi_code[i]),
      .afe_dfe         (afe_dfe[i]),
      .afe_ctle        (afe_ctle[i]),
      .afe_thresh      (afe_thresh[i]),
      .afe_elevel      (afe_elevel[i]),
      .afe_mon_offset  (afe_mon_offset[i]),
      .rx_cycles       (rx_cycles[i]),
      .shadow_locked   (shadow_locked[i]),
      .shadow_in_reset (shadow_in_reset[i]),
      .phase_error     (phase_error[i])
    );
  end

`include "kabru_tb_axi.svh"
`include "kabru_tb_frames.svh"
`include "kabru_tb_afe.svh"
`include "kabru_tb_tests.svh"

  // VERDICT
  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  initial begin
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  always @(posedge core_clk) begin
    if (errors >= error_limit) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  end

  initial begin
    #1;
    void'($urandom(seed));
    case (test_name)
      "workload":    test_workload();
      "reset_core":  test_reset_core();
      "reset_axi":   test_reset_axi();
      "reset_rx":    test_reset_rx();
      "cdr":         test_cdr();
      "lms":         test_lms();
      "hist":        test_hist();
      "lane_access": test_lane_access();
      "cfg_phase":   test_cfg_phase();
      "regs":        test_regs();
      "settle":      test_settle();
      default:       fail({"unknown test ", test_name});
    endcase
    $display("test %s: %0.1f ns simulated, %0d core cycles", test_name, $realtime, core_cycles);
    finish_run();
  end

endmodule

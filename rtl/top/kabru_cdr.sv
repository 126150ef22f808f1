// Kabru-CDR top: eight lane partitions, histogram engines, AXI4-Lite access and clocking.
module kabru_cdr
  import kabru_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          cfg_phase,

  // AXI4-LITE, CFG_CLK
  input  logic                          s_axi_aresetn,
  input  logic [15:0]                   s_axi_awaddr,
  input  logic                          s_axi_awvalid,
  output logic                          s_axi_awready,
  input  logic [31:0]                   s_axi_wdata,
  input  logic [3:0]                    s_axi_wstrb,
  input  logic                          s_axi_wvalid,
  output logic                          s_axi_wready,
  output logic [1:0]                    s_axi_bresp,
  output logic                          s_axi_bvalid,
  input  logic                          s_axi_bready,
  input  logic [15:0]                   s_axi_araddr,
  input  logic                          s_axi_arvalid,
  output logic                          s_axi_arready,
  output logic [31:0]                   s_axi_rdata,
  output logic [1:0]                    s_axi_rresp,
  output logic                          s_axi_rvalid,
  input  logic                          s_axi_rready,

  // MARGINING CONTROLLER
  input  logic                          mc_frame_strobe,
  input  logic                          mc_freeze,
  output logic [LANES-1:0]              mc_lane_status,

  // LANE 0
  input  logic                          rx_clk0,
  input  logic                          rx_rst_n0,
  input  logic [2*SYMBOLS-1:0]          afe0_data,
  input  logic [SYMBOLS-1:0]            afe0_err,
  input  logic [SYMBOLS-1:0]            afe0_mon,
  output logic [PI_BITS-1:0]            afe0_pi_code,
  output logic [DFE_BITS*DFE_TAPS-1:0]  afe0_dfe,
  output logic [CTLE_BITS-1:0]          afe0_ctle,
  output logic [3*THRESH_BITS-1:0]      afe0_thresh,
  output logic [ELEVEL_BITS-1:0]        afe0_elevel,
  output logic [OFFSET_BITS-1:0]        afe0_mon_offset,
  // LANE 1
  input  logic                          rx_clk1,
  input  logic                          rx_rst_n1,
  input  logic [2*SYMBOLS-1:0]          afe1_data,
  input  logic [SYMBOLS-1:0]            afe1_err,
  input  logic [SYMBOLS-1:0]            afe1_mon,
  output logic [PI_BITS-1:0]            afe1_pi_code,
  output logic [DFE_BITS*DFE_TAPS-1:0]  afe1_dfe,
  output logic [CTLE_BITS-1:0]          afe1_ctle,
  output logic [3*THRESH_BITS-1:0]      afe1_thresh,
  output logic [ELEVEL_BITS-1:0]        afe1_elevel,
  output logic [OFFSET_BITS-1:0]        afe1_mon_offset,
  // LANE 2
  input  logic                          rx_clk2,
  input  logic                          rx_rst_n2,
  input  logic [2*SYMBOLS-1:0]          afe2_data,
  input  logic [SYMBOLS-1:0]            afe2_err,
  input  logic [SYMBOLS-1:0]            afe2_mon,
  output logic [PI_BITS-1:0]            afe2_pi_code,
  output logic [DFE_BITS*DFE_TAPS-1:0]  afe2_dfe,
  output logic [CTLE_BITS-1:0]          afe2_ctle,
  output logic [3*THRESH_BITS-1:0]      afe2_thresh,
  output logic [ELEVEL_BITS-1:0]        afe2_elevel,
  output logic [OFFSET_BITS-1:0]        afe2_mon_offset,
  // LANE 3
  input  logic                          rx_clk3,
  input  logic                          rx_rst_n3,
  input  logic [2*SYMBOLS-1:0]          afe3_data,
  input  logic [SYMBOLS-1:0]            afe3_err,
  input  logic [SYMBOLS-1:0]            afe3_mon,
  output logic [PI_BITS-1:0]            afe3_pi_code,
  output logic [DFE_BITS*DFE_TAPS-1:0]  afe3_dfe,
  output logic [CTLE_BITS-1:0]          afe3_ctle,
  output logic [3*THRESH_BITS-1:0]      afe3_thresh,
  output logic [ELEVEL_BITS-1:0]        afe3_elevel,
  output logic [OFFSET_BITS-1:0]        afe3_mon_offset,
  // LANE 4
  input  logic                          rx_clk4,
  input  logic                          rx_rst_n4,
  input  logic [2*SYMBOLS-1:0]          afe4_data,
  input  logic [SYMBOLS-1:0]            afe4_err,
  input  logic [SYMBOLS-1:0]            afe4_mon,
  output logic [PI_BITS-1:0]            afe4_pi_code,
  output logic [DFE_BITS*DFE_TAPS-1:0]  afe4_dfe,
  output logic [CTLE_BITS-1:0]          afe4_ctle,
  output logic [3*THRESH_BITS-1:0]      afe4_thresh,
  output logic [ELEVEL_BITS-1:0]        afe4_elevel,
  output logic [OFFSET_BITS-1:0]        afe4_mon_offset,
  // LANE 5
  input  logic                          rx_clk5,
  input  logic                          rx_rst_n5,
  input  logic [2*SYMBOLS-1:0]          afe5_data,
  input  logic [SYMBOLS-1:0]            afe5_err,
  input  logic [SYMBOLS-1:0]            afe5_mon,
  output logic [PI_BITS-1:0]            afe5_pi_code,
  output logic [DFE_BITS*DFE_TAPS-1:0]  afe5_dfe,
  output logic [CTLE_BITS-1:0]          afe5_ctle,
  output logic [3*THRESH_BITS-1:0]      afe5_thresh,
  output logic [ELEVEL_BITS-1:0]        afe5_elevel,
  output logic [OFFSET_BITS-1:0]        afe5_mon_offset,
  // LANE 6
  input  logic                          rx_clk6,
  input  logic                          rx_rst_n6,
  input  logic [2*SYMBOLS-1:0]          afe6_data,
  input  logic [SYMBOLS-1:0]            afe6_err,
  input  logic [SYMBOLS-1:0]            afe6_mon,
  output logic [PI_BITS-1:0]            afe6_pi_code,
  output logic [DFE_BITS*DFE_TAPS-1:0]  afe6_dfe,
  output logic [CTLE_BITS-1:0]          afe6_ctle,
  output logic [3*THRESH_BITS-1:0]      afe6_thresh,
  output logic [ELEVEL_BITS-1:0]        afe6_elevel,
  output logic [OFFSET_BITS-1:0]        afe6_mon_offset,
  // LANE 7
  input  logic                          rx_clk7,
  input  logic                          rx_rst_n7,
  input  logic [2*SYMBOLS-1:0]          afe7_data,
  input  logic [SYMBOLS-1:0]            afe7_err,
  input  logic [SYMBOLS-1:0]            afe7_mon,
  output logic [PI_BITS-1:0]            afe7_pi_code,
  output logic [DFE_BITS*DFE_TAPS-1:0]  afe7_dfe,
  output logic [CTLE_BITS-1:0]          afe7_ctle,
  output logic [3*THRESH_BITS-1:0]      afe7_thresh,
  output logic [ELEVEL_BITS-1:0]        afe7_elevel,
  output logic [OFFSET_BITS-1:0]        afe7_mon_offset,

  // TEST
  input  logic                          scan_clk,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [LANES-1:0]              scan_in,
  output logic [LANES-1:0]              scan_out
);

  // CLOCKING
  logic core_clk_root;
  logic cfg_clk_root;
  logic core_reset_n;
  logic cfg_reset_n;
  logic axi_reset_n;
  logic phase_mismatch;
  logic cfg_low_next;

  cfg_clock u_clocking (
    .core_clk       (core_clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .cfg_phase      (cfg_phase),
    .core_rst_n     (core_rst_n),
    .s_axi_aresetn  (s_axi_aresetn),
    .core_clk_root  (core_clk_root),
    .cfg_clk_root   (cfg_clk_root),
    .core_reset_n   (core_reset_n),
    .cfg_reset_n    (cfg_reset_n),
    .axi_reset_n    (axi_reset_n),
    .phase_mismatch (phase_mismatch),
    .cfg_low_next   (cfg_low_next)
  );

  // AXI SLAVE
  logic        bridge_req_toggle;
  logic        bridge_we;
  logic [15:2] bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_ack_toggle;
  logic [31:0] bridge_rdata;
  logic        bridge_err;

  axi_slave u_axi (
    .clk               (cfg_clk_root),
    .axi_reset_n       (axi_reset_n),
    .core_reset_n      (cfg_reset_n),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .bridge_req_toggle (bridge_req_toggle),
    .bridge_we         (bridge_we),
    .bridge_addr       (bridge_addr),
    .bridge_wdata      (bridge_wdata),
    .bridge_ack_toggle (bridge_ack_toggle),
    .bridge_rdata      (bridge_rdata),
    .bridge_err        (bridge_err)
  );

  // BRIDGE
  logic        bus_req;
  logic        bus_we;
  logic [15:2] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic [31:0] bus_rdata;
  logic        bus_err;

  reg_bridge u_bridge (
    .clk            (core_clk_root),
    .rst_n          (core_reset_n),
    .cfg_low_next   (cfg_low_next),
    .cfg_req_toggle (bridge_req_toggle),
    .cfg_we         (bridge_we),
    .cfg_addr       (bridge_addr),
    .cfg_wdata      (bridge_wdata),
    .cfg_ack_toggle (bridge_ack_toggle),
    .cfg_rdata      (bridge_rdata),
    .cfg_err        (bridge_err),
    .bus_req        (bus_req),
    .bus_we         (bus_we),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_ack        (bus_ack),
    .bus_rdata      (bus_rdata),
    .bus_err        (bus_err)
  );

  // REGISTER FABRIC
  logic                            target_we;
  logic [HIST_ADDR_BITS-1:0]       target_addr;
  logic [31:0]                     target_wdata;
  logic                            top_req;
  logic                            top_ack;
  logic [31:0]                     top_rdata;
  logic                            top_err;
  logic [LANES-1:0]                lane_req;
  logic [LANES-1:0]                lane_ack;
  logic [LANES-1:0][31:0]          lane_rdata;
  logic [LANES-1:0]                lane_err;
  logic [LANES-1:0]                hist_req;
  logic [LANES-1:0]                hist_ack;
  logic [LANES-1:0][31:0]          hist_rdata;

  reg_fabric u_fabric (
    .clk          (core_clk_root),
    .rst_n        (core_reset_n),
    .bus_req      (bus_req),
    .bus_we       (bus_we),
    .bus_addr     (bus_addr),
    .bus_wdata    (bus_wdata),
    .bus_ack      (bus_ack),
    .bus_rdata    (bus_rdata),
    .bus_err      (bus_err),
    .target_we    (target_we),
    .target_addr  (target_addr),
    .target_wdata (target_wdata),
    .top_req      (top_req),
    .top_ack      (top_ack),
    .top_rdata    (top_rdata),
    .top_err      (top_err),
    .lane_req     (lane_req),
    .lane_ack     (lane_ack),
    .lane_rdata   (lane_rdata),
    .lane_err     (lane_err),
    .hist_req     (hist_req),
    .hist_ack     (hist_ack),
    .hist_rdata   (hist_rdata)
  );

  // FRAME CONTROL
  logic                            frame_strobe;
  logic [INDEX_BITS-1:0]           frame_index;
  logic                            freeze;
  logic [LANES-1:0][2:0]           lane_status;
  logic [INDEX_BITS-1:0]           next_index;
  logic [LANES-1:0]                released;
  logic [LANES-1:0]                off_cycle;
  logic [LANES-1:0]                off_cycle_clear;
  logic [LANES-1:0]                locked;
  logic [LANES-1:0]                aligned;

  frame_ctrl u_frame (
    .clk             (core_clk_root),
    .rst_n           (core_reset_n),
    .mc_frame_strobe (mc_frame_strobe),
    .mc_freeze       (mc_freeze),
    .mc_lane_status  (mc_lane_status),
    .frame_strobe    (frame_strobe),
    .frame_index     (frame_index),
    .freeze          (freeze),
    .lane_status     (lane_status),
    .next_index      (next_index),
    .released        (released),
    .off_cycle       (off_cycle),
    .off_cycle_clear (off_cycle_clear),
    .locked          (locked),
    .aligned         (aligned)
  );

  // TOP REGISTERS
  logic [LANES-1:0]                hist_clear;
  logic [LANES-1:0]                hist_clearing;
  logic [LANES-1:0][INDEX_BITS-1:0]  hist_last_frame;

  top_regs u_regs (
    .clk             (core_clk_root),
    .rst_n           (core_reset_n),
    .req             (top_req),
    .we              (target_we),
    .addr            (target_addr[5:0]),
    .wdata           (target_wdata),
    .ack             (top_ack),
    .rdata           (top_rdata),
    .err             (top_err),
    .phase_mismatch  (phase_mismatch),
    .next_index      (next_index),
    .released        (released),
    .off_cycle       (off_cycle),
    .off_cycle_clear (off_cycle_clear),
    .locked          (locked),
    .aligned         (aligned),
    .hist_clear      (hist_clear),
    .hist_clearing   (hist_clearing),
    .hist_frame      (hist_last_frame)
  );

  // HISTOGRAM ENGINES
  logic [LANES-1:0]                  hist_valid;
  logic [LANES-1:0]                  hist_ready;
  logic [LANES-1:0][BIN_BITS-1:0]    hist_bin;
  logic [LANES-1:0][COUNT_BITS-1:0]  hist_hits;
  logic [LANES-1:0][COUNT_BITS-1:0]  hist_samples;
  logic [LANES-1:0][INDEX_BITS-1:0]  hist_frame;

  for (genvar i = 0; i < LANES; i++) begin : gen_hist
    hist_engine u_engine (
      .clk          (core_clk_root),
      .rst_n        (core_reset_n),
      .scan_en      (scan_en),
      .hist_valid   (hist_valid[i]),
      .hist_ready   (hist_ready[i]),
      .hist_bin     (hist_bin[i]),
      .hist_hits    (hist_hits[i]),
      .hist_samples (hist_samples[i]),
      .hist_frame   (hist_frame[i]),
      .reg_req      (hist_req[i]),
      .reg_we       (target_we),
      .reg_addr     (target_addr),
      .reg_wdata    (target_wdata),
      .reg_ack      (hist_ack[i]),
      .reg_rdata    (hist_rdata[i]),
      .clear_start  (hist_clear[i]),
      .clear_busy   (hist_clearing[i]),
      .last_frame   (hist_last_frame[i])
    );
  end

  // LANES
  // Each lane synchronizes core_rst_n itself. Scan chain i runs through lane i,
  // and the top's own registers are joined to the chains after placement.

  cdr_lane u_lane0 (
    .core_clk       (core_clk_root),
    .core_rst_n     (core_rst_n),
    .rx_clk         (rx_clk0),
    .rx_rst_n       (rx_rst_n0),
    .afe_data       (afe0_data),
    .afe_err        (afe0_err),
    .afe_mon        (afe0_mon),
    .afe_pi_code    (afe0_pi_code),
    .afe_dfe        (afe0_dfe),
    .afe_ctle       (afe0_ctle),
    .afe_thresh     (afe0_thresh),
    .afe_elevel     (afe0_elevel),
    .afe_mon_offset (afe0_mon_offset),
    .reg_req        (lane_req[0]),
    .reg_we         (target_we),
    .reg_addr       (target_addr[LANE_ADDR_BITS-1:0]),
    .reg_wdata      (target_wdata),
    .reg_ack        (lane_ack[0]),
    .reg_rdata      (lane_rdata[0]),
    .reg_err        (lane_err[0]),
    .frame_strobe   (frame_strobe),
    .frame_index    (frame_index),
    .freeze         (freeze),
    .hist_valid     (hist_valid[0]),
    .hist_ready     (hist_ready[0]),
    .hist_bin       (hist_bin[0]),
    .hist_hits      (hist_hits[0]),
    .hist_samples   (hist_samples[0]),
    .hist_frame     (hist_frame[0]),
    .lane_status    (lane_status[0]),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0]),
    .scan_out       (scan_out[0])
  );

  cdr_lane u_lane1 (
    .core_clk       (core_clk_root),
    .core_rst_n     (core_rst_n),
    .rx_clk         (rx_clk1),
    .rx_rst_n       (rx_rst_n1),
    .afe_data       (afe1_data),
    .afe_err        (afe1_err),
    .afe_mon        (afe1_mon),
    .afe_pi_code    (afe1_pi_code),
    .afe_dfe        (afe1_dfe),
    .afe_ctle       (afe1_ctle),
    .afe_thresh     (afe1_thresh),
    .afe_elevel     (afe1_elevel),
    .afe_mon_offset (afe1_mon_offset),
    .reg_req        (lane_req[1]),
    .reg_we         (target_we),
    .reg_addr       (target_addr[LANE_ADDR_BITS-1:0]),
    .reg_wdata      (target_wdata),
    .reg_ack        (lane_ack[1]),
    .reg_rdata      (lane_rdata[1]),
    .reg_err        (lane_err[1]),
    .frame_strobe   (frame_strobe),
    .frame_index    (frame_index),
    .freeze         (freeze),
    .hist_valid     (hist_valid[1]),
    .hist_ready     (hist_ready[1]),
    .hist_bin       (hist_bin[1]),
    .hist_hits      (hist_hits[1]),
    .hist_samples   (hist_samples[1]),
    .hist_frame     (hist_frame[1]),
    .lane_status    (lane_status[1]),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1]),
    .scan_out       (scan_out[1])
  );

  cdr_lane u_lane2 (
    .core_clk       (core_clk_root),
    .core_rst_n     (core_rst_n),
    .rx_clk         (rx_clk2),
    .rx_rst_n       (rx_rst_n2),
    .afe_data       (afe2_data),
    .afe_err        (afe2_err),
    .afe_mon        (afe2_mon),
    .afe_pi_code    (afe2_pi_code),
    .afe_dfe        (afe2_dfe),
    .afe_ctle       (afe2_ctle),
    .afe_thresh     (afe2_thresh),
    .afe_elevel     (afe2_elevel),
    .afe_mon_offset (afe2_mon_offset),
    .reg_req        (lane_req[2]),
    .reg_we         (target_we),
    .reg_addr       (target_addr[LANE_ADDR_BITS-1:0]),
    .reg_wdata      (target_wdata),
    .reg_ack        (lane_ack[2]),
    .reg_rdata      (lane_rdata[2]),
    .reg_err        (lane_err[2]),
    .frame_strobe   (frame_strobe),
    .frame_index    (frame_index),
    .freeze         (freeze),
    .hist_valid     (hist_valid[2]),
    .hist_ready     (hist_ready[2]),
    .hist_bin       (hist_bin[2]),
    .hist_hits      (hist_hits[2]),
    .hist_samples   (hist_samples[2]),
    .hist_frame     (hist_frame[2]),
    .lane_status    (lane_status[2]),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2]),
    .scan_out       (scan_out[2])
  );

  cdr_lane u_lane3 (
    .core_clk       (core_clk_root),
    .core_rst_n     (core_rst_n),
    .rx_clk         (rx_clk3),
    .rx_rst_n       (rx_rst_n3),
    .afe_data       (afe3_data),
    .afe_err        (afe3_err),
    .afe_mon        (afe3_mon),
    .afe_pi_code    (afe3_pi_code),
    .afe_dfe        (afe3_dfe),
    .afe_ctle       (afe3_ctle),
    .afe_thresh     (afe3_thresh),
    .afe_elevel     (afe3_elevel),
    .afe_mon_offset (afe3_mon_offset),
    .reg_req        (lane_req[3]),
    .reg_we         (target_we),
    .reg_addr       (target_addr[LANE_ADDR_BITS-1:0]),
    .reg_wdata      (target_wdata),
    .reg_ack        (lane_ack[3]),
    .reg_rdata      (lane_rdata[3]),
    .reg_err        (lane_err[3]),
    .frame_strobe   (frame_strobe),
    .frame_index    (frame_index),
    .freeze         (freeze),
    .hist_valid     (hist_valid[3]),
    .hist_ready     (hist_ready[3]),
    .hist_bin       (hist_bin[3]),
    .hist_hits      (hist_hits[3]),
    .hist_samples   (hist_samples[3]),
    .hist_frame     (hist_frame[3]),
    .lane_status    (lane_status[3]),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3]),
    .scan_out       (scan_out[3])
  );

  cdr_lane u_lane4 (
    .core_clk       (core_clk_root),
    .core_rst_n     (core_rst_n),
    .rx_clk         (rx_clk4),
    .rx_rst_n       (rx_rst_n4),
    .afe_data       (afe4_data),
    .afe_err        (afe4_err),
    .afe_mon        (afe4_mon),
    .afe_pi_code    (afe4_pi_code),
    .afe_dfe        (afe4_dfe),
    .afe_ctle       (afe4_ctle),
    .afe_thresh     (afe4_thresh),
    .afe_elevel     (afe4_elevel),
    .afe_mon_offset (afe4_mon_offset),
    .reg_req        (lane_req[4]),
    .reg_we         (target_we),
    .reg_addr       (target_addr[LANE_ADDR_BITS-1:0]),
    .reg_wdata      (target_wdata),
    .reg_ack        (lane_ack[4]),
    .reg_rdata      (lane_rdata[4]),
    .reg_err        (lane_err[4]),
    .frame_strobe   (frame_strobe),
    .frame_index    (frame_index),
    .freeze         (freeze),
    .hist_valid     (hist_valid[4]),
    .hist_ready     (hist_ready[4]),
    .hist_bin       (hist_bin[4]),
    .hist_hits      (hist_hits[4]),
    .hist_samples   (hist_samples[4]),
    .hist_frame     (hist_frame[4]),
    .lane_status    (lane_status[4]),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4]),
    .scan_out       (scan_out[4])
  );

  cdr_lane u_lane5 (
    .core_clk       (core_clk_root),
    .core_rst_n     (core_rst_n),
    .rx_clk         (rx_clk5),
    .rx_rst_n       (rx_rst_n5),
    .afe_data       (afe5_data),
    .afe_err        (afe5_err),
    .afe_mon        (afe5_mon),
    .afe_pi_code    (afe5_pi_code),
    .afe_dfe        (afe5_dfe),
    .afe_ctle       (afe5_ctle),
    .afe_thresh     (afe5_thresh),
    .afe_elevel     (afe5_elevel),
    .afe_mon_offset (afe5_mon_offset),
    .reg_req        (lane_req[5]),
    .reg_we         (target_we),
    .reg_addr       (target_addr[LANE_ADDR_BITS-1:0]),
    .reg_wdata      (target_wdata),
    .reg_ack        (lane_ack[5]),
    .reg_rdata      (lane_rdata[5]),
    .reg_err        (lane_err[5]),
    .frame_strobe   (frame_strobe),
    .frame_index    (frame_index),
    .freeze         (freeze),
    .hist_valid     (hist_valid[5]),
    .hist_ready     (hist_ready[5]),
    .hist_bin       (hist_bin[5]),
    .hist_hits      (hist_hits[5]),
    .hist_samples   (hist_samples[5]),
    .hist_frame     (hist_frame[5]),
    .lane_status    (lane_status[5]),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5]),
    .scan_out       (scan_out[5])
  );

  cdr_lane u_lane6 (
    .core_clk       (core_clk_root),
    .core_rst_n     (core_rst_n),
    .rx_clk         (rx_clk6),
    .rx_rst_n       (rx_rst_n6),
    .afe_data       (afe6_data),
    .afe_err        (afe6_err),
    .afe_mon        (afe6_mon),
    .afe_pi_code    (afe6_pi_code),
    .afe_dfe        (afe6_dfe),
    .afe_ctle       (afe6_ctle),
    .afe_thresh     (afe6_thresh),
    .afe_elevel     (afe6_elevel),
    .afe_mon_offset (afe6_mon_offset),
    .reg_req        (lane_req[6]),
    .reg_we         (target_we),
    .reg_addr       (target_addr[LANE_ADDR_BITS-1:0]),
    .reg_wdata      (target_wdata),
    .reg_ack        (lane_ack[6]),
    .reg_rdata      (lane_rdata[6]),
    .reg_err        (lane_err[6]),
    .frame_strobe   (frame_strobe),
    .frame_index    (frame_index),
    .freeze         (freeze),
    .hist_valid     (hist_valid[6]),
    .hist_ready     (hist_ready[6]),
    .hist_bin       (hist_bin[6]),
    .hist_hits      (hist_hits[6]),
    .hist_samples   (hist_samples[6]),
    .hist_frame     (hist_frame[6]),
    .lane_status    (lane_status[6]),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[6]),
    .scan_out       (scan_out[6])
  );

  cdr_lane u_lane7 (
    .core_clk       (core_clk_root),
    .core_rst_n     (core_rst_n),
    .rx_clk         (rx_clk7),
    .rx_rst_n       (rx_rst_n7),
    .afe_data       (afe7_data),
    .afe_err        (afe7_err),
    .afe_mon        (afe7_mon),
    .afe_pi_code    (afe7_pi_code),
    .afe_dfe        (afe7_dfe),
    .afe_ctle       (afe7_ctle),
    .afe_thresh     (afe7_thresh),
    .afe_elevel     (afe7_elevel),
    .afe_mon_offset (afe7_mon_offset),
    .reg_req        (lane_req[7]),
    .reg_we         (target_we),
    .reg_addr       (target_addr[LANE_ADDR_BITS-1:0]),
    .reg_wdata      (target_wdata),
    .reg_ack        (lane_ack[7]),
    .reg_rdata      (lane_rdata[7]),
    .reg_err        (lane_err[7]),
    .frame_strobe   (frame_strobe),
    .frame_index    (frame_index),
    .freeze         (freeze),
    .hist_valid     (hist_valid[7]),
    .hist_ready     (hist_ready[7]),
    .hist_bin       (hist_bin[7]),
    .hist_hits      (hist_hits[7]),
    .hist_samples   (hist_samples[7]),
    .hist_frame     (hist_frame[7]),
    .lane_status    (lane_status[7]),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7]),
    .scan_out       (scan_out[7])
  );

endmodule

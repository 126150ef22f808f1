`timescale 1ns/1ps

`define LANE_SIGNALS(i) \
  logic                          rx_clk``i = 1'b0; \
  logic                          rx_rst_n``i = 1'b0; \
  logic [2*SYMBOLS-1:0]          afe``i``_data = '0; \
  logic [SYMBOLS-1:0]            afe``i``_err = '0; \
  logic [SYMBOLS-1:0]            afe``i``_mon = '0; \
  logic [PI_BITS-1:0]            afe``i``_pi_code; \
  logic [DFE_BITS*DFE_TAPS-1:0]  afe``i``_dfe; \
  logic [CTLE_BITS-1:0]          afe``i``_ctle; \
  logic [3*THRESH_BITS-1:0]      afe``i``_thresh; \
  logic [ELEVEL_BITS-1:0]        afe``i``_elevel; \
  logic [OFFSET_BITS-1:0]        afe``i``_mon_offset; \
  always #(0.5 + 0.0007 * i) rx_clk``i = ~rx_clk``i; \
  always @(posedge rx_clk``i) begin \
    afe``i``_data <= {$urandom, $urandom}; \
    afe``i``_err  <= $urandom; \
    afe``i``_mon  <= $urandom; \
  end

`define LANE_CHECKS(i) \
  note("control", `"afe``i``_pi_code`", $isunknown(afe``i``_pi_code)); \
  note("control", `"afe``i``_dfe`", $isunknown(afe``i``_dfe)); \
  note("control", `"afe``i``_ctle`", $isunknown(afe``i``_ctle)); \
  note("control", `"afe``i``_thresh`", $isunknown(afe``i``_thresh)); \
  note("control", `"afe``i``_elevel`", $isunknown(afe``i``_elevel)); \
  note("control", `"afe``i``_mon_offset`", $isunknown(afe``i``_mon_offset));

module kabru_cdr_reset_tb;
  import kabru_pkg::*;

  localparam int RESET_CYCLES = 32;
  localparam int RUN_CYCLES   = 3000;

  // CLOCKS
  logic core_clk = 1'b0;
  logic scan_clk = 1'b0;

  always #0.44445 core_clk = ~core_clk;

  // INPUTS
  // Every input holds a known value from time zero. No AXI access is made.
  logic                core_rst_n      = 1'b0;
  logic                s_axi_aresetn   = 1'b0;
  logic                test_mode       = 1'b0;
  logic                scan_en         = 1'b0;
  logic [LANES-1:0]    scan_in         = '0;
  logic                cfg_phase       = 1'b0;
  logic                mc_frame_strobe = 1'b0;
  logic                mc_freeze       = 1'b0;
  logic [15:0]         s_axi_awaddr    = '0;
  logic                s_axi_awvalid   = 1'b0;
  logic [31:0]         s_axi_wdata     = '0;
  logic [3:0]          s_axi_wstrb     = '0;
  logic                s_axi_wvalid    = 1'b0;
  logic                s_axi_bready    = 1'b1;
  logic [15:0]         s_axi_araddr    = '0;
  logic                s_axi_arvalid   = 1'b0;
  logic                s_axi_rready    = 1'b1;

  // OUTPUTS
  logic                s_axi_awready;
  logic                s_axi_wready;
  logic [1:0]          s_axi_bresp;
  logic                s_axi_bvalid;
  logic                s_axi_arready;
  logic [31:0]         s_axi_rdata;
  logic [1:0]          s_axi_rresp;
  logic                s_axi_rvalid;
  logic [LANES-1:0]    mc_lane_status;
  logic [LANES-1:0]    scan_out;

  `LANE_SIGNALS(0)
  `LANE_SIGNALS(1)
  `LANE_SIGNALS(2)
  `LANE_SIGNALS(3)
  `LANE_SIGNALS(4)
  `LANE_SIGNALS(5)
  `LANE_SIGNALS(6)
  `LANE_SIGNALS(7)

  kabru_cdr dut (.*);

  // cfg_phase is high in every core cycle that ends on a rising cfg_clk edge,
  // and a frame strobe comes every 64 core cycles.
  int core_cycle = 0;
  always @(posedge core_clk) begin
    core_cycle      <= core_cycle + 1;
    cfg_phase       <= ~cfg_phase;
    mc_frame_strobe <= core_cycle % 64 == 63;
  end

  // UNKNOWN OUTPUTS
  // Sampled on every falling core_clk edge once the resets have acted, through
  // the reset and for RUN_CYCLES after its release.
  int    unknown_cycles[string];
  string kind_of[string];
  real   first_seen[string];
  int    checked_cycles = 0;

  function automatic void note(string kind, string name, bit unknown);
    if (!kind_of.exists(name)) begin
      kind_of[name] = kind;
      unknown_cycles[name] = 0;
    end
    if (unknown) begin
      if (unknown_cycles[name] == 0) begin
        first_seen[name] = $realtime;
      end
      unknown_cycles[name]++;
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_cycle >= 8) begin
      checked_cycles++;
      note("control", "s_axi_awready", $isunknown(s_axi_awready));
      note("control", "s_axi_wready", $isunknown(s_axi_wready));
      note("control", "s_axi_bvalid", $isunknown(s_axi_bvalid));
      note("control", "s_axi_arready", $isunknown(s_axi_arready));
      note("control", "s_axi_rvalid", $isunknown(s_axi_rvalid));
      note("control", "mc_lane_status", $isunknown(mc_lane_status));
      `LANE_CHECKS(0)
      `LANE_CHECKS(1)
      `LANE_CHECKS(2)
      `LANE_CHECKS(3)
      `LANE_CHECKS(4)
      `LANE_CHECKS(5)
      `LANE_CHECKS(6)
      `LANE_CHECKS(7)
      note("data", "s_axi_bresp", $isunknown(s_axi_bresp));
      note("data", "s_axi_rdata", $isunknown(s_axi_rdata));
      note("data", "s_axi_rresp", $isunknown(s_axi_rresp));
      note("data", "scan_out", $isunknown(scan_out));
    end
  end

  // SEQUENCE
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n    = 1'b1;
    s_axi_aresetn = 1'b1;
    {rx_rst_n7, rx_rst_n6, rx_rst_n5, rx_rst_n4, rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0} = '1;
    repeat (RUN_CYCLES) @(posedge core_clk);
    foreach (kind_of[name]) begin
      if (unknown_cycles[name] > 0) begin
        $display("UNKNOWN_OUTPUT %s %s %0d %0.3f", kind_of[name], name, unknown_cycles[name], first_seen[name]);
      end
    end
    $display("CHECKED_OUTPUTS %0d %0d", kind_of.num(), checked_cycles);
    $display("FOUR_STATE_DONE");
    $finish;
  end

endmodule

`timescale 1ns/1ps

module cdr_lane_reset_tb;
  import kabru_pkg::*;

  localparam int RESET_CYCLES = 32;
  localparam int STEP_CYCLES  = 64;
  localparam int RUN_CYCLES   = 3000;

  // RESET ORDERS
  // Each order has its own lane, powered up from unknown, and the lanes run
  // side by side. Steps count core_clk cycles from power-up.
  localparam int ORDERS = 4;
  localparam string ORDER_NAME[ORDERS] = '{"together", "core_first", "rx_first", "rx_clock_late"};
  localparam int RX_START[ORDERS]      = '{0, 0, 0, RESET_CYCLES + STEP_CYCLES};
  localparam int CORE_RELEASE[ORDERS]  = '{RESET_CYCLES, RESET_CYCLES, RESET_CYCLES + STEP_CYCLES, RESET_CYCLES};
  localparam int RX_RELEASE[ORDERS]    = '{RESET_CYCLES, RESET_CYCLES + STEP_CYCLES, RESET_CYCLES,
                                           RESET_CYCLES + 3 * STEP_CYCLES / 2};

  // CLOCKS
  logic core_clk = 1'b0;
  logic rx_clk   = 1'b0;
  logic scan_clk = 1'b0;

  always #0.44445 core_clk = ~core_clk;
  always #0.5015 rx_clk = ~rx_clk;

  // INPUTS
  // Every input holds a known value from time zero; the AFE words change
  // every rx_clk cycle.
  logic                     test_mode    = 1'b0;
  logic                     scan_en      = 1'b0;
  logic                     scan_in      = 1'b0;
  logic [63:0]              afe_data     = '0;
  logic [31:0]              afe_err      = '0;
  logic [31:0]              afe_mon      = '0;
  logic                     reg_req      = 1'b0;
  logic                     reg_we       = 1'b0;
  logic [5:0]               reg_addr     = '0;
  logic [31:0]              reg_wdata    = '0;
  logic                     frame_strobe = 1'b0;
  logic [3:0]               frame_index  = '0;
  logic                     freeze       = 1'b0;
  logic                     hist_ready   = 1'b1;

  always @(posedge rx_clk) begin
    afe_data <= {$urandom, $urandom};
    afe_err  <= $urandom;
    afe_mon  <= $urandom;
  end

  // Frame strobes every 64 core cycles
  int core_cycle = 0;
  always @(posedge core_clk) begin
    core_cycle   <= core_cycle + 1;
    frame_strobe <= core_cycle % 64 == 63;
    if (frame_strobe) begin
      frame_index <= frame_index + 1;
    end
  end

  // UNKNOWN OUTPUTS
  // Sampled on every falling core_clk edge once the resets have acted, through
  // the reset and for RUN_CYCLES after its release. The core_clk outputs are
  // judged from the start of every order, the AFE outputs once rx_clk has run.
  // Names carry their order, except in the order that releases both resets
  // together, whose bare names earlier logs and the bad-input case use.
  int    unknown_cycles[string];
  string kind_of[string];
  real   first_seen[string];
  int    failed_outputs[string];
  int    checked_cycles = 0;

  function automatic void note(int order, string kind, string output_name, bit unknown);
    string name = order == 0 ? output_name : {ORDER_NAME[order], ".", output_name};
    if (!kind_of.exists(name)) begin
      kind_of[name] = kind;
      unknown_cycles[name] = 0;
    end
    if (unknown) begin
      if (unknown_cycles[name] == 0) begin
        first_seen[name] = $realtime;
        if (kind == "control") begin
          failed_outputs[ORDER_NAME[order]]++;
        end
      end
      unknown_cycles[name]++;
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_cycle >= 8) begin
      checked_cycles++;
    end
  end

  // LANES
  for (genvar order = 0; order < ORDERS; order++) begin : lane
    logic                     core_rst_n = 1'b0;
    logic                     rx_rst_n   = 1'b0;
    logic                     rx_running = RX_START[order] == 0;
    logic                     lane_rx_clk;
    int                       rx_cycle   = 0;   // core_clk cycles since rx_clk started

    logic [7:0]               afe_pi_code;
    logic [6*DFE_TAPS-1:0]    afe_dfe;
    logic [3:0]               afe_ctle;
    logic [20:0]              afe_thresh;
    logic [6:0]               afe_elevel;
    logic [5:0]               afe_mon_offset;
    logic                     reg_ack;
    logic [31:0]              reg_rdata;
    logic                     reg_err;
    logic                     hist_valid;
    logic [7:0]               hist_bin;
    logic [15:0]              hist_hits;
    logic [15:0]              hist_samples;
    logic [3:0]               hist_frame;
    logic [2:0]               lane_status;
    logic                     scan_out;

    // The clock is let through from a falling edge, so its first pulse is whole
    assign lane_rx_clk = rx_clk & rx_running;

    cdr_lane dut (
      .rx_clk (lane_rx_clk),
      .*
    );

    // STEPS
    initial begin
      fork
        begin
          repeat (CORE_RELEASE[order]) @(posedge core_clk);
          core_rst_n = 1'b1;
        end
        begin
          repeat (RX_RELEASE[order]) @(posedge core_clk);
          rx_rst_n = 1'b1;
        end
        if (!rx_running) begin
          repeat (RX_START[order]) @(posedge core_clk);
          @(negedge rx_clk);
          rx_running = 1'b1;
        end
      join
    end

    always @(posedge core_clk) begin
      if (rx_running) begin
        rx_cycle <= rx_cycle + 1;
      end
    end

    // CHECKS
    always @(negedge core_clk) begin
      if (core_cycle >= 8) begin
        note(order, "control", "reg_ack", $isunknown(reg_ack));
        note(order, "control", "reg_err", $isunknown(reg_err));
        note(order, "control", "hist_valid", $isunknown(hist_valid));
        note(order, "control", "lane_status", $isunknown(lane_status));
        note(order, "data", "reg_rdata", $isunknown(reg_rdata));
        note(order, "data", "hist_bin", $isunknown(hist_bin));
        note(order, "data", "hist_hits", $isunknown(hist_hits));
        note(order, "data", "hist_samples", $isunknown(hist_samples));
        note(order, "data", "hist_frame", $isunknown(hist_frame));
        note(order, "data", "scan_out", $isunknown(scan_out));
      end
      if (rx_cycle >= 8) begin
        note(order, "control", "afe_pi_code", $isunknown(afe_pi_code));
        note(order, "control", "afe_dfe", $isunknown(afe_dfe));
        note(order, "control", "afe_ctle", $isunknown(afe_ctle));
        note(order, "control", "afe_thresh", $isunknown(afe_thresh));
        note(order, "control", "afe_elevel", $isunknown(afe_elevel));
        note(order, "control", "afe_mon_offset", $isunknown(afe_mon_offset));
      end
    end
  end

  // SEQUENCE
  initial begin
    repeat (RESET_CYCLES + RUN_CYCLES) @(posedge core_clk);
    foreach (kind_of[name]) begin
      if (unknown_cycles[name] > 0) begin
        $display("UNKNOWN_OUTPUT %s %s %0d %0.3f", kind_of[name], name, unknown_cycles[name], first_seen[name]);
      end
    end
    for (int order = 0; order < ORDERS; order++) begin
      $display("RESET_ORDER %s core %0d rx %0d rx_clk %0d: %s", ORDER_NAME[order], CORE_RELEASE[order],
               RX_RELEASE[order], RX_START[order], failed_outputs.exists(ORDER_NAME[order]) ?
               $sformatf("FAIL, %0d control output(s) unknown", failed_outputs[ORDER_NAME[order]]) : "PASS");
    end
    $display("CHECKED_OUTPUTS %0d %0d", kind_of.num(), checked_cycles);
    $display("FOUR_STATE_DONE");
    $finish;
  end

endmodule

`timescale 1ns/1ps

module cdr_lane_reset_tb;
  import kabru_pkg::*;

  localparam int RESET_CYCLES = 32;
  localparam int RUN_CYCLES   = 3000;

  // CLOCKS
  logic core_clk = 1'b0;
  logic rx_clk   = 1'b0;
  logic scan_clk = 1'b0;

  always #0.44445 core_clk = ~core_clk;
  always #0.5015 rx_clk = ~rx_clk;

  // INPUTS
  // Every input holds a known value from time zero; the AFE words change
  // every rx_clk cycle.
  logic                     core_rst_n   = 1'b0;
  logic                     rx_rst_n     = 1'b0;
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

  // OUTPUTS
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

  cdr_lane dut (.*);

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
      note("control", "reg_ack", $isunknown(reg_ack));
      note("control", "reg_err", $isunknown(reg_err));
      note("control", "hist_valid", $isunknown(hist_valid));
      note("control", "lane_status", $isunknown(lane_status));
      note("control", "afe_pi_code", $isunknown(afe_pi_code));
      note("control", "afe_dfe", $isunknown(afe_dfe));
      note("control", "afe_ctle", $isunknown(afe_ctle));
      note("control", "afe_thresh", $isunknown(afe_thresh));
      note("control", "afe_elevel", $isunknown(afe_elevel));
      note("control", "afe_mon_offset", $isunknown(afe_mon_offset));
      note("data", "reg_rdata", $isunknown(reg_rdata));
      note("data", "hist_bin", $isunknown(hist_bin));
      note("data", "hist_hits", $isunknown(hist_hits));
      note("data", "hist_samples", $isunknown(hist_samples));
      note("data", "hist_frame", $isunknown(hist_frame));
      note("data", "scan_out", $isunknown(scan_out));
    end
  end

  // SEQUENCE
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n = 1'b1;
    rx_rst_n   = 1'b1;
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

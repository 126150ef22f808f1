// Lane register slave on the request/acknowledge bus, answering two core cycles after each request.
module lane_regs #(
  parameter int DFE_TAPS = kabru_pkg::DFE_TAPS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // register bus
  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [5:0]            reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,
  output logic                  reg_err,

  // settings
  output logic                  adapt_en,
  output logic                  sweep_en,
  output logic [4:0]            kp,               // 0 to 16
  output logic [4:0]            ki,               // 0 to 16
  output logic [11:0]           lock_thresh,
  output logic [3:0]            dfe_step,         // 0 to 10
  output logic [3:0]            ctle_step,
  output logic [3:0]            thresh_step,
  output logic [3:0]            elevel_step,
  output logic [15:0]           step_words,
  output logic [9:0]            period,           // 16 or more
  output logic [7:0]            settle,           // 32 or more
  output logic [3:0]            dwell,            // 1 or more
  output logic [5:0]            offset_setting,

  // weights
  input  logic [6*DFE_TAPS-1:0] dfe_weight,
  input  logic [3:0]            ctle_weight,
  input  logic [20:0]           thresh_weight,
  input  logic [6:0]            elevel_weight,
  output logic [DFE_TAPS-1:0]   dfe_write,
  output logic                  ctle_write,
  output logic [2:0]            thresh_write,
  output logic                  elevel_write,
  output logic [6:0]            write_value,

  // status
  input  logic                  word_valid,
  input  logic                  word_frame_start,
  input  logic                  aligned,
  input  logic                  rx_active,
  input  logic                  eb_reset,
  input  logic                  locked,
  input  logic                  overflow,
  input  logic                  missed_frame,
  input  logic                  adapt_done,
  input  logic [2:0]            seq_state,
  input  logic                  handshake_busy,
  input  logic [5:0]            mon_offset,
  input  logic [31:0]           sweeps
);

  localparam logic [5:0] CTRL        = 6'h00;
  localparam logic [5:0] CDR_CFG     = 6'h01;
  localparam logic [5:0] LOCK_CFG    = 6'h02;
  localparam logic [5:0] LMS_STEP    = 6'h03;
  localparam logic [5:0] SEQ_CFG     = 6'h04;
  localparam logic [5:0] STATS_CFG   = 6'h05;
  localparam logic [5:0] MON_OFFSET  = 6'h06;
  localparam logic [5:0] ELEVEL      = 6'h10;
  localparam logic [5:0] CTLE        = 6'h11;
  localparam logic [5:0] THRESH0     = 6'h12;
  localparam logic [5:0] THRESH2     = 6'h14;
  localparam logic [5:0] DFE1        = 6'h18;
  localparam logic [5:0] STATUS      = 6'h20;
  localparam logic [5:0] RX_STATUS   = 6'h21;
  localparam logic [5:0] ERRORS      = 6'h22;
  localparam logic [5:0] WORDS       = 6'h23;
  localparam logic [5:0] SWEEPS      = 6'h24;
  localparam logic [5:0] FRAME_WORDS = 6'h25;

  // REQUEST REGISTER
  logic        request;
  logic        write;
  logic [5:0]  address;
  logic [27:0] wdata;                 // no register field lies above bit 27
  logic        request_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      request <= 1'b0;
    else
      request <= reg_req;
  end

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (reg_req),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    write <= reg_we;
    address <= reg_addr;
    wdata <= reg_wdata[27:0];
  end

  // DECODE
  logic       is_dfe;
  logic [2:0] dfe_tap;              // tap j - 1
  logic       read_only;
  logic       defined;
  logic       rx_unavailable;
  logic       refused;
  logic       write_accepted;

  assign is_dfe = address[5:3] == DFE1[5:3];
  assign dfe_tap = address[2:0];
  assign rx_unavailable = !rx_active | eb_reset;

  always_comb begin
    read_only = 1'b0;
    case (address)
      CTRL, CDR_CFG, LOCK_CFG, LMS_STEP, SEQ_CFG, STATS_CFG, MON_OFFSET,
      ELEVEL, CTLE, THRESH0, THRESH0 + 6'd1, THRESH2, ERRORS:
        defined = 1'b1;
      STATUS, WORDS, SWEEPS, FRAME_WORDS: begin
        defined = 1'b1;
        read_only = 1'b1;
      end
      RX_STATUS: begin
        defined = !rx_unavailable;
        read_only = 1'b1;
      end
      default:
        defined = is_dfe && 32'(dfe_tap) < DFE_TAPS;
    endcase
  end

  assign refused = !defined | (write & read_only);
  assign write_accepted = request & write & !refused;

  // SETTINGS
  logic [1:0]  ctrl;
  logic [4:0]  kp_field;
  logic [4:0]  ki_field;
  logic [15:0] step_field;
  logic [9:0]  period_field;
  logic [7:0]  settle_field;
  logic [3:0]  dwell_field;
  logic        settings_clk;

  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (!rst_n | write_accepted),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!rst_n) begin
      ctrl <= '0;
      kp_field <= 5'd12;
      ki_field <= 5'd6;
      lock_thresh <= 12'h100;
      step_field <= 16'h2222;
      step_words <= 16'h1000;
      period_field <= 10'h40;
      settle_field <= 8'h20;
      dwell_field <= 4'h1;
      offset_setting <= '0;
    end else if (write_accepted) begin
      case (address)
        CTRL:
          ctrl <= wdata[1:0];
        CDR_CFG: begin
          kp_field <= wdata[4:0];
          ki_field <= wdata[12:8];
        end
        LOCK_CFG:
          lock_thresh <= wdata[11:0];
        LMS_STEP:
          step_field <= wdata[15:0];
        SEQ_CFG:
          step_words <= wdata[15:0];
        STATS_CFG: begin
          period_field <= wdata[9:0];
          settle_field <= wdata[23:16];
          dwell_field <= wdata[27:24];
        end
        MON_OFFSET:
          offset_setting <= wdata[5:0];
        default: ;
      endcase
    end
  end

  function automatic logic [3:0] step_limit(input logic [3:0] field);
    return field > 4'd10 ? 4'd10 : field;
  endfunction

  assign adapt_en = ctrl[0];
  assign sweep_en = ctrl[1];
  assign kp = kp_field > 5'd16 ? 5'd16 : kp_field;
  assign ki = ki_field > 5'd16 ? 5'd16 : ki_field;
  assign dfe_step = step_limit(step_field[3:0]);
  assign ctle_step = step_limit(step_field[7:4]);
  assign thresh_step = step_limit(step_field[11:8]);
  assign elevel_step = step_limit(step_field[15:12]);
  assign period = period_field < 10'd16 ? 10'd16 : period_field;
  assign settle = settle_field < 8'd32 ? 8'd32 : settle_field;
  assign dwell = dwell_field == 4'd0 ? 4'd1 : dwell_field;

  // WEIGHT WRITES
  always_comb begin
    dfe_write = '0;
    for (int j = 0; j < DFE_TAPS; j++)
      dfe_write[j] = write_accepted && is_dfe && dfe_tap == 3'(j);
    ctle_write = write_accepted && address == CTLE;
    elevel_write = write_accepted && address == ELEVEL;
    for (int m = 0; m < 3; m++)
      thresh_write[m] = write_accepted && address == THRESH0 + 6'(m);
  end

  assign write_value = wdata[6:0];

  // ERRORS
  logic overflow_seen;
  logic missed_frame_seen;
  logic clear_errors;

  assign clear_errors = write_accepted && address == ERRORS;

  // A new event wins over a clear in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_seen <= 1'b0;
      missed_frame_seen <= 1'b0;
    end else begin
      overflow_seen <= overflow | (overflow_seen & !(clear_errors & wdata[0]));
      missed_frame_seen <= missed_frame | (missed_frame_seen & !(clear_errors & wdata[1]));
    end
  end

  // WORD COUNTERS
  // Word events are registered first, so the counters start from flops.
  logic        word_seen;
  logic        frame_start_seen;
  logic        aligned_seen;
  logic [31:0] words;
  logic [31:0] frame_count;
  logic [31:0] frame_words;
  logic        frame_counting;
  logic        frame_done;
  logic        frame_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_seen <= 1'b0;
      frame_start_seen <= 1'b0;
      aligned_seen <= 1'b0;
    end else begin
      word_seen <= word_valid;
      frame_start_seen <= word_valid & word_frame_start;
      aligned_seen <= aligned;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      words <= '0;
    else if (word_seen)
      words <= words + 32'd1;
  end

  // The count starts at a frame-start word and is kept at the next one, while aligned throughout.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_counting <= 1'b0;
      frame_count <= '0;
    end else if (!aligned_seen) begin
      frame_counting <= 1'b0;
    end else if (frame_start_seen) begin
      frame_counting <= 1'b1;
      frame_count <= 32'd1;
    end else if (word_seen) begin
      frame_count <= frame_count + 32'd1;
    end
  end

  assign frame_done = aligned_seen & frame_start_seen & frame_counting;

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (!rst_n | frame_done),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (!rst_n)
      frame_words <= '0;
    else if (frame_done)
      frame_words <= frame_count;
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (address)
      CTRL:        read_value = {30'd0, ctrl};
      CDR_CFG:     read_value = {19'd0, ki_field, 3'd0, kp_field};
      LOCK_CFG:    read_value = {20'd0, lock_thresh};
      LMS_STEP:    read_value = {16'd0, step_field};
      SEQ_CFG:     read_value = {16'd0, step_words};
      STATS_CFG:   read_value = {4'd0, dwell_field, settle_field, 6'd0, period_field};
      MON_OFFSET:  read_value = {26'd0, mon_offset};
      ELEVEL:      read_value = {25'd0, elevel_weight};
      CTLE:        read_value = {28'd0, ctle_weight};
      STATUS:      read_value = {24'd0, handshake_busy, seq_state, adapt_done, eb_reset, rx_active, aligned};
      RX_STATUS:   read_value = {31'd0, locked};
      ERRORS:      read_value = {30'd0, missed_frame_seen, overflow_seen};
      WORDS:       read_value = words;
      SWEEPS:      read_value = sweeps;
      FRAME_WORDS: read_value = frame_words;
      default: ;
    endcase
    for (int m = 0; m < 3; m++)
      if (address == THRESH0 + 6'(m))
        read_value = 32'(signed'(thresh_weight[7*m +: 7]));
    for (int j = 0; j < DFE_TAPS; j++)
      if (is_dfe && dfe_tap == 3'(j))
        read_value = 32'(signed'(dfe_weight[6*j +: 6]));
  end

  // RESPONSE
  // The response flops change only in the cycle of a request and the cycle after it,
  // when they return to zero, so their gate is open for those two cycles alone.
  logic response_clk;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (!rst_n | request | reg_ack),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= request;
      reg_err <= request & refused;
      reg_rdata <= (request && !write && !refused) ? read_value : '0;
    end
  end

endmodule

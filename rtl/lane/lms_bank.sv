// Sign-sign LMS correlations and integrators of the AFE weights.
module lms_bank #(
  parameter int DFE_TAPS = kabru_pkg::DFE_TAPS
) (
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // presented words
  input  logic                  word_valid,
  input  logic [127:0]          word_data,        // {mon, err, data}
  input  logic [3:0]            word_index,
  input  logic                  stats_blank,      // level statistics skip this word

  // adaptation control, taken with each presented word
  input  logic                  freeze,
  input  logic                  level_enable,     // thresholds and error-slicer level
  input  logic                  ctle_enable,
  input  logic                  dfe_enable,
  input  logic [3:0]            dfe_step,
  input  logic [3:0]            ctle_step,
  input  logic [3:0]            thresh_step,
  input  logic [3:0]            elevel_step,

  // weight register writes
  input  logic [DFE_TAPS-1:0]   dfe_write,
  input  logic                  ctle_write,
  input  logic [2:0]            thresh_write,
  input  logic                  elevel_write,
  input  logic [6:0]            write_value,

  output logic [6*DFE_TAPS-1:0] dfe_weight,
  output logic [3:0]            ctle_weight,
  output logic [20:0]           thresh_weight,
  output logic [6:0]            elevel_weight,

  // level statistics copy
  output logic                  stats_valid,
  output logic [63:0]           stats_data,
  output logic [31:0]           stats_mon,
  output logic [3:0]            stats_index
);

  localparam int HISTORY = DFE_TAPS;   // previous-word symbols used by the taps and the CTLE
  localparam int CORRELATIONS = DFE_TAPS + 5;

  // CLOCK GATE
  logic       gated_clk;
  logic       gate_enable;
  logic [3:0] valid_stage;
  logic       any_write;

  assign any_write = |dfe_write | ctle_write | |thresh_write | elevel_write;
  assign gate_enable = !rst_n | word_valid | |valid_stage | any_write;

  clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // WORD COPIES
  // Two copies of the read word keep the fanout of each bit to one group of trees.
  logic [63:0]        data;
  logic [31:0]        err;
  logic [HISTORY-1:0] history;         // signs of the last symbols of the previous word

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      valid_stage[0] <= 1'b0;
      stats_valid <= 1'b0;
    end else begin
      valid_stage[0] <= word_valid;
      stats_valid <= word_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    data <= word_data[63:0];
    err <= word_data[95:64];
    stats_index <= word_index;
  end

  // The statistics copy loads only the words that level statistics count.
  logic stats_clk;

  clock_gate u_stats_gate (
    .clk         (core_clk),
    .enable      (word_valid & !stats_blank),
    .test_enable (scan_en),
    .gated_clk   (stats_clk)
  );

  always_ff @(posedge stats_clk) begin
    stats_data <= word_data[63:0];
    stats_mon <= word_data[127:96];
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      history <= '0;
    else if (valid_stage[0])
      for (int i = 0; i < HISTORY; i++)
        history[i] <= data[2*(32-HISTORY+i)+1];
  end

  // TERMS
  // sign_ext[k + HISTORY] is the sign of symbol k, for k from -HISTORY to 31.
  logic [HISTORY+31:0] sign_ext;
  logic [31:0]         plus  [CORRELATIONS];
  logic [31:0]         minus [CORRELATIONS];

  always_comb begin
    sign_ext[HISTORY-1:0] = history;
    for (int k = 0; k < 32; k++)
      sign_ext[HISTORY+k] = data[2*k+1];

    for (int c = 0; c < CORRELATIONS; c++) begin
      plus[c] = '0;
      minus[c] = '0;
    end

    for (int k = 0; k < 32; k++) begin
      // dfe taps
      for (int j = 1; j <= DFE_TAPS; j++)
        plus[j-1][k] = err[k] ~^ sign_ext[HISTORY+k-j];

      // ctle boost
      plus[DFE_TAPS][k] = (sign_ext[HISTORY+k] ^ sign_ext[HISTORY+k-1]) & (err[k] ^ sign_ext[HISTORY+k]);
      minus[DFE_TAPS][k] = (sign_ext[HISTORY+k] ^ sign_ext[HISTORY+k-1]) & (err[k] ~^ sign_ext[HISTORY+k]);

      // thresholds
      for (int m = 0; m < 3; m++) begin
        plus[DFE_TAPS+1+m][k] = data[2*k +: 2] == 2'(m + 1);
        minus[DFE_TAPS+1+m][k] = data[2*k +: 2] == 2'(m);
      end

      // error-slicer level
      plus[DFE_TAPS+4][k] = err[k] ~^ sign_ext[HISTORY+k];
    end
  end

  // STEPS
  // Local copies of the step shifts drive the wide shifters from nearby flops.
  logic [3:0] step_held [4];           // dfe, ctle, thresholds, error-slicer level

  always_ff @(posedge gated_clk) begin
    step_held[0] <= dfe_step;
    step_held[1] <= ctle_step;
    step_held[2] <= thresh_step;
    step_held[3] <= elevel_step;
  end

  // INTEGRATOR CONTROL
  // Freeze and the sequencer's enables are taken when the word is presented and travel with it.
  logic [2:0] enable_stage [3];        // {dfe, ctle, level} per pipeline stage
  logic [3:0] group_take;              // dfe, ctle, thresholds, error-slicer level

  always_ff @(posedge gated_clk) begin
    enable_stage[0] <= {dfe_enable, ctle_enable, level_enable} & {3{!freeze}};
    enable_stage[1] <= enable_stage[0];
    enable_stage[2] <= enable_stage[1];
  end

  assign group_take[0] = valid_stage[2] & enable_stage[2][2];
  assign group_take[1] = valid_stage[2] & enable_stage[2][1];
  assign group_take[2] = valid_stage[2] & enable_stage[2][0];
  assign group_take[3] = valid_stage[2] & enable_stage[2][0];

  // CORRELATION TREES
  logic signed [16:0] delta [CORRELATIONS];

  for (genvar c = 0; c < CORRELATIONS; c++) begin : g_tree
    localparam bit TWO_VALUED = !(c == DFE_TAPS || (c > DFE_TAPS && c < DFE_TAPS + 4));
    localparam int GROUP = c < DFE_TAPS ? 0 : c == DFE_TAPS ? 1 : c < DFE_TAPS + 4 ? 2 : 3;

    lms_correlator #(
      .TWO_VALUED (TWO_VALUED)
    ) u_correlator (
      .clk    (gated_clk),
      .plus   (plus[c]),
      .minus  (minus[c]),
      .step   (step_held[GROUP]),
      .enable (group_take[GROUP]),
      .delta  (delta[c])
    );
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      valid_stage[3:1] <= '0;
    else
      valid_stage[3:1] <= valid_stage[2:0];
  end

  // INTEGRATOR GATES
  // A correlator's delta is nonzero only in the cycle after its group takes a word, so an
  // integrator's gate opens for that cycle, for a weight write and during reset.
  logic [3:0] take_last;
  logic [3:0] group_write;
  logic [3:0] integrator_clk;

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      take_last <= '0;
    else
      take_last <= group_take;
  end

  assign group_write[0] = |dfe_write;
  assign group_write[1] = ctle_write;
  assign group_write[2] = |thresh_write;
  assign group_write[3] = elevel_write;

  for (genvar g = 0; g < 4; g++) begin : g_integrator_gate
    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (!rst_n | group_write[g] | take_last[g]),
      .test_enable (scan_en),
      .gated_clk   (integrator_clk[g])
    );
  end

  // INTEGRATORS
  for (genvar j = 0; j < DFE_TAPS; j++) begin : g_dfe
    lms_integrator #(
      .WEIGHT_BITS   (6),
      .SIGNED_WEIGHT (1'b1),
      .RESET_WEIGHT  (0)
    ) u_integrator (
      .clk         (integrator_clk[0]),
      .rst_n       (rst_n),
      .delta       (delta[j]),
      .write       (dfe_write[j]),
      .write_value (write_value[5:0]),
      .weight      (dfe_weight[6*j +: 6])
    );
  end

  lms_integrator #(
    .WEIGHT_BITS   (4),
    .SIGNED_WEIGHT (1'b0),
    .RESET_WEIGHT  (0)
  ) u_ctle (
    .clk         (integrator_clk[1]),
    .rst_n       (rst_n),
    .delta       (delta[DFE_TAPS]),
    .write       (ctle_write),
    .write_value (write_value[3:0]),
    .weight      (ctle_weight)
  );

  for (genvar m = 0; m < 3; m++) begin : g_thresh
    lms_integrator #(
      .WEIGHT_BITS   (7),
      .SIGNED_WEIGHT (1'b1),
      .RESET_WEIGHT  (27 * (m - 1))
    ) u_integrator (
      .clk         (integrator_clk[2]),
      .rst_n       (rst_n),
      .delta       (delta[DFE_TAPS+1+m]),
      .write       (thresh_write[m]),
      .write_value (write_value),
      .weight      (thresh_weight[7*m +: 7])
    );
  end

  lms_integrator #(
    .WEIGHT_BITS   (7),
    .SIGNED_WEIGHT (1'b0),
    .RESET_WEIGHT  (40)
  ) u_elevel (
    .clk         (integrator_clk[3]),
    .rst_n       (rst_n),
    .delta       (delta[DFE_TAPS+4]),
    .write       (elevel_write),
    .write_value (write_value),
    .weight      (elevel_weight)
  );

endmodule

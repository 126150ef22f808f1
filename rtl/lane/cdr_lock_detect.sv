// CDR lock detector over windows of 64 phase-detector sums.
module cdr_lock_detect (
  input  logic              clk,
  input  logic              rst_n,
  input  logic signed [6:0] pd_sum,
  input  logic              pd_valid,
  input  logic [11:0]       held_lock_thresh,
  input  logic              rx_load,
  output logic              locked
);

  localparam logic [11:0] THRESH_RESET = 12'h100;
  localparam logic [2:0]  GOOD_WINDOWS = 3'd4;

  // THRESHOLD
  logic [11:0] thresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      thresh <= THRESH_RESET;
    end else if (rx_load) begin
      thresh <= held_lock_thresh;
    end
  end

  // WINDOW SUM
  // 64 sums of at most 32 in magnitude fit 13 bits
  logic [5:0]         word_count;
  logic signed [12:0] window_acc;
  logic signed [12:0] window_total;
  logic               window_end;

  assign window_total = window_acc + 13'(pd_sum);
  assign window_end   = pd_valid && word_count == 6'd63;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= '0;
      window_acc <= '0;
    end else if (pd_valid) begin
      word_count <= word_count + 6'd1;
      window_acc <= window_end ? '0 : window_total;
    end
  end

  // JUDGEMENT
  logic [12:0] magnitude;
  logic        window_good;
  logic        window_bad;
  logic [2:0]  good_count;

  assign magnitude   = window_total[12] ? 13'(-window_total) : 13'(window_total);
  assign window_good = magnitude <= {1'b0, thresh};
  assign window_bad  = magnitude > {thresh, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      good_count <= '0;
      locked     <= 1'b0;
    end else if (window_end) begin
      if (!window_good) begin
        good_count <= '0;
      end else if (good_count != GOOD_WINDOWS) begin
        good_count <= good_count + 3'd1;
      end
      if (window_good && good_count == GOOD_WINDOWS - 3'd1) begin
        locked <= 1'b1;
      end else if (window_bad) begin
        locked <= 1'b0;
      end
    end
  end

endmodule

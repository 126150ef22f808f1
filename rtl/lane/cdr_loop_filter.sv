// Second-order CDR loop filter and phase accumulator.
module cdr_loop_filter
  import kabru_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic signed [6:0]   pd_sum,
  input  logic [4:0]          held_kp,
  input  logic [4:0]          held_ki,
  input  logic                rx_load,
  output logic [PI_BITS-1:0]  pi_code_next
);

  localparam int ACC_BITS = 24;
  localparam logic [4:0] KP_RESET  = 5'd12;
  localparam logic [4:0] KI_RESET  = 5'd6;
  localparam logic [4:0] GAIN_MAX  = 5'd16;

  typedef logic signed [ACC_BITS-1:0] acc_t;

  // GAINS
  logic [4:0] kp;
  logic [4:0] ki;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kp <= KP_RESET;
      ki <= KI_RESET;
    end else if (rx_load) begin
      kp <= (held_kp > GAIN_MAX) ? GAIN_MAX : held_kp;
      ki <= (held_ki > GAIN_MAX) ? GAIN_MAX : held_ki;
    end
  end

  // FILTER
  acc_t                     sum_wide;
  acc_t                     freq_step;
  acc_t                     proportional_next;
  logic signed [ACC_BITS:0] freq_total;
  acc_t                     freq_next;
  acc_t                     freq;
  acc_t                     proportional;

  assign sum_wide          = ACC_BITS'(pd_sum);
  assign freq_step         = sum_wide <<< ki;
  assign proportional_next = sum_wide <<< kp;
  assign freq_total        = (ACC_BITS+1)'(freq) + (ACC_BITS+1)'(freq_step);

  always_comb begin
    if (freq_total[ACC_BITS] != freq_total[ACC_BITS-1]) begin
      freq_next = freq_total[ACC_BITS] ? {1'b1, {(ACC_BITS-1){1'b0}}} : {1'b0, {(ACC_BITS-1){1'b1}}};
    end else begin
      freq_next = freq_total[ACC_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freq         <= '0;
      proportional <= '0;
    end else begin
      freq         <= freq_next;
      proportional <= proportional_next;
    end
  end

  // PHASE
  acc_t phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + proportional + freq;
    end
  end

  assign pi_code_next = phase[ACC_BITS-1 -: PI_BITS];

endmodule

// Saturating sign-sign LMS integrator with ten fraction bits below its weight.
module lms_integrator #(
  parameter int WEIGHT_BITS   = 6,
  parameter bit SIGNED_WEIGHT = 1'b1,
  parameter int RESET_WEIGHT  = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic signed [16:0]     delta,         // 0 while the integrator holds
  input  logic                   write,
  input  logic [WEIGHT_BITS-1:0] write_value,
  output logic [WEIGHT_BITS-1:0] weight
);

  localparam int FRACTION_BITS = 10;
  localparam int ACC_BITS = WEIGHT_BITS + FRACTION_BITS;
  localparam int SUM_BITS = 19;

  localparam logic signed [SUM_BITS-1:0] ACC_MAX = SIGNED_WEIGHT ? SUM_BITS'((1 << (ACC_BITS - 1)) - 1)
                                                                 : SUM_BITS'((1 << ACC_BITS) - 1);
  localparam logic signed [SUM_BITS-1:0] ACC_MIN = SIGNED_WEIGHT ? SUM_BITS'(-(1 << (ACC_BITS - 1)))
                                                                 : '0;
  localparam logic [ACC_BITS-1:0] ACC_RESET = ACC_BITS'(RESET_WEIGHT * (1 << FRACTION_BITS));

  logic [ACC_BITS-1:0] acc;

  // SATURATING SUM
  logic signed [SUM_BITS-1:0] acc_wide;
  logic signed [SUM_BITS-1:0] sum;
  logic [ACC_BITS-1:0]        next_acc;

  always_comb begin
    if (SIGNED_WEIGHT)
      acc_wide = SUM_BITS'(signed'(acc));
    else
      acc_wide = SUM_BITS'(acc);
    sum = acc_wide + SUM_BITS'(delta);
    if (sum > ACC_MAX)
      next_acc = ACC_MAX[ACC_BITS-1:0];
    else if (sum < ACC_MIN)
      next_acc = ACC_MIN[ACC_BITS-1:0];
    else
      next_acc = sum[ACC_BITS-1:0];
  end

  // The step is zeroed ahead of the integrator when it holds, which keeps an enable
  // off the loop. A weight write wins over an update in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n)
      acc <= ACC_RESET;
    else if (write)
      acc <= {write_value, {FRACTION_BITS{1'b0}}};
    else
      acc <= next_acc;
  end

  assign weight = acc[ACC_BITS-1 -: WEIGHT_BITS];

endmodule

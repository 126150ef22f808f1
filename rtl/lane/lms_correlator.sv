// Pipelined 32-input correlation tree of one LMS integrator, scaled by its step.
module lms_correlator #(
  parameter bit TWO_VALUED = 1'b1   // every term is +1 or -1, minus is unused
) (
  input  logic               clk,
  input  logic [31:0]        plus,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        minus,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]         step,     // 0 to 10
  input  logic               enable,   // the integrator takes this word
  output logic signed [16:0] delta     // correlation << step, or 0
);

  function automatic logic [3:0] count_eight(input logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < 8; i++)
      total = total + 4'(bits[i]);
    return total;
  endfunction

  // PLUS COUNT
  logic [3:0] plus_group [4];
  logic [5:0] plus_total;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++)
      plus_group[g] <= count_eight(plus[8*g +: 8]);
  end

  assign plus_total = 6'(plus_group[0]) + 6'(plus_group[1]) + 6'(plus_group[2]) + 6'(plus_group[3]);

  if (TWO_VALUED) begin : g_two_valued
    // The correlation plus - (32 - plus) is always even, so half of it is kept and the
    // factor of two is a shift of the output wires.
    logic signed [5:0]  half;
    logic signed [15:0] half_delta;

    always_ff @(posedge clk) begin
      half <= 6'(plus_total - 6'd16);
      half_delta <= enable ? 16'(half) <<< step : '0;
    end

    assign delta = {half_delta, 1'b0};

  end else begin : g_three_valued
    logic [3:0]        minus_group [4];
    logic [5:0]        minus_total;
    logic signed [6:0] correlation;

    always_ff @(posedge clk) begin
      for (int g = 0; g < 4; g++)
        minus_group[g] <= count_eight(minus[8*g +: 8]);
    end

    assign minus_total = 6'(minus_group[0]) + 6'(minus_group[1]) + 6'(minus_group[2]) + 6'(minus_group[3]);

    always_ff @(posedge clk) begin
      correlation <= 7'({1'b0, plus_total} - {1'b0, minus_total});
      delta <= enable ? 17'(correlation) <<< step : '0;
    end
  end

endmodule

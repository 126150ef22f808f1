// Sign-sign Mueller-Muller phase detector over one AFE word.
module cdr_phase_detector
  import kabru_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2*SYMBOLS-1:0] rx_data,   // only the sign bits are used
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [SYMBOLS-1:0]   rx_err,
  output logic signed [6:0]    pd_sum,    // s, -32 to +32
  output logic                 pd_valid   // pd_sum comes from a word captured after reset
);

  localparam int W = 7;

  typedef logic [W-1:0] count_t;

  function automatic count_t csa_sum(count_t a, count_t b, count_t c);
    return a ^ b ^ c;
  endfunction

  function automatic count_t csa_carry(count_t a, count_t b, count_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // SYMBOL SIGNS
  logic [SYMBOLS-1:0] data_sign;
  logic               last_data_sign;
  logic               last_err;

  for (genvar k = 0; k < SYMBOLS; k++) begin : g_sign
    assign data_sign[k] = rx_data[2*k+1];
  end

  // TERMS
  // z[k]/2 is +1 (up), -1 (down) or 0; each product is +1 when its signs agree
  logic [SYMBOLS-1:0] up_next;
  logic [SYMBOLS-1:0] down_next;
  logic [SYMBOLS-1:0] up;
  logic [SYMBOLS-1:0] down;

  for (genvar k = 0; k < SYMBOLS; k++) begin : g_term
    logic earlier_sign;
    logic earlier_err;
    logic error_by_data;
    logic data_by_error;

    if (k == 0) begin : g_first
      assign earlier_sign = last_data_sign;
      assign earlier_err  = last_err;
    end else begin : g_rest
      assign earlier_sign = data_sign[k-1];
      assign earlier_err  = rx_err[k-1];
    end

    assign error_by_data = ~(rx_err[k] ^ earlier_sign);
    assign data_by_error = ~(earlier_err ^ data_sign[k]);
    assign up_next[k]    = error_by_data & ~data_by_error;
    assign down_next[k]  = ~error_by_data & data_by_error;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up             <= '0;
      down           <= '0;
      last_data_sign <= 1'b0;
      last_err       <= 1'b0;
    end else begin
      up             <= up_next;
      down           <= down_next;
      last_data_sign <= data_sign[SYMBOLS-1];
      last_err       <= rx_err[SYMBOLS-1];
    end
  end

  // SUM
  // s + 32 is the number of ones in {up, ~down}: counts of four bits, then a
  // carry-save tree of six levels and one 7-bit adder
  logic [2*SYMBOLS-1:0] ones;
  count_t               nibble [16];
  count_t               level1 [11];
  count_t               level2 [8];
  count_t               level3 [6];
  count_t               level4 [4];
  count_t               level5 [3];
  count_t               level6 [2];
  count_t               total;

  assign ones = {up, ~down};

  for (genvar i = 0; i < 16; i++) begin : g_nibble
    assign nibble[i] = W'(ones[4*i]) + W'(ones[4*i+1]) + W'(ones[4*i+2]) + W'(ones[4*i+3]);
  end

  for (genvar i = 0; i < 5; i++) begin : g_level1
    assign level1[2*i]   = csa_sum(nibble[3*i], nibble[3*i+1], nibble[3*i+2]);
    assign level1[2*i+1] = csa_carry(nibble[3*i], nibble[3*i+1], nibble[3*i+2]);
  end
  assign level1[10] = nibble[15];

  for (genvar i = 0; i < 3; i++) begin : g_level2
    assign level2[2*i]   = csa_sum(level1[3*i], level1[3*i+1], level1[3*i+2]);
    assign level2[2*i+1] = csa_carry(level1[3*i], level1[3*i+1], level1[3*i+2]);
  end
  assign level2[6] = level1[9];
  assign level2[7] = level1[10];

  for (genvar i = 0; i < 2; i++) begin : g_level3
    assign level3[2*i]   = csa_sum(level2[3*i], level2[3*i+1], level2[3*i+2]);
    assign level3[2*i+1] = csa_carry(level2[3*i], level2[3*i+1], level2[3*i+2]);
  end
  assign level3[4] = level2[6];
  assign level3[5] = level2[7];

  for (genvar i = 0; i < 2; i++) begin : g_level4
    assign level4[2*i]   = csa_sum(level3[3*i], level3[3*i+1], level3[3*i+2]);
    assign level4[2*i+1] = csa_carry(level3[3*i], level3[3*i+1], level3[3*i+2]);
  end

  assign level5[0] = csa_sum(level4[0], level4[1], level4[2]);
  assign level5[1] = csa_carry(level4[0], level4[1], level4[2]);
  assign level5[2] = level4[3];

  assign level6[0] = csa_sum(level5[0], level5[1], level5[2]);
  assign level6[1] = csa_carry(level5[0], level5[1], level5[2]);

  assign total = level6[0] + level6[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pd_sum <= '0;
    end else begin
      pd_sum <= total - W'(SYMBOLS);
    end
  end

  // VALID
  // The capture, terms and sum registers hold real words from the first,
  // second and third edge after reset
  logic capture_valid;
  logic terms_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      terms_valid   <= 1'b0;
      pd_valid      <= 1'b0;
    end else begin
      capture_valid <= 1'b1;
      terms_valid   <= capture_valid;
      pd_valid      <= terms_valid;
    end
  end

endmodule

// Reset synchronizer: asserts at once, releases on the second clock edge.
module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic first_qn;
  logic reset_q;

  // FIRST STAGE
  // SETN clears the stored bit, so QN reads 0 while the pin reset is low
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (async_rst_n),
    .QN     (first_qn)
  );

  // SECOND STAGE
  // RESETN presets QN to 1, so reset_q is an active-high reset
  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (async_rst_n),
    .SETN   (1'b1),
    .QN     (reset_q)
  );

  assign rst_n = test_mode ? async_rst_n : ~reset_q;

endmodule

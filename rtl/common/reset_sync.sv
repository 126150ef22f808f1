// Reset synchronizer: asserts at once, releases on the second clock edge.
module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic first_qn;
  logic reset_q;
  logic synced_rst_n;
  logic test_mode_n;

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

  // TEST BYPASS
  // Built from kit cells, so synthesis cannot merge the select into the logic
  // that follows and case analysis on test_mode still blocks the raw reset
  INVx1_ASAP7_75t_R u_release_inv (
    .A (reset_q),
    .Y (synced_rst_n)
  );

  INVx1_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (synced_rst_n),
    .A2 (test_mode_n),
    .B1 (async_rst_n),
    .B2 (test_mode),
    .Y  (rst_n)
  );

endmodule

// Lockup latch between scan chain segments of different clock trees.
module lockup_latch (
  input  logic clk,
  input  logic d,
  output logic q
);

  // Transparent while clk is low, so the next segment samples the value
  // launched on the previous rising edge for a further half period
  DLLx1_ASAP7_75t_R u_latch (
    .CLK (clk),
    .D   (d),
    .Q   (q)
  );

endmodule

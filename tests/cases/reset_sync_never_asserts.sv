// Reset synchronizer whose output never asserts: no register behind it is reset.
module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  assign rst_n = 1'b1;

endmodule

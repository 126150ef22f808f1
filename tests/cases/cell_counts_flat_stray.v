module counts_top(clk, rst_n, a, y);
  input clk;
  input rst_n;
  input a;
  output y;
  wire w;
  wire v;
  wire n1;
  DFFASRHQNx1_ASAP7_75t_R \u_reset_sync.u_first (.CLK(clk), .D(rst_n), .RESETN(1'b1), .SETN(1'b1), .QN(w));
  DFFASRHQNx1_ASAP7_75t_R \q_reg (.CLK(clk), .D(n1), .RESETN(w), .SETN(1'b1), .QN(y));
  NAND2x1_ASAP7_75t_R _01_ (.A(a), .B(w), .Y(n1));
endmodule

module reset_sync(clk, d, q);
  input clk;
  input d;
  output q;
  DFFASRHQNx1_ASAP7_75t_R u_first (.CLK(clk), .D(d), .RESETN(1'b1), .SETN(1'b1), .QN(q));
endmodule

module counts_top(clk, rst_n, a, y);
  input clk;
  input rst_n;
  input a;
  output y;
  wire w;
  wire n1;
  reset_sync u_reset_sync (.clk(clk), .d(rst_n), .q(w));
  NAND2x1_ASAP7_75t_R _01_ (.A(a), .B(w), .Y(n1));
  DFFHQNx1_ASAP7_75t_R \q_reg (.CLK(clk), .D(n1), .QN(y));
endmodule

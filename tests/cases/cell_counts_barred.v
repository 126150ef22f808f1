module reset_sync(clk, d, q);
  input clk;
  input d;
  output q;
  DFFASRHQNx1_ASAP7_75t_R u_first (.CLK(clk), .D(d), .RESETN(1'b1), .SETN(1'b1), .QN(q));
endmodule

module datapath(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  NAND2x1_ASAP7_75t_SL _01_ (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL _02_ (.A(n1), .Y(n2));
  DFFHQx4_ASAP7_75t_R \q_reg (.CLK(clk), .D(n2), .Q(y));
endmodule

module counts_top(clk, rst_n, a, b, y, z);
  input clk;
  input rst_n;
  input a;
  input b;
  output y;
  output z;
  wire w;
  reset_sync u_reset_sync (.clk(clk), .d(rst_n), .q(w));
  datapath u_datapath (.clk(clk), .a(a), .b(w), .y(y));
  DFFASRHQNx1_ASAP7_75t_R u_stray (.CLK(clk), .D(a), .RESETN(rst_n), .SETN(1'b1), .QN(z));
endmodule

// Two chains; the second flop of chain 1 has its scan enable tied low, so it
// loads its data input while shifting.
module scan_chain_case (scan_clk, scan_en, test_mode, data_in, scan_in, scan_out);
  input scan_clk;
  input scan_en;
  input test_mode;
  input data_in;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire q0;
  wire q0_n;
  wire q1;
  wire q1_hold;
  wire q2;
  wire q3;
  wire q4;
  wire enable_low;

  SDFHx1_ASAP7_75t_R chain0_first (.CLK(scan_clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  INVx1_ASAP7_75t_R chain0_inv (.A(q0), .Y(q0_n));
  SDFHx1_ASAP7_75t_L chain0_second (.CLK(scan_clk), .D(data_in), .SE(scan_en), .SI(q0_n), .QN(q1));
  DLLx1_ASAP7_75t_R chain0_lockup (.CLK(scan_clk), .D(q1), .Q(q1_hold));
  SDFHx1_ASAP7_75t_SL chain0_third (.CLK(scan_clk), .D(data_in), .SE(scan_en), .SI(q1_hold), .QN(q2));
  BUFx2_ASAP7_75t_R chain0_out (.A(q2), .Y(scan_out[0]));

  TIELOx1_ASAP7_75t_R tie_enable (.L(enable_low));
  SDFHx1_ASAP7_75t_R chain1_first (.CLK(scan_clk), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .QN(q3));
  SDFHx1_ASAP7_75t_R chain1_second (.CLK(scan_clk), .D(data_in), .SE(enable_low), .SI(q3), .QN(q4));
  BUFx2_ASAP7_75t_R chain1_out (.A(q4), .Y(scan_out[1]));
endmodule

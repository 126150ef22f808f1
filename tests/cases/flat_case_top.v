// Top of two partitions, a divided clock and one register of its own.
module flat_case_top (core_clk, rx_clk0, rx_clk1, data_in, data_out);
  input core_clk;
  input rx_clk0;
  input rx_clk1;
  input data_in;
  output [1:0] data_out;
  wire core_top;
  wire divider_qn;
  wire cfg_qn;
  wire top_qn;

  BUFx4_ASAP7_75t_R top_root (.A(core_clk), .Y(core_top));
  DFFHQNx1_ASAP7_75t_R divider (.CLK(core_top), .D(divider_qn), .QN(divider_qn));
  DFFHQNx1_ASAP7_75t_R cfg_reg (.CLK(divider_qn), .D(data_in), .QN(cfg_qn));
  DFFHQNx1_ASAP7_75t_R top_reg (.CLK(core_top), .D(cfg_qn), .QN(top_qn));
  flat_case_part u_lane0 (.core_clk(core_top), .rx_clk(rx_clk0), .data_in(top_qn), .data_out(data_out[0]));
  flat_case_part u_lane1 (.core_clk(core_top), .rx_clk(rx_clk1), .data_in(top_qn), .data_out(data_out[1]));
endmodule

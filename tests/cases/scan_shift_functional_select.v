// Two chains, the second through a lane. The lane's second flop has its scan
// enable gated by an AFE input, so it loads its functional input whenever that
// input is high. With the AFE inputs held low, both chains shift.
module select_case_lane (rx_clk, rx_rst_n, afe_data, scan_clk, test_mode, scan_en, scan_in, scan_out);
  input rx_clk;
  input rx_rst_n;
  input [1:0] afe_data;
  input scan_clk;
  input test_mode;
  input scan_en;
  input scan_in;
  output scan_out;

  wire test_mode_n;
  wire rx_clock;
  wire data0;
  wire data1;
  wire afe1_n;
  wire select1;
  wire q0;
  wire q1;

  INVx1_ASAP7_75t_R clock_select_inv (.A(test_mode), .Y(test_mode_n));
  AO22x2_ASAP7_75t_R clock_mux (.A1(rx_clk), .A2(test_mode_n), .B1(scan_clk), .B2(test_mode), .Y(rx_clock));

  AND2x2_ASAP7_75t_R capture0_reset (.A(afe_data[0]), .B(rx_rst_n), .Y(data0));
  SDFHx1_ASAP7_75t_R capture0 (.CLK(rx_clock), .D(data0), .SE(scan_en), .SI(scan_in), .QN(q0));

  AND2x2_ASAP7_75t_R capture1_reset (.A(afe_data[1]), .B(rx_rst_n), .Y(data1));
  INVx1_ASAP7_75t_R select1_inv (.A(afe_data[1]), .Y(afe1_n));
  AND2x2_ASAP7_75t_R select1_gate (.A(scan_en), .B(afe1_n), .Y(select1));
  SDFHx1_ASAP7_75t_R capture1 (.CLK(rx_clock), .D(data1), .SE(select1), .SI(q0), .QN(q1));

  BUFx2_ASAP7_75t_R scan_out_buf (.A(q1), .Y(scan_out));
endmodule

module select_case_top (core_clk, cfg_phase, rx_clk0, rx_rst_n0, afe0_data, scan_clk, test_mode, scan_en,
                        scan_in, scan_out);
  input core_clk;
  input cfg_phase;
  input rx_clk0;
  input rx_rst_n0;
  input [1:0] afe0_data;
  input scan_clk;
  input test_mode;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire test_mode_n;
  wire core_clock;
  wire q0;
  wire q1;
  wire afe0_data0_buffered;

  INVx1_ASAP7_75t_R clock_select_inv (.A(test_mode), .Y(test_mode_n));
  AO22x2_ASAP7_75t_R clock_mux (.A1(core_clk), .A2(test_mode_n), .B1(scan_clk), .B2(test_mode), .Y(core_clock));

  SDFHx1_ASAP7_75t_R phase_first (.CLK(core_clock), .D(cfg_phase), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_R phase_second (.CLK(core_clock), .D(cfg_phase), .SE(scan_en), .SI(q0), .QN(q1));
  BUFx2_ASAP7_75t_R scan_out0_buf (.A(q1), .Y(scan_out[0]));

  BUFx2_ASAP7_75t_R afe0_data0_buf (.A(afe0_data[0]), .Y(afe0_data0_buffered));
  select_case_lane u_lane0 (.rx_clk(rx_clk0), .rx_rst_n(rx_rst_n0), .afe_data({afe0_data[1], afe0_data0_buffered}),
                            .scan_clk(scan_clk), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in[1]),
                            .scan_out(scan_out[1]));
endmodule

# CLOCKS
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
# Shift mode: every clock mux passes scan_clk and the reset synchronizers pass
# their pins straight through, so core_clk, cfg_clk and rx_clk reach nothing.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes SI and every clock gate is held open while shifting.
set_case_analysis 1 [get_ports scan_en]
# The AFE clocks are stopped while shifting. Inside the lanes test_mode already
# holds them off every register, which the lanes' timing views cannot show.
set_case_analysis 0 [get_ports rx_clk*]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its arcs get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORTS, SCAN_CLK AT THE MEAN ARRIVAL
# The tester drives and samples every other pin on scan_clk too, so all of them
# get the scan ports' budget. The resets count among them because the reset
# synchronizers are bypassed in this mode.
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]
set data_inputs [get_ports -filter "direction == input" {afe* s_axi_* cfg_phase mc_* core_rst_n rx_rst_n* scan_in*}]
set_input_delay {*}$tester -max 1500 $data_inputs
set_input_delay {*}$tester -min 0 $data_inputs
set_output_delay {*}$tester -max 1500 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]

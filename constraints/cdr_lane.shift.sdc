# CLOCKS
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
# Shift mode: every clock mux passes scan_clk and the reset synchronizers pass
# their pins straight through, so core_clk and rx_clk reach nothing.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes SI and every clock gate is held open while shifting.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORTS, SCAN_CLK AT THE MEAN ARRIVAL
# The tester, or the top's own scan flops, drive and sample every other pin on
# scan_clk too, so all of them get the scan ports' budget. The resets count
# among them because the reset synchronizers are bypassed in this mode.
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]
set data_inputs [get_ports -filter "direction == input" {reg_* frame_* freeze hist_ready core_rst_n scan_in}]
set_input_delay {*}$tester -max 1500 $data_inputs
set_input_delay {*}$tester -min 0 $data_inputs
set_output_delay {*}$tester -max 1500 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]

# AFE INPUTS, SCAN_CLK AT THE PIN
# The top's AFE ports and rx_rst_n ports are these pins, with no cell of the
# top between, so their hold can only be mended here. The tester counts from
# the top's mean scan_clk arrival, which the top keeps no earlier than scan_clk
# at this pin and at most 100 ps after it. The budget therefore counts from
# the pin, and not from this block's own mean arrival, which lies the whole
# insertion of its tree later.
set afe_inputs [get_ports -filter "direction == input" {afe_* rx_rst_n}]
set_input_delay -clock scan_clk -max 1600 $afe_inputs
set_input_delay -clock scan_clk -min 0 $afe_inputs

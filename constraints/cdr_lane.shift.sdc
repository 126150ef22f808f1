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

# SCAN PORTS, SCAN_CLK AT THE MEAN ARRIVAL
# The tester, or the top's own scan flops, drive scan_in and sample scan_out.
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]
set_input_delay {*}$tester -max 1500 [get_ports scan_in]
set_input_delay {*}$tester -min 0 [get_ports scan_in]
set_output_delay {*}$tester -max 1500 [get_ports scan_out]
set_output_delay {*}$tester -min 0 [get_ports scan_out]

# RESETS
# The reset synchronizers pass their pins straight through in this mode, so
# the tester drives core_rst_n on scan_clk like scan_in. rx_rst_n is the top's
# own port, with no cell of the top between, and the tester's budget counts
# from the top's mean arrival, which the top keeps no earlier than scan_clk at
# this pin and at most 100 ps after it. Its budget therefore counts from the
# pin, and not from this block's own mean arrival, which lies the whole
# insertion of its tree later.
set_input_delay {*}$tester -max 1500 [get_ports core_rst_n]
set_input_delay {*}$tester -min 0 [get_ports core_rst_n]
set_input_delay -clock scan_clk -max 1600 [get_ports rx_rst_n]
set_input_delay -clock scan_clk -min 0 [get_ports rx_rst_n]

# FUNCTIONAL PINS
# scan_en holds every scan flop on its scan input and every clock gate open,
# so no register captures a functional input and nothing samples a functional
# output while the chains shift. The AFE keeps driving its pins on its own
# clock, asynchronous to scan_clk, and the top's fabric and the tester hold
# the rest. Each pin is therefore bounded like a static pin, to one core
# period, with no hold check. The scan shift simulation toggles every
# functional input of the top on every shift cycle and checks every bit of
# every chain.
set functional_inputs [get_ports -filter "direction == input" {afe_* reg_* frame_* freeze hist_ready}]
set_max_delay 888.9 -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs

# Functional outputs are sampled by nobody while shifting, so they get the
# same bound and no hold check.
set functional_outputs [get_ports -filter "direction == output" {afe_* reg_* hist_* lane_status*}]
set_max_delay 888.9 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs

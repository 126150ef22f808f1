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
# Inside the lanes test_mode holds the AFE clocks off every register, which
# the lanes' timing views cannot show, so the pins are held here instead.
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

# SCAN PORTS, SCAN_CLK AT THE MEAN ARRIVAL
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]
set_input_delay {*}$tester -max 1500 [get_ports scan_in*]
set_input_delay {*}$tester -min 0 [get_ports scan_in*]
set_output_delay {*}$tester -max 1500 [get_ports scan_out*]
set_output_delay {*}$tester -min 0 [get_ports scan_out*]

# RESETS
# The reset synchronizers pass their pins straight through in this mode, so
# the tester drives the resets on scan_clk like the scan inputs.
set resets [get_ports {core_rst_n rx_rst_n* s_axi_aresetn}]
set_input_delay {*}$tester -max 1500 $resets
set_input_delay {*}$tester -min 0 $resets

# FUNCTIONAL PINS
# scan_en holds every scan flop on its scan input and every clock gate open,
# so no register captures a functional input and nothing samples a functional
# output while the chains shift. The AFEs keep driving their pins on their own
# clocks, asynchronous to scan_clk, and the tester holds the rest. Each pin
# is therefore bounded like a static pin, to one core period, with no hold
# check. The scan shift simulation toggles every one of these inputs on every
# shift cycle and checks every bit of every chain.
set functional_inputs [get_ports -filter "direction == input && name != s_axi_aresetn" {afe* s_axi_* cfg_phase mc_*}]
set_max_delay 888.9 -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs

# Functional outputs are sampled by nobody while shifting, so they get the
# same bound and no hold check.
set functional_outputs [get_ports -filter "direction == output" {afe* s_axi_* mc_*}]
set_max_delay 888.9 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs

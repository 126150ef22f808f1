# CLOCKS
create_clock -name core_clk -period 888.9 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name rx_clk -period 994 [get_ports rx_clk]
set_clock_uncertainty -setup 30 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks rx_clk]

# MODE
# Functional mode: every clock mux passes its functional clock and every reset
# synchronizer is in use, so scan_clk reaches nothing.
set_case_analysis 0 [get_ports test_mode]
# Clock gates follow their enables and scan flops take D while scan_en is low.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# AFE, RX_CLK AT THE PIN
# The top's budgets less 10 ps for the top's wire between its pin and ours.
set afe_inputs [get_ports -filter "direction == input" afe_*]
set afe_outputs [get_ports -filter "direction == output" afe_*]
set_input_delay -clock rx_clk -max 660 $afe_inputs
set_input_delay -clock rx_clk -min 140 $afe_inputs
set_output_delay -clock rx_clk -max 660 $afe_outputs
set_output_delay -clock rx_clk -min -60 $afe_outputs

# CORE-SIDE PORTS, CORE_CLK AT THE MEAN ARRIVAL
# The top's fabric registers these ports at both ends: 450 ps for the top's
# part of each path, the rest of the period for ours.
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set core_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata* frame_* freeze hist_ready}]
set core_outputs [get_ports {reg_ack reg_rdata* reg_err hist_valid hist_bin* hist_hits* hist_samples* hist_frame* lane_status*}]
set_input_delay {*}$core_side -max 450 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max 450 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# RESETS
# Both resets are asynchronous at the pin and reach only their reset
# synchronizers, so they get a bound in place of a clock and no hold check.
set resets [get_ports {core_rst_n rx_rst_n}]
set_max_delay 888.9 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# SCAN PORTS
# scan_in and scan_out carry data only in shift mode and are quiet here,
# so they are bounded like static pins and get no hold check.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports scan_in]
set_false_path -hold -from [get_ports scan_in]
set_max_delay 888.9 -ignore_clock_latency -to [get_ports scan_out]
set_false_path -hold -to [get_ports scan_out]

# RX_CLK TO CORE_CLK
# First stages of the synchronizers (write pointer in Gray code, run, reset
# request and overflow toggle of the write half, rx activity toggle, lock bit,
# handshake acknowledge and fresh flag): bounded to one core period so that a
# Gray count changes by at most one code per sample. No hold check across
# unrelated clocks.
set first_stages [get_cells *_sync.meta*]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks rx_clk] -to $first_stages
set_false_path -hold -from [get_clocks rx_clk] -to $first_stages

# Buffer entries are read only between the synchronized write pointer and the
# read pointer, so they hold still for at least two core cycles while read.
set buffer_entries [get_cells *u_write.g_entry*.entry*]
set_max_delay 888.9 -ignore_clock_latency -from $buffer_entries -to [get_clocks core_clk]
set_false_path -hold -from $buffer_entries -to [get_clocks core_clk]

# CORE_CLK TO RX_CLK
# First stages of the synchronizers (read pointer in Gray code, core run bit,
# frame toggle, handshake request toggle), bounded as above.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks core_clk] -to $first_stages
set_false_path -hold -from [get_clocks core_clk] -to $first_stages

# The held bundle changes only with the request toggle and is loaded on the rx
# side after the synchronized toggle has changed, two or more rx cycles later.
set held_bundle [get_cells *u_cfg_handshake.held*]
set_max_delay 888.9 -ignore_clock_latency -from $held_bundle -to [get_clocks rx_clk]
set_false_path -hold -from $held_bundle -to [get_clocks rx_clk]

# SCAN CHAIN
# scan_in reaches the scan input of the chain's first flop, which only shift
# mode uses, so it is timed against rx_clk under the bound above.
set_input_delay -clock rx_clk 0 [get_ports scan_in]
# The chain's lockup latch is clocked by rx_clk and feeds the scan input of
# the first core_clk flop, which only shift mode uses. It is bounded like the
# scan ports. The latch exists once the chain is stitched after placement.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches] > 0} {
  set_max_delay 888.9 -ignore_clock_latency -from $lockup_latches
  set_false_path -hold -from $lockup_latches
}

# CORE_CLK
create_clock -name core_clk -period 888.9 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# CFG_CLK
# The divider register toggles on every core_clk edge and feeds a clock mux, so
# cfg_clk is core_clk divided by two. It is created on the mux output because a
# generated clock on the register's own output stops the tree builder.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 \
  [get_pins *u_cfg_mux.u_mux/Y]
set_clock_uncertainty -setup 53 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# RX_CLK OF EACH LANE
foreach port [get_ports rx_clk*] {
  set name [get_full_name $port]
  create_clock -name $name -period 994 $port
  set_clock_uncertainty -setup 30 [get_clocks $name]
  set_clock_uncertainty -hold 8 [get_clocks $name]
}

# SCAN_CLK
# scan_clk is stopped outside shift, and test_mode holds it off every register
# of the top and of the partitions. The partitions' timing views cannot see
# test_mode inside and keep their scan_clk pins as register clocks, so the
# clock is created all the same and every arc of the views from scan_clk is
# disabled. A constant on scan_clk instead switches off every check of the
# views in the layout tool. The clock exists once the tree stands, so that the
# tree builder leaves the scan branch to shift mode.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  create_clock -name scan_clk -period 5000 [get_ports scan_clk]
  set_clock_uncertainty -setup 150 [get_clocks scan_clk]
  set_clock_uncertainty -hold 8 [get_clocks scan_clk]
}
# test_mode at 0 holds scan_clk off every register inside the partitions.
set_disable_timing -from scan_clk [get_cells u_lane*]

# MODE
# Functional mode: every clock mux passes its functional clock and every reset
# synchronizer is in use, so scan_clk reaches no register.
set_case_analysis 0 [get_ports test_mode]
# Clock gates follow their enables and scan flops take D while scan_en is low.
set_case_analysis 0 [get_ports scan_en]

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

# AFE, RX_CLK AT THE PIN
foreach port [get_ports rx_clk*] {
  set lane [string range [get_full_name $port] 6 end]
  set inputs [get_ports -filter "direction == input" afe${lane}_*]
  set outputs [get_ports -filter "direction == output" afe${lane}_*]
  set_input_delay -clock rx_clk$lane -max 650 $inputs
  set_input_delay -clock rx_clk$lane -min 150 $inputs
  set_output_delay -clock rx_clk$lane -max 650 $outputs
  set_output_delay -clock rx_clk$lane -min -50 $outputs
}

source /opt/signoff/sdc.tcl

# AXI4-LITE, CFG_CLK AT THE MEAN ARRIVAL
set axi [at_mean_arrival cfg_clk]
set axi_inputs [get_ports -filter "direction == input && name != s_axi_aresetn" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi -max 800 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 800 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# DIVIDER PHASE AND MARGINING CONTROLLER, CORE_CLK AT THE MEAN ARRIVAL
set controller [at_mean_arrival core_clk]
set controller_inputs [get_ports {cfg_phase mc_frame_strobe mc_freeze}]
set controller_outputs [get_ports mc_lane_status*]
set_input_delay {*}$controller -max 450 $controller_inputs
set_input_delay {*}$controller -min 0 $controller_inputs
set_output_delay {*}$controller -max 450 $controller_outputs
set_output_delay {*}$controller -min 0 $controller_outputs

# RESETS
# Every reset is asynchronous at the pin and reaches only reset synchronizers
# (the lanes' own included), so it gets a bound in place of a clock and no hold
# check.
set resets [get_ports {core_rst_n s_axi_aresetn rx_rst_n*}]
set_max_delay 888.9 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# SCAN PORTS
# scan_in and scan_out carry data only in shift mode and are quiet here,
# so they are bounded like static pins and get no hold check.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 888.9 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# SCAN CHAIN
# scan_in reaches the partitions' scan_in pins (an rx_clk flop in the view)
# and scan inputs of the top's first flops, which only shift mode uses, so it
# is timed against core_clk under the bound above.
set_input_delay -clock core_clk 0 [get_ports scan_in*]
# The chains' lockup latches feed only scan inputs of the top's flops, which
# functional mode never selects because it holds scan_en at 0. They are bounded
# like the scan ports. The latches exist once the chains are stitched after
# placement.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches] > 0} {
  set_max_delay 888.9 -ignore_clock_latency -from $lockup_latches
  set_false_path -hold -from $lockup_latches
}

# CLOCKS
# Both modes' clocks, with test_mode and scan_en left free, so that the view
# holds the arcs to core_clk, cfg_clk and rx_clk as well as those to
# scan_clk. The chip picks the ones its mode clocks.
create_clock -name core_clk -period 888.9 [get_ports core_clk]
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 \
  [get_pins *u_cfg_mux.u_mux/Y]
foreach port [get_ports rx_clk*] {
  create_clock -name [get_full_name $port] -period 994 $port
}
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
# A clock created on a pin stops every other clock there, so the shift clock
# of the cfg_clk registers is created on the cfg_clk mux as well. Without it
# the AXI ports lose their shift arcs.
create_generated_clock -name cfg_scan_clk -source [get_ports scan_clk] -master_clock scan_clk \
  -divide_by 1 -add [get_pins *u_cfg_mux.u_mux/Y]
set_propagated_clock [all_clocks]

# CLOCK MUXES
# test_mode selects scan_clk or the functional clocks at every clock mux, so
# scan_clk never meets another clock at a register.
set_clock_groups -logically_exclusive -group [get_clocks {scan_clk cfg_scan_clk}] \
  -group [get_clocks {core_clk cfg_clk rx_clk*}]

# RESET TEST BYPASS
# In functional mode test_mode keeps every reset synchronizer's bypass shut,
# so a reset pin reaches only its synchronizer.
set_disable_timing -from B1 -to Y [get_cells *_reset.u_bypass]

# LOADS
# No drivers and no derates: the chip adds its own to every arc of the view.
set_load 4 [all_outputs]

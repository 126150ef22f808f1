# CLOCKS
# Both modes' clocks, with test_mode and scan_en left free, so that the view
# holds the arcs to core_clk and rx_clk as well as those to scan_clk. The top
# picks the ones its mode clocks.
create_clock -name core_clk -period 888.9 [get_ports core_clk]
create_clock -name rx_clk -period 994 [get_ports rx_clk]
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_propagated_clock [all_clocks]

# LOADS
# No drivers and no derates: the top adds its own to every arc of the view.
set_load 4 [all_outputs]

# CLOCKS
# Both modes' clocks, with test_mode and scan_en left free, so that the view
# holds the arcs to core_clk and rx_clk as well as those to scan_clk. The top
# picks the ones its mode clocks.
create_clock -name core_clk -period 888.9 [get_ports core_clk]
create_clock -name rx_clk -period 994 [get_ports rx_clk]
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_propagated_clock [all_clocks]

# CLOCK MUXES
# test_mode selects scan_clk or the functional clocks at every clock mux, so
# scan_clk never meets core_clk or rx_clk at a register. Left related, the
# lockup latch lends scan_clk time that an rx_clk arrival borrows, and the
# view's minimum period of scan_clk rises above 5 ns.
set_clock_groups -logically_exclusive -group scan_clk -group {core_clk rx_clk}

# RESET TEST BYPASS
# In functional mode test_mode keeps every reset synchronizer's bypass shut,
# so a reset pin reaches only its synchronizer. Left in, the bypass gives the
# pin a setup of about 1.2 ns against rx_clk, as if the reset were data into
# every register, and the top times it so in functional mode. In shift mode
# the resets stay released, so no check is lost.
set_disable_timing -from B1 -to Y [get_cells *reset_sync.u_bypass]

# LOADS
# No drivers and no derates: the top adds its own to every arc of the view.
set_load 4 [all_outputs]

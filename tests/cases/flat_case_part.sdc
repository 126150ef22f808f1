create_clock -name core_clk -period 888.9 [get_ports core_clk]
create_clock -name rx_clk -period 994 [get_ports rx_clk]
set_input_delay -clock core_clk 100 [get_ports data_in]

# First stages of the synchronizers, bounded to one core period
set first_stages [get_cells *_sync.meta*]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks rx_clk] -to $first_stages
set_false_path -hold -from [get_clocks rx_clk] -to $first_stages

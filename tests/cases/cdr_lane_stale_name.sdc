# The lane's constraints with one exception that names a register under an
# old name, so it matches nothing.
source constraints/cdr_lane.func.sdc
set_max_delay 888.9 -ignore_clock_latency -from [get_cells *u_write.write_pointer_gray*] -to [get_clocks core_clk]

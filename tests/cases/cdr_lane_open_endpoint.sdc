# The lane's constraints with the output delays of lane_status removed, which
# leaves those ports unconstrained.
source constraints/cdr_lane.func.sdc
unset_output_delay -clock [get_clocks core_clk] [get_ports lane_status*]

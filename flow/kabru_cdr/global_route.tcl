source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/stage.tcl
source flow/kabru_cdr/setup.tcl
source flow/kabru_cdr/common.tcl
stage_start

set scenes [open_top_layout $clock_dir/clock.odb]
set_routing_layers -signal $signal_layers -clock $clock_layers
protect_afe_nets

# GLOBAL ROUTE
file mkdir $route_dir/reports
global_route -verbose -congestion_report_file $route_dir/reports/global_route.congestion.rpt
estimate_parasitics -global_routing

# REPAIR ON ROUTED ESTIMATES
repair_design_all_ports
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
connect_supplies
global_route -verbose -congestion_report_file $route_dir/reports/global_route.congestion.rpt
estimate_parasitics -global_routing

# CHECKS
check_constrained $waived_endpoints
check_antennas -report_file $route_dir/reports/global_route.antenna.rpt
check_supplies
write_summary $route_dir global_route $scenes [list "limits broken  [limit_violations]"]
write_stage $route_dir global_route
stop_on_problems global_route

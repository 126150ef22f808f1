source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/stage.tcl
source flow/common/scenes.tcl
source flow/common/layout.tcl
source flow/cdr_lane/setup.tcl
stage_start
set route_dir $layout_dir/route

set scenes [open_layout $layout_dir/clock/clock.odb [dict create func $sdc_file shift $shift_sdc_file]]
set_routing_layers -signal $signal_layers

# GLOBAL ROUTE
file mkdir $route_dir/reports
global_route_with_overflow -congestion_report_file $route_dir/reports/global_route.congestion.rpt
estimate_parasitics -global_routing

# REPAIR ON ROUTED ESTIMATES
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose
connect_supplies
lassign [global_route_with_overflow -congestion_report_file $route_dir/reports/global_route.congestion.rpt] usage overflow
estimate_parasitics -global_routing

# CHECKS
check_antennas -report_file $route_dir/reports/global_route.antenna.rpt
check_supplies
set limits [limit_violations]
write_summary $route_dir global_route $scenes [list "global route  usage $usage %, overflow $overflow" "limits broken  $limits"]
write_stage $route_dir global_route
stop_on_problems global_route

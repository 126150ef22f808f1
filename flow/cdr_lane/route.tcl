source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/stage.tcl
source flow/common/scenes.tcl
source flow/common/layout.tcl
source flow/cdr_lane/setup.tcl
stage_start
set route_dir $layout_dir/route

set scenes [open_layout $route_dir/global_route.odb [dict create func $sdc_file shift $shift_sdc_file]]
set_routing_layers -signal $signal_layers

# DETAILED ROUTE
lassign [global_route_with_overflow -congestion_report_file $route_dir/reports/route.congestion.rpt] usage overflow
detailed_route -output_drc $route_dir/reports/route.drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]
connect_supplies

# The database and DEF are written before extraction, which drops the
# router's patches.
write_stage $route_dir route

# CHECKS
set violations [count_route_violations $route_dir/reports/route.check.rpt]
if {$violations > 0} {
  flow_problem "$violations routing rule violations left"
}
set antennas [check_antennas -report_file $route_dir/reports/route.antenna.rpt]
if {$antennas > 0} {
  flow_problem "$antennas antenna violations"
}
check_supplies
extract_routed $route_dir/route.spef
set limits [limit_violations]
write_summary $route_dir route $scenes [list "global route  usage $usage %, overflow $overflow" "route violations  $violations" "antenna violations $antennas" "limits broken  $limits"]
stop_on_problems route

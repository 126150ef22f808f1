source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/stage.tcl
source flow/kabru_cdr/setup.tcl
source flow/kabru_cdr/common.tcl
stage_start

set scenes [open_top_layout $route_dir/global_route.odb]
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
global_route -congestion_report_file $route_dir/reports/route.congestion.rpt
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
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_summary $route_dir route $scenes [list "route violations  $violations" "antenna violations $antennas" \
  "limits broken  [limit_violations]"]
stop_on_problems route

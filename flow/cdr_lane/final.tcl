source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/stage.tcl
source flow/common/scenes.tcl
source flow/common/layout.tcl
source flow/common/clocks.tcl
source flow/cdr_lane/setup.tcl
stage_start
set final_dir $layout_dir/final

set scenes [open_layout $layout_dir/route/eco.odb [dict create func $sdc_file shift $shift_sdc_file]]
set_routing_layers -signal $signal_layers

# FILL
filler_placement $fill_cells
connect_supplies
check_placement -verbose

# The database, DEF and netlist are written before extraction, which drops
# the router's patches.
write_stage $final_dir $design
write_verilog $final_dir/$design.v

# CHECKS
file mkdir $final_dir/reports
set violations [count_route_violations $final_dir/reports/final.check.rpt]
if {$violations > 0} {
  flow_problem "$violations routing rule violations left"
}
set antennas [check_antennas -report_file $final_dir/reports/final.antenna.rpt]
if {$antennas > 0} {
  flow_problem "$antennas antenna violations"
}
check_macros
check_supplies

# PARASITICS AND TIMING
# One set of extraction rules serves every corner of this kit.
extract_routed $final_dir/$design.spef
set limits [limit_violations]
report_insertion $final_dir/reports/final.insertion.txt [list $core_clock $rx_clock] $rx_clock \
  [branch_registers afe_clock] $rx_skew_limit func_ss
write_summary $final_dir final $scenes [list "route violations  $violations" "antenna violations $antennas" "limits broken  $limits"]
foreach scene $scenes {
  report_check_types -scenes $scene -violators > $final_dir/reports/final.$scene.violators.txt
}
stop_on_problems final

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/stage.tcl
source flow/kabru_cdr/setup.tcl
source flow/kabru_cdr/common.tcl
stage_start

# A session with the shift mode alone, so that every arrival is scan_clk's
read_technology
read_corner ss
read_top_sram_views
read_lef $lane_views_dir/$lane_design.lef
read_liberty $lane_views_dir/$lane_design.ss.lib
read_db $clock_dir/clock_tree.odb
read_constraints $shift_sdc_file
set_flow_dont_use
set_wire_values
set block [ord::get_db_block]
set lanes [lanes_in_order]

proc lane_pin_mean {lanes pin} {
  set arrivals [dict create]
  foreach lane $lanes {
    dict set arrivals $lane [pin_arrival [get_pins $lane/$pin]]
  }
  return [lindex [value_range $arrivals] 1]
}

# SCAN CLOCK INTO THE PARTITIONS
# In shift mode the top's registers take scan_clk through the core_clk mux and
# tree, and each partition's registers through the partition's own mux from
# its scan_clk pin. Those pins get a branch of their own, delayed at its root
# until it reaches them when the core_clk tree reaches their core_clk pins.
set scan_net [[$block findBTerm scan_clk] getNet]
set lane_scan_net [odb::dbNet_create $block scan_clk_lanes]
$lane_scan_net setSigType CLOCK
set scan_root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] scan_clk_lanes_root]
[$scan_root findITerm A] connect $scan_net
[$scan_root findITerm Y] connect $lane_scan_net
set port_box [[$block findBTerm scan_clk] getBBox]
$scan_root setLocation [$port_box xMin] [expr {[$port_box yMin] - [to_dbu 4.0]}]
$scan_root setPlacementStatus PLACED
foreach lane $lanes {
  set iterm [[$block findInst $lane] findITerm scan_clk]
  $iterm disconnect
  $iterm connect $lane_scan_net
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -clk_nets [list [$lane_scan_net getName]]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [lane_pin_mean $lanes core_clk]
set delays 0
while {[lane_pin_mean $lanes scan_clk] < $target - $scan_delay_step / 2 && $delays < 20} {
  set net [[$scan_root findITerm A] getNet]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $scan_delay_cell] scan_clk_lanes_delay_$delays]
  set delayed [odb::dbNet_create $block scan_clk_lanes_delayed_$delays]
  $delayed setSigType CLOCK
  [$scan_root findITerm A] disconnect
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $delayed
  [$scan_root findITerm A] connect $delayed
  $delay setLocation {*}[$scan_root getLocation]
  $delay setPlacementStatus PLACED
  incr delays
  estimate_parasitics -placement
}
set line [format "scan_clk reaches the partitions' scan_clk pins at %.1f ps, their core_clk pins at %.1f ps, %d delay cells" \
  [lane_pin_mean $lanes scan_clk] $target $delays]
puts $line
detailed_placement
connect_supplies

# CHECKS
file mkdir $clock_dir/reports
set out [open $clock_dir/reports/clock_scan.insertion.txt w]
puts $out $line
close $out
check_supplies
report_stage $clock_dir clock_scan
write_stage $clock_dir clock_scan
stop_on_problems clock_scan

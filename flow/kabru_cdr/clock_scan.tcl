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
# CFG_CLK TREE IN SHIFT MODE
# In shift mode the cfg_clk mux passes scan_clk straight to the cfg_clk tree,
# which then runs ahead of the core_clk tree by the divider's whole path, and
# its AXI port registers would fall out of the window around the mean. Delay
# cells on the mux's scan input, which shift mode alone uses, hold them back.
set cfg_mux [$block findInst [[odb::dbStringProperty_find $block cfg_clock_mux] getValue]]
set cfg_sinks [lmap inst [clock_sinks_behind $cfg_mux] {sta::db_inst_to_sta $inst}]
proc sinks_mean {registers} {
  return [lindex [value_range [register_arrivals $registers]] 1]
}
set cfg_delays 0
while {[sinks_mean [all_registers -cells]] - [sinks_mean $cfg_sinks] > $cfg_shift_lead && $cfg_delays < 20} {
  set scan_pin [$cfg_mux findITerm B1]
  set net [$scan_pin getNet]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $scan_delay_cell] cfg_scan_delay_$cfg_delays]
  set delayed [odb::dbNet_create $block cfg_scan_delayed_$cfg_delays]
  $scan_pin disconnect
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $delayed
  $scan_pin connect $delayed
  $delay setLocation {*}[$cfg_mux getLocation]
  $delay setPlacementStatus PLACED
  incr cfg_delays
  estimate_parasitics -placement
}
set cfg_line [format "scan_clk reaches the cfg_clk registers at %.1f ps, all registers at %.1f ps, %d delay cells" \
  [sinks_mean $cfg_sinks] [sinks_mean [all_registers -cells]] $cfg_delays]
puts $cfg_line
detailed_placement
connect_supplies

# CHECKS
file mkdir $clock_dir/reports
set out [open $clock_dir/reports/clock_scan.insertion.txt w]
puts $out $line
puts $out $cfg_line
close $out
check_supplies
report_stage $clock_dir clock_scan
write_stage $clock_dir clock_scan
stop_on_problems clock_scan

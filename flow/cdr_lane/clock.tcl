source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/stage.tcl
source flow/common/regions.tcl
source flow/common/chains.tcl
source flow/common/clocks.tcl
source flow/common/scenes.tcl
source flow/common/layout.tcl
source flow/cdr_lane/setup.tcl
stage_start
set clock_dir $layout_dir/clock

read_technology
read_corner ss
read_db $place_dir/place.odb
read_constraints $sdc_file
set_flow_dont_use
set_wire_values
estimate_parasitics -placement

# AFE PIN REGISTERS
# They take the first branch after the rx_clk mux, built by hand once the
# tree builder has done the rest, so their clock pins are kept out of it.
set afe_inputs {}
set afe_outputs {}
foreach name $afe_ports {
  foreach port [get_ports -quiet $name] {
    if {[get_full_name $port] in [list $rx_clock rx_rst_n]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      lappend afe_inputs $port
    } else {
      lappend afe_outputs $port
    }
  }
}
# Weight registers behind their clock gate stay on it and go to the tree builder.
set rx_root [clock_root_net $rx_clock]
set pin_registers {}
set gated_pin_registers 0
foreach inst [port_registers $afe_inputs $afe_outputs] {
  if {[[$inst findITerm CLK] getNet] eq $rx_root} {
    lappend pin_registers $inst
  } else {
    incr gated_pin_registers
  }
}
puts "AFE pin registers: [llength $pin_registers] for [llength $afe_inputs] inputs and [llength $afe_outputs] outputs, $gated_pin_registers behind a clock gate"
detach_clock_pins $pin_registers

# TREES
# The domain regions have done their work in placement, and would keep the
# tree's buffers away from the registers they drive.
remove_regions
# The pin registers' branch hangs from the rx_clk mux's own output, taken
# before the tree builder adds copies of the mux beside it.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# The tree builder sizes the mux for the one buffer it leaves there, so it is
# given back a strong cell for the branch too, and kept.
foreach iterm [$rx_root getITerms] {
  if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
    set rx_mux [$iterm getInst]
  }
}
$rx_mux swapMaster [[ord::get_db] findMaster $pin_branch_mux]
set_dont_touch [sta::db_inst_to_sta $rx_mux]
set branch [build_register_branch afe_clock $rx_root $pin_registers \
  $pin_branch_buffer $pin_leaf_buffer $pin_leaf_sinks]
detailed_placement
set_dont_touch [lmap inst $branch {sta::db_inst_to_sta $inst}]
foreach inst $branch {
  set_dont_touch [sta::db_net_to_sta [[$inst findITerm Y] getNet]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
check_constrained

# TIMING REPAIR
# The SDC is read again now that the tree stands, so that the core-side port
# budgets count from the registers' mean arrival. Both modes at both corners,
# so that hold is repaired in shift mode too.
set ::clock_tree_built 1
set scenes [read_scenes [dict create func $sdc_file shift $shift_sdc_file]]
set_wire_values
estimate_parasitics -placement
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose
connect_supplies
estimate_parasitics -placement

# INSERTION AND SKEW AT SS
# Midway between early and late arrival at each register's clock pin
file mkdir $clock_dir/reports
report_insertion $clock_dir/reports/clock.insertion.txt [list $core_clock $rx_clock] $rx_clock \
  [branch_registers afe_clock] $rx_skew_limit func_ss

# CHECKS
check_supplies
write_summary $clock_dir clock $scenes {}
report_clock_skew -digits 1 > $clock_dir/reports/clock.skew.txt
write_stage $clock_dir clock
stop_on_problems clock

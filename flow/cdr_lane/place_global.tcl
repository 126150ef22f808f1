source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/stage.tcl
source flow/common/chains.tcl
source flow/cdr_lane/setup.tcl
stage_start

read_technology
read_corner ss
read_db $place_dir/floorplan.odb
read_constraints $sdc_file
set_flow_dont_use
set_wire_values

# New cells of timing repair would join no region, so repair waits for the
# placement stage, where they join the region around them.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# SCAN CHAIN
# Stitched by location on the global placement. Flops behind a clock gate
# count with their clock.
set rx_flops [scan_flops_of_clock $rx_clock $chain_excluded]
set core_flops [scan_flops_of_clock $core_clock $chain_excluded]
stitch_chain [list [list [clock_root_net $rx_clock] $rx_flops] [list [clock_root_net $core_clock] $core_flops]] \
  $scan_input $scan_output $lockup_master
set open {}
foreach name [unstitched_flops] {
  set excluded 0
  foreach pattern $chain_excluded {
    if {[string match $pattern $name]} { set excluded 1 }
  }
  if {!$excluded} { lappend open $name }
}
if {[llength $open] > 0} {
  flow_problem "[llength $open] scan flops on no chain, such as [lrange $open 0 4]"
}

# The constraints name the lockup latch, so they are read again.
read_constraints $sdc_file func

connect_supplies
estimate_parasitics -placement
check_constrained
check_macros
check_supplies 1
report_stage $place_dir place_global
write_stage $place_dir place_global
stop_on_problems place_global

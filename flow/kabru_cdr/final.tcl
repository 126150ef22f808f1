source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/stage.tcl
source flow/kabru_cdr/setup.tcl
source flow/kabru_cdr/common.tcl
stage_start

set scenes [open_top_layout $route_dir/eco.odb]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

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
check_macros [list R0 $ram_orient]
check_supplies

# PARASITICS AND TIMING
# One set of extraction rules serves every corner of this kit.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$design.spef
write_summary $final_dir final $scenes [list "route violations  $violations" "antenna violations $antennas" \
  "limits broken  [limit_violations]"]
foreach scene $scenes {
  report_check_types -scenes $scene -violators > $final_dir/reports/final.$scene.violators.txt
}

# STATIC DROP OF THE TOP'S OWN CELLS
# Fed at the bump sites, as sign-off feeds it; the partitions' and SRAMs' own
# current is left to sign-off, which counts each at its run's power.
# The same feed points are written out for sign-off's [power] table.
set_mode func
set toml [open $final_dir/reports/power_sources.toml w]
foreach net {VDD VSS} {
  set file $final_dir/reports/final.$net.vsrc
  set out [open $file w]
  set points {}
  foreach point [bump_sources $net] {
    lassign $point layer x y
    puts $out [format "%.3f,%.3f,%.3f,%.2f" $x $y $m9_width [expr {$net eq "VDD" ? 0.7 : 0.0}]]
    lappend points [format {["%s", %.3f, %.3f]} $layer $x $y]
  }
  close $out
  puts $toml "sources.$net = \[[join $points {, }]\]"
  analyze_power_grid -net $net -vsrc $file -voltage_file $final_dir/reports/final.$net.voltage.csv
}
close $toml
stop_on_problems final

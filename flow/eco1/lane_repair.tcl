source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/stage.tcl
source flow/common/scenes.tcl
source flow/common/layout.tcl
source flow/cdr_lane/setup.tcl
source [env_or ECO_SETTINGS flow/eco1/lane.tcl]
source flow/eco1/edits.tcl
stage_start
set route_dir $layout_dir/route

set scenes [open_layout $route_dir/route.odb [dict create func $sdc_file shift $shift_sdc_file]]
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
eco_read_changes $eco_dir/reports/changes.tsv

# ROUTED TIMING
extract_routed $route_dir/repair.before.spef
set changed [dict create]
foreach change $::eco_changes {
  lassign $change kind name
  if {$kind in {added rewired}} {
    dict set changed $name 1
  }
}
foreach scene $scenes {
  report_checks -scenes $scene -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
    > $route_dir/reports/repair.$scene.setup.txt
  report_checks -scenes $scene -path_delay min -format full_clock_expanded > $route_dir/reports/repair.$scene.hold.txt
}
set setup [worst_slack max]
set ::eco_other_misses [dict create]
set misses [eco_hold_misses $scenes $changed $hold_margin]
set limits [limit_violations]
puts [format "eco: worst setup %.1f ps, %d changed endpoints below %s ps of hold, limits broken %s" \
  $setup [dict size $misses] $hold_margin $limits]
dict for {name slack} $::eco_other_misses {
  puts [format "eco: unchanged endpoint %s at %.1f ps of hold" $name $slack]
}
if {$setup < 0} {
  flow_problem [format "setup misses by %.1f ps after the edit" $setup]
}
if {[tcl::mathop::+ {*}[dict values $limits]] > 0} {
  flow_problem "limits broken after the edit: $limits"
}

# HOLD ROUND
# Delay buffers at the changed endpoints that miss, legalized in the window
# while every other cell is locked, and their nets routed again
if {[dict size $misses] > 0} {
  set pins_before [dict create]
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  }
  global_route -start_incremental
  set buffers [eco_hold_buffers $misses $eco_hold_buffer $eco_prefix]
  eco_legalize $buffers
  connect_supplies
  set touched 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
      continue
    }
    if {![dict exists $pins_before $name] ||
        [dict get $pins_before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  puts "eco: $touched nets routed again for [llength $buffers] hold buffers"
  global_route -end_incremental
  detailed_route -output_drc $route_dir/reports/repair.drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]
  connect_supplies
}

# ANTENNAS
set antennas [check_antennas -report_file $route_dir/reports/repair.antenna.rpt]
if {$antennas > 0} {
  global_route -start_incremental
  repair_antennas
  global_route -end_incremental
  detailed_route -output_drc $route_dir/reports/repair.antenna.drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]
  connect_supplies
}
eco_write_changes $eco_dir/reports/changes.tsv

# The database and DEF are written before extraction, which drops the
# router's patches.
write_stage $route_dir eco

# CHECKS
set violations [count_route_violations $route_dir/reports/eco.check.rpt]
if {$violations > 0} {
  flow_problem "$violations routing rule violations left"
}
set antennas [check_antennas -report_file $route_dir/reports/eco.antenna.rpt]
if {$antennas > 0} {
  flow_problem "$antennas antenna violations"
}
check_placement -verbose
check_supplies
extract_routed $route_dir/eco.spef
set ::eco_other_misses [dict create]
set misses [eco_hold_misses $scenes $changed 0]
if {[dict size $misses] > 0} {
  flow_problem "[dict size $misses] changed endpoints still miss hold"
}
write_summary $route_dir eco $scenes [list "route violations  $violations" "antenna violations $antennas" \
  "limits broken  [limit_violations]"]
stop_on_problems eco

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/stage.tcl
source flow/kabru_cdr/setup.tcl
source flow/kabru_cdr/common.tcl
stage_start

set scenes [open_top_layout $route_dir/route.odb]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ROUTED TIMING
# Sign-off's own parasitics where a run has left them, else the flow's
# extraction with the same rules
set spef_dir [env_or TOP_ECO_SPEF_DIR ""]
if {$spef_dir ne "" && [file exists $spef_dir/slow.spef]} {
  read_spef $spef_dir/slow.spef
  puts "eco: parasitics from $spef_dir"
} else {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}
# What stands now, to find the nets that an ECO round changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}
global_route -start_incremental

set setup [worst_slack -max]
set hold [worst_slack -min]
set limits [limit_violations]
set broken [tcl::mathop::+ {*}[dict values $limits]]
puts [format "eco: worst setup %.1f ps, hold %.1f ps, limits broken %s" $setup $hold $limits]

if {$setup < $eco_setup_margin || $hold < 0 || $broken > 0} {
  # ECO ROUND
  # Only what fails is repaired. Cells that stand now are locked while the new
  # and resized ones are legalized, and the nets whose pins changed or moved
  # lose their wires and are routed again.
  if {$broken > 0} {
    repair_design_all_ports
  }
  if {$setup < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {$hold < 0} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  }

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] ||
      [dict get $pins_before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $before [$inst getName]] ||
            [dict get $before [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
          set changed 1
          break
        }
      }
    }
    if {$changed && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  puts "eco: wires of $touched nets removed for routing again"
  global_route -end_incremental
  detailed_route -output_drc $route_dir/reports/eco.drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]
  connect_supplies
}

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
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_summary $route_dir eco $scenes [list "route violations  $violations" "antenna violations $antennas" \
  "limits broken  [limit_violations]"]
stop_on_problems eco

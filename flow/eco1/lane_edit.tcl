source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/stage.tcl
source flow/common/scenes.tcl
source flow/common/layout.tcl
source flow/common/scan.tcl
source flow/cdr_lane/setup.tcl
source [env_or ECO_SETTINGS flow/eco1/lane.tcl]
source flow/eco1/edits.tcl
stage_start
file mkdir $eco_dir/reports $layout_dir/route/reports

set scenes [open_layout $eco_start [dict create func $sdc_file shift $shift_sdc_file]]
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# What stands now, to find the nets that the edit changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}
global_route -start_incremental

# CONES
lassign [eco_apply_cones $eco_cones $eco_prefix] registers gates
set new_cells $gates
foreach name [dict keys $eco_new_flops] {
  lappend new_cells [$block findInst $name]
}
foreach inst [$block getInsts] {
  if {[string match ${eco_prefix}tie_* [$inst getName]]} {
    lappend new_cells $inst
  }
}
puts "eco: [llength $new_cells] new cells, [format %.2f [eco_area $new_cells]] um2"

# SWEEP
set swept [eco_sweep [dict values $eco_old_d]]
puts "eco: $swept gates of the old cones swept"

# PLACEMENT
set anchor [eco_find_inst $eco_window_anchor]
set window [eco_open_window [eco_location $anchor] [eco_area $new_cells] $eco_window_factor $eco_window_step]
eco_seed_places $new_cells $window 8
eco_clock_new_flops
connect_supplies
eco_legalize $new_cells

# SCAN
# First stages of synchronizers stay off the chains, as in the lane flow.
set new_flops {}
set off_chain {}
foreach name [dict keys $eco_new_flops] {
  set excluded 0
  foreach pattern $chain_excluded {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend off_chain [$block findInst $name]
  } else {
    lappend new_flops [$block findInst $name]
  }
}
eco_stitch $new_flops $eco_chain_clock
eco_tie_off_chain $off_chain $eco_chain_clock

# FURTHER EDITS
# Edits that no register cone carries, each with its own placement
if {[info exists eco_extra_edits]} {
  source $eco_extra_edits
}

# HOLD
# Timed with wires estimated from placement, before routing
estimate_parasitics -placement
set changed [dict create]
foreach inst [concat $new_cells $registers] {
  dict set changed [$inst getName] 1
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getNet] ne "NULL"} {
      foreach driver [[$iterm getNet] getITerms] {
        if {[dict exists $changed [[$driver getInst] getName]] && [[$driver getMTerm] getName] eq "QN"} {
          dict set changed [$inst getName] 1
        }
      }
    }
  }
}
set ::eco_other_misses [dict create]
for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
  set misses [eco_hold_misses $scenes $changed $hold_margin]
  if {[dict size $misses] == 0} {
    break
  }
  puts "eco: hold round $round, [dict size $misses] changed endpoints below $hold_margin ps"
  set buffers [eco_hold_buffers $misses $eco_hold_buffer $eco_prefix]
  foreach inst $buffers {
    dict set changed [$inst getName] 1
  }
  lappend new_cells {*}$buffers
  eco_legalize $buffers
  estimate_parasitics -placement
}
dict for {name slack} $::eco_other_misses {
  puts [format "eco: unchanged endpoint %s at %.1f ps of hold, estimated" $name $slack]
}
connect_supplies
check_placement -verbose
eco_write_changes $eco_dir/reports/changes.tsv
write_stage $eco_dir edit

# ROUTING
# Wires of the nets whose pins changed or moved are removed, and the
# incremental global route and the router take those nets alone.
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed_net [expr {![dict exists $pins_before $name] ||
    [dict get $pins_before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]}]
  if {!$changed_net} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $before [$inst getName]] ||
          [lindex [dict get $before [$inst getName]] 1] ne [$inst getLocation]} {
        set changed_net 1
        break
      }
    }
  }
  if {$changed_net && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "eco: wires of $touched nets removed for routing again"
global_route -end_incremental
detailed_route -output_drc $layout_dir/route/reports/route.drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]
connect_supplies
write_stage $layout_dir/route route

# CHECKS
set violations [count_route_violations $layout_dir/route/reports/route.check.rpt]
if {$violations > 0} {
  flow_problem "$violations routing rule violations left"
}
set antennas [check_antennas -report_file $layout_dir/route/reports/route.antenna.rpt]
puts "eco: $antennas antenna violations after routing"
check_placement -verbose
extract_routed $layout_dir/route/route.spef
write_summary $eco_dir edit $scenes [list "new cells  [llength $new_cells]" "swept gates  $swept" \
  "route violations  $violations" "antenna violations $antennas" "limits broken  [limit_violations]"]
stop_on_problems edit

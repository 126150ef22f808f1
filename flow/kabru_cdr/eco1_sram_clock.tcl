source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/stage.tcl
source flow/kabru_cdr/setup.tcl
source flow/kabru_cdr/common.tcl
stage_start

set start_db [env_or TOP_ECO_START build/$design/final/$design.odb]
set eco_dir $layout_dir/eco1
file mkdir $eco_dir/reports $route_dir/reports

# SRAM CLOCK PINS
# The SRAM clock pins are held to the 60 ps of slew at the typical corner
# that sign-off applies to register clock pins. Only a pin over the limit
# gets a buffer, since a buffer on a short leaf makes its SRAM's clock later:
# on gen_hist[1] (54.8 ps) the trial gave 13 ps more at SS and 9 ps less
# hold at FF. On the long wire to gen_hist[0] the strong clock buffer
# gains back in wire delay what it costs, where a BUFx4 made the clock
# 31 ps later.
set sram_slew_limit 60
set sram_buffer_master [lindex $clock_buffers end]
set site_reach 5.0                          ;# um from the wanted place that free fill is sought

# SESSION
# As the other stages after the tree, with the typical corner as well, at
# which the SRAM clock pins are judged
read_technology
read_corner ss
read_top_sram_views
read_lef $lane_views_dir/$lane_design.lef
read_liberty $lane_views_dir/$lane_design.ss.lib
read_db $start_db
set clock_tree_built 1
set scenes [read_top_scenes [dict create func $sdc_file shift $shift_sdc_file] {ss tt ff}]
set_flow_dont_use
unset_dont_use $hold_cells
set_wire_values
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# Greatest rising or falling slew at a pin in one scene, in ps
proc pin_slew {pin scene} {
  with_output_to_variable text {report_slews -scenes $scene -digits 2 $pin}
  if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
    error "no slew at [get_full_name $pin] in $scene"
  }
  return [expr {max($rise, $fall)}]
}

# Worst slack of the paths given by args over the scenes given
proc worst_path_slack {scenes delay args} {
  set paths [find_timing_paths {*}$args -path_delay $delay -scenes $scenes -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Clock pin, data inputs and histogram engine registers of each SRAM, by
# its Liberty pins and by the engine that holds it
proc sram_pins {} {
  set block [ord::get_db_block]
  set registers [all_registers -cells]
  set srams {}
  foreach name [rams_in_order] {
    set inst [sta::db_inst_to_sta [$block findInst $name]]
    set clock_pin ""
    set inputs {}
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      if {[get_property $pin is_register_clock]} {
        set clock_pin $pin
      } else {
        lappend inputs $pin
      }
    }
    if {$clock_pin eq ""} {
      error "SRAM $name has no clock pin"
    }
    set engine [lindex [split [get_full_name $inst] .] 0].
    set engine_registers {}
    foreach register $registers {
      if {[string first $engine [get_full_name $register]] == 0} {
        lappend engine_registers $register
      }
    }
    lappend srams [dict create name [get_full_name $inst] clock $clock_pin inputs $inputs engine $engine_registers]
  }
  return $srams
}

# Slew and arrival at an SRAM clock pin, hold and setup at its inputs, setup
# of its read paths and the worst setup into its engine's registers
proc sram_figures {sram} {
  set clock [dict get $sram clock]
  set figures [dict create]
  foreach corner {tt ss} {
    dict set figures slew_$corner [pin_slew $clock func_$corner]
  }
  foreach corner {ss ff} {
    set scene func_$corner
    dict set figures hold_$corner [worst_path_slack $scene min -to [dict get $sram inputs]]
    dict set figures write_$corner [worst_path_slack $scene max -to [dict get $sram inputs]]
    dict set figures read_$corner [worst_path_slack $scene max -from $clock]
    dict set figures engine_$corner [worst_path_slack $scene max -to [dict get $sram engine]]
  }
  with_output_to_variable text {report_arrival -scene func_ss -digits 2 $clock}
  regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late
  with_output_to_variable text {report_arrival -scene func_ff -digits 2 $clock}
  regexp {\(core_clk \^\) r ([-0-9.]+):} $text -> early
  dict set figures arrival_ss $late
  dict set figures arrival_ff $early
  return $figures
}

proc figure_lines {srams before after} {
  set lines [list [format "%-38s %-13s %-13s %-13s %-13s %-13s %-13s %-13s %-13s" SRAM \
    "slew TT" "slew SS" "hold SS" "hold FF" "loop SS" "loop FF" "clock SS" "clock FF"]]
  foreach sram $srams {
    set name [dict get $sram name]
    set row [format "%-38s" $name]
    foreach key {slew_tt slew_ss hold_ss hold_ff engine_ss engine_ff arrival_ss arrival_ff} {
      set old [dict get $before $name $key]
      set new [dict get $after $name $key]
      append row [format " %-13s" [format "%.1f/%.1f" $old $new]]
    }
    lappend lines $row
  }
  lappend lines "Figures in ps, before/after: clock pin slew, hold at the SRAM inputs, worst setup of the"
  lappend lines "histogram loop (SRAM read, engine registers, SRAM write), late clock arrival at the SRAM at"
  lappend lines "SS and early at FF. Setup of the SRAM's read paths and of its inputs:"
  foreach sram $srams {
    set name [dict get $sram name]
    set row [format "%-38s" $name]
    foreach key {read_ss read_ff write_ss write_ff} {
      append row [format " %s %.1f/%.1f" $key [dict get $before $name $key] [dict get $after $name $key]]
    }
    lappend lines $row
  }
  return $lines
}

proc all_sram_figures {srams} {
  set figures [dict create]
  foreach sram $srams {
    dict set figures [dict get $sram name] [sram_figures $sram]
  }
  return $figures
}

# FREE SITES FROM FILL
# The start database has fill in every free site. A new cell takes the run
# of abutting fill cells nearest to its wanted place that is wide enough,
# and only that fill is removed; the gap that it leaves is filled again by
# the final stage.
proc fill_near {x y reach} {
  set fill [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {abs([$box xMin] - $x) > $reach || abs([$box yMin] - $y) > $reach} {
      continue
    }
    dict lappend fill [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  return $fill
}

proc open_site {inst x y reason} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set fill [fill_near $x $y [to_dbu $::site_reach]]
  set best ""
  set best_cost 0
  dict for {row_y cells} $fill {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set i 0} {$i < $count} {incr i} {
      set start [lindex $cells $i 0]
      set end [lindex $cells $i 1]
      set j $i
      while {$end - $start < $width && $j + 1 < $count && [lindex $cells [expr {$j + 1}] 0] == $end} {
        incr j
        set end [lindex $cells $j 1]
      }
      if {$end - $start < $width} {
        continue
      }
      set cost [expr {abs($start + $width / 2 - $x) + abs($row_y - $y)}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $row_y $start [lmap cell [lrange $cells $i $j] {lindex $cell 2}]]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    flow_problem "no free fill within $::site_reach um of [format {%.3f %.3f} [microns $x] [microns $y]] for [$inst getName]"
    return
  }
  lassign $best row_y start removed
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $row_y} {
      $inst setOrient [$row getOrient]
    }
  }
  foreach cell $removed {
    eco_record removed [$cell getName] [[$cell getMaster] getName] "fill where $reason [$inst getName] stands"
    odb::dbInst_destroy $cell
  }
  $inst setLocation $start $row_y
  $inst setPlacementStatus PLACED
  puts [format "eco1: %s at %.3f %.3f um, %.1f um from its wanted place, %d fill cells removed" [$inst getName] \
    [microns $start] [microns $row_y] [microns $best_cost] [llength $removed]]
}

# CHANGE RECORD
# For the sign-off [frozen] exceptions: every cell added, removed or resized
set eco_changes {}
proc eco_record {kind name master reason} {
  lappend ::eco_changes [list $kind $name $master $reason]
}

proc write_changes {file} {
  set out [open $file w]
  puts $out "kind\tinstance\tmaster\treason"
  foreach change $::eco_changes {
    puts $out [join $change "\t"]
  }
  close $out
}

proc count_changes {kind} {
  set count 0
  foreach change $::eco_changes {
    if {[lindex $change 0] eq $kind} {
      incr count
    }
  }
  return $count
}

# START
set srams [sram_pins]
set figures_before [all_sram_figures $srams]
set hold_before [worst_slack -min]
set setup_before [worst_slack -max]
puts [format "eco1: start %s, worst setup %.1f ps, hold %.1f ps" $start_db $setup_before $hold_before]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}
global_route -start_incremental

# BUFFERS AT THE SRAM CLOCK PINS
# Each buffer stands at its pin and drives the pin alone, so the pin's slew
# is the buffer's own into the SRAM's 25 fF; the long wire from the tree
# now ends at a buffer input.
set buffers_added 0
foreach sram $srams {
  set name [dict get $sram name]
  set slew [dict get $figures_before $name slew_tt]
  if {$slew <= $sram_slew_limit} {
    continue
  }
  set iterm [sta::sta_to_db_pin [dict get $sram clock]]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set buffer [insert_buffer -buffer_cell $sram_buffer_master -load_pins [list [dict get $sram clock]] \
    -location [list [microns $x] [microns $y]] -buffer_name sram_clock_buffer -net_name sram_clock]
  set inst [$block findInst [get_full_name $buffer]]
  eco_record added [$inst getName] $sram_buffer_master "buffer at the clock pin of $name"
  eco_record rewired $name $ram_master "clock pin on the output of [$inst getName]"
  open_site $inst $x $y "the clock buffer"
  incr buffers_added
  puts [format "eco1: %s clock pin %.1f ps at TT, buffered by %s on %s" $name $slew [$inst getName] \
    [[[$inst findITerm Y] getNet] getName]]
}
# Every cell of the start stays where it is while the new ones are legalized.
proc legalize_new {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize_new $before

# HOLD AT THE SRAM INPUTS
# The buffer makes the SRAM's clock later and the registers on the tree's
# net above it earlier. Where that breaks hold, a delay cell goes in front
# of each SRAM input that misses, next to its pin.
set hold_added 0
set hold_cell [lindex $hold_cells 0]
foreach sram $srams {
  set worst [worst_path_slack $scenes min -to [dict get $sram inputs]]
  if {$worst eq "" || $worst >= 0} {
    continue
  }
  foreach pin [dict get $sram inputs] {
    set slack [worst_path_slack $scenes min -to $pin]
    if {$slack eq "" || $slack >= 0} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set delay [insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] \
      -location [list [microns $x] [microns $y]] -buffer_name sram_hold -net_name sram_hold]
    set inst [$block findInst [get_full_name $delay]]
    eco_record added [$inst getName] $hold_cell "hold at [get_full_name $pin], [format %.1f $slack] ps after the clock buffer"
    open_site $inst $x $y "the hold cell"
    incr hold_added
  }
}
if {$hold_added > 0} {
  legalize_new $before
}

set figures_placed [all_sram_figures $srams]
set hold_placed [worst_slack -min]
set setup_placed [worst_slack -max]
write_stage $eco_dir place
set lines [concat [figure_lines $srams $figures_before $figures_placed] [list \
  [format "worst setup %.1f ps before, %.1f ps placed; worst hold %.1f ps before, %.1f ps placed" \
    $setup_before $setup_placed $hold_before $hold_placed] \
  "clock buffers $buffers_added, hold cells $hold_added, cells added [expr {$buffers_added + $hold_added}]"]]
set out [open $eco_dir/reports/place.txt w]
foreach line $lines {
  puts $line
  puts $out $line
}
close $out
write_changes $eco_dir/reports/changes.txt

# A trial ends here: its counts are the estimate that is written down before
# the run.
if {[env_or TOP_ECO_TRIAL 0]} {
  puts "eco1: trial at placement, estimate [expr {$buffers_added + $hold_added}] cells \
($buffers_added clock buffers, $hold_added hold cells)"
  stop_on_problems eco1_place
  exit 0
}

# INCREMENTAL ROUTE
# Only nets whose pins changed or moved lose their wires; the router takes
# off those of the nets that insert_buffer split itself.
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] ||
    [dict get $pins_before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $before [$inst getName]] ||
        [lrange [dict get $before [$inst getName]] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
      set changed 1
    }
  }
  if {$changed} {
    lappend touched $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco1: [llength $touched] nets routed again: [join $touched {, }]"
global_route -end_incremental
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -output_drc $route_dir/reports/eco.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# ANTENNAS
# The router cures antennas as it routes; a rerouted long net that still
# breaks the rule gets another round.
set antennas [check_antennas -report_file $route_dir/reports/eco.antenna.rpt]
for {set round 1} {$antennas > 0 && $round <= 2} {incr round} {
  puts "eco1: $antennas antenna violations, routing round [expr {$round + 1}]"
  detailed_route -output_drc $route_dir/reports/eco.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  set antennas [check_antennas -report_file $route_dir/reports/eco.antenna.rpt]
}
connect_supplies

# The database and DEF are written before extraction, which drops the
# router's patches.
write_stage $route_dir eco

# CHECKS
set violations [count_route_violations $route_dir/reports/eco.check.rpt]
if {$violations > 0} {
  flow_problem "$violations routing rule violations left"
}
if {$antennas > 0} {
  flow_problem "$antennas antenna violations"
}
check_placement -verbose
check_supplies
check_macros [list R0 $ram_orient]

# Cells of the start that are gone, moved or changed
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  lassign [dict get $before $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    eco_record resized $name [[$inst getMaster] getName] "was $master"
    incr resized
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    flow_problem "$name moved from $location $orient to [$inst getLocation] [$inst getOrient]"
    incr moved
  }
}
set removed 0
dict for {name state} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
if {$removed != [count_changes removed]} {
  flow_problem "$removed cells of the start are gone, [count_changes removed] of them recorded"
}
write_changes $eco_dir/reports/changes.txt

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set figures_after [all_sram_figures $srams]
foreach sram $srams {
  set name [dict get $sram name]
  set slew [dict get $figures_after $name slew_tt]
  if {$slew > $sram_slew_limit} {
    flow_problem [format "SRAM %s clock pin slew %.1f ps at TT (limit %d)" $name $slew $sram_slew_limit]
  }
  foreach key {hold_ss hold_ff read_ss read_ff write_ss write_ff engine_ss engine_ff} {
    if {[dict get $figures_after $name $key] < 0} {
      flow_problem [format "SRAM %s %s slack %.1f ps" $name $key [dict get $figures_after $name $key]]
    }
  }
}
set lines [concat [figure_lines $srams $figures_before $figures_after] [list \
  "cells added [count_changes added] (clock buffers $buffers_added, hold cells $hold_added)" \
  "fill cells removed [count_changes removed], cells resized $resized, cells of the start moved $moved"]]
set out [open $route_dir/reports/eco.sram_clock.txt w]
puts $out [join $lines "\n"]
close $out
write_summary $route_dir eco $scenes [concat $lines [list "route violations  $violations" \
  "antenna violations $antennas" "limits broken  [limit_violations]"]]
stop_on_problems eco

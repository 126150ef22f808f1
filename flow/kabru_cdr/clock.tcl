source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/stage.tcl
source flow/kabru_cdr/setup.tcl
source flow/kabru_cdr/common.tcl
stage_start

read_technology
read_corner ss
read_top_sram_views
read_lef $lane_views_dir/$lane_design.lef
read_liberty $lane_views_dir/$lane_design.ss.lib
read_db $place_dir/place.odb
read_constraints $sdc_file func
set_flow_dont_use
set_wire_values
protect_afe_nets
estimate_parasitics -placement
set block [ord::get_db_block]
set lanes [lanes_in_order]
set rams [rams_in_order]

# PARTITION INSERTION
# The partitions' own core_clk insertion, from their slow view. Where it
# leaves the top no room the tree is built without it, and the stage fails.
lassign [view_insertion $lane_views_dir/$lane_design.ss.lib core_clk] lane_early lane_late
set lane_insertion [expr {($lane_early + $lane_late) / 2}]
puts [format "partition core_clk insertion %.1f to %.1f ps" $lane_early $lane_late]
set balance_options {}
if {$lane_late >= $insertion_limit} {
  flow_problem [format "the partitions' core_clk insertion of %.1f ps leaves nothing of the %d ps limit" \
    $lane_late $insertion_limit]
  set balance_options -no_insertion_delay
}

# CLOCK ROOT AT THE PORT
# The core_clk mux, the divider and the cfg_clk mux stand right below the
# core_clk port, so that the trunk starts at the north edge and the divider's
# tap and the cfg_clk root are short. The divider and the inverter behind it
# take strong LVT cells, which the repairs leave so. All are fixed there,
# since the tree builder would move the muxes toward their loads.
set cfg_mux [[sta::sta_to_db_pin [lindex [get_property [get_clocks cfg_clk] sources] 0]] getInst]
set divider [register_driving $cfg_mux]
if {$divider eq "NULL"} {
  error "no register drives the cfg_clk mux [$cfg_mux getName]"
}
set core_mux [cell_behind_port core_clk]
$divider swapMaster [[ord::get_db] findMaster $divider_master]
set roots [list $core_mux $divider $cfg_mux]
foreach iterm [$cfg_mux getITerms] {
  set driver [expr {[$iterm getNet] eq "NULL" ? "NULL" : [net_driver [$iterm getNet]]}]
  if {$driver ne "NULL" && [string match INV* [[$driver getMaster] getName]] &&
      [[[$driver findITerm A] getNet] getName] eq [[[$divider findITerm QN] getNet] getName]} {
    $driver swapMaster [[ord::get_db] findMaster $divider_inverter]
    set_dont_touch [sta::db_inst_to_sta $driver]
    lappend roots $driver
  }
}
# The port may lie above an SRAM, where no row runs and no M5 strap reaches
# the top rows. The roots then go to the nearest M5 supply strap that reaches
# their row, so that the rails under them are fed close by; at a row's end
# by the SRAM the rails run 10 um to the next strap, and the roots' current
# dropped VSS by 2.0%.
set port_box [[$block findBTerm core_clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [expr {[[$block getDieArea] yMax] - [to_dbu [expr {4 * $row_height}]]}]
set root_x ""
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} {
        continue
      }
      if {[$wire yMin] > $root_y || [$wire yMax] < $root_y + [to_dbu $row_height]} {
        continue
      }
      set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
      if {$root_x eq "" || abs($x - $port_x) < abs($root_x - $port_x)} {
        set root_x $x
      }
    }
  }
}
if {$root_x eq ""} {
  error "no M5 supply strap reaches the rows below the core_clk port"
}
puts [format "clock roots at the M5 strap at %.3f um, %.1f um from the core_clk port" \
  [microns $root_x] [microns [expr {abs($root_x - $port_x)}]]]
foreach inst $roots offset [lrange {0 -2.0 2.0 4.0} 0 [llength $roots]-1] {
  $inst setLocation [expr {$root_x + [to_dbu $offset]}] $root_y
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $roots {
  $inst setPlacementStatus FIRM
  puts [format "%s at %.1f %.1f um" [$inst getName] {*}[lmap value [$inst getLocation] {microns $value}]]
}

# SRAM CLOCK PINS OFF
# The tree builder would put the SRAMs on a macro tree of their own, with the
# partitions, far from the registers that they exchange data with. Their clock
# pins are taken off now and hung on those registers' leaf nets once the tree
# stands.
set ram_neighbours [dict create]
foreach name $rams {
  set iterm [[$block findInst $name] findITerm clk]
  set neighbours {}
  foreach sink [[$iterm getNet] getITerms] {
    if {[[$sink getMTerm] getName] eq "CLK" && [$sink getInst] ne [$iterm getInst]} {
      lappend neighbours [[$sink getInst] getName]
    }
  }
  dict set ram_neighbours $name $neighbours
  $iterm disconnect
}

# TREES
# core_clk from its port in the middle of the north edge, and cfg_clk behind
# the divider. Each rx_clk port feeds its partition's pin directly, by one
# wire across the gap below the partition, so its net is kept out of the tree
# builder as all AFE nets are kept from repair. The cfg_clk tree must not wait for the
# core_clk tree to spare hold buffers: it keeps ahead of it, and the paths
# from cfg_clk to core_clk registers take the hold buffers instead.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -no_tree_balance -no_gate_clones {*}$balance_options

# DIVIDER ON AN EARLY TAP
# The divider register moves to the root net, right behind the clock mux, so
# that cfg_clk reaches its registers within its limit. It is a clock
# generator and is left out of the core_clk skew figure for that reason. The
# tree's root buffer moves next to the mux, so that the mux drives two short
# wires and the trunk is driven by the buffer.
set root_net [[output_iterm $core_mux] getNet]
foreach iterm [$root_net getITerms] {
  set load [$iterm getInst]
  if {[[$iterm getMTerm] getIoType] eq "INPUT" && [string match BUF* [[$load getMaster] getName]]} {
    $load setLocation {*}[$core_mux getLocation]
  }
}
[$divider findITerm CLK] disconnect
[$divider findITerm CLK] connect $root_net
set_dont_touch [sta::db_inst_to_sta $divider]
puts "divider [$divider getName] now on [$root_net getName], the net behind the core_clk mux"
odb::dbStringProperty_create $block cfg_clock_mux [$cfg_mux getName]

# SRAM CLOCK PINS BACK
# Each SRAM joins the branch of its neighbours, at the level of that branch
# whose arrival comes closest to the neighbours' less the set lead. A clock
# that leads the registers feeding the SRAM covers most of its 50 ps of input
# hold, and gives its read path the time that it takes from them.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
dict for {name neighbours} $ram_neighbours {
  set iterm [[$block findInst $name] findITerm clk]
  set pin [$iterm getBBox]
  set nearest NULL
  set nearest_distance 1e18
  set arrivals {}
  foreach neighbour $neighbours {
    set inst [$block findInst $neighbour]
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    lappend arrivals [pin_arrival [get_pins [get_full_name [sta::db_inst_to_sta $inst]]/CLK]]
    lassign [[net_driver [$clock_pin getNet]] getLocation] x y
    set distance [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
    if {$distance < $nearest_distance} {
      set nearest [$clock_pin getNet]
      set nearest_distance $distance
    }
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $sram_clock_lead}]
  set best $nearest
  set best_gap 1e18
  set net $nearest
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
      break
    }
    set gap [expr {abs([pin_arrival [get_pins [get_full_name [sta::db_inst_to_sta $driver]]/[[[output_iterm $driver] getMTerm] getName]]] - $target)}]
    if {$gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  $iterm connect $best
  puts [format "SRAM %s clock on %s, aimed at %.1f ps" $name [$best getName] $target]
}

# INSERTION AND SKEW AT SS
# Measured in a session of the functional mode alone, since a pin's arrival
# is taken over all modes.
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc report_insertion {file} {
  set block [ord::get_db_block]
  set lines {}
  set core [register_arrivals [all_registers -clock core_clk -cells]]
  set divider_name [get_full_name [sta::db_inst_to_sta $::divider]]
  set core [dict remove $core $divider_name]
  lassign [value_range $core] least mean most
  lappend lines [format "core_clk top registers  %5d  %6.1f to %6.1f ps, mean %6.1f" [dict size $core] $least $most $mean]
  set lanes [dict create]
  foreach lane $::lanes {
    dict set lanes $lane [expr {[pin_arrival [get_pins $lane/core_clk]] + $::lane_insertion}]
  }
  lassign [value_range $lanes] lane_least lane_mean lane_most
  lappend lines [format "core_clk partitions      %5d  %6.1f to %6.1f ps at their registers (pin plus %.1f ps)" \
    [dict size $lanes] $lane_least $lane_most $::lane_insertion]
  set all_least [expr {min($least, $lane_least)}]
  set all_most [expr {max($most, $lane_most)}]
  lappend lines [format "core_clk through the hierarchy: insertion %.1f ps (limit %d), skew %.1f ps (limit %d)" \
    $all_most $::insertion_limit [expr {$all_most - $all_least}] $::skew_limit]
  if {$all_most > $::insertion_limit} {
    flow_problem [format "core_clk insertion %.1f ps over %d" $all_most $::insertion_limit]
  }
  if {$all_most - $all_least > $::skew_limit} {
    flow_problem [format "core_clk skew %.1f ps over %d" [expr {$all_most - $all_least}] $::skew_limit]
  }
  lappend lines [format "divider %s at %.1f ps" $divider_name [pin_arrival [get_pins $divider_name/CLK]]]
  set cfg [register_arrivals [all_registers -clock cfg_clk -cells]]
  lassign [value_range $cfg] cfg_least cfg_mean cfg_most
  lappend lines [format "cfg_clk registers        %5d  %6.1f to %6.1f ps from the core_clk port (limit %d)" \
    [dict size $cfg] $cfg_least $cfg_most $::cfg_insertion_limit]
  if {$cfg_most > $::cfg_insertion_limit} {
    flow_problem [format "cfg_clk insertion %.1f ps over %d" $cfg_most $::cfg_insertion_limit]
  }
  foreach name $::rams {
    set pin [get_pins [get_full_name [sta::db_inst_to_sta [$block findInst $name]]]/clk]
    lappend lines [format "SRAM clock %-40s %6.1f ps" $name [pin_arrival $pin]]
  }
  set out [open $file w]
  foreach line $lines {
    puts $line
    puts $out $line
  }
  close $out
}
file mkdir $clock_dir/reports
report_insertion $clock_dir/reports/clock.insertion.txt

detailed_placement
connect_supplies

# CHECKS
check_macros [list R0 $ram_orient]
check_supplies
report_stage $clock_dir clock_tree
write_stage $clock_dir clock_tree
stop_on_problems clock_tree

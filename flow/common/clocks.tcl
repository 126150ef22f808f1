# Moves the cell that drives a clock root net next to the clock's port,
# inside the core, for the legalizer to finish
proc place_root_at_port {port net} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [[$block findBTerm $port] getBBox]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
  }
  set master [$driver getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  return $driver
}

# Registers that take an input port straight from its pin, or drive an output
# port; with the given ports
proc port_registers {inputs outputs} {
  set registers [dict create]
  set all [dict create]
  foreach register [all_registers -cells] {
    dict set all [get_full_name $register] 1
  }
  if {[llength $inputs] > 0} {
    foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] {
      if {[dict exists $all [get_full_name $cell]]} { dict set registers [get_full_name $cell] 1 }
    }
  }
  if {[llength $outputs] > 0} {
    foreach cell [get_fanin -to $outputs -startpoints_only -only_cells] {
      if {[dict exists $all [get_full_name $cell]]} { dict set registers [get_full_name $cell] 1 }
    }
  }
  set insts {}
  foreach name [dict keys $registers] {
    lappend insts [sta::sta_to_db_inst [get_cells $name]]
  }
  return $insts
}

# Takes the registers' clock pins off their nets, for a branch of their own
proc detach_clock_pins {registers} {
  foreach inst $registers {
    [$inst findITerm CLK] disconnect
  }
}

# A two-level branch from the root net: one buffer at the root's driver, then
# leaf buffers, each at the middle of its group of registers, grouped west to
# east. Returns the new instances.
proc build_register_branch {name root_net registers root_master leaf_master sinks_per_leaf} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set driver NULL
  foreach iterm [$root_net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
  }
  set cells {}

  set root [odb::dbInst_create $block [$db findMaster $root_master] ${name}_root_buffer]
  [$root findITerm A] connect $root_net
  set trunk [odb::dbNet_create $block ${name}_trunk]
  $trunk setSigType CLOCK
  [$root findITerm Y] connect $trunk
  $root setLocation {*}[$driver getLocation]
  $root setPlacementStatus PLACED
  lappend cells $root

  set keyed {}
  foreach inst $registers {
    lappend keyed [list [lindex [$inst getLocation] 0] $inst]
  }
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set groups [expr {int(ceil(double([llength $sorted]) / $sinks_per_leaf))}]
  set per_group [expr {int(ceil(double([llength $sorted]) / $groups))}]
  for {set index 0} {$index < $groups} {incr index} {
    set members [lrange $sorted [expr {$index * $per_group}] [expr {($index + 1) * $per_group - 1}]]
    if {[llength $members] == 0} {
      continue
    }
    set leaf [odb::dbInst_create $block [$db findMaster $leaf_master] ${name}_leaf_buffer_$index]
    [$leaf findITerm A] connect $trunk
    set net [odb::dbNet_create $block ${name}_leaf_$index]
    $net setSigType CLOCK
    [$leaf findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      [$inst findITerm CLK] connect $net
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $leaf setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $leaf setPlacementStatus PLACED
    lappend cells $leaf
  }
  puts "clock branch $name: [llength $registers] registers under [expr {[llength $cells] - 1}] leaf buffers"
  return $cells
}

# Clock arrival at each register's clock pin, midway between early and late
# as sign-off takes it: a dict of register name to ps. With a scene, that
# scene's alone; else the extremes over all scenes.
proc clock_arrivals {clock registers {scene ""}} {
  set arrivals [dict create]
  set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
  set head "([get_full_name [get_clocks $clock]] ^) r "
  foreach register $registers {
    set pin [get_pins -quiet [get_full_name $register]/CLK]
    if {$pin eq ""} {
      continue
    }
    with_output_to_variable text {report_arrival {*}$options -digits 3 $pin}
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      continue
    }
    dict set arrivals [get_full_name $register] [expr {($early + $late) / 2}]
  }
  return $arrivals
}

# Insertion and skew of each clock at one scene, with the rx_clk pin
# registers apart; fails the stage where the rx_clk sinks spread over the
# limit or the pin registers are not the first
proc report_insertion {file clocks rx_clock pin_names limit {scene ""}} {
  set lines {}
  foreach clock $clocks {
    set arrivals [clock_arrivals $clock [all_registers -clock $clock -cells] $scene]
    lassign [value_range $arrivals] least mean most
    lappend lines [format "%-8s %5d sinks  insertion %6.1f to %6.1f ps, mean %6.1f  skew %5.1f ps" \
      $clock [dict size $arrivals] $least $most $mean [expr {$most - $least}]]
    if {$clock ne $rx_clock} {
      continue
    }
    set pins [dict filter $arrivals script {name time} {expr {$name in $pin_names}}]
    set rest [dict filter $arrivals script {name time} {expr {$name ni $pin_names}}]
    lassign [value_range $pins] pin_least pin_mean pin_most
    lassign [value_range $rest] rest_least rest_mean rest_most
    lappend lines [format "  AFE pin registers %4d  %6.1f to %6.1f ps" [dict size $pins] $pin_least $pin_most]
    lappend lines [format "  other rx sinks    %4d  %6.1f to %6.1f ps" [dict size $rest] $rest_least $rest_most]
    set spread [expr {$most - $least}]
    lappend lines [format "  every rx sink within %.1f ps (limit %s), the pin registers %s" $spread $limit \
      [expr {$pin_least <= $rest_least ? "first" : "not first"}]]
    if {$spread > $limit} {
      flow_problem [format "rx_clk sinks spread over %.1f ps, more than %s" $spread $limit]
    }
    if {$pin_least > $rest_least} {
      flow_problem [format "AFE pin registers at %.1f ps, after other rx sinks at %.1f ps" $pin_least $rest_least]
    }
  }
  set out [open $file w]
  foreach line $lines {
    puts $line
    puts $out $line
  }
  close $out
}

# Names of the registers on the given branch's leaf nets
proc branch_registers {name} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match ${name}_leaf_* [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend names [get_full_name [sta::db_inst_to_sta [$iterm getInst]]]
      }
    }
  }
  return $names
}

# Least, mean and greatest of a dict's values
proc value_range {values} {
  set list [dict values $values]
  if {[llength $list] == 0} {
    return {0 0 0}
  }
  set sorted [lsort -real $list]
  return [list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$list] / [llength $list]}] [lindex $sorted end]]
}

# Takes out the buffer that buffer_ports put behind a port, joining its loads
# to the port's net again
proc remove_port_buffer {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    foreach load [$output getITerms] {
      if {[$load getInst] ne $inst} {
        $load disconnect
        $load connect $net
      }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    puts "port $port: buffer $name removed"
    return
  }
}

source [file join [file dirname [info script]] partition_exceptions.tcl]

proc stop_run {message} {
  puts "ERROR: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  stop_run "setting $name is missing"
}

proc readable {file} {
  if {![file readable $file]} {
    stop_run "cannot read $file"
  }
  return $file
}

# Cell libraries of one corner, every flavor
proc corner_liberty {lib_dir corner} {
  set tag [string toupper $corner]
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  }
  return $files
}

# A file name may hold {corner}, for parasitics written per corner
proc for_corner {pattern corner} {
  return [string map [list "{corner}" $corner] $pattern]
}

proc partition_instances {top_cell partition} {
  set instances {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $partition} {
      lappend instances [get_full_name $cell]
    }
  }
  return [lsort -dictionary $instances]
}

# A driver whose net has loads but no parasitics means a file that missed
# its part of the design. Unused outputs drive nothing, and tie cells and
# the buffers behind them only hold constants, which estimates leave out.
proc constant_driver {pin} {
  set cell [get_cells -of_objects $pin]
  if {[string match TIE* [get_property $cell ref_name]]} {
    return 1
  }
  set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
  if {[llength $inputs] == 0} {
    return 0
  }
  foreach input $inputs {
    set net [get_nets -quiet -of_objects $input]
    if {$net eq ""} {
      return 0
    }
    set ties 0
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
        incr ties
      }
    }
    if {$ties == 0} {
      return 0
    }
  }
  return 1
}

proc check_annotation {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set missing {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set is_pin 1
    set pin [lindex [get_pins -quiet $name] 0]
    if {$pin eq ""} {
      set is_pin 0
      set pin [lindex [get_ports -quiet $name] 0]
    }
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $ports] == 0} {
      continue
    }
    if {$is_pin && [constant_driver $pin]} {
      continue
    }
    lappend missing $name
  }
  puts "FLAT_UNANNOTATED [llength $missing] [lrange $missing 0 4]"
}

# The top's constraints see each partition as a timing view, whose arcs can
# be disabled as a whole. A flat partition has no such arcs, and the case
# analysis inside it does what the view could not, so the command is dropped
# for it and listed.
proc view_only_arcs {objects} {
  set kept {}
  foreach object $objects {
    if {[catch {sta::object_type $object} type] == 0 && $type eq "Instance"
        && [get_property $object is_hierarchical]
        && [get_property $object ref_name] eq $::flat_partition} {
      puts "FLAT_VIEW_ARCS_SKIPPED [get_full_name $object]"
    } else {
      lappend kept $object
    }
  }
  return $kept
}

proc inside_partition {name} {
  foreach lane $::flat_lanes {
    if {[string first "$lane/" $name] == 0} {
      return 1
    }
  }
  return 0
}

# Reads libraries, netlists, parasitics and constraints. With propagated
# clocks the constraints are read as after the clock tree, so port budgets
# count from the tree's mean arrival.
proc load_flat_design {} {
  set corner [setting FLAT_CORNER]
  set lib_dir [setting FLAT_LIB_DIR]
  set top [setting FLAT_TOP]
  set partition [setting FLAT_PARTITION]
  set propagated [setting FLAT_PROPAGATED 0]

  # LIBRARIES
  set macro_libs [setting FLAT_MACRO_LIBS none]
  foreach file [concat [corner_liberty $lib_dir $corner] [expr {$macro_libs eq "none" ? {} : $macro_libs}]] {
    read_liberty [readable $file]
  }

  # NETLISTS
  read_verilog [readable [setting FLAT_PARTITION_NETLIST]]
  read_verilog [readable [setting FLAT_TOP_NETLIST]]
  if {![link_design $top]} {
    stop_run "cannot link $top"
  }
  set lanes [partition_instances $top $partition]
  if {[llength $lanes] == 0} {
    stop_run "$top holds no instance of $partition"
  }
  puts "linked $top with [llength $lanes] instances of $partition: [join $lanes { }]"

  # PARASITICS
  set top_spef [for_corner [setting FLAT_TOP_SPEF none] $corner]
  set partition_spef [for_corner [setting FLAT_PARTITION_SPEF none] $corner]
  if {($top_spef eq "none") != ($partition_spef eq "none")} {
    stop_run "parasitics are given for one level only"
  }
  if {$top_spef ne "none"} {
    read_spef [readable $top_spef]
    foreach lane $lanes {
      read_spef -path $lane [readable $partition_spef]
    }
    puts "parasitics: $top_spef on $top, $partition_spef on each partition"
    check_annotation
  } else {
    puts "parasitics: none, wires are not timed"
  }

  # CONSTRAINTS
  if {$propagated} {
    set ::clock_tree_built 1
  }
  set ::flat_partition $partition
  rename ::set_disable_timing {}
  proc ::set_disable_timing {args} {
    set objects [lindex $args end]
    set kept [view_only_arcs $objects]
    if {[llength $kept] > 0 || [llength $objects] == 0} {
      ::sta::set_disable_timing {*}[lrange $args 0 end-1] $kept
    }
  }
  # PORT BUDGET REFERENCE
  # The top's port budgets count from the mean clock arrival at the registers
  # that the top's constraints see. Chip integration reads the block through
  # its hand-off view, written from the top's database, in which the
  # partitions are timing views: its clock pins give the insertion to the
  # top's own registers (at SS from 51 ps at the cfg_clk divider to 466 ps),
  # and each partition's registers lie inside that partition's arcs. Flat,
  # the partitions' registers would join the mean and move it, so by default
  # they are left out of what the constraints' arrival helpers see. With
  # FLAT_PORT_REFERENCE = block every register of the block counts, for
  # comparison.
  set ::flat_lanes $lanes
  set reference [setting FLAT_PORT_REFERENCE top]
  if {$reference ni {block top}} {
    stop_run "FLAT_PORT_REFERENCE is $reference, not block or top"
  }
  puts "port budget reference: mean arrival at the registers of the [expr {$reference eq "top" ? "top alone" : "whole block"}]"
  set wrapped {}
  foreach command [expr {$reference eq "top" ? {::all_registers ::sta::all_registers} : {}}] {
    if {[info commands $command] ne ""} {
      rename $command ${command}_of_design
      proc $command {args} [format {
        set found {}
        foreach object [%s_of_design {*}$args] {
          if {![inside_partition [get_full_name $object]]} {
            lappend found $object
          }
        }
        return $found
      } $command]
      lappend wrapped $command
    }
  }
  set failed [catch {read_sdc [readable [setting FLAT_SDC]]} message]
  foreach command $wrapped {
    rename $command {}
    rename ${command}_of_design $command
  }
  if {$failed} {
    stop_run "constraints [setting FLAT_SDC]: $message"
  }
  set partition_sdc [setting FLAT_PARTITION_SDC none]
  if {$partition_sdc ne "none"} {
    foreach lane $lanes {
      if {[catch {apply_partition_exceptions [readable $partition_sdc] $lane} message]} {
        stop_run "exceptions of $partition_sdc on $lane: $message"
      }
    }
  }
  if {$propagated} {
    set_propagated_clock [all_clocks]
    puts "clocks: propagated"
  } else {
    puts "clocks: ideal"
  }
  return $lanes
}

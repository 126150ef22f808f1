source [file join [file dirname [info script]] flat_design.tcl]

set corner [setting FLAT_CORNER]
set level [setting GRAY_LEVEL]
set first_stage_pattern [setting GRAY_FIRST_STAGES]
set launch_pattern [setting GRAY_LAUNCH]
set sources [setting GRAY_SOURCES none]

# The partition alone, from its own netlist, parasitics and constraints, with
# its clocks defined at its pins
proc load_partition_alone {} {
  set corner [setting FLAT_CORNER]
  set partition [setting FLAT_PARTITION]
  foreach file [corner_liberty [setting FLAT_LIB_DIR] $corner] {
    read_liberty [readable $file]
  }
  read_verilog [readable [setting FLAT_PARTITION_NETLIST]]
  if {![link_design $partition]} {
    stop_run "cannot link $partition"
  }
  set spef [for_corner [setting FLAT_PARTITION_SPEF none] $corner]
  if {$spef ne "none"} {
    read_spef [readable $spef]
    puts "parasitics: $spef"
    check_annotation
  } else {
    puts "parasitics: none, wires are not timed"
  }
  set propagated [setting FLAT_PROPAGATED 0]
  if {$propagated} {
    set ::clock_tree_built 1
  }
  if {[catch {read_sdc [readable [setting FLAT_PARTITION_SDC]]} message]} {
    stop_run "constraints [setting FLAT_PARTITION_SDC]: $message"
  }
  if {$propagated} {
    set_propagated_clock [all_clocks]
  }
}

if {$level eq "partition"} {
  if {[catch {load_partition_alone} message]} {
    stop_run $message
  }
} elseif {$level eq "top"} {
  if {[catch {load_flat_design} lanes]} {
    stop_run $lanes
  }
  puts "GRAY_INSTANCES [join $lanes { }]"
} else {
  stop_run "GRAY_LEVEL is $level, not partition or top"
}

# Late arrival of a rising clock at a register's clock pin
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  foreach line [split $text "\n"] {
    if {[regexp {^\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} [string trim $line] -> early late]} {
      return $late
    }
  }
  return ""
}

# Times at the launching clock pin and at the data pin on the worst path
# between them, and the clocks of both ends
proc path_times {from to} {
  with_output_to_variable text {report_checks -from $from -to $to -path_delay max -format full -digits 3}
  set times [dict create]
  set clocks [regexp -all -inline {clocked by (\S+)\)} $text]
  set launch_clock [lindex $clocks 1]
  set capture_clock [lindex $clocks 3]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+[\^v]\s+(\S+)} $line -> time name]} {
      if {![dict exists $times $name]} {
        dict set times $name $time
      }
    }
  }
  set start [get_full_name $from]
  set end [get_full_name $to]
  if {![dict exists $times $start] || ![dict exists $times $end] || $launch_clock eq "" || $capture_clock eq ""} {
    return ""
  }
  return [list [dict get $times $start] [dict get $times $end] $launch_clock $capture_clock]
}

proc cell_pin {cell name} {
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin name] eq $name} {
      return $pin
    }
  }
  return ""
}

# FIRST STAGES OF THE SYNCHRONIZERS
# Every first stage is measured from the register that launches into it, so
# that a register of several bits crossing bit by bit shows up whatever its
# name. A first stage must see exactly one launching register.
set stages 0
foreach flop [get_cells -hierarchical $first_stage_pattern] {
  set d_pin [cell_pin $flop D]
  if {$d_pin eq ""} {
    continue
  }
  incr stages
  set launches [get_fanin -to $d_pin -startpoints_only -only_cells]
  set names [lmap cell $launches {get_full_name $cell}]
  if {[llength $launches] != 1} {
    puts "GRAY_PROBLEM [get_full_name $flop] has [llength $launches] launching registers: $names"
    continue
  }
  set launch [lindex $launches 0]
  set clock_pin [cell_pin $launch CLK]
  set latency ""
  set times ""
  if {$clock_pin ne ""} {
    set latency [clock_arrival $clock_pin]
    set times [path_times $clock_pin $d_pin]
  }
  if {$latency eq "" || $times eq ""} {
    puts "GRAY_PROBLEM [get_full_name $flop] is not timed from [get_full_name $launch]"
    continue
  }
  lassign $times start end launch_clock capture_clock
  set delay [expr {$end - $start}]
  puts [format "GRAY_BIT %s %s %.2f %.2f %s %s" [get_full_name $flop] [get_full_name $launch] $delay \
    [expr {$latency + $delay}] $launch_clock $capture_clock]
}
puts "GRAY_STAGES $stages"

# REGISTERS OF THE CROSSINGS
# Each bit of every crossing source, and every register named like a Gray
# code, by its name without the bit index
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  regsub {\$.*$} $name {} base
  regsub {\[[0-9]+\]$} $base {} base
  set local [lindex [split $base /] end]
  if {$local in $sources || [string match $launch_pattern $local]} {
    puts "GRAY_REGISTER $name"
  }
}
puts "GRAY_DONE $level $corner"

source [file join [file dirname [info script]] flat_design.tcl]

if {[catch {load_flat_design} message]} {
  stop_run $message
}
set corner [setting FLAT_CORNER]
set first_stage_pattern [setting GRAY_FIRST_STAGES]
set launch_pattern [setting GRAY_LAUNCH]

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
# between them
proc path_times {from to} {
  with_output_to_variable text {report_checks -from $from -to $to -path_delay max -format full -digits 3}
  set times [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+[\^v]\s+(\S+)} $line -> time name]} {
      if {![dict exists $times $name]} {
        dict set times $name $time
      }
    }
  }
  set start [get_full_name $from]
  set end [get_full_name $to]
  if {![dict exists $times $start] || ![dict exists $times $end]} {
    return ""
  }
  return [list [dict get $times $start] [dict get $times $end]]
}

proc cell_pin {cell name} {
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin name] eq $name} {
      return $pin
    }
  }
  return ""
}

# FIRST STAGES FED BY GRAY REGISTERS
# Each first stage must see exactly one launching register, or the bit is not
# a plain crossing and is reported as a problem.
set found 0
foreach flop [get_cells -hierarchical $first_stage_pattern] {
  set d_pin [cell_pin $flop D]
  if {$d_pin eq ""} {
    continue
  }
  set launches [get_fanin -to $d_pin -startpoints_only -only_cells]
  set names [lmap cell $launches {get_full_name $cell}]
  if {[llength [lsearch -all -glob $names $launch_pattern]] == 0} {
    continue
  }
  incr found
  if {[llength $launches] != 1} {
    puts "GRAY_PROBLEM [get_full_name $flop] has [llength $launches] launching registers: $names"
    continue
  }
  set launch [lindex $launches 0]
  set clock_pin [cell_pin $launch CLK]
  set latency [clock_arrival $clock_pin]
  set times [path_times $clock_pin $d_pin]
  if {$latency eq "" || $times eq ""} {
    puts "GRAY_PROBLEM [get_full_name $flop] is not timed from [get_full_name $launch]"
    continue
  }
  set delay [expr {[lindex $times 1] - [lindex $times 0]}]
  puts [format "GRAY_BIT %s %s %.2f %.2f" [get_full_name $flop] [get_full_name $launch] $delay \
    [expr {$latency + $delay}]]
}
# Every Gray register must reach a first stage, or a bus went unmeasured
foreach cell [get_cells -hierarchical $launch_pattern] {
  if {[cell_pin $cell CLK] ne ""} {
    puts "GRAY_REGISTER [get_full_name $cell]"
  }
}
puts "GRAY_FOUND $found"
puts "GRAY_DONE $corner"

source [file join [file dirname [info script]] flat_design.tcl]

if {[catch {load_flat_design} message]} {
  stop_run $message
}
set corner [setting FLAT_CORNER]
set lanes [partition_instances [setting FLAT_TOP] [setting FLAT_PARTITION]]

# TREE PRESENCE
# Before the tree is built one net carries a whole clock domain, and the
# timer's figures for it mean nothing.
set sinks_per_net [dict create]
foreach pin [all_registers -clock_pins] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    dict incr sinks_per_net [get_full_name $net]
  }
}
set widest ""
set widest_sinks 0
dict for {net sinks} $sinks_per_net {
  if {$sinks > $widest_sinks} {
    set widest $net
    set widest_sinks $sinks
  }
}
puts "CLOCK_WIDEST_NET $widest_sinks $widest"

# REGISTER CLOCK ARRIVALS
# Midway between early and late, from the clock's edge at its source port.
# Latches (scan lockups) are no registers of the tree here, and macros and
# memories are listed apart.
proc scope_of {name} {
  foreach lane $::lanes {
    if {[string match $lane/* $name]} {
      return $lane
    }
  }
  return top
}

# Registers that a generated clock is derived from (the cfg_clk divider)
set generators [dict create]
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  foreach source [get_property $clock sources] {
    foreach cell [get_fanin -to $source -startpoints_only -only_cells] {
      dict set generators [get_full_name $cell] [get_full_name $clock]
    }
  }
}
dict for {cell clock} $generators {
  puts "CLOCK_GENERATOR $cell $clock"
}

# Early and late arrival of one clock's rising edge at a pin
proc clock_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set head "([get_full_name $clock] ^) r "
  set at [string first $head $text]
  if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
    return [list $early $late]
  }
  return {}
}

# The register list of a clock ignores case analysis, so a pin is taken only
# where the clock reaches it. A pin's own arrival is the worst over its clocks,
# so a pin that several clocks reach is read clock by clock.
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set blocked 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set reaching [lsort -unique [lmap other [get_property $pin clocks] {get_full_name $other}]]
    if {$name ni $reaching} {
      incr blocked
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[llength $reaching] == 1} {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
    } else {
      lassign [clock_arrival $pin $clock] early late
    }
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      puts "CLOCK_UNTIMED $name [get_full_name $pin]"
      continue
    }
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      set role macro
    } elseif {[dict exists $generators [get_full_name $cell]]} {
      set role generator
    } else {
      set role register
    }
    puts [format "CLOCK_ARRIVAL %s %s %s %.2f %.2f %s" $name [scope_of [get_full_name $pin]] $role \
      [expr {($early + $late) / 2.0 - $edge}] [expr {$late - $edge}] [get_full_name $pin]]
  }
  puts "CLOCK_BLOCKED $name $blocked"
}
puts "CLOCK_DONE $corner"

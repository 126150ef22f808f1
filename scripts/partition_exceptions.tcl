namespace eval ::partition_sdc {
  variable instance ""
  variable clock_map {}
  variable applied 0
  variable skipped {}
}

proc ::partition_sdc::prefixed {patterns} {
  variable instance
  return [lmap pattern $patterns {string cat $instance / $pattern}]
}

# Splits a query's options from its patterns
proc ::partition_sdc::query {command arguments} {
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$word in {-filter -of_objects}} {
      lappend options $word [lindex $arguments [incr i]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  set found [::$command {*}$options [prefixed $patterns]]
  if {[llength $found] == 0} {
    error "$command $patterns matches nothing under $::partition_sdc::instance"
  }
  return $found
}

proc ::partition_sdc::get_cells {args} { query get_cells $args }
proc ::partition_sdc::get_pins {args} { query get_pins $args }
proc ::partition_sdc::get_nets {args} { query get_nets $args }

# A partition port stands for itself, so that an exception on it is seen and
# skipped
proc ::partition_sdc::get_ports {args} {
  return [list partition_port [lsearch -all -inline -not -glob $args -*]]
}

proc ::partition_sdc::all_inputs {args} { return [list partition_port inputs] }
proc ::partition_sdc::all_outputs {args} { return [list partition_port outputs] }

proc ::partition_sdc::get_clocks {args} {
  variable clock_map
  set clocks {}
  foreach name [lsearch -all -inline -not -glob $args -*] {
    if {![dict exists $clock_map $name]} {
      error "partition clock $name has no clock of the top"
    }
    lappend clocks [dict get $clock_map $name]
  }
  return [::get_clocks $clocks]
}

# The top's clock that reaches the instance pin where the partition defines
# its clock
proc ::partition_sdc::create_clock {args} {
  variable instance
  variable clock_map
  set name [lindex $args [expr {[lsearch $args -name] + 1}]]
  set source [lindex $args end]
  if {[lindex $source 0] ne "partition_port"} {
    error "partition clock $name is not defined on a port"
  }
  set pin [::get_pins $instance/[lindex $source 1]]
  set clocks [get_property $pin clocks]
  set names [lsort -unique [lmap clock $clocks {get_full_name $clock}]]
  if {[llength $names] == 1} {
    dict set clock_map $name [lindex $names 0]
  } elseif {$name in $names} {
    dict set clock_map $name $name
  } elseif {[llength $names] == 0} {
    # A clock that case analysis stops at the top has no exceptions to carry
    return
  } else {
    error "pin [get_full_name $pin] carries clocks $names"
  }
}

proc ::partition_sdc::holds_port {arguments} {
  foreach word $arguments {
    if {[lindex $word 0] eq "partition_port"} {
      return 1
    }
  }
  return 0
}

foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
                 set_case_analysis} {
  proc ::partition_sdc::$command {args} [string map [list COMMAND $command] {
    variable skipped
    variable applied
    if {[holds_port $args]} {
      lappend skipped "COMMAND on a partition port"
      return
    }
    ::COMMAND {*}$args
    incr applied
  }]
}

foreach command {set_clock_uncertainty set_clock_latency set_clock_transition set_input_delay
                 set_output_delay set_driving_cell set_load set_timing_derate
                 set_max_transition set_max_capacitance set_max_fanout create_generated_clock
                 set_clock_groups set_propagated_clock set_input_transition} {
  proc ::partition_sdc::$command {args} { return }
}

# The port budgets' mean clock arrival is not needed here, so its script is not read
proc ::partition_sdc::source {file} {
  variable skipped
  lappend skipped "source [file tail $file]"
}
proc ::partition_sdc::at_mean_arrival {clock} { return [list -clock $clock] }

# A procedure body keeps the file's own variables local
proc ::partition_sdc::run {text} {
  eval $text
}

# The partition's mode file, read under one instance of it in the flat
# design. Object queries name the instance's cells, pins and nets, and each
# partition clock becomes the top's clock that reaches the matching pin.
# Clocks, port budgets, drivers, loads and derates are the top's, so those
# commands are skipped, as is an exception on a partition port, which the
# top's file covers. An exception on the instance's cells applies as written.
proc apply_partition_exceptions {file instance} {
  set ::partition_sdc::instance $instance
  set ::partition_sdc::clock_map {}
  set ::partition_sdc::applied 0
  set ::partition_sdc::skipped {}
  set channel [open $file]
  ::partition_sdc::run [read $channel]
  close $channel
  set notes [lsort -unique $::partition_sdc::skipped]
  puts "partition exceptions on $instance: $::partition_sdc::applied applied, clocks\
    [join [lmap {from to} $::partition_sdc::clock_map {string cat $from = $to}] {, }]; skipped: [join $notes {, }]"
}

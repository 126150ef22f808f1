source [file join [file dirname [info script]] handoff_sdc_session.tcl]

set level [setting HANDOFF_LEVEL]
set corners [setting HANDOFF_CORNERS]

# Each hand-off SDC is read as a mode of its own after the flow's modes, so
# that the helper in the flow's constraints picks its pins as in the flow.
set mode_files [dict create func [readable [setting HANDOFF_FUNC_SDC]] shift [readable [setting HANDOFF_SHIFT_SDC]]]
set handoff_modes {}
foreach entry [setting HANDOFF_MODES] {
  lassign [split $entry =] mode file
  dict set mode_files handoff_$mode [readable $file]
  lappend handoff_modes $mode
}

# The helper's pick depends on the libraries read before the constraints (a
# session with the slow corner alone picks other pins), so the slow and the
# fast corner are read as in the flow, whichever of them are compared.
set read_corners [concat ss [lsearch -all -inline -not -regexp $corners {^(ss|ff)$}] ff]
set scenes [open_final_layout $level [setting HANDOFF_DATABASE] [setting HANDOFF_SPEF] $mode_files $read_corners]

proc worst_slack_of {scene side} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : $worst}]
}

# Worst slack at every endpoint
proc endpoint_slacks {scene side} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 10000000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

# Worst slack of the paths from every input port
proc input_slacks {scene side} {
  set slacks [dict create]
  foreach port [get_ports -filter "direction == input" *] {
    set paths [find_timing_paths -from $port -path_delay $side -scenes $scene]
    if {[llength $paths] > 0} {
      dict set slacks [get_full_name $port] [get_property [lindex $paths 0] slack]
    }
  }
  return $slacks
}

# Items timed on one side only, and the largest difference of the others
proc compare {flow handoff} {
  set unmatched {}
  foreach name [dict keys $flow] {
    if {![dict exists $handoff $name]} {
      lappend unmatched $name
    }
  }
  foreach name [dict keys $handoff] {
    if {![dict exists $flow $name]} {
      lappend unmatched $name
    }
  }
  set largest 0.0
  set at -
  dict for {name slack} $flow {
    if {[dict exists $handoff $name]} {
      set difference [expr {abs([dict get $handoff $name] - $slack)}]
      if {$difference > $largest} {
        set largest $difference
        set at $name
      }
    }
  }
  set example [expr {[llength $unmatched] ? [lindex [lsort $unmatched] 0] : "-"}]
  return [list [dict size $flow] [format %.3f $largest] $at [llength $unmatched] $example]
}

# FIGURES
# The worst slacks of the flow's session, and each hand-off mode against its
# flow mode in this same timer, endpoint by endpoint and input by input.
foreach mode $handoff_modes {
  foreach corner $corners {
    foreach side {max min} check {setup hold} {
      set flow_scene ${mode}_$corner
      set handoff_scene handoff_${mode}_$corner
      puts "HANDOFF_WORST flow $mode $corner $check [worst_slack_of $flow_scene $side]"
      puts "HANDOFF_WORST handoff_in_flow $mode $corner $check [worst_slack_of $handoff_scene $side]"
      set endpoints [compare [endpoint_slacks $flow_scene $side] [endpoint_slacks $handoff_scene $side]]
      puts "HANDOFF_SAME $mode $corner $check endpoints [join $endpoints]"
      set inputs [compare [input_slacks $flow_scene $side] [input_slacks $handoff_scene $side]]
      puts "HANDOFF_SAME $mode $corner $check inputs [join $inputs]"
    }
  }
}
puts "HANDOFF_DONE $level"

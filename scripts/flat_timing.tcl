source [file join [file dirname [info script]] flat_design.tcl]

if {[catch {load_flat_design} message]} {
  stop_run $message
}
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]

# An input whose every arc is cut by case analysis ends a path in the timer
# when an exception names only the path's start, as a reset port's bound does
# at a reset bypass in functional mode. Nothing is captured there, so such an
# endpoint is listed and not judged.
proc dead_end {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  set cell [$pin instance]
  set edges 0
  foreach edge [get_timing_edges -of_objects $cell] {
    if {[$edge from_pin] eq $pin} {
      if {![$edge is_disabled_constant]} {
        return 0
      }
      incr edges
    }
  }
  return [expr {$edges > 0}]
}

# WORST AND TOTAL SLACK BY ENDPOINT CLOCK
# One path per endpoint, so the total counts every failing endpoint once.
foreach side {max min} check {setup hold} {
  set worst [dict create]
  set total [dict create]
  set failing [dict create]
  set endpoints [dict create]
  set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
  foreach path $paths {
    set clock [get_property $path endpoint_clock]
    set name [expr {$clock eq "" ? "no_clock" : [get_full_name $clock]}]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      continue
    }
    set endpoint [get_property $path endpoint]
    if {$clock eq "" && [sta::object_type $endpoint] eq "Pin" && [dead_end $endpoint]} {
      puts [format "FLAT_DEAD_END %s %s %s %s %.2f" $mode $corner $check [get_full_name $endpoint] $slack]
      continue
    }
    dict incr endpoints $name
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
    if {$slack < 0} {
      dict set total $name [expr {([dict exists $total $name] ? [dict get $total $name] : 0.0) + $slack}]
      dict incr failing $name
    }
  }
  foreach name [lsort [dict keys $worst]] {
    puts [format "FLAT_SLACK %s %s %s %s %.2f %.2f %d %d" $mode $corner $check $name \
      [dict get $worst $name] \
      [expr {[dict exists $total $name] ? [dict get $total $name] : 0.0}] \
      [expr {[dict exists $failing $name] ? [dict get $failing $name] : 0}] \
      [dict get $endpoints $name]]
  }
}

# WORST PATHS
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
puts "FLAT_DONE $mode $corner"

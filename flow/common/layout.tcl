# Session of a stage after the clock tree: the database of the stage before,
# both modes at the slow and the fast corner, with the port budgets counted
# from the tree's mean arrival
proc open_layout {db_file mode_files} {
  read_technology
  read_corner ss
  read_db $db_file
  set ::clock_tree_built 1
  set scenes [read_scenes $mode_files]
  set_flow_dont_use
  set_wire_values
  return $scenes
}

# Parasitics of the routed wires, by the platform's extraction rules, through
# a SPEF file to the timer
proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# Worst slack over all scenes in ps: max for setup, min for hold
proc worst_slack {side} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

# Rule violations of the routed wires, as the router's own checker counts them
proc count_route_violations {report} {
  drt::check_drc -output_file $report
  set count 0
  set in [open $report]
  foreach line [split [read $in] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} { incr count }
  }
  close $in
  return $count
}

# Slew, capacitance and fanout limits broken, as counts
proc limit_violations {} {
  set counts {}
  foreach kind {slew capacitance fanout} {
    dict set counts $kind [sta::max_${kind}_violation_count]
  }
  return $counts
}

# Summary lines of a routed or placed stage, per scene and clock, with limits
proc write_summary {dir name scenes extra} {
  report_stage $dir $name
  set summary [open $dir/reports/$name.summary.txt a]
  foreach line [concat [scene_slack_lines $scenes] $extra] {
    puts $line
    puts $summary $line
  }
  close $summary
}

# Global route with its congestion table: returns the total usage in percent
# and the total overflow in tracks
proc global_route_with_overflow {args} {
  utl::teeStringBegin
  global_route -verbose {*}$args
  set log [utl::teeStringEnd]
  set usage ""
  set overflow ""
  foreach line [split $log "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> usage h v overflow]} {
      continue
    }
  }
  if {$overflow eq ""} {
    flow_problem "global route printed no congestion table"
  }
  return [list $usage $overflow]
}

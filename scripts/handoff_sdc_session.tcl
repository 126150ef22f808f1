source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/scenes.tcl
source flow/kabru_cdr/common.tcl

proc stop_run {message} {
  puts "ERROR: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop_run "setting $name is missing"
  }
  return $::env($name)
}

proc readable {file} {
  if {![file readable $file]} {
    stop_run "cannot read $file"
  }
  return $file
}

# FINAL LAYOUT AS THE FLOW TIMES IT
# The final stage's session: slow libraries, then the database, then each
# mode's constraints with ::clock_tree_built set, then the other corners'
# scenes, and last the routed parasitics. The port budgets take their
# reference pins while the constraints are read, so the order is kept. A
# typical corner comes ahead of the fast one, which the flow reads last.
# mode_files is a dict of mode to SDC, read in its order.
proc open_final_layout {level database spef mode_files corners} {
  read_corner ss
  if {$level eq "kabru_cdr"} {
    set lane_views [setting HANDOFF_LANE_VIEWS]
    set ::lane_views_dir $lane_views
    set ::lane_design cdr_lane
    set ::ram_master fakeram_256x64
    read_liberty [readable $::lib_dir/$::ram_master.lib]
    read_liberty [readable $lane_views/cdr_lane.ss.lib]
    foreach corner $corners {
      readable $lane_views/cdr_lane.$corner.lib
    }
  }
  read_db [readable $database]
  set ::clock_tree_built 1
  if {$level eq "kabru_cdr"} {
    set scenes [read_top_scenes $mode_files $corners]
  } else {
    set scenes [read_scenes $mode_files $corners]
  }
  set_flow_dont_use
  set_wire_values
  if {$level eq "kabru_cdr"} {
    set_propagated_clock [all_clocks]
  }
  if {[llength $::flow_problems] > 0} {
    stop_run "constraints: [join $::flow_problems {; }]"
  }
  read_spef [readable $spef]
  return $scenes
}

# Every mode at the slow and the fast corner, as scenes named MODE_CORNER.
# The slow libraries are read already. Each mode's SDC is read afresh, so
# that port budgets follow the tree when ::clock_tree_built is set.
proc read_scenes {mode_files {corners {ss ff}}} {
  foreach corner [lrange $corners 1 end] {
    read_corner $corner
  }
  dict for {mode file} $mode_files {
    read_constraints $file $mode
  }
  set scenes {}
  dict for {mode file} $mode_files {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libs $corner]
      lappend scenes ${mode}_$corner
    }
  }
  set_scene [lindex $scenes 0]
  return $scenes
}

# Worst setup and hold slack and total negative slack of each scene, by
# clock of the endpoint, as lines of a stage summary
proc scene_slack_lines {scenes} {
  set lines {}
  foreach scene $scenes {
    foreach side {max min} label {setup hold} {
      set worst [dict create]
      set total [dict create]
      foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 -endpoint_path_count 1] {
        set clock [get_property $path endpoint_clock]
        set name [expr {$clock eq "" ? "unclocked" : [get_full_name $clock]}]
        set slack [get_property $path slack]
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
          dict set worst $name $slack
        }
        if {$slack < 0} {
          dict set total $name [expr {[expr {[dict exists $total $name] ? [dict get $total $name] : 0}] + $slack}]
        }
      }
      foreach name [lsort [dict keys $worst]] {
        set tns [expr {[dict exists $total $name] ? [dict get $total $name] : 0.0}]
        lappend lines [format "%-9s %-5s %-9s WNS %8.1f ps  TNS %10.1f ps" $scene $label $name [dict get $worst $name] $tns]
      }
    }
  }
  return $lines
}

proc stage_start {} {
  set ::stage_clock [clock milliseconds]
}

# Database and DEF of a stage
proc write_stage {dir name} {
  file mkdir $dir
  write_db $dir/$name.odb
  write_def $dir/$name.def
}

# Cells, taps and macros over the core, in percent. Hardened partitions are
# left out of both, since the level above counts only its own cells.
proc core_utilization {{partitions {}}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set used 0.0
  set area [expr {double([$core dx]) * [$core dy]}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getName] in $partitions} {
      set area [expr {$area - $size}]
      continue
    }
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    set used [expr {$used + $size}]
  }
  return [expr {100.0 * $used / $area}]
}

# Worst and total negative setup slack of the paths captured by one clock
proc clock_slack {clock} {
  set worst ""
  set total 0.0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint_clock [get_property $path endpoint_clock]
    if {$endpoint_clock eq "" || [get_full_name $endpoint_clock] ne $clock} {
      continue
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $total]
}

# Summary of a stage: run time, cells, utilization and setup slack per clock
proc report_stage {dir name} {
  file mkdir $dir/reports
  set seconds [expr {([clock milliseconds] - $::stage_clock) / 1000.0}]
  set block [ord::get_db_block]
  set file [open $dir/reports/$name.summary.txt w]
  set lines {}
  lappend lines [format "stage          %s" $name]
  lappend lines [format "run time       %.1f s" $seconds]
  lappend lines [format "instances      %d" [llength [$block getInsts]]]
  lappend lines [format "utilization    %.1f %%" [core_utilization [expr {[info exists ::lane_design] ? $::lane_design : ""}]]]
  set dbu [$block getDefUnits]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  lappend lines [format "cell area      %.1f um2" $area]
  foreach clock [lsort [full_names [all_clocks]]] {
    lassign [clock_slack $clock] worst total
    if {$worst eq ""} {
      lappend lines [format "%-14s no paths" $clock]
    } else {
      lappend lines [format "%-14s WNS %8.1f ps  TNS %10.1f ps" $clock $worst $total]
    }
  }
  foreach line $lines {
    puts $line
    puts $file $line
  }
  close $file

  report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 > $dir/reports/$name.setup.txt
  report_design_area > $dir/reports/$name.area.txt
  report_cell_usage >> $dir/reports/$name.area.txt
}

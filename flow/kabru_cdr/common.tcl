# The router's own commands, through the tools' hooks
source tools/layout_hooks.tcl

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Database name without the escapes of hierarchical brackets
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# Partitions in lane order: lane i is the one whose rx_clk pin port rx_clk<i> drives
proc lanes_in_order {} {
  set order {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::lane_design} {
      continue
    }
    set net [[$inst findITerm rx_clk] getNet]
    set index ""
    foreach bterm [$net getBTerms] {
      regexp {^rx_clk([0-9]+)$} [$bterm getName] -> index
    }
    if {$index eq ""} {
      error "partition [$inst getName] has no rx_clk port"
    }
    lappend order [list $index [$inst getName]]
  }
  return [lmap entry [lsort -integer -index 0 $order] {lindex $entry 1}]
}

# SRAMs in lane order, by the histogram engine that holds each
proc rams_in_order {} {
  set order {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::ram_master} {
      continue
    }
    if {![regexp {gen_hist\[([0-9]+)\]} [plain_name $inst] -> index]} {
      error "SRAM [$inst getName] lies in no histogram engine"
    }
    lappend order [list $index [$inst getName]]
  }
  return [lmap entry [lsort -integer -index 0 $order] {lindex $entry 1}]
}

# Bump sites: VDD and VSS alternate along each row and from row to row
proc bump_sites {die_width die_height} {
  set count [expr {int(floor($die_width / $::bump_pitch))}]
  set first [expr {($die_width - ($count - 1) * $::bump_pitch) / 2.0}]
  set sites {}
  set row 0
  foreach share $::bump_rows {
    set y [expr {$share * $die_height}]
    for {set i 0} {$i < $count} {incr i} {
      set net [expr {($i + $row) % 2 == 0 ? "VDD" : "VSS"}]
      lappend sites [list $net [expr {$first + $i * $::bump_pitch}] $y]
    }
    incr row
  }
  return $sites
}

# Feed points of one net: the middle of each of its M9 straps under each of
# its bump pads
proc bump_sources {net_name} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set half [expr {$::bump_size / 2.0}]
  set points {}
  foreach site [bump_sites [microns [$die dx]] [microns [$die dy]]] {
    lassign $site net x y
    if {$net ne $net_name} {
      continue
    }
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        set centre [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {abs($centre - $x) <= $half && [microns [$box yMin]] <= $y && [microns [$box yMax]] >= $y} {
          lappend points [list M9 $centre $y]
        }
      }
    }
  }
  return $points
}

# Insertion of a clock pin of a timing view, early and late at the fastest
# edge: the first entries of its min and max clock tree paths, in ps
proc view_insertion {lib pin} {
  set text [read [open $lib]]
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "$lib has no pin $pin"
  }
  set body [string range $text $start [expr {$start + 4000}]]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)}]
    if {![regexp $pattern $body -> value]} {
      error "$lib gives pin $pin no $kind"
    }
    lappend values $value
  }
  return $values
}

# Driver instance of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# First cell that an input port drives
proc cell_behind_port {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    return [$iterm getInst]
  }
  error "port $port drives no cell"
}

# The register behind one of a cell's inputs, through buffers and inverters
proc register_driving {inst {depth 3}} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL"} {
      continue
    }
    if {[[$driver getMaster] findMTerm CLK] ne "NULL"} {
      return $driver
    }
    if {$depth > 0 && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      set found [register_driving $driver [expr {$depth - 1}]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

# Every mode at the slow and the fast corner, as scenes named MODE_CORNER,
# with the SRAM's one view and the partition's view of each corner
proc read_top_scenes {mode_files {corners {ss ff}}} {
  set ram_lib $::lib_dir/$::ram_master.lib
  foreach corner [lrange $corners 1 end] {
    read_corner $corner
    read_liberty $::lane_views_dir/$::lane_design.$corner.lib
  }
  dict for {mode file} $mode_files {
    read_constraints $file $mode
  }
  set scenes {}
  dict for {mode file} $mode_files {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode \
        -liberty [concat [corner_libs $corner] $ram_lib $::lane_views_dir/$::lane_design.$corner.lib]
      lappend scenes ${mode}_$corner
    }
  }
  foreach mode [dict keys $mode_files] {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex [dict keys $mode_files] 0]
  set_scene [lindex $scenes 0]
  return $scenes
}

# Clock arrival at each register's clock pin, midway between early and late,
# in the current scene: a dict of instance name to ps
proc register_arrivals {registers} {
  set arrivals [dict create]
  foreach register $registers {
    set pin [get_pins -quiet [get_full_name $register]/CLK]
    if {$pin eq ""} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      continue
    }
    dict set arrivals [get_full_name $register] [expr {($early + $late) / 2}]
  }
  return $arrivals
}

proc pin_arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

# Least, mean and greatest of a dict's values
proc value_range {values} {
  set list [dict values $values]
  if {[llength $list] == 0} {
    return {0 0 0}
  }
  set sorted [lsort -real $list]
  return [list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$list] / [llength $list]}] [lindex $sorted end]]
}

# Worst setup and hold slack and total negative slack of each scene, by the
# clock of the endpoint
proc scene_slack_lines {scenes} {
  set lines {}
  foreach scene $scenes {
    foreach side {max min} label {setup hold} {
      set worst [dict create]
      set total [dict create]
      foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 -endpoint_path_count 1] {
        set clock [get_property $path endpoint_clock]
        set name [expr {$clock eq "" ? "unclocked" : [get_full_name $clock]}]
        if {[string match rx_clk* $name]} {
          set name rx_clk*
        }
        set slack [get_property $path slack]
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
          dict set worst $name $slack
        }
        if {$slack < 0} {
          dict set total $name [expr {([dict exists $total $name] ? [dict get $total $name] : 0) + $slack}]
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

# Nets of the AFE ports, each one wire from the die's edge to a partition's
# pin, which carry no cell of the top
proc protect_afe_nets {} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^(afe[0-9]+_|rx_clk[0-9]|rx_rst_n[0-9])} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      set_dont_touch [sta::db_net_to_sta [$bterm getNet]]
      incr count
    }
  }
  return $count
}

# Session of a stage after the clock tree: the database of the stage before,
# both modes at the slow and the fast corner, with the port budgets counted
# from the tree's mean arrival
proc open_top_layout {db_file} {
  read_technology
  read_corner ss
  read_top_sram_views
  read_lef $::lane_views_dir/$::lane_design.lef
  read_liberty $::lane_views_dir/$::lane_design.ss.lib
  read_db $db_file
  set ::clock_tree_built 1
  set scenes [read_top_scenes [dict create func $::sdc_file shift $::shift_sdc_file]]
  set_flow_dont_use
  unset_dont_use $::hold_cells
  set_wire_values
  set_propagated_clock [all_clocks]
  return $scenes
}

# Router's rule violations as the checker counts them on the routed wires
proc count_route_violations {report} {
  detailed_route -check_only -output_drc $report -verbose 0
  set count 0
  if {[file exists $report]} {
    set in [open $report]
    foreach line [split [read $in] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
    }
    close $in
  }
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

# Summary of a stage after the clock tree, per scene and clock, with extra lines
proc write_summary {dir name scenes extra} {
  set_mode func
  report_stage $dir $name
  set summary [open $dir/reports/$name.summary.txt a]
  foreach line [concat [scene_slack_lines $scenes] $extra] {
    puts $line
    puts $summary $line
  }
  close $summary
}

# SRAM VIEWS
# The shipped abstract is drawn for access along M4 from the west. Turned
# R90, its M4 pins are reached by V4 from M5, and each via's M4 pad would
# touch the M4 obstruction over the pins and the ends of the M4 supply rails,
# which begin 24 nm behind the pins. A run-time copy of the abstract starts
# both the set clearance in from the pin edge; the SRAM has no layout of its
# own that this could contradict.
proc read_top_sram_views {} {
  set source $::platform_dir/lef/$::ram_master.lef
  set copy $::layout_dir/$::ram_master.lef
  file mkdir $::layout_dir
  set in [open $source]
  set text [read $in]
  close $in
  set obstruction "LAYER M4 ;\n    RECT 0 0 "
  set rails [regexp -all -line {^\s+RECT 0\.048 } $text]
  if {[string first $obstruction $text] < 0 || $rails == 0} {
    error "$source has no M4 obstruction or rails of the form the copy expects"
  }
  set text [string map [list $obstruction "LAYER M4 ;\n    RECT $::ram_pin_clearance 0 "] $text]
  regsub -all -line {^(\s+RECT) 0\.048 } $text "\\1 $::ram_pin_clearance " text
  set out [open $copy w]
  puts -nonewline $out $text
  close $out
  puts "SRAM abstract $copy: M4 obstruction and $rails rail shapes start $::ram_pin_clearance um in"
  read_lef $copy
  read_liberty $::lib_dir/$::ram_master.lib
}

# Design repair with the test ports' case analysis lifted, so that the nets of
# scan_en and test_mode, constant in each mode, still get buffer trees
proc repair_design_all_ports {} {
  set held {func {scan_en 0 test_mode 0} shift {scan_en 1 test_mode 1}}
  dict for {mode ports} $held {
    set_mode $mode
    unset_case_analysis [get_ports [dict keys $ports]]
  }
  repair_design
  dict for {mode ports} $held {
    set_mode $mode
    dict for {port value} $ports {
      set_case_analysis $value [get_ports $port]
    }
  }
  set_mode func
}

# Registers clocked through a cell's output: its clock network walked through
# buffers, inverters and clock gates
proc clock_sinks_behind {inst} {
  set sinks {}
  set queue [list [[output_iterm $inst] getNet]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        lappend sinks $load
      } elseif {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
        lappend queue [[output_iterm $load] getNet]
      }
    }
  }
  return $sinks
}


# CHANGE RECORD
# Every cell that the ECO adds, removes or resizes, with the reason, for the
# stage reports and the sign-off [frozen] exceptions
set ::eco_changes {}

# New flops with their clock peers, and the old D nets of rewired registers
set ::eco_new_flops [dict create]
set ::eco_old_d [dict create]

proc eco_record {kind name master reason} {
  lappend ::eco_changes [list $kind $name $master $reason]
}

proc eco_write_changes {file} {
  set out [open $file w]
  puts $out "kind\tinstance\tmaster\treason"
  foreach change $::eco_changes {
    puts $out [join $change "\t"]
  }
  close $out
  set counts [dict create]
  foreach change $::eco_changes {
    dict incr counts [lindex $change 0]
  }
  dict for {kind count} $counts {
    puts "eco: $count $kind"
  }
}

# Changes of an earlier stage, read back so that a later stage adds to them
proc eco_read_changes {file} {
  set in [open $file]
  gets $in
  while {[gets $in line] >= 0} {
    lappend ::eco_changes [split $line "\t"]
  }
  close $in
}

proc eco_find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the start database"
  }
  return $inst
}

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no cell $name"
  }
  return $master
}

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc eco_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# FAN-IN CONES
# The cones come from the patched synthesis (scripts/eco_cones.py). Their
# gates are copied with new names under the prefix; their boundary nets are
# the outputs of registers that the start database already has, found by
# register name, or of the copied registers themselves. A copied register
# that exists keeps its scan flop and gets only a new D net; a new one
# becomes the scan flop of its synthesized flop, clocked from the leaf of the
# nearest register that shares its clock in the patched netlist.
proc eco_apply_cones {file prefix} {
  uplevel #0 [list source $file]
  set block [ord::get_db_block]
  eco_match_registers


  # Nets of the cones by their synthesized name
  set nets [dict create]
  foreach register $::eco_registers {
    lassign $register name master d_net qn_net peers
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      dict set nets $qn_net [[$inst findITerm QN] getNet]
    }
  }
  foreach boundary $::eco_boundary {
    lassign $boundary net kind name pin
    if {$kind eq "port"} {
      error "eco: cone input $net is a port; ports are not joined by the patch"
    }
    # A named cell of the RTL joins by its output pin, as a register does.
    set copied 0
    foreach register $::eco_registers {
      if {[lindex $register 0] eq $name} {
        set copied 1
      }
    }
    if {$copied} {
      continue
    }
    set inst [eco_find_inst $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $name has no pin $pin"
    }
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect [eco_net ${prefix}[$inst getName]_$pin]
    }
    dict set nets $net [$iterm getNet]
  }
  foreach constant $::eco_constants {
    lassign $constant value master
    set tie [odb::dbInst_create $block [eco_master $master] ${prefix}tie_$value]
    set net [eco_net ${prefix}tie_${value}_net]
    [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
    dict set nets $value $net
    eco_record added [$tie getName] $master "constant of a copied cone"
  }

  # Registers
  set registers {}
  foreach register $::eco_registers {
    lassign $register name master d_net qn_net peers
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set scan_master [scan_master_for $master]
      if {$scan_master eq ""} {
        error "eco: no scan flop for $name ($master)"
      }
      # A bus bit's brackets are escaped, as the netlist reader stores them;
      # bare, the DEF and the parasitics would name another instance.
      set inst [odb::dbInst_create $block [eco_master $scan_master] [string map {[ \\[ ] \\]} $name]]
      set qn [eco_net ${prefix}[string map {"\$" "_" "\[" "_" "\]" "_"} $name]_qn]
      [$inst findITerm QN] connect $qn
      dict set nets $qn_net $qn
      dict set ::eco_new_flops $name $peers
      eco_record added $name $scan_master "new register of the patched RTL"
    } else {
      dict set ::eco_old_d $name [[$inst findITerm D] getNet]
      eco_record rewired $name [[$inst getMaster] getName] "D from the patched cone; scan flop and chain kept"
    }
    lappend registers $inst
  }

  # Gates
  set gates {}
  foreach gate $::eco_gates {
    lassign $gate name master pins
    set inst [odb::dbInst_create $block [eco_master $master] $prefix$name]
    foreach {pin net} $pins {
      if {![dict exists $nets $net]} {
        dict set nets $net [eco_net $prefix$net]
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: $master has no pin $pin"
      }
      $iterm connect [dict get $nets $net]
    }
    eco_record added [$inst getName] $master "gate of a copied cone"
    lappend gates $inst
  }

  # D pins
  foreach register $::eco_registers inst $registers {
    set d_net [lindex $register 2]
    if {![dict exists $nets $d_net]} {
      error "eco: the cone of [lindex $register 0] has no gate driving $d_net"
    }
    set iterm [$inst findITerm D]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect [dict get $nets $d_net]
  }
  return [list $registers $gates]
}

# A register whose synthesized name changed with its RTL (an enable added or a
# reset taken off) is the one instance of the start database with the same
# name up to the cell suffix. It takes the new name, so that the netlist's
# registers keep the patched synthesis's names, and its cone joins as for
# any register that exists.
proc eco_match_registers {} {
  set block [ord::get_db_block]
  foreach register $::eco_registers {
    set name [lindex $register 0]
    if {[$block findInst $name] ne "NULL" || [string first \$ $name] < 0} {
      continue
    }
    set base [string range $name 0 [string first \$ $name]]
    set found {}
    foreach inst [$block getInsts] {
      if {[string equal -length [string length $base] $base [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] == 1} {
      set inst [lindex $found 0]
      set old [$inst getName]
      if {![$inst rename $name]} {
        error "eco: $old cannot take the name $name"
      }
      eco_record renamed $name [[$inst getMaster] getName] "was $old, the name of the unpatched synthesis"
      puts "eco: $old renamed $name"
    }
  }
}

# Clock of a new flop: the leaf net of the nearest register of its own unit
# that shares its clock in the patched netlist, or of any such register
proc eco_clock_new_flops {} {
  set block [ord::get_db_block]
  dict for {name peers} $::eco_new_flops {
    set flop [$block findInst $name]
    set here [eco_location $flop]
    set unit [lindex [split $name .] 0].
    set own [lsearch -all -inline -glob $peers $unit*]
    if {[llength $own]} {
      set peers $own
    }
    set best NULL
    foreach peer $peers {
      set inst [$block findInst $peer]
      if {$inst eq "NULL" || ![$inst isPlaced]} {
        continue
      }
      if {$best eq "NULL" || [eco_distance [eco_location $inst] $here] < [eco_distance [eco_location $best] $here]} {
        set best $inst
      }
    }
    if {$best eq "NULL"} {
      error "eco: no placed register shares the clock of $name"
    }
    [$flop findITerm CLK] connect [[$best findITerm CLK] getNet]
    puts "eco: $name clocked from [[[$best findITerm CLK] getNet] getName] of [$best getName]"
  }
}

# SWEEP
# Gates of the old cone behind a rewired D pin that now drive nothing
proc eco_sweep {nets} {
  set block [ord::get_db_block]
  set removed 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[llength [$net getBTerms]] > 0} {
        continue
      }
      set driver NULL
      set loads 0
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads > 0} {
        continue
      }
      if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        continue
      }
      set master [$driver getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        continue
      }
      set dead 1
      foreach iterm [$driver getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
          set dead 0
        }
      }
      if {!$dead} {
        continue
      }
      foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || $input eq "NULL" || $input eq $net} {
          continue
        }
        lappend next $input
      }
      eco_record removed [$driver getName] [$master getName] "old cone gate that drives nothing after the patch"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
    }
    set nets [lsort -unique $next]
  }
  return $removed
}

# FILL WINDOW
# Fill is removed only in a square around the given point, grown until the
# free area it leaves is the given multiple of the area to place.
proc eco_open_window {center area factor step} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  lassign $center cx cy
  set half $step
  while {1} {
    set box [list [expr {max([$core xMin], $cx - $half)}] [expr {max([$core yMin], $cy - $half)}] \
      [expr {min([$core xMax], $cx + $half)}] [expr {min([$core yMax], $cy + $half)}]]
    lassign $box x0 y0 x1 y1
    set fill {}
    set free 0.0
    foreach inst [$block getInsts] {
      if {![string match FILLER* [[$inst getMaster] getName]]} {
        continue
      }
      set b [$inst getBBox]
      if {[$b xMin] >= $x0 && [$b xMax] <= $x1 && [$b yMin] >= $y0 && [$b yMax] <= $y1} {
        lappend fill $inst
        set free [expr {$free + double([$b dx]) * [$b dy] / $dbu / $dbu}]
      }
    }
    if {$free >= $factor * $area} {
      break
    }
    if {$x0 == [$core xMin] && $y0 == [$core yMin] && $x1 == [$core xMax] && $y1 == [$core yMax]} {
      error "eco: the core has [format %.2f $free] um2 of fill, short of [format %.2f [expr {$factor * $area}]]"
    }
    incr half $step
  }
  foreach inst $fill {
    eco_record removed [$inst getName] [[$inst getMaster] getName] "fill in the ECO window"
    odb::dbInst_destroy $inst
  }
  puts [format "eco: window %.2f %.2f %.2f %.2f um, %d fill cells removed, %.2f um2 free for %.2f um2" \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
    [llength $fill] $free $area]
  return $box
}

proc eco_area {insts} {
  set dbu [[ord::get_db_block] getDefUnits]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# PLACEMENT
# New cells start at the mean place of what they connect to, within the
# window, and are legalized there while every other cell is locked.
proc eco_seed_places {insts box rounds} {
  lassign $box x0 y0 x1 y1
  set centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  foreach inst $insts {
    $inst setLocation {*}$centre
  }
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $insts {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour ne $inst} {
            lassign [eco_location $neighbour] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs] == 0} {
        continue
      }
      set x [expr {min(max([tcl::mathop::+ {*}$xs] / [llength $xs], $x0), $x1 - [[$inst getMaster] getWidth])}]
      set y [expr {min(max([tcl::mathop::+ {*}$ys] / [llength $ys], $y0), $y1 - [[$inst getMaster] getHeight])}]
      $inst setLocation $x $y
    }
  }
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}

proc eco_legalize {insts} {
  set block [ord::get_db_block]
  set moving [dict create]
  foreach inst $insts {
    dict set moving $inst 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $moving $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# SCAN
# A new flop joins its chain after the nearest flop of the same clock whose
# chain successor has that clock too, so the segment needs no lockup latch.
proc eco_chain_successors {} {
  set successors [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "QN" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        dict set successors [[$iterm getInst] getName] $inst
      }
    }
  }
  return $successors
}

proc eco_stitch {flops clock} {
  set block [ord::get_db_block]
  set clocked [dict create]
  foreach register [all_registers -clock $clock -cells] {
    dict set clocked [[sta::sta_to_db_inst $register] getName] 1
  }
  set successors [eco_chain_successors]
  foreach flop $flops {
    set here [eco_location $flop]
    set best ""
    dict for {name next} $successors {
      if {![dict exists $clocked $name] || ![dict exists $clocked [$next getName]]} {
        continue
      }
      if {$name in $flops || [$next getName] in $flops} {
        continue
      }
      set distance [eco_distance [eco_location [$block findInst $name]] $here]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $name $next]
      }
    }
    if {$best eq ""} {
      error "eco: no chain link of clock $clock for [$flop getName]"
    }
    lassign $best distance name next
    set before [$block findInst $name]
    set chain_net [[$before findITerm QN] getNet]
    [$flop findITerm SI] connect $chain_net
    [$flop findITerm SE] connect [[$before findITerm SE] getNet]
    set si [$next findITerm SI]
    $si disconnect
    $si connect [[$flop findITerm QN] getNet]
    dict set successors $name $flop
    dict set successors [$flop getName] $next
    puts "eco: chain $name -> [$flop getName] -> [$next getName]"
  }
}

# A flop kept off the chains takes the scan enable of the nearest chain flop
# of its clock, and its scan input is tied to its own data input.
proc eco_tie_off_chain {flops clock} {
  set block [ord::get_db_block]
  set clocked [dict create]
  foreach register [all_registers -clock $clock -cells] {
    dict set clocked [[sta::sta_to_db_inst $register] getName] 1
  }
  set successors [eco_chain_successors]
  foreach flop $flops {
    set here [eco_location $flop]
    set best ""
    dict for {name next} $successors {
      if {![dict exists $clocked $name]} {
        continue
      }
      set inst [$block findInst $name]
      set distance [eco_distance [eco_location $inst] $here]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $inst]
      }
    }
    if {$best eq ""} {
      error "eco: no chain flop of clock $clock for [$flop getName]"
    }
    [$flop findITerm SE] connect [[[lindex $best 1] findITerm SE] getNet]
    [$flop findITerm SI] connect [[$flop findITerm D] getNet]
    puts "eco: [$flop getName] kept off the chains, scan input tied to its data input"
  }
}

# HOLD
# Hold paths below the margin that end at a changed cell, by endpoint pin,
# with the worst slack over the scenes
proc eco_hold_misses {scenes changed margin} {
  set misses [dict create]
  foreach scene $scenes {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set slack [get_property $path slack]
      set name [get_full_name $pin]
      if {![dict exists $changed [$inst getName]]} {
        dict set ::eco_other_misses $name $slack
        continue
      }
      if {![dict exists $misses $name] || [lindex [dict get $misses $name] 1] > $slack} {
        dict set misses $name [list $pin $slack]
      }
    }
  }
  return $misses
}

# One delay buffer in front of each missed pin, placed at the pin's cell
proc eco_hold_buffers {misses master prefix} {
  set added {}
  dict for {name miss} $misses {
    lassign $miss pin slack
    set index [incr ::eco_hold_index]
    insert_buffer -load_pins [list $pin] -buffer_cell $master \
      -buffer_name ${prefix}hold_$index -net_name ${prefix}hold_${index}_net
    # The new buffer drives the pin, under the name given or one with a number added
    set load [sta::sta_to_db_pin $pin]
    set inst NULL
    foreach iterm [[$load getNet] getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      error "eco: no $master in front of $name after insert_buffer"
    }
    set sink [$load getInst]
    $inst setLocation [[$sink getBBox] xMin] [[$sink getBBox] yMin]
    $inst setPlacementStatus PLACED
    eco_record added [$inst getName] $master [format "hold buffer at %s (%.1f ps)" $name $slack]
    lappend added $inst
  }
  return $added
}

# Problems found by the checks of a stage; the stage fails at its end if any
set ::flow_problems {}

proc flow_problem {text} {
  puts "FLOW PROBLEM: $text"
  lappend ::flow_problems $text
}

proc stop_on_problems {stage} {
  if {[llength $::flow_problems] > 0} {
    puts "$stage failed with [llength $::flow_problems] problem(s):"
    foreach problem $::flow_problems {
      puts "  $problem"
    }
    exit 1
  }
}

# CONSTRAINTS
# A name that matches nothing leaves a constraint out without an error, so
# the warnings of read_sdc are counted and each one fails the stage.
proc read_constraints {file {mode ""}} {
  set options [expr {$mode eq "" ? {} : [list -mode $mode]}]
  utl::teeStringBegin
  set status [catch {read_sdc {*}$options $file} message]
  set log [utl::teeStringEnd]
  if {$status} {
    flow_problem "constraints $file stopped: $message"
  }
  foreach line [split $log "\n"] {
    # A new mode dropping the default one's constraints is intended.
    if {[string match *STA-3451* $line]} {
      continue
    }
    if {[regexp {(STA-[0-9]+).*(not found|does nothing|no matches|matches nothing|empty)} $line]} {
      flow_problem "constraint matches nothing: [string trim $line]"
    }
  }
}

# Endpoints that match one of the waived patterns are left out; each waiver
# carries its reason where it is set.
proc check_constrained {{waived {}}} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set log [utl::teeStringEnd]
  set open {}
  set listing 0
  foreach line [split $log "\n"] {
    if {[string match {*unconstrained endpoint*} $line]} {
      set listing 1
      continue
    }
    if {!$listing || ![string match "  *" $line]} {
      set listing 0
      continue
    }
    set item [string trim $line]
    set skip 0
    foreach pattern $waived {
      if {[string match $pattern $item]} { set skip 1 }
    }
    if {!$skip} {
      lappend open $item
    }
  }
  if {[llength $open] > 0} {
    flow_problem "[llength $open] unconstrained endpoints, such as [lrange $open 0 4]"
  }
}

# MACROS
# Each block instance is placed and fixed, lies in the core on the
# manufacturing grid, has an allowed orientation and overlaps no other.
proc check_macros {{orientations {R0 R90 R180 R270 MX MY MXR90 MYR90}}} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      flow_problem "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_problem "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      flow_problem "macro $name is off the manufacturing grid at $x $y"
    }
    if {[$inst getOrient] ni $orientations} {
      flow_problem "macro $name has orientation [$inst getOrient], not one of $orientations"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        flow_problem "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      }
    }
  }
  return [llength $macros]
}

# SUPPLIES
# Every supply pin of every instance is on a supply net of its own kind, and
# each supply net's shapes are joined.
proc check_supplies {{floorplanning 0}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 10} {
          flow_problem "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
        incr open
      }
    }
  }
  if {$open > 10} {
    flow_problem "[expr {$open - 10}] more unconnected supply pins"
  }

  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set options [list -net [$net getName]]
    if {$floorplanning} {
      lappend options -floorplanning
    }
    if {[catch {check_power_grid {*}$options} message]} {
      flow_problem "supply net [$net getName] is not joined: $message"
    }
  }
}

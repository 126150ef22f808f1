source flow/common/platform.tcl
source flow/common/checks.tcl

# DATABASE
# A DEF needs the technology and the abstracts of its macros.
set source $::env(PINS_SOURCE)
set output $::env(PINS_OUT)
if {[file extension $source] eq ".def"} {
  read_technology
  foreach lef [env_or PINS_LEFS ""] {
    read_lef $lef
  }
  read_def $source
} else {
  read_db $source
}
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]

# EDGE OF EACH PIN
# Supply pins are left out: they are straps and bump pads over the core,
# never on an edge.
set pins {south {} east {} north {} west {}}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      continue
    }
    foreach box [$bpin getBoxes] {
      incr placed
      set edge ""
      if {[$box yMin] == [$die yMin]} {
        set edge south
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
      } elseif {[$box xMin] == [$die xMin]} {
        set edge west
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set layer [[$box getTechLayer] getName]
      if {$edge eq ""} {
        flow_problem [format "pin %s on %s at (%.3f, %.3f) is off the die edge" $name $layer $x $y]
        continue
      }
      dict lappend pins $edge [list $name $layer $x $y]
    }
  }
  if {$placed == 0} {
    flow_problem "pin $name is not placed"
  }
}

# PIN ORDER
# South and north edges run west to east, east and west edges south to north.
# Nothing is written while a pin is off the edge, so that make never takes a
# failed list for a finished one.
set listed 0
dict for {edge list} $pins {
  puts [format "%-5s %5d pins" $edge [llength $list]]
  incr listed [llength $list]
}
puts "$listed pin shapes of $signal_pins signal pins"
stop_on_problems pin_order

file mkdir [file dirname $output]
set out [open $output w]
puts $out "# edge pin layer x_um y_um"
dict for {edge list} $pins {
  set axis [expr {$edge in {south north} ? 2 : 3}]
  foreach pin [lsort -real -index $axis $list] {
    lassign $pin name layer x y
    puts $out [format "%-5s %-32s %-3s %10.3f %10.3f" $edge $name $layer $x $y]
  }
}
close $out

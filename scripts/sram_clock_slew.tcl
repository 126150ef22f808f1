# Run by the layout tool (PNR in tools/tools.mk) with -exit, with LAYOUT (an .odb, or a .def
# read after the technology and LEFS), SPEF, SDC, LIBS (macro and partition Liberty files
# for every corner), LIBS_TT and LIBS_SS (the same for one corner) and LIMIT (ps at the
# typical corner) in the environment. Prints the slew at each SRAM clock pin at TT and SS.
source flow/common/platform.tcl

# An environment setting, or the default if one is given
proc setting {name args} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  if {[llength $args] > 0} {
    return [lindex $args 0]
  }
  puts "FAIL $name is not set"
  exit 1
}

set layout [setting LAYOUT]
set limit [setting LIMIT]
set corners {tt ss}

# LIBERTY AND LAYOUT
# Liberty comes first, or the layout's cells are linked without timing, and
# the kit's cells come before the macros, since the first file read sets the
# units (ps, as the SDC's).
foreach corner $corners {
  read_corner $corner
}
set shared_libs [setting LIBS {}]
foreach lib $shared_libs {
  read_liberty $lib
}
foreach corner $corners {
  foreach lib [setting LIBS_[string toupper $corner] {}] {
    read_liberty $lib
  }
}
if {[file extension $layout] eq ".def"} {
  read_technology
  foreach lef [setting LEFS {}] {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}

# SCENES
set ::clock_tree_built 1
read_sdc [setting SDC]
foreach corner $corners {
  define_scene $corner -liberty [concat [corner_libs $corner] $shared_libs [setting LIBS_[string toupper $corner] {}]]
}
set_propagated_clock [all_clocks]
read_spef [setting SPEF]

# SRAM CLOCK PINS
# Memories by their Liberty cell; the clock pin is the one that Liberty
# marks as the registers' clock.
set pins {}
foreach inst [get_cells -quiet -filter "is_memory" *] {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]} {
      lappend pins $pin
    }
  }
}
if {[llength $pins] == 0} {
  puts "FAIL no SRAM clock pin in $layout"
  exit 1
}

# A pin reads as sharp where its driver has no timing or its net no wire, so
# each pin needs a clock, a driver with a Liberty cell, and parasitics.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [lmap line [split $annotation "\n"] {string trim $line}]
set failed 0
foreach pin $pins {
  set name [get_full_name $pin]
  if {[llength [get_property $pin clocks]] == 0} {
    puts "FAIL $name: no clock reaches it"
    incr failed
  }
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 0} {
    puts "FAIL $name: its net [get_full_name $net] has no driver"
    incr failed
  }
  foreach driver $drivers {
    if {[get_property $driver liberty_port] eq ""} {
      puts "FAIL $name: its driver [get_full_name $driver] has no Liberty cell"
      incr failed
    }
    if {[lsearch -exact $unannotated [get_full_name $driver]] >= 0} {
      puts "FAIL $name: its net [get_full_name $net] has no parasitics in the SPEF"
      incr failed
    }
  }
}

proc pin_slew {pin scene} {
  with_output_to_variable text {report_slews -scenes $scene -digits 2 $pin}
  if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
    return ""
  }
  return [expr {max($rise, $fall)}]
}

# SLEW
puts [format "%-48s %8s %8s" "SRAM clock pin" "TT ps" "SS ps"]
set worst 0
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $pins] {
  set typical [pin_slew $pin tt]
  set slow [pin_slew $pin ss]
  if {$typical eq "" || $slow eq ""} {
    puts "FAIL [get_full_name $pin]: no slew, the clock does not reach it"
    incr failed
    continue
  }
  puts [format "%-48s %8.1f %8.1f" [get_full_name $pin] $typical $slow]
  set worst [expr {max($worst, $typical)}]
  if {$typical > $limit} {
    puts [format "FAIL %s: %.1f ps at TT, over %s" [get_full_name $pin] $typical $limit]
    incr failed
  }
}
if {$failed > 0} {
  puts "FAIL $failed problem(s) at [llength $pins] SRAM clock pins"
  exit 1
}
puts [format "PASS %d SRAM clock pins, worst %.1f ps at TT (limit %s)" [llength $pins] $worst $limit]

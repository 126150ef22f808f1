proc stop_run {message} {
  puts "ERROR: $message"
  exit 1
}

foreach name {LEVEL_LAYOUT LEVEL_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop_run "setting $name is missing"
  }
}
foreach lef $::env(LEVEL_LEFS) {
  if {![file readable $lef]} {
    stop_run "cannot read $lef"
  }
  read_lef $lef
}
set layout $::env(LEVEL_LAYOUT)
if {![file readable $layout]} {
  stop_run "cannot read $layout"
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc box_area {box} {
  return [expr {double([$box dx]) * [$box dy] / $::dbu / $::dbu}]
}

# INSTANCES BY KIND
# Logic cells count for the flavor share. Taps count for area, fill and
# decaps for neither. A block is an SRAM or a partition.
set counts [dict create]
set areas [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [box_area [$inst getBBox]]
  set type [$master getType]
  if {[$master isBlock]} {
    puts [format "LEVEL_BLOCK %s %s %.4f" $name [$inst getName] $area]
  } elseif {[$master isFiller] || [string match *SPACER* $type] || [string match DECAP* $name] || [string match FILLER* $name]} {
    set key [list fill $name]
  } elseif {[string match *WELLTAP* $type] || [string match *ENDCAP* $type] || [string match TAPCELL* $name]} {
    set key [list tap $name]
  } else {
    set key [list logic $name]
  }
  if {![$master isBlock]} {
    dict incr counts $key
    dict set areas $key [expr {([dict exists $areas $key] ? [dict get $areas $key] : 0.0) + $area}]
  }
}
dict for {key count} $counts {
  puts [format "LEVEL_CELLS %s %s %d %.4f" {*}$key $count [dict get $areas $key]]
}
puts [format "LEVEL_AREA die %.4f" [box_area [$block getDieArea]]]
puts [format "LEVEL_AREA core %.4f" [box_area [$block getCoreArea]]]
puts "LEVEL_DONE [$block getName]"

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

proc thousands {count} {
  set digits [string reverse $count]
  return [string reverse [string trimright [regsub -all {...} $digits {&,}] ,]]
}

# SYNTHESIZED CELLS
# The counts that make counts writes end with the netlist that goes to
# layout; its cell count holds the macros.
set counts_file [readable [setting PLACED_COUNTS]]
set handle [open $counts_file]
set counts_text [read $handle]
close $handle
if {![regexp {Netlist for layout[^\n]*\ncells ([0-9]+), flops ([0-9]+), macros ([0-9]+)} $counts_text -> \
      netlist_cells flops macros]} {
  stop_run "$counts_file holds no cell count of the netlist for layout"
}

# PLACED CELLS BY CLASS
read_db [readable [setting PLACED_DB]]
set block [ord::get_db_block]
set level [$block getName]
set classes {logic 0 taps 0 ties 0 fill 0}
set blocks [dict create]
set unplaced {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [$inst getName]
  }
  if {[$master isBlock]} {
    dict incr blocks [$master getName]
    continue
  }
  switch -glob -- [$master getType] {
    CORE_WELLTAP - ENDCAP* { dict incr classes taps }
    CORE_TIEHIGH - CORE_TIELOW { dict incr classes ties }
    CORE_SPACER { dict incr classes fill }
    CORE - CORE_* { dict incr classes logic }
    default { lappend unknown "[$inst getName] ([$master getName], [$master getType])" }
  }
}
if {[llength $unplaced] > 0} {
  stop_run "[llength $unplaced] instances of $level are not placed, such as [lrange $unplaced 0 2]"
}
if {[llength $unknown] > 0} {
  stop_run "[llength $unknown] instances of $level are of no known class, such as [lindex $unknown 0]"
}
if {[dict get $classes logic] == 0} {
  stop_run "$level holds no standard cells"
}
set synthesized [expr {$netlist_cells - $macros}]
set record [dict create level $level synthesized $synthesized flops $flops {*}$classes]
set placed_blocks [lmap {name count} $blocks {format "%d %s" $count $name}]
puts [format "%s: %d cells synthesized (%d flops), placed %d standard cells, %d taps, %d tie cells, %d fill%s" \
  $level $synthesized $flops [dict get $classes logic] [dict get $classes taps] [dict get $classes ties] \
  [dict get $classes fill] [expr {[llength $placed_blocks] ? ", and [join $placed_blocks {, }]" : ""}]]

set handle [open [setting PLACED_RECORD] w]
puts $handle $record
close $handle

# TABLE
# The top's run adds each partition's record times its copies in this
# database and writes the table of all levels and the block.
if {![info exists ::env(PLACED_TABLE)]} {
  exit
}
set rows {}
set total [dict create synthesized 0 flops 0 logic 0 taps 0 ties 0 fill 0]
set parts {}
foreach part_file [setting PLACED_PARTITIONS] {
  set handle [open [readable $part_file]]
  set part [read $handle]
  close $handle
  set name [dict get $part level]
  if {![dict exists $blocks $name]} {
    stop_run "$level holds no instance of $name"
  }
  set copies [dict get $blocks $name]
  lappend rows [list "``$name``, one of $copies" $part]
  lappend parts "$copies x ``$name``"
  dict for {key value} $total {
    dict incr total $key [expr {$copies * [dict get $part $key]}]
  }
}
lappend rows [list "``$level``, own cells" $record]
dict for {key value} $total {
  dict incr total $key [dict get $record $key]
}
lappend rows [list "block, [join $parts {, }] and the top" $total]

set handle [open [setting PLACED_TABLE] w]
puts $handle ".. list-table::\n   :header-rows: 1\n"
set header {level {synthesized cells} {of which flops} {placed standard cells} taps {tie cells} fill
  {placed with taps, tie cells and fill}}
set lead "*"
foreach title $header {
  puts $handle "   $lead - $title"
  set lead " "
}
foreach row $rows {
  lassign $row label figures
  set with 0
  foreach class {logic taps ties fill} {
    incr with [dict get $figures $class]
  }
  puts $handle "   * - $label"
  foreach value [list {*}[lmap key {synthesized flops logic taps ties fill} {dict get $figures $key}] $with] {
    puts $handle "     - [thousands $value]"
  }
}
close $handle

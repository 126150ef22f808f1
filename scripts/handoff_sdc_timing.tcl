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

set level [setting HANDOFF_LEVEL]
set corner [setting HANDOFF_CORNER]

# DESIGN
# Only what the hand-off set and the kit give: the corner's Liberty, the
# macros' views of that corner, the netlist and the parasitics.
foreach lib [setting HANDOFF_LIBERTY] {
  read_liberty [readable $lib]
}
read_verilog [readable [setting HANDOFF_NETLIST]]
link_design $level

# CONSTRAINTS
# The markers bound what the SDC itself printed.
set sdc [readable [setting HANDOFF_SDC]]
puts "HANDOFF_READ_BEGIN"
if {[catch {read_sdc $sdc} message]} {
  puts "HANDOFF_READ_END"
  stop_run "$sdc stopped: $message"
}
puts "HANDOFF_READ_END"

# The parasitics come after the SDC, whose port loads they would otherwise
# miss.
read_spef [readable [setting HANDOFF_SPEF]]

# WORST SLACK
foreach side {max min} check {setup hold} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts "HANDOFF_WORST handoff $check [expr {$worst eq "" ? "none" : $worst}]"
}
puts "HANDOFF_DONE $level $corner"

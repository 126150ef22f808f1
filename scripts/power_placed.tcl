source flow/common/platform.tcl

# DATABASE
# The layout is read from its DEF, which both place and route tools write.
read_technology
if {$::env(POWER_STEP) eq "power"} {
  read_corner tt
}
read_def $::env(POWER_DEF)

# NETLIST FOR THE SIMULATION
if {$::env(POWER_STEP) eq "netlist"} {
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(POWER_NETLIST)
  exit
}

# PORTS
# No clock is defined, so that every clock net, gated ones included, takes the
# rate the simulation counted rather than its clock's full rate.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PARASITICS
set_wire_values
if {[env_or POWER_SPEF ""] ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# ACTIVITY
# Toggles per ns and the share of time high of each net, by netlist name
set file [open $::env(POWER_ACTIVITY)]
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] name density duty
  set activity($name) [list [expr {$density * 1e9}] $duty]
}
close $file

set nets 0
set missing {}
foreach net [get_nets *] {
  set name [string map {\\ ""} [get_full_name $net]]
  if {$name in {VDD VSS}} {
    continue
  }
  incr nets
  if {![info exists activity($name)]} {
    lappend missing $name
    continue
  }
  lassign $activity($name) density duty
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    sta::set_power_pin_activity $pin $density $duty
  }
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input"} {
    sta::set_power_input_port_activity $port $density $duty
  }
}

set share [expr {$nets ? 100.0 * [llength $missing] / $nets : 100.0}]
set annotation [open $::env(POWER_ANNOTATION) w]
puts $annotation "nets [llength $missing] of $nets without activity ([format %.2f $share]%)"
puts $annotation "annotated [expr {$nets - [llength $missing]}]"
foreach name [lrange [lsort $missing] 0 199] {
  puts $annotation "missing $name"
}
close $annotation
puts "nets without activity: [llength $missing] of $nets ([format %.2f $share]%)"
if {$share > $::env(POWER_MAX_UNANNOTATED)} {
  puts "ERROR: [llength $missing] of $nets nets have no activity, more than $::env(POWER_MAX_UNANNOTATED)%:\
    the activity file $::env(POWER_ACTIVITY) does not fit this netlist"
  exit 1
}

# POWER
report_power
report_power -instances [get_cells *] -format json > $::env(POWER_INSTANCES)

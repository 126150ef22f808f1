# Run by the layout tool (PNR in tools/tools.mk) with -exit, with DATABASE, SPEF, SDC, CORNER
# and PORTS (glob patterns of input ports) in the environment. Prints the
# worst setup and hold slack of the paths from those ports, in ps.
source flow/common/platform.tcl

read_technology
read_corner [string tolower $env(CORNER)]
read_db $env(DATABASE)
read_spef $env(SPEF)
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]

set ports {}
foreach pattern $env(PORTS) {
  lappend ports {*}[get_ports -quiet -filter "direction == input" $pattern]
}
if {[llength $ports] == 0} {
  puts "FAIL no input port matches $env(PORTS)"
  exit 1
}

foreach side {max min} label {setup hold} {
  set paths [find_timing_paths -from $ports -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "$label: no timed path from [llength $ports] ports"
    continue
  }
  set path [lindex $paths 0]
  puts [format "%s: worst slack %.1f ps from %s to %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/stage.tcl
source flow/common/regions.tcl
source flow/cdr_lane/setup.tcl
stage_start

# DESIGN
read_technology
read_corner ss
read_verilog $netlist
link_design $design
read_constraints $sdc_file
set_flow_dont_use
set_wire_values

# OUTLINE
# From the scan-swapped cell area, as setup.tcl derives it
set cell_area [scan_swapped_area]
set core_area [expr {$cell_area * (1.0 + $growth) / $target_utilization}]
set core_height [expr {sqrt($core_area * $aspect)}]
set die_height [expr {round(($core_height + 2 * $core_margin_y) / 2.16) * 2.16}]
set core_width [expr {$core_area / ($die_height - 2 * $core_margin_y)}]
set die_width [expr {ceil(($core_width + 2 * $core_margin_x) / 0.432) * 0.432}]
puts [format "outline: %.1f um2 of cells after the scan swap, core %.1f um2 for %.1f um2, die %.3f x %.3f um" \
  $cell_area [expr {($die_width - 2 * $core_margin_x) * ($die_height - 2 * $core_margin_y)}] $core_area \
  $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# SCAN FLOPS
swap_scan_flops $scan_enable

# AFE PINS
# In the order of afe_ports along the south edge, each on an M5 track: the
# inputs spread evenly over the west half, the outputs over the east half, and
# rx_clk and rx_rst_n at the middle between them.
set track_pitch 0.048
set track_offset 0.012
proc on_track {x} {
  return [expr {round(($x - $::track_offset) / $::track_pitch) * $::track_pitch + $::track_offset}]
}
proc place_south_pins {ports west east} {
  set count [llength $ports]
  set step [expr {$count > 1 ? floor(($east - $west) / ($count - 1) / $::track_pitch) * $::track_pitch : 0}]
  set x [on_track [expr {($west + $east - $step * ($count - 1)) / 2}]]
  foreach port $ports {
    place_pin -pin_name $port -layer $::pin_layer_vertical -pin_size {0.024 0.240} -location [list $x 0.120]
    set x [expr {$x + $step}]
  }
  return $step
}
set afe_groups {west {} middle {} east {}}
set group west
foreach name $afe_ports {
  if {$name in [list $rx_clock rx_rst_n]} {
    dict lappend afe_groups middle $name
    set group east
    continue
  }
  foreach port [lsort -dictionary [full_names [get_ports $name]]] {
    dict lappend afe_groups $group $port
  }
}
set middle [expr {$die_width / 2}]
set middle_gap [expr {4 * $track_pitch * [llength [dict get $afe_groups middle]]}]
set west_step [place_south_pins [dict get $afe_groups west] $pin_corner_keepout [expr {$middle - $middle_gap}]]
place_south_pins [dict get $afe_groups middle] [expr {$middle - $track_pitch * 4}] [expr {$middle + $track_pitch * 4}]
set east_step [place_south_pins [dict get $afe_groups east] [expr {$middle + $middle_gap}] [expr {$die_width - $pin_corner_keepout}]]
set afe_pins [concat {*}[dict values $afe_groups]]
puts [format "AFE pins: %d inputs %.3f um apart, %d outputs %.3f um apart, %s at x %.2f um" \
  [llength [dict get $afe_groups west]] $west_step [llength [dict get $afe_groups east]] $east_step \
  [dict get $afe_groups middle] $middle]

# CORE-SIDE PINS
# core_clk at the middle of the north edge, under the root of its tree; the
# others spread along the north edge beside it.
set core_clock_x [on_track [expr {$die_width / 2}]]
place_pin -pin_name $core_clock -layer $pin_layer_vertical -pin_size {0.024 0.240} \
  -location [list $core_clock_x [expr {$die_height - 0.120}]]
set core_pins {}
foreach port [full_names [all_inputs]] {
  if {$port ni $afe_pins && $port ne $core_clock} { lappend core_pins $port }
}
foreach port [full_names [all_outputs]] {
  if {$port ni $afe_pins} { lappend core_pins $port }
}
set_io_pin_constraint -pin_names $core_pins -region top:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $pin_corner_keepout -min_distance 2 -min_distance_in_tracks

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# POWER GRID
# Rails on M1 and M2, straps on M5 that are also the partition's supply pins
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name lane -voltage_domains CORE -pins M5
add_pdn_stripe -grid lane -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
pdngen

# CLOCK DOMAIN REGIONS
# rx_clk registers with the logic that only they read take a band along the
# south edge and core_clk registers with theirs a band along the north edge.
# The buffer entries, which rx_clk writes through their clock gates, logic
# shared by both domains and later buffers fill the band between.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set stops [sequential_instances]
proc behind_clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set owner [dict create]
set seeds {rx {} core {}}
foreach domain {rx core} clock [list $rx_clock $core_clock] {
  foreach name [full_names [all_registers -clock $clock -cells]] {
    set inst [$block findInst $name]
    if {$domain eq "rx" && [$inst findITerm CLK] ne "NULL" && [behind_clock_gate $inst]} {
      continue
    }
    dict lappend owner [$inst getName] $domain
    dict set seeds $domain [concat [dict get $seeds $domain] [data_inputs $inst]]
  }
}
set outputs {rx {} core {}}
foreach port [full_names [all_outputs]] {
  if {$port in $afe_pins} {
    dict lappend outputs rx $port
  } else {
    dict lappend outputs core $port
  }
}
foreach domain {rx core} {
  foreach name [fanin_cone [concat [dict get $seeds $domain] [port_loads [dict get $outputs $domain]]] $stops] {
    dict lappend owner $name $domain
  }
}
set members {rx {} core {}}
dict for {name domains} $owner {
  if {[llength [lsort -unique $domains]] == 1} {
    dict lappend members [lindex $domains 0] $name
  }
}
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set total_area [expr {$total_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_box [$block getCoreArea]
set row_height [expr {round(0.270 * $dbu)}]
set height [$core_box dy]
set rx_top [expr {[$core_box yMin] + round([instances_area [dict get $members rx]] / $total_area * $height / $row_height) * $row_height}]
set core_bottom [expr {[$core_box yMax] - round([instances_area [dict get $members core]] / $total_area * $height / $row_height) * $row_height}]
make_region rx [list [$core_box xMin] [$core_box yMin] [$core_box xMax] $rx_top] [dict get $members rx]
make_region core [list [$core_box xMin] $core_bottom [$core_box xMax] [$core_box yMax]] [dict get $members core]
puts [format "regions: rx %d cells to y %.2f um, core %d cells from y %.2f um, %.2f um between" \
  [llength [dict get $members rx]] [expr {double($rx_top) / $dbu}] \
  [llength [dict get $members core]] [expr {double($core_bottom) / $dbu}] [expr {double($core_bottom - $rx_top) / $dbu}]]

if {$edits_file ne ""} {
  source $edits_file
}

# CHECKS
check_constrained
check_macros
check_supplies 1
report_stage $place_dir floorplan
write_stage $place_dir floorplan
stop_on_problems floorplan

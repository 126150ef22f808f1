source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/stage.tcl
source flow/kabru_cdr/setup.tcl
source flow/kabru_cdr/common.tcl
stage_start

# DESIGN
read_technology
read_corner ss
read_top_sram_views
read_lef $lane_views_dir/$lane_design.lef
read_liberty $lane_views_dir/$lane_design.ss.lib
read_verilog $netlist
link_design $design
read_constraints $sdc_file
set_flow_dont_use
set_wire_values

set db [ord::get_db]
set block [ord::get_db_block]

# PARTITIONS AND SRAMS
# Lane i is the partition whose rx_clk pin the port rx_clk<i> drives, and
# SRAM i the one inside histogram engine i.
set lanes [lanes_in_order]
set rams [rams_in_order]
set lane_master [$db findMaster $lane_design]
set ram_master_db [$db findMaster $ram_master]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set ram_long [microns [$ram_master_db getHeight]]           ;# 42 um, east to west once turned
set ram_short [microns [$ram_master_db getWidth]]           ;# 16.72 um, the strip's height
puts [format "outline: %d partitions of %.3f x %.3f um, %d SRAMs" [llength $lanes] $lane_width $lane_height [llength $rams]]

# OUTLINE
# The die is the partition row wide. Its height is the AFE wire gap, the row,
# the channel and the strip of one SRAM with its halo. The channel makes the top's own cells,
# grown by the allowance, and the SRAMs fill the die less the partitions at
# the target utilization.
set cell_area 0.0
set ram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $ram_master} {
    set ram_area [expr {$ram_area + [master_area $master]}]
  } elseif {![$master isBlock]} {
    set scan_name [scan_master_for [$master getName]]
    if {$scan_name ne ""} {
      set master [$db findMaster $scan_name]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set die_width [expr {[llength $lanes] * $lane_width}]
set lanes_area [expr {[llength $lanes] * $lane_width * $lane_height}]
set strip [expr {$ram_short + 2 * $ram_halo}]
set needed [expr {($cell_area * (1.0 + $growth) + $ram_area) / $target_utilization}]
set channel [expr {$needed / $die_width - $strip - $afe_gap}]
set channel [expr {ceil($channel / $row_height) * $row_height}]
if {$channel > $channel_max} {
  flow_problem [format "channel of %.2f um needed, over the %.0f um limit" $channel $channel_max]
}
if {$channel < 2 * $ram_halo} {
  set channel [expr {2 * $ram_halo}]
}
# The SRAMs' pin centres must lie on M4 tracks as well as M5 tracks: each
# via's M4 pad runs along M4 and the router keeps such pads on the tracks.
set m4_track_pitch 0.048
set row_y [expr {$afe_gap + $lane_height}]
set strip_y [expr {ceil(($row_y + $channel + $ram_halo) / $m4_track_pitch) * $m4_track_pitch}]
set die_height [expr {$afe_gap + ceil(($strip_y - $afe_gap + $ram_short + $ram_halo) / $row_height) * $row_height}]
set free_area [expr {$die_width * $die_height - $lanes_area}]
puts [format "outline: %.1f um2 of cells after the scan swap, growth %.0f %%, %.1f um2 of SRAM" \
  $cell_area [expr {100 * $growth}] $ram_area]
puts [format "outline: channel %.2f um, die %.3f x %.3f um (%.2f:1), %.1f um2 beside the partitions" \
  $channel $die_width $die_height [expr {$die_width / $die_height}] $free_area]
puts [format "outline: utilization %.1f %% now, %.1f %% once grown" \
  [expr {100 * ($cell_area + $ram_area) / $free_area}] \
  [expr {100 * ($cell_area * (1.0 + $growth) + $ram_area) / $free_area}]]

# The core starts at the partitions' south edge, above the AFE wire gap, and
# its rows are cut around them. The core stops one row short of the north
# edge, so that the last rail and the straps that end on it stay inside the
# die.
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $afe_gap $die_width [expr {$die_height - $row_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# PARTITIONS
# One row along the south edge in lane order from the west, abutted, the
# AFE wire gap above the edge
set index 0
foreach name $lanes {
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setLocation [to_dbu [expr {$index * $lane_width}]] [to_dbu $afe_gap]
  $inst setPlacementStatus FIRM
  incr index
}

# SRAMS
# SRAM i sits in the strip above partition i, turned R90 so that its pins
# face south toward its engine and the partition. Those of lanes 0 to 3 keep
# to the west side of their slot and those of lanes 4 to 7 to the east side,
# which leaves the middle of the strip to the AXI slave, the bridge and frame
# control. Its M4 pins are reached by V4 from M5 alone, so each SRAM is then
# moved onto the M5 track grid by the offset of a pin.
set m5_track_pitch 0.048
set m5_track_offset 0.012
set index 0
foreach name $rams {
  set inst [$block findInst $name]
  set slot_x [expr {$index * $lane_width}]
  if {$index < [llength $lanes] / 2} {
    set x [expr {$slot_x + $ram_halo}]
  } else {
    set x [expr {$slot_x + $lane_width - $ram_long - $ram_halo}]
  }
  $inst setOrient $ram_orient
  $inst setLocation [to_dbu $x] [to_dbu $strip_y]
  set pin [[$inst findITerm addr_in\[0\]] getBBox]
  set centre [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set shift [expr {round(($centre - $m5_track_offset) / $m5_track_pitch) * $m5_track_pitch + $m5_track_offset - $centre}]
  $inst setLocation [to_dbu [expr {$x + $shift}]] [to_dbu $strip_y]
  $inst setPlacementStatus FIRM
  incr index
}

# SCAN FLOPS
swap_scan_flops scan_en

# AFE PINS
# Each AFE port lies at the die's south edge directly below the partition pin
# that it drives or reads, on that pin's layer and width and as long as it,
# so the ports keep the AFE's bit order exactly as the partition's pins do,
# and each net is one straight wire across the gap.
set afe_ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(afe[0-9]+_|rx_clk[0-9]|rx_rst_n[0-9])} [$bterm getName]]} {
    continue
  }
  lappend afe_ports [$bterm getName]
  set pins [lmap iterm [[$bterm getNet] getITerms] {
    expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}
  }]
  if {[llength $pins] != 1} {
    flow_problem "AFE port [$bterm getName] reaches [llength $pins] partition pins"
    continue
  }
  set pin [lindex $pins 0]
  set shape ""
  foreach mpin [[$pin getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set shape $box
    }
  }
  set layer [$shape getTechLayer]
  set pin_box [$pin getBBox]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [$pin_box xMin] 0 [$pin_box xMax] [$pin_box dy]
  $bpin setPlacementStatus FIRM
}
puts [format "AFE pins: %d on the south edge below their partition pins, across a %.3f um gap" \
  [llength $afe_ports] $afe_gap]

# NORTH PINS
# All other ports in the middle of the north edge, beside the units that
# serve them
set north {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $afe_ports} {
    continue
  }
  lappend north [$bterm getName]
}
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names $north \
  -region top:[expr {$middle - $north_pin_span / 2}]-[expr {$middle + $north_pin_span / 2}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
puts "north pins: [llength $north] in the middle $north_pin_span um of the north edge"

# REPAIR SETTINGS
# Nets that cross the partitions are left unbuffered against crosstalk, which
# no limit asks for. The setting is kept in the database.
skip_crosstalk_cures

# TAPS
# Rows are cut around the partitions and SRAMs with the halo as keep-out
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $ram_halo -halo_width_y $ram_halo

# POWER GRID
source flow/kabru_cdr/grid.tcl

if {$edits_file ne ""} {
  source $edits_file
}

# CHECKS
check_constrained $waived_endpoints
check_macros [list R0 $ram_orient]
check_supplies 1
report_stage $place_dir floorplan
write_stage $place_dir floorplan
stop_on_problems floorplan

# TARGETS
# Utilization is a target met on the final placement, within the tolerance
# either side. A placed design that has not yet had its clock tree, hold
# buffers and final repair is held to the same band once its cells are grown
# by the level's allowance for them (place_growth in the level's settings, or
# its whole growth where it sets none). The die's aspect is judged within 10%
# of 6:1.
set targets {
  cdr_lane  {utilization 58.0 tolerance 2.0 top_layer M5 supply_layer M5 tap_reach 30.0}
  kabru_cdr {utilization 52.0 tolerance 2.0 top_layer M7 supply_layer M9 tap_reach 30.0
             channel 12.0 ram_orient R90 ram_halo 1.0 aspect {5.4 6.6} lanes 8 afe_gap 1.0}
}
set level $::env(CHECK_LEVEL)
set target [dict get $targets $level]
set final [expr {[info exists ::env(CHECK_FINAL)] && $::env(CHECK_FINAL) eq "1"}]
set failures 0

proc figure {name value {verdict ""}} {
  puts [format "%-34s %-16s %s" $name $value $verdict]
}

proc judge {name value ok {limit ""}} {
  if {$ok} {
    figure $name $value "pass $limit"
  } else {
    figure $name $value "FAIL $limit"
    incr ::failures
  }
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# DESIGN
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
foreach lef [env_or CHECK_LEFS ""] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
proc um {value} { return [expr {double($value) / $::dbu}] }
puts "floorplan and scan check of $level, [$block getName], from $::env(CHECK_DEF)[expr {$final ? ", final" : ""}]"
figure die_um [format "%.3f x %.3f" [um [$die dx]] [um [$die dy]]]

# FLOW SETTINGS
source flow/$level/setup.tcl
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
proc layer_index {name} { return [lsearch $::layer_order $name] }
set top_signal [lindex [split $signal_layers -] 1]
judge setting_signal_layers $signal_layers \
  [expr {[layer_index $top_signal] <= [layer_index [dict get $target top_layer]]}] "top <= [dict get $target top_layer]"
judge setting_utilization [format "%.0f %%" [expr {100 * $target_utilization}]] \
  [expr {abs(100 * $target_utilization - [dict get $target utilization]) < 0.01}] "== [dict get $target utilization] %"

# A DEF keeps no core box, and rows cut around macros understate it, so the
# core is the die less the flow's margins (none at the top).
set margin_x [expr {[info exists core_margin_x] ? $core_margin_x : 0.0}]
set margin_y [expr {[info exists core_margin_y] ? $core_margin_y : 0.0}]
set core [odb::Rect]
$core init [expr {[$die xMin] + round($margin_x * $dbu)}] [expr {[$die yMin] + round($margin_y * $dbu)}] \
  [expr {[$die xMax] - round($margin_x * $dbu)}] [expr {[$die yMax] - round($margin_y * $dbu)}]

# UTILIZATION
# Cells, taps and macros over the core; at the top, partitions and their
# footprints are left out of both. A partition's footprint reaches down to
# the south edge: the AFE wires' gap below it takes no cell.
set cell_area 0.0
set macro_area 0.0
set blocked_area 0.0
set rams {}
set partitions {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {[um [$box dx]] * [um [$box dy]]}]
  if {[$master isBlock]} {
    if {[string match fakeram* [$master getName]]} {
      lappend rams $inst
      set macro_area [expr {$macro_area + $area}]
    } else {
      lappend partitions $inst
      set footprint [expr {[um [$box dx]] * [um [expr {[$box yMax] - [$die yMin]}]]}]
      set blocked_area [expr {$blocked_area + $footprint}]
    }
    continue
  }
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
}
set core_area [expr {[um [$core dx]] * [um [$core dy]] - $blocked_area}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
set low [expr {[dict get $target utilization] - [dict get $target tolerance]}]
set high [expr {[dict get $target utilization] + [dict get $target tolerance]}]
figure cells $cells
figure cell_area_um2 [format "%.1f" $cell_area]
figure macro_area_um2 [format "%.1f" $macro_area]
figure core_area_um2 [format "%.1f" $core_area]
if {$final} {
  judge utilization_pct [format "%.1f" $utilization] [expr {$utilization >= $low && $utilization <= $high}] \
    "$low to $high"
} else {
  set allowance [expr {[info exists place_growth] ? $place_growth : $growth}]
  set projected [expr {100 * ($cell_area * (1.0 + $allowance) + $macro_area) / $core_area}]
  figure utilization_pct [format "%.1f" $utilization] "placed"
  judge utilization_grown_pct [format "%.1f" $projected] [expr {$projected >= $low && $projected <= $high}] \
    [format "%s to %s, cells grown by %.0f %%" $low $high [expr {100 * $allowance}]]
}

# SCAN
# Every flop but the reset synchronizers is a scan flop. Once stitched, every
# chain runs from a scan input port through scan flops, lockup latches and
# partitions to a scan output port, and holds every scan flop once.
set plain 0
set scan_flops {}
set tied 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFFHQN* $name] || [string match DFFHQx* $name]} {
    incr plain
  }
  if {[string match SDFH* $name]} {
    lappend scan_flops $inst
    set d [[$inst findITerm D] getNet]
    if {$d ne "NULL" && $d eq [[$inst findITerm SI] getNet]} {
      incr tied
    }
  }
}
figure scan_flops [llength $scan_flops]
judge plain_flops $plain [expr {$plain == 0 && [llength $scan_flops] > 0}] "== 0"
if {$tied == [llength $scan_flops]} {
  figure scan_chains "not stitched" "every scan input still tied to D"
} else {
  # Chain elements that a net reaches, through buffers and inverters (a chain
  # of SDFH flops, which have QN alone, inverts anyway): scan inputs of flops,
  # lockup latches, partitions' scan inputs and scan output ports
  proc chain_next {net {depth 0}} {
    set next {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend next [list flop $inst [$inst findITerm QN]]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend next [list latch $inst [$inst findITerm Q]]
      } elseif {[[$inst getMaster] isBlock] && $pin eq "scan_in"} {
        lappend next [list block $inst [$inst findITerm scan_out]]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A" && $depth < 40} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend next {*}[chain_next $out [expr {$depth + 1}]]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend next [list port [$bterm getName] ""]
      }
    }
    return $next
  }
  set on_chain [dict create]
  set chains 0
  set broken 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![string match scan_in* [$bterm getName]]} {
      continue
    }
    incr chains
    set net [$bterm getNet]
    set length 0
    set end "an open pin"
    while {$net ne "NULL" && $length < 1000000} {
      set next [chain_next $net]
      # A flop kept off the chains has its scan input tied to its own D, which
      # may be the net of a chain too; where the chain goes on elsewhere, it
      # is no branch of it.
      if {[llength $next] > 1} {
        set next [lmap way $next {
          lassign $way kind object
          expr {$kind eq "flop" && [[$object findITerm D] getNet] eq [[$object findITerm SI] getNet] ? [continue] : $way}
        }]
      }
      if {[llength $next] != 1} {
        set end "[llength $next] ways on from [$net getName]"
        break
      }
      lassign [lindex $next 0] kind object out
      if {$kind eq "port"} {
        set end $object
        break
      }
      if {$kind eq "flop"} {
        dict incr on_chain [$object getName]
        incr length
      }
      set net [$out getNet]
    }
    if {![string match scan_out* $end]} {
      if {$broken < 5} {
        puts "  chain from [$bterm getName] breaks: $end"
      }
      incr broken
    }
    figure "chain [$bterm getName]" "$length flops" "to $end"
  }
  # First stages of synchronizers may be kept off the chains, by the level's
  # own list
  set excluded [expr {[info exists chain_excluded] ? $chain_excluded : {}}]
  set twice [llength [dict keys [dict filter $on_chain value 2*]]]
  set missing 0
  foreach inst $scan_flops {
    if {[dict exists $on_chain [$inst getName]]} { continue }
    set skip 0
    foreach pattern $excluded {
      if {[string match $pattern [$inst getName]]} { set skip 1 }
    }
    if {!$skip} { incr missing }
  }
  judge scan_chains_broken $broken [expr {$broken == 0 && $chains > 0}] "== 0, $chains chains"
  judge scan_flops_off_chain $missing [expr {$missing == 0 && $twice == 0}] "== 0"
}

# PINS
# Lane: AFE ports on the south edge in the order of the AFE's bit lanes, all
# others on the north edge. Top: afe<i>_*, rx_clk<i> and rx_rst_n<i> south,
# each at the die's edge directly below the partition pin that it reaches
# (the same x, on the same layer, not overlapping it, the gap at most
# afe_gap um), all others north.
set wrong_side 0
set south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } else {
    set side other
  }
  set afe [regexp {^(rx_clk|rx_rst_n|afe)} $name]
  set expected [expr {$afe ? "south" : "north"}]
  if {$side ne $expected} {
    if {$wrong_side < 5} {
      puts "  $name is on the $side edge, not the $expected"
    }
    incr wrong_side
  }
  if {$afe && $side eq "south"} {
    lappend south [list [$box xMin] $name $bterm]
  }
}
judge pins_on_wrong_edge $wrong_side [expr {$wrong_side == 0}] "== 0"

if {$level eq "cdr_lane"} {
  set by_x {}
  foreach entry [lsort -integer -index 0 $south] {
    lappend by_x [lindex $entry 1]
  }
  set expected {}
  foreach name $afe_ports {
    set bits {}
    foreach pin $by_x {
      if {$pin eq $name || [string match "${name}\\\[*" $pin]} { lappend bits $pin }
    }
    lappend expected {*}[lsort -dictionary $bits]
  }
  judge afe_pins_in_bit_order [llength $by_x] [expr {$by_x eq $expected && [llength $by_x] > 0}] "table order, bit 0 west"
} else {
  set astray 0
  foreach entry $south {
    lassign $entry x name bterm
    set box [$bterm getBBox]
    set found 0
    set gap [expr {round([dict get $target afe_gap] * $dbu)}]
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set pin [$iterm getBBox]
        if {[$pin xMin] + [$pin xMax] == [$box xMin] + [$box xMax] && [$box yMax] < [$pin yMin] &&
            [$pin yMin] - [$box yMax] <= $gap} {
          set found 1
        }
      }
    }
    if {!$found} {
      if {$astray < 5} {
        puts "  $name is not directly below the partition pin that it reaches"
      }
      incr astray
    }
  }
  judge afe_ports_off_partition_pins $astray [expr {$astray == 0 && [llength $south] > 0}] "== 0, [llength $south] ports"
}

# ROUTING AND SUPPLY LAYERS
# Supplies reach exactly the level's supply layer; no signal pin or wire lies
# above the top routing layer.
set highest_supply ""
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer eq "NULL"} { continue }
      set name [$layer getName]
      if {$highest_supply eq "" || [layer_index $name] > [layer_index $highest_supply]} {
        set highest_supply $name
      }
    }
  }
}
judge highest_supply_layer $highest_supply \
  [expr {$highest_supply ne "" && [layer_index $highest_supply] == [layer_index [dict get $target supply_layer]]}] \
  "== [dict get $target supply_layer]"
set highest_signal ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set name [[$box getTechLayer] getName]
      if {$highest_signal eq "" || [layer_index $name] > [layer_index $highest_signal]} { set highest_signal $name }
    }
  }
}
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} { continue }
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} { continue }
    set name [[$shape getTechLayer] getName]
    if {$highest_signal eq "" || [layer_index $name] > [layer_index $highest_signal]} { set highest_signal $name }
  }
}
judge highest_signal_layer $highest_signal \
  [expr {[layer_index $highest_signal] <= [layer_index [dict get $target top_layer]]}] "<= [dict get $target top_layer]"

# TAPS
# Each cell's centre within reach of a tap in its own row, or of taps in both
# rows that share its wells
set row_height [expr {round(0.270 * $dbu)}]
proc row_of {inst} {
  set box [$inst getBBox]
  return [expr {(([$box yMin] + [$box yMax]) / 2 - [$::core yMin]) / $::row_height}]
}
set taps {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend taps [row_of $inst] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set reach [expr {[dict get $target tap_reach] * $dbu}]
proc nearest_tap {row x} {
  if {![dict exists $::taps $row]} { return 1e12 }
  set best 1e12
  foreach tap [dict get $::taps $row] {
    set distance [expr {abs($tap - $x)}]
    if {$distance < $best} { set best $distance }
  }
  return $best
}
set far 0
set worst 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || ![$inst isPlaced]} { continue }
  set box [$inst getBBox]
  set row [row_of $inst]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set own [nearest_tap $row $centre]
  set shared [expr {max([nearest_tap [expr {$row - 1}] $centre], [nearest_tap [expr {$row + 1}] $centre])}]
  set distance [expr {min($own, $shared)}]
  if {$distance > $worst} { set worst $distance }
  if {$distance > $reach} { incr far }
}
figure taps [llength [join [dict values $taps]]]
set worst_text [expr {[dict size $taps] > 0 ? [format "%.1f um" [um $worst]] : "no taps"}]
judge cells_beyond_tap_reach $far [expr {$far == 0 && [dict size $taps] > 0}] \
  "== 0, worst $worst_text, reach [dict get $target tap_reach] um"

# TOP: OUTLINE, PARTITIONS, SRAMS, HALOS AND CHANNEL
if {$level eq "kabru_cdr"} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  lassign [dict get $target aspect] low high
  judge die_aspect [format "%.2f" $aspect] [expr {$aspect >= $low && $aspect <= $high}] "$low to $high"

  set lanes [lsort -integer -index 0 [lmap inst $partitions {list [lindex [$inst getLocation] 0] [$inst getName]}]]
  set names [lmap entry $lanes {lindex $entry 1}]
  set count [dict get $target lanes]
  judge partitions [llength $partitions] [expr {[llength $partitions] == $count && $names eq [lsort -dictionary $names]}] \
    "$count, in lane order from the west"

  # One row on the south edge (above the AFE wires' gap), abutted, R0, the die
  # as wide as the row
  set misplaced 0
  set row_width 0
  set row_y [[[lindex $partitions 0] getBBox] yMin]
  foreach inst $partitions {
    set box [$inst getBBox]
    if {[$box yMin] != $row_y || [$box yMin] - [$die yMin] > round([dict get $target afe_gap] * $dbu) ||
        [$inst getOrient] ne "R0"} {
      incr misplaced
    }
    incr row_width [$box dx]
  }
  set sorted [lmap entry $lanes {[$block findInst [lindex $entry 1]] getBBox}]
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    if {[[lindex $sorted $i] xMin] != [[lindex $sorted [expr {$i - 1}]] xMax]} { incr misplaced }
  }
  figure afe_gap_um [format "%.3f" [um [expr {$row_y - [$die yMin]}]]]
  judge partitions_off_row $misplaced [expr {$misplaced == 0 && $row_width == [$die dx]}] \
    "== 0, abutted, on the south edge within [dict get $target afe_gap] um, R0, die as wide as the row"

  # Standard cells clear of the partitions and of the gap below them
  set inside 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} { continue }
    set cell [$inst getBBox]
    foreach lane $partitions {
      set box [$lane getBBox]
      if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] && [$cell yMax] > [$die yMin] && [$cell yMin] < [$box yMax]} {
        incr inside
      }
    }
  }
  judge cells_over_partitions $inside [expr {$inside == 0}] "== 0"

  # SRAMs: R90, SRAM i over partition i, pin centres on M5 tracks (x) and M4
  # tracks (y), since each is reached by V4 from M5 with a pad along M4
  set wrong 0
  set off_slot 0
  set off_track 0
  foreach ram $rams {
    if {[$ram getOrient] ne [dict get $target ram_orient]} { incr wrong }
    if {[regexp {gen_hist\\?\[([0-9]+)\\?\]} [$ram getName] -> index] && $index < [llength $sorted]} {
      set slot [lindex $sorted $index]
      set box [$ram getBBox]
      if {[$box xMin] < [$slot xMin] || [$box xMax] > [$slot xMax]} { incr off_slot }
    } else {
      incr off_slot
    }
    foreach iterm [$ram getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} { continue }
      set box [$iterm getBBox]
      set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {($centre_x - 12) % 48 != 0 || ($centre_y - 12) % 48 != 0} {
        incr off_track
        break
      }
    }
  }
  judge srams [llength $rams] [expr {[llength $rams] == $count}] "== $count"
  judge srams_not_[dict get $target ram_orient] $wrong [expr {$wrong == 0}] "== 0"
  judge srams_off_their_partition $off_slot [expr {$off_slot == 0}] "== 0, SRAM i over partition i"
  judge srams_pins_off_tracks $off_track [expr {$off_track == 0}] "== 0"

  # Halo: no cell inside the keep-out ring of an SRAM
  set halo [expr {[dict get $target ram_halo] * $dbu}]
  set intruders 0
  foreach ram $rams {
    set box [$ram getBBox]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} { continue }
      set cell [$inst getBBox]
      if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
          [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
        incr intruders
      }
    }
  }
  judge cells_in_sram_halos $intruders [expr {$intruders == 0}] "== 0, halo [dict get $target ram_halo] um"

  # Channel between the partition row and the SRAM strip
  set row_top 0
  foreach inst $partitions { set row_top [expr {max($row_top, [[$inst getBBox] yMax])}] }
  set strip_bottom [$die yMax]
  foreach ram $rams { set strip_bottom [expr {min($strip_bottom, [[$ram getBBox] yMin] - round($ram_halo * $dbu))}] }
  set channel [um [expr {$strip_bottom - $row_top}]]
  judge channel_below_strip_um [format "%.2f" $channel] [expr {$channel >= 0 && $channel <= [dict get $target channel]}] \
    "<= [dict get $target channel]"
}

if {$failures > 0} {
  puts "floorplan check: $failures failure(s)"
  exit 1
}
puts "floorplan check: pass"

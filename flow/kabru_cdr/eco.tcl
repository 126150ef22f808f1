source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/stage.tcl
source flow/kabru_cdr/setup.tcl
source flow/kabru_cdr/common.tcl
stage_start

set scenes [open_top_layout $route_dir/route.odb]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ROUTED TIMING
# Sign-off's own parasitics where a run has left them, else the flow's
# extraction with the same rules
set spef_dir [env_or TOP_ECO_SPEF_DIR ""]
if {$spef_dir ne "" && [file exists $spef_dir/slow.spef]} {
  read_spef $spef_dir/slow.spef
  puts "eco: parasitics from $spef_dir"
} else {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}
# What stands now, to find the nets that an ECO round changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}
global_route -start_incremental

# CLOCK SLEW
# A leaf net of the tree that gives a register more than the ECO limit of
# clock slew at the slow corner is split in two. Its registers are halved
# across the net's longer extent; a copy of its driver, on the driver's own
# input net, takes one half, and each driver stands amid its half. On the
# release 1.1 candidate one net of 40 registers behind a histogram entry
# gate, routed largely on M2 and M3 with 4.2 kOhm of wire, gave 69 ps at the
# typical corner, against the limit of 60.
proc slow_clock_nets {limit} {
  set nets [dict create]
  foreach mode {func shift} {
    set_mode $mode
    foreach pin [all_registers -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      set name [[$iterm getNet] getName]
      if {$slew > $limit && (![dict exists $nets $name] || [dict get $nets $name] < $slew)} {
        dict set nets $name $slew
      }
    }
  }
  set_mode func
  return $nets
}

proc centre_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc split_clock_net {name index} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    flow_problem "clock net $name has no buffer driver to copy"
    return
  }
  set sinks {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $driver} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
      lappend xs $x
      lappend ys $y
    }
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap sink [lsort -integer -index $axis $sinks] {lindex $sink 0}]
  set half [expr {[llength $sorted] / 2}]
  set kept [lrange $sorted 0 [expr {$half - 1}]]
  set moved [lrange $sorted $half end]
  set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_slew_$index]
  set copy_net [odb::dbNet_create $block clknet_slew_$index]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [output_iterm $copy] connect $copy_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $copy_net
  }
  $driver setLocation {*}[centre_of $kept]
  $copy setLocation {*}[centre_of $moved]
  $copy setPlacementStatus PLACED
  puts [format "eco: clock net %s split, %d registers stay, %d go to %s" $name \
    [llength $kept] [llength $moved] [$copy_net getName]]
}

set slow_nets [slow_clock_nets $clock_slew_eco_limit]
dict for {name slew} $slow_nets {
  puts [format "eco: clock net %s gives a register %.1f ps at the slow corner (ECO limit %d)" \
    $name $slew $clock_slew_eco_limit]
}

set setup [worst_slack -max]
set hold [worst_slack -min]
set limits [limit_violations]
set broken [tcl::mathop::+ {*}[dict values $limits]]
puts [format "eco: worst setup %.1f ps, hold %.1f ps, limits broken %s" $setup $hold $limits]

if {$setup < $eco_setup_margin || $hold < 0 || $broken > 0 || [dict size $slow_nets] > 0} {
  # ECO ROUND
  # Only what fails is repaired. Cells that stand now are locked while the new
  # and resized ones are legalized, and the nets whose pins changed or moved
  # lose their wires and are routed again.
  set index 0
  foreach name [lsort [dict keys $slow_nets]] {
    split_clock_net $name $index
    incr index
  }
  if {$broken > 0} {
    repair_design_all_ports
  }
  if {$setup < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {$hold < 0} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  }

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] ||
      [dict get $pins_before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $before [$inst getName]] ||
            [dict get $before [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
          set changed 1
          break
        }
      }
    }
    if {$changed && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  puts "eco: wires of $touched nets removed for routing again"
  global_route -end_incremental
  detailed_route -output_drc $route_dir/reports/eco.drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]
  connect_supplies
}

# The database and DEF are written before extraction, which drops the
# router's patches.
write_stage $route_dir eco

# CHECKS
set violations [count_route_violations $route_dir/reports/eco.check.rpt]
if {$violations > 0} {
  flow_problem "$violations routing rule violations left"
}
set antennas [check_antennas -report_file $route_dir/reports/eco.antenna.rpt]
if {$antennas > 0} {
  flow_problem "$antennas antenna violations"
}
check_placement -verbose
check_supplies
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
dict for {name slew} [slow_clock_nets $clock_slew_limit] {
  flow_problem [format "clock net %s gives a register %.1f ps of slew at the slow corner (limit %d)" \
    $name $slew $clock_slew_limit]
}
write_summary $route_dir eco $scenes [list "route violations  $violations" "antenna violations $antennas" \
  "limits broken  [limit_violations]"]
stop_on_problems eco

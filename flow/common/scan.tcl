# Scan flop of the same drive and flavor for a plain flop, or "" if none
proc scan_master_for {master_name} {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavor]} {
    return ""
  }
  return SDFHx${drive}_ASAP7_75t_$flavor
}

# Cell area in um2 as it will be once every plain flop is a scan flop
proc scan_swapped_area {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set scan_name [scan_master_for [$master getName]]
    if {$scan_name ne ""} {
      set master [$db findMaster $scan_name]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Replace every DFFHQN by the SDFH of the same drive. Both give QN = !D with
# SE low, so the logic is unchanged. SE goes to the scan enable port and SI is
# tied to the flop's own D until the chains are stitched after placement.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $enable_port]
    [$block findBTerm $enable_port] connect $enable_net
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set scan_name [scan_master_for [[$inst getMaster] getName]]
    if {$scan_name eq ""} {
      continue
    }
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
      error "no scan flop $scan_name for [$inst getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set placed [$inst isPlaced]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $name]
    foreach pin {D CLK QN} {
      set net [dict get $nets $pin]
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable_net
    [$flop findITerm SI] connect [dict get $nets D]
    if {$placed} {
      $flop setOrient $orient
      $flop setLocation {*}$location
      $flop setPlacementStatus PLACED
    }
    incr swapped
  }

  puts "scan swap: $swapped flops now scan flops"
  return $swapped
}

# Scan flops clocked by one clock, as database instances, less those that
# match one of the excluded patterns
proc scan_flops_of_clock {clock excluded} {
  set flops {}
  foreach register [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set skip 0
    foreach pattern $excluded {
      if {[string match $pattern [$inst getName]]} { set skip 1 }
    }
    if {!$skip} {
      lappend flops $inst
    }
  }
  return $flops
}

# Net driven by the cell right behind a clock port: the clock mux, the root of
# that clock's tree in either mode
proc clock_root_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        return [$output getNet]
      }
    }
  }
  error "no cell behind clock port $port"
}

# Flops in serpentine order: bands of a few rows from south to north, each
# band walked west to east and the next east to west
proc serpentine_order {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

proc reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# One chain from the scan input port to the scan output port through the
# segments in the given order, each a list {latch_clock_net flops}. A lockup
# latch closes every segment but the last; it is clocked by its segment's
# clock and is transparent while that clock is low. The scan output port's
# driver is moved from its tie cell to the chain's end.
proc stitch_chain {segments input_port output_port latch_master {band_rows 4}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set band [expr {$band_rows * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set latch_type [$db findMaster $latch_master]

  set input_bterm [$block findBTerm $input_port]
  set net [$input_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${input_port}_chain]
    $input_bterm connect $net
  }
  set count 0
  set latches 0
  set index 0
  foreach segment $segments {
    lassign $segment clock_net flops
    set last NULL
    foreach flop [serpentine_order $flops $band] {
      reconnect [$flop findITerm SI] $net
      set net [output_net $flop QN]
      set last $flop
      incr count
    }
    incr index
    if {$index == [llength $segments]} {
      break
    }
    set latch [odb::dbInst_create $block $latch_type scan_lockup_$index]
    [$latch findITerm CLK] connect $clock_net
    [$latch findITerm D] connect $net
    set net [odb::dbNet_create $block scan_lockup_${index}_q]
    [$latch findITerm Q] connect $net
    $latch setLocation {*}[$last getLocation]
    $latch setPlacementStatus PLACED
    incr latches
  }

  # End of the chain to the output port, through the port's own buffer
  set port_net [[$block findBTerm $output_port] getNet]
  set driver NULL
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver $iterm }
  }
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    set tie_net [$input getNet]
    reconnect $input $net
  } else {
    set tie_net $port_net
    [$block findBTerm $output_port] disconnect
    [$block findBTerm $output_port] connect $net
  }
  if {$tie_net ne "NULL"} {
    set loads 0
    set ties {}
    foreach iterm [$tie_net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
      foreach tie $ties { odb::dbInst_destroy $tie }
      odb::dbNet_destroy $tie_net
    }
  }
  puts "scan chain: $count flops in [llength $segments] segments, $latches lockup latches, $input_port to $output_port"
  return $count
}

# Scan flops whose scan input is still tied to their own data input
proc unstitched_flops {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm D] getNet]} {
      lappend open [$inst getName]
    }
  }
  return $open
}

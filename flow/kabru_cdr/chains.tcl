# Scan flops in a serpentine: columns of the given width from west to east,
# down one column and up the next
proc top_serpentine {insts column} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set col [expr {int($x / $column)}]
    set key [expr {$col % 2 == 0 ? -$y : $y}]
    lappend keyed [list $col $key $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Flops of one clock net stay together, each group in a serpentine and the
# groups from west to east, so that neighbours on a chain share a branch of
# the tree to come and scan paths need few hold buffers
proc gate_groups {insts column} {
  set groups [dict create]
  foreach inst $insts {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {net members} $groups {
    set sum 0
    foreach inst $members {
      incr sum [lindex [$inst getLocation] 0]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $members]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend ordered {*}[top_serpentine [lindex $entry 1] $column]
  }
  return $ordered
}

# Output net of a chain element. A flop whose output is a clock (the divider)
# passes the chain on through a buffer of its own, so that the chain's net
# can take hold buffers that the clock net cannot.
proc top_output_net {iterm} {
  set inst [$iterm getInst]
  if {[info exists ::chain_buffered] && [$inst getName] in $::chain_buffered} {
    set net [$iterm getNet]
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::chain_buffer_master] "[$inst getName]_scan_buffer"]
    [$buffer findITerm A] connect $net
    set out [odb::dbNet_create $block "[$inst getName]_scan_out"]
    [$buffer findITerm Y] connect $out
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    return $out
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Lockup latch after the last flop of a segment, on the chain's net from it
# and clocked by that flop's clock, so that it holds the shifted bit through
# the later tree's edge
proc lockup_after {flop from name} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::lockup_master] $name]
  [$latch findITerm D] connect $from
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  set net [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $net
  $latch setLocation {*}[$flop getLocation]
  $latch setPlacementStatus PLACED
  return $net
}

# The output port that a net reaches through buffers alone, or ""
proc port_behind {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    set loads [lmap iterm [$net getITerms] {
      expr {[[$iterm getMTerm] getIoType] eq "INPUT" ? $iterm : [continue]}
    }]
    if {[llength $bterms] == 1 && [llength $loads] == 0} {
      return [lindex $bterms 0]
    }
    if {[llength $bterms] > 0 || [llength $loads] != 1} {
      return ""
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm Y] getNet]
  }
  return ""
}

# Chain i runs from scan_in[i] into partition i, whose scan_in pin keeps the
# port's net as in the RTL, and from the partition's scan_out on through the
# top's scan flops above partition i, one segment per clock tree with a
# lockup latch between segments, to scan_out[i] through a buffer of its own.
# Returns the number of scan flops left off the chains.
proc stitch_top_chains {lanes lane_width trees} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set latches 0
  set stitched 0
  set index 0
  foreach lane $lanes {
    set lane_inst [$block findInst $lane]
    set x0 [expr {round($index * $lane_width * [$block getDefUnits])}]
    set x1 [expr {round(($index + 1) * $lane_width * [$block getDefUnits])}]

    set segments {}
    foreach tree $trees {
      set members {}
      foreach flop $flops {
        lassign [$flop getLocation] x y
        if {$x >= $x0 && $x < $x1 && [dict exists $::tree_of [$flop getName]] &&
            [dict get $::tree_of [$flop getName]] eq $tree} {
          lappend members $flop
        }
      }
      if {[llength $members] > 0} {
        lappend segments [gate_groups $members [expr {5 * [$block getDefUnits]}]]
      }
    }

    # The partition's scan_out leaves the net towards its port, which may run
    # through buffers that placement added, for a net of its own
    set lane_out [$lane_inst findITerm scan_out]
    set port_net [$lane_out getNet]
    set port [port_behind $port_net]
    if {$port eq ""} {
      flow_problem "$lane scan_out does not reach a scan_out port alone"
      incr index
      continue
    }
    set from [odb::dbNet_create $block "${lane}_scan_out"]
    $lane_out disconnect
    $lane_out connect $from

    set count 0
    set segment_index 0
    foreach segment $segments {
      if {$segment_index > 0} {
        set from [lockup_after $last $from "scan_lockup_${index}_[expr {$segment_index - 1}]"]
        incr latches
      }
      foreach flop $segment {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $from
        set from [top_output_net [$flop findITerm QN]]
        set last $flop
        incr count
        incr stitched
      }
      incr segment_index
    }

    # The chain's end drives the port through a buffer beside the last flop
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::chain_buffer_master] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect $port_net
    if {$count > 0} {
      $buffer setLocation {*}[$last getLocation]
    } else {
      $buffer setLocation {*}[$lane_inst getLocation]
    }
    $buffer setPlacementStatus PLACED
    puts [format "scan chain %d: %s, then %d top flops in %d segments, then %s" \
      $index $lane $count [llength $segments] [$port getName]]
    incr index
  }
  puts [format "scan chains: %d lockup latches, %d of %d scan flops stitched" $latches $stitched [llength $flops]]
  return [expr {[llength $flops] - $stitched}]
}

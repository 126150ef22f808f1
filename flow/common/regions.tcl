# Instances that are registers or clock gates, where cone walks stop
proc sequential_instances {} {
  set block [ord::get_db_block]
  set stops {}
  # names as the database keeps them, which may differ from STA's in escapes
  foreach name [full_names [all_registers -cells]] {
    dict set stops [[$block findInst $name] getName] 1
  }
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      dict set stops [$inst getName] 1
    }
  }
  return $stops
}

# Data inputs of a register or clock gate (all signal inputs but the clock)
proc data_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    if {[$mterm getName] in {CLK}} {
      continue
    }
    lappend pins $iterm
  }
  return $pins
}

# Combinational instances in the fan-in cones of the given pins, up to
# registers, clock gates and ports
proc fanin_cone {iterms stops} {
  set cone {}
  set queue $iterms
  while {[llength $queue] > 0} {
    set iterm [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[[$driver getMTerm] getIoType] ne "OUTPUT"} {
        continue
      }
      set inst [$driver getInst]
      set name [$inst getName]
      if {[dict exists $stops $name] || [dict exists $cone $name]} {
        continue
      }
      dict set cone $name 1
      foreach input [$inst getITerms] {
        if {[[$input getMTerm] getIoType] eq "INPUT" && [[$input getMTerm] getSigType] eq "SIGNAL"} {
          lappend queue $input
        }
      }
    }
  }
  return [dict keys $cone]
}

# Input pins of the cells that drive the given output ports
proc port_loads {ports} {
  set iterms {}
  foreach port $ports {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        foreach input [[$iterm getInst] getITerms] {
          if {[[$input getMTerm] getIoType] eq "INPUT"} {
            lappend iterms $input
          }
        }
      }
    }
  }
  return $iterms
}

# Total cell area of named instances, in database units squared
proc instances_area {names} {
  set block [ord::get_db_block]
  set area 0.0
  foreach name $names {
    set master [[$block findInst $name] getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

# A region of one box with a group of the named instances
proc make_region {name box members} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach member $members {
    $group addInst [$block findInst $member]
  }
  return $region
}

# New cells (buffers of repair and of the clock tree) join the region whose box
# holds them, so that legalizing keeps them beside their loads.
proc join_regions {} {
  set block [ord::get_db_block]
  set joined 0
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} {
      continue
    }
    set group [lindex $groups 0]
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock]} {
          continue
        }
        if {![$inst isPlaced] || [$inst isFixed]} {
          continue
        }
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr joined
        }
      }
    }
  }
  puts "regions: $joined new cells joined the region around them"
}

# Regions keep out every cell that is not their member, so once placement has
# settled the domains they are dropped, before the clock tree and repair add
# cells among the registers.
proc remove_regions {} {
  set block [ord::get_db_block]
  set count 0
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    incr count
  }
  puts "regions: $count removed"
}

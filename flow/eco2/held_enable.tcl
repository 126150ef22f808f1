# HELD BUNDLE GATE ENABLE
# The gate of the held bundle opened on a core reset or a send, by an AO21
# whose B input is the inverted core reset. It now opens on a send alone, the
# AND of the AO21's A inputs, from a new gate beside the clock gate.
set held_gate [eco_find_inst u_cfg_handshake.u_held_gate.u_icg]
set enable_iterm [$held_gate findITerm ENA]
set enable_driver NULL
foreach iterm [[$enable_iterm getNet] getITerms] {
  if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
    set enable_driver [$iterm getInst]
  }
}
if {$enable_driver eq "NULL" || ![string match AO21x* [[$enable_driver getMaster] getName]]} {
  error "eco: the held gate's enable is not driven by an AO21"
}

# The B input must be the core reset, inverted from the reset synchronizer.
set reset_net [[$enable_driver findITerm B] getNet]
set reset_source ""
foreach iterm [$reset_net getITerms] {
  if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
    set inverter [$iterm getInst]
    if {[string match INV* [[$inverter getMaster] getName]]} {
      foreach input [[[$inverter findITerm A] getNet] getITerms] {
        if {[[$input getMTerm] getIoType] eq "OUTPUT"} {
          set reset_source [[$input getInst] getName]
        }
      }
    }
  }
}
if {$reset_source ne "u_core_reset_sync.u_bypass"} {
  error "eco: the held gate's enable AO21 has B from '$reset_source', not the inverted core reset"
}

set enable_master AND2x2_ASAP7_75t_R
set enable_gate [odb::dbInst_create $block [eco_master $enable_master] ${eco_prefix}held_enable]
[$enable_gate findITerm A] connect [[$enable_driver findITerm A1] getNet]
[$enable_gate findITerm B] connect [[$enable_driver findITerm A2] getNet]
$enable_iterm disconnect
$enable_iterm connect [eco_net ${eco_prefix}held_enable_net]
[$enable_gate findITerm Y] connect [eco_net ${eco_prefix}held_enable_net]
eco_record added [$enable_gate getName] $enable_master "held bundle gate enable, a send alone"
eco_record rewired [$held_gate getName] [[$held_gate getMaster] getName] "enable from the new gate"
puts "eco: [$held_gate getName] enabled by [$enable_gate getName] from the A inputs of [$enable_driver getName]"

# Placed in a window of its own at the AO21, between the clock gate and it
set enable_window [eco_open_window [eco_location $enable_driver] [eco_area [list $enable_gate]] \
  $eco_window_factor $eco_window_step]
eco_seed_places [list $enable_gate] $enable_window 8
connect_supplies
eco_legalize [list $enable_gate]
lappend new_cells $enable_gate
lappend registers $held_gate

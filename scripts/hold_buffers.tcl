# Run by the layout tool (PNR in tools/tools.mk) with -exit, with DATABASE and PORTS (glob
# patterns of input ports, space separated) in the environment.
read_db $env(DATABASE)
set block [ord::get_db_block]

# BUFFER CHAINS
# Hold repair puts its buffers behind the port buffer. Every buffer and delay
# cell reached from a port before the first logic cell counts, and those that
# hold repair inserted are counted apart.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc chain_from {net visited} {
  upvar $visited seen
  set hold 0
  set other 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} { continue }
    set inst [$term getInst]
    if {[info exists seen([$inst getName])] || ![is_buffer $inst]} { continue }
    set seen([$inst getName]) 1
    if {[string match hold* [$inst getName]]} { incr hold } else { incr other }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lassign [chain_from [$output getNet] seen] more_hold more_other
        incr hold $more_hold
        incr other $more_other
      }
    }
  }
  return [list $hold $other]
}

# COUNTS
set total_hold 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} { incr total_hold }
}
set port_hold 0
set port_other 0
set ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set matched 0
  foreach pattern $env(PORTS) {
    if {[string match $pattern $name]} { set matched 1 }
  }
  if {!$matched || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} { continue }
  incr ports
  array unset seen
  lassign [chain_from [$bterm getNet] seen] hold other
  incr port_hold $hold
  incr port_other $other
}
if {$ports == 0} {
  puts "FAIL no input port matches $env(PORTS)"
  exit 1
}
puts [format "ports %d  hold buffers on their paths %d  other buffers %d  hold buffers in the block %d" \
  $ports $port_hold $port_other $total_hold]

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)

# LIBRARIES
# Slow corner, three threshold flavours. The macro views come last, since the
# first library sets the time unit (ps) and the fakeram view is in ns.
read_liberty {*}$env(SYNTH_LIBS)
if {[info exists env(SYNTH_MACRO_LIBS)] && $env(SYNTH_MACRO_LIBS) ne ""} {
  read_liberty {*}$env(SYNTH_MACRO_LIBS)
}
read_lef {*}$env(SYNTH_LEFS)

# CELL CHOICE
# DFFHQx4 has no scan twin, so every inferred flop must be a DFFHQN that the
# layout flow can swap for SDFH. Asynchronous flops, latches, clock gates and
# scan flops stay where the RTL wrappers instantiate them and are never inferred.
set_dont_use $env(SYNTH_DONT_USE)
set_thread_count $env(SYNTH_THREADS)

# DESIGN
set blackboxes {}
if {[info exists env(SYNTH_BLACKBOX)]} {
  set blackboxes $env(SYNTH_BLACKBOX)
}
set rtl_options {}
foreach module $blackboxes {
  lappend rtl_options -blackbox $module
}
read_rtl -top $top {*}$rtl_options {*}$env(SYNTH_RTL)

# REGISTERS AND HIERARCHY
# Every RTL register keeps its name and stored polarity, constant and equal
# ones included, so that the netlist pairs with the RTL register by register.
# The netlist for layout is flat, so the SDC finds its objects by their flat
# names. A second run keeps the units as groups of cells, optimised across
# their borders, only to count them.
set units [expr {$env(SYNTH_HIERARCHY) eq "units"}]
if {$units} {
  set_keep_hierarchy -all -across
}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# Synthesis alone gets 5% of late derate over the layout's, for wire and
# repair that the estimate does not see.
set_timing_derate -late $env(SYNTH_LATE_DERATE)

# The crossing exceptions of the SDC name cells by their flat names, which a
# kept hierarchy does not have, so in the counting run the clocks of different
# ports are bounded against each other by one period instead.
if {$units} {
  set port_clocks {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated] && ![get_property $clock is_virtual]} {
      lappend port_clocks $clock
    }
  }
  foreach from $port_clocks {
    foreach to $port_clocks {
      if {[get_full_name $from] ne [get_full_name $to]} {
        set bound [expr {min([get_property $from period], [get_property $to period])}]
        set_max_delay $bound -from $from -to $to
      }
    }
  }
}

# Clock gates with a constant enable would otherwise be removed.
set clock_gates {}
foreach cell [delete_from_list [get_cells -hierarchical *] [all_registers -cells]] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend clock_gates $cell
  }
}
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}
puts "clock gates kept: [llength $clock_gates]"

# BUILD
if {$units} {
  synthesize -effort $env(SYNTH_EFFORT)
  report_results > $out/results.txt
  write_netlist $out/$top.hier.v
  exit
}
synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

# REPORTS
report_results > $out/reports/results.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 20 -format end > $out/reports/endpoints.txt
report_checks > $out/reports/worst_path.txt
report_check_types -violators > $out/reports/design_rules.txt
report_cell_usage > $out/reports/cell_usage.txt
report_self_check > $out/reports/self_check.txt

# NETLIST
write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv

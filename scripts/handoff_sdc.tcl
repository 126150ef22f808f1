source [file join [file dirname [info script]] handoff_sdc_session.tcl]

set level [setting HANDOFF_LEVEL]
set out_dir [setting HANDOFF_OUT]
set work_dir [setting HANDOFF_WORK]
set mode_files [dict create func [readable [setting HANDOFF_FUNC_SDC]] shift [readable [setting HANDOFF_SHIFT_SDC]]]

# The flow's own corners, so that the reference pins are the ones its final
# stage took.
set scenes [open_final_layout $level [setting HANDOFF_DATABASE] [setting HANDOFF_SPEF] $mode_files {ss ff}]

# HAND-OFF SDC OF EACH MODE
# The constraints as the session holds them: every name expanded, every port
# budget against the register clock pin that the helper picked. The tool's
# own header goes, and so does the library of the driving cell, which names
# the slow corner and would stop the file at the others. Both modes are
# written beside the log first and moved into the set together.
file mkdir $out_dir $work_dir
foreach mode [dict keys $mode_files] {
  set_mode $mode
  set written $work_dir/$level.$mode.written.sdc
  write_sdc $written
  set in [open $written]
  set lines [split [read $in] "\n"]
  close $in
  file delete $written

  set kept [list "# $level, $mode mode: [dict get $mode_files $mode] as read on the final database" \
    "# Budgets against the mean clock arrival count from the register clock pin nearest it."]
  set pins [dict create]
  foreach line $lines {
    if {[string match "#*" $line]} {
      continue
    }
    if {[string match "set_driving_cell *" $line]} {
      regsub { -library \S+} $line "" line
    }
    if {[regexp {(?:^|\s)source\s|at_mean_arrival|mean_clock_arrival|clock_arrival::} $line]} {
      stop_run "$mode: written constraints still call a file or a helper: $line"
    }
    if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin]} {
      dict set pins $clock $pin 1
    }
    lappend kept $line
  }
  set out [open $work_dir/$level.$mode.sdc w]
  puts -nonewline $out [join $kept "\n"]
  close $out

  dict for {clock named} $pins {
    if {[dict size $named] != 1} {
      stop_run "$mode: budgets of $clock count from [dict size $named] pins: [dict keys $named]"
    }
    puts "HANDOFF_REFERENCE $level $mode $clock [dict keys $named]"
  }
}
foreach mode [dict keys $mode_files] {
  file rename -force $work_dir/$level.$mode.sdc $out_dir/$level.$mode.sdc
  puts "HANDOFF_WRITTEN $out_dir/$level.$mode.sdc"
}

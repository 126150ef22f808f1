source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/stage.tcl
source flow/kabru_cdr/setup.tcl
source flow/kabru_cdr/common.tcl
stage_start

# TIMING WITH THE ECO'D LANE
# The lane's pins, outline and port timing are meant to stay as they were,
# so release 1.2's routed top is kept as it is. It is timed with the new lane
# views, and any miss at the lanes' ports stops the ECO here.
set start_db [env_or TOP_ECO_START build/eco1/$design/route/eco.odb]
file mkdir $route_dir/reports
set scenes [open_top_layout $start_db]
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
foreach scene $scenes {
  report_checks -scenes $scene -path_delay max -format full_clock_expanded > $route_dir/reports/eco.$scene.setup.txt
  report_checks -scenes $scene -path_delay min -format full_clock_expanded > $route_dir/reports/eco.$scene.hold.txt
  foreach side {max min} label {setup hold} {
    set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
    if {[llength $paths] && [get_property [lindex $paths 0] slack] < 0} {
      flow_problem [format "%s %s misses by %.1f ps with the ECO'd lane views" $scene $label \
        [get_property [lindex $paths 0] slack]]
    }
  }
}
write_stage $route_dir eco
write_summary $route_dir eco $scenes [list "limits broken  [limit_violations]"]
stop_on_problems eco

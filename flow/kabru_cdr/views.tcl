source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/stage.tcl
source flow/kabru_cdr/setup.tcl
stage_start
set kind [env_or VIEW_KIND lef]
set views_dir [env_or TOP_VIEWS_DIR $layout_dir/views]
file mkdir $views_dir

read_technology

# ABSTRACT
if {$kind eq "lef"} {
  read_db $final_dir/$design.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  puts [format "abstract written in %.1f s" [expr {([clock milliseconds] - $stage_clock) / 1000.0}]]
  exit
}

# TIMING VIEW OF ONE CORNER
# Only this corner's cells and partition view are loaded, because with several
# corners in one session the fast view takes the slow clock-to-output. The
# SRAM has a typical view only, which then stands in at every corner. The
# view's SDC has no driving cells, which would be counted into every arc and
# again by the chip.
set corner [env_or VIEW_CORNER ss]
read_corner $corner
read_liberty $lib_dir/$ram_master.lib
read_liberty $lane_views_dir/$lane_design.$corner.lib
read_db $final_dir/$design.odb
read_constraints [env_or VIEW_SDC constraints/$design.view.sdc]
read_spef $final_dir/$design.spef
stop_on_problems timing_$corner

# cfg_clk and its shift clock are generated inside the top, so the view gives
# their arcs against the core_clk and scan_clk pins that they come from.
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/$design.$corner.lib
puts [format "timing view %s written in %.1f s" $corner [expr {([clock milliseconds] - $stage_clock) / 1000.0}]]

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/cdr_lane/setup.tcl
stage_start
set kind [env_or VIEW_KIND lef]
set final_dir $layout_dir/final
file mkdir $views_dir

read_technology

# ABSTRACT
if {$kind eq "lef"} {
  read_db $final_dir/$design.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  exit
}

# TIMING VIEW OF ONE CORNER
# The view's SDC has no driving cells, which would be counted into every arc
# and again by the top. The routed parasitics serve every corner.
set corner [env_or VIEW_CORNER ss]
read_corner $corner
read_db $final_dir/$design.odb
read_sdc [env_or VIEW_SDC constraints/$design.view.sdc]
read_spef $final_dir/$design.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/$design.$corner.lib

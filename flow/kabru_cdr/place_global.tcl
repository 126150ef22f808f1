source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/stage.tcl
source flow/kabru_cdr/setup.tcl
source flow/kabru_cdr/common.tcl
source flow/kabru_cdr/chains.tcl
stage_start

read_technology
read_corner ss
read_top_sram_views
read_lef $lane_views_dir/$lane_design.lef
read_liberty $lane_views_dir/$lane_design.ss.lib
read_db $place_dir/floorplan.odb
read_constraints $sdc_file
set_flow_dont_use
set_wire_values
protect_afe_nets

global_placement -timing_driven -density $place_density

# SCAN CHAINS
# Stitched by location once the flops have their places, one segment per
# clock tree. The tree of each flop is the functional clock that reaches it.
set block [ord::get_db_block]
set tree_of [dict create]
foreach clock {cfg_clk core_clk} {
  foreach name [full_names [all_registers -clock $clock -cells]] {
    dict set tree_of [[$block findInst $name] getName] $clock
  }
}
set cfg_mux [[sta::sta_to_db_pin [lindex [get_property [get_clocks cfg_clk] sources] 0]] getInst]
set chain_buffered [list [[register_driving $cfg_mux] getName]]
set loose [stitch_top_chains [lanes_in_order] [microns [[[ord::get_db] findMaster $lane_design] getWidth]] {cfg_clk core_clk}]
if {$loose > 0} {
  flow_problem "$loose scan flops are on no chain"
}
detailed_placement

connect_supplies
estimate_parasitics -placement
check_constrained $waived_endpoints
check_macros [list R0 $ram_orient]
check_supplies 1
report_stage $place_dir place_global
write_stage $place_dir place_global
stop_on_problems place_global

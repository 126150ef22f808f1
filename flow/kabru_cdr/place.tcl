source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/stage.tcl
source flow/kabru_cdr/setup.tcl
source flow/kabru_cdr/common.tcl
stage_start

read_technology
read_corner ss
read_top_sram_views
read_lef $lane_views_dir/$lane_design.lef
read_liberty $lane_views_dir/$lane_design.ss.lib
read_db $place_dir/place_global.odb
read_constraints $sdc_file
set_flow_dont_use
set_wire_values
protect_afe_nets

# PORT BUFFERS
# A buffer on every port that switches, but the AFE ports, which reach the
# partitions' pins by a wire alone. scan_en and test_mode are constant in each mode, so
# their case analysis is lifted while repair gives their nets buffer trees.
buffer_ports
unset_case_analysis [get_ports {scan_en test_mode}]

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
improve_placement
check_placement -verbose

connect_supplies
estimate_parasitics -placement
check_constrained $waived_endpoints
check_macros [list R0 $ram_orient]
check_supplies
report_stage $place_dir place
write_stage $place_dir place
write_verilog $place_dir/place.v

# ROUTING ESTIMATE
estimate_congestion $place_dir/reports/place.congestion.rpt
stop_on_problems place

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/stage.tcl
source flow/common/regions.tcl
source flow/common/chains.tcl
source flow/common/clocks.tcl
source flow/cdr_lane/setup.tcl
source tools/layout_hooks.tcl
stage_start

read_technology
read_corner ss
read_db $place_dir/place_global.odb
read_constraints $sdc_file
set_flow_dont_use
set_wire_values

# CLOCK ROOTS
# Each clock mux beside its clock's pin, where its tree starts
place_root_at_port $rx_clock [clock_root_net $rx_clock]
place_root_at_port $core_clock [clock_root_net $core_clock]

# PORT BUFFERS
# A buffer on every port that switches. scan_en and test_mode are constant in
# each mode, so their case analysis is lifted here for repair to give their
# nets buffer trees; later stages read the constraints afresh.
buffer_ports
# scan_clk is a clock only in shift mode, so it was buffered as data: its
# buffer goes, and the shift-mode tree gets the pin itself.
remove_port_buffer $scan_clock
unset_case_analysis [get_ports [list $scan_enable test_mode]]

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
read_constraints $sdc_file func
repair_timing -setup -setup_margin $setup_margin
join_regions
detailed_placement
improve_placement
check_placement -verbose

connect_supplies
estimate_parasitics -placement
check_constrained
check_macros
check_supplies
report_stage $place_dir place
write_stage $place_dir place
write_verilog $place_dir/place.v

# ROUTING ESTIMATE
estimate_congestion $place_dir/reports/place.congestion.rpt
stop_on_problems place

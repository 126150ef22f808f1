source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/stage.tcl
source flow/kabru_cdr/setup.tcl
source flow/kabru_cdr/common.tcl
stage_start

# TIMING REPAIR
# A session of its own, so that the SDCs are read once with the tree built:
# the port budgets count from the registers' mean arrival. Both modes at both
# corners, so that hold is repaired in shift mode and at the SRAM inputs too.
set scenes [open_top_layout $clock_dir/clock_scan.odb]
protect_afe_nets
estimate_parasitics -placement

repair_design_all_ports
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
connect_supplies
estimate_parasitics -placement

# CHECKS
set_mode func
check_constrained $waived_endpoints
check_macros [list R0 $ram_orient]
check_supplies
write_summary $clock_dir clock $scenes [list "limits broken  [limit_violations]"]
write_stage $clock_dir clock
stop_on_problems clock

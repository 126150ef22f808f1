# ECO 1 SETTINGS OF THE LANE
set eco_start [env_or ECO_START build/cdr_lane/final/cdr_lane.odb]
set eco_cones [env_or ECO_CONES build/eco1/cdr_lane/edit/cones.tcl]
set eco_dir $layout_dir/edit
set eco_prefix eco1_

# The window around u_regs is grown in steps until its fill leaves three
# times the area of the new cells, so that each finds a site near its pins.
set eco_window_factor 3.0
set eco_window_step 1080
set eco_window_anchor {u_regs.reg_rdata[2]$_SDFF_PP0_}

# New scan flops join the chain on the core_clk tree.
set eco_chain_clock core_clk

# Hold of the changed endpoints is repaired to the flow's margin, with one
# delay buffer per round.
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_hold_rounds 4

# ECO 3 SETTINGS OF THE LANE
set eco_start [env_or ECO_START build/eco2/cdr_lane/final/cdr_lane.odb]
set eco_cones [env_or ECO_CONES build/eco3/cdr_lane/edit/cones.tcl]
set eco_dir $layout_dir/edit
set eco_prefix eco3_

# The window is opened at the handshake's request toggle, between the
# handshake's start count and the detector's output, and grown in steps until
# its fill leaves three times the area of the new cells.
set eco_window_factor 3.0
set eco_window_step 1080
set eco_window_anchor {u_cfg_handshake.req_toggle$_SDFFE_PP0P_}

# The new flops are clocked by core_clk and join a chain on its tree.
set eco_chain_clock core_clk

# Hold of the changed endpoints is repaired to the flow's margin, with one
# delay buffer per round.
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_hold_rounds 4

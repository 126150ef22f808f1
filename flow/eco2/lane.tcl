# ECO 2 SETTINGS OF THE LANE
set eco_start [env_or ECO_START build/eco1/cdr_lane/final/cdr_lane.odb]
set eco_cones [env_or ECO_CONES build/eco2/cdr_lane/edit/cones.tcl]
set eco_dir $layout_dir/edit
set eco_prefix eco2_

# The window around the rx toggle is grown in steps until its fill leaves
# three times the area of the new cells.
set eco_window_factor 3.0
set eco_window_step 1080
set eco_window_anchor {u_rx_activity.rx_toggle$_DFFE_PP_}

# The new scan flop joins a chain on the rx_clk tree.
set eco_chain_clock rx_clk

# Hold of the changed endpoints is repaired to the flow's margin, with one
# delay buffer per round.
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_hold_rounds 4

# The held bundle's gate enable, which no register cone carries
set eco_extra_edits flow/eco2/held_enable.tcl

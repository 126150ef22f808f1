set design kabru_cdr
set lane_design cdr_lane
set netlist [env_or TOP_NETLIST build/kabru_cdr/synth/kabru_cdr.v]
set sdc_file [env_or TOP_SDC constraints/kabru_cdr.func.sdc]
set shift_sdc_file [env_or TOP_SHIFT_SDC constraints/kabru_cdr.shift.sdc]
set place_dir [env_or TOP_PLACE_DIR build/kabru_cdr/place]
set layout_dir [env_or TOP_LAYOUT_DIR [file dirname $place_dir]]
set clock_dir $layout_dir/clock
set route_dir $layout_dir/route
set final_dir $layout_dir/final
set lane_views_dir [env_or LANE_VIEWS_DIR build/cdr_lane/views]
set edits_file [env_or TOP_EDITS ""]

# The partitions' reset pins end at their own reset synchronizers, which the
# partition's constraints bound. Their timing views hold no check there.
# Address bits 1:0 of the AXI port drive nothing, since accesses are whole
# words, and the timer lists such inputs as endpoints without a check.
set waived_endpoints [concat {u_lane*/core_rst_n u_lane*/rx_rst_n s_axi_araddr?[01]? s_axi_awaddr?[01]?} \
  [env_or TOP_WAIVED ""]]

# OUTLINE
# Top utilization is the top's own cells and SRAMs over the die less the
# partition footprints, measured on the final placement. The floorplan sizes
# the channel between the partition row and the SRAM strip from the
# scan-swapped netlist grown by what the clock tree, the hold buffers at the
# SRAM inputs and repair add on top of it (growth, measured on the top's own
# routed run and recorded in runs/).
set target_utilization 0.52
set growth [env_or TOP_GROWTH 0.17]         ;# measured 17 %: 2,402 um2 of netlist, 2,809 um2 final
set place_growth 0.10                       ;# measured 9 %: 2,638 um2 placed, 2,887 um2 final
set channel_max 12.000
set row_height 0.270

# SRAMS
set ram_master fakeram_256x64
set ram_orient R90
set ram_halo 1.080                          ;# rows kept clear around each SRAM and above the partitions
set ram_pin_clearance 0.144                 ;# M4 kept clear along the SRAM's pin edge

# PINS
set pin_layer_vertical M5
set pin_layer_horizontal M4
set north_pin_span 120.0                    ;# middle of the north edge
# The partition row stands this far above the south edge. Each AFE port, on
# M5 at the die's edge directly below the partition pin that it meets, then
# reaches that pin by a wire of its own across the gap (0.24 um port, 0.30 um
# of wire), which extraction and sign-off need; a port that took the pin's own
# metal would leave its net without a wire. The gap is two rows, since the
# core starts on a row; no row lies in it. The partitions' pins are all on M5
# (vertical), so the offset in y leaves them on the top's tracks.
set afe_gap 0.540

# SCAN
set lockup_master DLLx1_ASAP7_75t_R
set chain_buffer_master BUFx2_ASAP7_75t_R      ;# behind a flop whose output is a clock

# LAYERS
set signal_layers M2-M7
set clock_layers M5-M7

# CLOCK TREE
# The core_clk tree is balanced with the partitions' own insertion, as their
# timing views give it, to stay within the insertion limit through the
# hierarchy.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 60
set insertion_limit 595                     ;# core_clk port to any register, through the partitions
set skew_limit 100
set cfg_insertion_limit 420                 ;# core_clk port to the cfg_clk registers
set divider_master SDFHx3_ASAP7_75t_L
set divider_inverter INVx3_ASAP7_75t_L
set sram_clock_lead 80                       ;# SRAM clock ahead of its registers
set scan_delay_cell BUFx4_ASAP7_75t_R       ;# delays scan_clk into the partitions
set scan_delay_step 15
set cfg_shift_lead 100                      ;# cfg_clk registers at most this far ahead of the mean in shift mode
# Clock slew at the registers is held to 60 ps at the typical corner, and the
# flow reads the slow corner, which is slower still. The ECO stage splits a
# leaf net that gives a register more than the ECO limit at the slow corner;
# the 10 ps between the two cover what sign-off's extraction may add (on the
# release 1.1 candidate it read 73.0 ps where the flow read 75.6).
set clock_slew_limit 60
set clock_slew_eco_limit 50

# REPAIR
# The SRAM inputs need 50 ps of hold, which the SRAM's view gives. Hold
# buffers may reach 40% of the cells: each SRAM input takes about five.
set hold_margin 10
set setup_margin 0
set hold_buffer_percent 40
# The flow counts the port budgets from its own pick of the mean clock
# arrival. Sign-off picks again at each corner with the parasitics read, and
# found mc_frame_strobe 4.2 ps worse than the flow did, so the routed
# database is repaired to this much setup slack.
set eco_setup_margin 8
# The delay cells are barred with the platform's fractional drives, and are
# freed for repair after the tree: for hold they need half the cells of plain
# buffers.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ROUTING AND FILL
# The platform gives M8 and M9 no resistance; these are its extraction
# rules' values, per um of the least width.
set m8_resistance 8.44656e-03
set m9_resistance 8.89465e-03
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# POWER GRID
# M1 and M2 rails and M5 straps feed the top's rows. M6 straps cross the
# partitions' M5 supply pins and the SRAMs' M4 rails. M7, M8 and M9 carry the
# current from the bumps. M8 and M9 straps above 1 um wide need 1 um of
# spacing on long runs, hence the pairs' spacing of 1.1 um.
set rail_width 0.018
set m5_width 0.120
set m5_spacing 0.072
set m5_pitch 10.800
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 4.320
set m7_width 0.544
set m7_spacing 0.160
set m7_pitch 10.800
set m8_width 1.600
set m8_spacing 1.100
set m8_pitch 5.400
set m9_width 1.600
set m9_spacing 1.100
set m9_pitch 5.400

# BUMPS
# VDD and VSS bumps alternate on a 38 um grid in x, two rows, each a 16 um
# pad over the M9 straps. Signoff and the flow's own drop analysis feed the
# grid at the M9 straps under each pad.
set bump_pitch 38.0
set bump_rows {0.25 0.75}                  ;# share of the die height
set bump_size 16.0
set ir_budget_pct 1.75

# PLACEMENT
set place_density 0.60
set tap_distance 25

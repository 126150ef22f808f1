set design cdr_lane
set netlist [env_or LANE_NETLIST build/cdr_lane/synth/cdr_lane.v]
set sdc_file [env_or LANE_SDC constraints/cdr_lane.func.sdc]
set shift_sdc_file [env_or LANE_SHIFT_SDC constraints/cdr_lane.shift.sdc]
set place_dir [env_or LANE_PLACE_DIR build/cdr_lane/place]
set layout_dir [env_or LANE_LAYOUT_DIR [file dirname $place_dir]]
set views_dir [env_or LANE_VIEWS_DIR build/cdr_lane/views]
set edits_file [env_or LANE_EDITS ""]        ;# optional script run on the floorplan

# OUTLINE
# The core is sized from the scan-swapped cell area A and the growth g that
# the clock tree and repair add up to the final placement, so that the final
# utilization lands on the 58% target: core = A (1 + g) / 0.58, with
# height sqrt(core * aspect). The die adds the margins, its height is rounded
# to 2.16 um (rows and M4 tracks), and the width that then gives the core its
# area is rounded up to 0.432 um (sites and M5 tracks): the grids the top
# places partitions on.
# An aspect near 1 suits the top: eight partitions abutted in one row, with
# the SRAM strip and channel above, give the die of about 6:1 it needs.
set target_utilization 0.58
set growth [env_or LANE_GROWTH 0.08]         ;# 7% measured, scan netlist to routed, and some room
set aspect 1.0                               ;# height over width
set core_margin_x 0.540
set core_margin_y 1.080

# PINS
# AFE ports on the south edge in the AFE's bit order, inputs to the west and
# outputs to the east. The clock and reset pins sit between the two groups,
# so that the pin registers' branch of the rx_clk tree is short.
set afe_ports {afe_data afe_err afe_mon rx_clk rx_rst_n afe_pi_code afe_dfe afe_ctle afe_thresh afe_elevel afe_mon_offset}
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_corner_keepout 2.0

# CLOCK DOMAINS
set rx_clock rx_clk
set core_clock core_clk
set scan_clock scan_clk

# LAYERS
# M1 is left to the cells' own pins.
set signal_layers M2-M5
set clock_layers M4-M5

# POWER GRID
set rail_width 0.018
set strap_width 0.120
set strap_spacing 0.072
set strap_pitch 4.320
set strap_offset 1.080

# PLACEMENT
set place_density 0.62
set tap_distance 25

# SCAN
# One chain: rx_clk segment, lockup latch, core_clk segment. First stages of
# synchronizers stay off the chain.
set scan_enable scan_en
set scan_input scan_in
set scan_output scan_out
set lockup_master DLLx1_ASAP7_75t_R
set chain_excluded {*_sync.meta*}

# CLOCK TREE
# SLVT buffers keep the insertion short: the rest of the rx_clk tree has to
# land within the limit below of the AFE pin registers' own short branch.
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 40
set pin_branch_mux AO22x2_ASAP7_75t_SL
set pin_branch_buffer BUFx16f_ASAP7_75t_SL
set pin_leaf_buffer BUFx12f_ASAP7_75t_SL
set pin_leaf_sinks 40                        ;# pin registers per leaf buffer
set rx_skew_limit 80                         ;# every rx_clk sink within this of the pin registers

# REPAIR
set hold_margin 10
set setup_margin 0

# ROUTING
# Fillers of every flavor, since each gap takes the implant of the cells
# beside it
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

include = ["signoff/cdr_lane.limits.toml", "signoff/cdr_lane.common.toml"]
design = "designs/cdr_lane_eco3.json"

[files]
synth = "build/eco3/cdr_lane/synth/cdr_lane.v"
def = "build/eco3/cdr_lane/final/cdr_lane.def"
gds = "build/eco3/cdr_lane/final/cdr_lane.gds"

# CROSSINGS
# The core side reads the rx side's core reset through a synchronizer of its
# own. The acknowledge's copy is cleared until that synchronizer shows the rx
# side out of the reset.
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_core_reset_sync.u_second"]
reason = "the rx side's core reset, a register output read through its own synchronizer; it changes once per core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_handshake.ack_toggle"]
gated_by = ["u_rx_core_ready_sync.sync"]
reason = "the acknowledge copy is cleared until the rx side is seen out of the core reset"

# FROZEN
# Release 1.3's routed lane as make rebuilds it. Only the copied cones, the
# four new flops and the gates that the sweep removed may differ.
[frozen]
start = "build/eco2/cdr_lane/final/cdr_lane.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_rx_core_ready_sync.meta$_DFF_P_", "u_rx_core_ready_sync.sync$_SDFF_PP0_",
  "u_rx_activity.ready_wait[0]$_SDFF_PP0_", "u_rx_activity.ready_wait[1]$_SDFF_PP0_",
  "_24509_", "_24510_", "_24511_", "_24512_", "_24513_", "_24514_", "_24515_", "_24516_",
  "_24517_", "_24518_", "_24519_", "_24520_", "_24521_", "_24528_", "_24554_",
]
reason = "the four new scan flops (the core-side synchronizer of the rx side's core reset and the detector's two wait flops) join the core_clk tree; the fifteen gates of the old cones of the detector's count and output, the handshake's start count and its acknowledge copy drive nothing after the patch and are swept"

# GOALS
# Release 1.1's power goal holds for the ECO. The cell estimate is the 29
# cells of the patch (25 gates of the copied cones and 4 flops), before any
# hold buffer; no unchanged cell may move.
[[goal]]
figure = "power_mw"
max = 7.75

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 35

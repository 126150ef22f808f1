include = ["signoff/cdr_lane.limits.toml", "signoff/cdr_lane.common.toml"]
design = "designs/cdr_lane_eco1.json"

[files]
synth = "build/eco1/cdr_lane/synth/cdr_lane.v"
def = "build/eco1/cdr_lane/final/cdr_lane.def"
gds = "build/eco1/cdr_lane/final/cdr_lane.gds"

# FROZEN
# Release 1.1's routed lane as make rebuilds it. Only the copied cones, the
# two new flops and the cells that the sweep removed may differ.
[frozen]
start = "build/cdr_lane/final/cdr_lane.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_regs.lock_lost_seen$_SDFF_PP0_", "u_regs.locked_last$_SDFF_PP0_",
  "_20092_", "_20093_", "_20094_", "_20095_", "_20096_", "_20098_",
  "_20099_", "_20100_", "_20101_", "_20102_", "_20103_", "_20104_",
]
reason = "the two new scan flops of LOCK_LOST join the core_clk tree of u_regs; the twelve gates of the read data register's old bit 2 cone drive nothing after the patch and are swept"

# GOALS
# Release 1.1's power goal holds for the ECO. The cell estimate is the 109
# cells of the patch's cones (107 gates and the two new flops), before any
# hold buffer; no unchanged cell may move.
[[goal]]
figure = "power_mw"
max = 7.75

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 218

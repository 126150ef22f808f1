include = ["signoff/cdr_lane.limits.toml", "signoff/cdr_lane.common.toml"]
design = "designs/cdr_lane_eco2.json"

[files]
synth = "build/eco2/cdr_lane/synth/cdr_lane.v"
def = "build/eco2/cdr_lane/final/cdr_lane.def"
gds = "build/eco2/cdr_lane/final/cdr_lane.gds"

# FROZEN
# Release 1.2's routed lane as make rebuilds it. Only the copied cone, the
# held bundle's new enable gate, the swept gate and the rx toggle's new name
# may differ.
[frozen]
start = "build/eco1/cdr_lane/final/cdr_lane.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_24593_", "u_rx_activity.rx_toggle$_SDFF_PP0_", "u_rx_activity.rx_toggle$_DFFE_PP_"]
reason = "the gate of the rx toggle's old cone drives nothing after the patch and is swept; the rx toggle's scan flop stays in place and takes the patched synthesis's name, since it now holds through the rx reset instead of clearing"

# GOALS
# Release 1.1's power goal holds for the ECO. The cell estimate is the 5
# cells of the patch (the rx toggle's cone of 4 gates and the held bundle's
# enable gate), before any hold buffer; no unchanged cell may move.
[[goal]]
figure = "power_mw"
max = 7.75

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 10

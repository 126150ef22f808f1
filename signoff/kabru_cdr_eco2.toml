include = ["signoff/kabru_cdr.limits.toml", "signoff/kabru_cdr.common.toml"]
design = "designs/kabru_cdr_eco2.json"

[vars]
lane_views = "build/eco2/cdr_lane/views"

# The top's RTL is unchanged, so its synthesized netlist is release 1.1's.
[files]
synth = "build/kabru_cdr/synth/kabru_cdr.v"
def = "build/eco2/kabru_cdr/final/kabru_cdr.def"
gds = "build/eco2/kabru_cdr/final/kabru_cdr.gds"

# PARTITION
# The ECO'd lane, signed off by its own ECO configuration
[[macro]]
name = "cdr_lane"
lef = "$lane_views/cdr_lane.lef"
gds = "build/eco2/cdr_lane/final/cdr_lane.gds"
lib = { slow = "$lane_views/cdr_lane.ss.lib", typical = "$lane_views/cdr_lane.tt.lib", fast = "$lane_views/cdr_lane.ff.lib" }
report = "build/signoff/cdr_lane_eco2/report.json"

# FROZEN
# Release 1.2's routed top as make rebuilds it. The ECO leaves the top's own
# cells and wires as they are and changes only the lanes inside.
[frozen]
start = "build/eco1/kabru_cdr/final/kabru_cdr.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]

# GOALS
# Release 1.1's power goal holds for the ECO. The top's estimate is no cell:
# its timing with the ECO'd lane views met at every scene with its cells as
# they were.
[[goal]]
figure = "power_mw"
max = 92.0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 0

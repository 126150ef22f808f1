include = ["signoff/kabru_cdr.limits.toml", "signoff/kabru_cdr.common.toml"]
design = "designs/kabru_cdr_eco1.json"

[vars]
lane_views = "build/eco1/cdr_lane/views"

# The top's RTL is unchanged, so its synthesized netlist is release 1.1's.
[files]
synth = "build/kabru_cdr/synth/kabru_cdr.v"
def = "build/eco1/kabru_cdr/final/kabru_cdr.def"
gds = "build/eco1/kabru_cdr/final/kabru_cdr.gds"

# PARTITION
# The ECO'd lane, signed off by its own ECO configuration
[[macro]]
name = "cdr_lane"
lef = "$lane_views/cdr_lane.lef"
gds = "build/eco1/cdr_lane/final/cdr_lane.gds"
lib = { slow = "$lane_views/cdr_lane.ss.lib", typical = "$lane_views/cdr_lane.tt.lib", fast = "$lane_views/cdr_lane.ff.lib" }
report = "build/signoff/cdr_lane_eco1/report.json"

# FROZEN
# Release 1.1's routed top as make rebuilds it, with the buffer at lane 0's
# SRAM clock pin as the only new cell
[frozen]
start = "build/kabru_cdr/final/kabru_cdr.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["sram_clock_buffer*", "gen_hist[0].u_engine.u_ram.u_sram"]
reason = "sram_clock_buffer* is the one new cell, a buffer at lane 0's SRAM clock pin, whose slew was over 60 ps at TT; that SRAM's clock pin now hangs on it"

# GOALS
# Release 1.1's power goal holds for the ECO. The cell estimate is one buffer
# for the one SRAM clock pin over the limit and no hold buffer, as the trial
# at placement showed; no unchanged cell may move.
[[goal]]
figure = "power_mw"
max = 92.0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 2

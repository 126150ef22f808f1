include = ["signoff/kabru_cdr.limits.toml", "signoff/kabru_cdr.common.toml"]
design = "designs/kabru_cdr_eco3.json"

[vars]
lane_views = "build/eco3/cdr_lane/views"

# The top's RTL is unchanged, so its synthesized netlist is release 1.1's.
[files]
synth = "build/kabru_cdr/synth/kabru_cdr.v"
def = "build/eco3/kabru_cdr/final/kabru_cdr.def"
gds = "build/eco3/kabru_cdr/final/kabru_cdr.gds"

# PARTITION
# The ECO'd lane, signed off by its own ECO configuration
[[macro]]
name = "cdr_lane"
lef = "$lane_views/cdr_lane.lef"
gds = "build/eco3/cdr_lane/final/cdr_lane.gds"
lib = { slow = "$lane_views/cdr_lane.ss.lib", typical = "$lane_views/cdr_lane.tt.lib", fast = "$lane_views/cdr_lane.ff.lib" }
report = "build/signoff/cdr_lane_eco3/report.json"

# FROZEN
# The ECO leaves the top's own cells and wires as they are: its final DEF,
# netlist and SPEF are release 1.2's byte for byte, as in release 1.3 (make
# eco3-top-unchanged). The check refuses a start equal to the final layout,
# so the start is release 1.1's routed top as make rebuilds it, with ECO 1's
# buffer at lane 0's SRAM clock pin as the one exception.
[frozen]
start = "build/kabru_cdr/final/kabru_cdr.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["sram_clock_buffer*", "gen_hist[0].u_engine.u_ram.u_sram"]
reason = "sram_clock_buffer* is ECO 1's one new cell, a buffer at lane 0's SRAM clock pin, whose slew was over 60 ps at TT; that SRAM's clock pin hangs on it; ECO 2 and ECO 3 change no cell of the top"

# GOALS
# Release 1.1's power goal holds for the ECO. ECO 3's estimate at the top is
# no cell: its timing with the ECO'd lane views met at every scene with its
# cells as they were. Counted from release 1.1, the one added cell is ECO 1's
# buffer.
[[goal]]
figure = "power_mw"
max = 92.0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1

include = ["signoff/kabru_cdr.limits.toml", "signoff/kabru_cdr.common.toml"]
design = "designs/kabru_cdr.json"

[vars]
lane_views = "build/cdr_lane/views"

[files]
synth = "build/kabru_cdr/synth/kabru_cdr.v"
def = "build/kabru_cdr/final/kabru_cdr.def"
gds = "build/kabru_cdr/final/kabru_cdr.gds"

# PARTITION
[[macro]]
name = "cdr_lane"
lef = "$lane_views/cdr_lane.lef"
gds = "build/cdr_lane/final/cdr_lane.gds"
lib = { slow = "$lane_views/cdr_lane.ss.lib", typical = "$lane_views/cdr_lane.tt.lib", fast = "$lane_views/cdr_lane.ff.lib" }

# GOALS
# Release 1.0 measured 98.406 mW, with each lane at its own run's power.
[[goal]]
figure = "power_mw"
max = 92.0

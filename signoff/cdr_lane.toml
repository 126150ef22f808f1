include = ["signoff/cdr_lane.limits.toml", "signoff/cdr_lane.common.toml"]
design = "designs/cdr_lane.json"

[files]
synth = "build/cdr_lane/synth/cdr_lane.v"
def = "build/cdr_lane/final/cdr_lane.def"
gds = "build/cdr_lane/final/cdr_lane.gds"

# GOALS
# Release 1.1 cuts the lane's power on the workload, which the chip counts 32
# times; release 1.0 measured 8.5955 mW.
[[goal]]
figure = "power_mw"
max = 7.75

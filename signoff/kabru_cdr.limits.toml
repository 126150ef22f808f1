kind = "block"
kit = "asap7"
cells = 26000

[limits]
ir_drop_pct = 1.75

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.889

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.778
uncertainty_ns = [0.008, 0.053]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 0.994
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.port]]
name = ["afe*"]
modes = ["func"]
input_ns = [0.150, 0.650]
output_ns = [-0.050, 0.650]
against = "pin"

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]

[[timing.port]]
name = ["mc_*", "cfg_phase"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_lane_words_per_rx_cycle"
min = 1.0

[[goal]]
figure = "die_area_um2"
max = 61300.0

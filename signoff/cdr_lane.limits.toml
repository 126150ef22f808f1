kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[timing]
max_delay_ns = 0.889

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 0.994
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[goal]]
figure = "die_area_um2"
max = 5600.0

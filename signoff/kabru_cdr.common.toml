# MODES
[[mode]]
name = "func"
sdc = ["constraints/kabru_cdr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kabru_cdr.shift.sdc"]

# MACROS
# The shipped SRAM model ORs writes into the array, so the bench's own model
# of the macro stands in for it. Its abstract is the layout flow's run-time
# copy, whose M4 obstruction and rails leave the R90 pins room for their vias.
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]
lef = "build/kabru_cdr/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"

# POWER
# The grid is fed at the bump pads on M9: VDD and VSS pads of 16 um alternate
# on a 38 um pitch in two rows, at a quarter and three quarters of the die's
# height, and each pad feeds the M9 straps under it at the row's height. The
# points are written by the top's final stage (flow/kabru_cdr/final.tcl, into
# reports/power_sources.toml) and copied here; make checks fails while the
# two differ. Each SRAM counts at no less
# than 3 mW on top of its Liberty's figure.
[power]
macro_mw.fakeram_256x64 = 3.0
sources.VDD = [["M9", 31.200, 25.380], ["M9", 25.800, 25.380], ["M9", 20.400, 25.380], ["M9", 106.800, 25.380], ["M9", 101.400, 25.380], ["M9", 96.000, 25.380], ["M9", 182.400, 25.380], ["M9", 177.000, 25.380], ["M9", 171.600, 25.380], ["M9", 258.000, 25.380], ["M9", 252.600, 25.380], ["M9", 247.200, 25.380], ["M9", 333.600, 25.380], ["M9", 328.200, 25.380], ["M9", 322.800, 25.380], ["M9", 409.200, 25.380], ["M9", 403.800, 25.380], ["M9", 398.400, 25.380], ["M9", 484.800, 25.380], ["M9", 479.400, 25.380], ["M9", 474.000, 25.380], ["M9", 560.400, 25.380], ["M9", 555.000, 25.380], ["M9", 549.600, 25.380], ["M9", 69.000, 76.140], ["M9", 63.600, 76.140], ["M9", 58.200, 76.140], ["M9", 144.600, 76.140], ["M9", 139.200, 76.140], ["M9", 133.800, 76.140], ["M9", 220.200, 76.140], ["M9", 214.800, 76.140], ["M9", 209.400, 76.140], ["M9", 295.800, 76.140], ["M9", 290.400, 76.140], ["M9", 285.000, 76.140], ["M9", 371.400, 76.140], ["M9", 366.000, 76.140], ["M9", 360.600, 76.140], ["M9", 447.000, 76.140], ["M9", 441.600, 76.140], ["M9", 436.200, 76.140], ["M9", 522.600, 76.140], ["M9", 517.200, 76.140], ["M9", 511.800, 76.140]]
sources.VSS = [["M9", 66.300, 25.380], ["M9", 60.900, 25.380], ["M9", 55.500, 25.380], ["M9", 141.900, 25.380], ["M9", 136.500, 25.380], ["M9", 131.100, 25.380], ["M9", 217.500, 25.380], ["M9", 212.100, 25.380], ["M9", 206.700, 25.380], ["M9", 293.100, 25.380], ["M9", 287.700, 25.380], ["M9", 374.100, 25.380], ["M9", 368.700, 25.380], ["M9", 363.300, 25.380], ["M9", 449.700, 25.380], ["M9", 444.300, 25.380], ["M9", 438.900, 25.380], ["M9", 525.300, 25.380], ["M9", 519.900, 25.380], ["M9", 514.500, 25.380], ["M9", 28.500, 76.140], ["M9", 23.100, 76.140], ["M9", 17.700, 76.140], ["M9", 104.100, 76.140], ["M9", 98.700, 76.140], ["M9", 93.300, 76.140], ["M9", 179.700, 76.140], ["M9", 174.300, 76.140], ["M9", 168.900, 76.140], ["M9", 255.300, 76.140], ["M9", 249.900, 76.140], ["M9", 244.500, 76.140], ["M9", 336.300, 76.140], ["M9", 330.900, 76.140], ["M9", 325.500, 76.140], ["M9", 411.900, 76.140], ["M9", 406.500, 76.140], ["M9", 401.100, 76.140], ["M9", 487.500, 76.140], ["M9", 482.100, 76.140], ["M9", 476.700, 76.140], ["M9", 563.100, 76.140], ["M9", 557.700, 76.140], ["M9", 552.300, 76.140]]

# PORT BUDGETS
# In shift mode only scan_in*, scan_out* and the resets carry data, with the
# scan ports' budget. Every other functional pin is static while shifting and
# is bounded in the shift SDC without a budget.
# In func mode scan_clk is created only so that the partitions' scan_clk pins
# have a clock; test_mode holds it off every register. It keeps the shift
# mode's period and uncertainty.
[[timing.clock]]
name = "scan_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.port]]
name = ["core_rst_n", "rx_rst_n*", "s_axi_aresetn"]
modes = ["shift"]
input_ns = [0.0, 1.5]

# Each AFE port, rx_clk and rx_rst_n reaches its partition's pin by one M5
# wire from the die edge, with no top cell, since no row lies under a partition.
[[timing.analog_port]]
name = ["afe*", "rx_clk*", "rx_rst_n*"]
reason = "each is one M5 wire from the die edge straight to the partition's pin, with no top cell, and the partition's own sign-off holds a buffer at each of these pins"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n*"]
to = ["u_lane*.core_rst_n", "u_lane*.rx_rst_n"]
modes = ["func"]
reason = "each lane synchronizes its own resets, and the lane's own sign-off checks those synchronizers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "asynchronous at the pin, synchronized by the top's reset synchronizers"

# scan_clk is created in functional mode only for the partitions' timing
# views, which keep their scan_clk pins as register clocks. test_mode holds it
# off every register inside, so the core-side pins are core_clk alone there.
[[crossing]]
scheme = "other"
from = [
  "u_fabric.lane_req", "u_fabric.target_we", "u_fabric.target_addr", "u_fabric.target_wdata",
  "u_frame.frame_strobe", "u_frame.frame_index", "u_frame.freeze",
  "gen_hist[*].u_engine.clear_active", "gen_hist[*].u_engine.clear_pending",
  "gen_hist[*].u_engine.retire_ptr", "gen_hist[*].u_engine.write_ptr",
  "u_clocking.u_core_reset.u_second",
]
to = [
  "u_lane*.reg_req", "u_lane*.reg_we", "u_lane*.reg_addr", "u_lane*.reg_wdata",
  "u_lane*.frame_strobe", "u_lane*.frame_index", "u_lane*.freeze", "u_lane*.hist_ready",
]
modes = ["func"]
reason = "core_clk to the partition's core-side pins; scan_clk is stopped in functional mode and test_mode holds it off every register of the partition"

[[crossing]]
scheme = "other"
from = [
  "u_lane*.reg_ack", "u_lane*.reg_rdata", "u_lane*.reg_err", "u_lane*.lane_status",
  "u_lane*.hist_valid", "u_lane*.hist_bin", "u_lane*.hist_hits", "u_lane*.hist_samples", "u_lane*.hist_frame",
]
modes = ["func"]
reason = "the partition's core-side outputs to core_clk registers; scan_clk is stopped in functional mode and test_mode holds it off every register of the partition"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "scan path from the port into the partition's first rx_clk flop, used only in shift mode; functional mode holds scan_en at 0, and the SDC bounds scan_in to one core period"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "every response is OKAY or SLVERR, so the low bit is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32 bits wide and the byte offset within a word is ignored"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch between the top's cfg_clk and core_clk segments of a scan chain, transparent while the earlier segment's clock is low"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are added after synthesis and joined to the lanes' chains"

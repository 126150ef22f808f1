include = "signoff/kabru_cdr.limits.toml"
design = "designs/kabru_cdr.json"

[vars]
lane_views = "build/cdr_lane/views"

[files]
synth = "build/kabru_cdr/synth/kabru_cdr.v"
def = "build/kabru_cdr/place/place.def"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/kabru_cdr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kabru_cdr.shift.sdc"]

# MACROS
# The shipped SRAM model ORs writes into the array, so the bench's own model
# of the macro stands in for it.
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "cdr_lane"
lef = "$lane_views/cdr_lane.lef"
gds = "build/cdr_lane/final/cdr_lane.gds"
lib = { slow = "$lane_views/cdr_lane.ss.lib", typical = "$lane_views/cdr_lane.tt.lib", fast = "$lane_views/cdr_lane.ff.lib" }

# PORT BUDGETS
# In shift mode every data pin is driven and sampled on scan_clk by the tester,
# with the scan ports' budget.
[[timing.port]]
name = ["afe*", "s_axi_*", "cfg_phase", "mc_*", "core_rst_n", "rx_rst_n*"]
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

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

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "every response is OKAY or SLVERR, so the low bit is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32 bits wide and the byte offset within a word is ignored"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are added after synthesis and joined to the lanes' chains"

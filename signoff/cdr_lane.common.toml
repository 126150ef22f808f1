# MODES
[[mode]]
name = "func"
sdc = ["constraints/cdr_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdr_lane.shift.sdc"]

# PORT BUDGETS
# The AFE budgets are the top's less 10 ps for the top's wire between its pin
# and the lane's. The core-side ports are registered at both ends, in the lane
# and in the top's fabric, and the top keeps 450 ps of each path.
[[timing.port]]
name = ["afe_*"]
modes = ["func"]
input_ns = [0.140, 0.660]
output_ns = [-0.060, 0.660]
against = "pin"

[[timing.port]]
name = ["reg_*", "frame_*", "freeze", "hist_*", "lane_status"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# In shift mode only the chain's ends and the resets carry data, driven and
# sampled on scan_clk by the tester or by the top's own scan flops. rx_rst_n
# is the top's own port, and the tester's budget counts from the top's mean
# arrival, which lies at this block's scan_clk pin. Every other functional pin
# is static while shifting and is bounded in the shift SDC without a budget.
[[timing.port]]
name = ["rx_rst_n"]
modes = ["shift"]
input_ns = [0.0, 1.5]
against = "pin"

[[timing.port]]
name = ["scan_in", "scan_out", "core_rst_n"]
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n"]
modes = ["func"]
reason = "asynchronous at the pin, each synchronized by its own domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_elastic_buffer.u_write.write_gray",
  "u_elastic_buffer.u_read.read_gray",
]
gated_by = [
  "u_elastic_buffer.u_write.rx_run",
  "u_elastic_buffer.u_write.u_core_run_sync.sync",
  "u_elastic_buffer.u_read.core_run",
]
reason = "buffer pointers in Gray code, one bit changes per step; each synchronizer is cleared while its half is stopped"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_elastic_buffer.u_write.rx_run",
  "u_elastic_buffer.u_write.rx_reset_request",
  "u_elastic_buffer.u_write.overflow_toggle",
  "u_elastic_buffer.u_read.core_run",
  "u_elastic_buffer.u_deskew.frame_toggle",
  "u_rx_activity.rx_toggle",
  "u_lock_detect.locked",
  "u_cfg_handshake.req_toggle",
  "u_cfg_handshake.ack_toggle",
  "u_cfg_handshake.fresh",
]
reason = "single status bits and toggles, each read through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_handshake.held"]
reason = "configuration bundle held from its request toggle until the acknowledge; the rx side loads it one cycle after the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_elastic_buffer.u_write.g_entry*"]
reason = "buffer words are read only between the synchronized write pointer and the read pointer, written at least two core cycles before"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no lane register has a field above bit 27"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_1"]
reason = "lockup latch between the rx_clk and core_clk segments of the scan chain, transparent while rx_clk is low"

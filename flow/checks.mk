# OWN CHECKS
# Targets that signoff does not measure. Each reads what the layout and
# synthesis targets left in build/ and builds nothing itself, so a missing
# input fails the check. By default they read the final databases; the
# variables below point them at other stages.
CHECK_LOGS ?= $(BUILD)/checks
CHECK_LIB_DIR = $(ASAP7_LIB_DIR)
CHECK_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_SRAM_MODEL ?= tb/fakeram_256x64.sv
CHECK_CORNERS ?= ss ff

CHECK_LANE_FINAL ?= $(BUILD)/$(LANE)/final
CHECK_TOP_FINAL  ?= $(BUILD)/$(TOP)/final
CHECK_LANE_NETLIST ?= $(CHECK_LANE_FINAL)/$(LANE).v
CHECK_TOP_NETLIST  ?= $(CHECK_TOP_FINAL)/$(TOP).v
CHECK_LANE_SPEF ?= $(CHECK_LANE_FINAL)/$(LANE).spef
CHECK_TOP_SPEF  ?= $(CHECK_TOP_FINAL)/$(TOP).spef
CHECK_LANE_LAYOUT ?= $(CHECK_LANE_FINAL)/$(LANE).def
CHECK_TOP_LAYOUT  ?= $(CHECK_TOP_FINAL)/$(TOP).def
CHECK_LANE_LEF ?= $(BUILD)/$(LANE)/views/$(LANE).lef

# Placed netlists, before the tree and without parasitics
CHECK_LANE_PLACED ?= $(BUILD)/$(LANE)/place/place.v
CHECK_TOP_PLACED  ?= $(BUILD)/$(TOP)/place/place.v

# TARGETS
# The limits are the plan's: insertion and skew in ps, Gray buses in ps,
# SLVT and utilization in percent.
CORE_INSERTION_LIMIT = 595
CORE_SKEW_LIMIT      = 100
CFG_INSERTION_LIMIT  = 420
RX_SKEW_LIMIT        = 80
GRAY_DELAY_LIMIT     = 889
GRAY_SPREAD_LIMIT    = 100
SLVT_MAX             = 28
LANE_UTILIZATION     = 58
TOP_UTILIZATION      = 52

flat_design = --pnr '$(PNR)' --threads $(TOOL_THREADS) --lib-dir $(CHECK_LIB_DIR) \
  --macro-lib $(ASAP7_LIB_DIR)/fakeram_256x64.lib --top $(TOP) --partition $(LANE)
flat_final = $(flat_design) --top-netlist $(CHECK_TOP_NETLIST) --partition-netlist $(CHECK_LANE_NETLIST) \
  --top-spef $(CHECK_TOP_SPEF) --partition-spef $(CHECK_LANE_SPEF)
flat_placed = $(flat_design) --top-netlist $(CHECK_TOP_PLACED) --partition-netlist $(CHECK_LANE_PLACED)
flat_modes = --mode func=constraints/$(TOP).func.sdc --mode shift=constraints/$(TOP).shift.sdc \
  --partition-mode func=constraints/$(LANE).func.sdc --partition-mode shift=constraints/$(LANE).shift.sdc
gray_limits = --delay-limit $(GRAY_DELAY_LIMIT) --spread-limit $(GRAY_SPREAD_LIMIT)
clock_limits = --insertion-limit $(CORE_INSERTION_LIMIT) --skew-limit $(CORE_SKEW_LIMIT) \
  --cfg-insertion-limit $(CFG_INSERTION_LIMIT) --rx-skew-limit $(RX_SKEW_LIMIT)

# The simulator's command line for a harness comes from tools/tools.mk.
need_simulator = $(if $(SIM_HARNESS),,$(error SIM_HARNESS, the simulator's command for a harness, is not set in tools/tools.mk))

.PHONY: checks check-flat-timing check-clock-tree check-gray-buses check-level-figures \
  check-four-state check-four-state-netlist check-scan-shift \
  check-flat-timing-placed check-gray-buses-placed check-clock-tree-placed

checks: check-flat-timing check-clock-tree check-gray-buses check-level-figures check-four-state \
  check-four-state-netlist check-scan-shift

# FLAT TIMING
check-flat-timing:
	$(PYTHON) scripts/flat_timing.py $(flat_final) $(flat_modes) --corners $(CHECK_CORNERS) \
	  --log-dir $(CHECK_LOGS)/flat_timing

check-flat-timing-placed:
	$(PYTHON) scripts/flat_timing.py $(flat_placed) $(flat_modes) --corners $(CHECK_CORNERS) --ideal-clocks \
	  --log-dir $(CHECK_LOGS)/flat_timing_placed

# CLOCK INSERTION AND SKEW
check-clock-tree:
	$(PYTHON) scripts/clock_tree.py $(flat_final) --sdc constraints/$(TOP).func.sdc --corners $(CHECK_CORNERS) \
	  $(clock_limits) --log-dir $(CHECK_LOGS)/clock_tree

check-clock-tree-placed:
	$(PYTHON) scripts/clock_tree.py $(flat_placed) --sdc constraints/$(TOP).func.sdc --corners $(CHECK_CORNERS) \
	  $(clock_limits) --log-dir $(CHECK_LOGS)/clock_tree_placed

# GRAY BUSES
check-gray-buses:
	$(PYTHON) scripts/gray_buses.py $(flat_final) --mode func=constraints/$(TOP).func.sdc \
	  --partition-mode func=constraints/$(LANE).func.sdc --corners $(CHECK_CORNERS) $(gray_limits) \
	  --log-dir $(CHECK_LOGS)/gray_buses

check-gray-buses-placed:
	$(PYTHON) scripts/gray_buses.py $(flat_placed) --mode func=constraints/$(TOP).func.sdc \
	  --partition-mode func=constraints/$(LANE).func.sdc --corners $(CHECK_CORNERS) $(gray_limits) --ideal-clocks \
	  --log-dir $(CHECK_LOGS)/gray_buses_placed

# SLVT SHARE AND UTILIZATION
check-level-figures:
	$(PYTHON) scripts/level_figures.py --pnr '$(PNR)' --lefs $(CELL_LEFS) --partition $(LANE) \
	  --partition-layout $(CHECK_LANE_LAYOUT) --top-layout $(CHECK_TOP_LAYOUT) \
	  --top-lefs $(MACRO_LEFS) $(CHECK_LANE_LEF) --slvt-max $(SLVT_MAX) \
	  --partition-utilization $(LANE_UTILIZATION) --top-utilization $(TOP_UTILIZATION) \
	  --log-dir $(CHECK_LOGS)/level_figures

# FOUR-STATE RUN AFTER RESET
check-four-state:
	$(need_simulator)
	$(PYTHON) scripts/four_state.py --sim-command '$(SIM_HARNESS)' --harness tests/four_state/$(LANE)_reset_tb.sv \
	  --sources $(LANE_RTL) --cell-models $(CHECK_CELL_MODELS) --work $(CHECK_LOGS)/four_state/rtl_$(LANE)
	$(PYTHON) scripts/four_state.py --sim-command '$(SIM_HARNESS)' --harness tests/four_state/$(TOP)_reset_tb.sv \
	  --sources $(TOP_RTL) --models $(CHECK_SRAM_MODEL) --cell-models $(CHECK_CELL_MODELS) \
	  --work $(CHECK_LOGS)/four_state/rtl_$(TOP)

check-four-state-netlist:
	$(need_simulator)
	$(PYTHON) scripts/four_state.py --sim-command '$(SIM_HARNESS)' --harness tests/four_state/$(LANE)_reset_tb.sv \
	  --sources $(PACKAGE) $(CHECK_LANE_NETLIST) --cell-models $(CHECK_CELL_MODELS) \
	  --work $(CHECK_LOGS)/four_state/netlist_$(LANE)
	$(PYTHON) scripts/four_state.py --sim-command '$(SIM_HARNESS)' --harness tests/four_state/$(TOP)_reset_tb.sv \
	  --sources $(PACKAGE) $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST) --models $(CHECK_SRAM_MODEL) \
	  --cell-models $(CHECK_CELL_MODELS) --work $(CHECK_LOGS)/four_state/netlist_$(TOP)

# SCAN SHIFT THROUGH EVERY CHAIN
check-scan-shift:
	$(need_simulator)
	$(PYTHON) scripts/scan_shift.py --sim-command '$(SIM_HARNESS)' --top $(TOP) \
	  --netlists $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST) --models $(CHECK_SRAM_MODEL) \
	  --cell-models $(CHECK_CELL_MODELS) --work $(CHECK_LOGS)/scan_shift

# BAD INPUTS
# Each check must fail on its case in tests/cases, on the figure the case
# was written to break.
CHECK_CASES = $(CHECK_LOGS)/cases
case_design = --pnr '$(PNR)' --threads 1 --lib-dir $(CHECK_LIB_DIR) --top flat_case_top --partition flat_case_part \
  --top-netlist tests/cases/flat_case_top.v --partition-netlist tests/cases/flat_case_part.v

.PHONY: test-checks
test-checks:
	$(need_simulator)
	@mkdir -p $(CHECK_CASES)
	! $(PYTHON) scripts/flat_timing.py $(case_design) --mode func=tests/cases/flat_case_top.sdc \
	  --partition-mode func=tests/cases/flat_case_part.sdc --log-dir $(CHECK_CASES)/flat_timing \
	  > $(CHECK_CASES)/flat_timing.txt
	grep -q '^FAIL func ss setup core_clk' $(CHECK_CASES)/flat_timing.txt
	! $(PYTHON) scripts/clock_tree.py $(case_design) --sdc tests/cases/flat_case_top.sdc --without-parasitics \
	  $(clock_limits) --log-dir $(CHECK_CASES)/clock_tree > $(CHECK_CASES)/clock_tree.txt
	grep -q 'rx_clk0 skew in u_lane0 .* FAIL' $(CHECK_CASES)/clock_tree.txt
	! $(PYTHON) scripts/gray_buses.py $(case_design) --mode func=tests/cases/flat_case_top.sdc \
	  --partition-mode func=tests/cases/flat_case_part.sdc $(gray_limits) --log-dir $(CHECK_CASES)/gray_buses \
	  > $(CHECK_CASES)/gray_buses.txt
	grep -q '^FAIL ss u_lane0/u_read.u_write_sync.meta: spread' $(CHECK_CASES)/gray_buses.txt
	! $(PYTHON) scripts/level_figures.py --pnr '$(PNR)' --lefs $(CELL_LEFS) --partition level_case_lane \
	  --partition-layout tests/cases/level_case_lane.def --top-layout tests/cases/level_case_top.def \
	  --top-lefs tests/cases/level_case_lane.lef --slvt-max $(SLVT_MAX) \
	  --partition-utilization $(LANE_UTILIZATION) --top-utilization $(TOP_UTILIZATION) \
	  --log-dir $(CHECK_CASES)/level_figures > $(CHECK_CASES)/level_figures.txt
	grep -q '^SLVT share, level_case_lane .* FAIL' $(CHECK_CASES)/level_figures.txt
	! $(PYTHON) scripts/four_state.py --sim-command '$(SIM_HARNESS)' --harness tests/four_state/$(LANE)_reset_tb.sv \
	  --sources $(filter-out rtl/common/reset_sync.sv,$(LANE_RTL)) tests/cases/reset_sync_never_asserts.sv \
	  --cell-models $(CHECK_CELL_MODELS) --work $(CHECK_CASES)/four_state > $(CHECK_CASES)/four_state.txt
	grep -q '^control  afe_pi_code ' $(CHECK_CASES)/four_state.txt
	! $(PYTHON) scripts/scan_shift.py --sim-command '$(SIM_HARNESS)' --top scan_chain_case \
	  --netlists tests/cases/scan_chain_dead_enable.v --cell-models $(CHECK_CELL_MODELS) \
	  --work $(CHECK_CASES)/scan_shift > $(CHECK_CASES)/scan_shift.txt
	grep -Eq '^scan_in\[1\] +2 +[0-9]+ +[1-9]' $(CHECK_CASES)/scan_shift.txt

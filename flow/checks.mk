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
gray_crossings = --crossings $(LANE)=signoff/$(LANE).common.toml --crossings $(TOP)=signoff/$(TOP).common.toml
clock_limits = --insertion-limit $(CORE_INSERTION_LIMIT) --skew-limit $(CORE_SKEW_LIMIT) \
  --cfg-insertion-limit $(CFG_INSERTION_LIMIT) --rx-skew-limit $(RX_SKEW_LIMIT)

# The simulator's command line for a harness comes from tools/tools.mk.
need_simulator = $(if $(SIM_HARNESS),,$(error SIM_HARNESS, the simulator's command for a harness, is not set in tools/tools.mk))

.PHONY: checks check-flat-timing flat-timing-block check-clock-tree check-gray-buses check-level-figures \
  check-four-state check-four-state-netlist check-scan-shift \
  check-flat-timing-placed check-gray-buses-placed check-clock-tree-placed check-power-sources

checks: check-flat-timing check-clock-tree check-gray-buses check-level-figures check-four-state \
  check-four-state-netlist check-scan-shift check-power-sources check-sram-clock-slew

# FLAT TIMING
# The top's sign-off feeds its grid at the points that its final stage wrote.
check-power-sources:
	$(PYTHON) scripts/power_sources.py --config signoff/$(TOP).common.toml --report $(CHECK_TOP_FINAL)/reports/power_sources.toml

check-flat-timing:
	$(PYTHON) scripts/flat_timing.py $(flat_final) $(flat_modes) --corners $(CHECK_CORNERS) \
	  --log-dir $(CHECK_LOGS)/flat_timing

# The same, with the port budgets counted from every register of the block,
# as a chip that times the scan ports against the lanes' registers would.
# It stays out of checks: scan_out[4]'s output hold at FF is a known miss
# under this reference.
flat-timing-block:
	FLAT_PORT_REFERENCE=block $(PYTHON) scripts/flat_timing.py $(flat_final) $(flat_modes) --corners $(CHECK_CORNERS) \
	  --log-dir $(CHECK_LOGS)/flat_timing_block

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

# SRAM CLOCK SLEW
# Sign-off holds register clock pins to 60 ps of slew at the typical corner
# and leaves macros out; the SRAM clock pins are held to the same here.
SRAM_CLOCK_SLEW_LIMIT = 60
CHECK_LANE_VIEWS ?= $(BUILD)/$(LANE)/views
sram_slew_libs = LIBS=$(MACRO_LIBS) LIBS_TT=$(CHECK_LANE_VIEWS)/$(LANE).tt.lib LIBS_SS=$(CHECK_LANE_VIEWS)/$(LANE).ss.lib

.PHONY: check-sram-clock-slew test-sram-clock-slew
check-sram-clock-slew:
	@mkdir -p $(CHECK_LOGS)/sram_clock_slew
	@FLOW_HOME=$(FLOW_HOME) LAYOUT=$(CHECK_TOP_FINAL)/$(TOP).odb SPEF=$(CHECK_TOP_SPEF) SDC=constraints/$(TOP).func.sdc \
	  $(sram_slew_libs) LIMIT=$(SRAM_CLOCK_SLEW_LIMIT) $(PNR) -threads 1 -exit scripts/sram_clock_slew.tcl \
	  > $(CHECK_LOGS)/sram_clock_slew/$(TOP).log 2>&1 \
	  || { grep -E '^FAIL|^Error' $(CHECK_LOGS)/sram_clock_slew/$(TOP).log || tail -n 5 $(CHECK_LOGS)/sram_clock_slew/$(TOP).log; exit 1; }
	@sed -n '/^SRAM clock pin/,$$p' $(CHECK_LOGS)/sram_clock_slew/$(TOP).log

# GRAY BUSES
check-gray-buses:
	$(PYTHON) scripts/gray_buses.py $(flat_final) --mode func=constraints/$(TOP).func.sdc \
	  --partition-mode func=constraints/$(LANE).func.sdc $(gray_crossings) --corners $(CHECK_CORNERS) $(gray_limits) \
	  --log-dir $(CHECK_LOGS)/gray_buses

check-gray-buses-placed:
	$(PYTHON) scripts/gray_buses.py $(flat_placed) --mode func=constraints/$(TOP).func.sdc \
	  --partition-mode func=constraints/$(LANE).func.sdc $(gray_crossings) --corners $(CHECK_CORNERS) $(gray_limits) \
	  --ideal-clocks \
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
# Every functional input toggles at random while the chains shift. The inputs
# below have their toggles counted at the pin and at the flop they reach.
SCAN_WATCH = afe0_data[0] afe2_data[63] afe4_err[17] afe7_mon[31] rx_clk3 rx_rst_n5 core_clk core_rst_n \
  s_axi_aresetn s_axi_awaddr[8] s_axi_wdata[31] cfg_phase mc_frame_strobe mc_freeze

check-scan-shift:
	$(need_simulator)
	$(PYTHON) scripts/scan_shift.py --sim-command '$(SIM_HARNESS)' --top $(TOP) \
	  --netlists $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST) --models $(CHECK_SRAM_MODEL) \
	  --cell-models $(CHECK_CELL_MODELS) --watch $(foreach bit,$(SCAN_WATCH),'$(bit)') \
	  --work $(CHECK_LOGS)/scan_shift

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
	  --partition-mode func=tests/cases/flat_case_part.sdc --crossings flat_case_part=tests/cases/gray_buses_missing.toml \
	  $(gray_limits) --log-dir $(CHECK_CASES)/gray_buses > $(CHECK_CASES)/gray_buses.txt
	grep -q '^FAIL top ss u_lane0/u_write.write_gray: spread' $(CHECK_CASES)/gray_buses.txt
	grep -q '^FAIL partition ss u_read.read_gray: no register of this name' $(CHECK_CASES)/gray_buses.txt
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
	grep -Eq '^scan_in\[1\] +2 +[0-9]+ +[1-9][0-9]* +[0-9]+$$' $(CHECK_CASES)/scan_shift.txt
	! $(PYTHON) scripts/scan_shift.py --sim-command '$(SIM_HARNESS)' --top select_case_top \
	  --netlists tests/cases/scan_shift_functional_select.v --cell-models $(CHECK_CELL_MODELS) \
	  --work $(CHECK_CASES)/scan_shift_select > $(CHECK_CASES)/scan_shift_select.txt
	grep -Eq '^scan_in\[0\] +2 +[0-9]+ +0 +-$$' $(CHECK_CASES)/scan_shift_select.txt
	grep -Eq '^scan_in\[1\] +2 +[0-9]+ +[1-9][0-9]* +[0-9]+$$' $(CHECK_CASES)/scan_shift_select.txt

# A BUFx4 at the far end of a long wire to the SRAM must fail the check by name.
test-sram-clock-slew:
	@mkdir -p $(CHECK_CASES)
	! FLOW_HOME=$(FLOW_HOME) LAYOUT=tests/cases/sram_clock_slew_long_wire.def LEFS=$(MACRO_LEFS) \
	  SPEF=tests/cases/sram_clock_slew_long_wire.spef SDC=tests/cases/sram_clock_slew_long_wire.sdc \
	  LIBS=$(MACRO_LIBS) LIMIT=$(SRAM_CLOCK_SLEW_LIMIT) $(PNR) -threads 1 -exit scripts/sram_clock_slew.tcl \
	  > $(CHECK_CASES)/sram_clock_slew.txt 2>&1
	grep -q '^FAIL u_sram/clk: [0-9.]* ps at TT, over $(SRAM_CLOCK_SLEW_LIMIT)$$' $(CHECK_CASES)/sram_clock_slew.txt

# PLACED CELLS
# Cells of each final database by class, beside the synthesized counts, and
# the block's total over the lanes and the top, as a table for the plan. It
# judges nothing, so it stays out of checks.
PLACED_CELLS ?= $(CHECK_LOGS)/placed_cells
PLACED_LANE_COUNTS ?= $(BUILD)/$(LANE)/synth/$(LANE).counts.txt
PLACED_TOP_COUNTS  ?= $(BUILD)/$(TOP)/synth/$(TOP).counts.txt
placed_env = PLACED_DB=$(1) PLACED_COUNTS=$(2) PLACED_RECORD=$(PLACED_CELLS)/$(3).record

# One level: $(1) environment, $(2) log name
define count_placed
	@$(1) $(PNR) -threads 1 -exit scripts/placed_cells.tcl > $(PLACED_CELLS)/$(2).log 2>&1 \
	  || { grep -E '^ERROR|^Error' $(PLACED_CELLS)/$(2).log || tail -n 5 $(PLACED_CELLS)/$(2).log; exit 1; }
	@grep -h ' cells synthesized ' $(PLACED_CELLS)/$(2).log
endef

.PHONY: placed-cells
placed-cells:
	@mkdir -p $(PLACED_CELLS)
	@rm -f $(PLACED_CELLS)/*.record $(PLACED_CELLS)/placed_cells.rst
	$(call count_placed,$(call placed_env,$(CHECK_LANE_FINAL)/$(LANE).odb,$(PLACED_LANE_COUNTS),$(LANE)),$(LANE))
	$(call count_placed,$(call placed_env,$(CHECK_TOP_FINAL)/$(TOP).odb,$(PLACED_TOP_COUNTS),$(TOP)) \
	  PLACED_PARTITIONS=$(PLACED_CELLS)/$(LANE).record PLACED_TABLE=$(PLACED_CELLS)/placed_cells.rst,$(TOP))
	@echo
	@cat $(PLACED_CELLS)/placed_cells.rst

# GRAY BUS REPORT
# The per-bus report of both levels in runs/, from the same databases as the
# checks. It names the commit of the databases: this checkout's HEAD, and
# whether its tree was clean, unless the release run passes its own.
RELEASE_COMMIT ?= $(shell git rev-parse --short HEAD)
RELEASE_TREE   ?= $(if $(shell git status --porcelain),modified,clean)
GRAY_REPORT    ?= runs/gray_buses.rst

.PHONY: gray-report test-gray-report
gray-report:
	$(PYTHON) scripts/gray_buses.py $(flat_final) --mode func=constraints/$(TOP).func.sdc \
	  --partition-mode func=constraints/$(LANE).func.sdc $(gray_crossings) --corners ss ff $(gray_limits) \
	  --rst $(GRAY_REPORT) --commit '$(RELEASE_COMMIT)' --tree $(RELEASE_TREE) --log-dir $(CHECK_LOGS)/gray_report

# A bus that the case partition does not have must fail the report by name.
test-gray-report:
	@mkdir -p $(CHECK_CASES)
	! $(PYTHON) scripts/gray_buses.py $(case_design) --mode func=tests/cases/flat_case_top.sdc \
	  --partition-mode func=tests/cases/flat_case_part.sdc --crossings flat_case_part=tests/cases/gray_buses_missing.toml \
	  $(gray_limits) --rst $(CHECK_CASES)/gray_buses_missing.rst --commit case --tree clean \
	  --log-dir $(CHECK_CASES)/gray_report > $(CHECK_CASES)/gray_report.txt
	grep -q '^FAIL top ff u_lane1/u_read.read_gray: no register of this name' $(CHECK_CASES)/gray_report.txt
	grep -q '^- top ss u_lane0/u_read.read_gray: no register of this name' $(CHECK_CASES)/gray_buses_missing.rst
	grep -A 2 '^   \* - ``u_lane1/u_read.read_gray``' $(CHECK_CASES)/gray_buses_missing.rst | grep -q 'none found'
	grep -q '^FAIL, ' $(CHECK_CASES)/gray_buses_missing.rst

# WORKLOAD ON THE FINAL NETLISTS
# The bench's sustained workload on both final netlists together, the top's
# with the lane's under every instance, and its record in runs/.
WORKLOAD_TEST   ?= workload
WORKLOAD_SEED   ?= 1
WORKLOAD_BENCH   = kabru_tb
WORKLOAD_DIR     = $(CHECK_LOGS)/final_workload
WORKLOAD_RECORD ?= runs/final_netlist_workload.rst
WORKLOAD_DESIGN ?= designs/$(TOP).json
workload_netlists = $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST)

.PHONY: final-workload
final-workload:
	$(PYTHON) scripts/final_workload.py files --design $(WORKLOAD_DESIGN) --bench-top $(WORKLOAD_BENCH) \
	  --sources $(PACKAGE) --netlists $(workload_netlists) --models $(CHECK_SRAM_MODEL) \
	  --cell-models $(CHECK_CELL_MODELS) --work $(WORKLOAD_DIR)
	$(call simulate_netlists,$(WORKLOAD_DIR)/bench.f,$(WORKLOAD_BENCH),$(TOP),+test=$(WORKLOAD_TEST) +seed=$(WORKLOAD_SEED),$(WORKLOAD_SEED),$(WORKLOAD_DIR)/$(WORKLOAD_TEST).log)
	$(PYTHON) scripts/final_workload.py record --log $(WORKLOAD_DIR)/$(WORKLOAD_TEST).log --test $(WORKLOAD_TEST) \
	  --netlists $(workload_netlists) --seed $(WORKLOAD_SEED) --commit '$(RELEASE_COMMIT)' --tree $(RELEASE_TREE) \
	  --out $(WORKLOAD_RECORD)

# The case log lacks lane 3's buffer line and lane 7's words, so its record
# must fail on both.
.PHONY: test-final-workload
test-final-workload:
	@mkdir -p $(CHECK_CASES)
	! $(PYTHON) scripts/final_workload.py record --log tests/cases/workload_lane_missing.log --seed 1 \
	  --netlists tests/cases/flat_case_part.v --out $(CHECK_CASES)/workload_lane_missing.rst \
	  > $(CHECK_CASES)/workload_lane_missing.txt
	grep -q 'no bench line shows no buffer overflow or underflow for lane(s) 3$$' $(CHECK_CASES)/workload_lane_missing.txt
	grep -q 'no bench line shows words per rx_clk cycle for lane(s) 7$$' $(CHECK_CASES)/workload_lane_missing.txt
	grep -q '^FAIL, 2 problem' $(CHECK_CASES)/workload_lane_missing.rst

# LANE POWER FROM THE WORKLOAD RUN
# The lane's database as the place stage left it (POWER_STAGE=final takes the
# final one with its SPEF): its netlist under lane 0 of the bench's workload
# run, each net's toggles and time high over the whole run, and the power at
# TT with parasitics estimated from placement. It judges no limit, so it
# stays out of checks; it fails when the run fails or nets lack activity.
POWER_STAGE ?= place
POWER_DEF   ?= $(if $(filter final,$(POWER_STAGE)),$(CHECK_LANE_LAYOUT),$(BUILD)/$(LANE)/place/place.def)
POWER_SPEF  ?= $(if $(filter final,$(POWER_STAGE)),$(CHECK_LANE_SPEF))
POWER_DIR   ?= $(CHECK_LOGS)/power_$(POWER_STAGE)
POWER_TEST  ?= workload
POWER_SEED  ?= 1
POWER_SCOPE ?= kabru_tb.dut.u_lane0
POWER_ACTIVITY ?= $(POWER_DIR)/activity.tsv
POWER_MAX_UNANNOTATED ?= 2
POWER_SPLIT ?= u_elastic_buffer
VERILATOR ?= verilator

POWER_LIBS = $(foreach vt,RVT LVT SLVT,\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz)

power_env = FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(TOOL_THREADS) POWER_DEF=$(POWER_DEF) \
  POWER_NETLIST=$(POWER_DIR)/$(LANE).v POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(POWER_ACTIVITY) \
  POWER_ANNOTATION=$(POWER_DIR)/annotation.txt POWER_INSTANCES=$(POWER_DIR)/instances.json \
  POWER_MAX_UNANNOTATED=$(POWER_MAX_UNANNOTATED)

# One timed step: $(1) label, $(2) command, $(3) log
define power_step
	@start=$$(date +%s); status=0; $(2) > $(3) 2>&1 || status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(POWER_DIR)/times.txt; \
	if [ $$status -ne 0 ]; then grep -E '^ERROR|^Error|%Error' $(3) | head -n 20 || tail -n 20 $(3); \
	  echo "FAIL: $(1) exited with $$status, log $(3)"; exit 1; fi
endef

# The bench's test tasks compile into one coroutine of half a million lines.
# At -O1 gcc took about 19 minutes on it and the run one; at -O0 the build
# took 5 and the run 6.5, so -O0 is used.
verilator_options = --cc --exe --build -j $(TOOL_THREADS) --timing --timescale 1ns/1ps --trace-saif --trace-underscore \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique --top-module kabru_tb --prefix Vbench -o bench \
  --output-split-cfuncs 1000 -CFLAGS -O0

# Power of the netlist in $(POWER_DIR) from the activity file
define power_report
	@mkdir -p $(POWER_DIR)
	$(call power_step,power,$(power_env) POWER_STEP=power $(OPENROAD) -no_splash -no_init -threads $(TOOL_THREADS) -exit scripts/power_placed.tcl,$(POWER_DIR)/power.log)
	@grep 'nets without activity' $(POWER_DIR)/power.log
	$(PYTHON) scripts/power_placed.py report --design '$(LANE) $(POWER_STAGE) ($(POWER_DEF))' --liberty $(POWER_LIBS) \
	  --netlist $(POWER_DIR)/$(LANE).v --power $(POWER_DIR)/instances.json --annotation $(POWER_DIR)/annotation.txt \
	  --clock-ports core_clk rx_clk scan_clk --split $(POWER_SPLIT) \
	  --parasitics '$(if $(POWER_SPEF),parasitics from $(POWER_SPEF),parasitics estimated from placement)' \
	  --out $(POWER_DIR)/power.txt
endef

.PHONY: power-placed-lane power-lane-activity power-lane-report test-power-placed
power-placed-lane: power-lane-activity
	$(power_report)

# The report alone, on the activity that power-lane-activity left
power-lane-report:
	$(power_report)

power-lane-activity:
	@rm -rf $(POWER_DIR)
	@mkdir -p $(POWER_DIR)
	@test -f $(POWER_DEF) || { echo "FAIL: no database $(POWER_DEF)"; exit 1; }
	$(call power_step,netlist,$(power_env) POWER_STEP=netlist $(OPENROAD) -no_splash -no_init -exit scripts/power_placed.tcl,$(POWER_DIR)/netlist.log)
	$(call power_step,cell models,$(PYTHON) scripts/power_placed.py models --liberty $(POWER_LIBS) --out $(POWER_DIR)/cell_models.v,$(POWER_DIR)/models.log)
	$(PYTHON) scripts/power_placed.py bench --design designs/$(LANE).json --bench-top kabru_tb \
	  --sources $(COMMON_RTL) --netlist $(POWER_DIR)/$(LANE).v --models $(POWER_DIR)/cell_models.v --work $(POWER_DIR)
	$(call power_step,simulator build,cd $(POWER_DIR) && $(VERILATOR) $(verilator_options) --Mdir obj trace.vlt -f bench.f $(CURDIR)/scripts/power_placed.cpp,$(POWER_DIR)/build.log)
	@start=$$(date +%s); status=0; \
	$(POWER_DIR)/obj/bench +test=$(POWER_TEST) +seed=$(POWER_SEED) +verilator+seed+$(POWER_SEED) +verilator+rand+reset+2 \
	  +saif=$(POWER_DIR)/$(POWER_TEST).saif +saif_scope=$(POWER_SCOPE) > $(POWER_DIR)/$(POWER_TEST).log 2>&1 || status=$$?; \
	echo "simulation: $$(( $$(date +%s) - start )) s" | tee -a $(POWER_DIR)/times.txt; \
	$(PYTHON) scripts/power_placed.py judge --log $(POWER_DIR)/$(POWER_TEST).log --status $$status
	$(PYTHON) scripts/power_placed.py activity --saif $(POWER_DIR)/$(POWER_TEST).saif --scope $(POWER_SCOPE) \
	  --out $(POWER_DIR)/activity.tsv

# The case holds the top's port activity, so nearly every lane net is left
# without activity and the power step must stop.
test-power-placed:
	@mkdir -p $(CHECK_CASES)/power_placed
	! $(power_env) POWER_ACTIVITY=tests/cases/power_placed_wrong_design.tsv \
	  POWER_ANNOTATION=$(CHECK_CASES)/power_placed/annotation.txt POWER_INSTANCES=$(CHECK_CASES)/power_placed/instances.json \
	  POWER_STEP=power $(OPENROAD) -no_splash -no_init -threads $(TOOL_THREADS) -exit scripts/power_placed.tcl \
	  > $(CHECK_CASES)/power_placed.txt 2>&1
	grep -q '^ERROR: [0-9]* of [0-9]* nets have no activity' $(CHECK_CASES)/power_placed.txt
	@grep '^ERROR' $(CHECK_CASES)/power_placed.txt

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

BUILD := build
LANE  := cdr_lane
TOP   := kabru_cdr

include tools/tools.mk

# SOURCES
PACKAGE    = rtl/common/kabru_pkg.sv
COMMON_RTL = $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/common/*.sv)))
LANE_RTL   = $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL    = $(LANE_RTL) $(sort $(wildcard rtl/top/*.sv))

LANE_SDC ?= constraints/$(LANE).func.sdc
TOP_SDC  ?= constraints/$(TOP).func.sdc

# The layout targets come after the sources, whose names their rules use.
-include flow/flow.mk
-include flow/checks.mk

LANE_CLOCKS = core_clk rx_clk scan_clk
SCAN_OUTPUTS = scan_out

# DEF of the lane flow after global placement, with scan flops swapped in.
# flow/flow.mk provides the rule that makes it.
LANE_PLACED_DEF ?= $(BUILD)/$(LANE)/place/place_global.def

# CONTENT STAMPS
# A stamp is rewritten only when the digest of its inputs (and of the settings
# given as argument) changes, so a stage reruns on a change of content and
# never on a date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

SYNTH_SETTINGS = $(SYNTH_VERSION) $(CELL_LIBS) $(MACRO_LIBS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) \
                 $(SYNTH_LATE_DERATE) $(TOOL_THREADS)
EQUIV_SETTINGS = $(SYNTH_VERSION) $(EQUIV_VERSION) $(CELL_LIBS) $(EQUIV_BUDGET_S)

.PHONY: FORCE
FORCE:

# SYNTHESIS
LANE_SYNTH = $(BUILD)/$(LANE)/synth
TOP_SYNTH  = $(BUILD)/$(TOP)/synth

.PHONY: synth-lane synth-top
synth-lane: $(LANE_SYNTH)/$(LANE).v
synth-top: $(TOP_SYNTH)/$(TOP).v

$(LANE_SYNTH)/inputs.sha: $(LANE_RTL) $(LANE_SDC) tools/synth.tcl FORCE
	$(call stamp,$(SYNTH_SETTINGS))

$(LANE_SYNTH)/$(LANE).v $(LANE_SYNTH)/units/$(LANE).hier.v &: $(LANE_SYNTH)/inputs.sha
	$(call synthesize,$(LANE),$(LANE_RTL),$(LANE_SDC),,,$(LANE_SYNTH))

# Later stages may depend on these digests of the netlists rather than on the
# netlists, so that a synthesis that gives the same netlist again redoes
# nothing after it.
LANE_NETLIST_DIGEST = $(LANE_SYNTH)/$(LANE).v.sha
TOP_NETLIST_DIGEST  = $(TOP_SYNTH)/$(TOP).v.sha

$(LANE_NETLIST_DIGEST): $(LANE_SYNTH)/$(LANE).v FORCE
	$(call stamp)

$(TOP_NETLIST_DIGEST): $(TOP_SYNTH)/$(TOP).v FORCE
	$(call stamp)

# The lane is a hardened partition, so the top sees it as a black box.
$(TOP_SYNTH)/inputs.sha: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl FORCE
	$(call stamp,$(SYNTH_SETTINGS))

$(TOP_SYNTH)/$(TOP).v $(TOP_SYNTH)/units/$(TOP).hier.v &: $(TOP_SYNTH)/inputs.sha
	$(call synthesize,$(TOP),$(TOP_RTL),$(TOP_SDC),$(LANE),$(MACRO_LIBS),$(TOP_SYNTH))

# CELL COUNTS
.PHONY: counts counts-lane counts-top
counts: counts-lane counts-top
counts-lane: $(LANE_SYNTH)/$(LANE).counts.txt
counts-top: $(TOP_SYNTH)/$(TOP).counts.txt

$(LANE_SYNTH)/counts.sha: $(LANE_SYNTH)/$(LANE).v $(LANE_SYNTH)/units/$(LANE).hier.v scripts/cell_counts.py FORCE
	$(call stamp,$(CELL_LIBS))

$(LANE_SYNTH)/$(LANE).counts.txt: $(LANE_SYNTH)/counts.sha
	$(call count_cells,$(LANE),$(@D))

$(TOP_SYNTH)/counts.sha: $(TOP_SYNTH)/$(TOP).v $(TOP_SYNTH)/units/$(TOP).hier.v scripts/cell_counts.py FORCE
	$(call stamp,$(CELL_LIBS) $(MACRO_LIBS))

$(TOP_SYNTH)/$(TOP).counts.txt: $(TOP_SYNTH)/counts.sha
	$(call count_cells,$(TOP),$(@D))

# EQUIVALENCE
# The synthesized netlist is proved first, then the placed one.
LANE_EQUIV = $(BUILD)/$(LANE)/$(EQUIV_FOLDER)

.PHONY: equivalence-lane equivalence-lane-synth
equivalence-lane-synth: $(LANE_EQUIV)/synth/result.txt
equivalence-lane: $(LANE_EQUIV)/synth/result.txt $(LANE_EQUIV)/place/result.txt

$(LANE_EQUIV)/synth.sha: $(LANE_SYNTH)/$(LANE).v $(LANE_RTL) tools/equivalence.yaml scripts/remove_ports.py FORCE
	$(call stamp,$(EQUIV_SETTINGS))

$(LANE_EQUIV)/synth/result.txt: $(LANE_EQUIV)/synth.sha
	$(call prove_equal,$(LANE),$(LANE_SYNTH)/$(LANE).v,$(LANE_RTL),$(LANE_CLOCKS),$(LANE_SYNTH)/stages,$(@D),$(SCAN_OUTPUTS))

$(LANE_EQUIV)/place.sha: $(LANE_PLACED_DEF) $(LANE_SYNTH)/$(LANE).v $(LANE_RTL) tools/equivalence.yaml \
                        tools/def_netlist.tcl scripts/remove_ports.py FORCE
	$(call stamp,$(EQUIV_SETTINGS))

$(LANE_EQUIV)/place/result.txt: $(LANE_EQUIV)/place.sha
	$(call def_netlist,$(LANE_PLACED_DEF),$(LANE_EQUIV)/netlists/place_global.v)
	$(call prove_equal,$(LANE),$(LANE_EQUIV)/netlists/place_global.v,$(LANE_RTL),$(LANE_CLOCKS),$(LANE_SYNTH)/stages,$(@D),$(SCAN_OUTPUTS))

# OWN SCRIPT TESTS
# Each rule of the cell-count script must fail on a bad netlist, and pass on a
# good one.
.PHONY: test-scripts
test-scripts:
	@mkdir -p $(BUILD)/tests
	! $(PYTHON) scripts/cell_counts.py --top counts_top --netlist tests/cases/cell_counts_barred.v \
	  --liberty $(CELL_LIBS) > $(BUILD)/tests/cell_counts_barred.txt
	grep -q 'FAIL barred cell DFFHQx4' $(BUILD)/tests/cell_counts_barred.txt
	grep -q 'FAIL DFFASRHQNx1.* lies outside reset_sync' $(BUILD)/tests/cell_counts_barred.txt
	grep -q 'FAIL SLVT share' $(BUILD)/tests/cell_counts_barred.txt
	$(PYTHON) scripts/cell_counts.py --top counts_top --netlist tests/cases/cell_counts_units.v \
	  --liberty $(CELL_LIBS) > $(BUILD)/tests/cell_counts_units.txt
	! $(PYTHON) scripts/cell_counts.py --top counts_top --netlist tests/cases/cell_counts_units.v \
	  --flat tests/cases/cell_counts_flat_stray.v --liberty $(CELL_LIBS) > $(BUILD)/tests/cell_counts_flat_stray.txt
	grep -q 'FAIL .* holds 2 cells DFFASRHQN' $(BUILD)/tests/cell_counts_flat_stray.txt

# EVERYTHING
.PHONY: all
all: synth-lane synth-top counts equivalence-lane $(FLOW_RESULTS)

# SIGN-OFF
# Outside CI: rebuilds both levels from synthesis to GDS and views, runs the
# whole sign-off of the lane and then of the top, each recorded in
# runs/signoff.csv, and then the own checks on the final databases. The top
# needs the lane's passing run, so the steps run in this order. A step whose
# build fails does not run on an older database, since each step makes its
# inputs first.
SIGNOFF_JOBS ?= 8
SIGNOFF_LOGS  = $(BUILD)/signoff-steps
SIGNOFF_STEPS = "layout signoff-lane signoff-top checks"

.PHONY: signoff so-layout so-signoff-lane so-signoff-top so-checks
signoff:
	@STEP_PREFIX=so- MAKE='$(MAKE)' bash scripts/run_steps.sh $(SIGNOFF_LOGS) $(SIGNOFF_STEPS)

so-layout:
	$(MAKE) --no-print-directory all

so-signoff-lane: layout-lane
	$(SIGNOFF) run signoff/$(LANE).toml -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/$(LANE)

so-signoff-top: layout-lane layout-top
	$(SIGNOFF) run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/$(TOP)

so-checks: layout-lane layout-top
	$(MAKE) --no-print-directory -k checks

# CONTINUOUS INTEGRATION
CI_LOGS = $(BUILD)/ci
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
CI_LANE_FLOW ?= place-global-lane
CI_FLOORPLAN_CHECK ?= check-floorplan

# The two bench runs and the chain from synthesis to the placed lane run side
# by side.
CI_GROUPS = "lock test-scripts test-check-floorplan test-checks test-pin-order counts early-top flow-lane equivalence-lane early-lane floorplan-check" \
            "function-lane" "function-top"
CI_STEPS = $(subst ",,$(CI_GROUPS))

.PHONY: ci $(addprefix ci-,$(CI_STEPS))
ci:
	@MAKE='$(MAKE)' bash scripts/run_steps.sh $(CI_LOGS) $(CI_GROUPS)

ci-lock:
	$(SIGNOFF) lock

ci-function-lane:
	$(SIGNOFF) run signoff/$(LANE).toml --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/signoff/ci-$(LANE)

ci-function-top:
	$(SIGNOFF) run signoff/$(TOP).toml --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/signoff/ci-$(TOP)

ci-test-scripts: test-scripts

ci-test-check-floorplan: test-check-floorplan

ci-test-checks: test-checks

ci-test-pin-order: test-pin-order

ci-counts: counts

ci-flow-lane:
	$(MAKE) --no-print-directory $(CI_LANE_FLOW)

ci-equivalence-lane: equivalence-lane

ci-early-lane:
	$(MAKE) --no-print-directory $(LANE_PLACED_DEF)
	$(SIGNOFF) run signoff/$(LANE).toml --early $(LANE_PLACED_DEF) --out $(BUILD)/signoff/ci-$(LANE).early

ci-early-top: synth-top
	$(SIGNOFF) run signoff/$(TOP).toml --early $(TOP_SYNTH)/$(TOP).v --out $(BUILD)/signoff/ci-$(TOP).early

ci-floorplan-check:
	$(MAKE) --no-print-directory $(CI_FLOORPLAN_CHECK)

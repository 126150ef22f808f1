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
-include flow/eco1.mk
-include flow/eco2.mk
-include flow/eco3.mk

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
	! $(PYTHON) scripts/drc_windows.py tests/cases/drc_draw_no_check tests/cases/drc_draw_no_windows \
	  > $(BUILD)/tests/drc_windows.txt
	grep -q 'FAIL tests/cases/drc_draw_no_check: the report has no drc check' $(BUILD)/tests/drc_windows.txt
	grep -q 'FAIL tests/cases/drc_draw_no_windows: 0 window files, but the check ran on 2' $(BUILD)/tests/drc_windows.txt
	! $(PYTHON) scripts/power_groups.py --label case tests/cases/power_placed_wrong_design.tsv \
	  > $(BUILD)/tests/power_groups.txt 2>&1
	grep -q 'FAIL tests/cases/power_placed_wrong_design.tsv: not a per-instance power table' $(BUILD)/tests/power_groups.txt
	! $(PYTHON) scripts/power_sources.py --config signoff/$(TOP).common.toml --report tests/cases/power_sources_moved.toml \
	  > $(BUILD)/tests/power_sources.txt
	grep -q '^FAIL VDD: .* configured, 2 in the layout' $(BUILD)/tests/power_sources.txt

# EVERYTHING
.PHONY: all eco-all
all: synth-lane synth-top counts equivalence-lane $(FLOW_RESULTS) eco-all eco2-all eco3-all

# Release 1.2 is ECO 1 on release 1.1's databases, which the rules above
# rebuild, release 1.3 is ECO 2 on release 1.2's, and release 1.4 is ECO 3 on
# release 1.3's. Each ECO's rules read the finished databases before it, so
# they follow in a make of their own.
eco-all: synth-lane synth-top counts equivalence-lane $(FLOW_RESULTS)
	$(MAKE) --no-print-directory eco-layout eco-synth-lane $(ECO_LANE_SYNTH)/$(LANE).counts.txt

eco2-all: eco-all
	$(MAKE) --no-print-directory eco2-layout eco2-synth-lane $(ECO2_LANE_SYNTH)/$(LANE).counts.txt

eco3-all: eco2-all
	$(MAKE) --no-print-directory eco3-layout eco3-synth-lane $(ECO3_LANE_SYNTH)/$(LANE).counts.txt

# SIGN-OFF
# Outside CI: rebuilds release 1.1's databases from synthesis to GDS and
# views, applies ECOs 1, 2 and 3 at both levels, and runs the whole sign-off
# of ECO 3's lane and then of its top, each recorded in runs/signoff.csv,
# beside the own checks, the Gray-bus report, the workload on the final
# netlists and the hand-off set of ECO 3. Release 1.3's hand-off set is
# rebuilt too, so that it can be held to the release's. A release
# run adds --release to SIGNOFF_FLAGS. The top needs the lane's passing run,
# so those two run in this order. The later steps build nothing, so that no
# two makes meet on one target, and they run only once the build has passed.
SIGNOFF_JOBS ?= 10
SIGNOFF_FLAGS ?= --record
SIGNOFF_LOGS  = $(BUILD)/signoff-steps
SIGNOFF_LANE  ?= $(LANE)_eco3
SIGNOFF_TOP   ?= $(TOP)_eco3
SIGNOFF_GROUPS = "signoff-lane signoff-top" "checks gray-report final-workload handoff"

.PHONY: signoff so-layout so-signoff-lane so-signoff-top so-checks so-gray-report so-final-workload so-handoff
# The reports that the run writes into runs/ name the commit and the state of
# the tree as they were when it started.
signoff: export RELEASE_COMMIT := $(RELEASE_COMMIT)
signoff: export RELEASE_TREE := $(RELEASE_TREE)
signoff:
	@STEP_PREFIX=so- MAKE='$(MAKE)' bash scripts/run_steps.sh $(SIGNOFF_LOGS)/build layout
	@STEP_PREFIX=so- MAKE='$(MAKE)' bash scripts/run_steps.sh $(SIGNOFF_LOGS) $(SIGNOFF_GROUPS)

so-layout:
	$(MAKE) --no-print-directory all

so-signoff-lane:
	$(SIGNOFF) run signoff/$(SIGNOFF_LANE).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(SIGNOFF_LANE)

so-signoff-top:
	$(SIGNOFF) run signoff/$(SIGNOFF_TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(SIGNOFF_TOP)

so-checks:
	$(MAKE) --no-print-directory eco3-checks eco3-top-unchanged test-eco3-top-unchanged

so-gray-report:
	$(MAKE) --no-print-directory eco3-gray-report

so-final-workload:
	$(MAKE) --no-print-directory eco3-final-workload

so-handoff:
	$(MAKE) --no-print-directory handoff handoff-1.3

# DRC COVERAGE
# Sign-off's deck checks a draw of the die's windows in each run. The whole
# run's draw and those of further seeds (signoff run ... --only drc --seed N
# --out build/signoff/drc-LEVEL-seedN) add up to the windows covered.
DRC_DRAWS_LANE ?= $(BUILD)/signoff/$(LANE) $(sort $(wildcard $(BUILD)/signoff/drc-$(LANE)-seed*))
DRC_DRAWS_TOP  ?= $(BUILD)/signoff/$(TOP) $(sort $(wildcard $(BUILD)/signoff/drc-$(TOP)-seed*))

.PHONY: drc-coverage
drc-coverage:
	$(PYTHON) scripts/drc_windows.py $(DRC_DRAWS_LANE) | tee $(BUILD)/drc_coverage_$(LANE).txt
	$(PYTHON) scripts/drc_windows.py $(DRC_DRAWS_TOP) | tee $(BUILD)/drc_coverage_$(TOP).txt

# CONTINUOUS INTEGRATION
CI_LOGS = $(BUILD)/ci
CI_BENCH_CHECKS    ?= lock,design,bench
CI_COVERAGE_CHECKS ?= coverage
CI_MUTANT_CHECKS   ?= mutants
CI_LANE_FLOW ?= place-global-lane
CI_FLOORPLAN_CHECK ?= check-floorplan

# CORES
# The CI machine has 15 cores. Sign-off with -j N runs its tasks on N cores,
# and each bench model it compiles holds min(N, 4) of them, so the bench,
# coverage and mutant models of a level are built in runs of their own, side
# by side. Each build spends most of its time in one compiler job, on the
# testbench's main file, and the chain ends first, so the cores are counted
# by phase: 16 while the builds start (chain 4, bench and coverage 1 each,
# mutants 4 each), 10 while they finish, then 12 for the mutant runs, which
# set the end of CI. The top's mutant runs take about a quarter longer.
CI_THREADS          ?= 4
CI_BENCH_JOBS       ?= 1
CI_LANE_MUTANT_JOBS ?= 5
CI_TOP_MUTANT_JOBS  ?= 7

# The chain from synthesis to the placed lane and each level's bench,
# coverage and mutant runs go side by side.
# The current release's ECO configurations stand for those of releases 1.2
# and 1.3, whose bench and RTL they contain with ECO 3's patch on top.
CI_GROUPS = "lock test-scripts test-check-floorplan test-checks test-sram-clock-slew test-pin-order test-gray-report test-final-workload test-handoff-manifest counts early-top flow-lane equivalence-lane early-lane floorplan-check eco3-equivalence-lane" \
            "mutants-top-eco3" "mutants-lane-eco3" "mutants-top" "mutants-lane" "coverage-top" "coverage-lane" \
            "bench-top-eco3" "bench-lane-eco3" "bench-top" "bench-lane"
CI_STEPS = $(subst ",,$(CI_GROUPS))

.PHONY: ci $(addprefix ci-,$(CI_STEPS))
# The ECO's bench and mutant runs read the patched copy, made once ahead of
# the steps that share it.
ci:
	@$(MAKE) --no-print-directory eco3-source > /dev/null
	@MAKE='$(MAKE) TOOL_THREADS=$(CI_THREADS)' bash scripts/run_steps.sh $(CI_LOGS) $(CI_GROUPS)

ci-lock:
	$(SIGNOFF) lock

# Function checks of a level: $(1) level, $(2) checks, $(3) cores, $(4) folder
ci_function = $(SIGNOFF) run signoff/$(1).toml --only $(2) -j $(3) --out $(BUILD)/signoff/$(4)

ci-bench-lane:
	$(call ci_function,$(LANE),$(CI_BENCH_CHECKS),$(CI_BENCH_JOBS),ci-$(LANE))

ci-coverage-lane:
	$(call ci_function,$(LANE),$(CI_COVERAGE_CHECKS),$(CI_BENCH_JOBS),ci-$(LANE).coverage)

ci-mutants-lane:
	$(call ci_function,$(LANE),$(CI_MUTANT_CHECKS),$(CI_LANE_MUTANT_JOBS),ci-$(LANE).mutants)

ci-bench-top:
	$(call ci_function,$(TOP),$(CI_BENCH_CHECKS),$(CI_BENCH_JOBS),ci-$(TOP))

ci-coverage-top:
	$(call ci_function,$(TOP),$(CI_COVERAGE_CHECKS),$(CI_BENCH_JOBS),ci-$(TOP).coverage)

ci-mutants-top:
	$(call ci_function,$(TOP),$(CI_MUTANT_CHECKS),$(CI_TOP_MUTANT_JOBS),ci-$(TOP).mutants)

ci-bench-lane-eco3:
	$(call ci_function,$(LANE)_eco3,$(CI_BENCH_CHECKS),$(CI_BENCH_JOBS),ci-$(LANE)_eco3)

ci-mutants-lane-eco3:
	$(call ci_function,$(LANE)_eco3,$(CI_MUTANT_CHECKS),$(CI_LANE_MUTANT_JOBS),ci-$(LANE)_eco3.mutants)

ci-bench-top-eco3:
	$(call ci_function,$(TOP)_eco3,$(CI_BENCH_CHECKS),$(CI_BENCH_JOBS),ci-$(TOP)_eco3)

ci-mutants-top-eco3:
	$(call ci_function,$(TOP)_eco3,$(CI_MUTANT_CHECKS),$(CI_TOP_MUTANT_JOBS),ci-$(TOP)_eco3.mutants)

ci-test-scripts: test-scripts

ci-test-sram-clock-slew: test-sram-clock-slew

ci-eco3-equivalence-lane: eco3-equivalence-lane

ci-test-check-floorplan: test-check-floorplan

ci-test-checks: test-checks

ci-test-pin-order: test-pin-order

ci-test-gray-report: test-gray-report

ci-test-final-workload: test-final-workload

ci-test-handoff-manifest: test-handoff-manifest

ci-counts: counts

ci-flow-lane:
	$(MAKE) --no-print-directory $(CI_LANE_FLOW)

ci-equivalence-lane: equivalence-lane

ci-early-lane:
	$(MAKE) --no-print-directory $(LANE_PLACED_DEF)
	$(SIGNOFF) run signoff/$(LANE).toml --early $(LANE_PLACED_DEF) -j $(CI_THREADS) --out $(BUILD)/signoff/ci-$(LANE).early

ci-early-top: synth-top
	$(SIGNOFF) run signoff/$(TOP).toml --early $(TOP_SYNTH)/$(TOP).v -j $(CI_THREADS) \
	  --out $(BUILD)/signoff/ci-$(TOP).early

ci-floorplan-check:
	$(MAKE) --no-print-directory $(CI_FLOORPLAN_CHECK)

# LAYOUT
# Stages of each level run in sessions of their own, from the database of the
# stage before. Every stage writes its .odb and a DEF copy.
OPENROAD ?= openroad

LANE_LAYOUT ?= $(BUILD)/$(LANE)
LANE_PLACE   = $(LANE_LAYOUT)/place
LANE_CLOCK   = $(LANE_LAYOUT)/clock
LANE_ROUTE   = $(LANE_LAYOUT)/route
LANE_FINAL   = $(LANE_LAYOUT)/final
LANE_VIEWS   = $(LANE_LAYOUT)/views
TOP_LAYOUT  ?= $(BUILD)/$(TOP)
TOP_PLACE    = $(TOP_LAYOUT)/place
TOP_CLOCK    = $(TOP_LAYOUT)/clock
TOP_ROUTE    = $(TOP_LAYOUT)/route
TOP_FINAL    = $(TOP_LAYOUT)/final
LANE_NETLIST ?= $(BUILD)/$(LANE)/synth/$(LANE).v
TOP_NETLIST  ?= $(BUILD)/$(TOP)/synth/$(TOP).v
LANE_FLOW_SDC ?= $(LANE_SDC)
LANE_SHIFT_SDC ?= constraints/$(LANE).shift.sdc
LANE_VIEW_SDC ?= constraints/$(LANE).view.sdc
TOP_FLOW_SDC  ?= $(TOP_SDC)
TOP_SHIFT_SDC ?= constraints/$(TOP).shift.sdc
LANE_EDITS ?=
VIEW_CORNERS = ss tt ff

FLOW_COMMON = $(filter-out flow/common/picture.tcl flow/common/pin_order.tcl,$(wildcard flow/common/*.tcl))
LANE_SETUP  = flow/cdr_lane/setup.tcl $(FLOW_COMMON)
TOP_SETUP   = flow/kabru_cdr/setup.tcl flow/kabru_cdr/common.tcl tools/layout_hooks.tcl $(FLOW_COMMON)

lane_env = FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(TOOL_THREADS) LANE_NETLIST=$(LANE_NETLIST) \
  LANE_SDC=$(LANE_FLOW_SDC) LANE_SHIFT_SDC=$(LANE_SHIFT_SDC) LANE_LAYOUT_DIR=$(LANE_LAYOUT) \
  LANE_PLACE_DIR=$(LANE_PLACE) LANE_VIEWS_DIR=$(LANE_VIEWS) LANE_EDITS=$(LANE_EDITS)
top_env = FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(TOOL_THREADS) TOP_NETLIST=$(TOP_NETLIST) \
  TOP_SDC=$(TOP_FLOW_SDC) TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) TOP_PLACE_DIR=$(TOP_PLACE) \
  TOP_LAYOUT_DIR=$(TOP_LAYOUT) LANE_VIEWS_DIR=$(LANE_VIEWS)

# One stage: $(1) environment, $(2) script, $(3) folder, $(4) log name
define run_stage
	@mkdir -p $(3)
	@echo "$(4): $(2)"
	@$(1) $(PNR) -exit $(2) > $(3)/$(4).log 2>&1 \
	  || { grep -E 'FLOW PROBLEM|ERROR|Error' $(3)/$(4).log | head -n 20; tail -n 5 $(3)/$(4).log; exit 1; }
	@if [ -f $(3)/reports/$(4).summary.txt ]; then cat $(3)/reports/$(4).summary.txt; fi
endef

# GDS of a routed DEF: $(1) design, $(2) DEF, $(3) GDS
define merge_gds
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) flow/common/gds_merge.py --design $(1) --def $(2) --out $(3) \
	  --lefs $(CELL_LEFS) --gds $(CELL_GDS) > $(3:.gds=.gds.log) 2>&1 || { tail -n 20 $(3:.gds=.gds.log); exit 1; }
	@tail -n 3 $(3:.gds=.gds.log)
endef

PYTHON_EXE ?= /opt/eda/bin/python3
CELL_GDS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Picture of a DEF: $(1) DEF, $(2) PNG, $(3) extra LEFs
define picture
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_LEFS='$(3)' \
	  $(OPENROAD) -exit flow/common/picture.tcl > $(2:.png=.picture.log) 2>&1 \
	  || { tail -n 20 $(2:.png=.picture.log); exit 1; }
endef

# LANE
.PHONY: floorplan-lane place-global-lane place-lane clock-lane global-route-lane route-lane eco-lane \
  final-lane gds-lane picture-lane views-lane layout-lane
floorplan-lane: $(LANE_PLACE)/floorplan.odb
place-global-lane: $(LANE_PLACE)/place_global.odb
place-lane: $(LANE_PLACE)/place.odb
clock-lane: $(LANE_CLOCK)/clock.odb
global-route-lane: $(LANE_ROUTE)/global_route.odb
route-lane: $(LANE_ROUTE)/route.odb
eco-lane: $(LANE_ROUTE)/eco.odb
final-lane: $(LANE_FINAL)/$(LANE).odb
gds-lane: $(LANE_FINAL)/$(LANE).gds
picture-lane: $(LANE_PLACE)/place.png $(LANE_FINAL)/$(LANE).png
views-lane: $(LANE_VIEWS)/$(LANE).lef $(foreach corner,$(VIEW_CORNERS),$(LANE_VIEWS)/$(LANE).$(corner).lib)
layout-lane: gds-lane views-lane picture-lane

LANE_MODES = $(LANE_FLOW_SDC) $(LANE_SHIFT_SDC)

$(LANE_PLACE)/floorplan.odb $(LANE_PLACE)/floorplan.def &: $(LANE_NETLIST) $(LANE_FLOW_SDC) $(LANE_EDITS) \
    flow/cdr_lane/floorplan.tcl $(LANE_SETUP)
	$(call run_stage,$(lane_env),flow/cdr_lane/floorplan.tcl,$(LANE_PLACE),floorplan)

$(LANE_PLACE)/place_global.odb $(LANE_PLACE)/place_global.def &: $(LANE_PLACE)/floorplan.odb \
    flow/cdr_lane/place_global.tcl $(LANE_SETUP)
	$(call run_stage,$(lane_env),flow/cdr_lane/place_global.tcl,$(LANE_PLACE),place_global)

$(LANE_PLACE)/place.odb $(LANE_PLACE)/place.def $(LANE_PLACE)/place.v &: $(LANE_PLACE)/place_global.odb \
    flow/cdr_lane/place.tcl $(LANE_SETUP)
	$(call run_stage,$(lane_env),flow/cdr_lane/place.tcl,$(LANE_PLACE),place)

$(LANE_CLOCK)/clock.odb $(LANE_CLOCK)/clock.def &: $(LANE_PLACE)/place.odb $(LANE_MODES) \
    flow/cdr_lane/clock.tcl $(LANE_SETUP)
	$(call run_stage,$(lane_env),flow/cdr_lane/clock.tcl,$(LANE_CLOCK),clock)

$(LANE_ROUTE)/global_route.odb &: $(LANE_CLOCK)/clock.odb $(LANE_MODES) \
    flow/cdr_lane/global_route.tcl $(LANE_SETUP)
	$(call run_stage,$(lane_env),flow/cdr_lane/global_route.tcl,$(LANE_ROUTE),global_route)

$(LANE_ROUTE)/route.odb $(LANE_ROUTE)/route.def &: $(LANE_ROUTE)/global_route.odb $(LANE_MODES) \
    flow/cdr_lane/route.tcl $(LANE_SETUP)
	$(call run_stage,$(lane_env),flow/cdr_lane/route.tcl,$(LANE_ROUTE),route)

$(LANE_ROUTE)/eco.odb $(LANE_ROUTE)/eco.def &: $(LANE_ROUTE)/route.odb $(LANE_MODES) \
    flow/cdr_lane/eco.tcl $(LANE_SETUP)
	$(call run_stage,$(lane_env),flow/cdr_lane/eco.tcl,$(LANE_ROUTE),eco)

$(LANE_FINAL)/$(LANE).odb $(LANE_FINAL)/$(LANE).def $(LANE_FINAL)/$(LANE).v $(LANE_FINAL)/$(LANE).spef &: \
    $(LANE_ROUTE)/eco.odb $(LANE_MODES) \
    flow/cdr_lane/final.tcl $(LANE_SETUP)
	$(call run_stage,$(lane_env),flow/cdr_lane/final.tcl,$(LANE_FINAL),final)

# GDS: the cells' layouts merged under the routed DEF, cells kept as instances
$(LANE_FINAL)/$(LANE).gds: $(LANE_FINAL)/$(LANE).def flow/common/gds_merge.py
	$(call merge_gds,$(LANE),$<,$@)

$(LANE_PLACE)/place.png: $(LANE_PLACE)/place.def flow/common/picture.tcl
	$(call picture,$<,$@)

$(LANE_FINAL)/$(LANE).png: $(LANE_FINAL)/$(LANE).def flow/common/picture.tcl
	$(call picture,$<,$@)

# The abstract and the timing views come from the final database. Each corner
# is written in a session of its own, so that no view takes another corner's
# delays.
$(LANE_VIEWS)/$(LANE).lef: $(LANE_FINAL)/$(LANE).odb flow/cdr_lane/views.tcl $(LANE_SETUP)
	$(call run_stage,$(lane_env) VIEW_KIND=lef,flow/cdr_lane/views.tcl,$(LANE_VIEWS),abstract)

$(LANE_VIEWS)/$(LANE).%.lib: $(LANE_FINAL)/$(LANE).odb $(LANE_VIEW_SDC) flow/cdr_lane/views.tcl $(LANE_SETUP)
	$(call run_stage,$(lane_env) VIEW_KIND=lib VIEW_CORNER=$* VIEW_SDC=$(LANE_VIEW_SDC),flow/cdr_lane/views.tcl,$(LANE_VIEWS),timing_$*)

# TOP
.PHONY: floorplan-top place-global-top place-top clock-top global-route-top route-top eco-top \
  final-top gds-top picture-top layout-top
floorplan-top: $(TOP_PLACE)/floorplan.odb
place-global-top: $(TOP_PLACE)/place_global.odb
place-top: $(TOP_PLACE)/place.odb
clock-top: $(TOP_CLOCK)/clock.odb
global-route-top: $(TOP_ROUTE)/global_route.odb
route-top: $(TOP_ROUTE)/route.odb
eco-top: $(TOP_ROUTE)/eco.odb
final-top: $(TOP_FINAL)/$(TOP).odb
gds-top: $(TOP_FINAL)/$(TOP).gds
picture-top: $(TOP_PLACE)/place.png $(TOP_FINAL)/$(TOP).png
layout-top: gds-top picture-top views-top

TOP_VIEWS = $(LANE_VIEWS)/$(LANE).lef $(foreach corner,$(VIEW_CORNERS),$(LANE_VIEWS)/$(LANE).$(corner).lib)
TOP_MODES = $(TOP_FLOW_SDC) $(TOP_SHIFT_SDC)
TOP_LEFS  = $(ASAP7_LEF_DIR)/fakeram_256x64.lef $(LANE_VIEWS)/$(LANE).lef

$(TOP_PLACE)/floorplan.odb $(TOP_PLACE)/floorplan.def &: $(TOP_NETLIST) $(TOP_FLOW_SDC) $(TOP_VIEWS) \
    flow/kabru_cdr/floorplan.tcl flow/kabru_cdr/grid.tcl $(TOP_SETUP)
	$(call run_stage,$(top_env),flow/kabru_cdr/floorplan.tcl,$(TOP_PLACE),floorplan)

$(TOP_PLACE)/place_global.odb $(TOP_PLACE)/place_global.def &: $(TOP_PLACE)/floorplan.odb \
    flow/kabru_cdr/place_global.tcl flow/kabru_cdr/chains.tcl $(TOP_SETUP)
	$(call run_stage,$(top_env),flow/kabru_cdr/place_global.tcl,$(TOP_PLACE),place_global)

$(TOP_PLACE)/place.odb $(TOP_PLACE)/place.def $(TOP_PLACE)/place.v &: $(TOP_PLACE)/place_global.odb \
    flow/kabru_cdr/place.tcl $(TOP_SETUP)
	$(call run_stage,$(top_env),flow/kabru_cdr/place.tcl,$(TOP_PLACE),place)

$(TOP_CLOCK)/clock_tree.odb $(TOP_CLOCK)/clock_tree.def &: $(TOP_PLACE)/place.odb $(TOP_MODES) \
    flow/kabru_cdr/clock.tcl $(TOP_SETUP)
	$(call run_stage,$(top_env),flow/kabru_cdr/clock.tcl,$(TOP_CLOCK),clock_tree)

$(TOP_CLOCK)/clock_scan.odb $(TOP_CLOCK)/clock_scan.def &: $(TOP_CLOCK)/clock_tree.odb flow/kabru_cdr/clock_scan.tcl $(TOP_SETUP)
	$(call run_stage,$(top_env),flow/kabru_cdr/clock_scan.tcl,$(TOP_CLOCK),clock_scan)

$(TOP_CLOCK)/clock.odb $(TOP_CLOCK)/clock.def &: $(TOP_CLOCK)/clock_scan.odb flow/kabru_cdr/clock_repair.tcl $(TOP_SETUP)
	$(call run_stage,$(top_env),flow/kabru_cdr/clock_repair.tcl,$(TOP_CLOCK),clock)

$(TOP_ROUTE)/global_route.odb $(TOP_ROUTE)/global_route.def &: $(TOP_CLOCK)/clock.odb \
    flow/kabru_cdr/global_route.tcl $(TOP_SETUP)
	$(call run_stage,$(top_env),flow/kabru_cdr/global_route.tcl,$(TOP_ROUTE),global_route)

$(TOP_ROUTE)/route.odb $(TOP_ROUTE)/route.def &: $(TOP_ROUTE)/global_route.odb \
    flow/kabru_cdr/route.tcl $(TOP_SETUP)
	$(call run_stage,$(top_env),flow/kabru_cdr/route.tcl,$(TOP_ROUTE),route)

$(TOP_ROUTE)/eco.odb $(TOP_ROUTE)/eco.def &: $(TOP_ROUTE)/route.odb flow/kabru_cdr/eco.tcl $(TOP_SETUP)
	$(call run_stage,$(top_env),flow/kabru_cdr/eco.tcl,$(TOP_ROUTE),eco)

$(TOP_FINAL)/$(TOP).odb $(TOP_FINAL)/$(TOP).def $(TOP_FINAL)/$(TOP).v $(TOP_FINAL)/$(TOP).spef &: \
    $(TOP_ROUTE)/eco.odb flow/kabru_cdr/final.tcl $(TOP_SETUP)
	$(call run_stage,$(top_env),flow/kabru_cdr/final.tcl,$(TOP_FINAL),final)

# The platform has no layout of the SRAM, which stays an empty cell: a black
# box to the decks.
$(TOP_FINAL)/$(TOP).gds: $(TOP_FINAL)/$(TOP).def $(LANE_FINAL)/$(LANE).gds flow/common/gds_merge.py
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) flow/common/gds_merge.py --design $(TOP) --def $< --out $@ \
	  --lefs $(CELL_LEFS) $(TOP_LEFS) --gds $(CELL_GDS) $(LANE_FINAL)/$(LANE).gds --allow-empty 'fakeram_.*' \
	  > $(@:.gds=.gds.log) 2>&1 || { tail -n 20 $(@:.gds=.gds.log); exit 1; }
	@tail -n 3 $(@:.gds=.gds.log)

$(TOP_PLACE)/place.png: $(TOP_PLACE)/place.def flow/common/picture.tcl $(LANE_VIEWS)/$(LANE).lef
	$(call picture,$<,$@,$(TOP_LEFS))

$(TOP_FINAL)/$(TOP).png: $(TOP_FINAL)/$(TOP).def flow/common/picture.tcl $(LANE_VIEWS)/$(LANE).lef
	$(call picture,$<,$@,$(TOP_LEFS))

# FLOORPLAN AND SCAN TARGETS
# The lane is checked after global placement (what CI builds), the top once
# it is placed and again on its final database. Each bad case in tests/cases
# must fail the check.
.PHONY: check-floorplan check-floorplan-top check-floorplan-top-final test-check-floorplan
check-floorplan: $(LANE_PLACE)/place_global.def
	FLOW_HOME=$(FLOW_HOME) CHECK_LEVEL=$(LANE) CHECK_DEF=$< $(PNR) -exit scripts/check_floorplan.tcl

check-floorplan-top: $(TOP_PLACE)/place.def $(LANE_VIEWS)/$(LANE).lef
	FLOW_HOME=$(FLOW_HOME) CHECK_LEVEL=$(TOP) CHECK_DEF=$< CHECK_LEFS=$(LANE_VIEWS)/$(LANE).lef \
	  $(PNR) -exit scripts/check_floorplan.tcl

check-floorplan-top-final: $(TOP_FINAL)/$(TOP).def $(LANE_VIEWS)/$(LANE).lef
	FLOW_HOME=$(FLOW_HOME) CHECK_LEVEL=$(TOP) CHECK_FINAL=1 CHECK_DEF=$< CHECK_LEFS=$(LANE_VIEWS)/$(LANE).lef \
	  $(PNR) -exit scripts/check_floorplan.tcl

test-check-floorplan:
	@mkdir -p $(BUILD)/tests
	! FLOW_HOME=$(FLOW_HOME) CHECK_LEVEL=$(LANE) CHECK_DEF=tests/cases/cdr_lane_floorplan_bad.def \
	  $(PNR) -exit scripts/check_floorplan.tcl > $(BUILD)/tests/check_floorplan_lane_bad.txt 2>&1
	grep -q 'plain_flops .* FAIL' $(BUILD)/tests/check_floorplan_lane_bad.txt
	grep -q 'afe_pins_in_bit_order .* FAIL' $(BUILD)/tests/check_floorplan_lane_bad.txt
	grep -q 'highest_signal_layer .* FAIL' $(BUILD)/tests/check_floorplan_lane_bad.txt
	! FLOW_HOME=$(FLOW_HOME) CHECK_LEVEL=$(TOP) CHECK_DEF=tests/cases/$(TOP)_floorplan_bad.def \
	  CHECK_LEFS=tests/cases/$(TOP)_floorplan_bad.lef \
	  $(PNR) -exit scripts/check_floorplan.tcl > $(BUILD)/tests/check_floorplan_top_bad.txt 2>&1
	grep -q 'srams_not_R90 .* FAIL' $(BUILD)/tests/check_floorplan_top_bad.txt
	grep -q 'cells_in_sram_halos .* FAIL' $(BUILD)/tests/check_floorplan_top_bad.txt
	grep -q 'die_aspect .* FAIL' $(BUILD)/tests/check_floorplan_top_bad.txt
	grep -q 'afe_ports_off_partition_pins .* FAIL' $(BUILD)/tests/check_floorplan_top_bad.txt
	grep -q 'scan_chains_broken .* FAIL' $(BUILD)/tests/check_floorplan_top_bad.txt
	grep -q 'utilization_grown_pct .* FAIL' $(BUILD)/tests/check_floorplan_top_bad.txt

FLOW_RESULTS = layout-lane layout-top

# TOP VIEWS
# As the lane's: the abstract and each corner's timing view in a session of
# its own, from the final database. Each corner reads the lane's view of the
# same corner.
TOP_VIEWS_DIR  = $(TOP_LAYOUT)/views
TOP_VIEW_SDC  ?= constraints/$(TOP).view.sdc
LANE_PINS     ?= $(LANE_VIEWS)/$(LANE).pins.txt
TOP_PINS      ?= $(TOP_VIEWS_DIR)/$(TOP).pins.txt
TOP_VIEW_SETUP = flow/kabru_cdr/views.tcl flow/kabru_cdr/setup.tcl $(FLOW_COMMON)
top_view_env   = $(top_env) TOP_VIEWS_DIR=$(TOP_VIEWS_DIR)

.PHONY: views-top pins-lane pins-top handoff-lane handoff-top handoff-levels
views-top: $(TOP_VIEWS_DIR)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS_DIR)/$(TOP).$(corner).lib) \
  $(TOP_PINS)

$(TOP_VIEWS_DIR)/$(TOP).lef: $(TOP_FINAL)/$(TOP).odb $(TOP_VIEW_SETUP)
	$(call run_stage,$(top_view_env) VIEW_KIND=lef,flow/kabru_cdr/views.tcl,$(TOP_VIEWS_DIR),abstract)

$(TOP_VIEWS_DIR)/$(TOP).%.lib: $(TOP_FINAL)/$(TOP).odb $(TOP_FINAL)/$(TOP).spef $(TOP_VIEW_SDC) \
    $(LANE_VIEWS)/$(LANE).%.lib $(TOP_VIEW_SETUP)
	$(call run_stage,$(top_view_env) VIEW_KIND=lib VIEW_CORNER=$* VIEW_SDC=$(TOP_VIEW_SDC),flow/kabru_cdr/views.tcl,$(TOP_VIEWS_DIR),timing_$*)

# PIN ORDER
# Every signal pin of a final database by edge, in order along it. The
# writer fails on a pin that is not on the die's edge.
PIN_ORDER_CASE ?= tests/cases/pin_order_off_edge.def
pin_order_env = FLOW_HOME=$(FLOW_HOME) PINS_SOURCE=$(1) PINS_OUT=$(2)

pins-lane: $(LANE_PINS)
pins-top: $(TOP_PINS)

$(LANE_PINS): $(LANE_FINAL)/$(LANE).odb flow/common/pin_order.tcl flow/common/platform.tcl flow/common/checks.tcl
	$(call run_stage,$(call pin_order_env,$<,$@),flow/common/pin_order.tcl,$(@D),pin_order)

$(TOP_PINS): $(TOP_FINAL)/$(TOP).odb flow/common/pin_order.tcl flow/common/platform.tcl flow/common/checks.tcl
	$(call run_stage,$(call pin_order_env,$<,$@),flow/common/pin_order.tcl,$(@D),pin_order)

.PHONY: test-pin-order
test-pin-order:
	@mkdir -p $(BUILD)/tests
	@rm -f $(BUILD)/tests/pin_order_off_edge.pins.txt
	! $(call pin_order_env,$(PIN_ORDER_CASE),$(BUILD)/tests/pin_order_off_edge.pins.txt) \
	  $(PNR) -exit flow/common/pin_order.tcl > $(BUILD)/tests/pin_order_off_edge.log 2>&1
	grep -q 'pin stray on M5 .* is off the die edge' $(BUILD)/tests/pin_order_off_edge.log
	grep -q 'pin unplaced is not placed' $(BUILD)/tests/pin_order_off_edge.log
	test ! -e $(BUILD)/tests/pin_order_off_edge.pins.txt

# HAND-OFF
# Each level's set for chip integration, copied from where its stage wrote it,
# and a manifest of every file in the folder with its size and sha256. These
# rules write release 1.1's set from the rebuilt databases into
# build/handoff-1.1. ECO 1 runs them on its own folders into
# build/handoff-1.2 (flow/eco1.mk), ECO 2 into build/handoff-1.3
# (flow/eco2.mk), and ECO 3 into build/handoff (flow/eco3.mk), which 'make
# handoff' writes.
HANDOFF      = $(BUILD)/handoff-1.1
LANE_HANDOFF = $(HANDOFF)/$(LANE)
TOP_HANDOFF  = $(HANDOFF)/$(TOP)
HANDOFF_SDC_DIR = $(BUILD)/handoff-sdc-1.1
handoff_views = lef $(addsuffix .lib,$(VIEW_CORNERS))
handoff_set   = $(addprefix $(1)/$(2).,odb def gds v spef $(handoff_views) func.sdc shift.sdc pins.txt)

handoff-lane: $(LANE_HANDOFF)/manifest.txt
handoff-top: $(TOP_HANDOFF)/manifest.txt
handoff-levels: handoff-lane handoff-top

define handoff_copy
	@mkdir -p $(@D)
	cp $< $@
endef

# The manifest fails on a missing or empty file of the set, and on any other
# file left in the folder by an earlier set. It is written only once the
# set's SDCs have passed their test, whose report lies outside the folder.
define handoff_manifest
	$(PYTHON) scripts/handoff_manifest.py --folder $(@D) --out $@ $(filter $(@D)/%,$^)
endef

# The case folder holds an empty DEF and a stray file, and lacks its GDS.
.PHONY: test-handoff-manifest
test-handoff-manifest:
	@mkdir -p $(BUILD)/tests
	! $(PYTHON) scripts/handoff_manifest.py --folder tests/cases/handoff_bad --out $(BUILD)/tests/handoff_bad.manifest.txt \
	  tests/cases/handoff_bad/handoff_bad.def tests/cases/handoff_bad/handoff_bad.gds > $(BUILD)/tests/handoff_bad.txt
	grep -q 'handoff_bad.def is empty' $(BUILD)/tests/handoff_bad.txt
	grep -q 'handoff_bad.gds is missing' $(BUILD)/tests/handoff_bad.txt
	grep -q 'handoff_bad.lef.old is not part of the set' $(BUILD)/tests/handoff_bad.txt
	test ! -e $(BUILD)/tests/handoff_bad.manifest.txt

$(LANE_HANDOFF)/manifest.txt: $(call handoff_set,$(LANE_HANDOFF),$(LANE)) $(HANDOFF_SDC_DIR)/$(LANE).txt \
    scripts/handoff_manifest.py
	$(handoff_manifest)

$(TOP_HANDOFF)/manifest.txt: $(call handoff_set,$(TOP_HANDOFF),$(TOP)) $(HANDOFF_SDC_DIR)/$(TOP).txt \
    scripts/handoff_manifest.py
	$(handoff_manifest)

$(addprefix $(LANE_HANDOFF)/$(LANE).,odb def gds v spef): $(LANE_HANDOFF)/%: $(LANE_FINAL)/%
	$(handoff_copy)

$(addprefix $(LANE_HANDOFF)/$(LANE).,$(handoff_views)): $(LANE_HANDOFF)/%: $(LANE_VIEWS)/%
	$(handoff_copy)

$(LANE_HANDOFF)/$(LANE).pins.txt: $(LANE_PINS)
	$(handoff_copy)

$(addprefix $(TOP_HANDOFF)/$(TOP).,odb def gds v spef): $(TOP_HANDOFF)/%: $(TOP_FINAL)/%
	$(handoff_copy)

$(addprefix $(TOP_HANDOFF)/$(TOP).,$(handoff_views)): $(TOP_HANDOFF)/%: $(TOP_VIEWS_DIR)/%
	$(handoff_copy)

$(TOP_HANDOFF)/$(TOP).pins.txt: $(TOP_PINS)
	$(handoff_copy)

# HAND-OFF SDC
# The sign-off constraints keep the helper that counts port budgets from the
# layout's mean clock arrival. The hand-off SDCs are written from the final
# database in the flow's own session, as the timer holds the constraints
# there: names expanded, and each such budget against the register clock pin
# that the helper picked. Their test reads each one alone with the hand-off
# netlist, SPEF and the kit's Liberty at every corner of the views, and holds
# its slacks to those of the flow's session on the sign-off constraints. The
# clean session runs in the flow's own timer, so that the SDC is the only
# difference; OpenSTA must also read each file without a message, and its
# slacks are shown beside them.
STA ?= sta
HANDOFF_SDC_TOLERANCE = 0.5
HANDOFF_SDC_SCRIPTS = scripts/handoff_sdc.tcl scripts/handoff_sdc_session.tcl scripts/handoff_sdc_flow.tcl \
  scripts/handoff_sdc_timing.tcl scripts/handoff_sdc.py flow/common/platform.tcl flow/common/checks.tcl \
  flow/common/scenes.tcl flow/kabru_cdr/common.tcl
LANE_VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(LANE_VIEWS)/$(LANE).$(corner).lib)

# Hand-off SDCs of one level: $(1) level, $(2) final folder, $(3) func SDC,
# $(4) shift SDC, $(5) hand-off folder
define write_handoff_sdc
	@mkdir -p $(HANDOFF_SDC_DIR)
	@echo "hand-off SDCs of $(1): scripts/handoff_sdc.tcl"
	@FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(TOOL_THREADS) HANDOFF_LEVEL=$(1) HANDOFF_DATABASE=$(2)/$(1).odb \
	  HANDOFF_SPEF=$(2)/$(1).spef HANDOFF_FUNC_SDC=$(3) HANDOFF_SHIFT_SDC=$(4) HANDOFF_OUT=$(5) \
	  HANDOFF_WORK=$(HANDOFF_SDC_DIR)/$(1) HANDOFF_LANE_VIEWS=$(LANE_VIEWS) \
	  $(PNR) -exit scripts/handoff_sdc.tcl > $(HANDOFF_SDC_DIR)/$(1).write.log 2>&1 \
	  || { grep -E '^ERROR|FLOW PROBLEM|Error' $(HANDOFF_SDC_DIR)/$(1).write.log | head -n 20; \
	       tail -n 5 $(HANDOFF_SDC_DIR)/$(1).write.log; exit 1; }
	@grep '^HANDOFF_REFERENCE' $(HANDOFF_SDC_DIR)/$(1).write.log
endef

# Test of hand-off SDCs: $(1) level, $(2) the SDCs as MODE=FILE, $(3)
# corners, $(4) log folder. The level's variables below give the rest.
handoff_sdc_test = $(PYTHON) scripts/handoff_sdc.py --level $(1) --pnr '$(PNR)' --timer '$(PNR)' --timer-note '$(PNR_READ_NOTE)' --reader '$(STA)' \
  --threads $(TOOL_THREADS) --database $($(1)_final)/$(1).odb --spef $($(1)_final)/$(1).spef \
  --constraints func=$($(1)_func) --constraints shift=$($(1)_shift) --lane-views $(LANE_VIEWS) \
  $(addprefix --handoff ,$(2)) --netlist $($(1)_handoff)/$(1).v --handoff-spef $($(1)_handoff)/$(1).spef \
  --lib-dir $(ASAP7_LIB_DIR) $(foreach lib,$($(1)_macros),--macro-lib '$(lib)') --corners $(3) \
  --tolerance $(HANDOFF_SDC_TOLERANCE) --log-dir $(4)

$(LANE)_final   = $(LANE_FINAL)
$(LANE)_func    = $(LANE_FLOW_SDC)
$(LANE)_shift   = $(LANE_SHIFT_SDC)
$(LANE)_handoff = $(LANE_HANDOFF)
$(LANE)_macros  =
$(TOP)_final    = $(TOP_FINAL)
$(TOP)_func     = $(TOP_FLOW_SDC)
$(TOP)_shift    = $(TOP_SHIFT_SDC)
$(TOP)_handoff  = $(TOP_HANDOFF)
# The top's netlist holds the lanes as instances of cdr_lane, so its clean
# session reads the lane's hand-off view of each corner.
$(TOP)_macros   = $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(LANE_HANDOFF)/$(LANE).{corner}.lib

LANE_HANDOFF_SDCS = $(addprefix $(LANE_HANDOFF)/$(LANE).,func.sdc shift.sdc)
TOP_HANDOFF_SDCS  = $(addprefix $(TOP_HANDOFF)/$(TOP).,func.sdc shift.sdc)

$(LANE_HANDOFF_SDCS) &: $(LANE_FINAL)/$(LANE).odb $(LANE_FINAL)/$(LANE).spef $(LANE_MODES) $(HANDOFF_SDC_SCRIPTS)
	$(call write_handoff_sdc,$(LANE),$(LANE_FINAL),$(LANE_FLOW_SDC),$(LANE_SHIFT_SDC),$(LANE_HANDOFF))

$(TOP_HANDOFF_SDCS) &: $(TOP_FINAL)/$(TOP).odb $(TOP_FINAL)/$(TOP).spef $(TOP_MODES) $(LANE_VIEW_LIBS) \
    $(HANDOFF_SDC_SCRIPTS)
	$(call write_handoff_sdc,$(TOP),$(TOP_FINAL),$(TOP_FLOW_SDC),$(TOP_SHIFT_SDC),$(TOP_HANDOFF))

$(HANDOFF_SDC_DIR)/$(LANE).txt: $(LANE_HANDOFF_SDCS) $(addprefix $(LANE_HANDOFF)/$(LANE).,v spef) \
    $(LANE_FINAL)/$(LANE).odb $(LANE_FINAL)/$(LANE).spef $(LANE_MODES) $(HANDOFF_SDC_SCRIPTS)
	$(call handoff_sdc_test,$(LANE),$(join func= shift=,$(LANE_HANDOFF_SDCS)),$(VIEW_CORNERS),$(@D)/$(LANE)) | tee $@

$(HANDOFF_SDC_DIR)/$(TOP).txt: $(TOP_HANDOFF_SDCS) $(addprefix $(TOP_HANDOFF)/$(TOP).,v spef) \
    $(addprefix $(LANE_HANDOFF)/$(LANE).,$(addsuffix .lib,$(VIEW_CORNERS))) \
    $(TOP_FINAL)/$(TOP).odb $(TOP_FINAL)/$(TOP).spef $(TOP_MODES) $(LANE_VIEW_LIBS) $(HANDOFF_SDC_SCRIPTS)
	$(call handoff_sdc_test,$(TOP),$(join func= shift=,$(TOP_HANDOFF_SDCS)),$(VIEW_CORNERS),$(@D)/$(TOP)) | tee $@

# Outside CI, since it needs the routed lane: the test must fail on each bad
# case, made from the lane's own hand-off SDC of the functional mode. One
# puts a core-side input budget 1 ps off, the other sources the helper again.
HANDOFF_SDC_CASES = $(BUILD)/tests/handoff_sdc

.PHONY: test-handoff-sdc
test-handoff-sdc: $(LANE_HANDOFF)/$(LANE).func.sdc $(addprefix $(LANE_HANDOFF)/$(LANE).,v spef) \
    $(LANE_FINAL)/$(LANE).odb $(LANE_FINAL)/$(LANE).spef
	@mkdir -p $(HANDOFF_SDC_CASES)
	sed -f tests/cases/handoff_sdc_budget_off.sed $< > $(HANDOFF_SDC_CASES)/budget_off.sdc
	grep -q '^set_input_delay 451.0000 ' $(HANDOFF_SDC_CASES)/budget_off.sdc
	! $(call handoff_sdc_test,$(LANE),func=$(HANDOFF_SDC_CASES)/budget_off.sdc,ss,$(HANDOFF_SDC_CASES)/budget_off) \
	  > $(HANDOFF_SDC_CASES)/budget_off.txt
	grep -q '^FAIL func ss setup: input slack differs by 1.000 ps' $(HANDOFF_SDC_CASES)/budget_off.txt
	sed -f tests/cases/handoff_sdc_sourced.sed $< > $(HANDOFF_SDC_CASES)/sourced.sdc
	! $(call handoff_sdc_test,$(LANE),func=$(HANDOFF_SDC_CASES)/sourced.sdc,ss,$(HANDOFF_SDC_CASES)/sourced) \
	  > $(HANDOFF_SDC_CASES)/sourced.txt
	grep -q '^FAIL func: .* reads a file or calls the sign-off helper, line 3: source ' $(HANDOFF_SDC_CASES)/sourced.txt

FLOW_RESULTS += handoff-levels

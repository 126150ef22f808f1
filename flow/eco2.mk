# ECO 2: RX_ACTIVE IN RX RESET AND THE HELD BUNDLE IN CORE RESET (RELEASE 1.3)
# ECO 1's patched copy and databases stay as they are, so the rules above
# rebuild release 1.2. This ECO patches a copy of ECO 1's source, synthesizes
# the patched lane, and edits release 1.2's routed lane.
ECO2          = $(BUILD)/eco2
ECO2_PATCH    = eco/eco2.patch
ECO2_SOURCE   = $(ECO2)/source
ECO2_LANE     = $(ECO2)/$(LANE)
ECO2_TOP      = $(ECO2)/$(TOP)
ECO2_LANE_SYNTH = $(ECO2_LANE)/synth

# PATCHED COPY
.PHONY: eco2-source
eco2-source: $(ECO2_SOURCE)/patched

$(ECO2)/source.sha: $(ECO2_PATCH) $(ECO_SOURCE)/patched FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO2_PATCH) $(ECO_PATCH) $(ECO_BASE_FILES); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(ECO2_SOURCE)/patched: $(ECO2)/source.sha
	@rm -rf $(ECO2_SOURCE)
	@mkdir -p $(ECO2_SOURCE)
	cp -r $(addprefix $(ECO_SOURCE)/,$(ECO_TREES)) $(ECO2_SOURCE)/
	patch -p1 -F0 --no-backup-if-mismatch -d $(ECO2_SOURCE) < $(ECO2_PATCH)
	@touch $@

ECO2_LANE_RTL = $(addprefix $(ECO2_SOURCE)/,$(LANE_RTL))
ECO2_TOP_RTL  = $(addprefix $(ECO2_SOURCE)/,$(TOP_RTL))

# SYNTHESIS OF THE PATCHED LANE
.PHONY: eco2-synth-lane
eco2-synth-lane: $(ECO2_LANE_SYNTH)/$(LANE).v

$(ECO2_LANE_SYNTH)/inputs.sha: $(ECO2_SOURCE)/patched $(LANE_SDC) tools/synth.tcl FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO2_LANE_RTL) $(LANE_SDC) tools/synth.tcl; echo '$(SYNTH_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(ECO2_LANE_SYNTH)/$(LANE).v $(ECO2_LANE_SYNTH)/units/$(LANE).hier.v &: $(ECO2_LANE_SYNTH)/inputs.sha
	$(call synthesize,$(LANE),$(ECO2_LANE_RTL),$(LANE_SDC),,,$(ECO2_LANE_SYNTH))

$(ECO2_LANE_SYNTH)/$(LANE).counts.txt: $(ECO2_LANE_SYNTH)/$(LANE).v scripts/cell_counts.py
	$(call count_cells,$(LANE),$(@D))

# LANE ECO
# The register whose fan-in cone is copied from the patched synthesis: the rx
# toggle. The held bundle's gate enable is edited by flow/eco2/held_enable.tcl.
ECO2_LANE_REGISTERS = u_rx_activity.rx_toggle*
ECO2_LANE_START     = $(ECO_LANE_FINAL)/$(LANE).odb
ECO2_LANE_CONES     = $(ECO2_LANE)/edit/cones.tcl
ECO2_LANE_SETUP     = flow/eco2/lane.tcl flow/eco2/held_enable.tcl flow/eco1/edits.tcl $(LANE_SETUP)

eco2_lane_env = $(lane_env) LANE_LAYOUT_DIR=$(ECO2_LANE) LANE_PLACE_DIR=$(ECO2_LANE)/place \
  LANE_VIEWS_DIR=$(ECO2_LANE)/views LANE_NETLIST=$(ECO2_LANE_SYNTH)/$(LANE).v \
  ECO_SETTINGS=flow/eco2/lane.tcl ECO_START=$(ECO2_LANE_START) ECO_CONES=$(ECO2_LANE_CONES)

.PHONY: eco2-lane-cones eco2-lane-edit eco2-lane-route
eco2-lane-cones: $(ECO2_LANE_CONES)
eco2-lane-edit: $(ECO2_LANE)/edit/edit.odb
eco2-lane-route: $(ECO2_LANE)/route/eco.odb

$(ECO2_LANE_CONES): $(ECO2_LANE_SYNTH)/$(LANE).v scripts/eco_cones.py scripts/netlist.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_cones.py --netlist $< --top $(LANE) $(addprefix --register ,$(ECO2_LANE_REGISTERS)) \
	  --out $@ | tee $(@D)/cones.txt

ifndef ECO_INNER
$(ECO2_LANE)/edit/edit.odb $(ECO2_LANE)/route/route.odb &: $(ECO2_LANE_START) $(ECO2_LANE_CONES) $(LANE_MODES) \
    flow/eco1/lane_edit.tcl $(ECO2_LANE_SETUP)
	$(call run_stage,$(eco2_lane_env),flow/eco1/lane_edit.tcl,$(ECO2_LANE)/edit,edit)

$(ECO2_LANE)/route/eco.odb $(ECO2_LANE)/route/eco.def &: $(ECO2_LANE)/route/route.odb $(LANE_MODES) \
    flow/eco1/lane_repair.tcl $(ECO2_LANE_SETUP)
	$(call run_stage,$(eco2_lane_env),flow/eco1/lane_repair.tcl,$(ECO2_LANE)/route,repair)
endif

# LANE FINAL STAGE, GDS AND VIEWS
# As ECO 1's: the frozen final stage, GDS merge and view sessions run on the
# ECO's folder, from its routed database taken as given.
eco2_levels = LANE_LAYOUT=$(ECO2_LANE) TOP_LAYOUT=$(ECO2_TOP) LANE_NETLIST=$(ECO2_LANE_SYNTH)/$(LANE).v
eco2_make = $(MAKE) --no-print-directory $(eco2_levels) ECO_INNER=1 \
  -o $(ECO2_LANE)/route/eco.odb -o $(ECO2_LANE)/route/eco.def -o $(ECO2_TOP)/route/eco.odb -o $(ECO2_TOP)/route/eco.def

ECO2_LANE_FINAL = $(ECO2_LANE)/final
ECO2_TOP_FINAL  = $(ECO2_TOP)/final
ECO2_LANE_VIEWS = $(ECO2_LANE)/views
ECO2_TOP_VIEWS  = $(ECO2_TOP)/views

.PHONY: eco2-final-lane eco2-layout-lane
eco2-final-lane: $(ECO2_LANE_FINAL)/$(LANE).odb
eco2-layout-lane: $(ECO2_LANE_FINAL)/$(LANE).odb
	$(eco2_make) gds-lane views-lane pins-lane $(ECO2_LANE_FINAL)/$(LANE).png

ifndef ECO_INNER
$(ECO2_LANE_FINAL)/$(LANE).odb: $(ECO2_LANE)/route/eco.odb flow/cdr_lane/final.tcl $(LANE_SETUP)
	@rm -f $(ECO2_LANE_FINAL)/$(LANE).*
	$(eco2_make) final-lane

$(ECO2_LANE_VIEWS)/$(LANE).lef $(foreach corner,$(VIEW_CORNERS),$(ECO2_LANE_VIEWS)/$(LANE).$(corner).lib) &: \
    $(ECO2_LANE_FINAL)/$(LANE).odb $(LANE_VIEW_SDC) flow/cdr_lane/views.tcl
	$(eco2_make) views-lane

$(ECO2_LANE_FINAL)/$(LANE).gds: $(ECO2_LANE_FINAL)/$(LANE).odb flow/common/gds_merge.py
	$(eco2_make) gds-lane
endif

# TOP
# Release 1.2's routed top, unchanged, timed again with the ECO'd lane views;
# its final stage, GDS (with the ECO'd lane's) and views follow as ECO 1's.
ECO2_TOP_START = $(ECO_TOP)/route/eco.odb
ECO2_LANE_VIEW_FILES = $(ECO2_LANE_VIEWS)/$(LANE).lef $(foreach corner,$(VIEW_CORNERS),$(ECO2_LANE_VIEWS)/$(LANE).$(corner).lib)
eco2_top_env = $(top_env) TOP_LAYOUT_DIR=$(ECO2_TOP) TOP_PLACE_DIR=$(ECO2_TOP)/place \
  LANE_VIEWS_DIR=$(ECO2_LANE_VIEWS) TOP_ECO_START=$(ECO2_TOP_START)

.PHONY: eco2-route-top eco2-final-top eco2-layout-top eco2-layout
eco2-route-top: $(ECO2_TOP)/route/eco.odb
eco2-final-top: $(ECO2_TOP_FINAL)/$(TOP).odb
eco2-layout-top: $(ECO2_TOP_FINAL)/$(TOP).odb $(ECO2_LANE_FINAL)/$(LANE).gds
	$(eco2_make) gds-top views-top pins-top $(ECO2_TOP_FINAL)/$(TOP).png
eco2-layout: eco2-layout-lane eco2-layout-top

ifndef ECO_INNER
$(ECO2_TOP)/route/eco.odb $(ECO2_TOP)/route/eco.def &: $(ECO2_TOP_START) $(ECO2_LANE_VIEW_FILES) $(TOP_MODES) \
    flow/eco2/top.tcl $(TOP_SETUP)
	$(call run_stage,$(eco2_top_env),flow/eco2/top.tcl,$(ECO2_TOP)/route,eco)

$(ECO2_TOP_FINAL)/$(TOP).odb: $(ECO2_TOP)/route/eco.odb flow/kabru_cdr/final.tcl $(TOP_SETUP)
	@rm -f $(ECO2_TOP_FINAL)/$(TOP).*
	$(eco2_make) final-top
endif

# UNCHANGED TOP
# The top's final DEF, netlist and SPEF must equal release 1.2's (ECO 1's),
# since ECO 2 changes only the lanes inside it. TOP_UNCHANGED_FROM names the
# folder they are held to; test-eco2-top-unchanged points it at release 1.1's
# top, which must fail.
TOP_UNCHANGED_FROM ?= $(ECO_TOP_FINAL)

.PHONY: eco2-top-unchanged test-eco2-top-unchanged
eco2-top-unchanged: $(ECO2_TOP_FINAL)/$(TOP).odb
	@for suffix in def v spef; do \
	  if cmp -s $(TOP_UNCHANGED_FROM)/$(TOP).$$suffix $(ECO2_TOP_FINAL)/$(TOP).$$suffix; then \
	    echo "$(TOP).$$suffix equals $(TOP_UNCHANGED_FROM)/$(TOP).$$suffix"; \
	  else \
	    echo "FAIL $(ECO2_TOP_FINAL)/$(TOP).$$suffix differs from $(TOP_UNCHANGED_FROM)/$(TOP).$$suffix, or one is missing"; \
	    exit 1; \
	  fi; \
	done

test-eco2-top-unchanged: $(ECO2_TOP_FINAL)/$(TOP).odb $(TOP_FINAL)/$(TOP).odb
	! $(MAKE) --no-print-directory TOP_UNCHANGED_FROM=$(TOP_FINAL) eco2-top-unchanged

# OWN CHECKS, REPORTS AND HAND-OFF OF THE ECO
ECO2_CHECK_LOGS = $(ECO2)/checks
eco2_check_vars = CHECK_LANE_FINAL=$(ECO2_LANE_FINAL) CHECK_TOP_FINAL=$(ECO2_TOP_FINAL) \
  CHECK_LANE_LEF=$(ECO2_LANE_VIEWS)/$(LANE).lef CHECK_LANE_VIEWS=$(ECO2_LANE_VIEWS) CHECK_LOGS=$(ECO2_CHECK_LOGS) \
  LANE_RTL='$(ECO2_LANE_RTL)' TOP_RTL='$(ECO2_TOP_RTL)' WORKLOAD_DESIGN=designs/$(TOP)_eco2.json \
  CHECK_SRAM_MODEL=$(ECO2_SOURCE)/tb/fakeram_256x64.sv

.PHONY: eco2-checks eco2-gray-report eco2-final-workload eco2-handoff eco2-placed-cells eco2-flat-timing-block \
  handoff-1.2 handoff-1.3
eco2-checks:
	$(MAKE) --no-print-directory $(eco2_check_vars) -k checks

eco2-gray-report:
	$(MAKE) --no-print-directory $(eco2_check_vars) gray-report

eco2-final-workload:
	$(MAKE) --no-print-directory $(eco2_check_vars) final-workload

eco2-flat-timing-block:
	$(MAKE) --no-print-directory $(eco2_check_vars) flat-timing-block

eco2-placed-cells:
	$(MAKE) --no-print-directory $(eco2_check_vars) PLACED_LANE_COUNTS=$(ECO2_LANE_SYNTH)/$(LANE).counts.txt placed-cells

# Release 1.3's set, into build/handoff-1.3 ('make handoff-1.3')
eco2-handoff:
	$(eco2_make) HANDOFF=$(BUILD)/handoff-1.3 HANDOFF_SDC_DIR=$(ECO2)/handoff-sdc handoff-levels

ifndef ECO_INNER
handoff-1.2: eco-handoff
handoff-1.3: eco2-handoff
endif

# EQUIVALENCE OF THE ECO'D LANE
# The ECO'd lane's final netlist against the patched RTL, with the patched
# synthesis's stages as hints
ECO2_LANE_EQUIV = $(ECO2_LANE)/$(EQUIV_FOLDER)

.PHONY: eco2-equivalence-lane
eco2-equivalence-lane: $(ECO2_LANE_EQUIV)/final/result.txt

$(ECO2_LANE_EQUIV)/final.sha: $(ECO2_LANE_FINAL)/$(LANE).odb $(ECO2_LANE_SYNTH)/$(LANE).v $(ECO2_SOURCE)/patched \
    tools/equivalence.yaml scripts/remove_ports.py FORCE
	$(call stamp,$(EQUIV_SETTINGS))

$(ECO2_LANE_EQUIV)/final/result.txt: $(ECO2_LANE_EQUIV)/final.sha
	$(call prove_equal,$(LANE),$(ECO2_LANE_FINAL)/$(LANE).v,$(ECO2_LANE_RTL),$(LANE_CLOCKS),$(ECO2_LANE_SYNTH)/stages,$(@D),$(SCAN_OUTPUTS))

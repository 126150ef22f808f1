# ECO 1: STICKY LOSS OF LOCK (RELEASE 1.2)
# Release 1.1's RTL and layout scripts stay as they are, so the rules above
# rebuild its databases. The ECO patches a copy of the RTL, model and bench,
# synthesizes the patched lane, and edits release 1.1's routed databases.
ECO          = $(BUILD)/eco1
ECO_PATCH    = eco/eco1.patch
ECO_SOURCE   = $(ECO)/source
ECO_LANE     = $(ECO)/$(LANE)
ECO_TOP      = $(ECO)/$(TOP)
ECO_LANE_SYNTH = $(ECO_LANE)/synth
ECO_TREES    = rtl model tb
ECO_BASE_FILES = $(sort $(wildcard rtl/*/*.sv model/* tb/*.sv tb/*.svh))

# PATCHED COPY
.PHONY: eco-source
eco-source: $(ECO_SOURCE)/patched

$(ECO)/source.sha: $(ECO_PATCH) $(ECO_BASE_FILES) FORCE
	$(call stamp)

$(ECO_SOURCE)/patched: $(ECO)/source.sha
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_TREES) $(ECO_SOURCE)/
	patch -p1 -F0 --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH)
	@touch $@

ECO_LANE_RTL = $(addprefix $(ECO_SOURCE)/,$(LANE_RTL))
ECO_TOP_RTL  = $(addprefix $(ECO_SOURCE)/,$(TOP_RTL))

# SYNTHESIS OF THE PATCHED LANE
.PHONY: eco-synth-lane
eco-synth-lane: $(ECO_LANE_SYNTH)/$(LANE).v

$(ECO_LANE_SYNTH)/inputs.sha: $(ECO_SOURCE)/patched $(LANE_SDC) tools/synth.tcl FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_LANE_RTL) $(LANE_SDC) tools/synth.tcl; echo '$(SYNTH_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(ECO_LANE_SYNTH)/$(LANE).v $(ECO_LANE_SYNTH)/units/$(LANE).hier.v &: $(ECO_LANE_SYNTH)/inputs.sha
	$(call synthesize,$(LANE),$(ECO_LANE_RTL),$(LANE_SDC),,,$(ECO_LANE_SYNTH))

$(ECO_LANE_SYNTH)/$(LANE).counts.txt: $(ECO_LANE_SYNTH)/$(LANE).v scripts/cell_counts.py
	$(call count_cells,$(LANE),$(@D))

# LANE ECO
# The registers whose fan-in cones are copied from the patched synthesis: the
# two new flops and the read data register's bit 2.
ECO_LANE_REGISTERS = u_regs.lock_lost_seen* u_regs.locked_last* u_regs.reg_rdata[[]2]*
ECO_LANE_START     = $(LANE_FINAL)/$(LANE).odb
ECO_LANE_CONES     = $(ECO_LANE)/edit/cones.tcl
ECO_LANE_SETUP     = flow/eco1/lane.tcl flow/eco1/edits.tcl $(LANE_SETUP)

eco_lane_env = $(lane_env) LANE_LAYOUT_DIR=$(ECO_LANE) LANE_PLACE_DIR=$(ECO_LANE)/place \
  LANE_VIEWS_DIR=$(ECO_LANE)/views LANE_NETLIST=$(ECO_LANE_SYNTH)/$(LANE).v \
  ECO_START=$(ECO_LANE_START) ECO_CONES=$(ECO_LANE_CONES)

.PHONY: eco-lane-cones eco-lane-edit eco-lane-route eco-lane
eco-lane-cones: $(ECO_LANE_CONES)
eco-lane-edit: $(ECO_LANE)/edit/edit.odb
eco-lane-route: $(ECO_LANE)/route/eco.odb

$(ECO_LANE_CONES): $(ECO_LANE_SYNTH)/$(LANE).v scripts/eco_cones.py scripts/netlist.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_cones.py --netlist $< --top $(LANE) $(addprefix --register ,$(ECO_LANE_REGISTERS)) \
	  --out $@ | tee $(@D)/cones.txt

ifndef ECO_INNER
$(ECO_LANE)/edit/edit.odb $(ECO_LANE)/route/route.odb &: $(ECO_LANE_START) $(ECO_LANE_CONES) $(LANE_MODES) \
    flow/eco1/lane_edit.tcl $(ECO_LANE_SETUP)
	$(call run_stage,$(eco_lane_env),flow/eco1/lane_edit.tcl,$(ECO_LANE)/edit,edit)

$(ECO_LANE)/route/eco.odb $(ECO_LANE)/route/eco.def &: $(ECO_LANE)/route/route.odb $(LANE_MODES) \
    flow/eco1/lane_repair.tcl $(ECO_LANE_SETUP)
	$(call run_stage,$(eco_lane_env),flow/eco1/lane_repair.tcl,$(ECO_LANE)/route,repair)
endif

# LANE FINAL STAGE, GDS AND VIEWS
# The frozen final stage, GDS merge and view sessions of release 1.1 run on
# the ECO's folder. The make below them takes the ECO's routed database as
# given (-o), so that it never reaches back to the stages that made it.
eco_levels = LANE_LAYOUT=$(ECO_LANE) TOP_LAYOUT=$(ECO_TOP) LANE_NETLIST=$(ECO_LANE_SYNTH)/$(LANE).v
eco_make = $(MAKE) --no-print-directory $(eco_levels) ECO_INNER=1 \
  -o $(ECO_LANE)/route/eco.odb -o $(ECO_LANE)/route/eco.def -o $(ECO_TOP)/route/eco.odb -o $(ECO_TOP)/route/eco.def

ECO_LANE_FINAL = $(ECO_LANE)/final
ECO_TOP_FINAL  = $(ECO_TOP)/final
ECO_LANE_VIEWS = $(ECO_LANE)/views
ECO_TOP_VIEWS  = $(ECO_TOP)/views

.PHONY: eco-final-lane eco-layout-lane
eco-final-lane: $(ECO_LANE_FINAL)/$(LANE).odb
eco-layout-lane: $(ECO_LANE_FINAL)/$(LANE).odb
	$(eco_make) gds-lane views-lane pins-lane $(ECO_LANE_FINAL)/$(LANE).png

ifndef ECO_INNER
$(ECO_LANE_FINAL)/$(LANE).odb: $(ECO_LANE)/route/eco.odb flow/cdr_lane/final.tcl $(LANE_SETUP)
	@rm -f $(ECO_LANE_FINAL)/$(LANE).*
	$(eco_make) final-lane
endif

ifndef ECO_INNER
$(ECO_LANE_VIEWS)/$(LANE).lef $(foreach corner,$(VIEW_CORNERS),$(ECO_LANE_VIEWS)/$(LANE).$(corner).lib) &: \
    $(ECO_LANE_FINAL)/$(LANE).odb $(LANE_VIEW_SDC) flow/cdr_lane/views.tcl
	$(eco_make) views-lane

$(ECO_LANE_FINAL)/$(LANE).gds: $(ECO_LANE_FINAL)/$(LANE).odb flow/common/gds_merge.py
	$(eco_make) gds-lane
endif

# TOP ECO
# Release 1.1's routed top with the ECO'd lane views, and a buffer at each
# SRAM clock pin over the limit
ECO_TOP_START = $(TOP_FINAL)/$(TOP).odb
ECO_LANE_VIEW_FILES = $(ECO_LANE_VIEWS)/$(LANE).lef $(foreach corner,$(VIEW_CORNERS),$(ECO_LANE_VIEWS)/$(LANE).$(corner).lib)
eco_top_env = $(top_env) TOP_LAYOUT_DIR=$(ECO_TOP) TOP_PLACE_DIR=$(ECO_TOP)/place \
  LANE_VIEWS_DIR=$(ECO_LANE_VIEWS) TOP_ECO_START=$(ECO_TOP_START)

.PHONY: eco-route-top eco-final-top eco-layout-top eco-layout
eco-route-top: $(ECO_TOP)/route/eco.odb
eco-final-top: $(ECO_TOP_FINAL)/$(TOP).odb
eco-layout-top: $(ECO_TOP_FINAL)/$(TOP).odb $(ECO_LANE_FINAL)/$(LANE).gds
	$(eco_make) gds-top views-top pins-top $(ECO_TOP_FINAL)/$(TOP).png
eco-layout: eco-layout-lane eco-layout-top

ifndef ECO_INNER
$(ECO_TOP)/route/eco.odb $(ECO_TOP)/route/eco.def &: $(ECO_TOP_START) $(ECO_LANE_VIEW_FILES) $(TOP_MODES) \
    flow/kabru_cdr/eco1_sram_clock.tcl $(TOP_SETUP)
	$(call run_stage,$(eco_top_env),flow/kabru_cdr/eco1_sram_clock.tcl,$(ECO_TOP)/route,eco)

$(ECO_TOP_FINAL)/$(TOP).odb: $(ECO_TOP)/route/eco.odb flow/kabru_cdr/final.tcl $(TOP_SETUP)
	@rm -f $(ECO_TOP_FINAL)/$(TOP).*
	$(eco_make) final-top
endif

# OWN CHECKS, REPORTS AND HAND-OFF OF THE ECO
# The targets of release 1.1, pointed at the ECO's databases, views and
# patched sources
ECO_CHECK_LOGS = $(ECO)/checks
eco_check_vars = CHECK_LANE_FINAL=$(ECO_LANE_FINAL) CHECK_TOP_FINAL=$(ECO_TOP_FINAL) \
  CHECK_LANE_LEF=$(ECO_LANE_VIEWS)/$(LANE).lef CHECK_LANE_VIEWS=$(ECO_LANE_VIEWS) CHECK_LOGS=$(ECO_CHECK_LOGS) \
  LANE_RTL='$(ECO_LANE_RTL)' TOP_RTL='$(ECO_TOP_RTL)' WORKLOAD_DESIGN=designs/$(TOP)_eco1.json \
  CHECK_SRAM_MODEL=$(ECO_SOURCE)/tb/fakeram_256x64.sv

.PHONY: eco-checks eco-gray-report eco-final-workload eco-handoff eco-placed-cells eco-flat-timing-block \
  handoff handoff-1.1
eco-checks:
	$(MAKE) --no-print-directory $(eco_check_vars) -k checks

eco-gray-report:
	$(MAKE) --no-print-directory $(eco_check_vars) gray-report

eco-final-workload:
	$(MAKE) --no-print-directory $(eco_check_vars) final-workload

eco-flat-timing-block:
	$(MAKE) --no-print-directory $(eco_check_vars) flat-timing-block

eco-placed-cells:
	$(MAKE) --no-print-directory $(eco_check_vars) PLACED_LANE_COUNTS=$(ECO_LANE_SYNTH)/$(LANE).counts.txt placed-cells

# Release 1.2's set, into build/handoff-1.2 ('make handoff-1.2'), and
# release 1.1's from the rebuilt databases into build/handoff-1.1 ('make
# handoff-1.1'), so that each can be held to its release's manifest.
eco-handoff:
	$(eco_make) HANDOFF=$(BUILD)/handoff-1.2 HANDOFF_SDC_DIR=$(ECO)/handoff-sdc handoff-levels

ifndef ECO_INNER
handoff-1.1: handoff-levels
endif

# EQUIVALENCE OF THE ECO'D LANE
# The ECO'd lane's final netlist against the patched RTL, with the patched
# synthesis's stages as hints
ECO_LANE_EQUIV = $(ECO_LANE)/$(EQUIV_FOLDER)

.PHONY: eco-equivalence-lane
eco-equivalence-lane: $(ECO_LANE_EQUIV)/final/result.txt

$(ECO_LANE_EQUIV)/final.sha: $(ECO_LANE_FINAL)/$(LANE).odb $(ECO_LANE_SYNTH)/$(LANE).v $(ECO_SOURCE)/patched \
    tools/equivalence.yaml scripts/remove_ports.py FORCE
	$(call stamp,$(EQUIV_SETTINGS))

$(ECO_LANE_EQUIV)/final/result.txt: $(ECO_LANE_EQUIV)/final.sha
	$(call prove_equal,$(LANE),$(ECO_LANE_FINAL)/$(LANE).v,$(ECO_LANE_RTL),$(LANE_CLOCKS),$(ECO_LANE_SYNTH)/stages,$(@D),$(SCAN_OUTPUTS))

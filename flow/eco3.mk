# ECO 3: THE CORE SIDE WAITS FOR THE RX SIDE AFTER A CORE RESET (RELEASE 1.4)
# ECO 2's patched copy and databases stay as they are, so the rules above
# rebuild release 1.3. This ECO patches a copy of ECO 2's source, synthesizes
# the patched lane, and edits release 1.3's routed lane.
ECO3          = $(BUILD)/eco3
ECO3_PATCH    = eco/eco3.patch
ECO3_SOURCE   = $(ECO3)/source
ECO3_LANE     = $(ECO3)/$(LANE)
ECO3_TOP      = $(ECO3)/$(TOP)
ECO3_LANE_SYNTH = $(ECO3_LANE)/synth

# PATCHED COPY
.PHONY: eco3-source
eco3-source: $(ECO3_SOURCE)/patched

$(ECO3)/source.sha: $(ECO3_PATCH) $(ECO2_SOURCE)/patched FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO3_PATCH) $(ECO2_PATCH) $(ECO_PATCH) $(ECO_BASE_FILES); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(ECO3_SOURCE)/patched: $(ECO3)/source.sha
	@rm -rf $(ECO3_SOURCE)
	@mkdir -p $(ECO3_SOURCE)
	cp -r $(addprefix $(ECO2_SOURCE)/,$(ECO_TREES)) $(ECO3_SOURCE)/
	patch -p1 -F0 --no-backup-if-mismatch -d $(ECO3_SOURCE) < $(ECO3_PATCH)
	@touch $@

ECO3_LANE_RTL = $(addprefix $(ECO3_SOURCE)/,$(LANE_RTL))
ECO3_TOP_RTL  = $(addprefix $(ECO3_SOURCE)/,$(TOP_RTL))

# SYNTHESIS OF THE PATCHED LANE
.PHONY: eco3-synth-lane
eco3-synth-lane: $(ECO3_LANE_SYNTH)/$(LANE).v

$(ECO3_LANE_SYNTH)/inputs.sha: $(ECO3_SOURCE)/patched $(LANE_SDC) tools/synth.tcl FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO3_LANE_RTL) $(LANE_SDC) tools/synth.tcl; echo '$(SYNTH_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(ECO3_LANE_SYNTH)/$(LANE).v $(ECO3_LANE_SYNTH)/units/$(LANE).hier.v &: $(ECO3_LANE_SYNTH)/inputs.sha
	$(call synthesize,$(LANE),$(ECO3_LANE_RTL),$(LANE_SDC),,,$(ECO3_LANE_SYNTH))

$(ECO3_LANE_SYNTH)/$(LANE).counts.txt: $(ECO3_LANE_SYNTH)/$(LANE).v scripts/cell_counts.py
	$(call count_cells,$(LANE),$(@D))

# LANE ECO
# Registers whose fan-in cones are copied from the patched synthesis: the new
# synchronizer of the rx side's core reset and the detector's wait, which are
# new, and the detector's count and output, the handshake's start count and
# its acknowledge copy, whose cones change.
ECO3_LANE_REGISTERS = u_rx_core_ready_sync.* u_rx_activity.ready_wait* u_rx_activity.idle_count* \
  u_rx_activity.rx_active* u_cfg_handshake.start_count* u_cfg_handshake.u_ack_sync.sync*
ECO3_LANE_START     = $(ECO2_LANE_FINAL)/$(LANE).odb
ECO3_LANE_CONES     = $(ECO3_LANE)/edit/cones.tcl
ECO3_LANE_SETUP     = flow/eco3/lane.tcl flow/eco1/edits.tcl $(LANE_SETUP)

eco3_lane_env = $(lane_env) LANE_LAYOUT_DIR=$(ECO3_LANE) LANE_PLACE_DIR=$(ECO3_LANE)/place \
  LANE_VIEWS_DIR=$(ECO3_LANE)/views LANE_NETLIST=$(ECO3_LANE_SYNTH)/$(LANE).v \
  ECO_SETTINGS=flow/eco3/lane.tcl ECO_START=$(ECO3_LANE_START) ECO_CONES=$(ECO3_LANE_CONES)

.PHONY: eco3-lane-cones eco3-lane-edit eco3-lane-route
eco3-lane-cones: $(ECO3_LANE_CONES)
eco3-lane-edit: $(ECO3_LANE)/edit/edit.odb
eco3-lane-route: $(ECO3_LANE)/route/eco.odb

$(ECO3_LANE_CONES): $(ECO3_LANE_SYNTH)/$(LANE).v scripts/eco_cones.py scripts/netlist.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_cones.py --netlist $< --top $(LANE) $(addprefix --register ,$(ECO3_LANE_REGISTERS)) \
	  --out $@ | tee $(@D)/cones.txt

ifndef ECO_INNER
$(ECO3_LANE)/edit/edit.odb $(ECO3_LANE)/route/route.odb &: $(ECO3_LANE_START) $(ECO3_LANE_CONES) $(LANE_MODES) \
    flow/eco1/lane_edit.tcl $(ECO3_LANE_SETUP)
	$(call run_stage,$(eco3_lane_env),flow/eco1/lane_edit.tcl,$(ECO3_LANE)/edit,edit)

$(ECO3_LANE)/route/eco.odb $(ECO3_LANE)/route/eco.def &: $(ECO3_LANE)/route/route.odb $(LANE_MODES) \
    flow/eco1/lane_repair.tcl $(ECO3_LANE_SETUP)
	$(call run_stage,$(eco3_lane_env),flow/eco1/lane_repair.tcl,$(ECO3_LANE)/route,repair)
endif

# LANE FINAL STAGE, GDS AND VIEWS
# As ECO 1's: the frozen final stage, GDS merge and view sessions run on the
# ECO's folder, from its routed database taken as given.
eco3_levels = LANE_LAYOUT=$(ECO3_LANE) TOP_LAYOUT=$(ECO3_TOP) LANE_NETLIST=$(ECO3_LANE_SYNTH)/$(LANE).v
eco3_make = $(MAKE) --no-print-directory $(eco3_levels) ECO_INNER=1 \
  -o $(ECO3_LANE)/route/eco.odb -o $(ECO3_LANE)/route/eco.def -o $(ECO3_TOP)/route/eco.odb -o $(ECO3_TOP)/route/eco.def

ECO3_LANE_FINAL = $(ECO3_LANE)/final
ECO3_TOP_FINAL  = $(ECO3_TOP)/final
ECO3_LANE_VIEWS = $(ECO3_LANE)/views
ECO3_TOP_VIEWS  = $(ECO3_TOP)/views

.PHONY: eco3-final-lane eco3-layout-lane
eco3-final-lane: $(ECO3_LANE_FINAL)/$(LANE).odb
eco3-layout-lane: $(ECO3_LANE_FINAL)/$(LANE).odb
	$(eco3_make) gds-lane views-lane pins-lane $(ECO3_LANE_FINAL)/$(LANE).png

ifndef ECO_INNER
$(ECO3_LANE_FINAL)/$(LANE).odb: $(ECO3_LANE)/route/eco.odb flow/cdr_lane/final.tcl $(LANE_SETUP)
	@rm -f $(ECO3_LANE_FINAL)/$(LANE).*
	$(eco3_make) final-lane

$(ECO3_LANE_VIEWS)/$(LANE).lef $(foreach corner,$(VIEW_CORNERS),$(ECO3_LANE_VIEWS)/$(LANE).$(corner).lib) &: \
    $(ECO3_LANE_FINAL)/$(LANE).odb $(LANE_VIEW_SDC) flow/cdr_lane/views.tcl
	$(eco3_make) views-lane

$(ECO3_LANE_FINAL)/$(LANE).gds: $(ECO3_LANE_FINAL)/$(LANE).odb flow/common/gds_merge.py
	$(eco3_make) gds-lane
endif

# TOP
# Release 1.3's routed top, unchanged, timed again with the ECO'd lane views;
# its final stage, GDS (with the ECO'd lane's) and views follow as ECO 1's.
ECO3_TOP_START = $(ECO2_TOP)/route/eco.odb
ECO3_LANE_VIEW_FILES = $(ECO3_LANE_VIEWS)/$(LANE).lef $(foreach corner,$(VIEW_CORNERS),$(ECO3_LANE_VIEWS)/$(LANE).$(corner).lib)
eco3_top_env = $(top_env) TOP_LAYOUT_DIR=$(ECO3_TOP) TOP_PLACE_DIR=$(ECO3_TOP)/place \
  LANE_VIEWS_DIR=$(ECO3_LANE_VIEWS) TOP_ECO_START=$(ECO3_TOP_START)

.PHONY: eco3-route-top eco3-final-top eco3-layout-top eco3-layout
eco3-route-top: $(ECO3_TOP)/route/eco.odb
eco3-final-top: $(ECO3_TOP_FINAL)/$(TOP).odb
eco3-layout-top: $(ECO3_TOP_FINAL)/$(TOP).odb $(ECO3_LANE_FINAL)/$(LANE).gds
	$(eco3_make) gds-top views-top pins-top $(ECO3_TOP_FINAL)/$(TOP).png
eco3-layout: eco3-layout-lane eco3-layout-top

ifndef ECO_INNER
$(ECO3_TOP)/route/eco.odb $(ECO3_TOP)/route/eco.def &: $(ECO3_TOP_START) $(ECO3_LANE_VIEW_FILES) $(TOP_MODES) \
    flow/eco2/top.tcl $(TOP_SETUP)
	$(call run_stage,$(eco3_top_env),flow/eco2/top.tcl,$(ECO3_TOP)/route,eco)

$(ECO3_TOP_FINAL)/$(TOP).odb: $(ECO3_TOP)/route/eco.odb flow/kabru_cdr/final.tcl $(TOP_SETUP)
	@rm -f $(ECO3_TOP_FINAL)/$(TOP).*
	$(eco3_make) final-top
endif

# UNCHANGED TOP
# The top's final DEF, netlist and SPEF must equal release 1.2's (ECO 1's),
# since ECO 2 and ECO 3 change only the lanes inside it. TOP_UNCHANGED_FROM
# names the folder they are held to; test-eco3-top-unchanged points it at
# release 1.1's top, which must fail.
TOP_UNCHANGED_FROM ?= $(ECO_TOP_FINAL)

.PHONY: eco3-top-unchanged test-eco3-top-unchanged
eco3-top-unchanged: $(ECO3_TOP_FINAL)/$(TOP).odb
	@for suffix in def v spef; do \
	  if cmp -s $(TOP_UNCHANGED_FROM)/$(TOP).$$suffix $(ECO3_TOP_FINAL)/$(TOP).$$suffix; then \
	    echo "$(TOP).$$suffix equals $(TOP_UNCHANGED_FROM)/$(TOP).$$suffix"; \
	  else \
	    echo "FAIL $(ECO3_TOP_FINAL)/$(TOP).$$suffix differs from $(TOP_UNCHANGED_FROM)/$(TOP).$$suffix, or one is missing"; \
	    exit 1; \
	  fi; \
	done

test-eco3-top-unchanged: $(ECO3_TOP_FINAL)/$(TOP).odb $(TOP_FINAL)/$(TOP).odb
	! $(MAKE) --no-print-directory TOP_UNCHANGED_FROM=$(TOP_FINAL) eco3-top-unchanged

# OWN CHECKS, REPORTS AND HAND-OFF OF THE ECO
ECO3_CHECK_LOGS = $(ECO3)/checks
eco3_check_vars = CHECK_LANE_FINAL=$(ECO3_LANE_FINAL) CHECK_TOP_FINAL=$(ECO3_TOP_FINAL) \
  CHECK_LANE_LEF=$(ECO3_LANE_VIEWS)/$(LANE).lef CHECK_LANE_VIEWS=$(ECO3_LANE_VIEWS) CHECK_LOGS=$(ECO3_CHECK_LOGS) \
  LANE_RTL='$(ECO3_LANE_RTL)' TOP_RTL='$(ECO3_TOP_RTL)' WORKLOAD_DESIGN=designs/$(TOP)_eco3.json \
  CHECK_SRAM_MODEL=$(ECO3_SOURCE)/tb/fakeram_256x64.sv

.PHONY: eco3-checks eco3-gray-report eco3-final-workload eco3-handoff eco3-placed-cells eco3-flat-timing-block
eco3-checks:
	$(MAKE) --no-print-directory $(eco3_check_vars) -k checks

eco3-gray-report:
	$(MAKE) --no-print-directory $(eco3_check_vars) gray-report

eco3-final-workload:
	$(MAKE) --no-print-directory $(eco3_check_vars) final-workload

eco3-flat-timing-block:
	$(MAKE) --no-print-directory $(eco3_check_vars) flat-timing-block

eco3-placed-cells:
	$(MAKE) --no-print-directory $(eco3_check_vars) PLACED_LANE_COUNTS=$(ECO3_LANE_SYNTH)/$(LANE).counts.txt placed-cells

# 'make handoff' writes the set of the current release, 1.4, into
# build/handoff.
eco3-handoff:
	$(eco3_make) HANDOFF=$(BUILD)/handoff HANDOFF_SDC_DIR=$(ECO3)/handoff-sdc handoff-levels

ifndef ECO_INNER
handoff: eco3-handoff
endif

# EQUIVALENCE OF THE ECO'D LANE
# The ECO'd lane's final netlist against the patched RTL, with the patched
# synthesis's stages as hints
ECO3_LANE_EQUIV = $(ECO3_LANE)/$(EQUIV_FOLDER)

.PHONY: eco3-equivalence-lane
eco3-equivalence-lane: $(ECO3_LANE_EQUIV)/final/result.txt

$(ECO3_LANE_EQUIV)/final.sha: $(ECO3_LANE_FINAL)/$(LANE).odb $(ECO3_LANE_SYNTH)/$(LANE).v $(ECO3_SOURCE)/patched \
    tools/equivalence.yaml scripts/remove_ports.py FORCE
	$(call stamp,$(EQUIV_SETTINGS))

$(ECO3_LANE_EQUIV)/final/result.txt: $(ECO3_LANE_EQUIV)/final.sha
	$(call prove_equal,$(LANE),$(ECO3_LANE_FINAL)/$(LANE).v,$(ECO3_LANE_RTL),$(LANE_CLOCKS),$(ECO3_LANE_SYNTH)/stages,$(@D),$(SCAN_OUTPUTS))

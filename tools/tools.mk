# TOOLS
SYNTH   ?= gatesyn
PNR     ?= laypnr
SIM     ?= poppy
EQUIV   ?= eqcheck

SIGNOFF ?= signoff

# The layout tool notes the origin of each file it reads. The hand-off SDC
# test takes that line for what it is, not for a message about the SDC.
PNR_READ_NOTE = ^read \S+ generated-by: 

# Harness runs of the own checks: four states, no cell delays.
SIM_HARNESS = $(SIM) sim -nospecify -f {files} --top {top}

# Bench run on netlists: $(1) argument file, $(2) bench top, $(3) design top,
# $(4) plusargs, $(5) seed, $(6) log. The design starts from a random two-state
# state, as its registers would at power-on. In four states the zero-delay
# cells of cfg_clk switch before the bench's AXI clock (an NBA copy of
# cfg_phase) in the same time step, so the bench samples the slave's outputs
# after the edge that changes them and misses handshakes. The exit status and
# wall time go to $(6:.log=.status) for the record to judge.
define simulate_netlists
	@echo "simulation of $(2) on netlists, log $(6)"
	@start=$$(date +%s); status=0; \
	$(SIM) sim -nospecify --timescale 1ns/1ps --threads $(TOOL_THREADS) --seed $(5) \
	  --two-state=random:$(5) --two-state-module $(3) -f $(1) --top $(2) $(4) > $(6) 2>&1 || status=$$?; \
	echo "exit $$status wall $$(( $$(date +%s) - start ))" | tee $(6:.log=.status)
endef
PYTHON  ?= /usr/bin/python3

FLOW_HOME    ?= /opt/orfs/flow
SIGNOFF_HOME ?= $(abspath $(dir $(realpath $(shell command -v $(SIGNOFF))))..)
TOOL_THREADS ?= 4

# LIBRARIES
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef

asap7_ss_libs = $(foreach vt,$(1),\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

CELL_LIBS  = $(call asap7_ss_libs,RVT LVT SLVT)
MACRO_LIBS = $(ASAP7_LIB_DIR)/fakeram_256x64.lib
CELL_LEFS  = $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(ASAP7_LEF_DIR)/fakeram_256x64.lef

# SYNTHESIS
# The platform's own bars (*xp*, *x1p*), then the scan-readiness bars.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*
SYNTH_EFFORT   ?= medium
SYNTH_VERSION  := $(shell $(SYNTH) --version 2> /dev/null)
SYNTH_LATE_DERATE ?= 1.10

# Synthesis of one level: $(1) top, $(2) sources, $(3) SDC, $(4) black boxes,
# $(5) macro views, $(6) output folder, $(7) flat (the netlist) or units (the
# hierarchical run that is only counted).
synth_env = SYNTH_TOP='$(1)' SYNTH_RTL='$(2)' SYNTH_SDC='$(3)' SYNTH_BLACKBOX='$(4)' \
  SYNTH_MACRO_LIBS='$(5)' SYNTH_OUT='$(6)' SYNTH_HIERARCHY=$(7) SYNTH_LIBS='$(CELL_LIBS)' \
  SYNTH_LEFS='$(CELL_LEFS) $(if $(5),$(MACRO_LEFS))' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
  SYNTH_SDC_DIR='$(SIGNOFF_HOME)' SYNTH_THREADS=$(TOOL_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
  SYNTH_LATE_DERATE=$(SYNTH_LATE_DERATE)

define synthesize
	@rm -rf $(6)/stages $(6)/reports $(6)/units
	@mkdir -p $(6)/reports $(6)/units
	@echo "synthesis of $(1) into $(6)"
	@start=$$(date +%s.%N); \
	$(call synth_env,$(1),$(2),$(3),$(4),$(5),$(6),flat) $(SYNTH) tools/synth.tcl > $(6)/synth.log 2>&1 \
	  || { tail -n 40 $(6)/synth.log; exit 1; }; \
	echo "$$(date +%s.%N) $$start" | awk '{printf "synthesis wall time %.1f s\n", $$1 - $$2}' | tee $(6)/reports/time.txt
	@grep -oE '^(Warning|ERROR): \[[A-Z]+-[0-9]+\]' $(6)/synth.log | sort | uniq -c || true
	@grep -E '^Warning: \[SDC-' $(6)/synth.log | head -n 10 || true
	@grep -E 'FLOW-04[0-2]' $(6)/synth.log || true
	@$(call synth_env,$(1),$(2),$(3),$(4),$(5),$(6)/units,units) $(SYNTH) tools/synth.tcl > $(6)/units/synth.log 2>&1 \
	  || { tail -n 40 $(6)/units/synth.log; exit 1; }
endef

# Cell counts by unit, and the cell rules on the netlist: $(1) top, $(2) folder.
define count_cells
	$(PYTHON) scripts/cell_counts.py --top $(1) --netlist $(2)/units/$(1).hier.v --flat $(2)/$(1).v \
	  --liberty $(CELL_LIBS) $(MACRO_LIBS) --slvt-max 28 --out $(2)/$(1).counts.txt
endef

# EQUIVALENCE
EQUIV_FOLDER = eqcheck

.PHONY: eqcheck-lane eqcheck-lane-synth
eqcheck-lane: equivalence-lane
eqcheck-lane-synth: equivalence-lane-synth

# The job runs in the resolved build folder with its inputs one level down,
# because the checker refuses paths through a link.
EQUIV_BUDGET_S ?= 600
EQUIV_VERSION  := $(shell $(EQUIV) --version 2> /dev/null)

# Netlist of a placed DEF: $(1) DEF, $(2) Verilog.
define def_netlist
	@mkdir -p $(dir $(2))
	@NETLIST_LEFS='$(CELL_LEFS) $(MACRO_LEFS)' \
	NETLIST_DEF='$(1)' NETLIST_OUT='$(2)' $(PNR) -exit tools/def_netlist.tcl > $(2).log 2>&1 \
	  || { tail -n 20 $(2).log; exit 1; }
endef

# $(1) top, $(2) netlist, $(3) sources, $(4) clocks, $(5) stages folder,
# $(6) job folder, $(7) ports that only the netlist drives (scan outputs).
define prove_equal
	@rm -rf $(6)
	@mkdir -p $(6)/in
	@echo "equivalence of $(2) with the RTL of $(1) in $(6)"
	@$(SYNTH) ref --top $(1) $(addprefix --lib ,$(CELL_LIBS)) $(addprefix --remove-port ,$(7)) \
	  --findings $(6)/in/findings.txt -o $(6)/in/reference.v $(3) > $(6)/reference.log 2>&1 \
	  || { tail -n 20 $(6)/reference.log; exit 1; }
	@$(PYTHON) scripts/remove_ports.py --top $(1) $(addprefix --port ,$(7)) $(2) > $(6)/in/netlist.v
	@cp -r $(5) $(6)/in/stages
	@sed -e 's|@TOP@|$(1)|g' \
	    -e "s|@LIBS@|$(foreach lib,$(CELL_LIBS),'$(lib)',)|; s|,]|]|" \
	    -e "s|@CLOCKS@|$(foreach clock,$(4),'$(clock)',)|; s|,]|]|" \
	    -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|; s|@THREADS@|$(TOOL_THREADS)|' \
	    tools/equivalence.yaml > $(6)/job.yaml
	@cd $$(realpath $(6)) && start=$$(date +%s.%N); status=0; \
	$(EQUIV) --config job.yaml > equivalence.log 2>&1 || status=$$?; \
	echo "$$(date +%s.%N) $$start $$status" | awk '{printf "equivalence exit %d after %.1f s\n", $$3, $$1 - $$2}' | tee result.txt; \
	{ grep -m1 'Verdict:' equivalence.log || true; } | sed 's/.*Verdict: //' | tee -a result.txt; \
	exit $$status
endef

# VERSIONS
.PHONY: tool-versions
tool-versions:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV) $(SIGNOFF) verilator yosys openroad klayout; do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done
	@$(SYNTH) --version
	@$(PNR) -version | tail -n 1
	@$(SIM) --version
	@$(EQUIV) --version

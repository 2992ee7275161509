# Tool commands for the project's Makefile: synthesis, place and route, equivalence

SYNTH_TOOL := gatesyn
PNR_EXE := $(shell command -v laypnr)
EQUIV_TOOL := eqcheck

export OPENROAD_EXE := $(PNR_EXE)

# Clock tree bound
# laypnr's tree builder spends skew on data paths unless bounded, and keeps
# part of -max_skew in reserve for routing (CTS-0911), so the bound is set
# below the 150 ps target and no useful skew is allowed.
export CTS_SKEW_ARGS := -max_skew 0.05 -useful_skew 0

# Hold on the routed wires
# The routed hook (flow/post_detail_route.tcl) ends with the router's own
# repair of the routed design, which extracts and routes each round again.
# The flow reads it from its copy beside the flow's other scripts.
FLOW_TOOL_FILES := tools/routed_repair.tcl
export ROUTED_REPAIR_TCL := $(call kept,tools/routed_repair.tcl)

# Synthesis
# Redone when the RTL, the constraints, the script or the parameters change
SYNTH_STAMP := $(SYNTH_DIR)/inputs.sha256

$(SYNTH_STAMP): FORCE
	$(call content_stamp,$@,sha256sum $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl && echo 'parameters $(SYNTH_PARAMETERS)')

$(NETLIST): $(SYNTH_STAMP)
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	DESIGN_NAME=$(DESIGN) SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(NUM_CORES) \
	SYNTH_LIBS="$(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS)" \
	SYNTH_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS)" \
	RTL_FILES="$(RTL_FILES)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SDC_FILE=$(FUNC_SDC) SDC_HELPER_DIR=$(SIGNOFF_HOME) \
	$(SYNTH_TOOL) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(Warning|Note): \[(FLOW-04[0-6]|OUT-012)\]' $(SYNTH_DIR)/synth.log || true

# Constraints that match nothing
# The timer warns and goes on, so the stage logs are searched. Only grep's
# "no match" passes: a missing log fails too.
UNMATCHED_PATTERN := \[WARNING STA-[0-9]+\] .*(not found|does nothing)

define check_unmatched_constraints
	grep -E '$(UNMATCHED_PATTERN)' $(LOGS)/1_synth.log $(LOGS)/2_*.log $(LOGS)/3_*.log; test $$? -eq 1
endef

# Equivalence of the placed netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level down. Scan outputs
# are off both sides and scan_en is held low.
EQUIV_DIR = $(realpath $(BUILD_DIR))/equiv
comma := ,
EQUIV_LIBS = $(subst ' ','$(comma) ',$(foreach lib,$(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS),'$(lib)'))

define run_equivalence
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/ref $(EQUIV_DIR)/net
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/stages
	$(SYNTH_TOOL) ref --top $(DESIGN) --lib $(STDCELL_SLOW_LIB) $(foreach lib,$(MACRO_SLOW_LIBS),--lib $(lib)) \
	  --remove-port scan_out -o $(EQUIV_DIR)/ref/ref.v --findings $(EQUIV_DIR)/ref/findings.txt \
	  $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	cp $(1) $(EQUIV_DIR)/net/net.v
	sed -e "s|@LIBS@|$(EQUIV_LIBS)|" -e 's|@DESIGN@|$(DESIGN)|' -e 's|@THREADS@|$(NUM_CORES)|' \
	  tools/equiv.yaml.in > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  tail -5 equiv.log; test $$status -eq 0
endef

# Equivalence of a routed netlist with an earlier netlist of the same build:
# $(call run_copies_equivalence,NETLIST,EARLIER_NETLIST,WORK)
# The earlier netlist is proved against the RTL by run_equivalence or
# run_eco_equivalence; this proof adds the clock tree, the clock gates'
# copies by region and the repairs, register by register.
define run_copies_equivalence
	rm -rf $(3) && mkdir -p $(3)/gold $(3)/net
	cp $(2) $(3)/gold/gold.v
	cp $(1) $(3)/net/net.v
	sed -e "s|@LIBS@|$(EQUIV_LIBS)|" -e 's|@DESIGN@|$(DESIGN)|' -e 's|@THREADS@|$(NUM_CORES)|' \
	  tools/equiv_copies.yaml.in > $(3)/job.yaml
	cd $(3) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  tail -3 equiv.log; test $$status -eq 0
endef

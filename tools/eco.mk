# Tool commands of the ECO stages

export ECO_NETLIST_TCL := $(abspath tools/eco_netlist.tcl)
export ECO_REPAIR_TCL := $(abspath tools/eco_repair.tcl)
export METAL_ROUTE_TCL := $(abspath tools/metal_route.tcl)

# Synthesis of an ECO's sources: $(call synthesize_eco,SOURCES,SYNTH_FOLDER)
# The same script and settings as the base. The RTL and constraint paths of
# the patched design.json count from the copied sources.
define synthesize_eco
	rm -rf $(2)/stages
	mkdir -p $(2)
	cd $(1) && DESIGN_NAME=$(DESIGN) SYNTH_DIR=$(abspath $(2)) SYNTH_THREADS=$(NUM_CORES) \
	  SYNTH_LIBS="$(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS)" \
	  SYNTH_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS)" \
	  RTL_FILES="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')" \
	  SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SDC_FILE=$(FUNC_SDC) SDC_HELPER_DIR=$(SIGNOFF_HOME) \
	  $(SYNTH_TOOL) --run-record $(abspath $(2))/run.json $(abspath tools/synth.tcl) > $(abspath $(2))/synth.log 2>&1 \
	  || { tail -40 $(abspath $(2))/synth.log; exit 1; }
	grep -E '^(Warning|Note): \[(FLOW-04[0-6]|OUT-012)\]' $(2)/synth.log || true
endef

# Equivalence of an ECO netlist with its RTL: $(call run_eco_equivalence,NETLIST,SOURCES,SYNTH_FOLDER,WORK)
# As run_equivalence in tools/flow.mk, with the reference, the hints and the
# work folder of the ECO.
define run_eco_equivalence
	rm -rf $(4) && mkdir -p $(4)/ref $(4)/net
	cp -r $(3)/stages $(4)/stages
	cd $(2) && $(SYNTH_TOOL) ref --top $(DESIGN) --lib $(STDCELL_SLOW_LIB) $(foreach lib,$(MACRO_SLOW_LIBS),--lib $(lib)) \
	  --remove-port scan_out -o $(4)/ref/ref.v --findings $(4)/ref/findings.txt \
	  $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  > $(4)/ref.log 2>&1 || { tail -20 $(4)/ref.log; exit 1; }
	cp $(1) $(4)/net/net.v
	sed -e "s|@LIBS@|$(EQUIV_LIBS)|" -e 's|@DESIGN@|$(DESIGN)|' -e 's|@THREADS@|$(NUM_CORES)|' \
	  tools/equiv.yaml.in > $(4)/job.yaml
	cd $(4) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  tail -5 equiv.log; test $$status -eq 0
endef

# Metal-only netlist against the stage's: $(call run_metal_equivalence,NETLIST,STAGE_NETLIST,WORK)
# As run_copies_equivalence, but the spare clock gates have no partner in
# the stage's netlist (exit 2, registers without partner), so every library
# clock gate is taken as the enable of its flops. The checker pairs the
# spare flops with the stage's registers by their logic and lists them.
# Both netlists come without the unused spare flops (flow/write_netlist.tcl),
# which pair with nothing under the gates taken as enables.
define run_metal_equivalence
	rm -rf $(3) && mkdir -p $(3)/gold $(3)/net
	cp $(2) $(3)/gold/gold.v
	cp $(1) $(3)/net/net.v
	sed -e "s|@LIBS@|$(EQUIV_LIBS)|" -e 's|@DESIGN@|$(DESIGN)|' -e 's|@THREADS@|$(NUM_CORES)|' \
	  tools/equiv_copies.yaml.in > $(3)/job.yaml
	echo 'clock_gates: as_enables' >> $(3)/job.yaml
	cd $(3) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  tail -3 equiv.log; test $$status -eq 0
	$(PYTHON) -c 'import json, sys; [print("renamed", *pair) for pair in json.load(open(sys.argv[1]))["registers"]["renamed"]]' \
	  $(3)/eqcheck_report.json
endef

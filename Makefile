# Balkhash-CE build: synthesis, layout and checks

DESIGN := balkhash_ce
BUILD_DIR ?= build
NUM_CORES ?= 4
PYTHON ?= python3

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
SIGNOFF_HOME ?= /opt/signoff

SYNTH_PARAMETERS ?=
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/$(DESIGN).func.sdc

# Kit views
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STDCELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS := $(foreach m,$(SRAM_MACROS),$(SRAM_KIT)/lef/$(m).lef)
STDCELL_SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_SLOW_LIBS := $(foreach m,$(SRAM_MACROS),$(SRAM_KIT)/lib/$(m)_slow_1p08V_125C.lib)

# Build folders
SYNTH_DIR := $(BUILD_DIR)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
FLOW_WORK := $(abspath $(BUILD_DIR)/flow)
RESULTS := $(FLOW_WORK)/results
LOGS := $(FLOW_WORK)/logs
REPORTS := $(FLOW_WORK)/reports
PICTURE ?= doc/images/$(DESIGN)_placed.png

include tools/flow.mk

.DEFAULT_GOAL := place

# Layout flow
# The synthesized netlist enters the stock flow as its first stage result, so
# the flow's own synthesis rules are marked up to date (-o).
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) \
	RESULTS_DIR=$(RESULTS) LOG_DIR=$(LOGS) REPORTS_DIR=$(REPORTS) OBJECTS_DIR=$(FLOW_WORK)/objects \
	NUM_CORES=$(NUM_CORES) SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

FLOW_INPUTS := $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(FLOW_WORK)/outline.mk

.PHONY: synth place ci-flow picture clean

synth: $(NETLIST) $(FLOW_WORK)/outline.mk

$(FLOW_WORK)/outline.mk: $(NETLIST) flow/outline.py
	mkdir -p $(FLOW_WORK)
	$(PYTHON) flow/outline.py --netlist $(NETLIST) --liberty $(STDCELL_SLOW_LIB) \
	  --macro-lef $(MACRO_LEFS) --output $@ | tee $(SYNTH_DIR)/outline.txt

$(RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(RESULTS)
	cp $< $@

$(RESULTS)/1_2_yosys.sdc: flow/flow.sdc
	mkdir -p $(RESULTS)
	cp $< $@

# A stock flow target by name, such as make flow-2_1_floorplan
flow-%: $(FLOW_INPUTS)
	$(ORFS) $*

place: $(FLOW_INPUTS)
	$(ORFS) place
	$(MAKE) --no-print-directory $(RESULTS)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --def $(RESULTS)/3_place.def --config flow/config.mk \
	  --lef $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS) --outline $(FLOW_WORK)/outline.mk

%.def: %.odb
	STAGE_ODB=$< STAGE_DEF=$@ $(PNR_EXE) -exit -no_init flow/write_def.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

# CI: the flow through global placement, then its checks
ci-flow: $(FLOW_INPUTS)
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	$(check_unmatched_constraints)
	CHECK_LIBS="$(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS)" CHECK_ODB=$(RESULTS)/3_3_place_gp.odb \
	  CHECK_SDC=$(RESULTS)/2_floorplan.sdc CHECK_REPORT=$(REPORTS)/unconstrained.rpt $(PNR_EXE) -exit -no_init flow/ci_checks.tcl \
	  > $(LOGS)/ci_checks.log 2>&1; status=$$?; grep -E '^(FAIL|PASS)|failures$$' $(LOGS)/ci_checks.log; test $$status -eq 0
	$(MAKE) --no-print-directory $(RESULTS)/3_3_place_gp.def $(RESULTS)/3_3_place_gp.equiv.v
	$(call run_equivalence,$(RESULTS)/3_3_place_gp.equiv.v)
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/3_3_place_gp.def
	$(PYTHON) scripts/check_floorplan.py --global-placement --def $(RESULTS)/3_3_place_gp.def --config flow/config.mk \
	  --lef $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS) --outline $(FLOW_WORK)/outline.mk

$(RESULTS)/3_3_place_gp.equiv.v: $(RESULTS)/3_3_place_gp.odb
	STAGE_ODB=$< STAGE_NETLIST=$@ $(PNR_EXE) -exit -no_init flow/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

picture: $(RESULTS)/3_place.def
	mkdir -p $(dir $(PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS)" \
	  PICTURE_DEF=$< PICTURE=$(PICTURE) openroad -exit -no_splash flow/picture.tcl

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_WORK) $(BUILD_DIR)/equiv

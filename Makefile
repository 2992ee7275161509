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
LAYOUT_LEFS := $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS)

# Corners: standard cells and SRAMs, and the parasitics that sign-off extracts
LIBS_slow := $(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS)
LIBS_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach m,$(SRAM_MACROS),$(SRAM_KIT)/lib/$(m)_typ_1p20V_25C.lib)
LIBS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach m,$(SRAM_MACROS),$(SRAM_KIT)/lib/$(m)_fast_1p32V_m55C.lib)
SIGNOFF_DIR := $(BUILD_DIR)/signoff/$(DESIGN)
SPEF_slow := $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef
SPEF_typ := $(SIGNOFF_DIR)/parasitics/typ_1p20V_25C.spef
SPEF_fast := $(SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef

# Build folders
SYNTH_DIR := $(BUILD_DIR)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
FLOW_WORK := $(abspath $(BUILD_DIR)/flow)
RESULTS := $(FLOW_WORK)/results
LOGS := $(FLOW_WORK)/logs
REPORTS := $(FLOW_WORK)/reports
PICTURES := $(BUILD_DIR)/pictures
PICTURE ?= $(PICTURES)/$(DESIGN)_placed.png

include scripts/content.mk
include tools/flow.mk
include scripts/checks.mk
include scripts/reports.mk
include formal/formal.mk
include eco/eco.mk
include eco/layout/layout.mk
include tools/spares.mk

.DEFAULT_GOAL := place

# Layout flow
# The synthesized netlist enters the stock flow as its first stage result, so
# the flow's own synthesis rules are marked up to date (-o). The flow reads
# its settings, scripts and constraints from their copies under
# $(INPUTS_DIR), so that its own rules judge them by content.
# The stock GDS merge also depends on a phony check of the layout viewer,
# which would merge again on every call, so that check is marked up to date
# too. A missing viewer still fails the merge itself. The calls start with
# + so that make -n asks the stock flow which of its stages it would run.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(INPUTS_DIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	RESULTS_DIR=$(RESULTS) LOG_DIR=$(LOGS) REPORTS_DIR=$(REPORTS) OBJECTS_DIR=$(FLOW_WORK)/objects \
	NUM_CORES=$(NUM_CORES) SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc -o check-klayout

FLOW_FILES := flow/config.mk flow/flow.sdc $(wildcard flow/*.tcl constraints/*.sdc) $(FLOW_TOOL_FILES)
FLOW_INPUTS := $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(FLOW_WORK)/outline.mk $(call kept,$(FLOW_FILES))

.PHONY: synth place cts route final views clock-report check-final signoff ci ci-flow picture layout-picture spare-picture clean

synth: $(NETLIST) $(FLOW_WORK)/outline.mk

# The outline and the flow's copies of the netlist and constraints are
# rewritten only when they differ, so that a synthesis run that gives the
# same netlist redoes no layout stage.
$(FLOW_WORK)/outline.mk: $(NETLIST) $(call kept,flow/outline.py)
	mkdir -p $(FLOW_WORK)
	$(PYTHON) flow/outline.py --netlist $(NETLIST) --liberty $(STDCELL_SLOW_LIB) \
	  --macro-lef $(MACRO_LEFS) --output $@.part | tee $(SYNTH_DIR)/outline.txt
	$(call keep_result,$@.part,$@)

$(RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(RESULTS)
	cp $< $@.part
	$(call keep_result,$@.part,$@)

$(RESULTS)/1_2_yosys.sdc: $(call kept,flow/flow.sdc)
	mkdir -p $(RESULTS)
	cp $< $@.part
	$(call keep_result,$@.part,$@)

# A stock flow target by name, such as make flow-2_1_floorplan
flow-%: $(FLOW_INPUTS)
	+$(ORFS) $*

place: $(FLOW_INPUTS)
	+$(ORFS) place
	$(MAKE) --no-print-directory $(RESULTS)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --def $(RESULTS)/3_place.def --config flow/config.mk \
	  --lef $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS) --outline $(FLOW_WORK)/outline.mk

%.def: %.odb
	STAGE_ODB=$< STAGE_DEF=$@ $(PNR_EXE) -exit -no_init flow/write_def.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

# CI: the flow through global placement, then its checks
ci-flow: $(FLOW_INPUTS)
	+$(ORFS) $(RESULTS)/3_3_place_gp.odb
	$(check_unmatched_constraints)
	CHECK_LIBS="$(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS)" CHECK_ODB=$(RESULTS)/3_3_place_gp.odb \
	  CHECK_SDC=$(RESULTS)/2_floorplan.sdc CHECK_REPORT=$(REPORTS)/unconstrained.rpt $(PNR_EXE) -exit -no_init flow/ci_checks.tcl \
	  > $(LOGS)/ci_checks.log 2>&1; status=$$?; grep -E '^(FAIL|PASS)|failures$$' $(LOGS)/ci_checks.log; test $$status -eq 0
	$(MAKE) --no-print-directory check-spare-missing
	$(MAKE) --no-print-directory $(RESULTS)/3_3_place_gp.def $(RESULTS)/3_3_place_gp.equiv.v
	$(call run_equivalence,$(RESULTS)/3_3_place_gp.equiv.v)
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/3_3_place_gp.def
	$(PYTHON) scripts/check_floorplan.py --global-placement --def $(RESULTS)/3_3_place_gp.def --config flow/config.mk \
	  --lef $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS) --outline $(FLOW_WORK)/outline.mk
	$(MAKE) --no-print-directory check-power-sources

# The spare check must fail on a placed database with one spare gate gone.
# Only its own error passes: a crash or a missing database fails.
.PHONY: check-spare-missing
check-spare-missing: $(RESULTS)/3_3_place_gp.odb
	CHECK_ODB=$< CHECK_SCRIPT=flow/spare_check.tcl $(PNR_EXE) -exit -no_init scripts/spare_check_missing.tcl \
	  > $(BUILD_DIR)/spare_check_missing.log 2>&1; test $$? -ne 0
	grep -E '^(spare_check_missing|Error: spare_check)|spare_check: spares' $(BUILD_DIR)/spare_check_missing.log
	grep -q 'spare_check: spares .* where the record has' $(BUILD_DIR)/spare_check_missing.log

$(RESULTS)/%.equiv.v: $(RESULTS)/%.odb
	STAGE_ODB=$< STAGE_NETLIST=$@ $(PNR_EXE) -exit -no_init flow/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

# The routed netlist against the RTL, as the ECO stages prove theirs, in two
# proofs: the placed netlist against the RTL, with registers free, and the
# routed netlist against the placed one, register by register, where the
# clock gates' copies by region are taken to power up with their gate.
.PHONY: final-equiv
final-equiv: $(RESULTS)/6_final.equiv.v $(RESULTS)/3_3_place_gp.equiv.v
	$(call run_equivalence,$(RESULTS)/3_3_place_gp.equiv.v)
	$(call run_copies_equivalence,$(RESULTS)/6_final.equiv.v,$(RESULTS)/3_3_place_gp.equiv.v,$(realpath $(BUILD_DIR))/equiv_final)

# Back end
# The stock stages after placement: clock tree, routes, fill cells, the
# final DEF, netlist and SPEF, and the GDS that KLayout merges.
FINAL_DEF := $(RESULTS)/6_final.def
FINAL_GDS := $(RESULTS)/6_final.gds

cts route: $(FLOW_INPUTS)
	+$(ORFS) $@

final: $(FLOW_INPUTS)
	+$(ORFS) finish

# The routed database that the ECO stages start from
$(RESULTS)/6_final.odb: $(FLOW_INPUTS)
	+$(ORFS) finish

include flow/views.mk

# Own checks on the final layout
# The clock report reads sign-off's parasitics, once for each mode and corner.
CLOCK_SESSIONS := func_slow func_typ func_fast shift_slow shift_typ shift_fast

clock-report:
	@status=0; rm -f $(REPORTS)/clock_*.txt; \
	for session in $(CLOCK_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  case $$corner in \
	    slow) libs="$(LIBS_slow)"; spef=$(SPEF_slow);; \
	    typ) libs="$(LIBS_typ)"; spef=$(SPEF_typ);; \
	    fast) libs="$(LIBS_fast)"; spef=$(SPEF_fast);; \
	  esac; \
	  CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_LEFS="$(LAYOUT_LEFS)" CLOCK_LIBS="$$libs" \
	    CLOCK_DEF=$(FINAL_DEF) CLOCK_SPEF=$$spef CLOCK_SDC=constraints/$(DESIGN).$$mode.sdc \
	    CLOCK_REPORT=$(REPORTS)/clock_$$session.txt \
	    $(PNR_EXE) -exit -no_init scripts/clock_report.tcl > $(LOGS)/clock_$$session.log 2>&1 || status=1; \
	  test -s $(REPORTS)/clock_$$session.txt || { echo "clock-report: $$session wrote nothing"; tail -5 $(LOGS)/clock_$$session.log; }; \
	done; \
	cat $(REPORTS)/clock_*.txt > $(REPORTS)/clock_report.txt; \
	grep -E '^(FAIL|leaves)|skew' $(REPORTS)/clock_report.txt; \
	exit $$status

check-final:
	$(MAKE) --no-print-directory check-power-sources POWER_DEF=$(FINAL_DEF)
	$(PYTHON) scripts/check_topmetal2.py --gds $(FINAL_GDS) --top $(DESIGN)
	$(PYTHON) scripts/check_floorplan.py --def $(FINAL_DEF) --config flow/config.mk \
	  --lef $(LAYOUT_LEFS) --outline $(FLOW_WORK)/outline.mk

# Sign-off
# Every stage is rebuilt where its inputs changed. The ECO stages take a
# minute each, so both revisions are laid before the sign-off runs, which
# then go two at a time, one for each configuration, and all the own checks
# run even when one fails. The sign-off reports go beside the layout they
# judge (SIGNOFF_ARGS=--record for a recorded run).
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 7
SIGNOFF_CONFIGS := base eco_b eco_ab eco_a eco_ab_metal

# A whole sign-off run holds up to 11 GB, and four side by side ran out of
# the machine's 47 GB, so two go at a time.
SIGNOFF_PARALLEL ?= 2

signoff: final
	status=0; \
	$(MAKE) --no-print-directory eco-layout-b eco-layout-ab eco-layout-metal $(ECO_DIR)/b/design.json $(ECO_DIR)/ab/design.json \
	  || status=1; \
	$(MAKE) --no-print-directory eco-metal-spare-use || status=1; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_PARALLEL) $(addprefix signoff-run-,$(SIGNOFF_CONFIGS)) || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory check-final || status=1; \
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory reset-xcheck || status=1; \
	$(MAKE) --no-print-directory final-equiv || status=1; \
	$(MAKE) --no-print-directory power-groups || status=1; \
	$(MAKE) --no-print-directory power-table || status=1; \
	$(MAKE) --no-print-directory idle-check || status=1; \
	$(MAKE) --no-print-directory clock-gate-spans || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory eco-compare-report || status=1; \
	$(MAKE) --no-print-directory scan-en-window || status=1; \
	$(MAKE) --no-print-directory release-views || status=1; \
	exit $$status

# One sign-off run for each configuration
# The base and the two revisions each get the whole run. ECO (a)'s layout is
# judged twice: against the base (balkhash_ce_eco) and against ECO (b)'s
# database, which counts ECO (a)'s own cells (balkhash_ce_eco_a).
SIGNOFF_CONFIG_base := signoff/$(DESIGN).toml
SIGNOFF_CONFIG_eco_b := signoff/$(DESIGN)_eco_b.toml
SIGNOFF_CONFIG_eco_ab := signoff/$(DESIGN)_eco.toml
SIGNOFF_CONFIG_eco_a := signoff/$(DESIGN)_eco_a.toml
SIGNOFF_CONFIG_eco_ab_metal := signoff/$(DESIGN)_eco_ab_metal.toml
SIGNOFF_OUT_base := $(SIGNOFF_DIR)
SIGNOFF_OUT_eco_b := $(BUILD_DIR)/eco_b/signoff/$(DESIGN)
SIGNOFF_OUT_eco_ab := $(BUILD_DIR)/eco_ab/signoff/$(DESIGN)
SIGNOFF_OUT_eco_a := $(BUILD_DIR)/eco_ab/signoff/$(DESIGN)_eco_a
SIGNOFF_OUT_eco_ab_metal := $(BUILD_DIR)/eco_ab_metal/signoff/$(DESIGN)

.PHONY: $(addprefix signoff-run-,$(SIGNOFF_CONFIGS)) release-bars

$(addprefix signoff-run-,$(SIGNOFF_CONFIGS)): signoff-run-%:
	signoff run $(SIGNOFF_CONFIG_$*) -D build=$(BUILD_DIR) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT_$*) $(SIGNOFF_ARGS) \
	  > $(BUILD_DIR)/signoff_$*.log 2>&1; status=$$?; tail -4 $(BUILD_DIR)/signoff_$*.log; exit $$status

# The release bars on every configuration, after make signoff
RELEASE_BARS_DIR := $(BUILD_DIR)/release_bars

release-bars:
	mkdir -p $(RELEASE_BARS_DIR)
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_PARALLEL) $(addprefix release-bars-,$(SIGNOFF_CONFIGS))

release-bars-%:
	signoff run $(SIGNOFF_CONFIG_$*) -D build=$(BUILD_DIR) -j $(SIGNOFF_JOBS) --release --out $(RELEASE_BARS_DIR)/$* \
	  > $(RELEASE_BARS_DIR)/$*.log 2>&1; status=$$?; tail -4 $(RELEASE_BARS_DIR)/$*.log; exit $$status

# Own checks of the ECO revisions
# Each ECO stage starts from the routed database before it: ECO (b) from the
# base, ECO (a) from ECO (b).
ECO_REVISIONS := b ab ab_metal
ECO_START_b := $(BUILD_DIR)/flow/results
ECO_START_ab := $(BUILD_DIR)/eco_b/flow/results
ECO_START_ab_metal := $(BUILD_DIR)/eco_b/flow/results
ECO_MACROS := $(SRAM_MACROS)

.PHONY: eco-checks $(addprefix eco-checks-,$(ECO_REVISIONS)) check-eco-frozen eco-compare-report release-views

eco-checks:
	status=0; \
	for revision in $(ECO_REVISIONS); do \
	  $(MAKE) --no-print-directory eco-checks-$$revision || status=1; \
	done; \
	exit $$status

# The metal-only revision has the sources of both ECOs and no synthesis of
# its own, so its reset check runs on its routed netlist.
ECO_LAYOUT_b := eco-layout-b
ECO_LAYOUT_ab := eco-layout-ab
ECO_LAYOUT_ab_metal := eco-layout-metal
ECO_SET_b := b
ECO_SET_ab := ab
ECO_SET_ab_metal := ab
ECO_RESET_NETLIST_b := $(BUILD_DIR)/eco_b/synth/$(DESIGN).v
ECO_RESET_NETLIST_ab := $(BUILD_DIR)/eco_ab/synth/$(DESIGN).v
ECO_RESET_NETLIST_ab_metal := $(BUILD_DIR)/eco_ab_metal/flow/results/6_final.v

$(addprefix eco-checks-,$(ECO_REVISIONS)): eco-checks-%:
	$(MAKE) --no-print-directory $(ECO_LAYOUT_$*) $(ECO_DIR)/$(ECO_SET_$*)/design.json
	status=0; rev=eco_$*; \
	$(MAKE) --no-print-directory clock-report CLOCK_LEAF_LIMIT=8 FINAL_DEF=$(BUILD_DIR)/$$rev/flow/results/6_final.def \
	  SIGNOFF_DIR=$(BUILD_DIR)/$$rev/signoff/$(DESIGN) REPORTS=$(abspath $(BUILD_DIR))/$$rev/flow/reports \
	  LOGS=$(abspath $(BUILD_DIR))/$$rev/flow/logs || status=1; \
	$(MAKE) --no-print-directory check-eco-skew ECO_REPORT=$(BUILD_DIR)/$$rev/flow/reports/clock_report.txt || status=1; \
	$(MAKE) --no-print-directory check-eco-frozen ECO_START=$(ECO_START_$*) ECO_DEF=$(BUILD_DIR)/$$rev/flow/results/6_final.def || status=1; \
	$(MAKE) --no-print-directory idle-check IDLE_NETLIST=$(BUILD_DIR)/$$rev/flow/results/6_final.v \
	  FINAL_DEF=$(BUILD_DIR)/$$rev/flow/results/6_final.def SIGNOFF_DIR=$(BUILD_DIR)/$$rev/signoff/$(DESIGN) \
	  MEASURE_DIR=$(BUILD_DIR)/$$rev/measure || status=1; \
	$(MAKE) --no-print-directory power-table FINAL_DEF=$(BUILD_DIR)/$$rev/flow/results/6_final.def \
	  SIGNOFF_DIR=$(BUILD_DIR)/$$rev/signoff/$(DESIGN) MEASURE_DIR=$(BUILD_DIR)/$$rev/measure || status=1; \
	$(MAKE) --no-print-directory reset-xcheck CHECKS_DIR=$(BUILD_DIR)/$$rev/checks \
	  RTL_FILES="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/$(ECO_SET_$*)/design.json"))["files"]))')" \
	  RESET_NETLIST=$(ECO_RESET_NETLIST_$*) || status=1; \
	exit $$status

# Macros and supply nets as they were before the ECO
check-eco-frozen:
	$(PYTHON) scripts/check_eco_frozen.py --start $(ECO_START)/6_final.def --eco $(ECO_DEF) --macro $(ECO_MACROS)

# The ECO's register skew, no worse than the base's at any corner and mode.
# Only awk's own exit passes: a report without skew lines fails.
check-eco-skew:
	awk 'FNR == 1 {file++} /core_clk registers .* skew/ {match($$0, /skew [0-9.]+/); key = $$1 " " $$2; \
	  value = substr($$0, RSTART + 5, RLENGTH - 5); if (file == 1) base[key] = value; else if (key in base) { \
	  seen++; printf "%s core_clk skew base %s ns, ECO %s ns\n", key, base[key], value; if (value > base[key] + 0.0005) worse++ } } \
	  END {exit (seen == 0 || worse > 0)}' $(REPORTS)/clock_report.txt $(ECO_REPORT)

# The compare-and-zero stage with ECO (a)'s floor compare in, func mode at
# the slow corner on the revision's sign-off parasitics
eco-compare-report:
	status=0; \
	$(MAKE) --no-print-directory eco-report ECO_REPORT_STAGE=after FINAL_DEF=$(BUILD_DIR)/eco_ab/flow/results/6_final.def \
	  SPEF_slow=$(SIGNOFF_OUT_eco_ab)/parasitics/slow_1p08V_125C.spef MEASURE_DIR=$(BUILD_DIR)/eco_ab/measure || status=1; \
	MEASURE_FLOOR_CELLS="$$(awk '$$1 == "used" && $$3 ~ /^power_floor_/ {print $$4}' $(METAL_REPORTS)/6_0_metal.rpt)" \
	  $(MAKE) --no-print-directory eco-report ECO_REPORT_STAGE=after FINAL_DEF=$(METAL_RESULTS)/6_final.def \
	  SPEF_slow=$(SIGNOFF_OUT_eco_ab_metal)/parasitics/slow_1p08V_125C.spef MEASURE_DIR=$(BUILD_DIR)/eco_ab_metal/measure \
	  || status=1; \
	exit $$status

# The scan_en window that test is given holds for every delivered revision,
# so scan-en-report runs on each with its own sign-off parasitics, and the
# window is the worst of them. A revision without its figures fails.
SCAN_EN_REVISIONS := base eco_b eco_ab eco_ab_metal
SCAN_EN_DEF_base := $(FINAL_DEF)
SCAN_EN_DEF_eco_b := $(BUILD_DIR)/eco_b/flow/results/6_final.def
SCAN_EN_DEF_eco_ab := $(BUILD_DIR)/eco_ab/flow/results/6_final.def
SCAN_EN_DEF_eco_ab_metal := $(METAL_RESULTS)/6_final.def
SCAN_EN_DIR_base := $(BUILD_DIR)/measure
SCAN_EN_DIR_eco_b := $(BUILD_DIR)/eco_b/measure
SCAN_EN_DIR_eco_ab := $(BUILD_DIR)/eco_ab/measure
SCAN_EN_DIR_eco_ab_metal := $(BUILD_DIR)/eco_ab_metal/measure

.PHONY: scan-en-window

scan-en-window:
	status=0; \
	$(foreach revision,$(SCAN_EN_REVISIONS),rm -f $(SCAN_EN_DIR_$(revision))/scan_en_slow.txt $(SCAN_EN_DIR_$(revision))/scan_en_fast.txt; \
	  $(MAKE) --no-print-directory scan-en-report FINAL_DEF=$(SCAN_EN_DEF_$(revision)) MEASURE_DIR=$(SCAN_EN_DIR_$(revision)) \
	    SPEF_slow=$(SIGNOFF_OUT_$(revision))/parasitics/slow_1p08V_125C.spef \
	    SPEF_fast=$(SIGNOFF_OUT_$(revision))/parasitics/fast_1p32V_m40C.spef || status=1;) \
	$(PYTHON) scripts/scan_en_window.py --output $(BUILD_DIR)/measure/scan_en_window.txt \
	  $(foreach revision,$(SCAN_EN_REVISIONS),$(revision)=$(SCAN_EN_DIR_$(revision))) || status=1; \
	exit $$status

# Hand-off views of every revision, and the stack trial on each
RELEASE_RUN ?=
release-views:
	status=0; \
	for revision in base eco_b eco_ab eco_ab_metal; do \
	  $(MAKE) --no-print-directory views REVISION=$$revision REVISION_RUN=$(RELEASE_RUN) || status=1; \
	  $(MAKE) --no-print-directory stack-trial REVISION=$$revision || status=1; \
	done; \
	exit $$status

# Pictures
# They are drawn into the build folder, and make doc-images alone copies them
# into doc/images, so that no build or sign-off run writes into the checkout.
# The rendered layout is about 1 MB, and 32 colors bring it under 200 kB.
DOC_IMAGES := $(DESIGN).png $(DESIGN)_spares.png

layout-picture: $(FINAL_DEF)
	mkdir -p $(PICTURES)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_DEF=$< PICTURE=$(REPORTS)/final_picture.png \
	  openroad -exit -no_splash flow/final_picture.tcl
	convert $(REPORTS)/final_picture.png -colors 32 -define png:compression-level=9 PNG8:$(PICTURES)/$(DESIGN).png

# The spare groups on the routed base, by place, with the spare clock gates
spare-picture: $(FINAL_DEF)
	mkdir -p $(PICTURES)
	$(PYTHON) scripts/spare_picture.py --def $< --lef $(MACRO_LEFS) --groups $(RESULTS)/spares.txt \
	  --output $(REPORTS)/spare_picture.svg
	convert $(REPORTS)/spare_picture.svg -colors 32 -define png:compression-level=9 PNG8:$(PICTURES)/$(DESIGN)_spares.png

picture: $(RESULTS)/3_place.def
	mkdir -p $(dir $(PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(LAYOUT_LEFS)" \
	  PICTURE_DEF=$< PICTURE=$(PICTURE) openroad -exit -no_splash flow/picture.tcl

.PHONY: doc-images
doc-images: layout-picture spare-picture
	for image in $(DOC_IMAGES); do \
	  cmp -s $(PICTURES)/$$image doc/images/$$image || cp $(PICTURES)/$$image doc/images/$$image || exit 1; \
	done
	git status --short doc/images

# Stages by content on a built checkout (make final and make eco-layout-b
# first): new dates on every checkout file and a changed picture must leave
# every stage as it is.
.PHONY: check-content
check-content:
	scripts/check_content.sh $(BUILD_DIR)/content_check doc/images/$(DESIGN).png NUM_CORES=$(NUM_CORES)

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_WORK) $(BUILD_DIR)/equiv $(BUILD_DIR)/equiv_final

# CI: the sign-off checks that need only the sources (lock, design, bench,
# coverage and mutants), the smoke runs, then the flow through global
# placement with its own checks
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_CORES ?= 8

ci:
	for config in $(foreach config,$(SIGNOFF_CONFIGS),$(SIGNOFF_CONFIG_$(config))); do signoff validate $$config || exit 1; done
	signoff run signoff/$(DESIGN).toml --only $(SIGNOFF_CI_CHECKS) -j $(SIGNOFF_CORES)
	BUILD_DIR=$(BUILD_DIR)/smoke tests/unit/top/run.sh
	$(MAKE) --no-print-directory ci-flow

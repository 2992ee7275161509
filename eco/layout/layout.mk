# Physical ECO stages on the routed database
# eco-layout-b starts from the routed base and eco-layout-ab from the result
# of eco-layout-b. Each writes 6_final.* under the base's names in its own
# results folder.

include tools/eco.mk

# Repair aims at the flow's setup margin, which covers the gap between the
# router's extraction and sign-off's. Hold: on release 1.1's base, which
# the routed repair had left 0.05 ns clear, the quick extraction of an ECO
# round, a few percent off, put hundreds of endpoints under a margin of
# 0.03 ns, which then took 597 buffers for 8 endpoints that the ECO had
# broken, so the margin was 0 ns. On the base with the gates split by
# region, a margin of 0 ns still padded 472 endpoints that met it narrowly
# (385 buffers in ECO (b)). The base's routed repair now leaves every end
# 0.11 ns clear on the router's extraction, which the ECO round read alike,
# and the ECO repair mends only the ends under 0.1 ns, with no padding of
# those that meet it (tools/eco_repair.tcl).
ECO_SETUP_MARGIN ?= 0.3
ECO_HOLD_MARGIN ?= 0.1

# Base nets that ECO (a)'s new loads take over the fanout limit are buffered
# before placement. ECO (b)'s are left to the timing repair, which buffered
# every one on run 34; buffered first, they took ECO (b) to 310 cells.
ECO_FANOUT_BUFFERS_b := 0
ECO_FANOUT_BUFFERS_ab := 1

# Stage rules: $(call eco_stage,NAME,BASE_FLOW_FOLDER)
define eco_stage
ECO_$(1)_SOURCES := $(BUILD_DIR)/eco/$(1)/src
ECO_$(1)_SYNTH := $(BUILD_DIR)/eco_$(1)/synth
ECO_$(1)_FLOW := $(abspath $(BUILD_DIR)/eco_$(1)/flow)
ECO_$(1)_BASE := $(abspath $(2))
ECO_$(1)_RESULTS := $$(ECO_$(1)_FLOW)/results
ECO_$(1)_REPORTS := $$(ECO_$(1)_FLOW)/reports
ECO_$(1)_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$$(ECO_$(1)_FLOW) \
	RESULTS_DIR=$$(ECO_$(1)_RESULTS) LOG_DIR=$$(ECO_$(1)_FLOW)/logs REPORTS_DIR=$$(ECO_$(1)_REPORTS) \
	OBJECTS_DIR=$$(ECO_$(1)_FLOW)/objects NUM_CORES=$(NUM_CORES)

.PHONY: eco-layout-$(1) eco-layout-$(1)-equiv eco-layout-$(1)-chains

eco-layout-$(1): $$(ECO_$(1)_RESULTS)/6_final.gds $$(ECO_$(1)_REPORTS)/6_0_eco_timing.txt eco-layout-$(1)-chains eco-layout-$(1)-equiv \
  $$(ECO_$(1)_REPORTS)/clock_wires.txt

# Synthesis of the patched copy, redone when its RTL, its constraints, the
# script or the parameters change. Under make -n the copy may not be made
# yet, and the stamp then says so.
$$(ECO_$(1)_SYNTH)/inputs.sha256: $$(ECO_$(1)_SOURCES)/.patched FORCE
	$$(call content_stamp,$$@,sha256sum tools/synth.tcl && if test -f $$(ECO_$(1)_SOURCES)/.patched; then \
	  cd $$(ECO_$(1)_SOURCES) && sha256sum $(FUNC_SDC) \
	  $$$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); \
	  else echo 'no copy yet'; fi && echo 'parameters $(SYNTH_PARAMETERS)')

$$(ECO_$(1)_SYNTH)/$(DESIGN).v: $$(ECO_$(1)_SYNTH)/inputs.sha256
	$$(call synthesize_eco,$$(ECO_$(1)_SOURCES),$$(ECO_$(1)_SYNTH))

# The stage reads the base's constraints, so the patch must leave them alone.
$$(ECO_$(1)_FLOW)/outline.mk: $$(ECO_$(1)_BASE)/results/6_final.odb
	diff -r constraints $$(ECO_$(1)_SOURCES)/constraints
	mkdir -p $$(ECO_$(1)_RESULTS) $$(ECO_$(1)_REPORTS)
	cp $$(ECO_$(1)_BASE)/outline.mk $$@

$$(ECO_$(1)_RESULTS)/scan_order.txt: $$(ECO_$(1)_BASE)/results/6_final.odb $$(call kept,eco/layout/scan_order.tcl) $$(ECO_$(1)_FLOW)/outline.mk
	$$(ECO_$(1)_ORFS) run RUN_SCRIPT=$(abspath eco/layout/scan_order.tcl) RUN_LOG_NAME_STEM=6_0_scan_order \
	  ECO_BASE_ODB=$$< ECO_SCAN_ORDER=$$@ ECO_GATE_COPIES=$$(ECO_$(1)_RESULTS)/gate_copies.txt \
	  ECO_SPARES=$$(ECO_$(1)_RESULTS)/spare_cells.txt > /dev/null \
	  || { tail -30 $$(ECO_$(1)_FLOW)/logs/6_0_scan_order.log; exit 1; }

$$(ECO_$(1)_RESULTS)/6_0_target.v: $$(ECO_$(1)_SYNTH)/$(DESIGN).v $$(ECO_$(1)_RESULTS)/scan_order.txt $$(call kept,eco/layout/scan_netlist.tcl)
	$$(ECO_$(1)_ORFS) run RUN_SCRIPT=$(abspath eco/layout/scan_netlist.tcl) RUN_LOG_NAME_STEM=6_0_scan_netlist \
	  ECO_SYNTH_NETLIST=$$(abspath $$<) ECO_SCAN_ORDER=$$(ECO_$(1)_RESULTS)/scan_order.txt \
	  ECO_GATE_COPIES=$$(ECO_$(1)_RESULTS)/gate_copies.txt ECO_SPARES=$$(ECO_$(1)_RESULTS)/spare_cells.txt \
	  ECO_NEW_FLOPS=$$(ECO_$(1)_RESULTS)/new_flops.txt ECO_TARGET_NETLIST=$$@ \
	  ECO_TARGET_PLAIN_ODB=$$(ECO_$(1)_RESULTS)/6_0_target_plain.odb > /dev/null \
	  || { tail -30 $$(ECO_$(1)_FLOW)/logs/6_0_scan_netlist.log; exit 1; }

# Clock arrival by branch on the starting database, at the slow and the
# fast corner each alone, so that new registers keep off the latest branches
$$(ECO_$(1)_RESULTS)/leaf_arrivals_%.txt: $$(ECO_$(1)_BASE)/results/6_final.odb $$(ECO_$(1)_FLOW)/outline.mk \
  $$(call kept,eco/layout/leaf_arrivals.tcl flow/clock_tree.tcl flow/kit_resistance.tcl)
	$$(ECO_$(1)_ORFS) run RUN_SCRIPT=$(abspath eco/layout/leaf_arrivals.tcl) RUN_LOG_NAME_STEM=6_0_leaf_arrivals_$$* \
	  CORNERS=$$* ARRIVAL_ODB=$$< ARRIVAL_SDC=$$(ECO_$(1)_BASE)/results/6_final.sdc ARRIVAL_FILE=$$@ > /dev/null \
	  || { tail -30 $$(ECO_$(1)_FLOW)/logs/6_0_leaf_arrivals_$$*.log; exit 1; }

# Free tracks beside the starting database's long clock wires, which the
# stage's routes keep new wires off
$$(ECO_$(1)_FLOW)/clock_bands.txt: $$(ECO_$(1)_BASE)/results/6_final.odb $$(call kept,scripts/clock_bands.py)
	mkdir -p $$(ECO_$(1)_FLOW)
	$(PYTHON) scripts/clock_bands.py --def $$(ECO_$(1)_BASE)/results/6_final.def --lef $(LAYOUT_LEFS) --output $$@

$$(ECO_$(1)_RESULTS)/6_1_fill.odb: $$(ECO_$(1)_RESULTS)/6_0_target.v $$(ECO_$(1)_RESULTS)/leaf_arrivals_slow.txt \
  $$(ECO_$(1)_RESULTS)/leaf_arrivals_fast.txt $$(ECO_$(1)_FLOW)/clock_bands.txt \
  $$(call kept,eco/layout/eco.tcl eco/layout/hold_wires.tcl \
  flow/kit_resistance.tcl flow/clock_tree.tcl flow/spare_check.tcl $(ECO_NETLIST_TCL) $(ECO_REPAIR_TCL) $(METAL_ROUTE_TCL))
	$$(ECO_$(1)_ORFS) run RUN_SCRIPT=$(abspath eco/layout/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_BASE_ODB=$$(ECO_$(1)_BASE)/results/6_final.odb ECO_BASE_SDC=$$(ECO_$(1)_BASE)/results/6_final.sdc \
	  ECO_LEAF_ARRIVALS="$$(ECO_$(1)_RESULTS)/leaf_arrivals_slow.txt $$(ECO_$(1)_RESULTS)/leaf_arrivals_fast.txt" \
	  ECO_TARGET_NETLIST=$$< ECO_REPORT=$$(ECO_$(1)_REPORTS)/6_0_eco.rpt ECO_CLOCK_BANDS=$$(ECO_$(1)_FLOW)/clock_bands.txt \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_FANOUT_BUFFERS=$(ECO_FANOUT_BUFFERS_$(1)) > /dev/null \
	  || { tail -30 $$(ECO_$(1)_FLOW)/logs/6_0_eco.log; exit 1; }
	cp $$(ECO_$(1)_BASE)/results/6_final.sdc $$(ECO_$(1)_RESULTS)/6_1_fill.sdc

# The flow's own final steps: DEF, netlist, SPEF, reports and the GDS merge
$$(ECO_$(1)_RESULTS)/6_final.gds: $$(ECO_$(1)_RESULTS)/6_1_fill.odb
	$$(ECO_$(1)_ORFS) do-6_report do-gds
	cp $$(ECO_$(1)_RESULTS)/6_1_fill.sdc $$(ECO_$(1)_RESULTS)/6_final.sdc

$$(ECO_$(1)_REPORTS)/6_0_eco_timing.txt: $$(ECO_$(1)_RESULTS)/6_final.gds $$(call kept,eco/layout/timing.tcl flow/kit_resistance.tcl)
	$$(ECO_$(1)_ORFS) run RUN_SCRIPT=$(abspath eco/layout/timing.tcl) RUN_LOG_NAME_STEM=6_0_timing_base \
	  TIMING_ODB=$$(ECO_$(1)_BASE)/results/6_final.odb TIMING_SDC=$$(ECO_$(1)_BASE)/results/6_final.sdc \
	  TIMING_REPORT=$$(ECO_$(1)_REPORTS)/6_0_timing_base.txt > /dev/null \
	  || { tail -30 $$(ECO_$(1)_FLOW)/logs/6_0_timing_base.log; exit 1; }
	$$(ECO_$(1)_ORFS) run RUN_SCRIPT=$(abspath eco/layout/timing.tcl) RUN_LOG_NAME_STEM=6_0_timing_eco \
	  TIMING_ODB=$$(ECO_$(1)_RESULTS)/6_final.odb TIMING_SDC=$$(ECO_$(1)_RESULTS)/6_final.sdc \
	  TIMING_REPORT=$$(ECO_$(1)_REPORTS)/6_0_timing_eco.txt > /dev/null \
	  || { tail -30 $$(ECO_$(1)_FLOW)/logs/6_0_timing_eco.log; exit 1; }
	paste $$(ECO_$(1)_REPORTS)/6_0_timing_base.txt $$(ECO_$(1)_REPORTS)/6_0_timing_eco.txt \
	  | awk 'BEGIN {print "figure base eco"} {print $$$$1, $$$$2, $$$$4}' | column -t > $$@
	cat $$@
	awk '$$$$1 ~ /wns/ && $$$$3 < 0 {bad = 1} END {exit bad}' $$@

# Every clock net keeps the starting database's wires, but the leaves
# that take the ECO's registers
$$(ECO_$(1)_REPORTS)/clock_wires.txt: $$(ECO_$(1)_RESULTS)/6_final.gds $$(call kept,scripts/clock_wires.py)
	$(PYTHON) scripts/clock_wires.py --allow-new-pins $$(ECO_$(1)_BASE)/results/6_final.def $$(ECO_$(1)_RESULTS)/6_final.def > $$@.tmp \
	  || { cat $$@.tmp; exit 1; }
	mv $$@.tmp $$@
	cat $$@

# Chains traced on the ECO netlist, then shifted in the simulator
eco-layout-$(1)-chains: $$(ECO_$(1)_RESULTS)/6_final.gds
	$(PYTHON) scripts/scan_chains.py --netlist $$(ECO_$(1)_RESULTS)/6_final.v
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$$(ECO_$(1)_RESULTS)/6_final.v \
	  CHECKS_DIR=$(BUILD_DIR)/eco_$(1)/checks

$$(ECO_$(1)_RESULTS)/6_final.equiv.v: $$(ECO_$(1)_RESULTS)/6_final.gds
	STAGE_ODB=$$(ECO_$(1)_RESULTS)/6_final.odb STAGE_NETLIST=$$@ $(PNR_EXE) -exit -no_init flow/write_netlist.tcl \
	  > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }

# The stage's netlist before the base's clock gate copies go in, for the
# proof against the RTL
$$(ECO_$(1)_RESULTS)/6_0_target_plain.equiv.v: $$(ECO_$(1)_RESULTS)/6_0_target.v
	STAGE_ODB=$$(ECO_$(1)_RESULTS)/6_0_target_plain.odb STAGE_NETLIST=$$@ STAGE_OPEN_SCAN_DATA=1 \
	  $(PNR_EXE) -exit -no_init flow/write_netlist.tcl \
	  > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }

# Two proofs, as make final-equiv gives the base: the stage's netlist without
# the clock gate copies against the ECO's RTL, with registers free, and the
# routed netlist against that netlist, register by register.
eco-layout-$(1)-equiv: $$(ECO_$(1)_RESULTS)/6_final.equiv.v $$(ECO_$(1)_RESULTS)/6_0_target_plain.equiv.v
	$$(call run_eco_equivalence,$$(ECO_$(1)_RESULTS)/6_0_target_plain.equiv.v,$$(ECO_$(1)_SOURCES),$$(realpath $$(ECO_$(1)_SYNTH)),$$(realpath $(BUILD_DIR))/eco_$(1)/equiv)
	$$(call run_copies_equivalence,$$(ECO_$(1)_RESULTS)/6_final.equiv.v,$$(ECO_$(1)_RESULTS)/6_0_target_plain.equiv.v,$$(realpath $(BUILD_DIR))/eco_$(1)/equiv_final)
endef

$(eval $(call eco_stage,b,$(FLOW_WORK)))
$(eval $(call eco_stage,ab,$(BUILD_DIR)/eco_b/flow))

# ECO (a) starts from the database that the stage of ECO (b) writes
# The check starts with + so that make -n reads the database's date again.
$(ECO_b_RESULTS)/6_final.odb $(ECO_b_RESULTS)/6_final.def: $(ECO_b_RESULTS)/6_final.gds
	+test -f $@

# Metal-only revision of ECO (a), on ECO (b)'s routed database
# ECO (a)'s patch (eco/layout/metal_patch_a.tcl) is made of ECO (b)'s spare
# cells: nothing is added, moved or resized, and only the changed nets are
# routed again. The base's flow steps after it are the ECO stages' own.
METAL_FLOW := $(abspath $(BUILD_DIR)/eco_ab_metal/flow)
METAL_RESULTS := $(METAL_FLOW)/results
METAL_REPORTS := $(METAL_FLOW)/reports
METAL_PATCH := eco/layout/metal_patch_a.tcl
METAL_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(METAL_FLOW) \
	RESULTS_DIR=$(METAL_RESULTS) LOG_DIR=$(METAL_FLOW)/logs REPORTS_DIR=$(METAL_REPORTS) \
	OBJECTS_DIR=$(METAL_FLOW)/objects NUM_CORES=$(NUM_CORES)

.PHONY: eco-layout-metal eco-layout-metal-chains eco-layout-metal-equiv

eco-layout-metal: $(METAL_RESULTS)/6_final.gds $(METAL_REPORTS)/6_0_metal_timing.txt eco-layout-metal-chains \
  eco-layout-metal-equiv $(METAL_REPORTS)/clock_wires.txt

$(METAL_FLOW)/outline.mk: $(ECO_b_RESULTS)/6_final.odb
	mkdir -p $(METAL_RESULTS) $(METAL_REPORTS)
	cp $(ECO_b_FLOW)/outline.mk $@

# The patch's inputs from the register block are synthesized nets, found
# again by their function on eco_b's routed netlist
$(METAL_FLOW)/anchors.tcl: $(ECO_b_RESULTS)/6_final.odb $(call kept,eco/layout/metal_anchors.py)
	mkdir -p $(METAL_FLOW)
	$(PYTHON) eco/layout/metal_anchors.py --netlist $(ECO_b_RESULTS)/6_final.v --liberty $(STDCELL_SLOW_LIB) \
	  --output $@

$(METAL_FLOW)/clock_bands.txt: $(ECO_b_RESULTS)/6_final.odb $(call kept,scripts/clock_bands.py)
	mkdir -p $(METAL_FLOW)
	$(PYTHON) scripts/clock_bands.py --def $(ECO_b_RESULTS)/6_final.def --lef $(LAYOUT_LEFS) --output $@

$(METAL_RESULTS)/6_1_fill.odb: $(ECO_b_RESULTS)/6_final.odb $(METAL_FLOW)/outline.mk $(METAL_FLOW)/anchors.tcl \
  $(METAL_FLOW)/clock_bands.txt \
  $(call kept,$(METAL_PATCH) eco/layout/metal.tcl eco/layout/hold_wires.tcl flow/kit_resistance.tcl flow/spare_check.tcl $(METAL_ROUTE_TCL))
	$(METAL_ORFS) run RUN_SCRIPT=$(abspath eco/layout/metal.tcl) RUN_LOG_NAME_STEM=6_0_metal \
	  METAL_BASE_ODB=$(ECO_b_RESULTS)/6_final.odb METAL_BASE_SDC=$(ECO_b_RESULTS)/6_final.sdc \
	  METAL_PATCH=$(abspath $(METAL_PATCH)) METAL_ANCHORS=$(METAL_FLOW)/anchors.tcl METAL_REPORT=$(METAL_REPORTS)/6_0_metal.rpt \
	  ECO_CLOCK_BANDS=$(METAL_FLOW)/clock_bands.txt \
	  METAL_HOLD_MARGIN=$(ECO_HOLD_MARGIN) > /dev/null \
	  || { tail -30 $(METAL_FLOW)/logs/6_0_metal.log; exit 1; }
	cp $(ECO_b_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_1_fill.sdc

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_1_fill.odb
	$(METAL_ORFS) do-6_report do-gds
	cp $(METAL_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_final.sdc

$(METAL_RESULTS)/6_final.odb $(METAL_RESULTS)/6_final.def: $(METAL_RESULTS)/6_final.gds
	+test -f $@

# Setup at slow and hold at fast on the router's extraction, against ECO
# (b)'s layout as its own stage timed it
$(METAL_REPORTS)/6_0_metal_timing.txt: $(METAL_RESULTS)/6_final.gds $(ECO_b_REPORTS)/6_0_eco_timing.txt \
  $(call kept,eco/layout/timing.tcl flow/kit_resistance.tcl)
	$(METAL_ORFS) run RUN_SCRIPT=$(abspath eco/layout/timing.tcl) RUN_LOG_NAME_STEM=6_0_timing_metal \
	  TIMING_ODB=$(METAL_RESULTS)/6_final.odb TIMING_SDC=$(METAL_RESULTS)/6_final.sdc \
	  TIMING_REPORT=$(METAL_REPORTS)/6_0_timing_metal.txt > /dev/null \
	  || { tail -30 $(METAL_FLOW)/logs/6_0_timing_metal.log; exit 1; }
	paste $(ECO_b_REPORTS)/6_0_timing_eco.txt $(METAL_REPORTS)/6_0_timing_metal.txt \
	  | awk 'BEGIN {print "figure eco_b metal"} {print $$1, $$2, $$4}' | column -t > $@
	cat $@
	awk '$$1 ~ /wns/ && $$3 < 0 {bad = 1} END {exit bad}' $@

# At most half of the spares of each type within 150 um of each place
# (specification, section "Spare cells"). A target of its own, so that a
# miss leaves the metal-only revision's other checks to run.
.PHONY: eco-metal-spare-use
eco-metal-spare-use: $(METAL_REPORTS)/spare_use.txt

$(METAL_REPORTS)/spare_use.txt: $(METAL_RESULTS)/6_1_fill.odb $(call kept,scripts/spare_use.py)
	$(PYTHON) scripts/spare_use.py $(METAL_REPORTS)/6_0_metal.rpt > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

# Every clock net keeps eco_b's wires
$(METAL_REPORTS)/clock_wires.txt: $(METAL_RESULTS)/6_final.gds $(ECO_b_RESULTS)/6_final.def $(call kept,scripts/clock_wires.py)
	$(PYTHON) scripts/clock_wires.py $(ECO_b_RESULTS)/6_final.def $(METAL_RESULTS)/6_final.def > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

eco-layout-metal-chains: $(METAL_RESULTS)/6_final.gds
	$(PYTHON) scripts/scan_chains.py --netlist $(METAL_RESULTS)/6_final.v
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(METAL_RESULTS)/6_final.v \
	  CHECKS_DIR=$(BUILD_DIR)/eco_ab_metal/checks

# Both netlists of the proof, without the unused spare flops
$(METAL_RESULTS)/6_final.equiv.v: $(METAL_RESULTS)/6_final.gds $(call kept,flow/write_netlist.tcl)
	STAGE_ODB=$(METAL_RESULTS)/6_final.odb STAGE_NETLIST=$@ STAGE_DROP_UNUSED_SPARES=1 \
	  $(PNR_EXE) -exit -no_init flow/write_netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(METAL_RESULTS)/6_0_stage_ab.equiv.v: $(ECO_ab_RESULTS)/6_0_target.v $(call kept,flow/write_netlist.tcl)
	STAGE_ODB=$(ECO_ab_RESULTS)/6_0_target_plain.odb STAGE_NETLIST=$@ STAGE_OPEN_SCAN_DATA=1 STAGE_DROP_UNUSED_SPARES=1 \
	  $(PNR_EXE) -exit -no_init flow/write_netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# The routed netlist against ECO (a)'s all-layer stage netlist, which
# eco-layout-ab-equiv proves against the RTL. The spare flops pair with the
# new registers by their logic.
eco-layout-metal-equiv: $(METAL_RESULTS)/6_final.equiv.v $(METAL_RESULTS)/6_0_stage_ab.equiv.v
	$(call run_metal_equivalence,$(METAL_RESULTS)/6_final.equiv.v,$(METAL_RESULTS)/6_0_stage_ab.equiv.v,$(realpath $(BUILD_DIR))/eco_ab_metal/equiv_final)

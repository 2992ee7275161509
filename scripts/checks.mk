# Own checks on the scan chains, the reset and the idle clock gates

include tools/sim.mk

CHECKS_DIR := $(BUILD_DIR)/checks
SCAN_NETLIST ?= $(RESULTS)/3_place.v
RESET_NETLIST ?= $(NETLIST)

.PHONY: scan-flush reset-xcheck idle-check check-idle-gate-open

# Scan flush on a netlist with the chains stitched (placed or routed)
scan-flush: $(SCAN_NETLIST)
	PDK_ROOT=$(PDK_ROOT) SIM_COMMAND='$(SIM_COMMAND)' scripts/scan_flush.sh $(CHECKS_DIR)/scan_flush $<

# The equivalence netlist drops the scan outputs, so the flush reads its own.
$(RESULTS)/3_place.v: $(RESULTS)/3_place.odb
	STAGE_ODB=$< STAGE_NETLIST=$@ $(PNR_EXE) -exit -no_init scripts/scan_netlist.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

# Reset from an all-X start, on the RTL and on the synthesized netlist
reset-xcheck: $(RESET_NETLIST)
	status=0; \
	PDK_ROOT=$(PDK_ROOT) SIM_COMMAND='$(SIM_COMMAND)' \
	  scripts/reset_xcheck.sh $(CHECKS_DIR)/reset_xcheck/rtl $(RTL_FILES) || status=1; \
	PDK_ROOT=$(PDK_ROOT) SIM_COMMAND='$(SIM_COMMAND)' \
	  scripts/reset_xcheck.sh $(CHECKS_DIR)/reset_xcheck/netlist $(RESET_NETLIST) || status=1; \
	exit $$status

# Supply feed points in the sign-off configurations' shared part
# They are generated from the outline, the grid script and the assumed
# TopMetal2 pitch. The check also holds the routed TopMetal1 straps to the
# plan where a routed DEF is given.
POWER_CONFIGS := signoff/$(DESIGN).common.toml
POWER_DEF ?=

.PHONY: power-sources check-power-sources

power-sources: $(FLOW_WORK)/outline.mk
	$(PYTHON) scripts/power_sources.py --outline $< --pdn flow/pdn.tcl $(POWER_CONFIGS)

check-power-sources: $(FLOW_WORK)/outline.mk
	$(PYTHON) scripts/power_sources.py --check --outline $< --pdn flow/pdn.tcl \
	  $(if $(POWER_DEF),--def $(POWER_DEF)) $(POWER_CONFIGS)

# Idle check on a routed netlist
# One workload slot runs with ENABLE set, and 64 core_clk cycles after its
# last result beat an idle window of 1,024 cycles begins, without samples
# and with one CONFIG write in its middle. Every functional clock gate must
# stay shut in it, except the register block's gates during the write. Spare
# gates that open are listed with their flops. The window's dump gives the
# idle power by group at the typical corner, beside the workload's. It runs
# on any routed build (BUILD_DIR) and writes under MEASURE_DIR.
IDLE_NETLIST ?= $(RESULTS)/6_final.v
IDLE_DIR ?= $(MEASURE_DIR)/idle_check

idle-check: $(IDLE_NETLIST)
	mkdir -p $(IDLE_DIR)
	rm -f $(IDLE_DIR)/idle_check.txt $(IDLE_DIR)/idle_instances.tsv $(IDLE_DIR)/clock_network.tsv
	PDK_ROOT=$(PDK_ROOT) SIM_COMMAND='$(SIM_COMMAND)' scripts/idle_check.sh $(IDLE_DIR) $<
	$(MEASURE_INPUTS) MEASURE_NETWORK=$(IDLE_DIR)/clock_network.tsv \
	  $(MEASURE_SESSION) scripts/clock_network.tcl > $(IDLE_DIR)/clock_network.log 2>&1 \
	  || { tail -5 $(IDLE_DIR)/clock_network.log; exit 1; }
	window=$$(sed -n 's/^idle window from \([0-9]*\) ps to \([0-9]*\) ps$$/\1 \2/p' $(IDLE_DIR)/run.log); \
	  test -n "$$window" || { echo "idle-check: no idle window in $(IDLE_DIR)/run.log"; exit 1; }; \
	  $(MEASURE_INPUTS) MEASURE_LIBS="$(LIBS_typ)" MEASURE_SPEF=$(SPEF_typ) MEASURE_SDC=$(FUNC_SDC) \
	  MEASURE_VCD=$(IDLE_DIR)/idle.vcd MEASURE_VCD_SCOPE=idle_check_tb/dut \
	  MEASURE_VCD_BEGIN=$${window% *} MEASURE_VCD_END=$${window#* } MEASURE_TABLE=$(IDLE_DIR)/idle_instances.tsv \
	  $(MEASURE_SESSION) scripts/idle_power.tcl > $(IDLE_DIR)/idle_power.log 2>&1 \
	  || { tail -5 $(IDLE_DIR)/idle_power.log; exit 1; }
	grep -E '^(vcd|unannotated) ' $(IDLE_DIR)/idle_power.log
	grep -qE '^unannotated +0$$' $(IDLE_DIR)/idle_power.log \
	  || { echo "idle-check: pins without activity from the dump"; exit 1; }
	$(PYTHON) scripts/idle_check.py --log $(IDLE_DIR)/run.log --netlist $< --network $(IDLE_DIR)/clock_network.tsv \
	  --workload $(SIGNOFF_DIR)/power/instances.tsv --activity $(SIGNOFF_DIR)/activity/activity.tcl \
	  --idle $(IDLE_DIR)/idle_instances.tsv --build $(realpath $(BUILD_DIR)) --report $(IDLE_DIR)/idle_check.txt

# The idle check must fail on a netlist with one functional gate's enable
# tied high. Only the check's own verdict on that gate passes.
IDLE_OPEN_GATE := u_correlator.u_ring.u_gate.u_cell
IDLE_OPEN_DIR = $(MEASURE_DIR)/idle_gate_open
TIED_HIGH := 1'b1

check-idle-gate-open: $(IDLE_NETLIST)
	mkdir -p $(IDLE_OPEN_DIR)
	sed "/sg13g2_slgcp_1 \\\\$(subst .,\\.,$(IDLE_OPEN_GATE))  (/ s/\\.GATE([^)]*)/.GATE($(TIED_HIGH))/" $< \
	  > $(IDLE_OPEN_DIR)/netlist.v
	test "$$(grep -cF ".GATE($(TIED_HIGH))" $(IDLE_OPEN_DIR)/netlist.v)" -eq 1
	$(MAKE) --no-print-directory idle-check IDLE_NETLIST=$(IDLE_OPEN_DIR)/netlist.v IDLE_DIR=$(IDLE_OPEN_DIR) \
	  > $(IDLE_OPEN_DIR)/check.log 2>&1; test $$? -ne 0
	grep -E '^(FAIL|IDLE CHECK)' $(IDLE_OPEN_DIR)/check.log
	grep -q '^FAIL gate $(IDLE_OPEN_GATE) runs in the idle window' $(IDLE_OPEN_DIR)/check.log

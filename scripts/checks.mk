# Own checks on the scan chains and the reset

include tools/sim.mk

CHECKS_DIR := $(BUILD_DIR)/checks
SCAN_NETLIST ?= $(RESULTS)/3_place.v
RESET_NETLIST ?= $(NETLIST)

.PHONY: scan-flush reset-xcheck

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

# Own checks that sign-off's bench cannot reach: equivalence miters, and bench
# runs with checks bound to the kit cells and macros

include tools/formal.mk

BUILD_DIR ?= build
PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

FORMAL_DIR := $(BUILD_DIR)/formal
FORMAL_MUTANTS := $(abspath $(FORMAL_DIR)/mutants)
FORMAL_UNITS := ingress sequencer

.PHONY: formal formal-variants bench-checks

# Mutant copies
$(FORMAL_MUTANTS)/ingress_%.sv: rtl/ingress.sv formal/mutate.py
	$(PYTHON) formal/mutate.py ingress_$* --rtl $< --output $@

$(FORMAL_MUTANTS)/sequencer_%.sv: rtl/sequencer.sv formal/mutate.py
	$(PYTHON) formal/mutate.py sequencer_$* --rtl $< --output $@

# Proofs of the mutants 11 and 31
formal: $(FORMAL_MUTANTS)/ingress_body.sv $(FORMAL_MUTANTS)/sequencer_output.sv
	status=0; \
	for unit in $(FORMAL_UNITS); do \
	  FORMAL_MUTANTS=$(FORMAL_MUTANTS) sby -f --prefix $(FORMAL_DIR)/$$unit formal/$$unit.sby mutant \
	    > $(FORMAL_DIR)/$$unit.mutant.log 2>&1 || status=1; \
	  grep -E 'summary: (engine|successful)|DONE' $(FORMAL_DIR)/$$unit.mutant.log; \
	done; \
	exit $$status

# The same changes where they reach the outputs. Each run must end in a
# counterexample from the base case, so a proof, an error or an undecided
# run fails this target.
formal-variants: $(FORMAL_MUTANTS)/ingress_idle.sv $(FORMAL_MUTANTS)/sequencer_read.sv
	status=0; \
	for unit in $(FORMAL_UNITS); do \
	  FORMAL_MUTANTS=$(FORMAL_MUTANTS) sby -f --prefix $(FORMAL_DIR)/$$unit formal/$$unit.sby variant \
	    > $(FORMAL_DIR)/$$unit.variant.log 2>&1; \
	  grep -E 'summary: (engine|  failed)|DONE' $(FORMAL_DIR)/$$unit.variant.log; \
	  if grep -q 'returned FAIL for basecase' $(FORMAL_DIR)/$$unit.variant.log \
	      && grep -q '^FAIL' $(FORMAL_DIR)/$${unit}_variant/status; then \
	    echo "$$unit variant: fails as expected"; \
	  else \
	    echo "$$unit variant: no counterexample"; status=1; \
	  fi; \
	done; \
	exit $$status

# Saturation of ECO (b)
# saturated_entry is cut out of the patched covariance unit and proved equal
# to the form it replaced, for every 37-bit sum. The variant drops bit 3 of
# the 4-bit add from the wrapped test, which no bench run reaches, and must
# end in a difference.
SATURATION_DIR := $(FORMAL_DIR)/saturation
SATURATION_WORK = $(realpath $(SATURATION_DIR))
SATURATION_FUNCTION := /function automatic logic \[31:0\] saturated_entry/,/endfunction/p

.PHONY: formal-saturation formal-saturation-variant

$(SATURATION_DIR)/rtl/saturated_entry.svh: $(BUILD_DIR)/eco/b/src/.patched
	mkdir -p $(@D)
	sed -n '$(SATURATION_FUNCTION)' $(BUILD_DIR)/eco/b/src/rtl/covariance_unit.sv > $@.new
	grep -q endfunction $@.new
	mv $@.new $@

$(SATURATION_DIR)/variant_rtl/saturated_entry.svh: $(SATURATION_DIR)/rtl/saturated_entry.svh
	mkdir -p $(@D)
	sed 's/ \&\& !lower\[3\];$$/;/' $< > $@.new
	test "$$(diff $< $@.new | grep -c '^>')" -eq 1
	mv $@.new $@

formal-saturation: $(SATURATION_DIR)/rtl/saturated_entry.svh
	$(call prove_miter,saturation_check,formal/saturation_check.sv,$(SATURATION_DIR)/rtl,formal/saturation_quiet.v,$(SATURATION_WORK)/proof)

formal-saturation-variant: $(SATURATION_DIR)/variant_rtl/saturated_entry.svh
	$(call refute_miter,saturation_check,formal/saturation_check.sv,$(SATURATION_DIR)/variant_rtl,formal/saturation_quiet.v,$(SATURATION_WORK)/variant)

# Bench runs with tb/balkhash_ce_checks.sv
# Sign-off's bench may not reach inside the design, so these checks run here,
# in the simulator, on every run that design.json lists. The simulator command
# comes from tools/sim.mk.
BENCH_CHECKS_DIR := $(BUILD_DIR)/bench_checks
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_CHECKS_COMMAND = $(subst @TOP@,balkhash_ce_tb,$(subst @FILES@,$(BENCH_CHECKS_DIR)/files.f,$(SIM_COMMAND)))

bench-checks:
	test -n '$(SIM_COMMAND)' || { echo 'bench-checks: no simulator command, include tools/sim.mk'; exit 1; }
	mkdir -p $(BENCH_CHECKS_DIR)
	{ echo +define+FUNCTIONAL; \
	  echo $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v; \
	  echo $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v; \
	  echo $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
	  for macro in 256x32 256x64 64x64; do \
	    echo $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_$${macro}_c2_bm_bist.v; \
	  done; \
	  echo $(RTL_FILES) | tr ' ' '\n'; \
	  echo tb/balkhash_ce_tb.sv; \
	  echo tb/balkhash_ce_checks.sv; } > $(BENCH_CHECKS_DIR)/files.f
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(BENCH_CHECKS_DIR)/runs.txt
	status=0; run=0; \
	while read -r plusargs; do \
	  run=$$((run + 1)); \
	  $(BENCH_CHECKS_COMMAND) $$plusargs > $(BENCH_CHECKS_DIR)/run$$run.log 2>&1; \
	  if [ $$? -eq 0 ] && tail -1 $(BENCH_CHECKS_DIR)/run$$run.log | grep -qx 'BENCH PASS'; then \
	    echo "PASS $$plusargs"; \
	  else \
	    echo "FAIL $$plusargs, see $(BENCH_CHECKS_DIR)/run$$run.log"; \
	    tail -3 $(BENCH_CHECKS_DIR)/run$$run.log; \
	    status=1; \
	  fi; \
	done < $(BENCH_CHECKS_DIR)/runs.txt; \
	exit $$status

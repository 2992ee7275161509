# Spare cell sizing: each ECO's difference mapped onto the spare types alone

SPARE_DIR = $(BUILD_DIR)/spares
SPARE_BASE_DEF ?= $(FINAL_DEF)
SPARE_TYP_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

SPARE_PLACES_a := registers sequencer_shadow threshold_compare
SPARE_PLACES_b := accumulators covariance_write egress sequencer_status registers
SPARE_COUNTS = $(foreach eco,a b,$(foreach place,$(SPARE_PLACES_$(eco)),$(SPARE_DIR)/eco_$(eco)_$(place).cells))

# Spare types
# gatesyn maps no register onto a scan flop (MAP-004), so registers map onto
# sg13g2_dfrbpq_1, which the counts take as the spare sg13g2_sdfrbpq_1. The
# flow swaps the base's flops for their scan twins in the same way.
SPARE_CELLS := sg13g2_sdfrbpq_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_xnor2_1 sg13g2_mux2_1 sg13g2_a21oi_1 \
	sg13g2_o21ai_1 sg13g2_inv_1 sg13g2_buf_2 sg13g2_dlygate4sd3_1 sg13g2_tielo sg13g2_tiehi
SPARE_MAPPED := $(SPARE_CELLS) sg13g2_dfrbpq_1
SPARE_LIB_CELLS = $(shell sed -n 's/^ *cell *[^_a-z] *"\{0,1\}\([A-Za-z0-9_]*\).*/\1/p' $(STDCELL_SLOW_LIB))
SPARE_DONT_USE = $(addprefix --dont-use ,$(filter-out $(SPARE_MAPPED),$(SPARE_LIB_CELLS)))

.PHONY: spare-sizing

spare-sizing: $(SPARE_DIR)/sizing.txt

$(SPARE_DIR)/sizing.txt: $(SPARE_COUNTS) $(SPARE_BASE_DEF) $(call kept,scripts/unit_places.py)
	$(PYTHON) scripts/unit_places.py --def $(SPARE_BASE_DEF) --lef $(STDCELL_LEF) $(MACRO_LEFS) \
	  --liberty $(SPARE_TYP_LIB) --counts $(SPARE_COUNTS) > $@.part
	mv $@.part $@
	cat $@

# One place of one ECO, mapped for the least area at the highest effort
# $(call map_spares,ECO,PLACE)
define map_spares
	mkdir -p $(SPARE_DIR)
	$(SYNTH_TOOL) --top eco_$(1)_$(2) --lib $(STDCELL_SLOW_LIB) $(SPARE_DONT_USE) --goal area --effort 4 \
	  --same-polarity --registers keep --threads $(NUM_CORES) -o $(SPARE_DIR)/eco_$(1)_$(2).v \
	  --stat $(SPARE_DIR)/eco_$(1)_$(2).stat eco/spares/eco_$(1)_difference.sv > $(SPARE_DIR)/eco_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(SPARE_DIR)/eco_$(1)_$(2).log; exit 1; }
	awk '$$3 ~ /^sg13g2_/ {cell = $$3; sub(/^sg13g2_dfrbpq_1$$/, "sg13g2_sdfrbpq_1", cell); print cell, $$1}' \
	  $(SPARE_DIR)/eco_$(1)_$(2).stat > $(SPARE_DIR)/eco_$(1)_$(2).cells
	test -s $(SPARE_DIR)/eco_$(1)_$(2).cells
endef

$(SPARE_DIR)/eco_a_%.cells: $(call kept,eco/spares/eco_a_difference.sv tools/spares.mk)
	$(call map_spares,a,$*)

$(SPARE_DIR)/eco_b_%.cells: $(call kept,eco/spares/eco_b_difference.sv tools/spares.mk)
	$(call map_spares,b,$*)

# Hand-off views of one layout revision, and the integration trial on them

# Revisions
# base is the main build, and an ECO revision lives in a folder of its own
# under the build folder (eco_b, eco_ab). REVISION_RUN is the run number in
# runs/, and REVISION_COMMIT the commit the layout was built from.
REVISION ?= base
REVISION_ROOT ?= $(if $(filter base,$(REVISION)),$(BUILD_DIR),$(BUILD_DIR)/$(REVISION))
REVISION_RESULTS ?= $(REVISION_ROOT)/flow/results
REVISION_PARASITICS ?= $(REVISION_ROOT)/signoff/$(DESIGN)/parasitics
REVISION_RUN ?=
REVISION_COMMIT ?= $(shell git rev-parse --short=7 HEAD)

DELIVERY := $(BUILD_DIR)/delivery/$(REVISION)
DELIVERY_LOGS := $(BUILD_DIR)/delivery/logs/$(REVISION)
REVISION_DEF := $(REVISION_RESULTS)/6_final.def

VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
PARASITICS_slow := $(REVISION_PARASITICS)/slow_1p08V_125C.spef
PARASITICS_typ := $(REVISION_PARASITICS)/typ_1p20V_25C.spef
PARASITICS_fast := $(REVISION_PARASITICS)/fast_1p32V_m40C.spef

DELIVERY_FILES := $(DESIGN).gds $(DESIGN).lef $(DESIGN).v \
	$(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_$(corner).insertion.csv $(DESIGN)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(DESIGN).$(mode).sdc)

.PHONY: views stack-trial stack-trial-block

views: $(DELIVERY)/manifest.csv
	ls -l $(DELIVERY)

# The manifest is rewritten whenever a view is, and lists every file with
# its checksum.
$(DELIVERY)/manifest.csv: $(addprefix $(DELIVERY)/,$(DELIVERY_FILES))
	@test -n "$(REVISION_RUN)" || { echo "views: give the run number of revision $(REVISION) as REVISION_RUN"; exit 1; }
	echo "file,revision,run,commit,sha256" > $@.part
	cd $(DELIVERY) && for file in $(DELIVERY_FILES); do \
	  echo "$$file,$(REVISION),$(REVISION_RUN),$(REVISION_COMMIT),$$(sha256sum $$file | cut -d' ' -f1)"; \
	done >> $(abspath $@).part
	mv $@.part $@

# Copies
$(DELIVERY)/$(DESIGN).gds: $(REVISION_RESULTS)/6_final.gds
	mkdir -p $(DELIVERY)
	cp $< $@

$(DELIVERY)/$(DESIGN).v: $(REVISION_RESULTS)/6_final.v
	mkdir -p $(DELIVERY)
	cp $< $@

$(DELIVERY)/$(DESIGN)_%.spef:
	mkdir -p $(DELIVERY)
	cp $(PARASITICS_$*) $@

$(DELIVERY)/$(DESIGN)_slow.spef: $(PARASITICS_slow)
$(DELIVERY)/$(DESIGN)_typ.spef: $(PARASITICS_typ)
$(DELIVERY)/$(DESIGN)_fast.spef: $(PARASITICS_fast)

# Mode constraints
# Each is written from the routed block with all three corners loaded, so
# that every port delay names the register nearest the mean clock arrival
# at every corner. An SDC for the hand-off sources nothing and calls no
# helper. Only grep's "no match" passes, so a missing file fails too.
$(DELIVERY)/$(DESIGN).%.sdc: $(INPUTS_DIR)/constraints/$(DESIGN).%.sdc $(REVISION_DEF) $(PARASITICS_slow) $(PARASITICS_typ) $(PARASITICS_fast) \
  $(call kept,flow/mode_sdc.tcl)
	mkdir -p $(DELIVERY) $(DELIVERY_LOGS)
	VIEW_LEFS="$(LAYOUT_LEFS)" VIEW_DEF=$(REVISION_DEF) \
	  VIEW_LIBS_slow="$(LIBS_slow)" VIEW_LIBS_typ="$(LIBS_typ)" VIEW_LIBS_fast="$(LIBS_fast)" \
	  VIEW_SPEF_slow=$(PARASITICS_slow) VIEW_SPEF_typ=$(PARASITICS_typ) VIEW_SPEF_fast=$(PARASITICS_fast) \
	  VIEW_SDC=$< VIEW_MODE_SDC=$@.part \
	  $(PNR_EXE) -exit -no_init flow/mode_sdc.tcl > $(DELIVERY_LOGS)/$*_sdc.log 2>&1 \
	  || { tail -20 $(DELIVERY_LOGS)/$*_sdc.log; exit 1; }
	grep -nE '^\s*source|at_mean_arrival|mean_clock_arrival' $@.part; test $$? -eq 1 \
	  || { echo "views: $@ needs the sign-off helper"; exit 1; }
	mv $@.part $@

# Timing views
# Each corner's Liberty comes from a session of its own, because with
# several corners loaded the fast model takes the slow delays. The session
# reads the functional constraints without their set_driving_cell lines,
# which would add the slow driver to every arc. It also writes the clock
# arrival at the reference registers that the mode constraints name, which
# a top needs to place the port budgets, and the slow session writes the
# LEF abstract.
$(DELIVERY_LOGS)/model.sdc: $(call kept,$(FUNC_SDC))
	mkdir -p $(DELIVERY_LOGS)
	grep -v '^set_driving_cell' $< > $@

$(DELIVERY)/$(DESIGN)_%.lib: $(REVISION_DEF) $(DELIVERY_LOGS)/model.sdc $(DELIVERY)/$(DESIGN).func.sdc $(call kept,flow/views.tcl)
	mkdir -p $(DELIVERY) $(DELIVERY_LOGS)
	DESIGN_NAME=$(DESIGN) VIEW_LEFS="$(LAYOUT_LEFS)" VIEW_LIBS="$(LIBS_$*)" \
	  VIEW_DEF=$(REVISION_DEF) VIEW_SPEF=$(PARASITICS_$*) VIEW_SDC=$(DELIVERY_LOGS)/model.sdc \
	  VIEW_LIBRARY=$(DESIGN)_$* VIEW_LIB=$@.part VIEW_LEF=$(if $(filter slow,$*),$(DELIVERY)/$(DESIGN).lef.part) \
	  VIEW_MODE_SDC=$(DELIVERY)/$(DESIGN).func.sdc VIEW_INSERTION=$(DELIVERY)/$(DESIGN)_$*.insertion.csv.part \
	  $(PNR_EXE) -exit -no_init flow/views.tcl > $(DELIVERY_LOGS)/$*.log 2>&1 \
	  || { tail -20 $(DELIVERY_LOGS)/$*.log; exit 1; }
	$(if $(filter slow,$*),mv $(DELIVERY)/$(DESIGN).lef.part $(DELIVERY)/$(DESIGN).lef)
	mv $(DELIVERY)/$(DESIGN)_$*.insertion.csv.part $(DELIVERY)/$(DESIGN)_$*.insertion.csv
	mv $@.part $@

$(DELIVERY)/$(DESIGN)_slow.lib: $(PARASITICS_slow)
$(DELIVERY)/$(DESIGN)_typ.lib: $(PARASITICS_typ)
$(DELIVERY)/$(DESIGN)_fast.lib: $(PARASITICS_fast)

$(DELIVERY)/$(DESIGN).lef: $(DELIVERY)/$(DESIGN)_slow.lib
$(DELIVERY)/$(DESIGN)_%.insertion.csv: $(DELIVERY)/$(DESIGN)_%.lib ;

# Integration trial
# Three copies of the delivered block in the carrier stack, each corner in
# a session of its own, with the block's functional constraints taken up
# to the stack's ports. TRIAL_DELIVERY points the trial at another folder.
TRIAL_DELIVERY ?= $(DELIVERY)
TRIAL_DIR ?= $(BUILD_DIR)/stack_trial/$(REVISION)
TRIAL_CORNERS := slow fast
STDCELL_LIB_slow := $(STDCELL_SLOW_LIB)
STDCELL_LIB_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

stack-trial:
	@status=0; rm -rf $(TRIAL_DIR); mkdir -p $(TRIAL_DIR); \
	for corner in $(TRIAL_CORNERS); do \
	  case $$corner in \
	    slow) cell_lib=$(STDCELL_LIB_slow);; \
	    fast) cell_lib=$(STDCELL_LIB_fast);; \
	  esac; \
	  TRIAL_CORNER=$$corner TRIAL_TECH_LEFS="$(TECH_LEF) $(STDCELL_LEF)" \
	    TRIAL_LEF=$(TRIAL_DELIVERY)/$(DESIGN).lef TRIAL_LIB=$(TRIAL_DELIVERY)/$(DESIGN)_$$corner.lib \
	    TRIAL_CELL_LIB=$$cell_lib TRIAL_SDC=$(TRIAL_DELIVERY)/$(DESIGN).func.sdc \
	    TRIAL_INSERTION=$(TRIAL_DELIVERY)/$(DESIGN)_$$corner.insertion.csv \
	    TRIAL_BLOCK=$(DESIGN) TRIAL_OUT=$(TRIAL_DIR)/$$corner \
	    $(PNR_EXE) -exit -no_init scripts/stack_trial.tcl > $(TRIAL_DIR)/$$corner.log 2>&1 || status=1; \
	  grep -E '^(FAIL|PASS stack)' $(TRIAL_DIR)/$$corner.log || { tail -5 $(TRIAL_DIR)/$$corner.log; status=1; }; \
	  cat $(TRIAL_DIR)/$$corner/port_groups.txt; \
	done; \
	exit $$status

# The same port groups on the routed block itself, with its own clock tree
# and parasitics, as the reference that the trial's figures are judged by
TRIAL_BLOCK_DIR ?= $(BUILD_DIR)/stack_trial/$(REVISION)_block

stack-trial-block: $(DELIVERY)/$(DESIGN).func.sdc
	mkdir -p $(TRIAL_BLOCK_DIR)
	$(foreach corner,$(TRIAL_CORNERS),TRIAL_LEFS="$(LAYOUT_LEFS)" TRIAL_LIBS="$(LIBS_$(corner))" \
	  TRIAL_DEF=$(REVISION_DEF) TRIAL_SPEF=$(PARASITICS_$(corner)) TRIAL_SDC=$< \
	  TRIAL_REPORT=$(TRIAL_BLOCK_DIR)/$(corner)/port_groups.txt \
	  $(PNR_EXE) -exit -no_init scripts/stack_trial_block.tcl > $(TRIAL_BLOCK_DIR)/$(corner).log 2>&1 \
	  || { tail -20 $(TRIAL_BLOCK_DIR)/$(corner).log; exit 1; }; \
	  echo "$(corner)"; cat $(TRIAL_BLOCK_DIR)/$(corner)/port_groups.txt;)

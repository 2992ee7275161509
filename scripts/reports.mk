# Measurements on a routed build: scan_en window, ECO readiness, hold repairs, power by group and by clock gate

MEASURE_DIR ?= $(BUILD_DIR)/measure
MEASURE_THREADS ?= 2
MEASURE_SESSION = $(PNR_EXE) -threads $(MEASURE_THREADS) -no_splash -exit -no_init
MEASURE_INPUTS = MEASURE_LEFS="$(LAYOUT_LEFS)" MEASURE_DEF=$(FINAL_DEF)

.PHONY: measure scan-en-report eco-report hold-report hold-removal-check clock-gate-spans

measure: scan-en-report eco-report hold-report

# Clock gates per unit, their copies included, and the widest box of the
# registers behind one gate (runs/17_release_1_2.rst)
clock-gate-spans:
	@mkdir -p $(MEASURE_DIR)
	@$(MEASURE_INPUTS) MEASURE_REPORT=$(MEASURE_DIR)/clock_gate_spans.txt \
	  $(MEASURE_SESSION) scripts/clock_gate_spans.tcl > $(MEASURE_DIR)/clock_gate_spans.log 2>&1; status=$$?; \
	  cat $(MEASURE_DIR)/clock_gate_spans.txt; test $$status -eq 0

# scan_en at every SCE pin, slow and fast corner
scan-en-report:
	@mkdir -p $(MEASURE_DIR); status=0; \
	for corner in slow fast; do \
	  case $$corner in \
	    slow) libs="$(LIBS_slow)"; spef=$(SPEF_slow);; \
	    fast) libs="$(LIBS_fast)"; spef=$(SPEF_fast);; \
	  esac; \
	  $(MEASURE_INPUTS) MEASURE_CORNER=$$corner MEASURE_LIBS="$$libs" MEASURE_SPEF=$$spef \
	    MEASURE_SDC=constraints/$(DESIGN).shift.sdc MEASURE_REPORT=$(MEASURE_DIR)/scan_en_$$corner.txt \
	    $(MEASURE_SESSION) scripts/scan_en_arrival.tcl > $(MEASURE_DIR)/scan_en_$$corner.log 2>&1 || status=1; \
	  test -s $(MEASURE_DIR)/scan_en_$$corner.txt || { echo "scan-en-report: $$corner wrote nothing"; status=1; }; \
	  grep -E '^FAIL|worst' $(MEASURE_DIR)/scan_en_$$corner.log; \
	done; \
	exit $$status

# Slack and free leaf places of the ECO regions, func mode at the slow corner.
# With ECO_REPORT_STAGE=after, on a revision with the ECOs in, the leaves are
# full by design and the paths through ECO (a)'s floor compare are reported.
ECO_REPORT_STAGE ?= before

eco-report:
	@mkdir -p $(MEASURE_DIR)
	@$(MEASURE_INPUTS) MEASURE_LIBS="$(LIBS_slow)" MEASURE_SPEF=$(SPEF_slow) MEASURE_SDC=$(FUNC_SDC) \
	  MEASURE_ECO_STAGE=$(ECO_REPORT_STAGE) MEASURE_REPORT=$(MEASURE_DIR)/eco_$(ECO_REPORT_STAGE).txt \
	  $(MEASURE_SESSION) scripts/eco_readiness.tcl > $(MEASURE_DIR)/eco_$(ECO_REPORT_STAGE).log 2>&1; status=$$?; \
	  grep -E '^(FAIL|slack|leaves|floor)' $(MEASURE_DIR)/eco_$(ECO_REPORT_STAGE).log; test $$status -eq 0

# Hold buffers of each repair, by path class
# Each stage database gives the buffers that stage added. Every buffer's
# worst hold path is then found at the fast corner under the layout
# constraints and under each sign-off mode.
HOLD_STAGES := cts:4_cts:4_1_cts grt:5_1_grt:5_1_grt route:5_route:5_2_route
HOLD_MARGIN := $(shell sed -n 's/^export HOLD_SLACK_MARGIN *= *//p' flow/config.mk)
# The layout constraints raise the axi_clk hold uncertainty from 0.05 to 0.30 ns.
AXI_HOLD_PAD := 0.25

hold-report:
	@mkdir -p $(MEASURE_DIR)
	@for entry in $(HOLD_STAGES); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; database=$${rest%%:*}; \
	  MEASURE_ODB=$(RESULTS)/$$database.odb MEASURE_LIST=$(MEASURE_DIR)/hold_$$name.txt \
	    $(MEASURE_SESSION) scripts/hold_repairs_stage.tcl > $(MEASURE_DIR)/hold_$$name.log 2>&1 \
	    || { tail -3 $(MEASURE_DIR)/hold_$$name.log; exit 1; }; \
	done
	@for mode in flow func shift; do \
	  case $$mode in \
	    flow) sdc=flow/flow.sdc;; \
	    *) sdc=constraints/$(DESIGN).$$mode.sdc;; \
	  esac; \
	  FUNC_SDC=$(FUNC_SDC) $(MEASURE_INPUTS) MEASURE_LIBS="$(LIBS_fast)" MEASURE_SPEF=$(SPEF_fast) \
	    MEASURE_SDC=$$sdc MEASURE_TABLE=$(MEASURE_DIR)/hold_paths_$$mode.tsv \
	    $(MEASURE_SESSION) scripts/hold_repairs.tcl > $(MEASURE_DIR)/hold_paths_$$mode.log 2>&1 \
	    || { tail -3 $(MEASURE_DIR)/hold_paths_$$mode.log; exit 1; }; \
	done
	$(PYTHON) scripts/hold_repairs.py \
	  $(foreach entry,$(HOLD_STAGES),--stage $(word 1,$(subst :, ,$(entry)))=$(MEASURE_DIR)/hold_$(word 1,$(subst :, ,$(entry))).txt:$(LOGS)/$(word 3,$(subst :, ,$(entry))).log) \
	  $(foreach mode,flow func shift,--paths $(mode)=$(MEASURE_DIR)/hold_paths_$(mode).tsv) \
	  --margin $(HOLD_MARGIN) --pad $(AXI_HOLD_PAD) --report $(MEASURE_DIR)/hold_repairs.txt

# The estimate of hold-report against a real removal of the routed stage's buffers, after hold-report
hold-removal-check:
	$(MEASURE_INPUTS) MEASURE_LIBS="$(LIBS_fast)" MEASURE_SDC=$(FUNC_SDC) MEASURE_RC=$(PLATFORM_DIR)/setRC.tcl \
	  MEASURE_LIST=$(MEASURE_DIR)/hold_route.txt MEASURE_EARLIER_LIST=$(MEASURE_DIR)/hold_grt.txt \
	  MEASURE_TABLE=$(MEASURE_DIR)/hold_removal.tsv \
	  $(MEASURE_SESSION) scripts/hold_repairs_removal.tcl > $(MEASURE_DIR)/hold_removal.log 2>&1; status=$$?; \
	  tail -1 $(MEASURE_DIR)/hold_removal.log; test $$status -eq 0

# Workload power at the typical corner by group, from sign-off's power table
.PHONY: power-groups
power-groups:
	$(PYTHON) scripts/power_groups.py $(SIGNOFF_DIR)/power/instances.tsv --report $(REPORTS)/power_groups.txt

# Workload power by clock gate and by ungated register group, with totals by
# unit and group, from the routed DEF and sign-off's power and activity
.PHONY: power-table check-power-table-truncated

POWER_TABLE := $(MEASURE_DIR)/power_table.txt
POWER_INSTANCES ?= $(SIGNOFF_DIR)/power/instances.tsv
POWER_ACTIVITY ?= $(SIGNOFF_DIR)/activity/activity.tcl

power-table:
	@mkdir -p $(MEASURE_DIR)
	@$(MEASURE_INPUTS) MEASURE_NETWORK=$(MEASURE_DIR)/clock_network.tsv \
	  $(MEASURE_SESSION) scripts/clock_network.tcl > $(MEASURE_DIR)/clock_network.log 2>&1 \
	  || { tail -5 $(MEASURE_DIR)/clock_network.log; exit 1; }
	$(PYTHON) scripts/power_table.py --network $(MEASURE_DIR)/clock_network.tsv --power $(POWER_INSTANCES) \
	  --activity $(POWER_ACTIVITY) --build $(realpath $(BUILD_DIR)) --report $(POWER_TABLE)

# The power table must fail on a power table cut off part way through a line.
check-power-table-truncated:
	@mkdir -p $(MEASURE_DIR)
	head -c 20000000 $(POWER_INSTANCES) > $(MEASURE_DIR)/instances_truncated.tsv
	$(MAKE) --no-print-directory power-table POWER_INSTANCES=$(MEASURE_DIR)/instances_truncated.tsv \
	  POWER_TABLE=$(MEASURE_DIR)/power_table_truncated.txt > $(MEASURE_DIR)/power_table_truncated.log 2>&1; test $$? -ne 0
	grep 'power_table: FAIL' $(MEASURE_DIR)/power_table_truncated.log
	test ! -e $(MEASURE_DIR)/power_table_truncated.txt

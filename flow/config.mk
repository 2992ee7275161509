# Layout settings for balkhash_ce

export DESIGN_NAME = balkhash_ce
export DESIGN_NICKNAME = balkhash_ce
export PLATFORM = ihp-sg13g2

FLOW_SCRIPTS := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
PROJECT_ROOT := $(patsubst %/,%,$(dir $(FLOW_SCRIPTS)))

# Inputs
# The project's Makefile copies the synthesized netlist and these constraints
# into the results folder. FLOW_SDC is read again after the clock tree.
export SDC_FILE = $(FLOW_SCRIPTS)/flow.sdc
export FLOW_SDC = $(SDC_FILE)
export FUNC_SDC = $(PROJECT_ROOT)/constraints/balkhash_ce.func.sdc

SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist \
               RM_IHPSG13_1P_256x64_c2_bm_bist \
               RM_IHPSG13_1P_64x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_KIT)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_KIT)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_KIT)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_KIT)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_KIT)/lib/$(m)_typ_1p20V_25C.lib)

export CORNERS = slow fast

# Floorplan
# The die comes from the synthesized netlist, at 47% utilization and 4:1.
include $(WORK_HOME)/outline.mk

export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_insert.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/pins.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(FLOW_SCRIPTS)/rows.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# Placement
# Chains are stitched after global placement. With scan flops in the netlist,
# global placement on this kit is left to wire length and routability.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place.tcl

# Spare cells
# Groups of spare gates and flops go in after global placement, ahead of
# the chains (flow/spares.tcl), and every later stage checks them against
# the record that the insertion leaves in the database.
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/spare_check.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/spare_check.tcl
export POST_FILLCELL_TCL = $(FLOW_SCRIPTS)/spare_check.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/spare_check.tcl

# Clock tree
# Each clock gets a trunk from its pin along both channels to placed tap
# drivers (flow/clock_trunk.tcl). The builder works only below the clock
# gates and below the taps, with buffers alone, to the kit's fanout limit of
# 8 and the router's own skew bound (CTS_SKEW_ARGS, from tools/flow.mk). The
# SRAM clock pins are tapped ahead of their registers, the taps are evened
# out with delay cells (flow/tap_balance.tcl), and the constraints are read
# again before repair, with port delays at the mean clock arrival.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export CLOCK_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.3

# Clock gates split by tap region (flow/clock_regions.tcl): a gate whose
# registers span more than one tap's region gets a copy for each further
# region, fed from that region's tap and sharing the gate's enables
# (runs/16_clock_regions.rst).
export CLOCK_GATE_REGIONS ?= 1

# Routing
# The taps are balanced again on the global routes, and branches and taps
# on the routed wires. Hold is then repaired again. On the trunk tree of
# release 1.1, 0.05 ns here left sign-off's fast-corner hold at +0.086 ns
# with 1,407 buffers, against 2,272 at 0.1 ns. With the gates split by
# region the routed balance moves more registers' clocks, and 0.05 ns left
# +0.054 ns at sign-off. Mending only the ends under the margin
# (tools/routed_repair.tcl), 0.095 ns took 110 buffers and left scan paths
# between branches at +0.085 ns at sign-off, whose on-chip variation the
# flow does not apply; so 0.11 ns (runs/17_release_1_2.rst).
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/trunk_routing.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_detail_route.tcl
export ROUTED_HOLD_MARGIN = 0.11
# The SRAM inputs get a margin of their own on the routed wires
# (flow/sram_hold.tcl). Their clocks leave the register tree well ahead of
# the registers that feed them, and sign-off's 5% on-chip variation on that
# stretch took up to 21 ps off the flow's hold figure: an input that the
# flow read at 0.1 ns came out at +0.079 ns. So 0.125 ns here.
export SRAM_HOLD_MARGIN = 0.125

# Trunk nets on Metal4 and Metal5, matched in length by clock and level
# (flow/trunk_routing.tcl), and three rounds of trimming the routed tree's
# outlying branches by sizes. With the leaves sized to their load, each of
# two rounds used all its 40 steps and left 144 ps of skew at slow on a
# release 1.4 trial base, where the ECO revisions have added up to 13 ps.
export TRUNK_MATCHED_ROUTING ?= 1
export ROUTED_TRIM_ROUNDS ?= 3
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Stage inputs that the stock rules do not list
# The project's Makefile runs the flow on copies of these files that keep
# their date until their content changes (scripts/content.mk).
$(RESULTS_DIR)/1_synth.odb: $(DESIGN_CONFIG) $(SDC_FILE) $(FUNC_SDC) $(WORK_HOME)/outline.mk
$(RESULTS_DIR)/2_1_floorplan.odb: $(MAKE_TRACKS) $(FASTROUTE_TCL) $(POST_FLOORPLAN_TCL)
$(RESULTS_DIR)/2_2_floorplan_macro.odb: $(POST_MACRO_PLACE_TCL)
$(RESULTS_DIR)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(FLOW_SCRIPTS)/spares.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl \
  $(FLOW_SCRIPTS)/spare_check.tcl
$(RESULTS_DIR)/3_4_place_resized.odb $(RESULTS_DIR)/3_5_place_dp.odb $(RESULTS_DIR)/5_3_fillcell.odb: $(FLOW_SCRIPTS)/spare_check.tcl
$(RESULTS_DIR)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(FLOW_SCRIPTS)/clock_tree.tcl $(FLOW_SCRIPTS)/clock_trunk.tcl $(FLOW_SCRIPTS)/clock_regions.tcl \
  $(FLOW_SCRIPTS)/tap_balance.tcl $(FLOW_SCRIPTS)/spare_check.tcl
$(RESULTS_DIR)/5_1_grt.odb: $(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL) $(FLOW_SCRIPTS)/tap_balance.tcl \
  $(FLOW_SCRIPTS)/trunk_routing.tcl $(FLOW_SCRIPTS)/spare_check.tcl
$(RESULTS_DIR)/5_2_route.odb: $(POST_DETAIL_ROUTE_TCL) $(ROUTED_REPAIR_TCL) $(FLOW_SCRIPTS)/kit_resistance.tcl \
  $(FLOW_SCRIPTS)/clock_tree.tcl $(FLOW_SCRIPTS)/tap_balance.tcl $(FLOW_SCRIPTS)/sram_hold.tcl $(FLOW_SCRIPTS)/spare_check.tcl
